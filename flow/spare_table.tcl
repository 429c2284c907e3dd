# Spare cell table

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "final"}]
read_views
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
  puts "SPARE FAIL: $text"
  incr ::faults
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Collect the groups
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  error "no spare cells in $build_dir/$stage.odb"
}

# Read the list of the spare cells that a metal-only change uses, if it names one
set used_list [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
set used_cells {}
if {$used_list ne ""} {
  puts "reading the used spare cells from $used_list"
  set handle [open $used_list]
  set lines [split [read $handle] \n]
  close $handle
  set header ""
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    if {$header eq ""} {
      set header $text
      if {[regsub -all {\s*,\s*} $text ,] ne "instance,master,group,use"} {
        fault "$used_list line $number is not the header instance,master,group,use"
      }
      continue
    }
    if {![regexp {^([^,]*),([^,]*),([^,]*),(.*)$} $text -> name master group use]
        || [string trim $name] eq "" || [string trim $master] eq "" || ![regexp {^\s*[0-9]+\s*$} $group]
        || [string trim $use] eq ""} {
      fault "$used_list line $number does not parse: $text"
      continue
    }
    set name [string trim $name]
    if {![regexp {^spare_([0-9]+)_\w+$} $name -> name_group] || [scan $name_group %d] != [scan $group %d]} {
      fault "$used_list line $number: $name is not a spare cell of group [string trim $group]"
    } elseif {[dict exists $used_cells $name]} {
      fault "$used_list line $number: $name is listed twice"
    } else {
      dict set used_cells $name [string trim $master]
    }
  }
  if {$header eq ""} {
    fault "$used_list has no header line"
  }

  # Every listed cell must be in the layout as its listed master
  dict for {name master} $used_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "$name is listed as used, but $build_dir/$stage.odb lacks it"
    } elseif {[[$inst getMaster] getName] ne $master} {
      fault "$name is [[$inst getMaster] getName], the list says $master"
    }
  }
}

# Every group holds the same cells and masters as the most common make-up, so that a cell lost or
# resized on the way shows
set makeups {}
dict for {group insts} $groups {
  set makeup [lsort [lmap inst $insts {
    string cat [regsub {^spare_[0-9]+_} [$inst getName] {}] : [[$inst getMaster] getName]
  }]]
  dict lappend makeups $makeup $group
}
set usual [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $makeups] 0]
dict for {makeup members} $makeups {
  if {$makeup ne $usual} {
    fault "groups $members hold {$makeup}, not {$usual}"
  }
}

# Tie level of the net on a pin, or the reason it has none
proc tie_level {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return undriven
  }
  switch [[$driver getMaster] getName] {
    sg13g2_tiehi { return high }
    sg13g2_tielo { return low }
  }
  return "driven by [$driver getName]"
}

# Scan element before a flop's scan input, through buffers and lock-up latches: {flop INST latched},
# {port NAME latched} or {none {} latched}
proc scan_before {inst} {
  set net [[$inst findITerm SCD] getNet]
  set latched 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [list port [[lindex $ports 0] getName] $latched] : [list none {} $latched]}]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return [list flop $driver $latched]
    }
    if {[string match sg13g2_dllrq* $master]} {
      set latched 1
      set net [[$driver findITerm D] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list none {} $latched]
    }
  }
  return [list none {} $latched]
}

# Scan elements that a flop's output feeds, in the same form, with partitions' scan inputs as {block INST latched}
proc scan_after {inst} {
  set found {}
  set pending [list [list [[$inst findITerm Q] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net latched
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $latched]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
        lappend found [list flop $load $latched]
      } elseif {[string match sg13g2_dllrq* [$master getName]] && $pin eq "D"} {
        lappend pending [list [[$load findITerm Q] getNet] 1]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [$master getName]] && $pin eq "A"} {
        set output [expr {[string match *_inv_* [$master getName]] ? "Y" : "X"}]
        lappend pending [list [[$load findITerm $output] getNet] $latched]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $load $latched]
      }
    }
  }
  return $found
}

