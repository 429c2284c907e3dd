# Release 2.0 top settings

# Release 1.3's methods; the ports are placed anew on the larger die

# Placement
# Spread the band's logic, which is unchanged while the band is 145 um longer. At release 1.3's 50% the
# placer held the band's middle at the target and left its ends emptier; at 40% the first global route's
# overflow came to 302 tracks against 357.
set place_density 0.40

# Keep the vertical channels to a quarter of their area. Uncapped, the channel north of the band took the
# register read multiplexer beside the bus logic, so each register bit crossed the channel's mouth, where
# 99 of the 302 tracks of overflow lay; capped, the overflow came to 258 tracks and left the mouth. A cap
# over the mouth alone moved the crossing 60 um north and gave 367.
set vertical_channel_density 25

# Balance every scan clock group to within 0.05 ns of the core's mean
set scan_clock_tolerance 0.05

# Clock the front end's pin registers from a test mux of their own, whose scan leg takes the delay that
# the scan clock's balancing puts on it, so that functional clk_fe reaches them through no delay cell
set front_end_pin_mux_cell sg13g2_mux2_1

# Drive them with a smaller leaf, which keeps them within sign-off's clk_fe port skew of 0.733 ns from
# the mean of the front end's registers; with a buf_4 they came 0.65 to 0.73 ns ahead of it in the
# trials, and a buf_1 broke the clock slew limit at typical (189 ps against 150 ps)
set front_end_pin_leaf_cell sg13g2_buf_2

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

# Delay the partitions' clock pins. Flat on the routed top, without them, the partitions' registers
# came 0.12 to 0.18 ns (channels 0 and 1) and 0.35 to 0.44 ns (channels 2 and 3, nearer the mux) ahead
# of the free mean, because the top's routed tree runs later than its estimate while the partitions'
# own insertion comes from their routed views. Release 1.2's three cells on channels 2 and 3 put their
# gated branches up to 0.24 ns late.
set partition_clock_delays {
  u_channel0 {sg13g2_buf_4}
  u_channel1 {sg13g2_buf_4}
  u_channel2 {sg13g2_buf_4 sg13g2_buf_4}
  u_channel3 {sg13g2_buf_4 sg13g2_buf_4}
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
