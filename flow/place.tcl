# Placement repair and legalization

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
set_dont_use $dont_use_cells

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

save_stage placed
