// Wareham-ACQ top level

module wareham_acq (
  input  logic         clk_sys,
  input  logic         clk_uso,
  input  logic         clk_fe,
  input  logic         clk_trk,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         trk_rst_n,

  input  logic [1:0]   fe_i,
  input  logic [1:0]   fe_q,

  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  output logic [63:0]  handoff_data,
  output logic         handoff_valid,
  input  logic         handoff_ready,

  input  logic [128:0] recorder_in,
  output logic [128:0] recorder_out,

  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic             clk_core;
  logic             fe_clk;
  logic             trk_clk;
  logic             ahb_clk;
  logic             uso_active;
  logic             clock_select;

  logic             core_soft_reset;
  logic             fe_soft_reset;
  logic             core_rst_n;
  logic             fe_rst_n;
  logic             epoch_rst_n;
  logic             ahb_rst_n;
  logic             trk_domain_rst_n;

  logic             capture_fe_link_rst_n;
  logic             capture_fe_clear;
  logic             capture_fe_open;
  logic             capture_fe_closed;
  logic             capture_core_link_rst_n;
  logic             capture_core_in_reset;
  logic             capture_core_clear;
  logic             capture_core_open;
  logic             capture_core_closed;

  logic             access_ahb_link_rst_n;
  logic             access_ahb_core_in_reset;
  logic             access_ahb_clear;
  logic             access_ahb_open;
  logic             access_ahb_closed;
  logic             access_core_link_rst_n;
  logic             access_core_clear;
  logic             access_core_open;
  logic             access_core_closed;

  logic             handoff_core_link_rst_n;
  logic             handoff_core_clear;
  logic             handoff_core_open;
  logic             handoff_core_closed;
  logic             handoff_trk_link_rst_n;
  logic             handoff_trk_clear;
  logic             handoff_trk_open;
  logic             handoff_trk_closed;

  logic [1:0]       decimation;
  logic             capture_request;
  logic             capture_ack;
  logic [63:0]      fe_word;
  logic             word_toggle;
  logic [31:0]      fe_epoch;

  logic             command_valid;
  logic [2:0]       command;
  logic             command_accepted;
  logic             command_refused;
  logic             capture_done;
  logic             capture_abort;
  logic             capturing;
  logic             snapshot_valid;
  logic             replaying;
  logic             aborted;
  logic [31:0]      epoch;
  logic             replay_hold;
  logic [3:0]       replay_sample;
  logic             replay_valid;
  logic             replay_start;
  logic             snapshot_request;
  logic             snapshot_write;
  logic [11:0]      snapshot_addr;
  logic             snapshot_done;
  logic             snapshot_error;
  logic [31:0]      snapshot_rdata;
  logic [31:0]      window_wdata;

  logic [3:0][3:0]  channel_sample;
  logic [3:0]       channel_valid;
  logic [3:0]       channel_start;

  logic             request_toggle;
  logic [13:0]      request_addr;
  logic             request_write;
  logic [31:0]      request_wdata;
  logic             ack_toggle;
  logic [31:0]      response_rdata;
  logic             response_error;
  logic             core_irq;

  logic [3:0][31:0] base_freq;
  logic [3:0][31:0] bias_step;
  logic [3:0][5:0]  bias_count;
  logic [3:0][31:0] threshold;
  logic [3:0][5:0]  prn;
  logic [3:0][31:0] profile_start;
  logic [3:0][4:0]  profile_shift;
  logic [3:0]       sweep_start;
  logic [3:0]       sweep_stop;
  logic [3:0]       reconfig;
  logic [3:0]       running;
  logic [3:0]       detected;
  logic [3:0]       no_detection;
  logic [3:0][5:0]  index;
  logic [3:0][31:0] best_peak;
  logic [3:0][15:0] best_info;
  logic [3:0][31:0] model_freq;
  logic [3:0]       sweep_done;
  logic [3:0]       detection;
  logic [3:0][63:0] detection_word;
  logic             profile_request;
  logic             profile_write;
  logic [6:0]       profile_addr;
  logic             profile_done;
  logic [31:0]      profile_rdata;
  logic [3:0]       handoff_waiting;

  logic [3:0]       cfg_write;
  logic [3:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] bias_freq;
  logic [3:0]       bias_load;
  logic [3:0]       peak_valid;
  logic [3:0][31:0] peak_value;
  logic [3:0][4:0]  peak_delay;
  logic [3:0][4:0]  peak_bin;
  logic [3:0]       channel_busy;

  // Chains 0 to 15 run through the partitions, four each; the layout
  // stitches the top's own chains 16 to 23.
  assign scan_out[23:16] = 8'd0;

  // core clock
  clock_mux u_clock_mux (
    .clk_sys    (clk_sys),
    .clk_uso    (clk_uso),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .select     (clock_select),
    .clk_core   (clk_core),
    .uso_active (uso_active)
  );

  // scan clock on the other domains
  test_clock_mux u_fe_clock (
    .func_clk  (clk_fe),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (fe_clk)
  );

  test_clock_mux u_trk_clock (
    .func_clk  (clk_trk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (trk_clk)
  );

  test_clock_mux u_ahb_clock (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (ahb_clk)
  );

  // domain resets
  // A soft reset acts only in functional mode, and joins rst_n ahead of the
  // synchronizer, so it is released in the clock of its own domain.
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n & (test_mode | ~core_soft_reset)),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_in_n  (rst_n & (test_mode | ~fe_soft_reset)),
    .test_mode (test_mode),
    .rst_out_n (fe_rst_n)
  );

  // epoch counter, pin reset only
  reset_sync u_epoch_reset (
    .clk       (fe_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (epoch_rst_n)
  );

  reset_sync u_ahb_reset (
    .clk       (ahb_clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_n)
  );

  reset_sync u_trk_reset (
    .clk       (trk_clk),
    .rst_in_n  (trk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (trk_domain_rst_n)
  );

  // front-end word crossing
  crossing_guard u_capture_guard_fe (
    .clk           (fe_clk),
    .rst_n         (fe_rst_n),
    .peer_rst_n    (core_rst_n),
    .peer_closed   (capture_core_closed),
    .test_mode     (test_mode),
    .link_rst_n    (capture_fe_link_rst_n),
    .peer_in_reset (),
    .clear         (capture_fe_clear),
    .open          (capture_fe_open),
    .closed        (capture_fe_closed)
  );

  crossing_guard u_capture_guard_core (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .peer_rst_n    (fe_rst_n),
    .peer_closed   (capture_fe_closed),
    .test_mode     (test_mode),
    .link_rst_n    (capture_core_link_rst_n),
    .peer_in_reset (capture_core_in_reset),
    .clear         (capture_core_clear),
    .open          (capture_core_open),
    .closed        (capture_core_closed)
  );

  // AHB request crossing
  crossing_guard u_access_guard_ahb (
    .clk           (ahb_clk),
    .rst_n         (ahb_rst_n),
    .peer_rst_n    (core_rst_n),
    .peer_closed   (access_core_closed),
    .test_mode     (test_mode),
    .link_rst_n    (access_ahb_link_rst_n),
    .peer_in_reset (access_ahb_core_in_reset),
    .clear         (access_ahb_clear),
    .open          (access_ahb_open),
    .closed        (access_ahb_closed)
  );

  crossing_guard u_access_guard_core (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .peer_rst_n    (ahb_rst_n),
    .peer_closed   (access_ahb_closed),
    .test_mode     (test_mode),
    .link_rst_n    (access_core_link_rst_n),
    .peer_in_reset (),
    .clear         (access_core_clear),
    .open          (access_core_open),
    .closed        (access_core_closed)
  );

  // handoff crossing
  crossing_guard u_handoff_guard_core (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .peer_rst_n    (trk_domain_rst_n),
    .peer_closed   (handoff_trk_closed),
    .test_mode     (test_mode),
    .link_rst_n    (handoff_core_link_rst_n),
    .peer_in_reset (),
    .clear         (handoff_core_clear),
    .open          (handoff_core_open),
    .closed        (handoff_core_closed)
  );

  crossing_guard u_handoff_guard_trk (
    .clk           (trk_clk),
    .rst_n         (trk_domain_rst_n),
    .peer_rst_n    (core_rst_n),
    .peer_closed   (handoff_core_closed),
    .test_mode     (test_mode),
    .link_rst_n    (handoff_trk_link_rst_n),
    .peer_in_reset (),
    .clear         (handoff_trk_clear),
    .open          (handoff_trk_open),
    .closed        (handoff_trk_closed)
  );

  // front end
  fe_capture u_fe_capture (
    .clk             (fe_clk),
    .rst_n           (fe_rst_n),
    .epoch_rst_n     (epoch_rst_n),
    .link_rst_n      (capture_fe_link_rst_n),
    .open            (capture_fe_open),
    .clear           (capture_fe_clear),
    .fe_i            (fe_i),
    .fe_q            (fe_q),
    .decimation      (decimation),
    .capture_request (capture_request),
    .capture_ack     (capture_ack),
    .word            (fe_word),
    .word_toggle     (word_toggle),
    .epoch           (fe_epoch)
  );

  // snapshot
  snapshot_ctrl u_snapshot_ctrl (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .link_rst_n       (capture_core_link_rst_n),
    .open             (capture_core_open),
    .clear            (capture_core_clear),
    .fe_in_reset      (capture_core_in_reset),
    .word_toggle      (word_toggle),
    .fe_word          (fe_word),
    .fe_epoch         (fe_epoch),
    .capture_ack      (capture_ack),
    .capture_request  (capture_request),
    .command_valid    (command_valid),
    .command          (command),
    .command_accepted (command_accepted),
    .command_refused  (command_refused),
    .capture_done     (capture_done),
    .capture_abort    (capture_abort),
    .capturing        (capturing),
    .snapshot_valid   (snapshot_valid),
    .replaying        (replaying),
    .aborted          (aborted),
    .epoch            (epoch),
    .replay_hold      (replay_hold),
    .replay_sample    (replay_sample),
    .replay_valid     (replay_valid),
    .replay_start     (replay_start),
    .window_request   (snapshot_request),
    .window_write     (snapshot_write),
    .window_addr      (snapshot_addr),
    .window_wdata     (window_wdata),
    .window_done      (snapshot_done),
    .window_error     (snapshot_error),
    .window_rdata     (snapshot_rdata)
  );

  // replay to the partitions
  replay_fanout u_replay_fanout (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .sample         (replay_sample),
    .valid          (replay_valid),
    .start          (replay_start),
    .channel_sample (channel_sample),
    .channel_valid  (channel_valid),
    .channel_start  (channel_start)
  );

  // bias search
  bias_ctrl u_bias_ctrl (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .base_freq            (base_freq),
    .bias_step            (bias_step),
    .bias_count           (bias_count),
    .threshold            (threshold),
    .prn                  (prn),
    .profile_start        (profile_start),
    .profile_shift        (profile_shift),
    .epoch                (epoch),
    .sweep_start          (sweep_start),
    .sweep_stop           (sweep_stop),
    .reconfig             (reconfig),
    .pass_start           (replay_start),
    .replay_hold          (replay_hold),
    .partition_peak_valid (peak_valid),
    .partition_peak_value (peak_value),
    .partition_peak_delay (peak_delay),
    .partition_peak_bin   (peak_bin),
    .bias_load            (bias_load),
    .bias_freq            (bias_freq),
    .running              (running),
    .detected             (detected),
    .no_detection         (no_detection),
    .index                (index),
    .best_peak            (best_peak),
    .best_info            (best_info),
    .model_freq           (model_freq),
    .sweep_done           (sweep_done),
    .detection            (detection),
    .detection_word       (detection_word),
    .window_request       (profile_request),
    .window_write         (profile_write),
    .window_addr          (profile_addr),
    .window_wdata         (window_wdata),
    .window_done          (profile_done),
    .window_rdata         (profile_rdata)
  );

  // AHB slave and core registers
  ahb_regs u_ahb_regs (
    .hclk            (ahb_clk),
    .rst_n           (ahb_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .link_rst_n      (access_ahb_link_rst_n),
    .open            (access_ahb_open),
    .clear           (access_ahb_clear),
    .core_in_reset   (access_ahb_core_in_reset),
    .request_toggle  (request_toggle),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .ack_toggle      (ack_toggle),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_rst_n      (core_rst_n),
    .fe_rst_n        (fe_rst_n),
    .trk_rst_n       (trk_domain_rst_n),
    .core_soft_reset (core_soft_reset),
    .fe_soft_reset   (fe_soft_reset),
    .core_irq        (core_irq),
    .irq             (irq)
  );

  core_regs u_core_regs (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .link_rst_n           (access_core_link_rst_n),
    .open                 (access_core_open),
    .clear                (access_core_clear),
    .request_toggle       (request_toggle),
    .request_addr         (request_addr),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .ack_toggle           (ack_toggle),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .clock_select         (clock_select),
    .decimation           (decimation),
    .uso_active           (uso_active),
    .irq                  (core_irq),
    .command_valid        (command_valid),
    .command              (command),
    .command_accepted     (command_accepted),
    .command_refused      (command_refused),
    .capture_done         (capture_done),
    .capture_abort        (capture_abort),
    .capturing            (capturing),
    .snapshot_valid       (snapshot_valid),
    .replaying            (replaying),
    .aborted              (aborted),
    .epoch                (epoch),
    .snapshot_request     (snapshot_request),
    .snapshot_write       (snapshot_write),
    .snapshot_addr        (snapshot_addr),
    .snapshot_done        (snapshot_done),
    .snapshot_error       (snapshot_error),
    .snapshot_rdata       (snapshot_rdata),
    .base_freq            (base_freq),
    .bias_step            (bias_step),
    .bias_count           (bias_count),
    .threshold            (threshold),
    .prn                  (prn),
    .profile_start        (profile_start),
    .profile_shift        (profile_shift),
    .sweep_start          (sweep_start),
    .sweep_stop           (sweep_stop),
    .reconfig             (reconfig),
    .running              (running),
    .detected             (detected),
    .no_detection         (no_detection),
    .index                (index),
    .best_peak            (best_peak),
    .best_info            (best_info),
    .model_freq           (model_freq),
    .sweep_done           (sweep_done),
    .profile_request      (profile_request),
    .profile_write        (profile_write),
    .profile_addr         (profile_addr),
    .profile_done         (profile_done),
    .profile_rdata        (profile_rdata),
    .window_wdata         (window_wdata),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .partition_cfg_rvalid (cfg_rvalid),
    .partition_cfg_rdata  (cfg_rdata),
    .partition_busy       (channel_busy),
    .handoff_waiting      (handoff_waiting)
  );

  // handoff to tracking
  handoff_if u_handoff_if (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_link_rst_n (handoff_core_link_rst_n),
    .core_open       (handoff_core_open),
    .core_clear      (handoff_core_clear),
    .detection       (detection),
    .detection_word  (detection_word),
    .waiting         (handoff_waiting),
    .clk_trk         (trk_clk),
    .trk_rst_n       (trk_domain_rst_n),
    .trk_link_rst_n  (handoff_trk_link_rst_n),
    .trk_open        (handoff_trk_open),
    .trk_clear       (handoff_trk_clear),
    .handoff_valid   (handoff_valid),
    .handoff_data    (handoff_data),
    .handoff_ready   (handoff_ready)
  );

  // recorder bus
  recorder_pipe u_recorder_pipe (
    .clk          (trk_clk),
    .rst_n        (trk_domain_rst_n),
    .recorder_in  (recorder_in),
    .recorder_out (recorder_out)
  );

  // search channels
  acq_channel u_channel0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .replay_sample (channel_sample[0]),
    .replay_valid  (channel_valid[0]),
    .replay_start  (channel_start[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_rvalid    (cfg_rvalid[0]),
    .bias_freq     (bias_freq[0]),
    .bias_load     (bias_load[0]),
    .peak_valid    (peak_valid[0]),
    .peak_value    (peak_value[0]),
    .peak_delay    (peak_delay[0]),
    .peak_bin      (peak_bin[0]),
    .channel_busy  (channel_busy[0]),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .scan_en       (scan_en)
  );

  acq_channel u_channel1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .replay_sample (channel_sample[1]),
    .replay_valid  (channel_valid[1]),
    .replay_start  (channel_start[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_rvalid    (cfg_rvalid[1]),
    .bias_freq     (bias_freq[1]),
    .bias_load     (bias_load[1]),
    .peak_valid    (peak_valid[1]),
    .peak_value    (peak_value[1]),
    .peak_delay    (peak_delay[1]),
    .peak_bin      (peak_bin[1]),
    .channel_busy  (channel_busy[1]),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .scan_en       (scan_en)
  );

  acq_channel u_channel2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .replay_sample (channel_sample[2]),
    .replay_valid  (channel_valid[2]),
    .replay_start  (channel_start[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_rvalid    (cfg_rvalid[2]),
    .bias_freq     (bias_freq[2]),
    .bias_load     (bias_load[2]),
    .peak_valid    (peak_valid[2]),
    .peak_value    (peak_value[2]),
    .peak_delay    (peak_delay[2]),
    .peak_bin      (peak_bin[2]),
    .channel_busy  (channel_busy[2]),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .scan_en       (scan_en)
  );

  acq_channel u_channel3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .replay_sample (channel_sample[3]),
    .replay_valid  (channel_valid[3]),
    .replay_start  (channel_start[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_rvalid    (cfg_rvalid[3]),
    .bias_freq     (bias_freq[3]),
    .bias_load     (bias_load[3]),
    .peak_valid    (peak_valid[3]),
    .peak_value    (peak_value[3]),
    .peak_delay    (peak_delay[3]),
    .peak_bin      (peak_bin[3]),
    .channel_busy  (channel_busy[3]),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .scan_en       (scan_en)
  );

endmodule
