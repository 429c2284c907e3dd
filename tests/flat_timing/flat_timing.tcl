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

# Clock roots: each test mux that the scan clock passes starts a group
# A register belongs to the innermost mux that reaches it, so every register
# of one functional clock stays in one group in the scan modes too. The core
# group is the core mux fanout, partition registers included.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set roots [dict create core [dict keys $fanout]]
foreach cell [get_fanout -from [get_ports [dict get $flat scan_port]] -flat -only_cells -trace_arcs all] {
  if {![string match sg13g2_mux2_* [get_property $cell ref_name]]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_full_name $output] eq [get_full_name $mux]} {
    continue
  }
  set root [regsub {\.u_cell$} [get_full_name $cell] {}]
  dict set roots $root [lmap pin [get_fanout -from $output -flat] {get_full_name $pin}]
}
set sizes [lmap root [dict keys $roots] {list [llength [dict get $roots $root]] $root}]
set root_group [dict create]
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
  set root [lindex $entry 1]
  foreach name [dict get $roots $root] {
    dict set root_group $name $root
  }
}

# Clock arrival of every register
set register_arrival [dict create]
set register_group [dict create]
set register_clocks [dict create]
set register_middle [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    continue
  }
  if {[dict exists $root_group $name]} {
    set group [dict get $root_group $name]
  } else {
    set group [join [lsort $clocks] +]
  }
  dict set register_arrival $name [get_property $pin arrival_max_rise]
  dict set register_group $name $group
  dict set register_clocks $name $clocks
  dict set register_middle $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Branch gates, leaving out the glitch-free mux's own gates ahead of the core mux
set upstream [dict create]
foreach cell [get_fanin -to $mux -flat -only_cells -trace_arcs all] {
  dict set upstream [get_full_name $cell] 1
}
set branches [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1" *] {
  set gate [get_full_name $cell]
  if {[dict exists $upstream $gate]} {
    puts "flat_timing: $gate feeds the core clock mux and is no branch gate"
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set sinks {}
  foreach pin [get_fanout -from $output -flat] {
    set name [get_full_name $pin]
    if {[dict exists $register_arrival $name]} {
      lappend sinks $name
    }
  }
  dict set branches $gate $sinks
}

# Each register goes to the innermost gate that reaches it
set register_gate [dict create]
dict for {gate sinks} $branches {
  foreach name $sinks {
    if {![dict exists $register_gate $name]
        || [llength $sinks] < [llength [dict get $branches [dict get $register_gate $name]]]} {
      dict set register_gate $name $gate
    }
  }
}

# Mean arrival of each group's free registers
set free [dict create]
dict for {name arrival} $register_arrival {
  if {![dict exists $register_gate $name]} {
    dict lappend free [dict get $register_group $name] $arrival
  }
}
dict for {group values} $free {
  puts [format "flat_timing: free %-16s %6d registers, mean %.3f ns" $group [llength $values] [mean $values]]
}

# Offset of every gated branch from its group's free mean
set gate_offset_worst 0.0
set gate_outside 0
set gate_count 0
dict for {gate sinks} $branches {
  set values {}
  set groups {}
  foreach name $sinks {
    if {[dict get $register_gate $name] eq $gate} {
      lappend values [dict get $register_arrival $name]
      dict set groups [dict get $register_group $name] 1
    }
  }
  if {![llength $values]} {
    puts "flat_timing: gate $gate clocks no register of its own"
    continue
  }
  if {[dict size $groups] != 1} {
    error "gate $gate clocks registers of several groups: [dict keys $groups]"
  }
  set group [lindex [dict keys $groups] 0]
  if {![dict exists $free $group]} {
    error "gate $gate clocks group $group, which has no free register to compare with"
  }
  set offset [expr {[mean $values] - [mean [dict get $free $group]]}]
  incr gate_count
  if {abs($offset) > abs($gate_offset_worst)} {
    set gate_offset_worst $offset
  }
  set mark ""
  if {abs($offset) > [dict get $flat gate_limit]} {
    incr gate_outside
    set mark " outside"
  }
  puts [format "flat_timing: gate %-60s %-8s %5d registers, mean %.3f ns, offset %+.3f ns%s" \
    $gate $group [llength $values] [mean $values] $offset $mark]
}
figure gate_branches $gate_count
figure gate_offset_worst [format %+.3f $gate_offset_worst]
figure gate_outside $gate_outside

# Front end pin registers: the registers whose D comes from the front end's ports
set pin_registers {}
foreach pin [get_fanout -from [get_ports [dict get $flat pin_ports]] -flat -endpoints_only] {
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[dict exists $register_arrival [get_full_name $clock_pin]]} {
      lappend pin_registers [get_full_name $clock_pin]
    }
  }
}
set pin_registers [lsort -unique $pin_registers]
if {[llength $pin_registers] != [dict get $flat pin_count]} {
  error "[llength $pin_registers] registers take D from [dict get $flat pin_ports], [dict get $flat pin_count] expected"
}
set pin_clocks [lsort -unique [lmap name $pin_registers {dict get $register_clocks $name}]]
if {[llength $pin_clocks] != 1 || [llength [lindex $pin_clocks 0]] != 1} {
  error "the pin registers are not clocked by one clock: $pin_clocks"
}

# Pin registers against their clock's mean
# These figures take the midpoint of early and late arrival, as sign-off's
# port skew does, so that they compare with its pin timing.
set pin_clock [lindex $pin_clocks 0 0]
set clock_values {}
set own_values {}
dict for {name clocks} $register_clocks {
  if {$pin_clock ni $clocks} {
    continue
  }
  lappend clock_values [dict get $register_middle $name]
  if {[lsearch -exact [dict get $flat instances] [lindex [split $name /] 0]] < 0} {
    lappend own_values [dict get $register_middle $name]
  }
}
set clock_mean [mean $clock_values]
set own_mean [mean $own_values]
puts [format "flat_timing: %s mean %.3f ns over %d registers, %.3f ns over the top's own %d" \
  $pin_clock $clock_mean [llength $clock_values] $own_mean [llength $own_values]]
set pin_offset 0.0
set pin_offset_top 0.0
set pin_insertion 0.0
foreach name $pin_registers {
  set value [dict get $register_middle $name]
  set offset [expr {$value - $clock_mean}]
  puts [format "flat_timing: pin register %-36s %s %.3f ns, %+.3f ns from the mean" $name $pin_clock $value $offset]
  set pin_insertion [expr {max($pin_insertion, $value)}]
  if {abs($offset) > abs($pin_offset)} {
    set pin_offset $offset
  }
  if {abs($value - $own_mean) > abs($pin_offset_top)} {
    set pin_offset_top [expr {$value - $own_mean}]
  }
}
figure pin_clock $pin_clock
figure pin_insertion [format %.3f $pin_insertion]
figure pin_clock_mean [format %.3f $clock_mean]
figure pin_clock_registers [llength $clock_values]
figure pin_offset_top [format %+.3f $pin_offset_top]
figure pin_offset [format %+.3f $pin_offset]
