// Code phase NCO

module code_nco (
  input  logic        clk,
  input  logic        first,
  input  logic [31:0] rate,
  output logic        step
);

  logic [31:0] phase;
  logic [31:0] phase_base;

  assign phase_base = first ? 32'd0 : phase;

  // Step the generator on the carry, one cycle later
  always_ff @(posedge clk) begin
    {step, phase} <= {1'b0, phase_base} + {1'b0, rate};
  end

endmodule
