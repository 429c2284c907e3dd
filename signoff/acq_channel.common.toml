# Search-channel partition: modes, ports and macros of every partition layout

# The layout uses the PDK's own technology and cell LEF, whose TopVia1
# generate rule the power grid needs.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func_hi"
sdc = ["constraints/acq_channel_func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/acq_channel_func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/acq_channel_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/acq_channel_scan_capture.sdc"]

# The tester's capture pulse comes at the scan period, as in scan_shift
[[timing.clock]]
name = "clk_core"
modes = ["scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets of the partition, shared with the top (constraints/acq_channel_common.sdc)
[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sg13g2_buf_2"
load_ff = 20

# Ping-pong and grid buffers
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Profile memory of the top, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
