# Procedures of the profile span ECO

set ::touched_nets {}
set ::new_inst_names {}
set ::placed_by_query {}
set ::removed_fill {}
set ::leaf_buffers {}
set ::leaves_used {}
set ::stitched {}

# Nearest distance in microns at which a new flop may use an existing leaf
set ::leaf_reach 100.0
# Weight in microns of a bin's routed wire use, full use counting as this far away
set ::usage_weight 60.0
# Search radius in microns round a cell's target
set ::search_radius 60.0

# Instance of a netlist name, whose brackets the database keeps escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc mark_new {inst} {
  dict set ::new_inst_names [$inst getName] 1
}

proc is_new {inst} {
  return [dict exists $::new_inst_names [$inst getName]]
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# Net name of a register's output, as synthesis names it
proc patch_net_name {register} {
  regsub {\$.*$} $register {} base
  return [db_name $base]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "cannot connect [$inst getName]/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Net of a patch reference: a new net, a pin of a release or added cell, or a port
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
    }
    pin {
      set net [[[find_inst $first] findITerm $second] getNet]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "port $first not found"
      }
      set net [$bterm getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "reference $reference has no net"
  }
  return $net
}

# Loads of a net that are not antenna diodes, ports counted
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      incr count
    }
  }
  return $count
}

# Remove gates whose outputs no longer drive anything, from the given nets backwards
proc sweep_dead_gates {nets} {
  set removed {}
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[catch {$net getName}] || [live_loads $net] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::antenna_cell} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch] || [is_new $driver]} {
        continue
      }
      set live 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [live_loads [$iterm getNet]] > 0} {
          set live 1
        }
      }
      if {$live} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          touch [$iterm getNet]
          lappend pending [$iterm getNet]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Rows, and the spans that release cells, macros, blockages and fences take in each
