# Channel partition, scan_shift

# Core clock from scan_clk
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Every chain shifts, with the clock gates held open through their test pins
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] acq_channel_common.sdc]
