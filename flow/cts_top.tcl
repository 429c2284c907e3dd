# Top clock trees

source [file join [file dirname [info script]] common.tcl]

load_stage placed {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report [open $build_dir/reports/tree.rpt w]
set cells_before [llength [$block getInsts]]

# Detach the SRAM clocks
set sram_clocks [detach_sram_clocks]

# Build the trees, counting each partition's own insertion delay from its timing view
set cts_options [list -sink_clustering_size $leaf_fanout -sink_clustering_max_diameter $leaf_diameter]
run_hook clock_tree_options
clock_tree_synthesis {*}$cts_options
estimate_parasitics -placement

# Hang the SRAMs on the register tree
hang_sram_clocks $sram_clocks $report

# Balance the gated branches against the free ones, where a release sets a tolerance
if {[info exists gated_branch_tolerance]} {
  source [file join $flow_dir balance_gates.tcl]
  balance_gated_branches $report
}

# Take out the tree's buffers inside the clock mux where a release asks for it. Each buffer's rise and
# fall delays differ, and on the net between the mux's halves one cost the core clock 30 ps of its high phase.
if {[info exists clock_mux_unbuffered_net]} {
  set net [[[$block findInst [lindex $clock_mux_unbuffered_net 0]] findITerm Y] getNet]
  set target [lindex $clock_mux_unbuffered_net 1]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "the clock mux net [$net getName] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    if {[$load getName] eq $target} {
      break
    }
    if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
      error "the clock mux net [$net getName] reaches [$load getName] before $target"
    }
    note_figure $report "clock mux: tree buffer [$load getName] taken out"
    remove_inserted_buffer $load
  }
  estimate_parasitics -placement
}

# Clock the clock mux's own synchronizers straight from its test muxes where a release asks for it. The
# tree builder delays them to the core's insertion through a chain of two dozen buffers, which they do not
# need, since they feed only the mux's gates and each other across the clocks, and whose wires made them
# 2.3 ns late against the scan clock's mean at the ports.
if {[info exists direct_clock_sinks]} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match $direct_clock_sinks [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set chain {}
    while 1 {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match sg13g2_mux2* [[$driver getMaster] getName]]} {
        break
      }
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "the clock of [$inst getName] passes [$driver getName] before its test mux"
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
      error "the clock of [$inst getName] reaches no test mux"
    }
    dict set chains [$driver getName] [lsort -unique [concat [expr {[dict exists $chains [$driver getName]] ? [dict get $chains [$driver getName]] : {}}] $chain]]
  }

  # Hang every load of those buffers, the synchronizers and the lock-up latches behind them, on one
  # buffer at the mux, which keeps the mux's own load, and so the core clock's path, as it was
  set index 0
  dict for {mux_name buffers} $chains {
    set mux [$block findInst $mux_name]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $direct_clock_driver] synchronizer_clock_$index]
    set mux_net [odb::dbNet_create $block synchronizer_clock_${index}_net]
    incr index
    $mux_net setSigType CLOCK
    [$driver findITerm A] connect [[$mux findITerm X] getNet]
    [$driver findITerm X] connect $mux_net
    $driver setLocation {*}[$mux getLocation]
    $driver setPlacementStatus PLACED
    set moved 0
    foreach buffer $buffers {
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $buffers [$iterm getInst]] < 0} {
          $iterm disconnect
          $iterm connect $mux_net
          incr moved
        }
      }
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    note_figure $report "$moved clock pins moved to a buffer at $mux_name, [llength $buffers] tree buffers taken out"
  }
  estimate_parasitics -placement
}

# Feed the front end's pin registers from a leaf of their own at the clk_fe test mux. They sit beside
# the south pins, while the tree builder hangs them on a leaf of the tree in the band, so that their clock
# came back down the channel about 1.4 ns after the pin, and the input paths needed hold delay.
set pin_registers {}
foreach end [get_fanout -from [get_ports $front_end_data_ports] -endpoints_only -flat] {
  set inst [[sta::sta_to_db_pin $end] getInst]
  if {[$inst findITerm CLK] ne "NULL" && [lsearch -exact $pin_registers $inst] < 0} {
    lappend pin_registers $inst
  }
}
if {![llength $pin_registers]} {
  error "no register takes the front-end data ports $front_end_data_ports"
}
set mux_net [[[lindex $pin_registers 0] findITerm CLK] getNet]
set inversions 0
while 1 {
  set driver [net_driver $mux_net]
  if {$driver eq "NULL"} {
    error "the front end's pin registers hang from no test mux"
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_mux2* $master]} {
    break
  }
  if {[string match sg13g2_inv* $master]} {
    incr inversions
  }
  set mux_net [[$driver findITerm A] getNet]
}
if {$inversions % 2} {
  error "the tree inverts the clock between the test mux and the front end's pin registers"
}

