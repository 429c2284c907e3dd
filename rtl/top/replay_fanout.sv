// Replay fanout

module replay_fanout (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      sample,
  input  logic            valid,
  input  logic            start,
  output logic [3:0][3:0] channel_sample,
  output logic [3:0]      channel_valid,
  output logic [3:0]      channel_start
);

  logic [3:0] sample_stage;
  logic       valid_stage;
  logic       start_stage;

  // first stage, at the band centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_stage <= 4'd0;
      valid_stage <= 1'b0;
      start_stage <= 1'b0;
    end else begin
      sample_stage <= sample;
      valid_stage <= valid;
      start_stage <= start;
    end
  end

  // second stage, one copy beside each partition
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_sample[channel] <= 4'd0;
        channel_valid[channel] <= 1'b0;
        channel_start[channel] <= 1'b0;
      end else begin
        channel_sample[channel] <= sample_stage;
        channel_valid[channel] <= valid_stage;
        channel_start[channel] <= start_stage;
      end
    end
  end

endmodule
