# Replaced-flags ECO on the routed release 1.3 top, in metal only

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. profile_span eco_procs.tcl]

# Read the release partition's views
set channel_dir $::env(CHANNEL_DIR)
set block_views [dict create lef [list $channel_dir/acq_channel.lef] lib [list $channel_dir/acq_channel]]

read_views {slow fast}
read_db $::env(RELEASE_DB)
read_timing_setup final
set block [ord::get_db_block]
set report [open $build_dir/reports/eco_edit.rpt w]
source $::env(ECO_NETS)
source $::env(ECO_PLAN)

# Note every cell's master and place, which the ECO must leave as they are
set base_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
note_figure $report "release cells, fill included: [dict size $base_cells]"

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "net $name not found"
}

# Net of a plan reference: a found net by its term, or a new net
proc plan_net {reference} {
  set block [ord::get_db_block]
  if {[string index $reference 0] eq "+"} {
    set name eco_replaced_[string range $reference 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {[string index $reference 0] eq "="} {
    lassign [split [string range $reference 1 end] /] name pin
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "pin $reference has no net"
    }
    return $net
  }
  if {![info exists ::eco_net($reference)]} {
    error "no net was found for $reference"
  }
  return [find_net $::eco_net($reference)]
}

# Spare cells are dont_touch against repair: free them while their pins move, and hold them again after
proc reconnect {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_held 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  connect_pin $inst $pin $net
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_held
  }
  $inst setDoNotTouch $held
}

global_route -start_incremental

# Take the nets of the plan, the release pins' nets as they stand, then connect the spare cells and
# the release pins as the plan says
set plan_nets {}
foreach {name pins} $eco_plan {
  foreach {pin reference} $pins {
    dict set plan_nets $name/$pin [plan_net $reference]
  }
}
set used {}
foreach {name pins} $eco_plan {
  set inst [find_inst $name]
  if {[string match spare_* $name]} {
    dict set used $name [list [[$inst getMaster] getName] {}]
  }
  foreach {pin reference} $pins {
    reconnect $inst $pin [dict get $plan_nets $name/$pin]
    if {[string match spare_* $name] && [[[$inst findITerm $pin] getMTerm] getIoType] eq "OUTPUT"} {
      dict set used $name [list [[$inst getMaster] getName] [string range $reference 1 end]]
    }
  }
}
set moved_pins 0
set per_group {}
foreach {name pins} $eco_plan {
  if {[regexp {^spare_([0-9]+)_} $name -> group]} {
    dict incr per_group $group
  } else {
    incr moved_pins [expr {[llength $pins] / 2}]
  }
}
note_figure $report "spare cells used: [dict size $used] (by group: [join [lmap {group count} $per_group {string cat $group: $count}] {, }]), release pins moved: $moved_pins"

# Clock source of each clock net, walked once
proc source_of {net} {
  set name [$net getName]
  if {![info exists ::source_cache($name)]} {
    set ::source_cache($name) [[clock_source_net $net] getName]
  }
  return $::source_cache($name)
}

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Hang each flag on the nearest leaf with room of the free core tree that clocks its waiting register
proc hang_flag {flag waiting report} {
  global leaf_fanout
  set block [ord::get_db_block]
  set source [source_of [[$waiting findITerm CLK] getNet]]
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf* [$net getName]] || [source_of $net] ne $source} {
      continue
    }
    if {[sink_count $net] >= $leaf_fanout} {
      continue
    }
    set leaf_distance [distance [net_driver $net] $flag]
    if {$best eq "NULL" || $leaf_distance < $best_distance} {
      set best $net
      set best_distance $leaf_distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of $source has room for [$flag getName]"
  }
  reconnect $flag CLK $best
  note_figure $report [format "%s clocked by leaf %s of %s, %d sinks now, driver %s %.1f um away" [$flag getName] \
    [$best getName] $source [sink_count $best] [[[net_driver $best] getMaster] getName] $best_distance]
  return $source
}

# A register that no synchronizer stage or tie feeds directly, and whose output feeds no register's
# data pin directly, so that a flag between it and its chain neighbour leaves every synchronizer whole
proc plain_register {inst} {
  if {[regexp {sync|meta|link_reset} [$inst getName]]} {
    return 0
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set driver [net_driver $data]
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      return 0
    }
  }
  return 1
}

