# Power of the workload at the typical corner

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set activity_file $::env(ACTIVITY)

# Load the routed layout at the typical corner with the hand-off constraints
read_views typ
read_db $build_dir/final.odb
set spef $handoff_dir/${level}_typ.spef
read_spef $spef
read_sdc $handoff_dir/${level}_${mode}_typ.sdc
read_spef $spef

# Read the toggle rate (per second) and share of time high of each pin, which sign-off took from
# the simulated workload, under names with dots for the hierarchy
set activity [dict create]
set source [open $activity_file]
while {[gets $source line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $source
if {![dict size $activity]} {
  error "no activity in $activity_file"
}

# Set it on every pin and input that it names, in transitions per nanosecond
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] in {power ground}} {
    continue
  }
  incr pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
foreach port [all_inputs] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}

# Report the power and keep the total for the level above
set report_file $handoff_dir/reports/${level}_power.rpt
set report [open $report_file w]
puts $report "$level, mode $mode, corner typ, constraints ${level}_${mode}_typ.sdc, parasitics [file tail $spef]"
puts $report "Activity of $annotated of $pins pins from the workload simulation of the sign-off run ($activity_file)"
if {$annotated < $pins} {
  puts $report "Note: [expr {$pins - $annotated}] pins ([format %.1f [expr {100.0 * ($pins - $annotated) / $pins}]] %) are not in that activity,\
    which names the netlist that sign-off read, and take the default activity."
  puts "Note: [expr {$pins - $annotated}] of $pins pins of $level have no activity from the workload"
}
puts $report ""
close $report
report_power -digits 4 >> $report_file
report_power -highest_power_instances 20 -digits 4 >> $report_file
with_output_to_variable json {report_power -format json -digits 6}
if {![regexp {"Total"\s*:\s*\{[^\}]*"total"\s*:\s*([0-9.eE+-]+)} $json -> total]} {
  error "no total in the power report: $json"
}
puts "Power of $level in $mode at typ: [format %.3f [expr {$total * 1e3}]] mW, $annotated of $pins pins annotated"

# Add the partitions, each at the power of its own workload run, since their timing views hold no power
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend partitions [$inst getName]
  }
}
set report [open $report_file a]
if {[llength $partitions]} {
  set source [open $::env(PARTITION_POWER)]
  set partition_total [lindex [read $source] 0]
  close $source
  set all [expr {$total + [llength $partitions] * $partition_total}]
  puts $report "\nThe partitions ([join $partitions {, }]) count at [format %.4f [expr {$partition_total * 1e3}]] mW each, the power of"
  puts $report "their own workload run, since their timing views hold no power."
  puts $report "Total with the partitions: [format %.4f [expr {$all * 1e3}]] mW (estimate)"
  puts "Total with [llength $partitions] partitions: [format %.3f [expr {$all * 1e3}]] mW"
}
close $report
set figures [open $work_dir/power_total.txt w]
puts $figures $total
close $figures
