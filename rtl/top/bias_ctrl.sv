// Bias search controller

module bias_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0][31:0] base_freq,
  input  logic [3:0][31:0] bias_step,
  input  logic [3:0][5:0]  bias_count,
  input  logic [3:0][31:0] threshold,
  input  logic [3:0][5:0]  prn,
  input  logic [3:0][31:0] profile_start,
  input  logic [3:0][4:0]  profile_shift,
  input  logic [31:0]      epoch,

  input  logic [3:0]       sweep_start,
  input  logic [3:0]       sweep_stop,
  input  logic [3:0]       reconfig,
  input  logic             pass_start,
  output logic             replay_hold,

  input  logic [3:0]       partition_peak_valid,
  input  logic [3:0][31:0] partition_peak_value,
  input  logic [3:0][4:0]  partition_peak_delay,
  input  logic [3:0][4:0]  partition_peak_bin,
  output logic [3:0]       bias_load,
  output logic [3:0][31:0] bias_freq,

  output logic [3:0]       running,
  output logic [3:0]       detected,
  output logic [3:0]       no_detection,
  output logic [3:0][5:0]  index,
  output logic [3:0][31:0] best_peak,
  output logic [3:0][15:0] best_info,
  output logic [3:0][31:0] model_freq,
  output logic [3:0]       sweep_done,
  output logic [3:0]       detection,
  output logic [3:0][63:0] detection_word,

  input  logic             window_request,
  input  logic             window_write,
  input  logic [6:0]       window_addr,
  input  logic [31:0]      window_wdata,
  output logic             window_done,
  output logic [31:0]      window_rdata
);

  logic [3:0]       peak_valid;
  logic [3:0][31:0] peak_value;
  logic [3:0][4:0]  peak_delay;
  logic [3:0][4:0]  peak_bin;
  logic [3:0]       load;
  logic [3:0][31:0] freq;
  logic [3:0]       model_request;
  logic [3:0]       model_serving;
  logic [3:0]       model_done;
  logic [31:0]      model_word;
  logic             profile_request;
  logic [5:0]       profile_addr;
  logic             profile_valid;
  logic [63:0]      profile_data;
  logic [63:0]      profile_rdata;

  logic             window_pending;
  logic             window_write_hold;
  logic [6:0]       window_addr_hold;
  logic [31:0]      window_wdata_hold;
  logic             sram_enable;
  logic             sram_write;
  logic [5:0]       sram_addr;
  logic [63:0]      sram_wdata;
  logic [63:0]      sram_wmask;
  logic             window_owner;
  logic             read_d1;
  logic             read_d2;
  logic             write_d1;
  logic             profile_idle;

  // one sweep unit and one set of port registers per channel
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    bias_port u_port (
      .clk                  (clk),
      .rst_n                (rst_n),
      .partition_peak_valid (partition_peak_valid[channel]),
      .partition_peak_value (partition_peak_value[channel]),
      .partition_peak_delay (partition_peak_delay[channel]),
      .partition_peak_bin   (partition_peak_bin[channel]),
      .peak_valid           (peak_valid[channel]),
      .peak_value           (peak_value[channel]),
      .peak_delay           (peak_delay[channel]),
      .peak_bin             (peak_bin[channel]),
      .load                 (load[channel]),
      .freq                 (freq[channel]),
      .bias_load            (bias_load[channel]),
      .bias_freq            (bias_freq[channel])
    );

    bias_channel #(
      .CHANNEL (2'(channel))
    ) u_sweep (
      .clk            (clk),
      .rst_n          (rst_n),
      .bias_step      (bias_step[channel]),
      .bias_count     (bias_count[channel]),
      .threshold      (threshold[channel]),
      .prn            (prn[channel]),
      .epoch          (epoch),
      .start          (sweep_start[channel]),
      .stop           (sweep_stop[channel]),
      .reconfig       (reconfig[channel]),
      .pass_start     (pass_start),
      .model_request  (model_request[channel]),
      .model_serving  (model_serving[channel]),
      .model_done     (model_done[channel]),
      .model_word     (model_word),
      .peak_valid     (peak_valid[channel]),
      .peak_value     (peak_value[channel]),
      .peak_delay     (peak_delay[channel]),
      .peak_bin       (peak_bin[channel]),
      .load           (load[channel]),
      .freq           (freq[channel]),
      .running        (running[channel]),
      .detected       (detected[channel]),
      .no_detection   (no_detection[channel]),
      .index          (index[channel]),
      .best_peak      (best_peak[channel]),
      .best_info      (best_info[channel]),
      .model_freq     (model_freq[channel]),
      .sweep_done     (sweep_done[channel]),
      .detection      (detection[channel]),
      .detection_word (detection_word[channel])
    );
  end

  // one interpolator serves the four channels in turn
  bias_model u_model (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (model_request),
    .base_freq       (base_freq),
    .profile_start   (profile_start),
    .profile_shift   (profile_shift),
    .epoch           (epoch),
    .serving         (model_serving),
    .done            (model_done),
    .model_freq      (model_word),
    .profile_request (profile_request),
    .profile_addr    (profile_addr),
    .profile_valid   (profile_valid),
    .profile_data    (profile_data)
  );

  // hold the first pass until every starting sweep has loaded bias 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_hold <= 1'b0;
    end else begin
      replay_hold <= |model_request;
    end
  end

  // keep a processor access until the profile is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
    end else if (window_request) begin
      window_pending <= 1'b1;
    end else if (profile_idle && !profile_request) begin
      window_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_request) begin
      window_write_hold <= window_write;
      window_addr_hold <= window_addr;
      window_wdata_hold <= window_wdata;
    end
  end

  // The interpolator goes first, one access at a time.
  assign profile_idle = !sram_enable && !read_d1 && !read_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= 6'd0;
      sram_wmask <= 64'd0;
      window_owner <= 1'b0;
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      write_d1 <= 1'b0;
    end else begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      read_d1 <= sram_enable && !sram_write;
      read_d2 <= read_d1;
      write_d1 <= sram_enable && sram_write;
      if (profile_idle) begin
        if (profile_request) begin
          sram_enable <= 1'b1;
          sram_addr <= profile_addr;
          window_owner <= 1'b0;
        end else if (window_pending) begin
          sram_enable <= 1'b1;
          sram_write <= window_write_hold;
          sram_addr <= window_addr_hold[6:1];
          sram_wmask <= window_addr_hold[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
          window_owner <= 1'b1;
        end
      end
    end
  end

  assign profile_valid = read_d2 && !window_owner;

  always_ff @(posedge clk) begin
    sram_wdata <= {window_wdata_hold, window_wdata_hold};
  end

  sram_64x64 u_profile (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .wmask  (sram_wmask),
    .rdata  (profile_rdata)
  );

  // register the read data
  always_ff @(posedge clk) begin
    profile_data <= profile_rdata;
  end

  // answer the processor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
    end else begin
      window_done <= window_owner && (write_d1 || read_d2);
    end
  end

  always_ff @(posedge clk) begin
    if (window_owner && read_d2) begin
      window_rdata <= window_addr_hold[0] ? profile_data[63:32] : profile_data[31:0];
    end
  end

endmodule
