# Repairs of one mode on the routed database

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)

# Read the constraints after the routed parasitics where the release asks for it, so that the port
# budgets take their reference register from the routed tree, as sign-off does
if {[info exists eco_constraints_after_parasitics] && $eco_constraints_after_parasitics} {
  read_views {slow fast}
  read_db $build_dir/$::env(ECO_INPUT).odb
  read_signoff_parasitics $build_dir/reports/eco_$mode {slow fast}
  read_timing_setup $::env(ECO_INPUT)
} else {
  load_stage $::env(ECO_INPUT) {slow fast}
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report [open $build_dir/reports/eco_$mode.rpt w]

# Give each weak driver that is over the load or slew limit on its extracted wire the size 4 cell of
# its kind, whose own limits are higher. repair_design puts its buffer at the far end of a long routed
# wire, which leaves the driver loaded. Call it before other edits, while the wires are the extracted ones.
proc strengthen_overloaded {{count_only 0}} {
  set block [ord::get_db_block]
  with_output_to_variable overloaded {report_check_types -max_capacitance -max_slew -violators}
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-} $overloaded] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  set resized 0
  foreach driver $drivers {
    if {![regexp {^(sg13g2_[a-z0-9]+)_[12]$} [[$driver getMaster] getName] -> family]} {
      continue
    }
    set stronger [[ord::get_db] findMaster ${family}_4]
    if {$stronger ne "NULL"} {
      if {!$count_only} {
        $driver swapMaster $stronger
      }
      incr resized
    }
  }
  return $resized
}

# Give each clock tree buffer whose routed net is heavy the strongest buffer. The tree was built on
# placement estimates, and a branch routed round an SRAM came out up to 0.5 ns late.
proc strengthen_clock_drivers {load_limit strong_cell} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $strong_cell]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] getName] eq $strong_cell
        || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    # Leave the buffers at the clock mux and test mux outputs, whose load sets the mux's output phases
    set source [net_driver [[$driver findITerm A] getNet]]
    if {$source ne "NULL" && ([$source isDoNotTouch] || [string match sg13g2_mux2* [[$source getMaster] getName]])} {
      continue
    }
    if {[get_property [get_nets [$net getName]] capacitance] > $load_limit} {
      puts "clock driver [$driver getName] resized to $strong_cell"
      $driver swapMaster $strong
      incr resized
    }
  }
  return $resized
}

# Time the routed wires
set spef $build_dir/reports/eco_$mode
read_signoff_parasitics $spef {slow fast}
note_figure $report [format "mode %s before: setup %.3f ns, hold %.3f ns" $mode [sta::worst_slack -max] [sta::worst_slack -min]]

# Count the pins over a load or slew limit
proc load_violations {} {
  with_output_to_variable overloaded {report_check_types -max_capacitance -max_slew -violators}
  return [llength [regexp -all -inline -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $overloaded]]
}

# Repair the last violations, then route the new cells. Setup repair runs in the main mode's first
# round, and in any round that misses. Loads are repaired in every mode, since each mode's reroute can
# lengthen a wire, with margins for the few percent by which rerouting moves a load. The setup margin
# covers the longer wires that rerouting round new cells can give.
set cells_before [llength [$block getInsts]]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  note_figure $report "weak drivers resized for load: [strengthen_overloaded]"
  if {$mode eq $eco_design_mode && $round == 1 && [info exists eco_clock_load]} {
    note_figure $report "clock drivers resized for load: [strengthen_clock_drivers $eco_clock_load $eco_clock_driver]"
  }
  if {($mode eq $eco_design_mode && $round == 1) || [sta::worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }

  # Check the loads after setup repair, which leaves its own new drivers unchecked
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  connect_supplies
  set port_nets [free_port_nets]
  detailed_route -output_drc $build_dir/reports/eco_${mode}_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $max_signal_layer -verbose 1
  hold_port_nets $port_nets

  read_signoff_parasitics $spef {slow fast}
  set violations [load_violations]
  note_figure $report [format "mode %s round %d: setup %.3f ns, hold %.3f ns, %d pins over a load or slew limit" \
    $mode $round [sta::worst_slack -max] [sta::worst_slack -min] $violations]
  if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0 && $violations == 0} {
    break
  }
}
note_figure $report "cells added [expr {[llength [$block getInsts]] - $cells_before}]"
close $report

save_stage eco_$mode
