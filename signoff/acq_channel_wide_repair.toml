# Search-channel partition, release 2.1: the repaired release 2.0 sources on release 2.0's partition layout
include = ["signoff/acq_channel_wide.limits.toml", "signoff/acq_channel.common.toml"]
design = "build/wide_repair/acq_channel.json"

# Release 2.0 layout, kept as it is: the repairs change only simulation checks in the partition's
# RTL, whose synthesis gives release 2.0's netlist again (make channel-netlist-unchanged)
[vars]
layout = "build/wide/acq_channel"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Lockup latches where a scan chain passes from one clock branch to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitcher orders each chain by clock gate and puts a lockup latch, open while the launching branch's clock is low, where a chain passes from one gated or free branch of clk_core to another; it holds scan data for half a cycle instead of hold buffers and is off the functional paths"

# Workload power of one partition: release 1.3's partition with the correlator bank, transform, grid
# accumulator and clock network scaled by 32/20, plus 5%
[[goal]]
figure = "power_mw"
max = 10.2
