# Synthesis of one level

# Take the options, then the RTL after --
set options [dict create -blackbox {} -reset {}]
while {[llength $argv] && [lindex $argv 0] ne "--"} {
  set argv [lassign $argv key value]
  if {$key in {-blackbox -reset}} {
    dict lappend options $key $value
  } else {
    dict set options $key $value
  }
}
set sources [lrange $argv 1 end]
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
puts "synthesis: $top, [llength $sources] sources, into $out"

# Read the slow-corner libraries, standard cells first for the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the LEFs, so that wires follow the process
# Without them the library's wire load model is used, which more than
# doubles a large IHP block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that the core netlist must not hold
# Scan flops are swapped in after the floorplan, so every register maps to
# a plain flop here. dfrbp_2 is barred in the platform as well.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set_dont_use -quiet sg13g2_IOPad*

# Keep registers by name and polarity for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
# Array bits are named flat, as in the equivalence reference, so that no
# register array is taken for a memory on one side only.
set read_options [list -top $top -arrays registers]
foreach box [dict get $options -blackbox] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
set_reset_inputs [dict get $options -reset]
link_design $top

# Keep the kit cells that the RTL places (clock gates, clock mux cells)
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
puts "synthesis: [llength $placed] hand-placed kit cells kept"
if {[llength $placed]} {
  set_dont_touch $placed
}

# Read the constraints of the main mode
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Build and write
set_thread_count 4
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
puts "synthesis: wrote $out/synth.v"

# Count cells without buffers and ties
set logic 0
set all [get_cells -hierarchical *]
foreach cell $all {
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* [get_property $cell ref_name]]} {
    continue
  }
  incr logic
}
set count [open $out/synth_count.txt w]
puts $count "cells [llength $all]"
puts $count "logic_cells $logic"
close $count
puts "synthesis: [llength $all] cells, $logic without buffers and ties"
