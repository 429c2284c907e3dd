// Model frequency word

module bias_model (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       request,
  input  logic [3:0][31:0] base_freq,
  input  logic [3:0][31:0] profile_start,
  input  logic [3:0][4:0]  profile_shift,
  input  logic [31:0]      epoch,
  output logic [3:0]       serving,
  output logic [3:0]       done,
  output logic [31:0]      model_freq,

  output logic             profile_request,
  output logic [5:0]       profile_addr,
  input  logic             profile_valid,
  input  logic [63:0]      profile_data
);

  typedef enum logic [2:0] {
    IDLE,
    SPLIT,
    CLAMP,
    FETCH,
    MULTIPLY,
    ADD_VALUE,
    ADD_BASE
  } state_t;

  state_t             state;
  logic [1:0]         channel;
  logic [31:0]        delta;
  logic [4:0]         shift_amount;
  logic [31:0]        shift_mask;
  logic [31:0]        segment;
  logic [23:0]        fraction;
  logic [4:0]         steps;
  logic signed [31:0] value;
  logic signed [31:0] slope;
  logic signed [31:0] product;
  logic [23:0]        multiplier;
  logic signed [32:0] partial;
  logic               multiply_enable;
  logic               multiply_clk;
  logic [31:0]        estimate;

  // profile segment and fraction
  assign shift_mask = ~(32'hFFFF_FFFF << shift_amount);

  // take the lowest waiting channel, then split, fetch and interpolate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= 2'd0;
      delta <= 32'd0;
      shift_amount <= 5'd0;
      segment <= 32'd0;
      fraction <= 24'd0;
      profile_addr <= 6'd0;
      value <= 32'sd0;
      slope <= 32'sd0;
      estimate <= 32'd0;
      model_freq <= 32'd0;
      done <= 4'd0;
    end else begin
      done <= 4'd0;
      case (state)
        // Skip the cycle of a done pulse, while the channel still requests.
        IDLE: begin
          for (int candidate = 3; candidate >= 0; candidate--) begin
            if (request[candidate] && (done == 4'd0)) begin
              channel <= 2'(candidate);
              delta <= epoch - profile_start[candidate];
              shift_amount <= (profile_shift[candidate] > 5'd24) ? 5'd24 : profile_shift[candidate];
              state <= SPLIT;
            end
          end
        end
        SPLIT: begin
          segment <= delta >> shift_amount;
          fraction <= delta[23:0] & shift_mask[23:0];
          state <= CLAMP;
        end
        CLAMP: begin
          if (segment > 32'd15) begin
            profile_addr <= {channel, 4'd15};
          end else begin
            profile_addr <= {channel, segment[3:0]};
          end
          state <= FETCH;
        end
        FETCH: begin
          if (profile_valid) begin
            value <= profile_data[31:0];
            slope <= profile_data[63:32];
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (steps == 5'd0) begin
            state <= ADD_VALUE;
          end
        end
        ADD_VALUE: begin
          estimate <= value + product;
          state <= ADD_BASE;
        end
        ADD_BASE: begin
          model_freq <= base_freq[channel] + estimate;
          done[channel] <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign profile_request = (state == FETCH);

  always_comb begin
    serving = 4'd0;
    serving[channel] = (state != IDLE);
  end

  // shift-add multiply
  // Stepping the slope times the fraction right by one bit a cycle for
  // exactly s cycles leaves (slope x f) >> s in the accumulator.
  assign multiply_enable = (state == CLAMP) || (state == MULTIPLY);
  assign partial = {product[31], product} + (multiplier[0] ? {slope[31], slope} : 33'sd0);

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 32'sd0;
      multiplier <= 24'd0;
      steps <= 5'd0;
    end else if (state == CLAMP) begin
      product <= 32'sd0;
      steps <= shift_amount;
      if (segment > 32'd15) begin
        multiplier <= shift_mask[23:0];
      end else begin
        multiplier <= fraction;
      end
    end else if (steps != 5'd0) begin
      product <= partial[32:1];
      multiplier <= {1'b0, multiplier[23:1]};
      steps <= steps - 5'd1;
    end
  end

endmodule
