# Search-channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size is 16,000 cells; the ceiling is twice that.
cells = 32000

[limits]
# 3% static drop per rail in total, shared equally with the top.
ir_drop_pct = 1.5

[routing]
# Partitions route Metal1 to Metal5; TopMetal1 carries their power grid.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock at the partition's clock port: setup uncertainty 3% of the period, hold 50 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func_hi"]
period_ns = 8.6957
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_core"
modes = ["func_lo"]
period_ns = 16.292
uncertainty_ns = [0.05, 0.489]

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.261]

# Outline at RTL freeze: the die that the 53% starting utilization gives for
# the frozen netlist (1,704.96 x 619.92 um), with half a row of rounding.
[[goal]]
figure = "die_area_um2"
max = 1060000
