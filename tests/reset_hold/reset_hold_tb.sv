// Reset hold testbench

`timescale 1ns / 1ps

module reset_hold_tb;

  localparam realtime RESET_NS = 1000.0;

  // clocks
  logic clk_sys = 1'b0;
  logic clk_uso = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_trk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  always #4.3478 clk_sys = ~clk_sys;

  initial begin
    #3.1;
    forever #8.146 clk_uso = ~clk_uso;
  end

  initial begin
    #1.7;
    forever #12.219 clk_fe = ~clk_fe;
  end

  // A stretch lengthens one low phase of clk_trk, which moves its phase
  // against hclk. The two periods are in a ratio of 2, so nothing else does.
  realtime trk_stretch = 0.0;

  initial begin
    #0.9;
    forever begin
      clk_trk = 1'b1;
      #5.0;
      clk_trk = 1'b0;
      #(5.0 + trk_stretch);
      trk_stretch = 0.0;
    end
  end

  always #10.0 hclk = ~hclk;

  // pins
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         trk_rst_n = 1'b0;
  logic [1:0]   fe_i = 2'd0;
  logic [1:0]   fe_q = 2'd0;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = 32'd0;
  logic [1:0]   htrans = 2'd0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = 32'd0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [63:0]  handoff_data;
  logic         handoff_valid;
  logic         handoff_ready = 1'b0;
  logic [128:0] recorder_in = '0;
  logic [128:0] recorder_out;
  logic [23:0]  scan_out;

  wareham_acq dut (
    .clk_sys       (clk_sys),
    .clk_uso       (clk_uso),
    .clk_fe        (clk_fe),
    .clk_trk       (clk_trk),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .trk_rst_n     (trk_rst_n),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (3'd0),
    .hprot         (4'd3),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .handoff_data  (handoff_data),
    .handoff_valid (handoff_valid),
    .handoff_ready (handoff_ready),
    .recorder_in   (recorder_in),
    .recorder_out  (recorder_out),
    .scan_in       (24'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // register map
  localparam logic [31:0] CONTROL = 32'h004;
  localparam logic [31:0] COMMAND = 32'h008;
  localparam logic [31:0] STATUS = 32'h00C;
  localparam logic [31:0] EPOCH = 32'h010;
  localparam logic [31:0] IRQ_STATUS = 32'h014;
  localparam logic [31:0] IRQ_ENABLE = 32'h018;
  localparam logic [31:0] HANDOFF_STATUS = 32'h01C;
  localparam logic [31:0] RESET_CONTROL = 32'h800;
  localparam logic [31:0] PROFILE_WINDOW = 32'hC000;

  localparam logic [31:0] BASE_FREQ = 32'h00;
  localparam logic [31:0] BIAS_COUNT = 32'h08;
  localparam logic [31:0] THRESHOLD = 32'h0C;
  localparam logic [31:0] PRN = 32'h10;
  localparam logic [31:0] PROFILE_START = 32'h14;
  localparam logic [31:0] PROFILE_SHIFT = 32'h18;
  localparam logic [31:0] SWEEP_CMD = 32'h1C;

  // the seven RW bias registers of a channel, by offset / 4
  localparam logic [6:0][31:0] FIELD_MASK = {32'h1F, 32'hFFFF_FFFF, 32'h3F, 32'hFFFF_FFFF, 32'h3F,
                                             32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam string FIELD_NAME [7] = '{"BASE_FREQ", "BIAS_STEP", "BIAS_COUNT", "THRESHOLD", "PRN",
                                       "PROFILE_START", "PROFILE_SHIFT"};

  int errors = 0;

  function automatic logic [31:0] bias_reg(input int channel, input logic [31:0] offset);
    return 32'h100 + 32'(channel) * 32'h40 + offset;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%t  ERROR: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("%t  %s", $realtime, message);
  endtask

  // AHB master
  // Signals change on the falling edge of hclk, away from the edge that the
  // slave samples. The event marks the falling edge that drives an address
  // phase, so the data phase edge is 30 ns after it.
  event address_driven;

  task automatic ahb_access(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    -> address_driven;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic write_reg(input logic [31:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, addr, data, unused, error);
    if (error) begin
      fail($sformatf("write 0x%04h ended with ERROR", addr));
    end
  endtask

  task automatic read_reg(input logic [31:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read 0x%04h ended with ERROR", addr));
    end
  endtask

  task automatic expect_reg(input logic [31:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", name, data, value));
    end
  endtask

  // poll a register until the masked bits match
  task automatic wait_reg(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value,
                          input realtime limit_us, input string name);
    logic [31:0] data;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      repeat (50) @(negedge hclk);
      read_reg(addr, data);
      if ($realtime > deadline) begin
        fail($sformatf("%s: timed out, last read 0x%08h", name, data));
        return;
      end
    end while ((data & mask) !== (value & mask));
  endtask

  task automatic wait_ns(input realtime ns);
    #(ns);
  endtask

  // front-end pins
  int unsigned fe_seed = 32'h2468_ACE1;

  always @(negedge clk_fe) begin
    fe_seed = fe_seed * 1103515245 + 12345;
    {fe_i, fe_q} = fe_seed[19:16];
  end

  // ------------------------------------------------------------------
  // Write cut by hresetn
  // ------------------------------------------------------------------

  logic [6:0][31:0] model [4];
  logic [31:0]      model_control;
  logic [31:0]      model_irq_enable;

  // request held for the core, checked while the AHB side is in reset
  bit          request_window = 1'b0;
  logic [31:0] request_wdata_kept;
  logic [13:0] request_addr_kept;
  logic        request_write_kept;

  always @(negedge hclk) begin
    if (request_window && (dut.u_ahb_regs.request_wdata !== request_wdata_kept
                           || dut.u_ahb_regs.request_addr !== request_addr_kept
                           || dut.u_ahb_regs.request_write !== request_write_kept)) begin
      fail($sformatf("held AHB request changed while hresetn was low or releasing: data 0x%08h (was 0x%08h)",
                     dut.u_ahb_regs.request_wdata, request_wdata_kept));
      request_wdata_kept = dut.u_ahb_regs.request_wdata;
      request_addr_kept = dut.u_ahb_regs.request_addr;
      request_write_kept = dut.u_ahb_regs.request_write;
    end
  end

  // first hclk edge inside the reset
  bit      reset_edge_seen = 1'b0;
  realtime reset_edge_time = 0.0;

  always @(posedge hclk) begin
    if (!hresetn && !reset_edge_seen) begin
      reset_edge_seen = 1'b1;
      reset_edge_time = $realtime;
    end
  end

  // The core clock edge at which a bias register took a write, seen on the
  // falling edge that follows it.
  logic [511:0] core_bias_last = '0;
  realtime      core_write_time = 0.0;
  realtime      core_edge_time = 0.0;

  always @(posedge dut.clk_core) begin
    core_edge_time = $realtime;
  end

  always @(negedge dut.clk_core) begin
    logic [511:0] now;
    now = {dut.u_core_regs.base_freq, dut.u_core_regs.bias_step, dut.u_core_regs.threshold,
           dut.u_core_regs.profile_start};
    if (now !== core_bias_last) begin
      core_write_time = core_edge_time;
    end
    core_bias_last = now;
  end

  // Launch a write and assert hresetn delay ns after the edge that starts
  // its data phase. From then on the master drives other data and another
  // address, as a master in reset may.
  task automatic write_cut(input logic [31:0] addr, input logic [31:0] data, input logic [31:0] junk,
                           input logic [31:0] junk_addr, input realtime delay, output realtime launch);
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    launch = $realtime + 10.0;
    #(10.0 + delay);
    reset_edge_seen = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b1;
    haddr = junk_addr;
    hwdata = junk;
    request_wdata_kept = dut.u_ahb_regs.request_wdata;
    request_addr_kept = dut.u_ahb_regs.request_addr;
    request_write_kept = dut.u_ahb_regs.request_write;
    request_window = 1'b1;
    #(RESET_NS);
    hresetn = 1'b1;
    hsel = 1'b0;
    repeat (6) @(negedge hclk);
    request_window = 1'b0;
  endtask

  task automatic check_registers(input string name);
    logic [31:0] data;
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 7; f++) begin
        read_reg(bias_reg(c, 32'(4 * f)), data);
        if (data !== model[c][f]) begin
          fail($sformatf("%s: channel %0d %s is 0x%08h, expected 0x%08h", name, c, FIELD_NAME[f], data, model[c][f]));
        end
      end
    end
    expect_reg(CONTROL, model_control, {name, ": CONTROL"});
    expect_reg(IRQ_ENABLE, model_irq_enable, {name, ": IRQ_ENABLE"});
  endtask

  task automatic run_write_hold();
    localparam int TRIALS = 36;
    localparam int TARGETS [4] = '{0, 1, 3, 5};
    localparam int COMMAND_TRIALS = 12;
    int          captures = 0;
    int          landed = 0;
    int          dropped = 0;
    int          late = 0;
    int          c;
    int          f;
    logic [31:0] data;
    logic [31:0] junk;
    logic [31:0] old;
    logic [31:0] got;
    realtime     delay;
    realtime     launch;

    // known values in every RW register
    note("write_hold: loading every RW register");
    for (c = 0; c < 4; c++) begin
      for (f = 0; f < 7; f++) begin
        model[c][f] = $urandom & FIELD_MASK[f];
        write_reg(bias_reg(c, 32'(4 * f)), model[c][f]);
      end
    end
    model_control = use_uso ? 32'h11 : 32'h10;
    model_irq_enable = 32'h31;
    write_reg(CONTROL, model_control);
    write_reg(IRQ_ENABLE, model_irq_enable);
    if (use_uso) begin
      wait_reg(STATUS, 32'h20, 32'h20, 5.0, "core clock on clk_uso");
      note("write_hold: core clock is clk_uso");
    end
    check_registers("before the first trial");

    for (int trial = 0; trial < TRIALS; trial++) begin
      c = trial % 4;
      f = TARGETS[(trial / 4) % 4];
      delay = -4.15 + 1.4 * trial;
      data = {8'hA0 + 8'(trial), 24'($urandom)};
      junk = ~data;
      old = model[c][f];
      core_write_time = 0.0;
      write_cut(bias_reg(c, 32'(4 * f)), data, junk, bias_reg((c + 1) % 4, 32'(4 * f)), delay, launch);
      read_reg(bias_reg(c, 32'(4 * f)), got);
      if (got === data) begin
        landed++;
        model[c][f] = data;
        if (core_write_time > reset_edge_time) begin
          late++;
        end
        note($sformatf("write_hold: trial %0d, hresetn %0.2f ns after launch: channel %0d %s written at %0.1f ns, first reset edge at %0.1f ns",
                       trial, delay, c, FIELD_NAME[f], core_write_time - launch, reset_edge_time - launch));
      end else if (got === old) begin
        dropped++;
        note($sformatf("write_hold: trial %0d, hresetn %0.2f ns after launch: channel %0d %s dropped",
                       trial, delay, c, FIELD_NAME[f]));
      end else if (got === junk) begin
        fail($sformatf("trial %0d: channel %0d %s holds 0x%08h, the hwdata driven during hresetn",
                       trial, c, FIELD_NAME[f], got));
        model[c][f] = got;
      end else begin
        fail($sformatf("trial %0d: channel %0d %s holds 0x%08h, neither the old 0x%08h nor the written 0x%08h",
                       trial, c, FIELD_NAME[f], got, old, data));
        model[c][f] = got;
      end
      check_registers($sformatf("after trial %0d", trial));
    end

    // A capture command cut the same way runs once or not at all. A second
    // run, or the replay start driven during the reset, would be refused
    // and set STATUS.command refused.
    for (int trial = 0; trial < COMMAND_TRIALS; trial++) begin
      delay = -2.15 + 3.1 * trial;
      write_cut(COMMAND, 32'h1, 32'h2, COMMAND, delay, launch);
      read_reg(STATUS, got);
      if (got[4]) begin
        fail($sformatf("command trial %0d: STATUS 0x%02h shows a refused command after one capture command",
                       trial, got));
      end else if (got[0]) begin
        captures++;
      end
      note($sformatf("write_hold: command trial %0d, hresetn %0.2f ns after launch: capture %s",
                     trial, delay, got[0] ? "started" : "dropped"));

      // abort the capture with a front-end soft reset
      if (got[0]) begin
        write_reg(RESET_CONTROL, 32'h2);
        wait_ns(RESET_NS);
        write_reg(RESET_CONTROL, 32'h0);
        wait_reg(STATUS, 32'h1, 32'h0, 5.0, "capture aborted");
        write_reg(IRQ_STATUS, 32'h3);
      end
    end
    check_registers("after the command trials");

    note($sformatf("write_hold: %0d writes landed, %0d dropped, %0d landed after an hclk edge in reset",
                   landed, dropped, late));
    note($sformatf("write_hold: %0d of %0d cut capture commands started a capture", captures, COMMAND_TRIALS));
    $display("FIGURE write_hold_landed=%0d", landed);
    $display("FIGURE write_hold_dropped=%0d", dropped);
    $display("FIGURE write_hold_landed_after_reset_edge=%0d", late);
    $display("FIGURE write_hold_commands_run=%0d", captures);
    // A sweep that never lands a write after a reset edge has not reached
    // the case, so it cannot pass.
    if (late == 0) begin
      fail("no write reached the core after an hclk edge inside the reset");
    end
    if (dropped == 0) begin
      fail("no write was cut before it reached the core");
    end
  endtask

  // ------------------------------------------------------------------
  // Core soft reset with detections queued
  // ------------------------------------------------------------------

  typedef struct {
    logic [63:0] word;
    realtime     time_ns;
  } received_t;

  received_t received [$];

  // Fill the entry field by field, because an assignment pattern took the
  // time as a whole number of nanoseconds in the simulator.
  always @(posedge clk_trk) begin
    received_t item;
    if (trk_rst_n && handoff_valid && handoff_ready) begin
      item.word = handoff_data;
      item.time_ns = $realtime;
      received.push_back(item);
    end
  end

  // handoff_valid after the core reset has had time to close the port
  bit valid_window = 1'b0;

  always @(posedge clk_trk) begin
    if (valid_window && handoff_valid) begin
      fail("handoff_valid is high while the core is in reset or after it");
    end
  end

  // FIFO entries, which must not load while the core is in reset
  bit           entry_window = 1'b0;
  logic [255:0] entry_kept;
  realtime      reset_time = 0.0;

  always @(negedge dut.clk_core) begin
    if (entry_window && (dut.u_handoff_if.entry !== entry_kept)) begin
      for (int e = 0; e < 4; e++) begin
        if (dut.u_handoff_if.entry[e] !== entry_kept[64 * e +: 64]) begin
          fail($sformatf("handoff entry %0d loaded 0x%016h at %0.1f ns from the soft reset write",
                         e, dut.u_handoff_if.entry[e], $realtime - reset_time));
        end
      end
      entry_kept = dut.u_handoff_if.entry;
    end
  end

  function automatic logic [5:0] prn_of(input int trial, input int c);
    return 6'(4 * trial + c + 1);
  endfunction

  // fields of a channel's detection word that the test can predict
  function automatic bit word_of(input logic [63:0] word, input int trial, input int c, input logic [31:0] epoch);
    return word[63:58] == prn_of(trial, c) && word[57:56] == 2'(c) && int'(word[55:51]) < acq_pkg::NUM_DELAYS
           && word[45:32] == 14'd0 && word[31:0] == epoch;
  endfunction

  task automatic run_handoff_hold();
    localparam int TRIALS = 8;
    localparam realtime READY_OFFSET [TRIALS] = '{-25.0, -12.0, -5.0, 0.0, 4.0, 9.0, 14.0, 40.0};
    localparam realtime PHASE [TRIALS] = '{0.0, 2.5, 5.0, 7.5, 1.25, 3.75, 6.25, 8.75};
    logic [31:0] epoch;
    int          next_channel;
    int          around = 0;
    int          taken_total = 0;
    bit          matched;
    realtime     last_after = -1.0;

    for (int trial = 0; trial < TRIALS; trial++) begin
      note($sformatf("handoff_hold: trial %0d, clk_trk moved %0.2f ns, handoff_ready up %0.1f ns from the soft reset",
                     trial, PHASE[trial], READY_OFFSET[trial]));
      entry_window = 1'b0;
      handoff_ready = 1'b0;
      @(posedge clk_trk);
      trk_stretch = PHASE[trial];

      // capture a snapshot through the pins
      write_reg(IRQ_STATUS, 32'hFF);
      write_reg(COMMAND, 32'h1);
      wait_reg(STATUS, 32'h3, 32'h2, 3000.0, "capture done");
      read_reg(EPOCH, epoch);

      // every channel detects on its first pass
      for (int c = 0; c < 4; c++) begin
        write_reg(PROFILE_WINDOW + 32'(128 * c), 32'(256 * c));
        write_reg(PROFILE_WINDOW + 32'(128 * c) + 4, 32'd0);
        write_reg(bias_reg(c, BASE_FREQ), 32'h0040_0000 * 32'(c + 1));
        write_reg(bias_reg(c, BIAS_COUNT), 32'd1);
        write_reg(bias_reg(c, THRESHOLD), 32'd0);
        write_reg(bias_reg(c, PRN), 32'(prn_of(trial, c)));
        write_reg(bias_reg(c, PROFILE_START), epoch);
        write_reg(bias_reg(c, PROFILE_SHIFT), 32'd0);
      end
      for (int c = 0; c < 4; c++) begin
        write_reg(bias_reg(c, SWEEP_CMD), 32'h1);
      end
      write_reg(COMMAND, 32'h2);
      wait_reg(IRQ_STATUS, 32'hF0, 32'hF0, 1000.0, "four sweeps done");
      write_reg(COMMAND, 32'h4);
      wait_reg(STATUS, 32'h4, 32'h0, 400.0, "replay stopped");
      expect_reg(HANDOFF_STATUS, 32'h0, "HANDOFF_STATUS with four words queued");

      // tracking takes the word of channel 0, the other three stay queued
      entry_kept = dut.u_handoff_if.entry;
      entry_window = 1'b1;
      received.delete();
      @(negedge clk_trk);
      handoff_ready = 1'b1;
      @(negedge clk_trk);
      handoff_ready = 1'b0;
      if (received.size() != 1 || !word_of(received[0].word, trial, 0, epoch)) begin
        fail($sformatf("trial %0d: tracking did not take the word of channel 0 first", trial));
      end else if (!handoff_valid || !word_of(handoff_data, trial, 1, epoch)) begin
        fail($sformatf("trial %0d: the port does not show the word of channel 1 next", trial));
      end
      received.delete();
      repeat (20) @(negedge hclk);

      // set the core soft reset, tracking ready from a chosen time
      fork
        write_reg(RESET_CONTROL, 32'h1);
        begin
          @(address_driven);
          reset_time = $realtime + 30.0;
          #(30.0 + READY_OFFSET[trial]);
          handoff_ready = 1'b1;
        end
      join
      wait_ns(reset_time + 100.0 - $realtime);
      valid_window = 1'b1;
      wait_ns(reset_time + 1200.0 - $realtime);
      write_reg(RESET_CONTROL, 32'h0);
      wait_ns(3000.0);
      valid_window = 1'b0;

      // Words taken are the queued ones in order, each once, and none from
      // the reset's own synchronizer delay on.
      next_channel = 1;
      foreach (received[k]) begin
        matched = 1'b0;
        for (int c = next_channel; c < 4 && !matched; c++) begin
          if (word_of(received[k].word, trial, c, epoch)) begin
            matched = 1'b1;
            next_channel = c + 1;
          end
        end
        if (!matched) begin
          fail($sformatf("trial %0d: tracking took 0x%016h at %0.1f ns from the soft reset, not a queued word in order",
                         trial, received[k].word, received[k].time_ns - reset_time));
        end
        if (received[k].time_ns > reset_time) begin
          around++;
          if (received[k].time_ns - reset_time > last_after) begin
            last_after = received[k].time_ns - reset_time;
          end
        end
        note($sformatf("handoff_hold: trial %0d took 0x%016h at %0.1f ns from the soft reset",
                       trial, received[k].word, received[k].time_ns - reset_time));
      end
      taken_total += received.size();
      handoff_ready = 1'b0;
    end
    entry_window = 1'b0;

    note($sformatf("handoff_hold: %0d queued words taken around the resets, %0d of them after the soft reset write",
                   taken_total, around));
    $display("FIGURE handoff_hold_words_taken=%0d", taken_total);
    $display("FIGURE handoff_hold_words_after_reset=%0d", around);
    $display("FIGURE handoff_hold_last_word_after_reset_ns=%0.1f", last_after);
    if (around == 0) begin
      fail("no word was taken after the soft reset write, so the case was not reached");
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  string case_name;
  bit    use_uso = 1'b0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    use_uso = $test$plusargs("core_uso");

    // power-up reset
    note($sformatf("reset_hold: %s, core clock %s", case_name, use_uso ? "clk_uso" : "clk_sys"));
    #1200;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trk_rst_n = 1'b1;
    wait_ns(1000.0);

    if (case_name == "write_hold") begin
      run_write_hold();
    end else if (case_name == "handoff_hold") begin
      run_handoff_hold();
    end else begin
      fail($sformatf("unknown case '%s', give +case=write_hold or +case=handoff_hold", case_name));
    end

    if (errors == 0) begin
      $display("reset_hold: PASS");
      $finish;
    end else begin
      $fatal(1, "reset_hold: FAIL, %0d errors", errors);
    end
  end

  // watchdog
  initial begin
    #40ms;
    $fatal(1, "reset_hold: FAIL, watchdog");
  end

endmodule
