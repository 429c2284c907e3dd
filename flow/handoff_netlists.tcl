# Hand-off netlists

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
read_views slow
read_db $build_dir/final.odb
set block [ord::get_db_block]

# Find the masters without a signal pin (fill cells), which neither netlist carries
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "Leaving out [llength $physical] masters without signal pins: $physical"

# Write the netlists, with and without the supply connections
write_verilog -remove_cells $physical $handoff_dir/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/$level.pg.v
