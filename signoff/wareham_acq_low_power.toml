# Wareham-ACQ top level, release 1.2: activity clock gating
include = ["signoff/wareham_acq.limits.toml", "signoff/wareham_acq.common.toml"]
design = "build/low_power/design.json"
patience = 3

# Release 1.2 partition views and sign-off run
[vars]
channel = "build/low_power/acq_channel"
channel_signoff = "build/signoff/acq_channel_low_power"

[files]
synth = "build/low_power/wareham_acq/synth.v"
def = "build/low_power/wareham_acq/final.def"
gds = "build/low_power/wareham_acq/final.gds"

# Release 1.1 top, whose abstract this one replaces in place
[frozen]
start = "build/wareham_acq_profile_span/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of the same floorplan, so the chip team can take its abstract in place of release 1.1's"

# Workload power of the whole block, its four partitions included
[[goal]]
figure = "power_mw"
max = 68.0
