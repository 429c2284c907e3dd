// Scan clock mux

module test_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  // The core clock passes two of these muxes. sg13g2_mux2_1 is used
  // because its rise and fall delays differ by 35 ps in the slow Liberty
  // (0.174 ns slew, 23.4 fF), against 50 ps for sg13g2_mux2_2.
  sg13g2_mux2_1 u_cell (
    .A0 (func_clk),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clk)
  );

endmodule