# Clock gate, test mux or port above a flop
proc clock_gate_of {inst} {
  set root [clock_source_net [[$inst findITerm CLK] getNet]]
  set source [net_driver $root]
  return [expr {$source eq "NULL" ? "port [plain_name [lindex [$root getBTerms] 0]]" : [plain_name $source]}]
}

# Follow a used flop's chain both ways to its ends and check that the flop sits between flops of its own
# clock branch, with no lock-up latch between them
proc check_used_flop {inst} {
  set name [$inst getName]
  set limit [llength [[$inst getBlock] getInsts]]
  set gate [clock_gate_of $inst]
  set flops 1
  set ends {}
  set beside {}
  set current $inst
  set step 0
  while 1 {
    lassign [scan_before $current] kind element latched
    if {$step == 0 && $kind eq "flop" && !$latched} {
      lappend beside $element
    }
    if {$kind ne "flop" || [incr step] > $limit} {
      lappend ends [expr {$kind eq "port" ? $element : "nothing"}]
      break
    }
    incr flops
    set current $element
  }
  set current $inst
  set step 0
  while 1 {
    set found [scan_after $current]
    if {[llength $found] != 1} {
      lappend ends [expr {[llength $found] ? "a fork" : "nothing"}]
      break
    }
    lassign [lindex $found 0] kind element latched
    if {$step == 0 && $kind eq "flop" && !$latched} {
      lappend beside $element
    }
    if {$kind ne "flop" || [incr step] > $limit} {
      lappend ends [expr {$kind eq "port" ? $element : [$element getName]}]
      break
    }
    incr flops
    set current $element
  }
  lassign $ends start end
  if {![string match scan_in* $start] || ![string match scan_out* $end]} {
    fault "$name is used, but is on no chain from a scan input to a scan output (its scan path runs from $start to $end)"
    return
  }
  set others {}
  foreach neighbour $beside {
    if {[clock_gate_of $neighbour] ne $gate} {
      lappend others "[plain_name $neighbour] (clock from [clock_gate_of $neighbour])"
    }
  }
  puts "$name on the chain from $start to $end, $flops flops, clock from $gate, beside\
    [join [lmap neighbour $beside {plain_name $neighbour}] {, }]"
  if {[llength $others] || ![llength $beside]} {
    fault "$name is beside [expr {[llength $others] ? [join $others {, }] : "no flop of its own clock branch"}]"
  }
}

