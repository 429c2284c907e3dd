# Hand-off figures that rest on an abstract or a typical-only model

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
read_views slow
read_db $build_dir/final.odb
set block [ord::get_db_block]

# Find the partitions, hardened blocks whose timing view is an abstract
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend partitions [$inst getName]
  }
}

# Find the ports whose paths enter or leave a partition
set ports {}
if {[llength $partitions]} {
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -only_cells]
    } else {
      set cells [get_fanin -to $port -only_cells]
    }
    foreach cell $cells {
      if {[get_full_name $cell] in $partitions} {
        lappend ports [get_full_name $port]
        break
      }
    }
  }
}

# Check that every SRAM in use has a view at each corner
set used_srams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $sram_masters && $name ni $used_srams} {
    lappend used_srams $name
  }
}
set typical_only {}
foreach master $used_srams {
  foreach corner {slow fast} {
    if {![file exists $liberty_dir/${master}_[dict get $sram_lib_suffix $corner].lib]} {
      lappend typical_only $master
      break
    }
  }
}

# Write the note
set note [open $handoff_dir/ESTIMATES.txt w]
puts $note "Estimates in the hand-off views of $level\n"
if {[llength $partitions]} {
  puts $note "The partitions ([join $partitions {, }]) are timed by their own Liberty, an abstract written from"
  puts $note "their routed layout, so these figures are estimates:"
  puts $note "- the Liberty arcs of the [llength $ports] ports whose paths enter or leave a partition:"
  puts $note "  [join $ports {, }]"
  puts $note "- in the timing reports, paths that start or end inside a partition"
  puts $note "- the power total, in which each partition counts at the power of its own workload run"
} else {
  puts $note "The level holds no partition, so no figure rests on an abstract."
}
if {[llength $typical_only]} {
  puts $note "\nThese SRAMs have a typical view only, so every figure that passes them is an estimate: [join $typical_only {, }]"
} else {
  puts $note "\nEvery SRAM in use ([join $used_srams {, }]) has its own slow, typical and fast view, so no figure"
  puts $note "rests on a typical-only model."
}
set sram_fast [dict get $sram_lib_suffix fast]
set cell_fast [join [lrange [split [file rootname [file tail [dict get $cell_lib fast]]] _] end-2 end] _]
if {$sram_fast ne $cell_fast} {
  puts $note "The SRAMs' fast view is $sram_fast, while the standard cells' is $cell_fast."
}
close $note
puts "Wrote $handoff_dir/ESTIMATES.txt: [llength $partitions] partitions, [llength $ports] ports through them, [llength $typical_only] typical-only SRAMs"
