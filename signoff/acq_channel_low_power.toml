# Search-channel partition, release 1.2: activity clock gating
include = ["signoff/acq_channel.limits.toml", "signoff/acq_channel.common.toml"]
design = "build/low_power/acq_channel.json"

[files]
synth = "build/low_power/acq_channel/synth.v"
def = "build/low_power/acq_channel/final.def"
gds = "build/low_power/acq_channel/final.gds"

# Release 1.1 partition, whose abstract this one replaces in place
[frozen]
start = "build/acq_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of the same floorplan, so the chip team can take its abstract in place of release 1.1's"

# Workload power of one partition
[[goal]]
figure = "power_mw"
max = 10.0
