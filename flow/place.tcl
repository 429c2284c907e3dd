# Placement repair and legalization

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
set_dont_use $dont_use_cells
if {[info exists spare_pitch]} { source [file join $flow_dir spare_cells.tcl] }

# Gather the clock mux's cells above the profile SRAM's middle, at the foot of the core tree, where a
# release asks for it. The placer pulls the output test mux towards the core's registers and the rest
# towards the clock pins, and leaves a long wire, and a tree buffer, between the mux's halves.
if {[info exists clock_mux_cells]} {
  set anchor [lindex [insts_of_master $profile_master $profile_pattern] 0]
  set anchor_x [expr {([[$anchor getBBox] xMin] + [[$anchor getBBox] xMax]) / 2}]
  set anchor_y [expr {[[$anchor getBBox] yMax] + [microns $clock_mux_above_profile]}]
  set gathered 0
  set clock_nets {}
  set gathered_latches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $clock_mux_cells [$inst getName]]} {
      $inst setLocation $anchor_x $anchor_y
      incr gathered
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend clock_nets [[$inst findITerm CLK] getNet]
      }
    }
  }

  # Take along the lock-up latches that leave the mux's synchronizers, which share their clocks
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "GATE_N"} {
        [$iterm getInst] setLocation $anchor_x $anchor_y
        lappend gathered_latches [$iterm getInst]
        incr gathered
      }
    }
  }
  puts "Gathered $gathered clock mux cells above [$anchor getName]"
}

# Move the test muxes that a release names to the middle of their registers, since the placer pulls them
# to the ports of their two clocks, and the tree then runs from the port to the mux and back again
if {[info exists test_muxes_at_loads]} {
  foreach name $test_muxes_at_loads {
    set mux [[ord::get_db_block] findInst $name]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr sum_x [[[$iterm getInst] getBBox] xMin]
        incr sum_y [[[$iterm getInst] getBBox] yMin]
        incr loads
      }
    }
    $mux setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    puts "Moved $name to the middle of its $loads loads"
  }
}

# Put a buffer on every port, since logic must not drive or load a port straight, and keep later
# repairs from hanging other loads on the port nets
buffer_ports -inputs -outputs

# Buffer the scan inputs by hand, since buffer_ports passes over inputs under case analysis
set port_index 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer_$port_index -net_name port_net_$port_index
  incr port_index
}
puts "Buffered $port_index more input ports"

foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set report_file $build_dir/reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_worst_slack -max -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_design_area >> $report_file
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# Hold the clock mux's cells where they were gathered, since the tree builder moves a root towards its sinks
if {[info exists clock_mux_cells]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $clock_mux_cells [$inst getName]] || $inst in $gathered_latches} {
      $inst setPlacementStatus LOCKED
    }
  }
}

save_stage placed
