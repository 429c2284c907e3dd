# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

# Legalize now, because the buffers that timing-driven placement adds stay where they were made,
# a few of them over an SRAM
detailed_placement

save_stage global_place
