# Top scan clock distribution

source [file join [file dirname [info script]] common.tcl]

# Work in the shift mode, where scan_clk reaches every register through the test muxes
load_stage tree {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report [open $build_dir/reports/scan_clock.rpt w]
set cells_before [llength [$block getInsts]]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group the scan clock loads that lie within 100 um of each other
set port [$block findBTerm scan_clk]
lassign [center [[lindex [$port getBPins] 0] getBBox]] source_x source_y
set groups {}
foreach iterm [[$port getNet] getITerms] {
  lassign [center [$iterm getBBox]] x y
  set placed 0
  foreach index [lsort -integer [dict keys $groups]] {
    lassign [dict get $groups $index] group_x group_y pins
    if {abs($x - $group_x) + abs($y - $group_y) < [microns 100.0]} {
      dict set groups $index [list $group_x $group_y [concat $pins [list $iterm]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    dict set groups [dict size $groups] [list $x $y [list $iterm]]
  }
}

# Run a repeater chain from the port to each group, north first and then along the rows
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set step [microns $scan_clock_repeater_distance]
set repeaters 0
dict for {index group} $groups {
  lassign $group x y pins
  set loads [lmap iterm $pins {pin_name $iterm}]
  set length [expr {abs($x - $source_x) + abs($y - $source_y)}]
  for {set along [expr {$length - [microns 20.0]}]} {$along > 0} {set along [expr {$along - $step}]} {
    set north [expr {abs($y - $source_y)}]
    if {$along <= $north} {
      set point [list $source_x [expr {$source_y + ($y > $source_y ? $along : -$along)}]]
    } else {
      set point [list [expr {$source_x + ($x > $source_x ? 1 : -1) * ($along - $north)}] $y]
    }
    set added [insert_buffer -buffer_cell $scan_clock_repeater -load_pins $loads \
      -location [lmap value $point {ord::dbu_to_microns $value}] -load_pins_on_diff_nets \
      -buffer_name scan_clock_repeater -net_name scan_clock_repeater]
    set loads [list [get_full_name $added]/A]
    incr repeaters
  }
}
note_figure $report "scan clock: [dict size $groups] groups of loads, $repeaters repeaters"

# Drive the chains from one strong buffer at the port, where a release asks for it, so that the port
# itself sees one short wire
if {[info exists scan_clock_port_buffer]} {
  set loads [lmap iterm [[$port getNet] getITerms] {pin_name $iterm}]
  set point [list [ord::dbu_to_microns $source_x] [expr {[ord::dbu_to_microns $source_y] + 10.0}]]
  insert_buffer -buffer_cell $scan_clock_port_buffer -load_pins $loads -location $point \
    -buffer_name scan_clock_port_buffer -net_name scan_clock_port
  note_figure $report "scan clock port buffer $scan_clock_port_buffer for [llength $loads] loads"
}
estimate_parasitics -placement

# Test mux that a register clock pin hangs from, through buffers and clock gates
proc source_mux {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "NULL"}]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      return [$driver getName]
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return [$driver getName]
    }
    set net [$next getNet]
  }
}

# Rising arrival at the slow corner, midway between early and late
proc pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  set head "(scan_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# Sort the registers by test mux
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  dict lappend members [source_mux [$inst findITerm CLK]] "[$inst getName]/CLK"
}

proc group_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin [lrange $pins 0 199] {
    set time [pin_arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : {}}]
}

# Measure each group of registers, and aim every group at the core's, the largest, whose branch is
# never delayed, so that scan_clk reaches the core no later than it must
set means {}
set core_mux ""
dict for {mux pins} $members {
  if {[$block findInst $mux] eq "NULL"} {
    continue
  }
  set mean [group_mean $pins]
  if {$mean ne ""} {
    dict set means $mux $mean
    if {$core_mux eq "" || [llength $pins] > [llength [dict get $members $core_mux]]} {
      set core_mux $mux
    }
  }
}
set target [dict get $means $core_mux]
note_figure $report [format "core group behind %s, mean %.3f ns" $core_mux $target]

# Delay the scan clock into each test mux until its registers meet the aim
dict for {mux mean} $means {
  if {$mux eq $core_mux} {
    note_figure $report [format "registers behind %s: %d, mean %.3f ns" $mux [llength [dict get $members $mux]] $mean]
    continue
  }
  set scan_pin [[$block findInst $mux] findITerm A1]
  set pins [dict get $members $mux]
  foreach cell $scan_clock_delay_cells {
    while {$target - $mean > $scan_clock_tolerance} {
      set added [insert_buffer -buffer_cell $cell -load_pins [list [pin_name $scan_pin]] \
        -buffer_name scan_clock_delay -net_name scan_clock_delay]
      estimate_parasitics -placement
      set delayed [group_mean $pins]
      if {$delayed > $target + $scan_clock_tolerance} {
        remove_inserted_buffer [sta::sta_to_db_inst $added]
        estimate_parasitics -placement
        break
      }
      set mean $delayed
    }
  }
  note_figure $report [format "registers behind %s: %d, mean %.3f ns" $mux [llength $pins] $mean]
}

# Repair the shift paths for hold at both corners
repair_design
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $before_hold}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

note_figure $report "cells added: [expr {[llength [$block getInsts]] - $cells_before}], hold cells $hold_cells"
close $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

save_stage cts
