# Shared set-up for the layout stages

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

file mkdir $build_dir/reports

# Technology and cells
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Liberty by corner, standard cells and SRAMs, from the platform's copy of the kit's Liberty, which is
# the release that sign-off times with. The kit's own later release reads 10 to 17% more pin capacitance.
set liberty_dir $platform/lib
set cell_lib [dict create \
  slow $liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $liberty_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_lib_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set site CoreSite
set row_height 3.78
set site_width 0.48

# Cells that repair must not add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# SRAMs in use at either level
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Scan flop for each plain flop of the kit
array set scan_flop {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Lockup latch between scan domains, open while its clock is low, with its reset tied off
set lockup_latch_cell sg13g2_dllrq_1
set lockup_tie_cell sg13g2_tiehi
set lockup_tie_pin L_HI

source $flow_dir/$level.tcl

# Settings of a later release, which that release's own make run names
if {[info exists ::env(RELEASE_FLOW)]} {
  source [file join $::env(RELEASE_FLOW) $level.tcl]
}

# Top settings that a release adds to those of the release whose partition it keeps
if {$level eq "wareham_acq" && [info exists ::env(RELEASE_TOP_FLOW)] && $::env(RELEASE_TOP_FLOW) ne ""} {
  source [file join $::env(RELEASE_TOP_FLOW) wareham_acq.tcl]
}

# The SRAM views give their output load limit in farads, which reads as almost nothing in the
# library's picofarads, so repair gives up on every SRAM output. Read a copy with the limit in picofarads.
proc sram_liberty {path} {
  global build_dir
  set copy [file join $build_dir liberty [file tail $path]]
  file mkdir [file dirname $copy]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set fixed ""
  set start 0
  foreach {match value} [regexp -all -inline -indices {max_capacitance\s*:\s*"([0-9.eE+-]+)"} $text] {
    lassign $value first last
    set farads [string range $text $first $last]
    append fixed [string range $text $start [expr {$first - 1}]]
    append fixed [expr {$farads < 1e-9 ? [format %g [expr {$farads * 1e12}]] : $farads}]
    set start [expr {$last + 1}]
  }
  append fixed [string range $text $start end]
  set handle [open $copy.tmp w]
  puts -nonewline $handle $fixed
  close $handle
  file rename -force $copy.tmp $copy
  return $copy
}

proc read_views {{corners slow}} {
  global tech_lef cell_lef cell_lib sram_lib_suffix kit sram_masters block_views liberty_dir

  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  foreach lef [dict get $block_views lef] {
    read_lef $lef
  }

  # Name the corners only when there are several, so that one-corner sessions keep the default scene
  set corner_option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    read_liberty {*}$corner_option [dict get $cell_lib $corner]
    foreach master $sram_masters {
      read_liberty {*}$corner_option [sram_liberty $liberty_dir/${master}_[dict get $sram_lib_suffix $corner].lib]
    }
    foreach stem [dict get $block_views lib] {
      set lib ${stem}_$corner.lib
      if {[file exists $lib]} {
        read_liberty {*}$corner_option $lib
      } else {
        puts "Note: no timing view $lib yet, so paths through that block are not timed"
      }
    }
  }
}

# Stages from the clock tree on time the built tree, and the port budgets follow it
set tree_stages {tree cts global_route routed final}

proc read_timing_setup {{stage ""}} {
  global platform tree_stages
  set built [expr {$stage in $tree_stages || [string match eco_* $stage]}]
  if {$built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

proc load_stage {stage {corners slow}} {
  global build_dir
  read_views $corners
  read_db $build_dir/$stage.odb
  read_timing_setup $stage
}

# Extract the routed wires in the open extractor, the way sign-off does, and read each corner's
# parasitics. The router's own extraction reads long wires at about half the resistance.
proc read_signoff_parasitics {stem corners} {
  write_def $stem.def
  exec env DEF_FILE=$stem.def SPEF_STEM=$stem CORNERS=$corners \
    openroad -threads 4 -no_init -exit [file join $::flow_dir extract.tcl] > $stem.log 2>@ stderr
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner ${stem}_$corner.spef
    }
  } else {
    read_spef ${stem}_[lindex $corners 0].spef
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "Saved $build_dir/$stage.odb and .def"
}

# Source a tool hook from HOOK_DIR if there is one, at global level
proc run_hook {name} {
  if {![info exists ::env(HOOK_DIR)]} {
    return
  }
  set file [file join $::env(HOOK_DIR) $name.tcl]
  if {[file exists $file]} {
    puts "Hook $file"
    uplevel #0 [list source $file]
  }
}

# Print and keep one line of figures
proc note_figure {report text} {
  puts $text
  puts $report $text
}

# Driver instance of a net, NULL for a net fed from a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Walk up through the tree's buffers to the net that a gate or the port drives
proc clock_source_net {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [$driver getMaster]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[$master isSequential] || [llength $inputs] != 1 || [string match *lgcp* [$master getName]]} {
      return $net
    }
    set net [lindex $inputs 0]
  }
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Detach the SRAM clocks, so that the tree builder does not give them a branch of their own, and
# return each SRAM with the driver of its clock
proc detach_sram_clocks {} {
  global sram_masters
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set net [$clock_pin getNet]
    dict set detached [$inst getName] [list $inst [net_driver $net]]
    $clock_pin disconnect
    puts "Detached [$inst getName]/A_CLK from [$net getName]"
  }
  return $detached
}

