# Wareham-ACQ top level, release 1.1: the profile span ECO on the release 1.0 layout
include = ["signoff/wareham_acq.limits.toml", "signoff/wareham_acq.common.toml"]
design = "build/eco/profile_span/design.json"
patience = 3

# Release views of the partition, which the ECO does not change
[vars]
channel = "build/acq_channel"

# The netlist of the patched RTL, and the ECO layout
[files]
synth = "build/eco/profile_span/synth.v"
def = "build/eco/profile_span/final.def"
gds = "build/eco/profile_span/final.gds"
