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

# Tell a synchronizer stage or a register that a crossing names: its D comes from another domain's
# register or from a constant alone, or from such a stage directly, or its Q reaches another domain's
# register or a reset pin. A chain must not end on one, since the chain's last Q also drives a scan output.
proc domain_of_pin {pin} {
  global domain_of
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  return [expr {[dict exists $domain_of $inst] ? [dict get $domain_of $inst] : ""}]
}

proc is_stage_input {inst {depth 0}} {
  global domain_of
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    return 1
  }
  if {$depth == 0 && $driver ne "NULL" && [dict exists $domain_of $driver] && [is_stage_input $driver 1]} {
    return 1
  }
  set domain [dict get $domain_of $inst]
  set d_pin [sta::db_to_sta_pin [$inst findITerm D]]
  set starts {}
  foreach start [get_fanin -to $d_pin -startpoints_only -flat] {
    if {[get_full_name $start] ne [get_full_name $d_pin]} {
      lappend starts $start
    }
  }
  if {![llength $starts]} {
    return 1
  }
  foreach start $starts {
    set start_domain [domain_of_pin $start]
    if {$start_domain ne "" && $start_domain ne $domain} {
      return 1
    }
  }
  return 0
}

proc is_crossing_source {inst} {
  set domain [dict get $::domain_of $inst]
  foreach end [get_fanout -from [sta::db_to_sta_pin [$inst findITerm Q]] -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      return 1
    }
    set end_domain [domain_of_pin $end]
    if {$end_domain ne "" && $end_domain ne $domain} {
      return 1
    }
  }
  return 0
}

proc can_end_chain {inst} {
  return [expr {![is_stage_input $inst] && ![is_crossing_source $inst]}]
}

# Put the nearest register that can end a chain at its end, or return an empty order
proc end_on_plain_register {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[can_end_chain [lindex $order $index]]} {
      set tail [lindex $order $index]
      return [linsert [lreplace $order $index $index] end $tail]
    }
  }
  return {}
}

set domains_all $domains

# Domains without a register that can end a chain go at the head of another chain, behind a lockup latch
set lead_domains {}
dict for {name members} $domains {
  set plain 0
  foreach inst $members {
    if {[can_end_chain $inst]} {
      set plain 1
      break
    }
  }
  if {!$plain} {
    puts "Domain $name has no register that can end a chain, so it leads another chain"
    lappend lead_domains $name
    set domains [dict remove $domains $name]
  }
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

# Distance between two cells
proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set lockup_master [[ord::get_db] findMaster $lockup_latch_cell]
set tie_master [[ord::get_db] findMaster $lockup_tie_cell]
set lockups {}

# Make a lockup latch and its tie at the launching flop, open while that flop's clock is low
proc add_lockup_latch {suffix launch} {
  global block lockup_master tie_master lockup_tie_pin
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$suffix"]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$suffix"]
  set x [[$launch getBBox] xMin]
  set y [[$launch getBBox] yMin]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$suffix"]
  [$tie findITerm $lockup_tie_pin] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  return $latch
}

# Name the clock gate, test mux or port that drives a flop's clock pin, through buffers and inverters
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return unclocked
  }
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the cell that drives a flop's D pin, through buffers and inverters
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Split a branch's flops into units that the ordering keeps whole: a synchronizer's stages in data
# order, or a single flop
proc branch_units {members} {
  set stages [dict create]
  foreach inst $members {
    if {[is_stage_input $inst]} {
      dict set stages $inst {}
    }
  }
  set next [dict create]
  set followers [dict create]
  foreach inst [dict keys $stages] {
    set source [data_source $inst]
    if {$source ne "NULL" && $source ne $inst && [dict exists $stages $source] && ![dict exists $next $source]} {
      dict set next $source $inst
      dict set followers $inst {}
    }
  }
  set units {}
  set taken [dict create]
  foreach inst $members {
    if {[dict exists $followers $inst]} {
      continue
    }
    set unit [list $inst]
    dict set taken $inst {}
    while {[dict exists $next [lindex $unit end]] && ![dict exists $taken [dict get $next [lindex $unit end]]]} {
      set follower [dict get $next [lindex $unit end]]
      lappend unit $follower
      dict set taken $follower {}
    }
    lappend units $unit
  }
  foreach inst $members {
    if {![dict exists $taken $inst]} {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_can_end {unit} {
  return [can_end_chain [lindex $unit end]]
}

# Order cells in stripes of the given pitch, across the rows (vertical) or along them, alternating
# direction, and return the order with its wire length
proc sweep {points pitch vertical} {
  set keyed {}
  foreach {inst x y} $points {
    if {$vertical} {
      set stripe [expr {int($x / $pitch)}]
      set along $y
    } else {
      set stripe [expr {-int($y / $pitch)}]
      set along $x
    }
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$along : $along}] $inst $x $y]
  }
  set insts {}
  set length 0
  set previous {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry stripe along inst x y
    if {[llength $previous]} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    lappend insts $inst
  }
  return [list $length $insts]
}

