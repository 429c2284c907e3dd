// Recorder bus pipe

module recorder_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [128:0] recorder_in,
  output logic [128:0] recorder_out
);

  logic [128:0] west;

  // first stage at the west pins
  recorder_stage u_stage_west (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (recorder_in),
    .q     (west)
  );

  // second stage at the east pins
  recorder_stage u_stage_east (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (west),
    .q     (recorder_out)
  );

endmodule
