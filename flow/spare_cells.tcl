# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_report [open $build_dir/reports/spare_cells.rpt w]

# Group contents: name, master, inputs tied high, inputs tied low
# Every tie cell takes eight inputs at most, the kit's fanout limit.
set spare_contents {
  nand2_0 sg13g2_nand2_1 {A B} {}
  nand2_1 sg13g2_nand2_1 {A B} {}
  nor2 sg13g2_nor2_1 {} {A B}
  and2 sg13g2_and2_1 {A B} {}
  or2 sg13g2_or2_1 {} {A B}
  inv_0 sg13g2_inv_1 {A} {}
  inv_1 sg13g2_inv_1 {A} {}
  buf sg13g2_buf_1 {A} {}
  mux2 sg13g2_mux2_1 {} {A0 A1 S}
  xor2 sg13g2_xor2_1 {A B} {}
  a21oi sg13g2_a21oi_1 {A1 A2 B1} {}
  o21ai sg13g2_o21ai_1 {} {A1 A2 B1}
  flop_0 sg13g2_sdfrbp_1 {RESET_B} {D SCD SCE}
  flop_1 sg13g2_sdfrbp_1 {RESET_B} {D SCD SCE}
}
set spare_tie_fanout 8

# Sample the standard-cell area, leaving out macros, their halos and every blockage
set sample_step [microns [expr {$spare_pitch / 20.0}]]
set row_step [microns $row_height]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [microns $halo_side]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set die [$block getDieArea]
set samples {}
for {set y [expr {[$die yMin] + $sample_step / 2}]} {$y < [$die yMax]} {incr y $sample_step} {
  set row_y [expr {($y / $row_step) * $row_step}]
  if {![dict exists $row_spans $row_y]} {
    continue
  }
  for {set x [expr {[$die xMin] + $sample_step / 2}]} {$x < [$die xMax]} {incr x $sample_step} {
    set inside 0
    foreach span [dict get $row_spans $row_y] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        set inside 1
        break
      }
    }
    foreach box $keep_out {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set inside 0
        break
      }
    }
    if {$inside} {
      lappend samples [list $x $y]
    }
  }
}
set free_area [expr {[llength $samples] * pow([ord::dbu_to_microns $sample_step], 2)}]
note_figure $spare_report [format "standard-cell area for spares %.0f um2, %d samples" $free_area [llength $samples]]

