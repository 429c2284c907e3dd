# Filler cells and final database

source [file join [file dirname [info script]] common.tcl]

load_stage $::env(FINISH_INPUT)
set block [ord::get_db_block]

# Fill the rows with plain fill cells, since the kit's decap cells break M1.b
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# Report the figures
set fill 0
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} {
    incr fill
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $build_dir/reports/final.rpt w]
note_figure $report "standard cells $cells, area [format %.0f $area] um2, fill cells $fill"
close $report

save_stage final
