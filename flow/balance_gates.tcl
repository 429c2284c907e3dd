# Gated clock branches

set gated_branch_cells {sg13g2_slgcp_1}
set gated_branch_delay_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set gated_branch_tap_distance 150.0
set gated_branch_tap_cell sg13g2_buf_4

# Clock gate that a register's clock pin hangs from, through the tree's buffers, inverters and delay
# cells, or NULL for a register on a free branch
proc branch_gate {iterm} {
  global gated_branch_cells
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {$master in $gated_branch_cells} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Rising clock arrival of a pin at one corner, midway between early and late. A session with one
# corner has only the default scene.
proc clock_arrival_at {pin corner {clock {\S+}}} {
  set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text {report_arrival {*}$scene -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival_at $pin $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : {}}]
}

# Sort the register clock pins of one clock into its free sinks and the sinks of each gate
proc clock_branches {clock} {
  set free {}
  set gated {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set name [get_full_name $pin]
    set gate [branch_gate [sta::sta_to_db_pin $pin]]
    if {$gate eq "NULL"} {
      lappend free $name
    } else {
      dict lappend gated [$gate getName] $name
    }
  }
  return [list $free $gated]
}

# Worst setup slack over some pins, and the data pins of registers given by their clock pins
proc setup_slack {pins} {
  set worst 1e9
  foreach pin [get_pins -quiet $pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc data_pins {clock_pins} {
  return [lmap pin $clock_pins {string cat [file dirname $pin] /D}]
}

# Write each gated branch's mean sink arrival against the free sinks' mean, per clock and corner
proc write_gated_branches {file corners {title ""}} {
  set stream [open $file w]
  puts $stream "Gated branches $title"
  set worst {}
  set done {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_branches $clock] free gated
    if {![dict size $gated] || ![llength $free] || [lindex [dict keys $gated] 0] in $done} {
      continue
    }
    lappend done {*}[dict keys $gated]
    set free_means {}
    foreach corner $corners {
      dict set free_means $corner [mean_arrival $free $corner]
    }
    puts $stream ""
    puts $stream [format "%s: %d free sinks, mean %s ns" $name [llength $free] \
      [join [lmap corner $corners {format "%.3f %s" [dict get $free_means $corner] $corner}] ", "]]
    set header [format "%-44s %6s" gate sinks]
    foreach corner $corners {
      append header [format " %9s %9s" "mean $corner" offset]
    }
    append header [format " %9s %9s" enable data]
    puts $stream $header
    foreach gate [lsort [dict keys $gated]] {
      set pins [dict get $gated $gate]
      set line [format "%-44s %6d" $gate [llength $pins]]
      foreach corner $corners {
        set mean [mean_arrival $pins $corner]
        set offset [expr {$mean - [dict get $free_means $corner]}]
        append line [format " %9.3f %+9.3f" $mean $offset]
        if {![dict exists $worst $corner] || abs($offset) > abs([dict get $worst $corner])} {
          dict set worst $corner $offset
        }
      }
      append line [format " %+9.3f %+9.3f" [setup_slack [list $gate/GATE]] [setup_slack [data_pins $pins]]]
      puts $stream $line
    }
    foreach line [partition_offsets $name $free_means] {
      puts $stream $line
    }
  }
  puts $stream ""
  puts $stream "Enable and data give the worst setup slack at each gate's enable and its registers' data pins."
  puts $stream [format "worst setup slack %+.3f ns" [sta::worst_slack -max]]
  foreach corner $corners {
    if {[dict exists $worst $corner]} {
      puts $stream [format "worst offset from the free mean, %s: %+.3f ns" $corner [dict get $worst $corner]]
    }
  }
  close $stream
  return $worst
}

# Registers of each partition against the free mean: clock pin arrival plus the insertion delay that
# the partition's timing view gives at its smallest input slew
proc view_clock_insertion {corner} {
  global block_views
  set stem [lindex [dict get $block_views lib] 0]
  set stream [open ${stem}_$corner.lib]
  set text [read $stream]
  close $stream
  set at [string first max_clock_tree_path $text]
  if {$at < 0 || ![regexp {values\s*\(\s*"([0-9.]+)} [string range $text $at end] -> value]} {
    error "${stem}_$corner.lib gives no clock tree insertion delay"
  }
  return $value
}

proc partition_offsets {clock free_means} {
  global channel_master
  set lines {}
  if {![info exists channel_master]} {
    return $lines
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $channel_master} {
      continue
    }
    set line [format "%-44s %6s" "[$inst getName] registers" -]
    dict for {corner free_mean} $free_means {
      set time [clock_arrival_at [get_pins [$inst getName]/clk_core] $corner $clock]
      if {$time eq ""} {
        return {}
      }
      set time [expr {$time + [view_clock_insertion $corner]}]
      append line [format " %9.3f %+9.3f" $time [expr {$time - $free_mean}]]
    }
    lappend lines $line
  }
  return $lines
}

# Offsets from the free mean of every gate of one clock, per corner, as a dict gate -> {corner offset}
proc gate_offsets {free gated corners} {
  set offsets {}
  foreach corner $corners {
    set free_mean [mean_arrival $free $corner]
    dict for {gate pins} $gated {
      dict set offsets $gate $corner [expr {[mean_arrival $pins $corner] - $free_mean}]
    }
  }
  return $offsets
}

proc worst_of {offsets gate} {
  set worst 0.0
  dict for {corner offset} [dict get $offsets $gate] {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Inverters between a tree net and its source net, so that a new tap keeps the clock's sense
proc inversions_above {net} {
  set count 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $count
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return $count
    }
    if {[string match sg13g2_inv* $master]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Free tree nets of the same source and sense with room for one more load, near the gate or on its own
# path up the tree, with the arrival at their driver's output and the driver's distance from the gate,
# as {net arrival distance}
proc tap_candidates {gate corner} {
  global leaf_fanout gated_branch_tap_distance
  set clock_pin [$gate findITerm CLK]
  set source [clock_source_net [$clock_pin getNet]]
  set sense [expr {[inversions_above [$clock_pin getNet]] % 2}]
  set path {}
  set net [$clock_pin getNet]
  while {[set driver [net_driver $net]] ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    lappend path $net
  }
  lassign [pin_center $clock_pin] gate_x gate_y
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$clock_pin getNet] || [sink_count $net] >= $leaf_fanout} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      continue
    }
    set output [expr {[$driver findITerm X] ne "NULL" ? "X" : "Y"}]
    lassign [pin_center [$driver findITerm $output]] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    if {($distance > $gated_branch_tap_distance && $net ni $path) || [clock_source_net $net] ne $source
        || [inversions_above $net] % 2 != $sense} {
      continue
    }
    set time [clock_arrival_at [get_pins [$driver getName]/$output] $corner]
    if {$time ne ""} {
      lappend candidates [list $net $time $distance]
    }
  }
  return $candidates
}

proc slew_at {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Take out tree buffers left with nothing to drive, up the tree from a net
proc remove_dead_taps {net} {
  while {[sink_count $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Feed a gate's clock pin from a tap net, straight or through a new buffer beside the gate, or put a
# delay cell ahead of it, and return the cell added
proc apply_tap {gate try} {
  global gated_branch_tap_cell
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  lassign [pin_center $clock_pin] x y
  lassign $try kind what
  switch $kind {
    tap {
      $clock_pin disconnect
      $clock_pin connect $what
      return NULL
    }
    buffered {
      set index 0
      while {[$block findInst gated_branch_tap_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gated_branch_tap_cell] gated_branch_tap_$index]
      set net [odb::dbNet_create $block gated_branch_tap_${index}_clock]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $what
      [$buffer findITerm X] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      return $buffer
    }
    delay {
      set added [insert_buffer -buffer_cell $what -load_pins [list $gate/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name gated_branch_delay -net_name gated_branch_delay]
      return [sta::sta_to_db_inst $added]
    }
  }
}

proc undo_tap {gate old_net try added} {
  set clock_pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
  if {[lindex $try 0] eq "delay"} {
    remove_inserted_buffer $added
    return
  }
  $clock_pin disconnect
  $clock_pin connect $old_net
  if {$added ne "NULL"} {
    set net [[$added findITerm X] getNet]
    odb::dbInst_destroy $added
    odb::dbNet_destroy $net
  }
}

proc largest_offset {offsets} {
  set worst 0.0
  foreach gate [dict keys $offsets] {
    set worst [expr {max($worst, [worst_of $offsets $gate])}]
  }
  return $worst
}

# Move each gate whose sinks lie off the free mean: a late gate onto a nearby free tree net that
# arrives earlier by its offset, an early one behind a delay cell. Only half the tolerance is
# taken here, since the routed wires move the branches further.
proc balance_gated_branches {report} {
  global build_dir gated_branch_tolerance gated_branch_delay_cells gated_branch_cells
  set block [ord::get_db_block]
  set corners {slow fast}
  set aim [expr {$gated_branch_tolerance / 2.0}]
  write_gated_branches $build_dir/reports/gated_branches_tree.rpt $corners "as the tree builder left them"
  set done {}
  foreach clock [all_clocks] {
    lassign [clock_branches $clock] free gated
    foreach gate [dict keys $gated] {
      if {$gate in $done} {
        dict unset gated $gate
      }
    }
    if {![dict size $gated] || ![llength $free]} {
      continue
    }
    lappend done {*}[dict keys $gated]
    set offsets [gate_offsets $free $gated $corners]
    set ranked [lsort -real -decreasing -index 1 [lmap gate [dict keys $gated] {list $gate [worst_of $offsets $gate]}]]
    foreach entry $ranked {
      set gate [lindex $entry 0]
      set before [worst_of $offsets $gate]
      if {$before <= $aim} {
        continue
      }
      set inst [$block findInst $gate]
      set clock_pin [$inst findITerm CLK]
      set old_net [$clock_pin getNet]
      set old_slew [slew_at $gate/CLK]
      set offset [dict get $offsets $gate slow]
      set tries {}

      # List the trials: earlier taps for a late gate, straight or through a buffer beside the gate for a
      # far tap, and delay cells for an early one
      if {$offset > 0} {
        set gate_time [clock_arrival_at [get_pins $gate/CLK] slow]
        set old_driver [net_driver $old_net]
        set output [expr {[$old_driver findITerm X] ne "NULL" ? "X" : "Y"}]
        set driver_time [clock_arrival_at [get_pins [$old_driver getName]/$output] slow]
        set wire [expr {$gate_time - $driver_time}]
        set input_time [clock_arrival_at [get_pins [$old_driver getName]/A] slow]
        set stage [expr {$input_time eq "" ? 0.1 : $driver_time - $input_time}]
        set wanted [expr {$gate_time - $offset}]
        set straight {}
        set buffered {}
        foreach candidate [tap_candidates $inst slow] {
          lassign $candidate net time distance
          lappend straight [list $net [expr {abs($time + $wire - $wanted)}]]
          lappend buffered [list $net [expr {abs($time + $wire + $stage - $wanted)}]]
        }
        foreach pick [lrange [lsort -real -index 1 $straight] 0 2] {
          lappend tries [list tap [lindex $pick 0]]
        }
        foreach pick [lrange [lsort -real -index 1 $buffered] 0 2] {
          lappend tries [list buffered [lindex $pick 0]]
        }
      } else {
        foreach cell $gated_branch_delay_cells {
          lappend tries [list delay $cell]
        }
      }

      # Keep the trial that brings the gate nearest the free mean without putting another gate further
      # off. A trial may not leave the gate's clock slew over 150 ps at the slow corner, or over what it was.
      set best {}
      set best_worst $before
      set limit [expr {max($aim, [largest_offset $offsets])}]
      foreach try $tries {
        set added [apply_tap $gate $try]
        estimate_parasitics -placement
        set trial [gate_offsets $free $gated $corners]
        set worst [worst_of $trial $gate]
        if {$worst < $best_worst && [largest_offset $trial] <= $limit + 0.002
            && [slew_at $gate/CLK] <= max($old_slew, 0.15)} {
          set best $try
          set best_worst $worst
        }
        undo_tap $gate $old_net $try $added
      }
      if {![llength $best]} {
        note_figure $report [format "gate %s %+.3f ns off the free mean, no better tap" $gate $offset]
        estimate_parasitics -placement
        continue
      }

      # Apply the best trial
      apply_tap $gate $best
      remove_dead_taps $old_net
      lassign $best kind what
      set how [dict get {tap "tapped from" buffered "tapped through a buffer from" delay "behind"} $kind]
      append how " " [expr {$kind eq "delay" ? $what : [$what getName]}]
      estimate_parasitics -placement
      set offsets [gate_offsets $free $gated $corners]
      note_figure $report [format "gate %s %s: %.3f ns off the free mean, now %.3f" $gate $how $before [worst_of $offsets $gate]]
    }
  }
  if {![llength $done]} {
    error "no register hangs behind a clock gate of $gated_branch_cells"
  }
  set worst [write_gated_branches $build_dir/reports/gated_branches.rpt $corners "after balancing"]
  dict for {corner offset} $worst {
    note_figure $report [format "gated branches, %s: worst %+.3f ns from the free mean" $corner $offset]
  }
}