# Order cells by location, in the stripe pitch and direction that give the shortest wire
proc shortest_sweep {insts} {
  global row_height
  set points {}
  foreach inst $insts {
    lappend points $inst {*}[inst_center $inst]
  }
  set best {}
  foreach rows {2 3 4 6 8 10 13 16 20 25 32 40 50 64 80} {
    set pitch [ord::microns_to_dbu [expr {$rows * $row_height}]]
    foreach vertical {0 1} {
      set result [sweep $points $pitch $vertical]
      if {![llength $best] || [lindex $result 0] < [lindex $best 0]} {
        set best $result
      }
    }
  }
  return [lindex $best 1]
}

# Order a piece of one branch by location, starting at the end nearest the given point, and move the
# last unit that may end a chain to its end. Without such a unit, a synchronizer's last stage ends it.
proc order_piece {units from_x from_y} {
  set unit_of [dict create]
  foreach unit $units {
    dict set unit_of [lindex $unit 0] $unit
  }
  set heads [shortest_sweep [dict keys $unit_of]]
  lassign [inst_center [lindex $heads 0]] first_x first_y
  lassign [inst_center [lindex $heads end]] last_x last_y
  if {abs($last_x - $from_x) + abs($last_y - $from_y) < abs($first_x - $from_x) + abs($first_y - $from_y)} {
    set heads [lreverse $heads]
  }
  set ordered [lmap head $heads {dict get $unit_of $head}]
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {[unit_can_end [lindex $ordered $index]]} {
      break
    }
  }
  if {$index < 0} {
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {[llength [lindex $ordered $index]] > 1} {
        break
      }
    }
  }
  if {$index >= 0} {
    set tail [lindex $ordered $index]
    set ordered [linsert [lreplace $ordered $index $index] end $tail]
  }
  return [concat {*}$ordered]
}

# Order each domain's slices into chains
set stripe_height [expr {10 * $row_height}]
set chains {}
if {![info exists scan_order_by_branch]} {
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
      set order [end_on_plain_register [serpentine $slice $stripe_height]]
      if {![llength $order]} {
        error "a chain of domain $name holds no register that can end it"
      }
      lappend chains [list $name $order]
    }
  }
} else {
  set latch_index 0
  dict for {name members} $domains {
    set count [dict get $chain_count $name]

    # Group the domain's flops by clock branch, keeping synchronizer stages together
    set groups [dict create]
    foreach inst $members {
      dict lappend groups [clock_branch $inst] $inst
    }
    set leading {}
    set keyed {}
    dict for {branch flops} $groups {
      set units [branch_units $flops]
      set plain 0
      foreach unit $units {
        if {[unit_can_end $unit]} {
          set plain 1
          break
        }
      }
      set sum 0
      foreach inst $flops {
        incr sum [lindex [inst_center $inst] 0]
      }
      puts [format "Domain %s branch %s: %d scan flops in %d units%s" $name $branch [llength $flops] \
        [llength $units] [expr {$plain ? "" : ", none of which may end a chain"}]]
      if {$plain} {
        lappend keyed [list [expr {$sum / [llength $flops]}] [list $branch $units 0]]
      } else {
        lappend leading [list $branch $units 1]
      }
    }

    # Lay the branches out west to east, those that cannot end a chain first, and cut the sequence into
    # chains of equal length. A cut that falls within a fifth of the balance limit of a branch's edge
    # moves to that edge, which saves a latch.
    set sequence $leading
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend sequence [lindex $entry 1]
    }
    set total [llength $members]
    set length [expr {double($total) / $count}]
    set reach [expr {int($scan_chain_balance / 5.0 * $length)}]
    set pieces_of {}
    set current {}
    set position 0
    foreach entry $sequence {
      lassign $entry branch units lead
      while {[llength $units]} {
        set chain [llength $pieces_of]
        set size [llength [concat {*}$units]]
        set boundary [expr {$chain == $count - 1 ? $total : round(($chain + 1) * $length)}]
        if {$chain == $count - 1 || $position + $size <= $boundary + $reach} {
          lappend current [list $branch $units $lead]
          incr position $size
          set units {}
          if {$chain < $count - 1 && $position >= $boundary - $reach && !$lead} {
            lappend pieces_of $current
            set current {}
          }
        } elseif {$position >= $boundary - $reach && [llength $current] && ![lindex $current end 2]} {
          lappend pieces_of $current
          set current {}
        } else {
          # Split the branch across two chains, its western units to this one
          set by_x {}
          foreach unit $units {
            lappend by_x [list [lindex [inst_center [lindex $unit 0]] 0] $unit]
          }
          set taken {}
          set rest {}
          set need [expr {max(1, $boundary - $position)}]
          foreach entry [lsort -integer -index 0 $by_x] {
            if {$need > 0} {
              lappend taken [lindex $entry 1]
              incr need -[llength [lindex $entry 1]]
            } else {
              lappend rest [lindex $entry 1]
            }
          }
          # Give the western part a unit that can end its chain, the next one east, where it has none
          set endable 0
          foreach unit $taken {
            if {[unit_can_end $unit]} {
              set endable 1
              break
            }
          }
          if {!$lead && !$endable} {
            set index [lsearch -exact [lmap unit $rest {unit_can_end $unit}] 1]
            if {$index >= 0} {
              lappend taken [lindex $rest $index]
              set rest [lreplace $rest $index $index]
            }
          }
          lappend current [list $branch $taken $lead]
          incr position [llength [concat {*}$taken]]
          lappend pieces_of $current
          set current {}
          set units $rest
        }
      }
    }
    if {[llength $current]} {
      lappend pieces_of $current
    }
    if {[llength $pieces_of] != $count} {
      error "domain $name was cut into [llength $pieces_of] chains, not $count"
    }

    # Order each piece from the end of the one before, with a lockup latch between branches
    set lengths {}
    foreach pieces $pieces_of {
      set box [[lindex [[lindex $chain_ports [llength $chains] 0] getBPins] 0] getBBox]
      set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set order {}
      set flops 0
      set previous ""
      set previous_branch ""
      foreach piece $pieces {
        lassign $piece branch units lead
        set piece_order [order_piece $units $from_x $from_y]
        if {!$lead && ![can_end_chain [lindex $piece_order end]]} {
          error "a piece of branch $branch holds no register that can end it"
        }
        incr flops [llength $piece_order]
        if {$previous ne ""} {
          set latch [add_lockup_latch [incr latch_index] $previous]
          lappend order $latch
          lappend lockups [list $latch $previous_branch $branch branches]
        }
        lappend order {*}$piece_order
        set previous [lindex $piece_order end]
        set previous_branch $branch
        lassign [inst_center $previous] from_x from_y
      }
      if {![can_end_chain $previous]} {
        error "a chain of domain $name ends on [$previous getName], which may not end a chain"
      }
      lappend chains [list $name $order]
      lappend lengths $flops
    }

    # Check the balance of the domain's chains
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "Domain $name chains: [join $lengths {, }] flops"
    if {$longest > (1.0 + $scan_chain_balance) * $shortest} {
      error "chains of domain $name range from $shortest to $longest flops"
    }
  }
}

