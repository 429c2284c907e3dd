# Top-level settings

set channel_dir [file join [file dirname $build_dir] acq_channel]
set block_views [dict create lef [list $channel_dir/acq_channel.lef] lib [list $channel_dir/acq_channel_slow.lib]]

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
set hold_strip_depth 25.0
set hold_strip_density 40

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
set scan_sync_pattern *meta*

# Placement
set place_density 0.60
