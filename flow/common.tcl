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
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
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

source $flow_dir/$level.tcl

proc read_views {} {
  global tech_lef cell_lef cell_lib kit sram_masters block_views

  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  foreach lef [dict get $block_views lef] {
    read_lef $lef
  }

  read_liberty $cell_lib
  foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
  foreach lib [dict get $block_views lib] {
    if {[file exists $lib]} {
      read_liberty $lib
    } else {
      puts "Note: no timing view $lib yet, so paths through that block are not timed"
    }
  }
}

proc read_timing_setup {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

proc load_stage {stage} {
  global build_dir
  read_views
  read_db $build_dir/$stage.odb
  read_timing_setup
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "Saved $build_dir/$stage.odb and .def"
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