# Index of the centre nearest a point, and its distance
proc nearest_centre {x y centres} {
  set best -1
  set best_distance 0
  set index 0
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# Spread group centres over the samples: farthest point first, then settle each on its share
proc spread_centres {samples count} {
  set centres [list [lindex $samples 0]]
  set reach {}
  foreach sample $samples {
    lappend reach [expr {hypot([lindex $sample 0] - [lindex $centres 0 0], [lindex $sample 1] - [lindex $centres 0 1])}]
  }
  while {[llength $centres] < $count} {
    set far 0
    set index 0
    foreach distance $reach {
      if {$distance > [lindex $reach $far]} {
        set far $index
      }
      incr index
    }
    set new [lindex $samples $far]
    lappend centres $new
    set updated {}
    foreach sample $samples distance $reach {
      lappend updated [expr {min($distance, hypot([lindex $sample 0] - [lindex $new 0], [lindex $sample 1] - [lindex $new 1]))}]
    }
    set reach $updated
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach sample $samples {
      lassign $sample x y
      set index [lindex [nearest_centre $x $y $centres] 0]
      lassign [lindex $sums $index] sum_x sum_y members
      lset sums $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sum_x sum_y members
      lappend moved [expr {$members ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }

  # Pull each centre onto its nearest sample, which lies in a row
  set snapped {}
  foreach centre $centres {
    set best {}
    set best_distance 0
    foreach sample $samples {
      set distance [expr {hypot([lindex $sample 0] - [lindex $centre 0], [lindex $sample 1] - [lindex $centre 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }
    lappend snapped $best
  }
  return $snapped
}

proc farthest_point {points centres} {
  set worst 0
  foreach point $points {
    set worst [expr {max($worst, [lindex [nearest_centre {*}$point $centres] 1])}]
  }
  return $worst
}

# Add groups beyond the pitch's count until every register lies within reach of one
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
# Plan to 95% of the reach, leaving the rest for legalizing and the later repairs
set reach [microns [expr {0.95 * $spare_reach}]]
set group_count [expr {max(1, round($free_area / ($spare_pitch * $spare_pitch)))}]
while 1 {
  set centres [spread_centres $samples $group_count]
  set worst [farthest_point $registers $centres]
  puts [format "spare groups %d, farthest register %.1f um" $group_count [expr {$worst / $dbu}]]
  if {$worst <= $reach} {
    break
  }
  if {[incr group_count] > [llength $samples] / 4} {
    error "no spread of spare groups brings every register within $spare_reach um"
  }
}

# Number the groups in rows from the south-west
set centres [lsort -command {apply {{a b} {
  set band_a [expr {[lindex $a 1] / [microns 50.0]}]
  set band_b [expr {[lindex $b 1] / [microns 50.0]}]
  expr {$band_a != $band_b ? $band_a - $band_b : [lindex $a 0] - [lindex $b 0]}
}}} $centres]

# Give each group the clock net of the nearest register behind an idle gate, or, beyond reach of
# those, of the nearest register of any clock, so that the tree builder hangs the spare flops on a
# leaf among their neighbours and they arrive as these do
set idle_nets {}
foreach inst [$block getInsts] {
  foreach pattern $spare_clock_gates {
    if {[string match $pattern [$inst getName]]} {
      lappend idle_nets [[$inst findITerm GCLK] getNet]
      break
    }
  }
}
if {![llength $idle_nets]} {
  error "no clock gate matches $spare_clock_gates"
}
set idle_registers {}
set other_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  # Leave out the clock mux's own synchronizers, which the tree stage takes off the tree
  if {$net eq "NULL" || ([info exists direct_clock_sinks] && [string match $direct_clock_sinks [$inst getName]])} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$net in $idle_nets} {
    lappend idle_registers [list $x $y $net]
  } else {
    lappend other_registers [list $x $y $net]
  }
}

proc nearest_register {x y registers} {
  set best {}
  foreach register $registers {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return $best
}

set group_clock {}
set beyond 0
set group 0
foreach centre $centres {
  lassign [nearest_register {*}$centre $idle_registers] distance net
  if {$distance > [microns $spare_leaf_reach]} {
    lassign [nearest_register {*}$centre [concat $idle_registers $other_registers]] distance net
    incr beyond
  }
  dict set group_clock $group $net
  incr group
}
note_figure $spare_report "groups clocked beside a register of another branch, beyond $spare_leaf_reach um of the idle gates' registers: $beyond"

# Row orientation by height
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Nearest row span below or above a point with room for a width
proc row_place {x y width} {
  global row_spans row_step
  set base [expr {($y / $row_step) * $row_step}]
  foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    set row_y [expr {$base + $offset * $row_step}]
    if {![dict exists $row_spans $row_y]} {
      continue
    }
    set best {}
    foreach span [dict get $row_spans $row_y] {
      lassign $span x1 x2
      if {$x2 - $x1 < $width} {
        continue
      }
      set placed_x [expr {min(max($x, $x1), $x2 - $width)}]
      if {$best eq "" || abs($placed_x - $x) < abs([lindex $best 0] - $x)} {
        set best [list $placed_x $row_y]
      }
    }
    if {$best ne "" && abs([lindex $best 0] - $x) < [microns 50.0]} {
      return $best
    }
  }
  error "no row near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um for a spare cell"
}

# Make a cell of the group, on the supplies
proc spare_inst {name master_name} {
  global block vdd vss
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $vdd }
      GROUND { $iterm connect $vss }
    }
  }
  return $inst
}

# Create the groups, tie every input, and set the cells in rows round each centre for the
# detailed placer to legalize
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set tie_cells {high {sg13g2_tiehi L_HI} low {sg13g2_tielo L_LO}}
set spare_area 0.0
set spare_count 0
set group 0
foreach centre $centres {
  set prefix [format spare_%02d $group]
  set insts {}
  set tied {high {} low {}}
  foreach {kind master_name high low} $spare_contents {
    set inst [spare_inst ${prefix}_$kind $master_name]
    lappend insts $inst
    foreach pin $high {
      dict lappend tied high [$inst findITerm $pin]
    }
    foreach pin $low {
      dict lappend tied low [$inst findITerm $pin]
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect [dict get $group_clock $group]
    }
  }
  dict for {level pins} $tied {
    lassign [dict get $tie_cells $level] tie_master tie_pin
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set index [expr {$first / $spare_tie_fanout}]
      set tie [spare_inst ${prefix}_tie_${level}_$index $tie_master]
      set net [odb::dbNet_create $block ${prefix}_tie_${level}_${index}_net]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend insts $tie
    }
  }

  # Put a group that falls in a fence into the fence's own group, or the placer pushes it out
  lassign $centre centre_x centre_y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$centre_x >= [$box xMin] && $centre_x < [$box xMax] && $centre_y >= [$box yMin] && $centre_y < [$box yMax]} {
        set fence_group [lindex [$region getGroups] 0]
        foreach inst $insts {
          $fence_group addInst $inst
        }
        note_figure $spare_report "group $prefix in fence [$region getName]"
        break
      }
    }
  }

  # Hold the gates and ties once wired, and leave the flops to the tree builder
  foreach inst $insts {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }

  # Fill three rows from the centre outwards, about 30 um wide
  set offsets {0 1 -1}
  set fill {0 0 0}
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set slot 0
    for {set index 1} {$index < 3} {incr index} {
      if {[lindex $fill $index] < [lindex $fill $slot]} {
        set slot $index
      }
    }
    set x [expr {$centre_x - [microns 15.0] + [lindex $fill $slot]}]
    set y [expr {$centre_y + [lindex $offsets $slot] * $row_step}]
    lassign [row_place $x $y $width] x y
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lset fill $slot [expr {[lindex $fill $slot] + $width}]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    incr spare_count
  }
  incr group
}

# Report the groups, their clock gates and the planned reach to every register
note_figure $spare_report [format "spare groups %d, cells %d, area %.0f um2" [llength $centres] $spare_count $spare_area]
dict for {group net} $group_clock {
  note_figure $spare_report [format "flops of group spare_%02d on clock net %s" $group [$net getName]]
}
set distances {}
foreach register $registers {
  lappend distances [lindex [nearest_centre {*}$register $centres] 1]
}
set distances [lsort -real $distances]
note_figure $spare_report [format "registers %d, distance to the nearest group: max %.1f um, 99th percentile %.1f um (planned, before legalizing)" \
  [llength $distances] [expr {[lindex $distances end] / $dbu}] \
  [expr {[lindex $distances [expr {int(0.99 * ([llength $distances] - 1))}]] / $dbu}]]
close $spare_report
