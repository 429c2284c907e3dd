# Channel timing view for the top

source [file join [file dirname [info script]] common.tcl]

# Read the constraints without port drivers, which the view would otherwise count into every arc
read_views
read_db $build_dir/placed.odb
set ::skip_port_drivers 1
read_timing_setup

estimate_parasitics -placement
write_timing_model -library_name acq_channel_slow $build_dir/acq_channel_slow.lib