proc build_site_map {} {
  set block [ord::get_db_block]
  set ::rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    lappend ::rows [list $y [$row getOrient] $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] \
      [$site getWidth] [$site getHeight]]
  }
  set ::rows [lsort -integer -index 0 $::rows]
  # Rows stop at macros, so one y can hold several rows: fill is kept by y
  set index 0
  foreach row $::rows {
    set ::occupied($index) {}
    set ::fills([lindex $row 0]) {}
    incr index
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
      lappend ::fills([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
      continue
    }
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] >= 100 || [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  for {set index 0} {$index < [llength $::rows]} {incr index} {
    set ::occupied($index) [lsort -integer -index 0 $::occupied($index)]
  }
}

proc occupy {x1 y1 x2 y2} {
  set index 0
  foreach row $::rows {
    lassign $row y orient row_x1 row_x2 site_width height
    if {$y < $y2 && $y + $height > $y1} {
      lappend ::occupied($index) [list $x1 $x2]
    }
    incr index
  }
}

# Free spans of a row between two x values, fill counted as free
proc free_spans {index low high} {
  lassign [lindex $::rows $index] y orient row_x1 row_x2
  set spans {}
  set start [expr {max($row_x1, $low)}]
  set limit [expr {min($row_x2, $high)}]
  foreach span $::occupied($index) {
    lassign $span x1 x2
    if {$x2 <= $start} {
      continue
    }
    if {$x1 >= $limit} {
      break
    }
    if {$x1 > $start} {
      lappend spans [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < $limit} {
    lappend spans [list $start $limit]
  }
  return $spans
}

# Fill cells in a row that a span would overlap, and how many it would cut
proc fills_under {y x1 x2} {
  set under {}
  set cut 0
  foreach fill $::fills($y) {
    lassign $fill f1 f2 name
    if {$f1 < $x2 && $f2 > $x1} {
      lappend under $name
      if {$f1 < $x1 || $f2 > $x2} {
        incr cut
      }
    }
  }
  return [list $under $cut]
}

proc bin_usage {x y} {
  set bin [ord::microns_to_dbu $::usage_bin]
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  if {[info exists ::routing_usage($key)]} {
    return $::routing_usage($key)
  }
  return 0.0
}

# Best free site for a cell near a target point: distance plus a cost of the routed wire use round
# it, so that cells go to the side of their cones with the most free routing
proc find_site {inst tx ty} {
  set width [[$inst getMaster] getWidth]
  set radius [ord::microns_to_dbu $::search_radius]
  set best {}
  set best_cost 1e30
  set index 0
  foreach row $::rows {
    lassign $row y orient row_x1 row_x2 site_width height
    if {abs($y + $height / 2 - $ty) > $radius} {
      incr index
      continue
    }
    foreach span [free_spans $index [expr {$tx - $radius}] [expr {$tx + $radius}]] {
      lassign $span s1 s2
      set first [expr {$row_x1 + (($s1 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$row_x1 + (($s2 - $width - $row_x1) / $site_width) * $site_width}]
      if {$last < $first} {
        continue
      }
      # Try the site nearest the target, and the edges of the fill cells round it
      set candidates [list [expr {max($first, min($last, $row_x1 + (($tx - $width / 2 - $row_x1) / $site_width) * $site_width))}]]
      foreach fill $::fills($y) {
        lassign $fill f1 f2
        foreach x [list $f1 [expr {$f2 - $width}]] {
          if {$x >= $first && $x <= $last && abs($x - $tx) < $radius} {
            lappend candidates $x
          }
        }
      }
      foreach x $candidates {
        lassign [fills_under $y $x [expr {$x + $width}]] under cut
        set distance [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}]
        set cost [expr {[ord::dbu_to_microns $distance] + $::usage_weight * [bin_usage $x $y] + 3.0 * $cut}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $x $under]
        }
      }
    }
    incr index
  }
  return $best
}

proc place_at_site {inst site} {
  lassign $site index x under
  lassign [lindex $::rows $index] y orient
  set block [ord::get_db_block]
  foreach name $under {
    odb::dbInst_destroy [$block findInst $name]
    lappend ::removed_fill $name
  }
  set kept {}
  foreach fill $::fills($y) {
    if {[lindex $fill 2] ni $under} {
      lappend kept $fill
    }
  }
  set ::fills($y) $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::occupied($index) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  set ::occupied($index) [lsort -integer -index 0 $::occupied($index)]
  dict set ::placed_by_query [$inst getName] [list $index $x [[$inst getMaster] getWidth]]
}

# Note where the new cells of an earlier stage stand on the site map
proc record_new_places {} {
  foreach inst [new_insts] {
    lassign [$inst getLocation] x y
    set index 0
    foreach row $::rows {
      lassign $row row_y orient row_x1 row_x2
      if {$row_y == $y && $x >= $row_x1 && $x < $row_x2} {
        dict set ::placed_by_query [$inst getName] [list $index $x [[$inst getMaster] getWidth]]
      }
      incr index
    }
  }
}

# New cells that repair moved or resized after the query placed them, taken off the site map
proc displaced_new_insts {} {
  set found {}
  foreach inst [new_insts] {
    set name [$inst getName]
    if {![dict exists $::placed_by_query $name]} {
      continue
    }
    lassign [dict get $::placed_by_query $name] index x width
    lassign [$inst getLocation] now_x now_y
    if {$now_x == $x && $now_y == [lindex [lindex $::rows $index] 0] && [[$inst getMaster] getWidth] == $width} {
      continue
    }
    set kept {}
    foreach span $::occupied($index) {
      if {$span ne [list $x [expr {$x + $width}]]} {
        lappend kept $span
      }
    }
    set ::occupied($index) $kept
    dict unset ::placed_by_query $name
    lappend found $inst
  }
  return $found
}

# Place cells in order, each at its best free site
proc place_new_cells {insts targets} {
  set count 0
  foreach inst $insts {
    lassign [dict get $targets [$inst getName]] tx ty
    set site [find_site $inst $tx $ty]
    if {$site eq ""} {
      error "no free site within $::search_radius um of [$inst getName]"
    }
    place_at_site $inst $site
    incr count
  }
  return $count
}

# New cells that still exist, since repair may take out a buffer that the patch brought
proc new_insts {} {
  set found {}
  foreach name [dict keys $::new_inst_names] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      dict unset ::new_inst_names $name
      dict unset ::placed_by_query $name
    } else {
      lappend found $inst
    }
  }
  return $found
}

# New cells that repair added and the query has not placed yet
proc unplaced_new_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::release_status [$inst getName]] || [dict exists $::placed_by_query [$inst getName]]} {
      continue
    }
    mark_new $inst
    lappend found $inst
  }
  return $found
}

# Place again the new cells that repair added, moved or resized, each at the free site nearest to where repair left it
proc place_repaired_cells {} {
  set insts [concat [displaced_new_insts] [unplaced_new_insts]]
  set targets {}
  foreach inst $insts {
    dict set targets [$inst getName] [inst_centre $inst]
  }
  return [place_new_cells $insts $targets]
}

