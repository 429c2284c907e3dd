// Carrier NCO and wipe-off

module carrier_nco (
  input  logic              clk_core,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frequency_load,
  input  logic [31:0]       frequency_word,
  input  logic              first,
  input  logic              replaying,
  input  logic [3:0]        sample,
  output logic signed [4:0] wipe_i,
  output logic signed [4:0] wipe_q
);

  logic [31:0] frequency;
  logic [31:0] phase;
  logic [31:0] phase_base;
  logic [2:0] index;
  logic [3:0] sample_delayed;

  logic signed [4:0] cos_value;
  logic signed [4:0] sin_value;
  logic signed [4:0] i_value;
  logic signed [4:0] q_value;

  // Load the frequency word on the ungated clock
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (frequency_load) begin
      frequency <= frequency_word;
    end
  end

  // Accumulate the phase, from 0 at sample 0
  assign phase_base = first ? 32'd0 : phase;

  always_ff @(posedge clk) begin
    phase <= phase_base + frequency;
    index <= phase_base[31:29];
    sample_delayed <= sample;
  end

  // Look up the local carrier
  always_comb begin
    case (index)
      3'd0: begin
        cos_value = 5'sd2;
        sin_value = 5'sd1;
      end
      3'd1: begin
        cos_value = 5'sd1;
        sin_value = 5'sd2;
      end
      3'd2: begin
        cos_value = -5'sd1;
        sin_value = 5'sd2;
      end
      3'd3: begin
        cos_value = -5'sd2;
        sin_value = 5'sd1;
      end
      3'd4: begin
        cos_value = -5'sd2;
        sin_value = -5'sd1;
      end
      3'd5: begin
        cos_value = -5'sd1;
        sin_value = -5'sd2;
      end
      3'd6: begin
        cos_value = 5'sd1;
        sin_value = -5'sd2;
      end
      default: begin
        cos_value = 5'sd2;
        sin_value = -5'sd1;
      end
    endcase
  end

  // Decode the sample components
  assign i_value = sample_delayed[3] ? (sample_delayed[2] ? -5'sd3 : -5'sd1) : (sample_delayed[2] ? 5'sd3 : 5'sd1);
  assign q_value = sample_delayed[1] ? (sample_delayed[0] ? -5'sd3 : -5'sd1) : (sample_delayed[0] ? 5'sd3 : 5'sd1);

  // Wipe off the carrier
  always_ff @(posedge clk) begin
    wipe_i <= i_value * cos_value + q_value * sin_value;
    wipe_q <= q_value * cos_value - i_value * sin_value;
  end

  // Check the one-cycle accumulator
  assert property (@(posedge clk) disable iff (!rst_n) first |=> phase == $past(frequency));
  assert property (@(posedge clk) disable iff (!rst_n) replaying |=> phase == $past(phase) + $past(frequency));

endmodule
