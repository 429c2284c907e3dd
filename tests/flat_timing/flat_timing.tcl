# Flat timing of one mode and corner

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

# Libraries of the corner
foreach library [dict get $flat liberty] {
  read_liberty $library
}

# Netlists, linked flat
foreach netlist [dict get $flat netlists] {
  read_verilog $netlist
}
link_design [dict get $flat top]

# Parasitics of each level
read_spef [dict get $flat top_spef]
foreach instance [dict get $flat instances] {
  puts "flat_timing: parasitics of $instance"
  read_spef -path $instance [dict get $flat block_spef]
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc [dict get $flat sdc]
set_propagated_clock [all_clocks]

# Slack
figure setup_wns [format %.3f [worst_slack -max]]
figure hold_wns [format %.3f [worst_slack -min]]

# Clock at the core mux output
set mux_pins [get_pins -hierarchical [dict get $flat mux_pin]]
if {[llength $mux_pins] != 1} {
  error "[llength $mux_pins] pins match [dict get $flat mux_pin], the core clock mux output needs one"
}
set mux [lindex $mux_pins 0]
set mux_clocks [get_property $mux clocks]
if {[llength $mux_clocks] != 1} {
  error "[llength $mux_clocks] clocks reach [get_full_name $mux], the mode's case analysis must leave one"
}
set core_clock [lindex $mux_clocks 0]
set period [get_property $core_clock period]
figure core_clock [get_name $core_clock]

# Core registers: flops in the fanout of the mux output
set fanout [dict create]
foreach pin [get_fanout -from $mux -flat] {
  dict set fanout [get_full_name $pin] 1
}
set arrivals {}
set memories {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $fanout $name]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend memories [list $arrival $name]
  } else {
    lappend arrivals [list $arrival $name]
  }
}
figure core_registers [llength $arrivals]
if {[llength $arrivals] == 0} {
  error "no register is clocked from [get_full_name $mux]"
}

# Skew and insertion delay over every core register
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
figure insertion_min [format %.3f $earliest]
figure insertion_max [format %.3f $latest]
figure core_skew [format %.3f [expr {$latest - $earliest}]]
puts [format "flat_timing: earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "flat_timing: latest %.3f ns at %s" $latest $latest_pin]

# Arrivals by level
set levels [dict create]
foreach entry $arrivals {
  lassign $entry arrival name
  set level top
  foreach instance [dict get $flat instances] {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  dict lappend levels $level $arrival
}
dict for {level values} $levels {
  puts [format "flat_timing: %-12s %6d registers, arrival %.3f to %.3f ns" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {[llength $memories]} {
  set values [lmap entry $memories {lindex $entry 0}]
  puts [format "flat_timing: SRAMs %6d, clock arrival %.3f to %.3f ns (not counted in the skew)" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Pulse widths at the mux output
# Both edges pass the same cells, so each width takes the two arrivals of
# one analysis (late with late, early with early) and no derate between them.
set widths {}
foreach analysis {max min} {
  set rise [get_property $mux arrival_${analysis}_rise]
  set fall [get_property $mux arrival_${analysis}_fall]
  set high [expr {$fall - $rise}]
  lappend widths [list $analysis $high [expr {$period - $high}]]
}
figure mux_high [format %.3f [tcl::mathfunc::min {*}[lmap width $widths {lindex $width 1}]]]
figure mux_low [format %.3f [tcl::mathfunc::min {*}[lmap width $widths {lindex $width 2}]]]
foreach width $widths {
  puts [format "flat_timing: mux output %s arrivals: high %.3f ns, low %.3f ns" {*}$width]
}
