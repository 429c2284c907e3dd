# Timing of one stage in one mode at one corner

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
load_stage $stage [list $corner]

# Take the parasitics that the stage has
switch -- $stage {
  global_route {
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "Note: no global routes in the database ($message), so wires are estimated from placement"
      estimate_parasitics -placement
    }
  }
  routed - final - eco_func_hi - eco_func_lo - eco_scan_shift {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build_dir/reports/${stage}_$corner.spef
    write_spef $spef
    read_spef $spef
  }
  default {
    estimate_parasitics -placement
  }
}

set report_file $build_dir/reports/${stage}_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_worst_slack -max -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -min -digits 3 >> $report_file
if {$stage in $tree_stages} {
  report_clock_latency -digits 3 >> $report_file
}

puts "Stage $stage, mode $mode, corner $corner"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
