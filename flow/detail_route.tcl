# Detailed route

source [file join [file dirname [info script]] common.tcl]

load_stage global_route {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route on the global guides
set drc_file $build_dir/reports/route_drc.rpt
set port_nets [free_port_nets]
detailed_route -output_drc $drc_file -bottom_routing_layer Metal1 -top_routing_layer $max_signal_layer -verbose 1
hold_port_nets $port_nets

# Count what the router left
set violations 0
if {[file exists $drc_file]} {
  set stream [open $drc_file]
  foreach line [split [read $stream] \n] {
    if {[string match violation* [string trim $line]]} {
      incr violations
    }
  }
  close $stream
}
set antenna_nets [check_antennas -report_file $build_dir/reports/routed_antennas.rpt]

set report [open $build_dir/reports/routed.rpt w]
note_figure $report "router violations $violations"
note_figure $report "antenna nets $antenna_nets"
close $report

save_stage routed
