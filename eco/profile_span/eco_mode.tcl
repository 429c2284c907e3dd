# Repairs of one mode on the ECO's new and changed nets

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set channel_dir $::env(CHANNEL_DIR)
set block_views [dict create lef [list $channel_dir/acq_channel.lef] lib [list $channel_dir/acq_channel]]
set mode $::env(MODE)

read_views {slow fast}
read_db $build_dir/$::env(ECO_INPUT).odb
read_timing_setup final
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report [open $build_dir/reports/eco_$mode.rpt w]
source $build_dir/routing_usage.tcl
set removed_gates [read_change_lists]
set release_dont_touch [free_port_nets]

# Time the routed wires
read_signoff_parasitics $build_dir/reports/eco_$mode {slow fast}
set violations [load_violations]
note_figure $report [format "mode %s before: setup %.3f ns, hold %.3f ns, %d pins over a load or slew limit" \
  $mode [sta::worst_slack -max] [sta::worst_slack -min] $violations]

# Repair and reroute the changed nets only where this mode misses
if {[sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0 || $violations > 0} {
  lock_release
  build_site_map
  record_new_places
  global_route -start_incremental
  repair_changed [changed_nets] $report
  note_figure $report "cells placed again after repair: [place_repaired_cells]"
  route_changed $report
  read_signoff_parasitics $build_dir/reports/eco_$mode {slow fast}
  note_figure $report [format "mode %s after: setup %.3f ns, hold %.3f ns, %d pins over a load or slew limit" \
    $mode [sta::worst_slack -max] [sta::worst_slack -min] [load_violations]]
}

restore_release $release_status $release_dont_touch
write_change_lists $removed_gates $report
close $report
save_stage eco_$mode
