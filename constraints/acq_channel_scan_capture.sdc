# Channel partition, scan_capture

# Core clock from scan_clk
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The chains stop for the capture pulse, so the clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] acq_channel_common.sdc]
