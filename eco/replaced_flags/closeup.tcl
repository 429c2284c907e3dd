# Close-up of the replaced-flags change, with the used spare cells and the new nets marked

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [list $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Drop the supply wiring in this session only
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# Show cells and the marked objects, with the routing layers off
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true

# Mark the used spare cells, and the new and moved nets
set groups {}
set handle [open $::env(USED_SPARES)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(spare_([0-9]+)_[a-z0-9_]+),} $line -> name group]} {
    select -type Inst -name $name -highlight 0
    dict lappend groups $group [[$block findInst $name] getBBox]
  }
}
close $handle

# Name each used group beside its cells
dict for {group boxes} $groups {
  set x 0
  set y 0
  foreach box $boxes {
    set x [expr {max($x, [$box xMax])}]
    set y [expr {max($y, [$box yMax])}]
  }
  gui::add_label [expr {[ord::dbu_to_microns $x] + 4}] [ord::dbu_to_microns $y] "group $group" "bottom left" white 14
}
set handle [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  if {[string match eco_replaced_* $name]} {
    select -type Net -name $name -highlight 1
  }
}
close $handle

save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