# Put each lead domain at the head of the chain that starts nearest its last register, behind a
# latch that is open while the lead domain's clock is low
foreach name $lead_domains {
  # Keep the lead domain's flops in their data order, so that a synchronizer's first stage feeds its
  # second alone and the chain leaves the domain from the last stage
  set lead {}
  set remaining [dict get $domains_all $name]
  while {[llength $remaining]} {
    set next ""
    foreach inst $remaining {
      set d_net [[$inst findITerm D] getNet]
      set driver [expr {$d_net eq "NULL" ? "NULL" : [net_driver $d_net]}]
      if {$driver eq "NULL" || [lsearch -exact $remaining $driver] < 0} {
        set next $inst
        break
      }
    }
    if {$next eq ""} {
      set next [lindex $remaining 0]
    }
    lappend lead $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
  }
  set lead_last [lindex $lead end]
  set nearest -1
  set nearest_distance {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[info exists scan_lead_hosts] && [dict exists $scan_lead_hosts $name]
        && [lindex $chains $index 0] ne [dict get $scan_lead_hosts $name]} {
      continue
    }
    set head [lindex [lindex $chains $index 1] 0]
    set gap [distance $lead_last $head]
    if {$nearest < 0 || $gap < $nearest_distance} {
      set nearest $index
      set nearest_distance $gap
    }
  }
  lassign [lindex $chains $nearest] chain_name order

  # Place the latch and its tie at the lead domain's last register
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$name"]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$name"]
  set x [[$lead_last getBBox] xMin]
  set y [[$lead_last getBBox] yMin]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block "scan_lockup_high_$name"]
  [$tie findITerm $lockup_tie_pin] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$lead_last findITerm CLK] getNet]
  lset chains $nearest [list "$name+$chain_name" [concat $lead [list $latch] $order]]
  lappend lockups [list $latch $name $chain_name]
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

# Stitch the chains, each from its scan input port to its scan output port
set report [open $build_dir/reports/scan_chains.rpt w]
set port_index 0
foreach chain $chains {
  lassign $chain name order
  lassign [lindex $chain_ports $port_index] scan_in scan_out
  incr port_index

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $in_net
  }
  set previous_net $in_net
  set flops 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
      set scan_data [$inst findITerm D]
    } else {
      incr flops
    }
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
    $flops [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $line
  puts $report $line
  if {[info exists scan_order_by_branch]} {
    set latches [llength [lsearch -all [lmap inst $order {[$inst getMaster] getName}] $lockup_latch_cell]]
    lappend latch_counts [format "%-12s %d lockup latches" [$scan_in getName] $latches]
  }
}
foreach lockup $lockups {
  lassign $lockup latch from to kind
  set line "lockup latch [$latch getName] between [expr {$kind eq "" ? "domains" : $kind}] $from and $to"
  puts $line
  puts $report $line
}
if {[info exists scan_order_by_branch]} {
  foreach line $latch_counts {
    puts $line
    puts $report $line
  }
}
close $report

save_stage scan_stitch
