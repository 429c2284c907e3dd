# Release 2.0 partition settings

# The outline comes from the starting utilization at the derivative's netlist, and the ports are
# placed anew; the rest follows release 1.3

# Spare cells
set spare_pitch 160.0
set spare_reach 200.0
set spare_clock_gates {u_gate_grid.u_cell u_gate_fft.u_cell u_gate_buffer.u_cell}
set spare_leaf_reach 100.0

# Scan chains by clock branch
set scan_order_by_branch 1
set scan_chain_balance 0.05

# Gated branches
set gated_branch_tolerance 0.1

# Repairs
set setup_margin 0.5
set eco_setup_margin 1.0