# Hang each SRAM on the leaf that clocks most of its read registers, below its own clock gate or mux
proc hang_sram_clocks {detached report} {
  global leaf_fanout sram_leaf_driver
  dict for {name entry} $detached {
    lassign $entry inst gate
    set leaves {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set register [$load getInst]
        if {![$load isInputSignal] || ![[$register getMaster] isSequential]} {
          continue
        }
        dict incr leaves [[$register findITerm CLK] getNet]
      }
    }
    set chosen NULL
    foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
      if {[net_driver [clock_source_net $leaf]] ne $gate} {
        continue
      }
      if {[sink_count $leaf] < $leaf_fanout} {
        set chosen $leaf
        break
      }
    }
    # Read registers behind a clock gate of their own leave the SRAM to the nearest leaf of its own clock
    if {$chosen eq "NULL"} {
      set chosen [nearest_leaf $inst $gate]
    }
    if {$chosen eq "NULL"} {
      error "no leaf with room below the clock of $name"
    }
    [$inst findITerm A_CLK] connect $chosen

    # Strengthen the leaf driver for the SRAM clock pin, which weighs as much as several registers
    set driver [net_driver $chosen]
    set strong [[ord::get_db] findMaster $sram_leaf_driver]
    if {[$strong getWidth] > [[$driver getMaster] getWidth]} {
      $driver swapMaster $strong
    }
    note_figure $report "SRAM $name clocked from leaf [$chosen getName], [sink_count $chosen] sinks"
  }
}

# Leaf net with room nearest to an SRAM's clock pin, below the given gate or mux
proc nearest_leaf {inst gate} {
  global leaf_fanout
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set chosen NULL
  set best 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf* [$net getName]] || [sink_count $net] >= $leaf_fanout} {
      continue
    }
    if {[net_driver [clock_source_net $net]] ne $gate} {
      continue
    }
    set driver_box [[net_driver $net] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
    if {$chosen eq "NULL" || $distance < $best} {
      set chosen $net
      set best $distance
    }
  }
  return $chosen
}

# Take out a buffer that insert_buffer added, joining its loads back to its input
proc remove_inserted_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Walk a buffer tree from a net and return its cell count and widest fanout
proc buffer_tree {net} {
  set widest 0
  set cells 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set widest [expr {max($widest, [sink_count $net])}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
          incr cells
        }
      }
    }
  }
  return [list $cells $widest]
}

# Lift dont_touch from the port nets and return them, so that antenna repair may add diodes there
proc free_port_nets {} {
  set freed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend freed $net
    }
  }
  return $freed
}

proc hold_port_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# Sum the area of the standard cells, leaving out macros and blocks
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc insts_of_master {master_name {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# Make a placement blockage, full or partial (max_density in percent)
proc add_placement_blockage {x1 y1 x2 y2 {max_density 100}} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
  if {$max_density < 100} {
    $blockage setMaxDensity $max_density
  }
  return $blockage
}

# Put Metal1 to Metal5 on the cells' pin grid (0.48 um across, 0.42 um along the rows), which the kit's
# stock tracks miss
proc own_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Rebuild the supply pins with the shapes of one layer alone
proc keep_supply_pins_on {layer_name} {
  foreach net_name {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# Place every signal port where an earlier release's DEF placed it, so that the abstracts match
proc place_pins_as {def_file} {
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "no units in $def_file"
  }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "no PINS section in $def_file"
  }
  set placed 0
  foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {\n\s*- (\S+) \+ NET} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {[llength $shapes] != 6 || ![regexp {PLACED \( (-?\d+) (-?\d+) \) N\s*$} $entry -> x y]} {
      error "port $name in $def_file is not one shape placed north"
    }
    lassign $shapes -> layer x0 y0 x1 y1
    set center [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]]
    set size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
      $bpin setPlacementStatus PLACED
    }
    incr placed
  }
  set ports [llength [ports_matching *]]
  if {$placed != $ports} {
    error "$def_file places $placed ports, the design has $ports"
  }
  puts "Placed $placed ports as in $def_file"
}
