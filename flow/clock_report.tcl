# Clock arrivals of one stage in one mode at one corner

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
load_stage $stage [list $corner]
if {$stage in {routed final} || [string match eco_* $stage]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build_dir/reports/clock_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Arrival of a pin's rising clock edge, midway between early and late
proc pin_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# Insertion delay inside a partition from its timing view, at the smallest input slew
proc view_insertion {} {
  global block_views corner
  set stem [lindex [dict get $block_views lib] 0]
  set stream [open ${stem}_$corner.lib]
  set text [read $stream]
  close $stream
  set at [string first max_clock_tree_path $text]
  if {$at < 0 || ![regexp {values\s*\(\s*"([0-9.]+)} [string range $text $at end] -> value]} {
    return 0.0
  }
  return $value
}

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set report_file $build_dir/reports/${stage}_clocks_${mode}_$corner.rpt
set report [open $report_file w]
note_figure $report "Stage $stage, mode $mode, corner $corner"

# Registers of each clock, and the partitions' registers by their pin and view
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set pins_at {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set time [pin_arrival $pin $name]
    if {$time ne ""} {
      lappend arrivals $time
      lappend pins_at [list $time [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  lassign [stats $arrivals] count mean low high
  note_figure $report [format "%-9s %5d registers, mean %.3f, %.3f to %.3f ns" $name $count $mean $low $high]
  # List the ten registers furthest from the mean, where they lie over 0.5 ns from it
  set ranked [lsort -real -decreasing -index 0 [lmap entry $pins_at {list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry}]]
  foreach entry [lrange $ranked 0 9] {
    lassign $entry gap time pin
    if {$gap > 0.5} {
      note_figure $report [format "%-9s %s at %.3f ns, %+.3f from the mean" $name $pin $time [expr {$time - $mean}]]
    }
  }
  if {[info exists channel_master]} {
    set inside [view_insertion]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $channel_master} {
        continue
      }
      set time [pin_arrival [get_pins [$inst getName]/clk_core] $name]
      if {$time ne ""} {
        note_figure $report [format "%-9s %s registers at %.3f ns (pin %.3f, inside %.3f), %+.3f from the mean" \
          $name [$inst getName] [expr {$time + $inside}] $time $inside [expr {$time + $inside - $mean}]]
      }
    }
  }
}
close $report