# Put a flag into a chain of its clock branch, between the two chained flops nearest to it
proc stitch_flag {flag source report} {
  global leaf_fanout
  set block [ord::get_db_block]
  set best {}
  set best_cost 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [source_of $clock] ne $source} {
      continue
    }
    set ahead [distance $inst $flag]
    if {($best ne {} && $ahead >= $best_cost) || ![plain_register $inst]} {
      continue
    }
    set successor [chain_successor [[$inst findITerm Q] getNet]]
    if {[lindex $successor 0] ne "iterm"} {
      continue
    }
    set next [[lindex $successor 1] getInst]
    if {![string match sg13g2_sdf* [[$next getMaster] getName]] || [source_of [[$next findITerm CLK] getNet]] ne $source
        || (![string match spare_* [$next getName]] && ![plain_register $next])} {
      continue
    }
    set enable NULL
    foreach candidate [list [[$next findITerm SCE] getNet] [[$inst findITerm SCE] getNet]] {
      if {$enable eq "NULL" && $candidate ne "NULL" && [sink_count $candidate] < $leaf_fanout} {
        set enable $candidate
      }
    }
    if {$enable eq "NULL"} {
      continue
    }
    set cost [expr {$ahead + [distance $next $flag]}]
    if {$best eq {} || $cost < $best_cost} {
      set best [list $inst [lindex $successor 1] $enable]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "no chain link of $source with scan enable room near [$flag getName]"
  }
  lassign $best previous scan_pin enable
  set next [$scan_pin getInst]
  set shift_net [$scan_pin getNet]
  reconnect $next [[$scan_pin getMTerm] getName] [[$flag findITerm Q] getNet]
  reconnect $flag SCD $shift_net
  reconnect $flag SCE $enable
  touch [[$flag findITerm Q] getNet]
  note_figure $report [format "%s stitched after %s and before %s (%.1f um both ways), scan enable %s" [$flag getName] \
    [$previous getName] [$next getName] $best_cost [$enable getName]]
}

# Clock, reset and scan of each flag
foreach {channel name reset_term} $eco_flags {
  set flag [find_inst $name]
  set waiting [find_inst "u_handoff_if.waiting\[$channel\]\$_DFFE_PP0P_"]
  set source [hang_flag $flag $waiting $report]
  set reset [plan_net $reset_term]
  if {[sink_count $reset] >= $leaf_fanout} {
    error "reset net [$reset getName] has no room for $name"
  }
  reconnect $flag RESET_B $reset
  note_figure $report "$name reset by [$reset getName], [sink_count $reset] sinks now"
  if {[info exists ::env(ECO_LEAVE_OFF_CHAIN)] && $name eq $::env(ECO_LEAVE_OFF_CHAIN)} {
    note_figure $report "$name left off the chains, as a bad input for the scan checks"
  } else {
    stitch_flag $flag $source $report
  }
  dict set used $name [list [[$flag getMaster] getName] "replaced flag of channel $channel"]
}

# Write the list of used spare cells, which the scan, floorplan and spare checks read
set list_file [open $build_dir/used_spare_cells.csv w]
puts $list_file "# Spare cells that the replaced-flags ECO uses, written by eco/replaced_flags/eco_layout.tcl"
puts $list_file "instance,master,group,use"
dict for {name entry} $used {
  lassign $entry master use
  regexp {^spare_([0-9]+)_} $name -> group
  puts $list_file "$name,$master,$group,$use"
}
close $list_file

# Route the changed nets alone
route_changed $report
set changed {}
foreach net [changed_nets] {
  lappend changed [$net getName]
}
set handle [open $build_dir/eco_changed_nets.txt w]
puts $handle [join [lsort $changed] \n]
close $handle

# Check that no cell changed its master or place
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {![dict exists $base_cells [$inst getName]] || [dict get $base_cells [$inst getName]] ne $now} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "$moved cells differ from the release, [llength [$block getInsts]] cells against [dict size $base_cells]"
}
note_figure $report "cells added, removed, moved or resized: 0"

# Time the routed change and look for antenna faults
read_signoff_parasitics $build_dir/reports/eco_routed {slow fast}
note_figure $report [format "after routing: setup %.3f ns, hold %.3f ns (func_hi), %d pins over a load or slew limit" \
  [sta::worst_slack -max] [sta::worst_slack -min] [load_violations]]
set antenna_nets [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
note_figure $report "antenna nets: $antenna_nets"
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule"
}
close $report
save_stage final
write_verilog $build_dir/eco_netlist.v
