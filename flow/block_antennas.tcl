# Antenna diodes at the partition pins

set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$diode_master getWidth]
set diode_count 0

proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master antenna_block_$diode_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_count
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $channel_master} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Place a diode just outside the partition edge beside each input pin
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {abs($y - [$outline yMax]) < abs($y - [$outline yMin])} {
        set y [expr {[$outline yMax] + [microns 2.0]}]
      } else {
        set y [expr {[$outline yMin] - [microns 6.0]}]
      }
      add_diode $net $x $y
      continue
    }

    # Place a diode beside each gate that a partition output drives
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
        continue
      }
      lassign [$gate getLocation] x y
      add_diode $net [expr {$x + $diode_width}] $y
    }
  }
}
puts "Placed $diode_count antenna diodes at the partition pins"
connect_supplies
detailed_placement
