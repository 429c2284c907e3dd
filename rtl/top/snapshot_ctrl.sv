// Snapshot capture and replay

module snapshot_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        link_rst_n,
  input  logic        open,
  input  logic        clear,
  input  logic        fe_in_reset,
  input  logic        word_toggle,
  input  logic [63:0] fe_word,
  input  logic [31:0] fe_epoch,
  input  logic        capture_ack,
  output logic        capture_request,

  input  logic        command_valid,
  input  logic [2:0]  command,
  output logic        command_accepted,
  output logic        command_refused,
  output logic        capture_done,
  output logic        capture_abort,
  output logic        capturing,
  output logic        snapshot_valid,
  output logic        replaying,
  output logic        aborted,
  output logic [31:0] epoch,

  input  logic        replay_hold,
  output logic [3:0]  replay_sample,
  output logic        replay_valid,
  output logic        replay_start,

  input  logic        window_request,
  input  logic        window_write,
  input  logic [11:0] window_addr,
  input  logic [31:0] window_wdata,
  output logic        window_done,
  output logic        window_error,
  output logic [31:0] window_rdata
);

  localparam int PASS_PERIOD = acq_pkg::PASS_PERIOD;
  localparam int SAMPLES = 32768;
  localparam int REPLAY_LATENCY = 4;

  logic              toggle_sync;
  logic              toggle_seen;
  logic              word_strobe;
  logic [63:0]       word_hold;
  logic [10:0]       word_count;
  logic              ack_sync;
  logic              capture_write;

  logic              pass_running;
  logic              stop_pending;
  logic [15:0]       pass_count;
  logic              replay_read;
  logic [2:0]        replay_read_delay;
  logic [63:0]       word_buffer;
  logic [63:0]       shift;

  logic              window_busy;
  logic              window_read;
  logic              window_access;
  logic [11:0]       window_addr_hold;
  logic [31:0]       window_wdata_hold;
  logic              window_write_hold;
  logic [1:0]        window_read_delay;

  logic [3:0]        bank_enable;
  logic              bank_write;
  logic [8:0]        bank_addr;
  logic [63:0]       bank_wdata;
  logic [63:0]       bank_wmask;
  logic [1:0]        read_bank;
  logic [1:0]        read_bank_d1;
  logic [1:0]        read_bank_d2;
  logic              read_issued;
  logic              data_clk;
  logic [3:0][63:0]  bank_rdata;
  logic [3:0][63:0]  bank_data;

  // receive words from the front end
  sync_2ff #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (word_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      toggle_seen <= 1'b0;
    end else if (clear) begin
      toggle_seen <= 1'b0;
    end else if (open) begin
      toggle_seen <= toggle_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_strobe <= 1'b0;
    end else begin
      word_strobe <= open && (toggle_sync != toggle_seen);
    end
  end

  // The front end holds its word until the next toggle, so it is stable here.
  always_ff @(posedge clk) begin
    if (open && (toggle_sync != toggle_seen)) begin
      word_hold <= fe_word;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_ack),
    .q     (ack_sync)
  );

  assign capture_write = word_strobe && capturing;

  // commands and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_accepted <= 1'b0;
      command_refused <= 1'b0;
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      capturing <= 1'b0;
      snapshot_valid <= 1'b0;
      aborted <= 1'b0;
      capture_request <= 1'b0;
      word_count <= 11'd0;
      replaying <= 1'b0;
      stop_pending <= 1'b0;
      pass_running <= 1'b0;
      pass_count <= 16'd0;
    end else begin
      command_accepted <= 1'b0;
      command_refused <= 1'b0;
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      capture_request <= capturing & (capture_request | ~ack_sync);

      // store a word
      if (capture_write) begin
        word_count <= word_count + 11'd1;
        if (word_count == 11'd2047) begin
          capturing <= 1'b0;
          snapshot_valid <= 1'b1;
          capture_done <= 1'b1;
        end
      end

      // abort on a front-end reset
      if (capturing && fe_in_reset) begin
        capturing <= 1'b0;
        aborted <= 1'b1;
        capture_abort <= 1'b1;
      end

      // pass sequencer
      if (replaying && !pass_running && !replay_hold) begin
        pass_running <= 1'b1;
        pass_count <= 16'd0;
      end else if (pass_running) begin
        if (pass_count == 16'(PASS_PERIOD - 1)) begin
          pass_count <= 16'd0;
          if (stop_pending) begin
            pass_running <= 1'b0;
            replaying <= 1'b0;
            stop_pending <= 1'b0;
          end
        end else begin
          pass_count <= pass_count + 16'd1;
        end
      end

      // One command a write: stop before capture before replay start.
      if (command_valid) begin
        if (command[2]) begin
          command_accepted <= 1'b1;
          if (pass_running) begin
            stop_pending <= 1'b1;
          end else begin
            replaying <= 1'b0;
            pass_running <= 1'b0;
          end
        end else if (command[0]) begin
          if (capturing || replaying) begin
            command_refused <= 1'b1;
          end else begin
            command_accepted <= 1'b1;
            capturing <= 1'b1;
            snapshot_valid <= 1'b0;
            aborted <= 1'b0;
            word_count <= 11'd0;
          end
        end else if (command[1]) begin
          if (capturing || replaying || !snapshot_valid) begin
            command_refused <= 1'b1;
          end else begin
            command_accepted <= 1'b1;
            replaying <= 1'b1;
            stop_pending <= 1'b0;
          end
        end
      end
    end
  end

  // keep the epoch of the finished capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 32'd0;
    end else if (capture_write && (word_count == 11'd2047)) begin
      epoch <= fe_epoch;
    end
  end

  // read one word every sixteen cycles of a pass
  assign replay_read = pass_running && (pass_count < 16'(SAMPLES)) && (pass_count[3:0] == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_read_delay <= 3'd0;
    end else begin
      replay_read_delay <= {replay_read_delay[1:0], replay_read};
    end
  end

  always_ff @(posedge clk) begin
    if (replay_read_delay[1]) begin
      word_buffer <= bank_data[read_bank_d2];
    end
  end

  // The shift register has a reset, so the replay pins never carry an
  // unknown value between passes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 64'd0;
    end else if (replay_read_delay[2]) begin
      shift <= word_buffer;
    end else begin
      shift <= {4'd0, shift[63:4]};
    end
  end

  // send one sample a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_sample <= 4'd0;
      replay_valid <= 1'b0;
      replay_start <= 1'b0;
    end else begin
      replay_sample <= shift[3:0];
      replay_valid <= pass_running && (pass_count >= 16'(REPLAY_LATENCY)) && (pass_count < 16'(SAMPLES + REPLAY_LATENCY));
      replay_start <= pass_running && (pass_count == 16'(REPLAY_LATENCY));
    end
  end

  // processor window
  // Capture and replay own the banks while they run, so an access then ends
  // with an error.
  assign window_busy = capturing || replaying;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_access <= 1'b0;
      window_read_delay <= 2'd0;
      window_done <= 1'b0;
      window_error <= 1'b0;
    end else begin
      window_access <= 1'b0;
      window_done <= 1'b0;
      window_read_delay <= {window_read_delay[0], window_access && !window_write_hold};
      if (window_request) begin
        if (window_busy) begin
          window_done <= 1'b1;
          window_error <= 1'b1;
        end else begin
          window_access <= 1'b1;
          window_error <= 1'b0;
        end
      end
      if (window_access && window_write_hold) begin
        window_done <= 1'b1;
      end
      if (window_read_delay[1]) begin
        window_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_request) begin
      window_addr_hold <= window_addr;
      window_wdata_hold <= window_wdata;
      window_write_hold <= window_write;
    end
    if (window_read_delay[1]) begin
      window_rdata <= window_addr_hold[0] ? bank_data[read_bank_d2][63:32] : bank_data[read_bank_d2][31:0];
    end
  end

  assign window_read = window_access && !window_write_hold;

  // bank port
  always_comb begin
    bank_enable = 4'd0;
    bank_write = 1'b0;
    bank_addr = 9'd0;
    bank_wdata = word_hold;
    bank_wmask = {64{1'b1}};
    read_bank = 2'd0;
    if (capture_write) begin
      bank_enable[word_count[10:9]] = 1'b1;
      bank_write = 1'b1;
      bank_addr = word_count[8:0];
    end else if (replay_read) begin
      bank_enable[pass_count[14:13]] = 1'b1;
      bank_addr = pass_count[12:4];
      read_bank = pass_count[14:13];
    end else if (window_access) begin
      bank_enable[window_addr_hold[11:10]] = 1'b1;
      bank_write = window_write_hold;
      bank_addr = window_addr_hold[9:1];
      bank_wdata = {window_wdata_hold, window_wdata_hold};
      bank_wmask = window_addr_hold[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      read_bank = window_addr_hold[11:10];
    end
  end

  // snapshot banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_512x64 u_snapshot (
      .clk    (clk),
      .enable (bank_enable[bank]),
      .write  (bank_write),
      .addr   (bank_addr),
      .wdata  (bank_wdata),
      .wmask  (bank_wmask),
      .rdata  (bank_rdata[bank])
    );
  end

  // register the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_bank_d1 <= 2'd0;
      read_bank_d2 <= 2'd0;
    end else begin
      read_issued <= replay_read || window_read;
      read_bank_d1 <= read_bank;
      read_bank_d2 <= read_bank_d1;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_data <= bank_rdata;
  end

endmodule
