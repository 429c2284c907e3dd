# Wareham-ACQ top level, release 2.1: release 2.0's sources with the RTL repairs, a new top layout
include = ["signoff/wareham_acq_wide.limits.toml", "signoff/wareham_acq.common.toml"]
design = "build/wide_repair/design.json"
patience = 3

# Release 2.1 top, with the release 2.0 partition views and this release's partition sign-off run
[vars]
layout = "build/wide_repair/wareham_acq"
channel = "build/wide/acq_channel"
channel_signoff = "build/signoff/acq_channel_wide_repair"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 2.0 top, whose ports, pins and outline the new layout keeps
[frozen]
start = "build/wide/wareham_acq/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 lays out the repaired top anew with release 2.0's settings, on release 2.0's outline, pins and pin order, so the chip team can take its abstract in place of release 2.0's"

# Workload power of the whole block, its four partitions included: release 1.3's block, four times the
# partition's increase and the recorder's longer repair chains, plus 5%
[[goal]]
figure = "power_mw"
max = 59.6
