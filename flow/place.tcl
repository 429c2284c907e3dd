# Placement repair and legalization

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set report_file $build_dir/reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_worst_slack -max -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_design_area >> $report_file
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage placed
