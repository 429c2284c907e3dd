# Wareham-ACQ top, scan_shift

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift
# Test mode puts scan_clk on every register through the test muxes.
set_case_analysis 1 [get_ports test_mode]
# Every chain shifts, with the clock gates held open through their test pins.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the tester shifts.
set_case_analysis 0 [get_ports {clk_sys clk_uso clk_fe clk_trk hclk}]
# The tester holds every reset inactive while it shifts.
set_case_analysis 1 [get_ports {rst_n hresetn trk_rst_n}]

set constraints [file dirname [info script]]
source [file join $constraints wareham_acq_common.sdc]

# Scan ports and held functional ports, on scan_clk
# The tester holds the functional inputs still and ignores the functional
# outputs during shift. They take the same 40% budget as the chains so that
# no port is left untimed.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set held_inputs [delete_from_list [all_inputs] [get_ports {scan_clk clk_sys clk_uso clk_fe clk_trk hclk rst_n hresetn trk_rst_n test_mode scan_en}]]
set_input_delay {*}$tester -max 16.0 $held_inputs
set_input_delay {*}$tester -min 0.0 $held_inputs
set_output_delay {*}$tester -max 16.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
