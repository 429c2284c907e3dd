# Antennas, fill and final database of the ECO

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set channel_dir $::env(CHANNEL_DIR)
set block_views [dict create lef [list $channel_dir/acq_channel.lef] lib [list $channel_dir/acq_channel]]

read_views {slow}
read_db $build_dir/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set report [open $build_dir/reports/eco_final.rpt w]
set removed_gates [read_change_lists]

# Repair the antenna rule on the routed nets, as release 1.0 does, with the diodes placed by query
# and routed like any changed net
set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
note_figure $report "antenna nets: $antenna_nets"
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  set release_dont_touch [free_port_nets]
  lock_release
  build_site_map
  record_new_places
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  note_figure $report "antenna round $round: cells placed by query [place_repaired_cells]"
  route_changed $report
  restore_release $release_status $release_dont_touch
  set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
  note_figure $report "antenna nets after round $round: $antenna_nets"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule after repair"
}

# Fill the sites that removed gates and displaced fill left
set before [llength [$block getInsts]]
filler_placement $filler_cells
connect_supplies
check_placement -verbose
note_figure $report "fill cells added: [expr {[llength [$block getInsts]] - $before}]"

# Record the final lists and figures
write_change_lists $removed_gates $report
set cells 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    incr cells
  }
}
note_figure $report "standard cells $cells, area [format %.0f [standard_cell_area]] um2 with macros left out"
close $report
save_stage final
