# Wareham-ACQ top level, release 1.5: release 1.4's sources with the RTL repairs, a new top layout
include = ["signoff/wareham_acq.limits.toml", "signoff/wareham_acq.common.toml"]
design = "build/repair/design.json"
patience = 3

# Release 1.5 top, with the release 1.3 partition views and this release's partition sign-off run
[vars]
layout = "build/repair/wareham_acq"
channel = "build/recovery/acq_channel"
channel_signoff = "build/signoff/acq_channel_repair"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.3 top, whose ports, pins and outline releases 1.4 and 1.5 keep
[frozen]
start = "build/recovery/wareham_acq/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 lays out the repaired top anew with release 1.3's settings, on the outline, pins and pin order of releases 1.3 and 1.4, so the chip team can take its abstract in place of release 1.4's"

# Workload power of the whole block, its four partitions included
[[goal]]
figure = "power_mw"
max = 47.4
