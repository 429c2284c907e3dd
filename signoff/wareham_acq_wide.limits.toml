# Wareham-ACQ top level, 32-delay derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size is 13,000 cells of the top's own; the ceiling is twice that.
cells = 26000

[limits]
# 3% static drop per rail in total, shared equally with the partitions.
ir_drop_pct = 1.5

[routing]
# Top signals route up to TopMetal1, outside the partitions; TopMetal2 is power.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks: setup uncertainty 3% of the period, hold 50 ps, in every mode.
[[timing.clock]]
name = "clk_sys"
modes = ["func_hi", "func_lo"]
period_ns = 8.6957
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_uso"
modes = ["func_hi", "func_lo"]
period_ns = 16.292
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name = "clk_fe"
modes = ["func_hi"]
period_ns = 24.438
uncertainty_ns = [0.05, 0.733]

[[timing.clock]]
name = "clk_fe"
modes = ["func_lo"]
period_ns = 61.095
uncertainty_ns = [0.05, 1.833]

[[timing.clock]]
name = "clk_trk"
modes = ["func_hi", "func_lo"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func_hi", "func_lo"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.261]

# Ports: delays at the block's pins
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Front-end, south: source-synchronous with the forwarded clk_fe, so timed at the pin.
[[timing.port]]
name = ["fe_i*", "fe_q*"]
modes = ["func_hi", "func_lo"]
input_ns = [1.0, 11.0]
against = "pin"

# AHB-Lite, north
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 9.0]

# Handoff to open-loop tracking, west
[[timing.port]]
name = "handoff_ready"
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["handoff_data*", "handoff_valid"]
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 4.0]

# Recorder bus, in at the west edge and out at the east edge
[[timing.port]]
name = "recorder_in*"
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "recorder_out*"
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 5.5]

# Throughput: one hypothesis per channel every 34,000 core cycles
[[goal]]
figure = "bench_hypothesis_cycles"
max = 34000

# Outline ceiling: four partitions at their ceiling in the 2.75:1 shape
# (1,817 x 661 um), the 150 um vertical channels and the release band
# (537 um high), with about 1% for a change of band height.
[[goal]]
figure = "die_area_um2"
max = 7100000
