# Release 1.3 partition settings

# Keep release 1.2's outline and ports
set fixed_outline {1704.96 619.92}
set pin_source build/low_power/acq_channel/pdn.def

# Spare cells
# Groups go only on the rows outside the SRAMs' hold strips, about 0.51 mm2, where a pitch of 160 um
# gives the 20 groups that 170 um gives over the whole 0.61 mm2.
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
# Repair setup with margin for release 1.2's +0.9 ns at sign-off, which the grid accumulator's adder held
# by its placement alone; in the new placement it came to +0.31 ns behind a repair margin of 0.3 ns
set setup_margin 0.5
set eco_setup_margin 1.0
