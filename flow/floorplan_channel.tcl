# Channel floorplan

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design acq_channel
read_timing_setup

# Find the SRAMs
set pingpong [insts_of_master $sram_master $pingpong_pattern]
set grid [insts_of_master $sram_master $grid_pattern]
if {[llength $pingpong] != 2 || [llength $grid] != 1} {
  error "expected two ping-pong SRAMs and one grid SRAM, found [llength $pingpong] and [llength $grid]"
}
set sram_master_db [[lindex $grid 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]

# Size the outline for the starting utilization
set cell_area [standard_cell_area]
set pingpong_block_width [expr {2 * $sram_width + $sram_gap + $halo_side}]
set grid_block_width [expr {$sram_width + $halo_side}]
set block_height [expr {$sram_height + $halo_pin_row}]
set blocked_area [expr {($pingpong_block_width + $grid_block_width) * $block_height}]
set core_area [expr {$cell_area / $target_utilization + $blocked_area}]
set aspect [expr {$nominal_width / $nominal_height}]
set height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {round($height * $aspect / $site_width) * $site_width}]

# Let a small netlist keep the width that the ping-pong SRAMs need and gives up the shape instead
set min_width [expr {ceil(($pingpong_block_width + 60.0) / $site_width) * $site_width}]
if {$width < $min_width} {
  puts "Warning: outline of $width um is narrower than the SRAM row, so it is widened to $min_width um"
  set width $min_width
  set height [expr {round($core_area / $width / $row_height) * $row_height}]
}

# Keep the outline of an earlier release, whose abstract this one replaces
if {[info exists fixed_outline]} {
  lassign $fixed_outline width height
}
puts [format "Standard cells %.0f um2, blocked %.0f um2, outline %.2f x %.2f um" \
  $cell_area $blocked_area $width $height]

# Fill the die with the core, because the top abuts the partition edges
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
own_tracks
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Place the ping-pong SRAMs along the south edge, pins facing north
set x 0.0
foreach inst $pingpong {
  place_macro -macro_name [$inst getName] -location "$x 0" -orientation MX -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_width + $sram_gap}]
}

# Place the grid SRAM at the west end of the north edge, pins facing south
set inst [lindex $grid 0]
place_macro -macro_name [$inst getName] -location "0 [expr {$height - $sram_height}]" -orientation R0 -exact
$inst setPlacementStatus FIRM

# Keep cells off the SRAM edges
add_placement_blockage 0 0 $pingpong_block_width $block_height
add_placement_blockage 0 [expr {$height - $block_height}] $grid_block_width $height

# Leave room along the pin rows for hold delay cells
set strip_bottom $block_height
add_placement_blockage 0 $strip_bottom [expr {2 * $sram_width + $sram_gap}] [expr {$strip_bottom + $hold_strip_depth}] $hold_strip_density
set strip_top [expr {$height - $block_height}]
add_placement_blockage 0 [expr {$strip_top - $hold_strip_depth}] $sram_width $strip_top $hold_strip_density

cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_row

# Put the ports on the east half of the north edge, which faces the band
set ports [ports_matching *]
set_io_pin_constraint -pin_names $ports -region top:[expr {$width / 2 + 10.0}]-[expr {$width - 10.0}]
place_pins -hor_layers $port_layer_horizontal -ver_layers $port_layer_vertical -min_distance $port_spacing

# Report the figures
set free_area [expr {$width * $height - $blocked_area}]
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "die %.2f x %.2f um" $width $height]
puts $report [format "core %.2f x %.2f um" $width $height]
puts $report [format "standard cell area %.0f um2" $cell_area]
puts $report [format "core area outside SRAMs and halos %.0f um2" $free_area]
puts $report [format "utilization %.1f %%" [expr {100.0 * $cell_area / $free_area}]]
close $report

save_stage floorplan
