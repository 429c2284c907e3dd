# Search-channel partition, release 1.3: area and routability recovery, with spare cells
include = ["signoff/acq_channel.limits.toml", "signoff/acq_channel.common.toml"]
design = "build/low_power/acq_channel.json"

# Release 1.3 build
[vars]
layout = "build/recovery/acq_channel"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.2 partition, whose abstract this one replaces in place
[frozen]
start = "build/low_power/acq_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a new layout of release 1.2's netlist on the same floorplan, so the chip team can take its abstract in place of release 1.2's"

# Lockup latches where a scan chain passes from one clock branch to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitcher orders each chain by clock gate and puts a lockup latch, open while the launching branch's clock is low, where a chain passes from one gated or free branch of clk_core to another; it holds scan data for half a cycle instead of hold buffers and is off the functional paths"

# Workload power of one partition
[[goal]]
figure = "power_mw"
max = 6.95
