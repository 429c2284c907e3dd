# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Collect the plain flops first, since the loop below changes the list
set flops {}
foreach inst [$block getInsts] {
  if {[info exists scan_flop([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}

# Replace each flop by its scan twin under the same name
set replaced 0
foreach inst $flops {
  set name [$inst getName]
  set new_master [$db findMaster $scan_flop([[$inst getMaster] getName])]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable

  # Feed the scan input from D until the chains are stitched
  [$scan_inst findITerm SCD] connect [dict get $connections D]
  incr replaced
}
puts "Replaced $replaced flops with scan flops"

# Connect the new cells' supplies
connect_supplies

save_stage scan_replace
