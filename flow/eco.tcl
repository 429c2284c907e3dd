# Repairs of one mode on the routed database

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
load_stage $::env(ECO_INPUT) {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report [open $build_dir/reports/eco_$mode.rpt w]

# Give each weak driver that is over the load limit on its extracted wire the size 4 cell of its kind,
# whose own limit is higher. repair_design puts its buffer at the far end of a long routed wire, which
# leaves the driver loaded. Call it before other edits, while the wires are still the extracted ones.
proc strengthen_overloaded {{count_only 0}} {
  set block [ord::get_db_block]
  with_output_to_variable overloaded {report_check_types -max_capacitance -violators}
  set resized 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)/\S+\s+[0-9.]+\s+[0-9.]+\s+-} $overloaded] {
    set driver [$block findInst $pin]
    if {$driver eq "NULL" || ![regexp {^(sg13g2_[a-z0-9]+)_[12]$} [[$driver getMaster] getName] -> family]} {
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

# Time the routed wires
set spef $build_dir/reports/eco_$mode
read_signoff_parasitics $spef {slow fast}
note_figure $report [format "mode %s before: setup %.3f ns, hold %.3f ns" $mode [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair the last violations, then route the new cells. Load repair runs only in the main mode, whose
# setup it can see. Its own load limit covers the sign-off extraction at the slow corner, which reads
# about 11% more capacitance than these rules, since repair_design leaves routed nets under the
# library limit alone whatever the margin. The setup margin covers the same difference on long wires.
set cells_before [llength [$block getInsts]]
if {$mode eq $eco_design_mode} {
  set_max_capacitance $eco_max_capacitance [current_design]
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  if {$mode eq $eco_design_mode} {
    note_figure $report "weak drivers resized for load: [strengthen_overloaded]"
  }
  if {$mode eq $eco_design_mode && $round == 1} {
    repair_design -slew_margin 20
  }
  if {$mode eq $eco_design_mode || [sta::worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }

  # Check the loads again, since setup repair leaves its own new drivers unchecked
  if {$mode eq $eco_design_mode} {
    repair_design -slew_margin 20
  }

  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  connect_supplies
  set port_nets [free_port_nets]
  detailed_route -output_drc $build_dir/reports/eco_${mode}_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $max_signal_layer -verbose 1
  hold_port_nets $port_nets

  read_signoff_parasitics $spef {slow fast}
  note_figure $report [format "mode %s round %d: setup %.3f ns, hold %.3f ns" $mode $round [sta::worst_slack -max] [sta::worst_slack -min]]
  set loads_met [expr {$mode ne $eco_design_mode || [strengthen_overloaded 1] == 0}]
  if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0 && $loads_met} {
    break
  }
}
note_figure $report "cells added [expr {[llength [$block getInsts]] - $cells_before}]"
close $report

save_stage eco_$mode
