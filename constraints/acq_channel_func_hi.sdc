# Channel partition, func_hi

# Core clock from clk_sys
create_clock -name clk_core -period 8.6957 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Scan shift is off in functional modes
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] acq_channel_common.sdc]
