# Search-channel partition of the 32-delay derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size is 16,000 cells at the planned 32 delays; the ceiling is twice that.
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

# Outline ceiling: 53% starting utilization at 32 delays, estimated from the
# 20-delay netlist and twelve more delays at about 1.15e6 um2, with about 4%
# for the estimate's error. The starting utilization itself sets the outline.
[[goal]]
figure = "die_area_um2"
max = 1200000
