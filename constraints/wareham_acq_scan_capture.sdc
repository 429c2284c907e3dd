# Wareham-ACQ top, scan_capture

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Capture
# Test mode puts scan_clk on every register through the test muxes, so the
# paths between the core, front-end, AHB and tracking domains are timed here
# as paths of one clock.
set_case_analysis 1 [get_ports test_mode]
# The chains stop for the capture pulse, so the flops take their functional
# data and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# The functional clocks are stopped while the tester captures.
set_case_analysis 0 [get_ports {clk_sys clk_uso clk_fe clk_trk hclk}]
# The tester holds every reset inactive. Test mode takes the pin resets past
# their synchronizers, so a reset pulse would reach the flops unsynchronized.
set_case_analysis 1 [get_ports {rst_n hresetn trk_rst_n}]

set constraints [file dirname [info script]]
source [file join $constraints wareham_acq_common.sdc]

# Scan ports and functional ports, on scan_clk
# The tester applies the functional inputs and strobes the outputs on
# scan_clk, with the same 40% budget as in scan_shift.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set held_inputs [delete_from_list [all_inputs] [get_ports {scan_clk clk_sys clk_uso clk_fe clk_trk hclk rst_n hresetn trk_rst_n test_mode scan_en}]]
set_input_delay {*}$tester -max 16.0 $held_inputs
set_input_delay {*}$tester -min 0.0 $held_inputs
set_output_delay {*}$tester -max 16.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
