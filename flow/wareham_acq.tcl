# Top-level settings

set channel_dir [file join [file dirname $build_dir] acq_channel]
set block_views [dict create lef [list $channel_dir/acq_channel.lef] lib [list $channel_dir/acq_channel]]

# Floorplan
set channel_master acq_channel
set channel_orientations {R0 MY MX R180}
set vertical_channel_width 150.0
set band_height 540.0
set end_strip_width 150.0
set snapshot_master RM_IHPSG13_1P_512x64_c2_bm_bist
set snapshot_pattern *snapshot*
set profile_master RM_IHPSG13_1P_64x64_c2_bm_bist
set profile_pattern *profile*
set halo_side 10.0
set halo_pin_row 10.0
# Gap between the snapshot SRAMs' outer edges and the partitions. Releases 1.0 to 2.0 put them against
# the partition edges, where they break the kit's well, implant, active and metal spacing rules against the
# partitions' edge rows and grid SRAMs; releases 1.5 and 2.1 set a gap of one row.
set snapshot_partition_gap 0.0
set hold_strip_depth 25.0
set hold_strip_density 40
set fences {
  front_end {u_fe_capture.* u_fe_clock.* u_fe_reset.* u_epoch_reset.*} south
  recorder_west {u_recorder_pipe.u_stage_west.*} west
  recorder_east {u_recorder_pipe.u_stage_east.*} east
}
set front_end_strip {450.0 150.0}
set front_end_data_ports {fe_i* fe_q*}
set front_end_pin_leaf_cell sg13g2_buf_4

# Ports by die edge
set south_ports {clk_sys clk_uso clk_fe scan_clk rst_n fe_i* fe_q*}
set north_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hrdata* hreadyout hresp irq hclk hresetn}
set west_ports {handoff_* recorder_in* clk_trk trk_rst_n}
set east_ports {recorder_out* scan_in* scan_out* scan_en test_mode}
set port_layers_horizontal {Metal3 Metal5}
set port_layers_vertical {Metal2 Metal4}

# Power grid
set rail_width 0.44
set tm1_strap_width 4.0
set tm1_strap_pitch 60.0
set tm2_strap_width 10.0
set tm2_strap_spacing 6.0
set tm2_strap_pitch 50.0
set m5_strap_width 2.0
set m5_strap_pitch 20.0

# Routing layers
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Scan
set scan_chains 8

# Placement
set clock_ports {clk_sys clk_uso clk_fe clk_trk hclk scan_clk}
set place_density 0.50

# Clock trees
set clock_max_skew 0.3
set leaf_fanout 8
set leaf_diameter 60.0
set core_skew_limit 0.7
set scan_clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set scan_clock_repeater sg13g2_buf_8
set scan_clock_repeater_distance 400.0
set scan_clock_tolerance 0.2
set sram_leaf_driver sg13g2_buf_8
set hold_margin 0.1
set setup_margin 0.1

# Repairs after routing
set eco_design_mode func_hi
set eco_hold_margin 0.05
set eco_slew_margin 20
set eco_cap_margin 8
set eco_clock_load 0.15
set eco_clock_driver sg13g2_buf_16
set eco_setup_margin 0.3
set eco_rounds 4

# Global route
set layer_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
