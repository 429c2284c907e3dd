# Wareham-ACQ top level, release 1.4: replaced-detection flags, a metal-only ECO on the release 1.3 top
include = ["signoff/wareham_acq.limits.toml", "signoff/wareham_acq.common.toml"]
design = "build/replaced_flags/design.json"
patience = 3

# Release 1.3 partition views and sign-off run, which this release keeps
[vars]
layout = "build/replaced_flags/wareham_acq"
channel = "build/recovery/acq_channel"
channel_signoff = "build/signoff/acq_channel_recovery"

# The netlist of the patched RTL, and the ECO layout
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.3 final top, of which the ECO changes only metal
[frozen]
start = "build/recovery/wareham_acq/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a metal-only change of the release 1.3 top: its flags and their logic are built from the spare cells that release 1.3 placed, so every cell, filler included, keeps its master and place, and the block keeps its ports, pins and outline"

# Workload power of the whole block, its four partitions included
[[goal]]
figure = "power_mw"
max = 47.4
