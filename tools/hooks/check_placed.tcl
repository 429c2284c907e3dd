# CI checks on a placed layout, for one mode

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set faults 0

proc fault {text} {
  puts "CHECK FAIL: $text"
  incr ::faults
}

# Views and layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
puts "check: [$block getName], [llength [$block getInsts]] instances, mode SDC $::env(SDC)"

# Count queries in the constraints that find nothing
set ::unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    set found [::unchecked_@COMMAND@ {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      ::fault "@COMMAND@ $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC)

# Unconstrained endpoints, unclocked registers, loops
# Asynchronous inputs carry only a maximum delay, so inputs without a port
# delay are judged by their endpoints rather than by -no_input_delay.
with_output_to_variable report {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}
if {[string trim $report] ne ""} {
  puts $report
  fault "check_setup is not clean"
}

# Macros fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fault "macro $name has orientation [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# Supply pins of every instance on a net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open < 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open
    }
  }
}
if {$open >= 10} {
  fault "$open supply pins in all are not connected"
}

if {$faults} {
  puts "check: FAIL, $faults faults"
  exit 1
}
puts "check: PASS"
exit 0
