// Front-end capture

module fe_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch_rst_n,
  input  logic        link_rst_n,
  input  logic        open,
  input  logic        clear,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic [1:0]  decimation,
  input  logic        capture_request,
  output logic        capture_ack,
  output logic [63:0] word,
  output logic        word_toggle,
  output logic [31:0] epoch
);

  logic [1:0]        i_pin;
  logic [1:0]        q_pin;
  logic              pin_valid;
  logic [1:0]        warmup;
  logic [1:0]        decimation_sync;
  logic [1:0]        decimation_prev;
  logic [4:0]        sum_limit;
  logic [6:0]        magnitude_limit;
  logic [4:0]        sum_count;
  logic signed [6:0] sum_i;
  logic signed [6:0] sum_q;
  logic signed [2:0] value_i;
  logic signed [2:0] value_q;
  logic signed [6:0] total_i;
  logic signed [6:0] total_q;
  logic [6:0]        abs_i;
  logic [6:0]        abs_q;
  logic              sum_end;
  logic [3:0]        sample;
  logic              sample_valid;
  logic [31:0]       edge_count;
  logic [31:0]       sum_epoch;
  logic              request_prev;
  logic              armed;
  logic              capturing;
  logic [3:0]        nibble_count;
  logic [10:0]       word_count;
  logic [59:0]       pack;
  logic              word_done;

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_pin <= 2'b00;
      q_pin <= 2'b00;
    end else begin
      i_pin <= fe_i;
      q_pin <= fe_q;
    end
  end

  // Hold the decimator for three edges after the release, so that the first
  // sum already uses the synchronized factor.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= 2'd0;
    end else if (!pin_valid) begin
      warmup <= warmup + 2'd1;
    end
  end

  assign pin_valid = (warmup == 2'd3);

  // bring the decimation setting across
  sync_2ff #(
    .WIDTH (2)
  ) u_decimation_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (decimation),
    .q     (decimation_sync)
  );

  // decode a component: sign in bit 1, magnitude 3 or 1 in bit 0
  always_comb begin
    value_i = i_pin[0] ? 3'sd3 : 3'sd1;
    if (i_pin[1]) begin
      value_i = -value_i;
    end
    value_q = q_pin[0] ? 3'sd3 : 3'sd1;
    if (q_pin[1]) begin
      value_q = -value_q;
    end
  end

  // integrate and dump
  assign sum_end = pin_valid && (sum_count == sum_limit);
  assign total_i = sum_i + 7'(value_i);
  assign total_q = sum_q + 7'(value_q);
  assign abs_i = total_i[6] ? 7'(-total_i) : total_i;
  assign abs_q = total_q[6] ? 7'(-total_q) : total_q;

  // A new factor is taken only at a sum boundary and only once the two
  // synchronizer samples agree, because a two-bit change may arrive skewed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimation_prev <= 2'd0;
      sum_limit <= 5'd1;
      magnitude_limit <= 7'd4;
      sum_count <= 5'd0;
      sum_i <= 7'sd0;
      sum_q <= 7'sd0;
      sample <= 4'd0;
      sample_valid <= 1'b0;
    end else begin
      decimation_prev <= decimation_sync;
      sample_valid <= sum_end;
      if (sum_end) begin
        sample <= {total_i[6], abs_i >= magnitude_limit, total_q[6], abs_q >= magnitude_limit};
        sum_i <= 7'sd0;
        sum_q <= 7'sd0;
        sum_count <= 5'd0;
      end else if (pin_valid) begin
        sum_i <= total_i;
        sum_q <= total_q;
        sum_count <= sum_count + 5'd1;
      end
      if (!pin_valid || (sum_end && (decimation_sync == decimation_prev))) begin
        case (decimation_sync)
          2'd1: begin
            sum_limit <= 5'd7;
            magnitude_limit <= 7'd16;
          end
          2'd2: begin
            sum_limit <= 5'd19;
            magnitude_limit <= 7'd40;
          end
          default: begin
            sum_limit <= 5'd1;
            magnitude_limit <= 7'd4;
          end
        endcase
      end
    end
  end

  // Count every clk_fe edge on the pin reset alone, so that a front-end
  // soft reset does not move the epoch away from the tracking time base.
  always_ff @(posedge clk or negedge epoch_rst_n) begin
    if (!epoch_rst_n) begin
      edge_count <= 32'd0;
    end else begin
      edge_count <= edge_count + 32'd1;
    end
  end

  // The pin register holds the sample of the previous edge, whose count is
  // still in the counter, so take the count with the first sample of a sum.
  always_ff @(posedge clk) begin
    if (pin_valid && (sum_count == 5'd0)) begin
      sum_epoch <= edge_count;
    end
  end

  // follow the capture request
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_request),
    .q     (capture_ack)
  );

  // start at the next sample after a rising request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_prev <= 1'b0;
      armed <= 1'b0;
      capturing <= 1'b0;
      nibble_count <= 4'd0;
      word_count <= 11'd0;
    end else begin
      request_prev <= capture_ack;
      if (!capture_ack || !open) begin
        armed <= 1'b0;
        capturing <= 1'b0;
      end else if (!request_prev && !capturing) begin
        armed <= 1'b1;
      end else if (sample_valid && armed) begin
        armed <= 1'b0;
        capturing <= 1'b1;
        nibble_count <= 4'd1;
        word_count <= 11'd0;
      end else if (sample_valid && capturing) begin
        nibble_count <= nibble_count + 4'd1;
        if (nibble_count == 4'd15) begin
          word_count <= word_count + 11'd1;
          if (word_count == 11'd2047) begin
            capturing <= 1'b0;
          end
        end
      end
    end
  end

  // pack sixteen samples, first one in the low nibble
  assign word_done = sample_valid && capturing && (nibble_count == 4'd15) && open;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      pack <= {sample, pack[59:4]};
    end
    if (word_done) begin
      word <= {sample, pack};
    end
    if (sample_valid && armed && capture_ack && open) begin
      epoch <= sum_epoch;
    end
  end

  // flip the toggle once the word is held
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      word_toggle <= 1'b0;
    end else if (clear) begin
      word_toggle <= 1'b0;
    end else if (word_done) begin
      word_toggle <= ~word_toggle;
    end
  end

endmodule
