# Wareham-ACQ top level, release 1.3: area and routability recovery, with spare cells
include = ["signoff/wareham_acq.limits.toml", "signoff/wareham_acq.common.toml"]
design = "build/low_power/design.json"
patience = 3

# Release 1.3 build, its partition views and sign-off run
[vars]
layout = "build/recovery/wareham_acq"
channel = "build/recovery/acq_channel"
channel_signoff = "build/signoff/acq_channel_recovery"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.2 top, whose abstract this one replaces in place
[frozen]
start = "build/low_power/wareham_acq/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a new layout of release 1.2's netlist on the same floorplan, so the chip team can take its abstract in place of release 1.2's"

# Workload power of the whole block, its four partitions included
[[goal]]
figure = "power_mw"
max = 47.4
