// Code delay line

module code_delay #(
  parameter int NUM_DELAYS = acq_pkg::NUM_DELAYS
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic [1:0]              symbol,
  output logic [2*NUM_DELAYS-1:0] taps
);

  logic [1:0] line [1:NUM_DELAYS-1];

  // Clear the line at the pass start, so a delay sees symbol 0 before its first sample
  always_ff @(posedge clk) begin
    for (int d = 1; d < NUM_DELAYS; d++) begin
      if (clear) begin
        line[d] <= 2'b00;
      end else if (d == 1) begin
        line[d] <= symbol;
      end else begin
        line[d] <= line[d-1];
      end
    end
  end

  always_comb begin
    taps[1:0] = symbol;
    for (int d = 1; d < NUM_DELAYS; d++) begin
      taps[2*d +: 2] = line[d];
    end
  end

endmodule
