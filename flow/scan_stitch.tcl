# Scan chain stitching by location

source [file join [file dirname [info script]] common.tcl]

load_stage global_place

set block [ord::get_db_block]
set scan_masters {}
foreach {plain scan} [array get scan_flop] {
  lappend scan_masters $scan
}

proc is_scan_flop {inst} {
  global scan_masters
  return [expr {[[$inst getMaster] getName] in $scan_masters}]
}

proc bus_ports {base} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${base}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      lappend ports [list $index $bterm]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $ports] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc net_has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove a driver left with nothing to drive, and whatever fed only it
proc remove_dead_driver {net} {
  if {[net_has_loads $net] || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Find free scan ports, inputs that drive nothing and outputs with a constant driver
set chain_ports {}
foreach scan_in [bus_ports scan_in] scan_out [bus_ports scan_out] {
  set in_net [$scan_in getNet]
  if {$in_net ne "NULL" && [net_has_loads $in_net]} {
    continue
  }
  lappend chain_ports [list $scan_in $scan_out]
}
puts "Free scan port pairs: [llength $chain_ports]"
if {[llength $chain_ports] != $scan_chains} {
  error "expected $scan_chains free scan port pairs, found [llength $chain_ports]"
}

# Group the scan flops by functional clock
set domain_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![dict exists $domain_of $inst] && [is_scan_flop $inst]} {
      dict set domain_of $inst $clock_name
    }
  }
}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {![dict exists $domain_of $inst]} {
    puts "Warning: [$inst getName] has no clock, so it joins the unclocked chain group"
    dict set domain_of $inst unclocked
  }
  dict lappend domains [dict get $domain_of $inst] $inst
}
dict for {name members} $domains {
  puts "Domain $name: [llength $members] scan flops"
}

# Share the chains out, at least one a domain, the rest to the longest chains
if {[llength $chain_ports] < [dict size $domains]} {
  error "[dict size $domains] clock domains need as many chains, only [llength $chain_ports] scan port pairs are free"
}
set chain_count [dict create]
dict for {name members} $domains {
  dict set chain_count $name 1
}
for {set spare [expr {[llength $chain_ports] - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length -1
  dict for {name members} $domains {
    set length [expr {double([llength $members]) / [dict get $chain_count $name]}]
    if {$length > $longest_length} {
      set longest $name
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# Tell a synchronizer's first stage by name, or by a D fed straight from another domain's register
proc is_first_stage {inst} {
  global scan_sync_pattern domain_of
  if {[string match $scan_sync_pattern [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $domain_of $driver]
        && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
      return 1
    }
  }
  return 0
}

# Order a slice in stripes from north to south, alternating direction
proc serpentine {insts stripe_height} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set stripe [expr {-int($y / $stripe_height)}]
    lappend keyed [list $stripe $x $inst]
  }
  set ordered {}
  set previous_stripe ""
  set row {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry stripe x inst
    if {$stripe ne $previous_stripe && $row ne ""} {
      lappend ordered {*}[expr {$previous_stripe % 2 ? [lreverse $row] : $row}]
      set row {}
    }
    set previous_stripe $stripe
    lappend row $inst
  }
  lappend ordered {*}[expr {$previous_stripe % 2 ? [lreverse $row] : $row}]
  return $ordered
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

# Stitch each domain's slices into chains
set stripe_height [expr {10 * $row_height}]
set report [open $build_dir/reports/scan_chains.rpt w]
set port_index 0
dict for {name members} $domains {
  set count [dict get $chain_count $name]
  set by_x {}
  foreach inst $members {
    lappend by_x [list [lindex [inst_center $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set per_chain [expr {int(ceil(double([llength $by_x]) / $count))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set slice {}
    foreach entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
      lappend slice [lindex $entry 1]
    }
    set order [serpentine $slice $stripe_height]

    # Move a synchronizer's first stage away from the chain's end
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [is_first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} {
      error "chain of domain $name holds only synchronizer first stages"
    }
    if {$index != $last} {
      set tail [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $tail]
    }

    lassign [lindex $chain_ports $port_index] scan_in scan_out
    incr port_index

    # Chain from the scan input port through the flops
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $in_net
    }
    set previous_net $in_net
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous_net
      set previous_net [q_net $inst]
    }

    # Drive the scan output from the last flop, dropping its constant driver
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    if {$old_net ne "NULL"} {
      remove_dead_driver $old_net
    }

    set line [format "%-12s %-10s %-8s %5d flops, %s to %s" [$scan_in getName] [$scan_out getName] $name \
      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $line
    puts $report $line
  }
}
close $report

save_stage scan_stitch
