# Wareham-ACQ top level, release 2.0: the 32-delay derivative, a new layout at a larger outline
include = ["signoff/wareham_acq_wide.limits.toml", "signoff/wareham_acq.common.toml"]
design = "build/wide/design.json"
patience = 3

# Release 2.0 build, its partition views and sign-off run
[vars]
layout = "build/wide/wareham_acq"
channel = "build/wide/acq_channel"
channel_signoff = "build/signoff/acq_channel_wide"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Workload power of the whole block, its four partitions included: release 1.3's block, four times the
# partition's increase and the recorder's longer repair chains, plus 5%
[[goal]]
figure = "power_mw"
max = 59.6
