# Search-channel partition settings

set block_views {lef {} lib {}}

# Floorplan
set nominal_width 1870.0
set nominal_height 680.0
set target_utilization 0.53
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set pingpong_pattern *pingpong*
set grid_pattern *grid*
set sram_gap 20.0
set halo_side 10.0
set halo_pin_row 10.0
set hold_strip_depth 25.0
set hold_strip_density 40
set port_layer_horizontal Metal3
set port_layer_vertical Metal4
set port_spacing 4.0

# Power grid
set rail_width 0.44
set tm1_strap_width 4.0
set tm1_strap_pitch 40.0
set m5_strap_width 2.0
set m5_strap_pitch 20.0

# Routing layers
set min_signal_layer Metal2
set max_signal_layer Metal5

# Scan
set scan_chains 4

# Placement
set clock_ports {clk_core}
set place_density 0.70

# Clock tree
set clock_insertion_target 2.0
set clock_insertion_tolerance 0.05
set clock_max_skew 0.15
set leaf_fanout 8
set leaf_diameter 60.0
set sram_leaf_driver sg13g2_buf_8
set insertion_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set hold_margin 0.1
set setup_margin 0.1

# Repairs after routing
set eco_design_mode func_hi
set eco_hold_margin 0.05
set eco_slew_margin 20
set eco_cap_margin 8
set eco_setup_margin 0.3
set eco_rounds 2

# Global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Fill
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
