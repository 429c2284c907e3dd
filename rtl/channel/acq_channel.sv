// Search channel partition

module acq_channel #(
  parameter int NUM_DELAYS = acq_pkg::NUM_DELAYS
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [3:0]  replay_sample,
  input  logic        replay_valid,
  input  logic        replay_start,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,
  input  logic [31:0] bias_freq,
  input  logic        bias_load,
  output logic        peak_valid,
  output logic [31:0] peak_value,
  output logic [4:0]  peak_delay,
  output logic [4:0]  peak_bin,
  output logic        channel_busy,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en
);

  // Port registers
  logic [3:0] sample_q;
  logic replay_valid_q;
  logic replay_start_q;
  logic cfg_write_q;
  logic [3:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [31:0] bias_freq_q;
  logic bias_load_q;

  // Gated clocks
  logic correlator_enable;
  logic fft_enable;
  logic grid_enable;
  logic clk_correlator;
  logic clk_fft;
  logic clk_grid;

  // Control
  logic [1:0] code_mode;
  logic [31:0] code_rate;
  logic [14:0] start_chip;
  logic [26:0] start_state_a;
  logic [13:0] start_state_b;
  logic [26:0] zero_state_a;
  logic [13:0] zero_state_b;
  logic pass_first;
  logic replaying;
  logic delay_clear;
  logic segment_start;
  logic segment_end;
  logic [6:0] segment;
  logic fft_start;
  logic fft_buffer;
  logic grid_start;
  logic [1:0] grid_block;
  logic pass_done;
  logic clear;
  logic host_read;
  logic [8:0] host_word;

  // Data path
  logic signed [4:0] wipe_i;
  logic signed [4:0] wipe_q;
  logic code_step;
  logic [1:0] code_symbol;
  logic [2*NUM_DELAYS-1:0] taps;
  logic signed [12:0] dump_i0;
  logic signed [12:0] dump_q0;
  logic signed [12:0] dump_i1;
  logic signed [12:0] dump_q1;
  logic fft_first;
  logic signed [12:0] fft_in_real;
  logic signed [12:0] fft_in_imag;
  logic signed [17:0] fft_out_real;
  logic signed [17:0] fft_out_imag;

  // Buffers
  logic [1:0] buffer_enable;
  logic [1:0] buffer_write;
  logic [8:0] buffer_addr0;
  logic [8:0] buffer_addr1;
  logic [63:0] buffer_wdata;
  logic [63:0] buffer_rdata0;
  logic [63:0] buffer_rdata1;
  logic grid_sram_enable;
  logic grid_sram_write;
  logic [8:0] grid_sram_addr;
  logic [63:0] grid_sram_wdata;
  logic [63:0] grid_sram_rdata;
  logic [63:0] grid_word;

  // Register every input at the partition edge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      replay_valid_q <= 1'b0;
      replay_start_q <= 1'b0;
      cfg_write_q <= 1'b0;
      bias_load_q <= 1'b0;
    end else begin
      replay_valid_q <= replay_valid;
      replay_start_q <= replay_start;
      cfg_write_q <= cfg_write;
      bias_load_q <= bias_load;
    end
  end

  always_ff @(posedge clk_core) begin
    sample_q <= replay_sample;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    bias_freq_q <= bias_freq;
  end

  // Tie off scan outputs, the layout stitches the chains
  assign scan_out = 4'b0000;

  channel_ctrl #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .replay_start      (replay_start_q),
    .replay_valid      (replay_valid_q),
    .cfg_write         (cfg_write_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_wdata         (cfg_wdata_q),
    .bias_load         (bias_load_q),
    .grid_word         (grid_word),
    .code_mode         (code_mode),
    .code_rate         (code_rate),
    .start_chip        (start_chip),
    .start_state_a     (start_state_a),
    .start_state_b     (start_state_b),
    .zero_state_a      (zero_state_a),
    .zero_state_b      (zero_state_b),
    .pass_first        (pass_first),
    .replaying         (replaying),
    .delay_clear       (delay_clear),
    .segment_start     (segment_start),
    .segment_end       (segment_end),
    .segment           (segment),
    .fft_start         (fft_start),
    .fft_buffer        (fft_buffer),
    .grid_start        (grid_start),
    .grid_block        (grid_block),
    .pass_done         (pass_done),
    .clear             (clear),
    .host_read         (host_read),
    .host_word         (host_word),
    .correlator_enable (correlator_enable),
    .fft_enable        (fft_enable),
    .grid_enable       (grid_enable),
    .channel_busy      (channel_busy),
    .peak_valid        (peak_valid),
    .cfg_rdata         (cfg_rdata),
    .cfg_rvalid        (cfg_rvalid)
  );

  // Gate the correlator, FFT and grid clocks
  clock_gate u_gate_correlator (
    .clk         (clk_core),
    .enable      (correlator_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_correlator)
  );

  clock_gate u_gate_fft (
    .clk         (clk_core),
    .enable      (fft_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_fft)
  );

  clock_gate u_gate_grid (
    .clk         (clk_core),
    .enable      (grid_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_grid)
  );

  // Wipe off the carrier and generate the code
  carrier_nco u_carrier_nco (
    .clk_core       (clk_core),
    .clk            (clk_correlator),
    .rst_n          (rst_core_n),
    .frequency_load (bias_load_q),
    .frequency_word (bias_freq_q),
    .first          (pass_first),
    .replaying      (replaying),
    .sample         (sample_q),
    .wipe_i         (wipe_i),
    .wipe_q         (wipe_q)
  );

  code_nco u_code_nco (
    .clk   (clk_correlator),
    .first (pass_first),
    .rate  (code_rate),
    .step  (code_step)
  );

  code_gen u_code_gen (
    .clk           (clk_correlator),
    .load          (pass_first),
    .step          (code_step),
    .mode          (code_mode),
    .start_chip    (start_chip),
    .start_state_a (start_state_a),
    .start_state_b (start_state_b),
    .zero_state_a  (zero_state_a),
    .zero_state_b  (zero_state_b),
    .symbol        (code_symbol)
  );

  code_delay #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_code_delay (
    .clk    (clk_correlator),
    .clear  (delay_clear),
    .symbol (code_symbol),
    .taps   (taps)
  );

  correlator_bank #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_correlator_bank (
    .clk           (clk_correlator),
    .segment_start (segment_start),
    .segment_end   (segment_end),
    .wipe_i        (wipe_i),
    .wipe_q        (wipe_q),
    .taps          (taps),
    .dump_i0       (dump_i0),
    .dump_q0       (dump_q0),
    .dump_i1       (dump_i1),
    .dump_q1       (dump_q1)
  );

  // Buffer the dumps and transform each block
  pingpong_ctrl #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_pingpong_ctrl (
    .clk           (clk_fft),
    .rst_n         (rst_core_n),
    .clear         (clear),
    .segment_end   (segment_end),
    .segment       (segment),
    .dump_i0       (dump_i0),
    .dump_q0       (dump_q0),
    .dump_i1       (dump_i1),
    .dump_q1       (dump_q1),
    .fft_start     (fft_start),
    .fft_buffer    (fft_buffer),
    .buffer_enable (buffer_enable),
    .buffer_write  (buffer_write),
    .buffer_addr0  (buffer_addr0),
    .buffer_addr1  (buffer_addr1),
    .buffer_wdata  (buffer_wdata),
    .buffer_rdata0 (buffer_rdata0),
    .buffer_rdata1 (buffer_rdata1),
    .fft_first     (fft_first),
    .fft_real      (fft_in_real),
    .fft_imag      (fft_in_imag)
  );

  sram_512x64 u_pingpong0 (
    .clk    (clk_fft),
    .enable (buffer_enable[0]),
    .write  (buffer_write[0]),
    .addr   (buffer_addr0),
    .wdata  (buffer_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (buffer_rdata0)
  );

  sram_512x64 u_pingpong1 (
    .clk    (clk_fft),
    .enable (buffer_enable[1]),
    .write  (buffer_write[1]),
    .addr   (buffer_addr1),
    .wdata  (buffer_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (buffer_rdata1)
  );

  fft32 u_fft32 (
    .clk      (clk_fft),
    .in_first (fft_first),
    .in_real  (fft_in_real),
    .in_imag  (fft_in_imag),
    .out_real (fft_out_real),
    .out_imag (fft_out_imag)
  );

  // Accumulate the grid
  grid_accum #(
    .NUM_DELAYS (NUM_DELAYS)
  ) u_grid_accum (
    .clk         (clk_grid),
    .rst_n       (rst_core_n),
    .clear       (clear),
    .grid_start  (grid_start),
    .grid_block  (grid_block),
    .pass_done   (pass_done),
    .fft_real    (fft_out_real),
    .fft_imag    (fft_out_imag),
    .host_read   (host_read),
    .host_word   (host_word),
    .grid_enable (grid_sram_enable),
    .grid_write  (grid_sram_write),
    .grid_addr   (grid_sram_addr),
    .grid_wdata  (grid_sram_wdata),
    .grid_rdata  (grid_sram_rdata),
    .grid_word   (grid_word),
    .peak_value  (peak_value),
    .peak_delay  (peak_delay),
    .peak_bin    (peak_bin)
  );

  sram_512x64 u_grid (
    .clk    (clk_grid),
    .enable (grid_sram_enable),
    .write  (grid_sram_write),
    .addr   (grid_sram_addr),
    .wdata  (grid_sram_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (grid_sram_rdata)
  );

  // Check the bias loop. A bias_load at G+4, after peak_valid rises at G, must
  // reach its first phase accumulate (pass_first sampled at G+6) by edge G+7.
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    ($past(peak_valid, 6) && !$past(peak_valid, 7) && $past(bias_load, 3) && !$past(pass_first, 2)
     && !$past(pass_first, 1)) |-> pass_first);

endmodule
