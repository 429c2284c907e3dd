# Top-level floorplan

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design wareham_acq
read_timing_setup

# Keep the clock mux's gates and combining cells as drawn
# The two combining cells are one size so that their rise and fall delays
# cancel, which holds each phase of the core clock above 4.3 ns; repair
# must not resize them. The test muxes stay free, because the scan clock
# stage buffers their scan inputs.
set_dont_touch [get_cells {u_clock_mux.u_combine u_clock_mux.u_restore u_clock_mux.u_sys_gate u_clock_mux.u_uso_gate}]

# Find the partitions, in channel order
set channels {}
foreach inst [insts_of_master $channel_master] {
  if {![regexp {([0-9]+)} [$inst getName] -> index]} {
    error "cannot tell the channel number of [$inst getName]"
  }
  lappend channels [list $index $inst]
}
set channels [lsort -integer -index 0 $channels]
if {[llength $channels] != 4} {
  error "expected four partitions, found [llength $channels]"
}
set channel_db [[lindex $channels 0 1] getMaster]
set channel_width [ord::dbu_to_microns [$channel_db getWidth]]
set channel_height [ord::dbu_to_microns [$channel_db getHeight]]

# Derive the die from the partition outline, the vertical channels and the band
set gap [expr {round($vertical_channel_width / $site_width) * $site_width}]
# Give the band an even number of rows, so that the flipped north partitions put a rail of the same
# supply on each of their edges as the top's rows do
set band [expr {2 * round($band_height / $row_height / 2) * $row_height}]
set width [expr {2 * $channel_width + $gap}]
set height [expr {2 * $channel_height + $band}]
set band_bottom $channel_height
set band_top [expr {$channel_height + $band}]
puts [format "Partition %.2f x %.2f um, die %.2f x %.2f um, channels %.2f um, band %.2f um" \
  $channel_width $channel_height $width $height $gap $band]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
own_tracks
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Place the partitions in the corners, ports toward the middle of the band
set corners [list \
  [list 0 0] \
  [list [expr {$channel_width + $gap}] 0] \
  [list 0 $band_top] \
  [list [expr {$channel_width + $gap}] $band_top]]
foreach entry $channels corner $corners orientation $channel_orientations {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location $corner -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep top signals off the partitions, leaving a 1 um rim open for the pins along their edges
set block [ord::get_db_block]
set rim [microns 1.0]
foreach entry $channels {
  set box [[lindex $entry 1] getBBox]
  foreach layer_name $blocked_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] + $rim}] [expr {[$box yMin] + $rim}] \
      [expr {[$box xMax] - $rim}] [expr {[$box yMax] - $rim}]
  }
}

# Place the snapshot SRAMs face to face, one pair west and one east of the centre
set snapshots [insts_of_master $snapshot_master $snapshot_pattern]
if {[llength $snapshots] != 4} {
  error "expected four snapshot SRAMs, found [llength $snapshots]"
}
set sram_db [[lindex $snapshots 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_db getHeight]]
# Keep the west pair clear of the partition ports, which start 10 um past the partition's middle
set west_x [expr {min($end_strip_width, $channel_width / 2 + 10.0 - $sram_width - $halo_side)}]
set west_x [expr {floor($west_x / $site_width) * $site_width}]
if {$west_x < 2 * $halo_side} {
  error "partition of $channel_width um is too narrow for a snapshot SRAM beside its ports"
}
set east_x [expr {$width - $west_x - $sram_width}]
# Hold each pair's outer edges the release's gap off the partitions, whose rails, wells and grid SRAM
# reach their outline
set lower_y [expr {$band_bottom + $snapshot_partition_gap}]
set upper_y [expr {$band_top - $snapshot_partition_gap - $sram_height}]
set pairs [list [list $west_x [lrange $snapshots 0 1]] [list $east_x [lrange $snapshots 2 3]]]
foreach pair $pairs {
  lassign $pair x members
  lassign $members lower upper
  place_macro -macro_name [$lower getName] -location "$x $lower_y" -orientation MX -exact
  place_macro -macro_name [$upper getName] -location "$x $upper_y" -orientation R0 -exact
  $lower setPlacementStatus FIRM
  $upper setPlacementStatus FIRM

  # Halos, and room for hold delay cells along both pin rows
  set x1 [expr {$x - $halo_side}]
  set x2 [expr {$x + $sram_width + $halo_side}]
  add_placement_blockage $x1 $band_bottom $x2 [expr {$lower_y + $sram_height + $halo_pin_row}]
  add_placement_blockage $x1 [expr {$upper_y - $halo_pin_row}] $x2 $band_top
  add_placement_blockage $x [expr {$lower_y + $sram_height + $halo_pin_row}] [expr {$x + $sram_width}] \
    [expr {$lower_y + $sram_height + $halo_pin_row + $hold_strip_depth}] $hold_strip_density
  add_placement_blockage $x [expr {$upper_y - $halo_pin_row - $hold_strip_depth}] [expr {$x + $sram_width}] \
    [expr {$upper_y - $halo_pin_row}] $hold_strip_density
}

# Place the profile SRAM in the centre of the band, pins facing south
set profile [insts_of_master $profile_master $profile_pattern]
if {[llength $profile] != 1} {
  error "expected one profile SRAM, found [llength $profile]"
}
set profile [lindex $profile 0]
set profile_width [ord::dbu_to_microns [[$profile getMaster] getWidth]]
set profile_height [ord::dbu_to_microns [[$profile getMaster] getHeight]]
set profile_x [expr {round(($width - $profile_width) / 2 / $site_width) * $site_width}]
set profile_y [expr {round(($band_bottom + ($band - $profile_height) / 2) / $row_height) * $row_height}]
place_macro -macro_name [$profile getName] -location "$profile_x $profile_y" -orientation R0 -exact
$profile setPlacementStatus FIRM
add_placement_blockage [expr {$profile_x - $halo_side}] [expr {$profile_y - $halo_pin_row}] \
  [expr {$profile_x + $profile_width + $halo_side}] [expr {$profile_y + $profile_height + $halo_side}]
add_placement_blockage $profile_x [expr {$profile_y - $halo_pin_row - $hold_strip_depth}] \
  [expr {$profile_x + $profile_width}] [expr {$profile_y - $halo_pin_row}] $hold_strip_density

# Cap the placement density in the vertical channel north of the band, where a release asks for it, so
# that the logic whose wires spread into the band is placed in the band. The south channel holds the
# front end's fence.
if {[info exists north_channel_density]} {
  add_placement_blockage $channel_width $band_top [expr {$channel_width + $gap}] $height $north_channel_density
}

cut_rows

# Report the figures
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "die %.2f x %.2f um" $width $height]
puts $report [format "core %.2f x %.2f um" $width $height]
puts $report [format "partition %.2f x %.2f um" $channel_width $channel_height]
puts $report [format "band %.2f um, vertical channels %.2f um" $band $gap]
puts $report [format "standard cell area %.0f um2" [standard_cell_area]]
close $report

save_stage floorplan
