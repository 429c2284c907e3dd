# Timing of one mode at one corner from the hand-off constraints

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set sdc_file $handoff_dir/${level}_${mode}_$corner.sdc

# Load the routed layout at this corner alone, as sign-off does
read_views [list $corner]
read_db $build_dir/final.odb
set spef $handoff_dir/${level}_$corner.spef
read_spef $spef

# Count queries in the constraints that find nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::all_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    set found [uplevel 1 [list ::all_@COMMAND@ {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "@COMMAND@ $args"
    }
    return $found
  }]
}

# Read the constraints, which propagate the clocks themselves
read_sdc $sdc_file

# Read the parasitics again, since a load set after the first reading is not seen until then
read_spef $spef

# Keep the worst slack for the comparison with the working constraints
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set figures [open $work_dir/slack_${mode}_${corner}_handoff.txt w]
puts $figures "$mode $corner handoff [format %.6f $setup] [format %.6f $hold]"
close $figures
puts "Mode $mode, corner $corner, hand-off constraints: setup [format %.4f $setup] ns, hold [format %.4f $hold] ns"

# Report paths, clocks and the constraint check
set report_file $handoff_dir/reports/${level}_${mode}_$corner.rpt
set report [open $report_file w]
puts $report "$level, mode $mode, corner $corner, constraints [file tail $sdc_file], parasitics [file tail $spef]\n"
close $report
report_worst_slack -max -digits 4 >> $report_file
report_tns -digits 4 >> $report_file
report_worst_slack -min -digits 4 >> $report_file
report_tns -min -digits 4 >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 4 >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 4 >> $report_file
report_clock_latency -digits 4 >> $report_file
report_clock_skew -setup -digits 4 >> $report_file
report_clock_skew -hold -digits 4 >> $report_file
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
with_output_to_variable setup_check {check_setup -verbose}
set report [open $report_file a]
puts $report "\ncheck_setup -verbose\n[string trim $setup_check]"
puts $report "\nQueries in the constraints that match nothing: [llength $unmatched]"
foreach query $unmatched {
  puts $report "  $query"
}
close $report
puts "Wrote $report_file"

# Fail on endpoints without a constraint and on queries that match nothing
set faults 0
if {[string trim $unconstrained] ne ""} {
  puts "HANDOFF FAIL: $sdc_file leaves endpoints unconstrained at $corner:\n$unconstrained"
  incr faults
}
foreach query $unmatched {
  puts "HANDOFF FAIL: $sdc_file: $query matches nothing"
  incr faults
}
if {$faults} {
  exit 1
}
