# Power of one level in func_lo from the workload's SAIF

source [file join [file dirname [info script]] common.tcl]

set netlist $::env(NETLIST)
set spef $::env(SPEF)
set activity_file $::env(ACTIVITY)
set scopes $::env(SCOPES)
foreach input [list $netlist $spef $activity_file] {
  if {![file exists $input]} {
    error "$input is missing"
  }
}

# Take the partition's views from the given build folder
if {[info exists ::env(CHANNEL_VIEWS)]} {
  set channel_views $::env(CHANNEL_VIEWS)
  set block_views [dict create lef [list $channel_views/acq_channel.lef] lib [list $channel_views/acq_channel]]
}

# Load the final netlist at the typical corner with the func_lo constraints
read_views typ
read_verilog $netlist
link_design $level
read_spef $spef
set sdc [file join $flow_dir .. constraints ${level}_func_lo.sdc]
read_sdc $sdc

# Partition instances of the top, whose timing views hold no power
set partitions {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq "acq_channel"} {
    lappend partitions $inst
  }
}

set report_file $build_dir/reports/${level}_power_func_lo.rpt
set report [open $report_file w]
puts $report "$level, mode func_lo, corner typ, constraints [file tail $sdc]"
puts $report "netlist $netlist"
puts $report "parasitics $spef"
puts $report "activity $activity_file"
close $report

# Report each scope of the SAIF in turn, one for the top and one for each partition instance
set figures [open $build_dir/${level}_power_func_lo.txt w]
foreach scope $scopes {
  read_saif -scope $scope $activity_file

  # Count the pins that the SAIF left without activity
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] in {power ground}} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user vcd saif}} {
      incr annotated
    }
  }
  if {$annotated < 0.95 * $pins} {
    error "the SAIF under $scope gives activity to only $annotated of $pins pins"
  }

  # Report the power by group and the largest instances
  with_output_to_variable by_group {report_power -digits 4}
  with_output_to_variable largest {report_power -highest_power_instances 10 -digits 4}
  set report [open $report_file a]
  puts $report "\nScope $scope: activity of $annotated of $pins pins from the SAIF"
  puts $report $by_group
  puts $report $largest
  close $report

  with_output_to_variable json {report_power -format json -digits 6}
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\"$group\"\\s*:\\s*\\{\[^\\}\]*\"total\"\\s*:\\s*(\[0-9.eE+-\]+)" $json -> watts]} {
      error "no $group group in the power report"
    }
    lappend groups [string tolower $group] [expr {$watts * 1e3}]
  }

  # Partition instances count at zero here, which the report must show
  set partition_mw 0.0
  if {[llength $partitions]} {
    with_output_to_variable json {report_power -instances $partitions -format json -digits 6}
    foreach {match watts} [regexp -all -inline {"total"\s*:\s*([0-9.eE+-]+)} $json] {
      set partition_mw [expr {$partition_mw + $watts * 1e3}]
    }
  }
  puts $figures [list $scope {*}$groups pins $pins annotated $annotated partition_views_mw $partition_mw]
  puts "Power of $level under $scope in func_lo at typ: [format %.3f [dict get $groups total]] mW, $annotated of $pins pins annotated"
}
close $figures
puts "Wrote $report_file"
