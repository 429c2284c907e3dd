// Bias loop registers beside a partition

module bias_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        partition_peak_valid,
  input  logic [31:0] partition_peak_value,
  input  logic [4:0]  partition_peak_delay,
  input  logic [4:0]  partition_peak_bin,
  output logic        peak_valid,
  output logic [31:0] peak_value,
  output logic [4:0]  peak_delay,
  output logic [4:0]  peak_bin,

  input  logic        load,
  input  logic [31:0] freq,
  output logic        bias_load,
  output logic [31:0] bias_freq
);

  // capture the peak
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= partition_peak_valid;
    end
  end

  always_ff @(posedge clk) begin
    peak_value <= partition_peak_value;
    peak_delay <= partition_peak_delay;
    peak_bin <= partition_peak_bin;
  end

  // drive the partition bias pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bias_load <= 1'b0;
      bias_freq <= 32'd0;
    end else begin
      bias_load <= load;
      bias_freq <= freq;
    end
  end

endmodule
