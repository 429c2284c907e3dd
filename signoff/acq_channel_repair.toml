# Search-channel partition, release 1.5: the repaired release 1.4 sources on release 1.3's partition layout
include = ["signoff/acq_channel.limits.toml", "signoff/acq_channel.common.toml"]
design = "build/repair/acq_channel.json"

# Release 1.3 layout, kept as it is: the repairs change only simulation checks in the partition's
# RTL, whose synthesis gives release 1.3's netlist again (make channel-netlist-unchanged)
[vars]
layout = "build/recovery/acq_channel"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Lockup latches where a scan chain passes from one clock branch to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitcher orders each chain by clock gate and puts a lockup latch, open while the launching branch's clock is low, where a chain passes from one gated or free branch of clk_core to another; it holds scan data for half a cycle instead of hold buffers and is off the functional paths"

# Workload power of one partition
[[goal]]
figure = "power_mw"
max = 6.95
