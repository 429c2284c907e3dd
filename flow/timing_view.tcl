# Timing view of one corner

source [file join [file dirname [info script]] common.tcl]

# Load one corner alone, because with several the view takes the slow clock to output at every corner
set corner $::env(CORNER)
read_views [list $corner]
read_db $build_dir/final.odb

# Read the constraints without port drivers, which the view would otherwise count into every arc
set ::skip_port_drivers 1
read_timing_setup final

# Free the scan enable, so that the view holds the shift arcs as well as the functional ones
unset_case_analysis [get_ports scan_en]

# Time the view on the parasitics that sign-off extracts
read_signoff_parasitics $build_dir/reports/view_$corner $corner
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
