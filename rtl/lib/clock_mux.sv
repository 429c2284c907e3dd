// Glitch-free core clock mux

module clock_mux (
  input  logic clk_sys,
  input  logic clk_uso,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic select,
  output logic clk_core,
  output logic uso_active
);

  timeunit 1ps;
  timeprecision 1ps;

  logic sys_clock;
  logic uso_clock;
  logic sys_request;
  logic uso_request;
  logic sys_enable;
  logic uso_enable;
  logic sys_gated;
  logic uso_gated;
  logic combined_n;
  logic combined;

  // scan clock ahead of each source
  test_clock_mux u_sys_test (
    .func_clk  (clk_sys),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (sys_clock)
  );

  test_clock_mux u_uso_test (
    .func_clk  (clk_uso),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (uso_clock)
  );

  // interlock the requests
  assign sys_request = ~select & ~uso_enable;
  assign uso_request = select & ~sys_enable;

  // enable synchronizers
  // Both enables reset to 0, so each gate closes at the end of its own
  // high phase when rst_n falls and clk_core rests low during reset.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sys_sync (
    .clk   (sys_clock),
    .rst_n (rst_n),
    .d     (sys_request),
    .q     (sys_enable)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_uso_sync (
    .clk   (uso_clock),
    .rst_n (rst_n),
    .d     (uso_request),
    .q     (uso_enable)
  );

  assign uso_active = uso_enable;

  // gate each source while it is low
  sg13g2_lgcp_1 u_sys_gate (
    .CLK  (sys_clock),
    .GATE (sys_enable),
    .GCLK (sys_gated)
  );

  sg13g2_lgcp_1 u_uso_gate (
    .CLK  (uso_clock),
    .GATE (uso_enable),
    .GCLK (uso_gated)
  );

  // combine the gated sources
  // Two sg13g2_nor2_2 in series combine the sources, so each phase passes one
  // rising and one falling A to Y arc of the same cell and their 67 ps
  // difference cancels (slow Liberty at 0.174 ns slew and 23.4 fF: 228.2 ps
  // rise, 160.8 ps fall). A single sg13g2_or2_1 (266.2 ps rise, 310.0 ps
  // fall) would take 44 ps of the 48 ps margin from the low phase, and
  // sg13g2_or2_2 would take 75 ps.
  sg13g2_nor2_2 u_combine (
    .A (sys_gated),
    .B (uso_gated),
    .Y (combined_n)
  );

  sg13g2_nor2_2 u_restore (
    .A (combined_n),
    .B (1'b0),
    .Y (combined)
  );

  // scan clock at the output
  test_clock_mux u_core_test (
    .func_clk  (combined),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk_core)
  );

  // minimum phase at the output
  // The check skips the phase that follows reset or test mode, because the
  // test mux may cut it short by design when test_mode falls. Its state is
  // kept by a function called only from the assertion, so synthesis drops it.
  time phase_start;
  bit phase_armed;

  function automatic bit phase_long_enough(input bit running, input realtime now);
    bit long_enough;
    long_enough = !running || !phase_armed || now - phase_start >= 4.3ns;
    phase_armed = running && phase_start != 0;
    phase_start = running ? time'(now) : 0;
    return long_enough;
  endfunction

  always @(clk_core) begin
    min_phase : assert (phase_long_enough(rst_n === 1'b1 && test_mode === 1'b0, $realtime))
      else $error("clk_core phase under 4.3 ns");
  end

endmodule
