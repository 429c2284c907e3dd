# Abstract, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]

load_stage final

# Abstract with the supply pins, its blockages grown from the shapes so that the signal pins
# stay open to the next level's router
write_abstract_lef -bloat_factor 10 $build_dir/$level.lef

# Netlist without fill cells
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build_dir/final.v

# Parasitics by the platform's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
