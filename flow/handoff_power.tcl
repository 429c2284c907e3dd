# Power of the workload at the typical corner

source [file join [file dirname [info script]] common.tcl]
package require json

set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set activity_file $::env(ACTIVITY)

# Load the routed layout at the typical corner with the hand-off constraints. The layout is read as
# DEF because this session runs in the open timer, which cannot read the router's database.
read_views typ
read_def $build_dir/final.def
set spef $handoff_dir/${level}_typ.spef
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

# List the pins whose power does not use the workload, as the timer reads their activity back. The
# timer drops what was set on the outputs of SRAMs and partitions and on the pins that they drive.
set idle_file $work_dir/power_idle_pins.txt
set idle [open $idle_file w]
set idle_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] in {power ground}} {
    continue
  }
  if {[lindex [get_property $pin activity] 2] ni {user clock}} {
    puts $idle [get_full_name $pin]
    incr idle_pins
  }
}
close $idle

# Total of the level, and of the partitions at the power of their own workload run, since their
# timing views hold no power
with_output_to_variable json {report_power -format json -digits 6}
if {![regexp {"Total"\s*:\s*\{[^\}]*"total"\s*:\s*([0-9.eE+-]+)} $json -> total]} {
  error "no total in the power report: $json"
}
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend partitions [$inst getName]
  }
}
set all $total
if {[llength $partitions]} {
  set source [open $::env(PARTITION_POWER)]
  set partition_total [lindex [read $source] 0]
  close $source
  set all [expr {$total + [llength $partitions] * $partition_total}]
}

# Compare with the sign-off run whose activity was read, which counts the partitions the same way
set signoff_report [file join [file dirname [file dirname $activity_file]] report.json]
set source [open $signoff_report]
set signoff_figures [dict get [json::json2dict [read $source]] figures]
close $source
set signoff_total [expr {[dict get $signoff_figures power_mw] * 1e-3}]
set difference [expr {100.0 * ($all - $signoff_total) / $signoff_total}]

# Write the report
set report_file $handoff_dir/reports/${level}_power.rpt
set report [open $report_file w]
puts $report "$level, mode $mode, corner typ, constraints ${level}_${mode}_typ.sdc, parasitics [file tail $spef]"
puts $report "Activity of $annotated of $pins pins from the workload simulation of the sign-off run ($activity_file)"
if {$annotated < $pins} {
  puts $report "Note: [expr {$pins - $annotated}] pins ([format %.1f [expr {100.0 * ($pins - $annotated) / $pins}]] %) are not in that activity,\
    which names the netlist that sign-off read, and take the default activity."
  puts "Note: [expr {$pins - $annotated}] of $pins pins of $level have no activity from the workload"
}
if {$idle_pins} {
  puts $report "Note: $idle_pins pins behind SRAM and partition outputs count as idle (listed in [file tail $idle_file])."
}
puts $report "The SRAMs' Liberty gives almost no energy per access, so their true access power is left out."
puts $report ""
close $report
report_power -digits 4 >> $report_file

# Keep the 20 instances of highest power in the report and all of them in the work folder
set instances_file $work_dir/power_instances.rpt
report_power -instances [get_cells *] -digits 4 > $instances_file
set source [open $instances_file]
set lines [split [read $source] \n]
close $source
set report [open $report_file a]
puts $report [join [lrange $lines 0 22] \n]
if {[llength $partitions]} {
  puts $report "\nThe partitions ([join $partitions {, }]) count at [format %.4f [expr {$partition_total * 1e3}]] mW each, the power of"
  puts $report "their own workload run, since their timing views hold no power."
  puts $report "Total with the partitions: [format %.4f [expr {$all * 1e3}]] mW (estimate)"
}
puts $report "Sign-off's power of this level: [format %.4f [expr {$signoff_total * 1e3}]] mW ($signoff_report),\
  difference [format %+.2f $difference] %"
close $report

puts "Power of $level in $mode at typ: [format %.3f [expr {$total * 1e3}]] mW, $annotated of $pins pins annotated,\
  $idle_pins idle"
if {[llength $partitions]} {
  puts "Total with [llength $partitions] partitions: [format %.3f [expr {$all * 1e3}]] mW"
}
puts "Power against sign-off's [format %.3f [expr {$signoff_total * 1e3}]] mW: [format %+.2f $difference] %"

# Stop where the report strays from sign-off's figure by more than 2 %
if {abs($difference) > 2.0} {
  error "power of $level differs from sign-off's by [format %+.2f $difference] %"
}

set figures [open $work_dir/power_total.txt w]
puts $figures $total
close $figures
