# Top clock trees

source [file join [file dirname [info script]] common.tcl]

load_stage placed {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report [open $build_dir/reports/tree.rpt w]
set cells_before [llength [$block getInsts]]

# Detach the SRAM clocks
set sram_clocks [detach_sram_clocks]

# Build the trees, counting each partition's own insertion delay from its timing view
set cts_options [list -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $leaf_diameter]
run_hook clock_tree_options
clock_tree_synthesis {*}$cts_options
estimate_parasitics -placement

# Hang the SRAMs on the register tree
hang_sram_clocks $sram_clocks $report

# Read the constraints again, so that the port budgets count from the built trees
read_timing_setup tree
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the figures
note_figure $report "cells added: [expr {[llength [$block getInsts]] - $cells_before}], hold cells $hold_cells"
close $report
report_clock_latency -include_internal_latency -digits 3 > $build_dir/reports/tree_latency.rpt
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 3 >> $build_dir/reports/tree_latency.rpt
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

save_stage tree
