# Release 2.0 top settings

# Release 1.3's methods; the ports are placed anew on the larger die

# Placement
# Release 1.3's density of 50% is kept. At 40% the first global route's overflow came to 302 tracks
# against 357, but the band's logic spread to its ends and the flat core insertion reached 5.425 ns.

# Keep the channel north of the band to a quarter of its area. Uncapped, it took the register read
# multiplexer beside the bus logic, so each register bit crossed the channel's mouth, where 99 of the 302
# tracks of overflow lay. Capping both vertical channels gave 258 tracks and left the mouth, but pushed the
# front end out of the south channel, and its clk_fe port skew came to 0.745 ns against 0.733 ns. A cap
# over the mouth alone moved the crossing 60 um north and gave 367.
set north_channel_density 25

# Drive the scan clock's repeater chains from a buf_16 at the port. Left on the port, the four chains
# loaded it with 0.216 pF, and its 0.69 ns slew put the core's scan leg 0.15 ns behind its functional one,
# over the 5.1 ns insertion budget in the scan modes.
set scan_clock_port_buffer sg13g2_buf_16

# Balance every scan clock group to within 0.05 ns of the core's mean
set scan_clock_tolerance 0.05

# Clock the front end's pin registers from a test mux of their own, whose scan leg takes the delay that
# the scan clock's balancing puts on it, so that functional clk_fe reaches them through no delay cell
set front_end_pin_mux_cell sg13g2_mux2_1

# Drive them with a buf_4 leaf. On the larger die the front end's mean lies later, and with the buf_2 of
# release 1.3 or a buf_4 the pin registers came at the same 0.865 ns, within the port skew limit.
set front_end_pin_leaf_cell sg13g2_buf_4

# Spare cells
set spare_pitch 300.0
set spare_reach 200.0
set spare_clock_gates {u_core_regs.g_config*.u_config_gate.u_cell u_core_regs.u_control_gate.u_cell}
set spare_leaf_reach 100.0

# Scan chains by clock branch
set scan_order_by_branch 1
set scan_chain_balance 0.05
set scan_lead_hosts {clk_uso clk_fe}

# Gated branches
set gated_branch_tolerance 0.1

# Delay the partitions' clock pins. With release 1.3's one cell on channels 0 and 1 and two on channels 2
# and 3, the partitions' registers came 0.17 to 0.27 ns ahead of the top's free mean on the routed
# derivative, and the flat core skew was 0.741 ns; with three cells on each, 0.466 ns.
set partition_clock_delays {
  u_channel0 {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4}
  u_channel1 {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4}
  u_channel2 {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4}
  u_channel3 {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4}
}

# Keep the clock mux's cells together above the profile SRAM, at the foot of the core tree, so that no
# long wire or tree buffer lies between its two halves, whose rise and fall delays cost the core clock's
# high phase 42 ps in release 1.2
set clock_mux_cells u_clock_mux.*
set clock_mux_above_profile 20.0
set clock_mux_unbuffered_net {u_clock_mux.u_restore u_clock_mux.u_core_test.u_cell}
set direct_clock_sinks u_clock_mux.u_*_sync.*
set direct_clock_driver sg13g2_buf_4

# Put the front end's test mux among its registers, so that the clk_fe tree's mean arrival comes within
# the port skew limit of the pin registers, which their own mux now clocks early
set test_muxes_at_loads {u_fe_clock.u_cell}

# Repairs
# Repair setup at the tree with more margin, so that the repair always runs and takes out the buffers that
# timing-driven placement left (2,800 of them when it did not run, 24,000 um2), and keeps release 1.2's
# +0.30 ns after routing
set setup_margin 0.5
set eco_setup_margin 0.4

# Read the constraints after the routed parasitics in the post-route repairs. Read before them, the port
# budgets took a reference register 0.41 ns after the scan clock's routed mean at the fast corner, and
# scan_shift hold repair put 1,255 cells on the output paths, which cost recorder_out 0.10 ns of func_hi setup.
set eco_constraints_after_parasitics 1
