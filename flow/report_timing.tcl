# Placed timing of one mode

source [file join [file dirname [info script]] common.tcl]

load_stage placed
estimate_parasitics -placement

set mode $::env(MODE)
set report_file $build_dir/reports/placed_timing_$mode.rpt
report_checks -path_delay max -group_path_count 3 -digits 3 > $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
puts "Mode $mode"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
