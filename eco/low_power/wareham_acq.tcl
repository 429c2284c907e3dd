# Release 1.2 top settings

# Place the ports where release 1.1 placed them; the die follows the partition outline
set pin_source build/wareham_acq/pdn.def

# Bring every scan clock group to within 0.05 ns of the core's mean, and put a delay cell ahead of the
# front end's pin leaf. With release 1.1's 0.2 ns the front-end group was left 0.195 ns early, and its
# pin registers broke sign-off's scan_shift port skew limit (1.350 ns against 1.2 ns). The delay cell
# alone as the leaf broke the clock slew limit at the registers (186 ps against 150 ps).
set scan_clock_tolerance 0.05
set front_end_pin_delay_cell sg13g2_dlygate4sd1_1

# Delay the partitions' clock pins, since the top's own registers, deeper with the gated branches,
# arrive 0.15 to 0.35 ns after the partitions' in release 1.2 and the core skew measured flat came to
# 0.869 ns; channels 2 and 3, nearer the mux, get more
set partition_clock_delays {
  u_channel0 {sg13g2_buf_4}
  u_channel1 {sg13g2_buf_4}
  u_channel2 {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4}
  u_channel3 {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4}
}
