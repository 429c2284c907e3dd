// Bias sweep of one channel

module bias_channel #(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] bias_step,
  input  logic [5:0]  bias_count,
  input  logic [31:0] threshold,
  input  logic [5:0]  prn,
  input  logic [31:0] epoch,

  input  logic        start,
  input  logic        stop,
  input  logic        reconfig,
  input  logic        pass_start,

  output logic        model_request,
  input  logic        model_serving,
  input  logic        model_done,
  input  logic [31:0] model_word,

  input  logic        peak_valid,
  input  logic [31:0] peak_value,
  input  logic [4:0]  peak_delay,
  input  logic [4:0]  peak_bin,
  output logic        load,
  output logic [31:0] freq,

  output logic        running,
  output logic        detected,
  output logic        no_detection,
  output logic [5:0]  index,
  output logic [31:0] best_peak,
  output logic [15:0] best_info,
  output logic [31:0] model_freq,
  output logic        sweep_done,
  output logic        detection,
  output logic [63:0] detection_word
);

  logic        restart;
  logic        stale;
  logic        model_ready;
  logic [31:0] plus_word;
  logic [31:0] minus_word;
  logic [31:0] next_word;
  logic [6:0]  count_limit;
  logic        more;
  logic        issue;
  logic        armed;
  logic        owned;
  logic        decide;
  logic        hit;

  // A start, or a reconfiguration of a running sweep, begins at bias 0.
  assign restart = start || (reconfig && running);

  // ask for the model word
  // A restart while the shared unit already works for this channel makes
  // that answer stale, so it is dropped and asked for again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_request <= 1'b0;
      stale <= 1'b0;
    end else if (restart) begin
      model_request <= 1'b1;
      stale <= model_serving;
    end else if (stop) begin
      model_request <= 1'b0;
      stale <= 1'b0;
    end else if (model_done) begin
      model_request <= stale;
      stale <= 1'b0;
    end
  end

  assign model_ready = model_done && model_request && !stale && !restart && !stop;

  // prepare the next bias word during the pass
  assign count_limit = (bias_count == 6'd0) ? 7'd1 : {1'b0, bias_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= 32'd0;
      more <= 1'b0;
    end else begin
      next_word <= index[0] ? (minus_word - bias_step) : (plus_word + bias_step);
      more <= ({1'b0, index} + 7'd1) < count_limit;
    end
  end

  // decision on each owned peak: a compare and a mux
  assign decide = peak_valid && owned && running && !model_request;
  assign hit = peak_value >= threshold;
  assign issue = model_ready || (decide && !hit && more && !restart && !stop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      freq <= 32'd0;
      plus_word <= 32'd0;
      minus_word <= 32'd0;
      model_freq <= 32'd0;
      index <= 6'd0;
      running <= 1'b0;
      detected <= 1'b0;
      no_detection <= 1'b0;
      best_peak <= 32'd0;
      best_info <= 16'd0;
      sweep_done <= 1'b0;
      detection <= 1'b0;
    end else begin
      load <= issue;
      sweep_done <= 1'b0;
      detection <= 1'b0;
      if (restart) begin
        running <= 1'b1;
        detected <= 1'b0;
        no_detection <= 1'b0;
        best_peak <= 32'd0;
        best_info <= 16'd0;
        index <= 6'd0;
      end else if (stop) begin
        if (running) begin
          sweep_done <= 1'b1;
        end
        running <= 1'b0;
      end else if (model_ready) begin
        freq <= model_word;
        plus_word <= model_word;
        minus_word <= model_word;
        model_freq <= model_word;
        index <= 6'd0;
      end else if (decide) begin
        if (hit) begin
          running <= 1'b0;
          detected <= 1'b1;
          detection <= 1'b1;
          sweep_done <= 1'b1;
        end else begin
          if (peak_value > best_peak) begin
            best_peak <= peak_value;
            best_info <= {index, peak_delay, peak_bin};
          end
          if (more) begin
            freq <= next_word;
            index <= index + 6'd1;
            if (index[0]) begin
              minus_word <= next_word;
            end else begin
              plus_word <= next_word;
            end
          end else begin
            running <= 1'b0;
            no_detection <= 1'b1;
            sweep_done <= 1'b1;
          end
        end
      end
    end
  end

  // The handoff word is held from the decision until the next detection.
  always_ff @(posedge clk) begin
    if (decide && hit && !restart && !stop) begin
      detection_word <= {prn, CHANNEL, peak_delay, peak_bin, index, 8'd0, epoch};
    end
  end

  // Mirror the partition arming rule, so that the peak of a pass that began
  // before the latest start, stop or load is never taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      owned <= 1'b0;
    end else if (restart || stop) begin
      armed <= 1'b0;
      owned <= 1'b0;
    end else if (issue) begin
      armed <= 1'b1;
      owned <= 1'b0;
    end else if (pass_start) begin
      owned <= armed;
      armed <= 1'b0;
    end else if (decide) begin
      owned <= 1'b0;
    end
  end

endmodule
