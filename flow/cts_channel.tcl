# Channel clock tree

source [file join [file dirname [info script]] common.tcl]

load_stage placed {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report [open $build_dir/reports/cts.rpt w]
set cells_before [llength [$block getInsts]]

# Detach the SRAM clocks
set sram_clocks [detach_sram_clocks]

# Build the tree
set cts_options [list -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $leaf_diameter]
run_hook clock_tree_options
clock_tree_synthesis {*}$cts_options
estimate_parasitics -placement

# Hang the SRAMs on the register tree
hang_sram_clocks $sram_clocks $report

# Balance the gated branches against the free ones, where a release sets a tolerance
if {[info exists gated_branch_tolerance]} {
  source [file join $flow_dir balance_gates.tcl]
  balance_gated_branches $report
}

# Delay the root until the registers see the planned insertion delay
set ::clock_tree_built 1
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[ord::dbu_to_microns [$port_box yMin]] - 5.0}]
set insertion [mean_clock_arrival clk_core slow]
note_figure $report [format "insertion delay from the tree %.3f ns" $insertion]
foreach cell $insertion_delay_cells {
  while {$clock_insertion_target - $insertion > $clock_insertion_tolerance} {
    set added [insert_buffer -buffer_cell $cell -net clk_core -location [list $root_x $root_y] \
      -buffer_name clk_core_delay -net_name clk_core_delay]
    estimate_parasitics -placement
    set padded [mean_clock_arrival clk_core slow]
    if {$padded > $clock_insertion_target + $clock_insertion_tolerance} {
      remove_inserted_buffer [sta::sta_to_db_inst $added]
      estimate_parasitics -placement
      break
    }
    note_figure $report [format "root delay %s, insertion delay %.3f ns" $cell $padded]
    set insertion $padded
  }
}

# Read the constraints again, so that the port budgets count from the built tree
read_timing_setup cts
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
set insertion [mean_clock_arrival clk_core slow]
note_figure $report [format "insertion delay %.3f ns at the slow corner" $insertion]
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] tree_cells widest
note_figure $report "scan_en tree: $tree_cells cells, widest fanout $widest"
note_figure $report "cells added: [expr {[llength [$block getInsts]] - $cells_before}], hold cells $hold_cells"
close $report
report_clock_latency -digits 3 > $build_dir/reports/cts_latency.rpt
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 3 >> $build_dir/reports/cts_latency.rpt
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

save_stage cts
