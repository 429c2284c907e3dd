# Top-level power grid

source [file join [file dirname [info script]] common.tcl]

load_stage scan_replace
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and TopMetal1 in the band and channels, TopMetal2 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset [expr {$tm1_strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing \
  -pitch $tm2_strap_pitch -offset [expr {$tm2_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Drop TopMetal2 onto the partitions' TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells $channel_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# Find the vertical channels and the band from the partitions
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes [lmap inst [insts_of_master $channel_master] {$inst getBBox}]
set channel_low [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]]
set channel_high [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]]
set band_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]]
set band_top [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]]

# Fence the front end into the south channel and a strip of the band above it, beside its pins, to
# keep the clk_fe tree short, and each recorder stage into the band's end strip at its own pins. The
# strip reaches past where the front end's cells settle on either side: in a narrower box they packed
# against its side walls, pulled towards the snapshot banks, and the wires there overflowed.
# The fences go in after scan replacement, which rebuilds every flop and would drop it from a group.
set die_width [ord::dbu_to_microns [$die xMax]]
lassign $front_end_strip strip_reach strip_height
set fence_boxes [dict create \
  south [list [list $channel_low 0 $channel_high $band_bottom] \
    [list [expr {$channel_low - $strip_reach}] $band_bottom [expr {$channel_high + $strip_reach}] \
      [expr {$band_bottom + $strip_height}]]] \
  west [list [list 0 $band_bottom $end_strip_width $band_top]] \
  east [list [list [expr {$die_width - $end_strip_width}] $band_bottom $die_width $band_top]]]
foreach {name patterns side} $fences {
  set fence [odb::dbRegion_create $block $name]
  $fence setRegionType INCLUSIVE
  foreach box [dict get $fence_boxes $side] {
    odb::dbBox_create $fence {*}[lmap value $box {microns $value}]
  }
  set group [odb::dbGroup_create $fence $name]
  set fenced 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr fenced
        break
      }
    }
  }
  puts "Fenced $fenced cells into $name"
}

# Keep the north and south ports off the via stacks that join the edge rails to the straps
set excluded {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set range [expr {[ord::dbu_to_microns [$box xMin]] - 0.5}]-[expr {[ord::dbu_to_microns [$box xMax]] + 0.5}]
      if {[$box yMax] >= [$die yMax] - [microns 1.0]} {
        lappend excluded -exclude top:$range
      } elseif {[$box yMin] <= [$die yMin] + [microns 1.0]} {
        lappend excluded -exclude bottom:$range
      }
    }
  }
}
puts "Ports kept off [expr {[llength $excluded] / 2}] via stacks on the north and south edges"

# Put the ports on their edges, north and south in the vertical channels, west and east on the band
set sides [list \
  bottom $south_ports [list $channel_low $channel_high] \
  top $north_ports [list $channel_low $channel_high] \
  left $west_ports [list $band_bottom $band_top] \
  right $east_ports [list $band_bottom $band_top]]
set assigned {}
foreach {edge patterns span} $sides {
  set ports [ports_matching $patterns]
  lassign $span low high
  set_io_pin_constraint -pin_names $ports -region $edge:[expr {$low + 5.0}]-[expr {$high - 5.0}]
  lappend assigned {*}$ports
}
set unassigned {}
foreach port [ports_matching *] {
  if {$port ni $assigned} {
    lappend unassigned $port
  }
}
if {$unassigned ne ""} {
  error "ports with no edge: $unassigned"
}
if {[info exists pin_source]} {
  place_pins_as $pin_source
} else {
  place_pins -hor_layers $port_layers_horizontal -ver_layers $port_layers_vertical {*}$excluded
}

# Feed the top only at the TopMetal2 strap ends
keep_supply_pins_on TopMetal2
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