# Give the pin registers a test mux of their own where a release asks for it, so that a delay that the
# scan clock needs stays on the mux's scan leg and functional clk_fe passes none
if {[info exists front_end_pin_mux_cell]} {
  set pin_mux [odb::dbInst_create $block [[ord::get_db] findMaster $front_end_pin_mux_cell] front_end_pin_mux]
  foreach pin {A0 A1 S} {
    [$pin_mux findITerm $pin] connect [[$driver findITerm $pin] getNet]
  }
  set mux_net [odb::dbNet_create $block front_end_pin_mux_clock]
  $mux_net setSigType CLOCK
  [$pin_mux findITerm X] connect $mux_net
}

set pin_leaf [odb::dbInst_create $block [[ord::get_db] findMaster $front_end_pin_leaf_cell] front_end_pin_leaf]
set pin_clock [odb::dbNet_create $block front_end_pin_clock]
$pin_clock setSigType CLOCK

# Delay the leaf where a release asks for it, keeping the leaf's own drive at the registers
if {[info exists front_end_pin_delay_cell]} {
  set pin_delay [odb::dbInst_create $block [[ord::get_db] findMaster $front_end_pin_delay_cell] front_end_pin_delay]
  set delayed_clock [odb::dbNet_create $block front_end_pin_delayed_clock]
  $delayed_clock setSigType CLOCK
  [$pin_delay findITerm A] connect $mux_net
  [$pin_delay findITerm X] connect $delayed_clock
  [$pin_leaf findITerm A] connect $delayed_clock
} else {
  [$pin_leaf findITerm A] connect $mux_net
}
[$pin_leaf findITerm X] connect $pin_clock
set sum_x 0
set sum_y 0
foreach inst $pin_registers {
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $pin_clock
  incr sum_x [[$inst getBBox] xMin]
  incr sum_y [[$inst getBBox] yMin]

  # Take out a leaf driver left with nothing to drive
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    set old_driver [net_driver $old_net]
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
  }
}
$pin_leaf setLocation [expr {$sum_x / [llength $pin_registers]}] [expr {$sum_y / [llength $pin_registers]}]
$pin_leaf setPlacementStatus PLACED
if {[info exists pin_mux]} {
  $pin_mux setLocation [expr {$sum_x / [llength $pin_registers]}] [expr {$sum_y / [llength $pin_registers]}]
  $pin_mux setPlacementStatus PLACED
}
if {[info exists pin_delay]} {
  $pin_delay setLocation [expr {$sum_x / [llength $pin_registers]}] [expr {$sum_y / [llength $pin_registers]}]
  $pin_delay setPlacementStatus PLACED
}
note_figure $report "front-end pin registers on their own leaf: [llength $pin_registers]"
estimate_parasitics -placement

# Delay each partition's clock pin by the cells that a release names, nearest the pin last
if {[info exists partition_clock_delays]} {
  dict for {name cells} $partition_clock_delays {
    set clock_pin [[$block findInst $name] findITerm clk_core]
    set box [$clock_pin getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins [list $name/clk_core] -location $location \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    }
    note_figure $report "clock pin of $name behind $cells"
  }
  estimate_parasitics -placement
}

# Read the constraints again, so that the port budgets count from the built trees
read_timing_setup tree
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the figures
note_figure $report "cells added: [expr {[llength [$block getInsts]] - $cells_before}], hold cells $hold_cells"
close $report
report_clock_latency -include_internal_latency -digits 3 > $build_dir/reports/tree_latency.rpt
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -scenes $corner -digits 3 >> $build_dir/reports/tree_latency.rpt
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

save_stage tree
