# Channel partition, all modes

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
# Abstract views are written with skip_port_drivers set, because the driver
# would otherwise be counted into every arc of the view.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Every input and output is registered at the partition edge, so inside
# the partition a port path is a port buffer, up to about 100 um of wire
# and a flop setup (under 1.5 ns at the slow corner). The top side carries
# clock to output of its register and the wire across the band (up to
# about 600 um, with a repeater). Giving 55% of the period to the top and
# 45% to the partition leaves 3.9 ns inside at 115 MHz and 4.8 ns outside.
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks clk_core] period]
set outside_share [expr {0.55 * $core_period}]
set core [at_mean_arrival clk_core]
set data_inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$core -max $outside_share $data_inputs
set_input_delay {*}$core -min 0.0 $data_inputs
set_output_delay {*}$core -max $outside_share [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