proc place_targets_from_location {} {
  set targets {}
  foreach inst [unplaced_new_insts] {
    lassign [$inst getLocation] x y
    dict set targets [$inst getName] [list $x $y]
  }
  return $targets
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Target of each new cell: the mean place of the cells it connects to, found by relaxation with the
# release cells held, over nets of up to 16 pins, so that clock, reset and scan enable trees don't pull
proc place_targets {{held {}}} {
  set neighbours {}
  set fixed_x 0.0
  set fixed_y 0.0
  set fixed_count 0
  foreach inst [new_insts] {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16
          || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend list [$other getInst]
        }
      }
    }
    dict set neighbours [$inst getName] $list
    foreach other $list {
      if {![is_new $other]} {
        lassign [inst_centre $other] x y
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed_count
      }
    }
  }
  set start [list [expr {int($fixed_x / $fixed_count)}] [expr {int($fixed_y / $fixed_count)}]]
  set targets {}
  foreach inst [new_insts] {
    dict set targets [$inst getName] $start
  }
  set targets [dict merge $targets $held]
  for {set pass 0} {$pass < 40} {incr pass} {
    dict for {name list} $neighbours {
      if {[dict exists $held $name]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other $list {
        if {[is_new $other]} {
          lassign [dict get $targets [$other getName]] x y
        } else {
          lassign [inst_centre $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count} {
        dict set targets $name [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
  return $targets
}

# Hang a new flop on the nearest leaf with room below its neighbour's clock source, or on a new leaf
proc hang_on_leaf {register sibling report} {
  global leaf_fanout
  set block [ord::get_db_block]
  set source [clock_source_net [[$sibling findITerm CLK] getNet]]
  lassign [inst_centre $register] rx ry
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf* [$net getName]] || [clock_source_net $net] ne $source} {
      continue
    }
    lassign [inst_centre [net_driver $net]] x y
    lappend leaves [list $net [expr {abs($x - $rx) + abs($y - $ry)}]]
  }
  set leaves [lsort -integer -index 1 $leaves]
  foreach entry $leaves {
    lassign $entry net distance
    if {[ord::dbu_to_microns $distance] > $::leaf_reach} {
      break
    }
    if {[sink_count $net] < $leaf_fanout} {
      connect_pin $register CLK $net
      note_figure $report [format "%s on leaf %s, %d sinks now, %.1f um away" [$register getName] [$net getName] \
        [sink_count $net] [ord::dbu_to_microns $distance]]
      lappend ::leaves_used [$net getName]
      return $net
    }
  }

  # Add one leaf driver on the parent net of the nearest leaf whose parent has room
  foreach entry $leaves {
    set leaf_driver [net_driver [lindex $entry 0]]
    set parent [[lindex [input_iterms $leaf_driver] 0] getNet]
    if {[sink_count $parent] >= $leaf_fanout} {
      continue
    }
    set name eco_profile_span_clkbuf_leaf_[llength $::leaf_buffers]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    mark_new $buffer
    set net [odb::dbNet_create $block eco_profile_span_clknet_leaf_[llength $::leaf_buffers]]
    $net setSigType CLOCK
    connect_pin $buffer [[[lindex [input_iterms $buffer] 0] getMTerm] getName] $parent
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    place_new_cells [list $buffer] [dict create $name [list $rx $ry]]
    connect_pin $register CLK $net
    lappend ::leaf_buffers $name
    lappend ::leaves_used [$net getName]
    note_figure $report "[$register getName] on new leaf $name below [$parent getName]"
    return $net
  }
  error "no leaf and no parent net with room for [$register getName]"
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Chain element that a flop's output feeds, through scan buffers: a scan data pin, a lockup latch or a scan port
proc chain_successor {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list bterm $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($master eq $::lockup_latch_cell && $pin eq "D")} {
        return [list iterm $iterm]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

# Put a new scan flop into the chain right after the nearest chain flop of the given cells
proc stitch_after_neighbour {register pattern report} {
  lassign [inst_centre $register] rx ry
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {([is_new $inst] && [$inst getName] ni $::stitched) || ![string match $pattern [$inst getName]]
        || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no chain flop matches $pattern"
  }
  set successor [chain_successor [[$best findITerm Q] getNet]]
  if {$successor eq ""} {
    error "chain after [$best getName] not found"
  }
  lassign $successor kind object
  set previous [$object getNet]
  set output [[$register findITerm Q] getNet]
  if {$kind eq "bterm"} {
    $object disconnect
    $object connect $output
    set next [$object getName]
  } else {
    $object disconnect
    $object connect $output
    set next [[$object getInst] getName]/[[$object getMTerm] getName]
  }
  connect_pin $register SCD $previous
  touch $output
  lappend ::stitched [$register getName]
  note_figure $report "[$register getName] stitched after [$best getName], before $next"
}

proc changed_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach inst [new_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Repair slew, load, fanout, setup and hold with every other net and every release cell held
proc repair_changed {nets report} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    $net setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {![is_new $inst]} {
      $inst setDoNotTouch 1
    }
  }
  estimate_parasitics -placement
  note_figure $report [format "placement estimate before repair: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_timing -hold -hold_margin $::eco_hold_margin
  note_figure $report [format "placement estimate after repair: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}

# Take the wires off the changed nets and route them again
proc route_changed {report} {
  global build_dir max_signal_layer
  set nets [changed_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note_figure $report "nets rerouted: [llength $nets]"
  global_route -end_incremental
  connect_supplies
  set drc_file $build_dir/reports/eco_route_drc.rpt
  detailed_route -output_drc $drc_file -bottom_routing_layer Metal1 -top_routing_layer $max_signal_layer -verbose 1
  set violations [count_violations $drc_file]
  note_figure $report "router violations: $violations"
  if {$violations > 0} {
    error "the router left $violations violations, listed in $drc_file"
  }
}

proc count_violations {drc_file} {
  set violations 0
  if {[file exists $drc_file]} {
    set stream [open $drc_file]
    foreach line [split [read $stream] \n] {
      if {[string match violation* [string trim $line]]} {
        incr violations
      }
    }
    close $stream
  }
  return $violations
}

proc load_violations {} {
  with_output_to_variable overloaded {report_check_types -max_capacitance -max_slew -max_fanout -violators}
  return [llength [regexp -all -inline -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $overloaded]]
}

# Take up the lists of an earlier ECO stage
proc read_change_lists {} {
  global build_dir
  set block [ord::get_db_block]
  foreach name [read_list $build_dir/eco_added.txt] {
    mark_new [find_inst $name]
  }
  foreach name [read_list $build_dir/eco_changed_nets.txt] {
    dict set ::touched_nets $name 1
  }
  set ::removed_fill [read_list $build_dir/eco_removed_fill.txt]
  set ::leaf_buffers [read_list $build_dir/eco_leaf_buffers.txt]
  set ::release_status {}
  foreach inst [$block getInsts] {
    if {![is_new $inst]} {
      dict set ::release_status [$inst getName] [$inst getPlacementStatus]
    }
  }
  return [read_list $build_dir/eco_removed_gates.txt]
}

proc read_list {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

proc lock_release {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc restore_release {status dont_touch} {
  set block [ord::get_db_block]
  dict for {name placement} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && $placement eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  hold_port_nets $dont_touch
}

# Write the added, removed and leaf lists that the sign-off exceptions name
proc write_change_lists {removed_gates report} {
  global build_dir
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $::release_status [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  set nets {}
  foreach net [changed_nets] {
    lappend nets [$net getName]
  }
  foreach {file names} [list added $added removed_gates $removed_gates removed_fill $::removed_fill leaf_buffers $::leaf_buffers changed_nets $nets] {
    set handle [open $build_dir/eco_$file.txt w]
    puts -nonewline $handle [join [lsort $names] \n]
    puts $handle ""
    close $handle
  }
  set fill 0
  foreach name $added {
    if {[string match sg13g2_fill* [[[$block findInst $name] getMaster] getName]]} {
      incr fill
    }
  }
  note_figure $report "cells added [expr {[llength $added] - $fill}] and fill cells added $fill, cells removed [llength $removed_gates] (dead gates and diodes) and fill cells removed [llength $::removed_fill], leaf buffers added [llength $::leaf_buffers]"
  if {[llength $::leaves_used]} {
    note_figure $report "leaves used: [lsort -unique $::leaves_used]"
  }
}

# Report, for each changed register's cone, how far its cells went from their targets and what
# routed wire use they found there
proc report_cone_sides {targets report} {
  set groups {}
  foreach entry $::patch_cells {
    lassign $entry name master owner
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [dict exists $targets $name]} {
      dict lappend groups $owner [list $inst [dict get $targets $name]]
    }
  }
  dict for {owner members} $groups {
    set dx 0.0
    set dy 0.0
    set target_use 0.0
    set placed_use 0.0
    foreach member $members {
      lassign $member inst target
      lassign $target tx ty
      lassign [inst_centre $inst] x y
      set dx [expr {$dx + $x - $tx}]
      set dy [expr {$dy + $y - $ty}]
      set target_use [expr {$target_use + [bin_usage $tx $ty]}]
      set placed_use [expr {$placed_use + [bin_usage $x $y]}]
    }
    set count [llength $members]
    note_figure $report [format "cone of %s: %d cells, placed %+.1f um in x and %+.1f um in y from their targets on average, routed wire use %.2f there against %.2f at the targets" \
      $owner $count [ord::dbu_to_microns [expr {int($dx / $count)}]] [ord::dbu_to_microns [expr {int($dy / $count)}]] \
      [expr {$placed_use / $count}] [expr {$target_use / $count}]]
  }
}
