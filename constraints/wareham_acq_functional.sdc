# Wareham-ACQ top, functional modes

source /opt/signoff/sdc.tcl

# Front end, south
# The samples come with the forwarded clk_fe and are timed at its pin, so
# these delays take no reference register.
set_input_delay -clock clk_fe -max 11.0 [get_ports {fe_i[*] fe_q[*]}]
set_input_delay -clock clk_fe -min 1.0 [get_ports {fe_i[*] fe_q[*]}]

# AHB-Lite, north
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$ahb -max 9.0 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 9.0 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# Handoff and recorder bus, west and east
set tracking [at_mean_arrival clk_trk]
set_input_delay {*}$tracking -max 4.0 [get_ports handoff_ready]
set_input_delay {*}$tracking -min 0.0 [get_ports handoff_ready]
set_output_delay {*}$tracking -max 4.0 [get_ports {handoff_data[*] handoff_valid}]
set_output_delay {*}$tracking -min 0.0 [get_ports {handoff_data[*] handoff_valid}]
set_input_delay {*}$tracking -max 5.5 [get_ports {recorder_in[*]}]
set_input_delay {*}$tracking -min 0.0 [get_ports {recorder_in[*]}]
set_output_delay {*}$tracking -max 5.5 [get_ports {recorder_out[*]}]
set_output_delay {*}$tracking -min 0.0 [get_ports {recorder_out[*]}]

# Scan ports outside test
# Shift data is read only while scan_en is high, which these modes hold low.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The chain outputs still show their last flops, which nobody reads outside
# test. They are timed on the core clock with 1 ns outside, and the chains
# of the other clocks fall under the crossing bounds below.
set chain_ends [at_mean_arrival $core_clock]
set_output_delay {*}$chain_ends -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$chain_ends -min 0.0 [get_ports {scan_out[*]}]

# Resets
# rst_n, hresetn and trk_rst_n assert asynchronously and release through a
# synchronizer in each clock. Bound them by the shortest core period.
set_max_delay 8.6957 -ignore_clock_latency -from [get_ports {rst_n hresetn trk_rst_n}]
# The synchronizers take the release in any cycle, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n hresetn trk_rst_n}]

# Clock domain crossings
# All clocks are asynchronous to each other. Every crossing passes a
# synchronizer, a Gray-coded pointer or a held word with a synchronized
# toggle, so each is bounded by the shortest core period (8.6957 ns), which
# keeps pointer skew and data settling inside one cycle of either side.
# clk_sys to the mux, front end, AHB and tracking sides
set_max_delay 8.6957 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks {clk_uso clk_fe hclk clk_trk}]
# clk_uso to the mux and, in func_lo, the other sides
set_max_delay 8.6957 -ignore_clock_latency -from [get_clocks clk_uso] -to [get_clocks {clk_sys clk_fe hclk clk_trk}]
# Front-end words, toggle and epoch into the core
set_max_delay 8.6957 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks {clk_sys clk_uso hclk clk_trk}]
# AHB requests, held data and soft resets into the core and front end
set_max_delay 8.6957 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_sys clk_uso clk_fe clk_trk}]
# Handoff read pointer and tracking reset state back to the core and AHB
set_max_delay 8.6957 -ignore_clock_latency -from [get_clocks clk_trk] -to [get_clocks {clk_sys clk_uso clk_fe hclk}]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks {clk_uso clk_fe hclk clk_trk}]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_uso] -to [get_clocks {clk_sys clk_fe hclk clk_trk}]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks {clk_sys clk_uso hclk clk_trk}]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_sys clk_uso clk_fe clk_trk}]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_trk] -to [get_clocks {clk_sys clk_uso clk_fe hclk}]