# Write the table, checking each cell on the way
set table_file $build_dir/spare_cells.csv
set table [open $table_file w]
if {$used_list eq ""} {
  puts $table "# Spare cells of [$block getName], written by flow/spare_table.tcl from $build_dir/$stage.odb"
  puts $table "group,instance,master,x_um,y_um,orient,clock_leaf_net,clock_leaf_driver,clock_source"
} else {
  puts $table "# Spare cells of [$block getName], written by flow/spare_table.tcl from $build_dir/$stage.odb\
    with the used cells of $used_list"
  puts $table "group,instance,master,x_um,y_um,orient,clock_leaf_net,clock_leaf_driver,clock_source,used,nets"
}
set centres {}
set cells 0
set flops 0
set used_count 0
set used_flops 0
set area 0.0
foreach group [lsort [dict keys $groups]] {
  set sum_x 0
  set sum_y 0
  set insts [lsort -command compare_inst_names [dict get $groups $group]]
  foreach inst $insts {
    set master [$inst getMaster]
    set used [dict exists $used_cells [$inst getName]]
    incr used_count $used
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![regexp {^sg13g2_(.+_1|tiehi|tielo)$} [$master getName]]} {
      fault "[$inst getName] is [$master getName], not the smallest drive"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      fault "[$inst getName] is [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] x y
    set leaf ""
    set leaf_driver ""
    set gate ""
    if {[$master isSequential]} {
      incr flops
      incr used_flops $used
      if {[$inst isDoNotTouch]} {
        fault "[$inst getName] is dont_touch, which stops the tree builder"
      }
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [net_driver $clock] eq "NULL"} {
        fault "[$inst getName] has no clock"
      } else {
        if {[sink_count $clock] > $leaf_fanout} {
          fault "[$inst getName] hangs on [plain_name $clock] with [sink_count $clock] sinks, over $leaf_fanout"
        }
        set leaf [plain_name $clock]
        set leaf_driver [plain_name [net_driver $clock]]
        set source [net_driver [clock_source_net $clock]]
        set root [clock_source_net $clock]
        set gate [expr {$source eq "NULL" ? "port [plain_name [lindex [$root getBTerms] 0]]" : [plain_name $source]}]
        if {$source eq "NULL" ? ![llength [$root getBTerms]] : \
            ![string match *lgcp* [[$source getMaster] getName]] && ![string match *mux2* [[$source getMaster] getName]]} {
          fault "[$inst getName] is clocked from $leaf behind no clock gate, test mux or clock port"
        }
      }
      if {$used} {
        check_used_flop $inst
      } else {
        foreach {pin level} {D low SCD low SCE low RESET_B high} {
          set found [tie_level [$inst findITerm $pin]]
          if {$found ne $level} {
            fault "[$inst getName]/$pin is $found, not tied $level"
          }
        }
        if {[[$inst findITerm Q] getNet] ne "NULL"} {
          fault "[$inst getName]/Q is in use"
        }
      }
    } elseif {!$used} {
      if {![$inst isDoNotTouch]} {
        fault "[$inst getName] is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_level $iterm] ni {high low}} {
          fault "[$inst getName]/[[$iterm getMTerm] getName] is [tie_level $iterm]"
        }
      }
    }
    set row [list $group [$inst getName] [$master getName] [um $x] [um $y] [$inst getOrient] $leaf $leaf_driver $gate]

    # List the nets of a used cell, which must drive a load
    if {$used_list ne ""} {
      set nets {}
      set loaded 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        lappend nets "[[$iterm getMTerm] getName]=[plain_name $net]"
        if {[$iterm isOutputSignal] && ([sink_count $net] || [llength [$net getBTerms]])} {
          set loaded 1
        }
      }
      if {$used && !$loaded} {
        fault "[$inst getName] is listed as used, but its output drives nothing"
      }
      lappend row [expr {$used ? "yes" : "no"}] [expr {$used ? [join [lsort $nets] " "] : ""}]
    }
    puts $table [join $row ,]
  }
  dict set centres $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
close $table
puts "wrote $table_file"

# Distance from every register to the nearest group's centre
set distances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  dict for {group centre} $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend distances $nearest
}
set distances [lsort -real $distances]
set farthest [expr {[lindex $distances end] / $dbu}]
set percentile [expr {[lindex $distances [expr {int(0.99 * ([llength $distances] - 1))}]] / $dbu}]
if {[info exists spare_reach] && $farthest > $spare_reach} {
  fault [format "a register lies %.1f um from the nearest group, over %.1f um" $farthest $spare_reach]
}

# Report the figures
set report [open $build_dir/reports/spare_table.rpt w]
note_figure $report "spare cells of $stage: [dict size $groups] groups, $cells cells, $flops flops, [format %.0f $area] um2"
note_figure $report [format "registers %d, distance to the nearest group centre: max %.1f um, 99th percentile %.1f um" \
  [llength $distances] $farthest $percentile]
if {$used_list ne ""} {
  note_figure $report "used spare cells: [dict size $used_cells] listed in $used_list, $used_count found, $used_flops of them flops"
}
close $report

if {$faults} {
  error "$faults faults in the spare cells"
}
puts "spare cells: PASS"
