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

# Write the table, checking each cell on the way
set table_file $build_dir/spare_cells.csv
set table [open $table_file w]
puts $table "# Spare cells of [$block getName], written by flow/spare_table.tcl from $build_dir/$stage.odb"
puts $table "group,instance,master,x_um,y_um,orient,clock_leaf_net,clock_leaf_driver,clock_source"
set centres {}
set cells 0
set flops 0
set area 0.0
foreach group [lsort [dict keys $groups]] {
  set sum_x 0
  set sum_y 0
  set insts [lsort -command compare_inst_names [dict get $groups $group]]
  foreach inst $insts {
    set master [$inst getMaster]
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
      foreach {pin level} {D low SCD low SCE low RESET_B high} {
        set found [tie_level [$inst findITerm $pin]]
        if {$found ne $level} {
          fault "[$inst getName]/$pin is $found, not tied $level"
        }
      }
      if {[[$inst findITerm Q] getNet] ne "NULL"} {
        fault "[$inst getName]/Q is in use"
      }
    } else {
      if {![$inst isDoNotTouch]} {
        fault "[$inst getName] is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_level $iterm] ni {high low}} {
          fault "[$inst getName]/[[$iterm getMTerm] getName] is [tie_level $iterm]"
        }
      }
    }
    puts $table [join [list $group [$inst getName] [$master getName] [um $x] [um $y] [$inst getOrient] $leaf $leaf_driver $gate] ,]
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
close $report

if {$faults} {
  error "$faults faults in the spare cells"
}
puts "spare cells: PASS"
