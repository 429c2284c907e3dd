# Wareham-ACQ top, func_lo

# Clocks
create_clock -name clk_sys -period 8.6957 [get_ports clk_sys]
create_clock -name clk_uso -period 16.292 [get_ports clk_uso]
create_clock -name clk_fe -period 61.095 [get_ports clk_fe]
create_clock -name clk_trk -period 10.0 [get_ports clk_trk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.261 [get_clocks clk_sys]
set_clock_uncertainty -setup 0.489 [get_clocks clk_uso]
set_clock_uncertainty -setup 1.833 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.3 [get_clocks clk_trk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test logic off
# Functional modes run with every test mux on its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside test.
set_case_analysis 0 [get_ports scan_clk]

# Core clock mux on clk_uso
# Closing the clk_sys gate leaves clk_uso as the only core clock, and
# clk_sys then clocks only its own enable synchronizer.
set_case_analysis 0 [get_pins -hierarchical *u_sys_gate/GATE]

set core_clock clk_uso
set constraints [file dirname [info script]]
source [file join $constraints wareham_acq_common.sdc]
source [file join $constraints wareham_acq_functional.sdc]
