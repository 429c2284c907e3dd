# Profile span ECO on the routed top

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# Read the release partition's views, not those beside the ECO's own folder
set channel_dir $::env(CHANNEL_DIR)
set block_views [dict create lef [list $channel_dir/acq_channel.lef] lib [list $channel_dir/acq_channel]]

read_views {slow fast}
read_db $::env(RELEASE_DB)
read_timing_setup final
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report [open $build_dir/reports/eco_edit.rpt w]
source $build_dir/patch.tcl
source $build_dir/routing_usage.tcl

# Keep the release's own dont_touch nets for the end
set release_dont_touch [free_port_nets]
set release_count [llength [$block getInsts]]

# Time the release layout as it stands
read_signoff_parasitics $build_dir/reports/eco_release {slow fast}
note_figure $report [format "release layout: setup %.3f ns, hold %.3f ns (func_hi)" [sta::worst_slack -max] [sta::worst_slack -min]]

# Lock every release cell
set release_status {}
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
build_site_map

global_route -start_incremental

# Take the changed registers off their old cones
set old_data_nets {}
foreach entry $patch_registers {
  lassign $entry name master kind data clock_sibling reset_sibling
  if {$kind ne "changed"} {
    continue
  }
  set register [find_inst $name]
  set pin [$register findITerm D]
  lappend old_data_nets [$pin getNet]
  $pin disconnect
}

# Create the added registers as scan flops
set added_registers {}
foreach entry $patch_registers {
  lassign $entry name master kind data clock_sibling reset_sibling
  if {$kind ne "added"} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $scan_flop($master)]
  set register [odb::dbInst_create $block $scan_master [db_name $name]]
  set sibling [find_inst $reset_sibling]
  connect_pin $register RESET_B [[$sibling findITerm RESET_B] getNet]
  connect_pin $register SCE [[$sibling findITerm SCE] getNet]
  connect_pin $register Q [odb::dbNet_create $block [patch_net_name $name]]
  lappend added_registers $register
  mark_new $register
}

# Copy the cones, then join them to the registers
foreach entry $patch_cells {
  lassign $entry name master owner pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cone cell $name of $master could not be created"
  }
  mark_new $inst
}
foreach entry $patch_cells {
  lassign $entry name master owner pins
  set inst [$block findInst $name]
  foreach {pin reference} $pins {
    connect_pin $inst $pin [reference_net $reference]
  }
}
foreach entry $patch_registers {
  lassign $entry name master kind data clock_sibling reset_sibling
  connect_pin [find_inst $name] D [reference_net $data]
}
note_figure $report "cells copied from the patched netlist: [llength $patch_cells] gates, [llength $added_registers] registers"

# Remove the gates that fed only the old cones
set removed_gates [sweep_dead_gates $old_data_nets]
note_figure $report "dead gates removed: [llength $removed_gates]"

# Place the new cells by query, each added register beside its neighbouring bit and the cones between
# the registers they join, then hang the added registers on the clock tree
set held {}
foreach entry $patch_registers {
  lassign $entry name master kind data clock_sibling reset_sibling
  if {$kind eq "added"} {
    dict set held [db_name $name] [inst_centre [find_inst $clock_sibling]]
  }
}
set targets [place_targets $held]
set placed [place_new_cells [new_insts] $targets]
note_figure $report "cells placed: $placed, fill cells removed: [llength $::removed_fill]"
report_cone_sides $targets $report
foreach entry $patch_registers {
  lassign $entry name master kind data clock_sibling reset_sibling
  if {$kind eq "added"} {
    set leaf [hang_on_leaf [find_inst $name] [find_inst $clock_sibling] $report]
  }
}

# Stitch each added register into the chain of its nearest bias model neighbour, in place order
set by_place {}
foreach register $added_registers {
  lappend by_place [list $register {*}[inst_centre $register]]
}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $by_place]] {
  set register [lindex $entry 0]
  stitch_after_neighbour $register u_bias_ctrl.u_model.* $report
}

# Repair new and changed nets alone, against the func_hi constraints
set changed_nets [changed_nets]
note_figure $report "nets with new or removed pins: [llength $changed_nets]"
repair_changed $changed_nets $report
note_figure $report "cells placed again after repair: [place_repaired_cells]"

# Reroute the changed nets
route_changed $report
read_signoff_parasitics $build_dir/reports/eco_edit {slow fast}
note_figure $report [format "after routing: setup %.3f ns, hold %.3f ns (func_hi), %d pins over a load or slew limit" \
  [sta::worst_slack -max] [sta::worst_slack -min] [load_violations]]

# Leave the release cells as they were, and record what changed
restore_release $release_status $release_dont_touch
write_change_lists $removed_gates $report
close $report
save_stage eco_edit
