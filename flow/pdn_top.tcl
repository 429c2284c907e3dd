# Top-level power grid

source [file join [file dirname [info script]] common.tcl]

load_stage scan_replace
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and TopMetal1 in the band and channels, TopMetal2 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset [expr {$tm1_strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing \
  -pitch $tm2_strap_pitch -offset [expr {$tm2_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Drop TopMetal2 onto the partitions' TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells $channel_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# Feed the top only at the TopMetal2 strap ends
keep_supply_pins_on TopMetal2
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
