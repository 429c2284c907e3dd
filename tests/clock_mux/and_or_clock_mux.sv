// Plain AND-OR clock mux

module and_or_clock_mux (
  input  logic clk_sys,
  input  logic clk_uso,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic select,
  output logic clk_core,
  output logic uso_active
);

  logic combined;

  // switch at once on select
  assign combined = (clk_sys & ~select) | (clk_uso & select);
  assign clk_core = test_mode ? scan_clk : combined;

  // report the select after reset
  assign uso_active = rst_n & select;

endmodule
