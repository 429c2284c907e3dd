// Recorder bus stage

module recorder_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [128:0] d,
  output logic [128:0] q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
