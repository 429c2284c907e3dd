# Channel power grid

source [file join [file dirname [info script]] common.tcl]

load_stage scan_replace
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Join the rails straight to the TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset [expr {$tm1_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# Move the ports off the via stacks that join the edge rail to the straps, which they would short
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set edge [$die yMax]
set excluded {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box yMax] >= $edge - [microns 1.0]} {
        lappend excluded -exclude top:[expr {[ord::dbu_to_microns [$box xMin]] - 0.5}]-[expr {[ord::dbu_to_microns [$box xMax]] + 0.5}]
      }
    }
  }
}
puts "Ports kept off [expr {[llength $excluded] / 2}] via stacks on the north edge"
if {[info exists pin_source]} {
  place_pins_as $pin_source
} else {
  set_io_pin_constraint -pin_names [ports_matching *] -region top:[expr {$width / 2 + 10.0}]-[expr {$width - 10.0}]
  place_pins -hor_layers $port_layer_horizontal -ver_layers $port_layer_vertical -min_distance $port_spacing {*}$excluded
}

# Keep only the TopMetal1 supply pins, since pdngen also pins rails and straps that touch the edge
keep_supply_pins_on TopMetal1

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
