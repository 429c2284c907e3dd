// Wareham-ACQ top-level testbench
`timescale 1ns/1ps

module wareham_acq_tb;

  import acq_pkg::*;

  // core registers
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_CONTROL = 32'h004;
  localparam logic [31:0] REG_COMMAND = 32'h008;
  localparam logic [31:0] REG_STATUS = 32'h00C;
  localparam logic [31:0] REG_EPOCH = 32'h010;
  localparam logic [31:0] REG_IRQ_STATUS = 32'h014;
  localparam logic [31:0] REG_IRQ_ENABLE = 32'h018;
  localparam logic [31:0] REG_HANDOFF_STATUS = 32'h01C;

  // AHB-domain registers
  localparam logic [31:0] REG_RESET_CONTROL = 32'h800;
  localparam logic [31:0] REG_RESET_STATUS = 32'h804;

  // windows
  localparam logic [31:0] GRID_WINDOW = 32'h4000;
  localparam logic [31:0] SNAPSHOT_WINDOW = 32'h8000;
  localparam logic [31:0] PROFILE_WINDOW = 32'hC000;

  // channel bias register offsets
  localparam logic [31:0] OFS_BASE_FREQ = 32'h00;
  localparam logic [31:0] OFS_BIAS_STEP = 32'h04;
  localparam logic [31:0] OFS_BIAS_COUNT = 32'h08;
  localparam logic [31:0] OFS_THRESHOLD = 32'h0C;
  localparam logic [31:0] OFS_PRN = 32'h10;
  localparam logic [31:0] OFS_PROFILE_START = 32'h14;
  localparam logic [31:0] OFS_PROFILE_SHIFT = 32'h18;
  localparam logic [31:0] OFS_SWEEP_CMD = 32'h1C;
  localparam logic [31:0] OFS_SWEEP_STATUS = 32'h20;
  localparam logic [31:0] OFS_BEST_PEAK = 32'h24;
  localparam logic [31:0] OFS_BEST_INFO = 32'h28;
  localparam logic [31:0] OFS_MODEL_FREQ = 32'h2C;

  // register fields
  localparam logic [31:0] ID_VALUE = 32'h5741_0100;
  localparam logic [31:0] ST_CAPTURING = 32'h01;
  localparam logic [31:0] ST_VALID = 32'h02;
  localparam logic [31:0] ST_REPLAYING = 32'h04;
  localparam logic [31:0] ST_ABORTED = 32'h08;
  localparam logic [31:0] ST_REFUSED = 32'h10;
  localparam logic [31:0] ST_USO = 32'h20;
  localparam logic [31:0] CMD_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_REPLAY_START = 32'h2;
  localparam logic [31:0] CMD_REPLAY_STOP = 32'h4;
  localparam logic [31:0] IRQ_CAPTURE_DONE = 32'h01;
  localparam logic [31:0] IRQ_CAPTURE_ABORTED = 32'h02;
  localparam logic [31:0] SWEEP_START = 32'h1;
  localparam logic [31:0] SWEEP_STOP = 32'h2;

  // case files
  localparam int RECORD_WORDS = 64;
  localparam int RECORD_MAX = 64;
  localparam int GRID_MAX = 24;
  localparam int RAW_PERIOD = 65536;
  localparam int D20_SAMPLES = 3072;
  localparam int NO_GRID = -1;

  // sweep records written by tests/gen_cases.py
  localparam int REC_REVIEW_CA = 0;
  localparam int REC_REVIEW_L5 = 1;
  localparam int REC_REVIEW_E5A = 2;
  localparam int REC_REVIEW_L2C = 3;
  localparam int REC_NOISE_EQUAL = 4;
  localparam int REC_NOISE_ABOVE = 5;
  localparam int REC_NOISE_SECOND = 6;
  localparam int REC_NOISE_COUNT0 = 7;
  localparam int REC_WORKLOAD_CA = 8;
  localparam int REC_WORKLOAD_L5 = 9;
  localparam int REC_WORKLOAD_E5A = 10;
  localparam int REC_WORKLOAD_L2C = 11;
  localparam int REC_WORKLOAD_AGAIN = 12;
  localparam int REC_RECONFIG_OLD = 13;
  localparam int REC_RECONFIG_NEW = 14;
  localparam int REC_RESTART_LONG = 15;
  localparam int REC_RESTART_SHORT = 16;
  localparam int REC_STOP_E5A = 17;
  localparam int REC_WRAP_L2C = 18;
  localparam int REC_SINGLE_CA = 19;
  localparam int REC_SINGLE_L5 = 20;
  localparam int REC_SINGLE_E5A = 21;
  localparam int REC_SINGLE_L2C = 22;
  localparam int REC_COUNT = 23;

  // timing
  localparam realtime RESET_NS = 1000.0;
  localparam int RESET_SYNC_STAGES = 2;
  localparam int CAPTURE_OFFSET = 26;

  // clocks and resets
  logic clk_sys = 1'b0;
  logic clk_uso = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_trk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trk_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  realtime sys_half = 4.348;
  realtime uso_half = 8.146;
  realtime fe_half = 12.219;
  realtime trk_half = 5.0;
  realtime hclk_half = 10.0;

  // front end
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [31:0] haddr = 32'h0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = 32'h0;
  logic hready;
  logic hready_low = 1'b0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

  // handoff and recorder
  wire [63:0] handoff_data;
  wire handoff_valid;
  logic handoff_ready = 1'b0;
  logic [128:0] recorder_in = '0;
  wire [128:0] recorder_out;

  assign hready = hreadyout & ~hready_low;

  wareham_acq dut (
    .clk_sys(clk_sys),
    .clk_uso(clk_uso),
    .clk_fe(clk_fe),
    .clk_trk(clk_trk),
    .hclk(hclk_pin),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .trk_rst_n(trk_rst_n),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .handoff_data(handoff_data),
    .handoff_valid(handoff_valid),
    .handoff_ready(handoff_ready),
    .recorder_in(recorder_in),
    .recorder_out(recorder_out),
    .scan_in('0),
    .scan_out(),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // clock generators
  // The functional clocks can be held low, and the hclk pin with them,
  // while scan_clk runs in test mode.
  bit clocks_held = 1'b0;

  initial begin
    #0.3;
    forever begin
      #(sys_half);
      if (!clocks_held || clk_sys) clk_sys = ~clk_sys;
    end
  end

  initial begin
    #1.1;
    forever begin
      #(uso_half);
      if (!clocks_held || clk_uso) clk_uso = ~clk_uso;
    end
  end

  initial begin
    #2.7;
    forever begin
      #(fe_half);
      if (!clocks_held || clk_fe) clk_fe = ~clk_fe;
    end
  end

  initial begin
    #0.7;
    forever begin
      #(trk_half);
      if (!clocks_held || clk_trk) clk_trk = ~clk_trk;
    end
  end

  // hclk can be held low between cycles
  bit hclk_paused = 1'b0;

  initial begin
    #3.9;
    forever begin
      #(hclk_half);
      if (!hclk_paused) hclk = ~hclk;
    end
  end

  // In test mode scan_clk runs with hclk, so that the AHB master keeps its
  // timing while scan_clk clocks every domain.
  always @(hclk or test_mode) scan_clk = test_mode & hclk;

  wire hclk_pin = hclk & ~clocks_held;

  // ------------------------------------------------------------------
  // Run control and reporting
  // ------------------------------------------------------------------

  string test_name;
  int errors = 0;
  bit keep_going = 1'b0;
  bit checks_on = 1'b0;
  int unsigned random_state = 32'h1234_5678;
  realtime watchdog_us = 6500.0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  task automatic note(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s (at %0.3f us)", message, $realtime / 1000.0);
    if (!keep_going) $finish;
  endtask

  task automatic expect_equal(string name, logic [63:0] got, logic [63:0] expected);
    if (got !== expected) fail($sformatf("%s: got %h, expected %h", name, got, expected));
  endtask

  // watchdog
  initial begin
    #1;
    checks_on = 1'b1;
    case (test_name)
      "registers": watchdog_us = 1000.0;
      "capture": watchdog_us = 4000.0;
      "workload": watchdog_us = 5000.0;
      "noise": watchdog_us = 5500.0;
      default: watchdog_us = 6500.0;
    endcase
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin
    end
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
    $finish;
  end

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [63:0] raw_words [RAW_PERIOD / 16];
  logic [63:0] decimated_d2 [2 * 2048];
  logic [63:0] decimated_d8 [8 * 512];
  logic [63:0] decimated_d20 [20 * D20_SAMPLES / 16];
  logic [63:0] snapshot_signal [2048];
  logic [63:0] snapshot_noise [2048];
  logic [63:0] profile [64];
  logic [31:0] records [RECORD_MAX * RECORD_WORDS];
  logic [31:0] grids [GRID_MAX * 1024];

  task automatic load_cases();
    $readmemh("tests/cases/raw_fe.hex", raw_words);
    $readmemh("tests/cases/decimated_d2.hex", decimated_d2);
    $readmemh("tests/cases/decimated_d8.hex", decimated_d8);
    $readmemh("tests/cases/decimated_d20.hex", decimated_d20);
    $readmemh("tests/cases/snapshot_signal.hex", snapshot_signal);
    $readmemh("tests/cases/snapshot_noise.hex", snapshot_noise);
    $readmemh("tests/cases/profile.hex", profile);
    $readmemh("tests/cases/sweeps.hex", records);
    $readmemh("tests/cases/grids.hex", grids);

    // check that every record is where the bench expects it
    for (int r = 0; r < REC_COUNT; r++) begin
      if (records[r * RECORD_WORDS] !== {8'hA5, 8'h00, r[7:0], records[r * RECORD_WORDS + 1][7:0]})
        fail($sformatf("tests/cases/sweeps.hex: record %0d is missing or out of order", r));
    end
    if ($isunknown(raw_words[RAW_PERIOD / 16 - 1]) || $isunknown(decimated_d20[20 * D20_SAMPLES / 16 - 1])
        || $isunknown(snapshot_noise[2047]) || $isunknown(profile[63]))
      fail("tests/cases: a case file is short");
  endtask

  function automatic logic [31:0] rec(int record, int word);
    return records[record * RECORD_WORDS + word];
  endfunction

  // ------------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------------

  // The sample driven after fe_count falling edges is raw sample fe_count
  // of the periodic stream, taken by the design on the next rising edge.
  int unsigned fe_count = 0;
  int unsigned fe_release = 0;
  bit fe_release_exact = 1'b0;

  // Rising clk_fe edges since rst_n rose, counted from 1, and the raw
  // sample that edge 1 took. The epoch counter follows this count.
  int unsigned fe_rises = 0;
  int unsigned fe_first_raw = 0;

  always @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      fe_rises = 0;
    end else begin
      fe_rises++;
      if (fe_rises == 1) fe_first_raw = fe_count - 1;
    end
  end

  // From fe_source_start on, a snapshot can be driven instead, each sample
  // twice, which decimation by 2 turns back into the same sample.
  int fe_source = -1;
  int unsigned fe_source_start = 0;

  always @(negedge clk_fe) begin
    logic [63:0] word;
    logic [3:0] nibble;
    int unsigned sample;
    sample = (fe_count - fe_source_start) / 2;
    if (fe_source >= 0 && sample < 32768) begin
      word = fe_source == 0 ? snapshot_signal[sample / 16] : snapshot_noise[sample / 16];
      nibble = word[4 * (sample % 16) +: 4];
    end else begin
      word = raw_words[fe_count[15:4]];
      nibble = word[4 * fe_count[3:0] +: 4];
    end
    fe_i <= nibble[3:2];
    fe_q <= nibble[1:0];
    fe_count <= fe_count + 1;
  end

  // ------------------------------------------------------------------
  // Pin-change timing: outputs move only on their own clock or reset
  // ------------------------------------------------------------------

  realtime trk_rise = -1.0;
  realtime trk_reset_fall = -1.0;
  realtime hclk_rise = -1.0;
  realtime hclk_fall = -1.0;
  realtime hreset_fall = -1.0;

  // clock of the tracking-side ports, scan_clk in test mode
  wire trk_side_clock = test_mode ? scan_clk : clk_trk;

  always @(posedge trk_side_clock) trk_rise = $realtime;
  always @(negedge trk_rst_n) trk_reset_fall = $realtime;
  always @(posedge hclk) hclk_rise = $realtime;
  always @(negedge hclk) hclk_fall = $realtime;
  always @(negedge hresetn) hreset_fall = $realtime;

  always @(handoff_valid or handoff_data or recorder_out) begin
    if (checks_on && $realtime != trk_rise && $realtime != trk_reset_fall)
      fail("handoff or recorder output changed away from an edge of their clock");
  end

  always @(hreadyout or hresp or irq) begin
    if (checks_on && $realtime != hclk_rise && $realtime != hreset_fall)
      fail("AHB response or irq changed away from an hclk edge");
  end

  // AHB slave response while hresetn is low
  always @(negedge hclk) begin
    if (checks_on && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("AHB response not OKAY during hresetn: hreadyout %b hresp %b", hreadyout, hresp));
  end

  // Outputs are known from the first edge of their clock on, and from
  // power-up until the first access nothing is pending.
  bit power_up_window = 1'b0;

  always @(negedge hclk) begin
    if (checks_on && $isunknown({hreadyout, hresp, irq, hrdata}))
      fail($sformatf("AHB outputs unknown: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
    if (checks_on && power_up_window && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0))
      fail($sformatf("after power-up: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
  end

  // ------------------------------------------------------------------
  // Recorder bus
  // ------------------------------------------------------------------

  // Each candidate releases the stages a different number of clk_trk
  // edges after trk_rst_n rises, because the synchronizer depth is the
  // design's choice; candidates that disagree with recorder_out drop out.
  localparam int RELEASE_CANDIDATES = 6;
  logic [128:0] stage_first [RELEASE_CANDIDATES];
  logic [128:0] stage_second [RELEASE_CANDIDATES];
  bit candidate_alive [RELEASE_CANDIDATES] = '{RELEASE_CANDIDATES{1'b1}};
  int trk_edges = 0;
  bit recorder_pattern = 1'b0;

  always @(posedge trk_side_clock or negedge trk_rst_n) begin
    if (!trk_rst_n) begin
      trk_edges <= 0;
      for (int k = 0; k < RELEASE_CANDIDATES; k++) begin
        stage_first[k] <= '0;
        stage_second[k] <= '0;
      end
    end else begin
      trk_edges <= trk_edges + 1;
      for (int k = 0; k < RELEASE_CANDIDATES; k++) begin
        if (trk_edges >= k) begin
          stage_first[k] <= recorder_in;
          stage_second[k] <= stage_first[k];
        end
      end
    end
  end

  // While scan_en is high the layout's netlist shifts its chains, so the
  // tracking-side port values are not checked again until trk_rst_n.
  bit trk_unknown = 1'b0;

  always @(posedge scan_en) trk_unknown = 1'b1;

  always @(negedge trk_side_clock) begin
    bit any;
    if (!trk_rst_n) trk_unknown = 1'b0;
    if (checks_on && !trk_unknown) begin
      if (!trk_rst_n) begin
        if (recorder_out !== '0) fail("recorder_out not zero during trk_rst_n");
        for (int k = 0; k < RELEASE_CANDIDATES; k++) candidate_alive[k] = 1'b1;
      end else begin
        any = 1'b0;
        for (int k = 0; k < RELEASE_CANDIDATES; k++) begin
          if (candidate_alive[k] && recorder_out === stage_second[k]) any = 1'b1;
          else candidate_alive[k] = 1'b0;
        end
        if (!any) fail($sformatf("recorder_out %h is not recorder_in two clk_trk edges earlier", recorder_out));
      end
    end

    // drive the next word, now and then all ones or all zeros
    case (random_word() % 16)
      0: recorder_in = '1;
      1: recorder_in = '0;
      default: recorder_in = {random_word(), random_word(), random_word(), random_word(), random_word()};
    endcase
  end

  // ------------------------------------------------------------------
  // Handoff port
  // ------------------------------------------------------------------

  // ready: 0 low, 1 high, 2 random
  int ready_mode = 1;
  bit core_in_reset = 1'b1;
  int core_reset_edges = 0;
  logic [63:0] received [$];
  realtime received_time [$];
  logic [63:0] expected_words [$];
  int expected_keys [$];
  logic last_valid = 1'b0;
  realtime valid_rise_time [$];
  logic last_ready = 1'b0;
  logic [63:0] last_data = '0;

  always @(posedge trk_side_clock) begin
    if (trk_rst_n && handoff_valid && handoff_ready) begin
      received.push_back(handoff_data);
      received_time.push_back($realtime);
    end
  end

  always @(negedge trk_side_clock) begin
    if (core_in_reset) core_reset_edges++;
    else core_reset_edges = 0;
    if (checks_on && !trk_unknown) begin
      if (!trk_rst_n && handoff_valid !== 1'b0) fail("handoff_valid high during trk_rst_n");
      if (core_reset_edges > 8 && handoff_valid !== 1'b0) fail("handoff_valid high while the core is in reset");
      if (trk_rst_n && !core_in_reset && last_valid && !last_ready
          && (handoff_valid !== 1'b1 || handoff_data !== last_data))
        fail("handoff word withdrawn or changed before it was taken");
    end
    if (handoff_valid === 1'b1 && last_valid !== 1'b1) valid_rise_time.push_back($realtime - trk_half);
    last_valid = handoff_valid;
    last_data = handoff_data;
    case (ready_mode)
      0: handoff_ready = 1'b0;
      1: handoff_ready = 1'b1;
      default: handoff_ready = random_word() % 3 != 0;
    endcase
    last_ready = handoff_ready;
  end

  task automatic expect_handoff(logic [63:0] word, int key);
    int position;
    position = expected_words.size();
    while (position > 0 && expected_keys[position - 1] > key) position--;
    expected_words.insert(position, word);
    expected_keys.insert(position, key);
  endtask

  // compare every word taken so far with the expected words, in order
  task automatic check_handoffs(realtime timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (received.size() < expected_words.size() && $realtime < limit) #100;
    #200;
    if (received.size() != expected_words.size())
      fail($sformatf("handoff: %0d words taken, %0d expected", received.size(), expected_words.size()));
    for (int k = 0; k < received.size() && k < expected_words.size(); k++)
      expect_equal($sformatf("handoff word %0d", k), received[k], expected_words[k]);
    note($sformatf("handoff: %0d words checked", received.size()));
    received.delete();
    received_time.delete();
    expected_words.delete();
    expected_keys.delete();
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  localparam int BEAT_MAX = 16;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  logic [31:0] beat_addr [BEAT_MAX];
  bit beat_write [BEAT_MAX];
  logic [31:0] beat_wdata [BEAT_MAX];
  logic [2:0] beat_size [BEAT_MAX];
  logic [31:0] beat_rdata [BEAT_MAX];
  bit beat_error [BEAT_MAX];
  bit beat_lost [BEAT_MAX];
  bit bus_owned = 1'b0;
  int bus_timeout = 20000;

  task automatic bus_acquire();
    if ($realtime != hclk_fall) @(negedge hclk);
    while (bus_owned) @(negedge hclk);
    bus_owned = 1'b1;
  endtask

  task automatic bus_release();
    bus_owned = 1'b0;
  endtask

  // Between transfers the bus shows either an IDLE to this slave or a
  // transfer to another slave, which must both be ignored.
  task automatic bus_idle();
    if (random_word() % 2 == 0) begin
      hsel = 1'b1;
      htrans = HTRANS_IDLE;
    end else begin
      hsel = 1'b0;
      htrans = HTRANS_NONSEQ;
    end
    haddr = random_word() % 2 == 0 ? REG_COMMAND : REG_RESET_CONTROL;
    hwrite = random_word() % 2;
    hsize = 3'd2;
    hburst = 3'd0;
  endtask

  task automatic bus_address(int beat, int count);
    hsel = 1'b1;
    haddr = beat_addr[beat];
    htrans = beat != 0 && beat_addr[beat] == beat_addr[beat - 1] + 4 ? HTRANS_SEQ : HTRANS_NONSEQ;
    hwrite = beat_write[beat];
    hsize = beat_size[beat];
    hburst = count == 1 ? 3'd0 : 3'd1;
    hprot = 4'b0011;
  endtask

  // Run count beats as one burst, each address in the previous data phase.
  // Starts and ends on a falling edge of hclk; the last beat completes on
  // the following rising edge. An ERROR cancels the rest of the burst.
  task automatic bus_run(int count);
    int next;
    int current;
    int waits;
    bit first_error;
    bit ready_now;
    bit resp_now;
    logic [31:0] data_now;

    for (int k = 0; k < count; k++) begin
      beat_error[k] = 1'b1;
      beat_lost[k] = 1'b1;
      beat_rdata[k] = 'x;
    end
    bus_address(0, count);
    next = 1;
    current = 0;
    @(negedge hclk);
    forever begin
      hwdata = beat_write[current] ? beat_wdata[current] : random_word();
      if (next < count) begin
        bus_address(next, count);
        next++;
      end else begin
        bus_idle();
      end
      waits = 0;
      first_error = 1'b0;
      forever begin
        ready_now = hreadyout;
        resp_now = hresp;
        data_now = hrdata;
        if (!hresetn) begin
          bus_idle();
          hsel = 1'b0;
          return;
        end
        if (ready_now) break;
        if (resp_now) begin
          if (first_error) fail("AHB: ERROR response with more than one wait cycle");
          first_error = 1'b1;
          bus_idle();
          if (next > current + 1) next = current + 1;
        end else if (first_error) begin
          fail("AHB: ERROR first cycle not followed by the second");
        end
        @(negedge hclk);
        waits++;
        if (waits > bus_timeout) begin
          fail($sformatf("AHB: no response to %h after %0d cycles", beat_addr[current], waits));
          return;
        end
      end
      if (resp_now && !first_error) fail($sformatf("AHB: ERROR to %h without its first cycle", beat_addr[current]));
      beat_rdata[current] = data_now;
      beat_error[current] = resp_now;
      beat_lost[current] = 1'b0;
      current++;
      if (current >= count || resp_now) begin
        if (next > current) bus_idle();
        return;
      end
      @(negedge hclk);
    end
  endtask

  // One process runs every burst, so that the bus sequence is compiled
  // once rather than at each call.
  int run_count = 0;
  bit run_request = 1'b0;

  initial forever begin
    wait (run_request);
    bus_run(run_count);
    run_request = 1'b0;
  end

  task automatic bus_execute(int count);
    run_count = count;
    run_request = 1'b1;
    wait (!run_request);
  endtask

  task automatic ahb_access(logic [31:0] addr, bit write, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error);
    bus_acquire();
    beat_addr[0] = addr;
    beat_write[0] = write;
    beat_wdata[0] = wdata;
    beat_size[0] = size;
    bus_execute(1);
    rdata = beat_rdata[0];
    error = beat_error[0];
    bus_release();
  endtask

  task automatic reg_read(logic [31:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(addr, 1'b0, 32'h0, 3'd2, data, error);
    if (error) fail($sformatf("read %h: ERROR response", addr));
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(addr, 1'b1, data, 3'd2, unused, error);
    if (error) fail($sformatf("write %h: ERROR response", addr));
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    expect_equal(name, data, expected);
  endtask

  task automatic reg_expect_masked(logic [31:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read(addr, data);
    expect_equal(name, data & mask, expected & mask);
  endtask

  task automatic expect_error(logic [31:0] addr, bit write, logic [2:0] size, string name);
    logic [31:0] data;
    bit error;
    ahb_access(addr, write, random_word(), size, data, error);
    if (!error) fail($sformatf("%s: OKAY response, ERROR expected", name));
  endtask

  // bulk transfers through a staging array, in bursts of sixteen
  logic [31:0] bulk [8192];

  task automatic bulk_transfer(logic [31:0] base, int count, bit write);
    int done;
    int beats;
    done = 0;
    while (done < count) begin
      beats = count - done < BEAT_MAX ? count - done : BEAT_MAX;
      bus_acquire();
      for (int k = 0; k < beats; k++) begin
        beat_addr[k] = base + 4 * (done + k);
        beat_write[k] = write;
        beat_wdata[k] = bulk[done + k];
        beat_size[k] = 3'd2;
      end
      bus_execute(beats);
      for (int k = 0; k < beats; k++) begin
        if (beat_error[k]) fail($sformatf("%s %h: ERROR response", write ? "write" : "read", beat_addr[k]));
        if (!write) bulk[done + k] = beat_rdata[k];
      end
      bus_release();
      done += beats;
    end
  endtask

  // ------------------------------------------------------------------
  // Register helpers
  // ------------------------------------------------------------------

  function automatic logic [31:0] bias_reg(int channel, logic [31:0] offset);
    return 32'h100 + 32'h40 * channel + offset;
  endfunction

  function automatic logic [31:0] cfg_reg(int channel, int index);
    return 32'h400 + 32'h40 * channel + 4 * index;
  endfunction

  task automatic ahb_idle(int cycles);
    bus_acquire();
    @(negedge hclk);
    repeat (cycles) begin
      if (checks_on && hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("AHB: response not OKAY on an idle bus");
      @(negedge hclk);
    end
    bus_release();
  endtask

  // falling hclk edges since time zero
  int hclk_cycles = 0;
  always @(negedge hclk) hclk_cycles++;

  task automatic wait_cycle(int cycle);
    while (hclk_cycles < cycle) @(negedge hclk);
  endtask

  task automatic wait_us(realtime microseconds);
    #(microseconds * 1000.0);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, realtime timeout_us, string name);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value) return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS %h after %0.1f us", name, status, timeout_us));
        return;
      end
      ahb_idle(20);
    end
  endtask

  task automatic wait_reset_status(logic [31:0] value, realtime timeout_us, string name);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      reg_read(REG_RESET_STATUS, status);
      if (status[2:0] == value[2:0]) return;
      if ($realtime > limit) begin
        fail($sformatf("%s: RESET_STATUS %h after %0.1f us", name, status, timeout_us));
        return;
      end
    end
  endtask

  task automatic wait_irq(realtime timeout_us, string name);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (irq !== 1'b1) begin
      @(negedge hclk);
      if ($realtime > limit) begin
        fail($sformatf("%s: no interrupt after %0.1f us", name, timeout_us));
        return;
      end
    end
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE a few hclk cycles later
  task automatic expect_irq_pin(logic value, string name);
    ahb_idle(8);
    if (irq !== value) fail($sformatf("%s: irq %b, expected %b", name, irq, value));
  endtask

  task automatic clear_irq(logic [31:0] bits);
    logic [31:0] status;
    reg_write(REG_IRQ_STATUS, bits);
    reg_read(REG_IRQ_STATUS, status);
    if ((status & bits) != 0) fail($sformatf("IRQ_STATUS %h: bits %h not cleared", status, bits));
  endtask

  task automatic expect_core_idle_registers(string name);
    logic [31:0] status;
    reg_expect(REG_ID, ID_VALUE, {name, ": ID"});
    reg_expect(REG_CONTROL, 32'h0, {name, ": CONTROL"});
    reg_read(REG_STATUS, status);
    expect_equal({name, ": STATUS"}, status & ~ST_REFUSED & ~ST_ABORTED, 32'h0);
    reg_expect(REG_EPOCH, 32'h0, {name, ": EPOCH"});
    reg_expect(REG_IRQ_STATUS, 32'h0, {name, ": IRQ_STATUS"});
    reg_expect(REG_IRQ_ENABLE, 32'h0, {name, ": IRQ_ENABLE"});
    reg_expect(REG_HANDOFF_STATUS, 32'h0, {name, ": HANDOFF_STATUS"});
    for (int c = 0; c < 4; c++) begin
      for (int offset = 0; offset <= 'h2C; offset += 4) begin
        if (offset != OFS_SWEEP_CMD)
          reg_expect(bias_reg(c, offset), 32'h0, $sformatf("%s: channel %0d register %h", name, c, offset));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic [31:0] reset_control = 32'h0;

  // Release the core domain and wait until the AHB side sees it out of reset.
  task automatic release_settle(string name);
    wait_reset_status(32'h0, 4.0, name);
    core_in_reset = 1'b0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trk_rst_n = 1'b0;
    core_in_reset = 1'b1;
    power_up_window = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trk_rst_n = 1'b1;
    fe_release = fe_count;
    fe_release_exact = 1'b1;
    repeat (RESET_SYNC_STAGES + 1) @(negedge hclk);
    power_up_window = 1'b0;
    release_settle("power-up");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_RESET_CONTROL, 32'h0, "RESET_CONTROL after power-up");
    note("power-up reset released");
  endtask

  task automatic set_reset_control(logic [31:0] value);
    reg_write(REG_RESET_CONTROL, value);
    reset_control = value;
    if (value[0]) core_in_reset = 1'b1;
  endtask

  // Soft reset pulse of exactly the minimum length: the clearing write is
  // issued fifty hclk cycles after the setting one, so both take effect
  // the same number of cycles after their address phase.
  task automatic soft_reset_pulse(logic [31:0] bits, string name);
    int start;
    bus_acquire();
    start = hclk_cycles;
    bus_release();
    set_reset_control(bits);
    wait_reset_status(bits & 32'h3, 2.0, {name, " asserted"});
    bus_acquire();
    wait_cycle(start + int'(RESET_NS / (2.0 * hclk_half)));
    bus_release();
    set_reset_control(32'h0);
    if (bits[1]) begin
      fe_release = fe_count;
      fe_release_exact = 1'b0;
    end
    wait_reset_status(32'h0, 2.0, {name, " released"});
  endtask

  // ------------------------------------------------------------------
  // Captures and the snapshot window
  // ------------------------------------------------------------------

  logic [31:0] snapshot_epoch = 32'h0;
  logic [63:0] snapshot_words [2048];

  function automatic logic [3:0] decimated_nibble(int factor, int phase, int unsigned index);
    logic [63:0] word;
    case (factor)
      2: begin
        index = index % 32768;
        word = decimated_d2[phase * 2048 + index / 16];
      end
      8: begin
        index = index % 8192;
        word = decimated_d8[phase * 512 + index / 16];
      end
      default: begin
        if (index >= D20_SAMPLES) return 4'hx;
        word = decimated_d20[phase * (D20_SAMPLES / 16) + index / 16];
      end
    endcase
    return word[4 * (index % 16) +: 4];
  endfunction

  function automatic logic [63:0] decimated_word(int factor, int phase, int unsigned index);
    logic [63:0] word;
    for (int k = 0; k < 16; k++) word[4 * k +: 4] = decimated_nibble(factor, phase, index + k);
    return word;
  endfunction

  task automatic read_snapshot(int first, int count);
    bulk_transfer(SNAPSHOT_WINDOW + 8 * first, 2 * count, 1'b0);
    for (int w = 0; w < count; w++) snapshot_words[first + w] = {bulk[2 * w + 1], bulk[2 * w]};
  endtask

  task automatic write_snapshot_words(int first, int count);
    for (int w = 0; w < count; w++) begin
      bulk[2 * w] = snapshot_words[first + w][31:0];
      bulk[2 * w + 1] = snapshot_words[first + w][63:32];
    end
    bulk_transfer(SNAPSHOT_WINDOW + 8 * first, 2 * count, 1'b1);
  endtask

  function automatic logic [63:0] fill_word(int w);
    return {16'hF11E, w[15:0], 16'hD0D0, ~w[15:0]};
  endfunction

  task automatic prefill_snapshot(int count);
    for (int w = 0; w < count; w++) snapshot_words[w] = fill_word(w);
    write_snapshot_words(0, count);
  endtask

  task automatic load_snapshot(int which);
    for (int w = 0; w < 2048; w++) snapshot_words[w] = which == 0 ? snapshot_signal[w] : snapshot_noise[w];
    write_snapshot_words(0, 2048);
    note($sformatf("snapshot %s loaded", which == 0 ? "signal" : "noise"));
  endtask

  task automatic load_profile();
    for (int j = 0; j < 64; j++) begin
      bulk[2 * j] = profile[j][31:0];
      bulk[2 * j + 1] = profile[j][63:32];
    end
    bulk_transfer(PROFILE_WINDOW, 128, 1'b1);
  endtask

  // Match the first snapshot words against the decimated stream and return
  // the raw sample (modulo the stream period) that the first word starts at.
  // Words after the matching run must still hold the fill pattern.
  int capture_words = 0;

  int match_factor;
  int match_words;
  int match_minimum;
  int unsigned match_position;
  bit match_request = 1'b0;

  // the search runs in one process, so that it is compiled once
  initial forever begin
    wait (match_request);
    match_search(match_factor, match_words, match_minimum, match_position);
    match_request = 1'b0;
  end

  task automatic match_capture(int factor, int words, int minimum, output int unsigned position);
    match_factor = factor;
    match_words = words;
    match_minimum = minimum;
    match_request = 1'b1;
    wait (!match_request);
    position = match_position;
  endtask

  task automatic match_search(int factor, int words, int minimum, output int unsigned position);
    int unsigned length;
    int matched;
    int best;
    length = factor == 2 ? 32768 : factor == 8 ? 8192 : D20_SAMPLES - 16 * words;
    best = 0;
    position = 0;
    for (int p = 0; p < factor; p++) begin
      for (int unsigned i = 0; i < length; i++) begin
        if (decimated_nibble(factor, p, i) == snapshot_words[0][3:0]
            && decimated_word(factor, p, i) == snapshot_words[0]) begin
          matched = 1;
          while (matched < words && decimated_word(factor, p, i + 16 * matched) == snapshot_words[matched])
            matched++;
          if (matched > best) begin
            best = matched;
            position = (p + factor * i) % RAW_PERIOD;
          end
        end
      end
    end
    capture_words = best;
    if (best < minimum) begin
      for (int w = 0; w < 4; w++) $display("  snapshot word %0d: %h", w, snapshot_words[w]);
      fail($sformatf("capture at decimation %0d: %0d words follow the driven stream, %0d expected",
                     factor, best, minimum));
      return;
    end

    // an aborted capture leaves the rest of the window untouched
    for (int w = best; w < words; w++) begin
      if (snapshot_words[w] !== fill_word(w))
        fail($sformatf("capture: word %0d is %h, neither the stream nor the fill", w, snapshot_words[w]));
    end
  endtask

  // EPOCH is the epoch count after the clk_fe edge that took the first raw
  // sample of the snapshot: edge n after rst_n rose leaves n - 2, and edges
  // 1 and 2 leave 0.
  task automatic check_epoch(int unsigned first_raw, logic [31:0] epoch, string name);
    int unsigned edge_number;
    logic [31:0] expected;
    edge_number = first_raw - fe_first_raw + 1;
    expected = edge_number < 2 ? 32'd0 : edge_number - 2;
    if (epoch !== expected)
      fail($sformatf("%s: EPOCH %0d, expected %0d for clk_fe edge %0d after rst_n", name, epoch, expected, edge_number));
    else
      note($sformatf("%s: EPOCH %0d, the count at clk_fe edge %0d after rst_n", name, epoch, edge_number));
  endtask

  // a raw sample matched modulo the stream period, taken after the command
  int unsigned capture_issued = 0;

  function automatic int unsigned raw_after_command(int unsigned position);
    return capture_issued + (position - capture_issued) % RAW_PERIOD;
  endfunction

  task automatic start_capture();
    capture_issued = fe_count;
    reg_write(REG_COMMAND, CMD_CAPTURE);
  endtask

  // full capture; returns with snapshot valid and capture done cleared
  task automatic capture_and_wait(int factor, string name);
    logic [31:0] status;
    logic [31:0] enable;
    reg_read(REG_IRQ_ENABLE, enable);
    reg_write(REG_IRQ_ENABLE, enable | IRQ_CAPTURE_DONE);
    start_capture();
    reg_read(REG_STATUS, status);
    expect_equal({name, ": STATUS after capture"}, status & (ST_CAPTURING | ST_VALID | ST_REFUSED), ST_CAPTURING);
    wait_irq(1.1 * 32768 * factor * 2.0 * fe_half / 1000.0 + 20.0, name);
    reg_read(REG_STATUS, status);
    expect_equal({name, ": STATUS after capture done"}, status & (ST_CAPTURING | ST_VALID), ST_VALID);
    reg_expect_masked(REG_IRQ_STATUS, IRQ_CAPTURE_DONE, IRQ_CAPTURE_DONE, {name, ": IRQ_STATUS capture done"});
    clear_irq(IRQ_CAPTURE_DONE);
    reg_write(REG_IRQ_ENABLE, enable);
    reg_read(REG_EPOCH, snapshot_epoch);
    note($sformatf("%s: capture done, EPOCH %0d", name, snapshot_epoch));
  endtask

  // spot check a completed capture in each bank, with its epoch
  task automatic check_capture_spots(int factor, string name);
    int unsigned position;
    read_snapshot(0, 4);
    match_capture(factor, 4, 4, position);
    check_epoch(raw_after_command(position), snapshot_epoch, name);
    for (int bank = 1; bank < 4; bank++) begin
      read_snapshot(512 * bank - 1, 2);
      expect_equal($sformatf("%s: word %0d", name, 512 * bank - 1), snapshot_words[512 * bank - 1],
                   decimated_word(factor, position % factor, position / factor + 16 * (512 * bank - 1)));
      expect_equal($sformatf("%s: word %0d", name, 512 * bank), snapshot_words[512 * bank],
                   decimated_word(factor, position % factor, position / factor + 16 * 512 * bank));
    end
  endtask

  // ------------------------------------------------------------------
  // Sweeps
  // ------------------------------------------------------------------

  int sweep_record [4] = '{-1, -1, -1, -1};
  bit sweep_active [4] = '{4{1'b0}};
  bit sweep_pass_zero [4] = '{4{1'b0}};
  int sweep_index [4] = '{4{0}};
  int sweep_key [4] = '{4{0}};
  int sweep_generation [4] = '{4{0}};
  int sweep_start_serial [4] = '{4{0}};
  logic [5:0] sweep_prn [4] = '{4{6'd0}};
  realtime sweep_change_time [4][64];
  int boundary_serial = 0;
  realtime boundary_time = -1.0e9;
  bit replay_running = 1'b0;
  bit replay_stop_sent = 1'b0;
  bit auto_stop = 1'b1;
  realtime core_period = 8.696;

  function automatic logic [31:0] pass_peak(int record, int index);
    return rec(record, 32 + 4 * index);
  endfunction

  function automatic logic [31:0] pass_info(int record, int index);
    return rec(record, 33 + 4 * index);
  endfunction

  function automatic int final_index(int c);
    return sweep_pass_zero[c] ? 0 : int'(rec(sweep_record[c], 18)) - 1;
  endfunction

  // write a channel's code and bias registers and check the read-back
  task automatic configure_channel(int record, bit threshold_zero, logic [5:0] prn);
    int c;
    logic [31:0] threshold;
    c = rec(record, 1);
    threshold = threshold_zero ? 32'h0 : rec(record, 13);
    for (int a = 0; a < 7; a++) reg_write(cfg_reg(c, a), rec(record, 3 + a));
    reg_write(bias_reg(c, OFS_BASE_FREQ), rec(record, 10));
    reg_write(bias_reg(c, OFS_BIAS_STEP), rec(record, 11));
    reg_write(bias_reg(c, OFS_BIAS_COUNT), rec(record, 12));
    reg_write(bias_reg(c, OFS_THRESHOLD), threshold);
    reg_write(bias_reg(c, OFS_PRN), {26'h0, prn});
    reg_write(bias_reg(c, OFS_PROFILE_START), snapshot_epoch - rec(record, 15));
    reg_write(bias_reg(c, OFS_PROFILE_SHIFT), rec(record, 16));
    reg_expect(bias_reg(c, OFS_BASE_FREQ), rec(record, 10), "BASE_FREQ");
    reg_expect(bias_reg(c, OFS_BIAS_STEP), rec(record, 11), "BIAS_STEP");
    reg_expect(bias_reg(c, OFS_BIAS_COUNT), rec(record, 12) & 32'h3F, "BIAS_COUNT");
    reg_expect(bias_reg(c, OFS_THRESHOLD), threshold, "THRESHOLD");
    reg_expect(bias_reg(c, OFS_PRN), {26'h0, prn}, "PRN");
    reg_expect(bias_reg(c, OFS_PROFILE_START), snapshot_epoch - rec(record, 15), "PROFILE_START");
    reg_expect(bias_reg(c, OFS_PROFILE_SHIFT), rec(record, 16) & 32'h1F, "PROFILE_SHIFT");
    sweep_record[c] = record;
    sweep_pass_zero[c] = threshold_zero;
    sweep_prn[c] = prn;
  endtask

  task automatic start_sweep(int c, int key);
    sweep_generation[c]++;
    reg_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_START);
    sweep_active[c] = 1'b1;
    sweep_index[c] = 0;
    sweep_key[c] = key;
    sweep_start_serial[c] = boundary_serial;
    sweep_change_time[c][0] = $realtime;
    reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h1, $sformatf("channel %0d SWEEP_STATUS after start", c));
    reg_expect(bias_reg(c, OFS_BEST_PEAK), 32'h0, $sformatf("channel %0d BEST_PEAK after start", c));
    reg_expect(bias_reg(c, OFS_BEST_INFO), 32'h0, $sformatf("channel %0d BEST_INFO after start", c));
  endtask

  task automatic replay_start();
    logic [31:0] status;
    reg_write(REG_COMMAND, CMD_REPLAY_START);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after replay start", status & (ST_REPLAYING | ST_REFUSED | ST_CAPTURING), ST_REPLAYING);
    replay_running = 1'b1;
    replay_stop_sent = 1'b0;
    boundary_serial++;
    boundary_time = $realtime;
  endtask

  task automatic replay_stop();
    reg_write(REG_COMMAND, CMD_REPLAY_STOP);
    replay_stop_sent = 1'b1;
  endtask

  task automatic wait_replay_idle();
    if (replay_running && !replay_stop_sent) replay_stop();
    wait_status(ST_REPLAYING, 32'h0, 1.3 * PASS_PERIOD * 2.0 * uso_half / 1000.0, "replay stop");
    replay_running = 1'b0;
  endtask

  task automatic read_grid(int c, int grid, string name);
    int mismatches;
    bulk_transfer(GRID_WINDOW + 32'h1000 * c, 32 * NUM_DELAYS, 1'b0);
    mismatches = 0;
    for (int e = 0; e < 32 * NUM_DELAYS; e++) begin
      if (bulk[e] !== grids[1024 * grid + e]) begin
        if (mismatches < 4)
          $display("  grid entry delay %0d bin %0d: %0d, model %0d", e / 32, e % 32, bulk[e], grids[1024 * grid + e]);
        mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d grid entries differ from the model", name, mismatches));
    else note($sformatf("%s: grid matches the model", name));
  endtask

  // final state of a sweep that has stopped running
  task automatic finish_sweep(int c);
    int r;
    string name;
    logic [31:0] expected_status;
    logic [31:0] expected_peak;
    logic [31:0] expected_info;
    logic [63:0] word;
    r = sweep_record[c];
    name = $sformatf("channel %0d record %0d", c, r);
    expected_status = sweep_pass_zero[c] ? 32'h2 : rec(r, 19);
    expected_peak = sweep_pass_zero[c] ? 32'h0 : rec(r, 20);
    expected_info = sweep_pass_zero[c] ? 32'h0 : rec(r, 21);
    reg_expect(bias_reg(c, OFS_SWEEP_STATUS), expected_status, {name, " SWEEP_STATUS"});
    reg_expect(bias_reg(c, OFS_BEST_PEAK), expected_peak, {name, " BEST_PEAK"});
    reg_expect(bias_reg(c, OFS_BEST_INFO), expected_info, {name, " BEST_INFO"});
    reg_expect(bias_reg(c, OFS_MODEL_FREQ), rec(r, 17), {name, " MODEL_FREQ"});
    reg_expect_masked(REG_IRQ_STATUS, 32'h10 << c, 32'h10 << c, {name, " IRQ_STATUS sweep done"});
    clear_irq(32'h10 << c);
    if (sweep_pass_zero[c] || rec(r, 23) != 0) begin
      if (sweep_pass_zero[c])
        word = {sweep_prn[c], c[1:0], pass_info(r, 0)[12:8], pass_info(r, 0)[4:0], 6'd0, 8'd0, snapshot_epoch};
      else
        word = {sweep_prn[c], rec(r, 22)[25:0], snapshot_epoch};
      expect_handoff(word, 4 * (sweep_key[c] + final_index(c)) + c);
    end
    if (!sweep_pass_zero[c] && int'(rec(r, 24)) != NO_GRID) read_grid(c, rec(r, 24), name);
    sweep_active[c] = 1'b0;
    note($sformatf("%s: sweep ended after %0d passes as expected", name, final_index(c) + 1));
  endtask

  // poll the running sweeps until the channels in mask have all ended
  task automatic poll_sweeps(logic [3:0] mask, realtime timeout_us);
    realtime limit;
    logic [31:0] status;
    logic [31:0] peak;
    logic [31:0] info;
    int generation;
    int index;
    bit all_final;
    bit any_active;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      any_active = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (!mask[c] || !sweep_active[c]) continue;
        any_active = 1'b1;
        generation = sweep_generation[c];
        reg_read(bias_reg(c, OFS_SWEEP_STATUS), status);
        if (generation != sweep_generation[c] || !sweep_active[c]) continue;
        index = status[13:8];
        if (index != sweep_index[c]) begin
          if (index != sweep_index[c] + 1 || index > final_index(c))
            fail($sformatf("channel %0d: pass index went from %0d to %0d", c, sweep_index[c], index));

          // the pass that just ended did not detect, so the best is known
          reg_read(bias_reg(c, OFS_BEST_PEAK), peak);
          reg_read(bias_reg(c, OFS_BEST_INFO), info);
          if (generation == sweep_generation[c]) begin
            expect_equal($sformatf("channel %0d BEST_PEAK after pass %0d", c, sweep_index[c]), peak,
                         rec(sweep_record[c], 34 + 4 * sweep_index[c]));
            expect_equal($sformatf("channel %0d BEST_INFO after pass %0d", c, sweep_index[c]), info,
                         rec(sweep_record[c], 35 + 4 * sweep_index[c]));
          end
          sweep_index[c] = index;
          sweep_change_time[c][index] = $realtime;
          if ($realtime - boundary_time > 1000.0 * core_period) begin
            boundary_serial++;
            boundary_time = $realtime;
          end
        end
        if (status[0] == 1'b0) begin
          finish_sweep(c);
        end else if (status[2:1] != 2'b00) begin
          fail($sformatf("channel %0d: SWEEP_STATUS %h running with a result", c, status));
        end
      end

      // stop the replay once every sweep left is in its last pass
      if (auto_stop && replay_running && !replay_stop_sent) begin
        all_final = 1'b1;
        for (int c = 0; c < 4; c++) begin
          if (sweep_active[c] && (sweep_index[c] != final_index(c)
                                  || (boundary_serial <= sweep_start_serial[c] && !pass_begun(c))))
            all_final = 1'b0;
        end
        if (all_final) replay_stop();
      end
      any_active = 1'b0;
      for (int c = 0; c < 4; c++) if (mask[c] && sweep_active[c]) any_active = 1'b1;
      if (!any_active) return;
      if ($realtime > limit) begin
        fail($sformatf("sweeps still running after %0.0f us", timeout_us));
        return;
      end
      ahb_idle(10);
    end
  endtask

  // Passes follow one another at a fixed period, so the first pass of a
  // sweep started mid-pass begins at the next boundary after its start.
  function automatic bit pass_begun(int c);
    realtime period;
    realtime next;
    period = PASS_PERIOD * core_period;
    next = boundary_time + period * $ceil((sweep_change_time[c][0] - boundary_time) / period);
    return $realtime > next + 1000.0;
  endfunction

  function automatic realtime pass_us(int passes);
    return passes * PASS_PERIOD * core_period / 1000.0 * 1.2 + 50.0;
  endfunction

  task automatic run_set(int r0, int r1, int r2, int r3, int passes);
    int set_records [4];
    set_records = '{r0, r1, r2, r3};
    for (int k = 0; k < 4; k++) begin
      if (set_records[k] >= 0) configure_channel(set_records[k], 1'b0, rec(set_records[k], 14));
    end
    for (int k = 0; k < 4; k++) begin
      if (set_records[k] >= 0) start_sweep(rec(set_records[k], 1), 0);
    end
    replay_start();
    poll_sweeps(4'hF, pass_us(passes));
    wait_replay_idle();
    check_handoffs(20.0);
  endtask

  // Capture a known snapshot through the pins. The first stored sample is
  // expected CAPTURE_OFFSET raw samples after the power-up release; if the
  // design moves it, the snapshot is loaded through the window instead.
  task automatic prepare_search(int which);
    bit same;
    fe_source = which;
    fe_source_start = fe_release + CAPTURE_OFFSET;
    capture_and_wait(2, "first capture");
    fe_source = -1;
    read_snapshot(0, 4);
    for (int bank = 1; bank < 4; bank++) read_snapshot(512 * bank - 1, 2);
    read_snapshot(2047, 1);
    same = 1'b1;
    for (int w = 0; w < 2048; w++) begin
      if ((w < 4 || w % 512 == 0 || w % 512 == 511)
          && snapshot_words[w] !== (which == 0 ? snapshot_signal[w] : snapshot_noise[w]))
        same = 1'b0;
    end
    if (same) begin
      check_epoch(fe_source_start, snapshot_epoch, "first capture");
      note($sformatf("snapshot %s captured through the front end", which == 0 ? "signal" : "noise"));
    end else begin
      // The power-up release is asynchronous to no other clock, so the
      // decimator's start after it is exact; after a soft reset it moves
      // by a clk_fe edge with the crossing.
      if (fe_release_exact)
        fail($sformatf("first capture did not start %0d raw samples after the power-up release", CAPTURE_OFFSET));
      note("first capture did not start where expected, loading the snapshot through the window");
      load_snapshot(which);
    end
    load_profile();
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // registers, bus protocol and windows
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] patterns [5];
    logic [31:0] masks [7];
    logic [31:0] offsets [7];
    logic [31:0] status;
    bit error;

    note("registers: reset values");
    expect_core_idle_registers("after power-up");
    reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS");
    reg_expect(REG_RESET_CONTROL, 32'h0, "RESET_CONTROL");

    // write every read-write bias register, then read them all back
    note("registers: read-write bits");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, random_word()};
    offsets = '{OFS_BASE_FREQ, OFS_BIAS_STEP, OFS_BIAS_COUNT, OFS_THRESHOLD, OFS_PRN, OFS_PROFILE_START, OFS_PROFILE_SHIFT};
    masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h3F, 32'hFFFF_FFFF, 32'h3F, 32'hFFFF_FFFF, 32'h1F};
    foreach (patterns[p]) begin
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 7; k++)
          reg_write(bias_reg(c, offsets[k]), patterns[p] ^ (32'h1111_1111 * (c * 7 + k)));
      reg_write(REG_IRQ_ENABLE, patterns[p]);
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 7; k++)
          reg_expect(bias_reg(c, offsets[k]), (patterns[p] ^ (32'h1111_1111 * (c * 7 + k))) & masks[k],
                     $sformatf("channel %0d register %h", c, offsets[k]));
      reg_expect(REG_IRQ_ENABLE, patterns[p] & 32'hF3, "IRQ_ENABLE");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // decimation field alone, then with the clock select
    foreach (patterns[p]) begin
      reg_write(REG_CONTROL, patterns[p] & ~32'h1);
      reg_expect(REG_CONTROL, patterns[p] & 32'h30, "CONTROL decimation");
    end
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h31, "CONTROL all ones");
    wait_status(ST_USO, ST_USO, 5.0, "clock select to clk_uso");
    reg_write(REG_CONTROL, 32'h0);
    wait_status(ST_USO, 32'h0, 5.0, "clock select to clk_sys");

    // read-only registers ignore writes
    note("registers: read-only registers");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_EPOCH, 32'hFFFF_FFFF);
    reg_write(REG_HANDOFF_STATUS, 32'hF);
    reg_write(REG_RESET_STATUS, 32'h7);
    for (int c = 0; c < 4; c++) begin
      reg_write(bias_reg(c, OFS_SWEEP_STATUS), 32'hFFFF_FFFF);
      reg_write(bias_reg(c, OFS_BEST_PEAK), 32'hFFFF_FFFF);
      reg_write(bias_reg(c, OFS_BEST_INFO), 32'hFFFF_FFFF);
      reg_write(bias_reg(c, OFS_MODEL_FREQ), 32'hFFFF_FFFF);
    end
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after write");
    reg_expect(REG_EPOCH, 32'h0, "EPOCH after write");
    reg_expect(REG_HANDOFF_STATUS, 32'h0, "HANDOFF_STATUS after write");
    reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS after write");
    for (int c = 0; c < 4; c++) begin
      reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h0, "SWEEP_STATUS after write");
      reg_expect(bias_reg(c, OFS_BEST_PEAK), 32'h0, "BEST_PEAK after write");
      reg_expect(bias_reg(c, OFS_BEST_INFO), 32'h0, "BEST_INFO after write");
      reg_expect(bias_reg(c, OFS_MODEL_FREQ), 32'h0, "MODEL_FREQ after write");
    end
    reg_write(REG_RESET_CONTROL, 32'hFFFF_FFFC);
    reg_expect(REG_RESET_CONTROL, 32'h0, "RESET_CONTROL reserved bits");
    reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS with reserved bits written");

    // addresses outside the map and sizes other than a word
    note("registers: ERROR responses");
    expect_error(32'h020, 1'b0, 3'd2, "read 0x020");
    expect_error(32'h0FC, 1'b1, 3'd2, "write 0x0FC");
    expect_error(32'h130, 1'b0, 3'd2, "read 0x130");
    expect_error(32'h1F0, 1'b0, 3'd2, "read 0x1F0");
    expect_error(32'h200, 1'b1, 3'd2, "write 0x200");
    expect_error(32'h3FC, 1'b0, 3'd2, "read 0x3FC");
    expect_error(32'h500, 1'b1, 3'd2, "write 0x500");
    expect_error(32'h808, 1'b0, 3'd2, "read 0x808");
    expect_error(32'h80C, 1'b1, 3'd2, "write 0x80C");
    expect_error(32'h2000, 1'b0, 3'd2, "read 0x2000");
    expect_error(32'h3FFC, 1'b0, 3'd2, "read 0x3FFC");
    expect_error(32'hC200, 1'b0, 3'd2, "read 0xC200");
    expect_error(32'hFFFC, 1'b1, 3'd2, "write 0xFFFC");
    expect_error(REG_ID, 1'b0, 3'd0, "byte read of ID");
    expect_error(REG_ID, 1'b0, 3'd1, "halfword read of ID");
    expect_error(REG_CONTROL, 1'b1, 3'd0, "byte write of CONTROL");
    expect_error(REG_IRQ_ENABLE, 1'b1, 3'd3, "doubleword write of IRQ_ENABLE");
    expect_error(REG_RESET_CONTROL, 1'b1, 3'd1, "halfword write of RESET_CONTROL");
    expect_error(bias_reg(2, OFS_THRESHOLD), 1'b1, 3'd0, "byte write of THRESHOLD");
    expect_error(PROFILE_WINDOW, 1'b1, 3'd1, "halfword write of the profile");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after a byte write");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a doubleword write");
    reg_expect(REG_RESET_CONTROL, 32'h0, "RESET_CONTROL after a halfword write");
    reg_expect(bias_reg(2, OFS_THRESHOLD), (patterns[4] ^ (32'h1111_1111 * 17)), "THRESHOLD after a byte write");

    // upper address bits are ignored
    reg_expect(32'hFFFF_0000, ID_VALUE, "ID at 0xFFFF0000");
    reg_write(32'h1234_0018, 32'h31);
    reg_expect(REG_IRQ_ENABLE, 32'h31, "IRQ_ENABLE through 0x12340018");
    reg_write(32'hABCD_0000 | bias_reg(3, OFS_PRN), 32'h2A);
    reg_expect(bias_reg(3, OFS_PRN), 32'h2A, "PRN through a high address");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // a BUSY beat inside a burst takes a zero-wait OKAY
    bus_acquire();
    hsel = 1'b1;
    haddr = bias_reg(1, OFS_BASE_FREQ);
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd1;
    @(negedge hclk);
    htrans = HTRANS_BUSY;
    haddr = bias_reg(1, OFS_BIAS_STEP);
    while (!hreadyout) @(negedge hclk);
    expect_equal("read before BUSY", hrdata, patterns[4] ^ (32'h1111_1111 * 7));
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB: BUSY beat not answered with a zero-wait OKAY");
    htrans = HTRANS_SEQ;
    @(negedge hclk);
    htrans = HTRANS_IDLE;
    hsel = 1'b0;
    while (!hreadyout) @(negedge hclk);
    expect_equal("read after BUSY", hrdata, patterns[4] ^ (32'h1111_1111 * 8));
    bus_release();

    // a write to another slave and an IDLE are ignored
    bus_acquire();
    hsel = 1'b0;
    haddr = REG_IRQ_ENABLE;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    @(negedge hclk);
    hwdata = 32'hFF;
    hsel = 1'b1;
    htrans = HTRANS_IDLE;
    @(negedge hclk);
    hwdata = 32'hFF;
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    @(negedge hclk);
    bus_release();
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unselected and IDLE writes");

    // The address phase of a capture command is held for three cycles with
    // hready low: the command must run once, so it is not refused.
    note("registers: held address phase");
    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_ABORTED);
    bus_acquire();
    hready_low = 1'b1;
    hsel = 1'b1;
    haddr = REG_COMMAND;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    hburst = 3'd0;
    repeat (3) @(negedge hclk);
    hready_low = 1'b0;
    @(negedge hclk);
    hwdata = CMD_CAPTURE;
    bus_idle();
    while (!hreadyout) @(negedge hclk);
    if (hresp) fail("held capture command: ERROR response");
    bus_release();
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after a held command", status, ST_CAPTURING);

    // abort it with a front-end reset and use the interrupt it raises
    wait_us(5.0);
    soft_reset_pulse(32'h2, "front-end soft reset");
    wait_status(ST_CAPTURING | ST_ABORTED | ST_VALID, ST_ABORTED, 5.0, "capture aborted");
    reg_expect(REG_IRQ_STATUS, IRQ_CAPTURE_ABORTED, "IRQ_STATUS capture aborted");
    expect_irq_pin(1'b1, "irq with capture aborted enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | 32'hF0);
    expect_irq_pin(1'b0, "irq with capture aborted masked");
    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_ABORTED);
    expect_irq_pin(1'b1, "irq enabled again");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_write(REG_IRQ_STATUS, ~IRQ_CAPTURE_ABORTED);
    reg_expect(REG_IRQ_STATUS, IRQ_CAPTURE_ABORTED, "IRQ_STATUS after writes of zero to its bit");
    reg_write(REG_IRQ_STATUS, IRQ_CAPTURE_ABORTED);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after write-one-to-clear");
    expect_irq_pin(1'b0, "irq after clear");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // profile window, both halves, then single halves
    note("registers: profile and snapshot windows");
    load_profile();
    bulk_transfer(PROFILE_WINDOW, 128, 1'b0);
    for (int j = 0; j < 64; j++) begin
      expect_equal($sformatf("profile entry %0d", j), {bulk[2 * j + 1], bulk[2 * j]}, profile[j]);
    end
    reg_write(PROFILE_WINDOW + 8 * 5, 32'h1357_9BDF);
    reg_write(PROFILE_WINDOW + 8 * 62 + 4, 32'h2468_ACE0);
    reg_expect(PROFILE_WINDOW + 8 * 5, 32'h1357_9BDF, "profile entry 5 low half");
    reg_expect(PROFILE_WINDOW + 8 * 5 + 4, profile[5][63:32], "profile entry 5 high half kept");
    reg_expect(PROFILE_WINDOW + 8 * 62, profile[62][31:0], "profile entry 62 low half kept");
    reg_expect(PROFILE_WINDOW + 8 * 62 + 4, 32'h2468_ACE0, "profile entry 62 high half");
    load_profile();

    // snapshot window at the bank edges, with single halves
    for (int w = 0; w < 2048; w++) snapshot_words[w] = 64'h0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 3; k++) begin
        int w;
        w = 512 * bank + (k == 0 ? 0 : k == 1 ? 1 : 511);
        snapshot_words[w] = {random_word(), random_word()};
        reg_write(SNAPSHOT_WINDOW + 8 * w, snapshot_words[w][31:0]);
        reg_write(SNAPSHOT_WINDOW + 8 * w + 4, snapshot_words[w][63:32]);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 3; k++) begin
        int w;
        w = 512 * bank + (k == 0 ? 0 : k == 1 ? 1 : 511);
        reg_expect(SNAPSHOT_WINDOW + 8 * w, snapshot_words[w][31:0], $sformatf("snapshot word %0d low", w));
        reg_expect(SNAPSHOT_WINDOW + 8 * w + 4, snapshot_words[w][63:32], $sformatf("snapshot word %0d high", w));
      end
    end
    reg_write(SNAPSHOT_WINDOW + 8 * 1537 + 4, 32'hCAFE_F00D);
    reg_expect(SNAPSHOT_WINDOW + 8 * 1537, snapshot_words[1537][31:0], "snapshot word 1537 low half kept");
    reg_expect(SNAPSHOT_WINDOW + 8 * 1537 + 4, 32'hCAFE_F00D, "snapshot word 1537 high half");

    // replay is refused without a valid snapshot
    reg_write(REG_COMMAND, CMD_REPLAY_START);
    reg_expect_masked(REG_STATUS, ST_REFUSED, ~ST_ABORTED, "STATUS after replay start without a snapshot");

    // the model frequency of every record, with EPOCH at zero
    note("registers: model frequency of each record");
    for (int r = 0; r < REC_COUNT; r++) begin
      int c;
      c = rec(r, 1);
      reg_write(bias_reg(c, OFS_BASE_FREQ), rec(r, 10));
      reg_write(bias_reg(c, OFS_PROFILE_START), 32'h0 - rec(r, 15));
      reg_write(bias_reg(c, OFS_PROFILE_SHIFT), rec(r, 16));
      reg_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_START);

      // the profile read that follows the start waits for bias_ctrl
      ahb_access(PROFILE_WINDOW + 8 * (16 * c + r % 16) + 4, 1'b0, 32'h0, 3'd2, data, error);
      if (error) fail("profile read after a sweep start: ERROR");
      expect_equal("profile read after a sweep start", data, profile[16 * c + r % 16][63:32]);
      reg_expect(bias_reg(c, OFS_MODEL_FREQ), rec(r, 17), $sformatf("record %0d MODEL_FREQ", r));
      reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h1, "SWEEP_STATUS while armed");

      // an armed channel is busy, so its grid is refused
      expect_error(GRID_WINDOW + 32'h1000 * c + 4 * (r % 1024), 1'b0, 3'd2, "grid read of an armed channel");
      reg_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_STOP);
      reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h0, "SWEEP_STATUS after stop");
      reg_write(cfg_reg(c, 0), 32'h0);
      reg_read(GRID_WINDOW + 32'h1000 * c + 4 * (r % 1024), data);
    end
    reg_expect(REG_IRQ_STATUS, 32'hF0, "IRQ_STATUS after stopped sweeps");
    clear_irq(32'hF0);

    // both soft resets at once return every core register to reset
    note("registers: soft resets");
    reg_write(REG_CONTROL, 32'h20);
    reg_write(REG_IRQ_ENABLE, 32'hF3);
    set_reset_control(32'hFFFF_FFFF);
    reg_expect(REG_RESET_CONTROL, 32'h3, "RESET_CONTROL all ones");
    wait_reset_status(32'h3, 2.0, "both soft resets");
    expect_error(REG_ID, 1'b0, 3'd2, "ID during the core soft reset");
    expect_error(bias_reg(1, OFS_THRESHOLD), 1'b1, 3'd2, "THRESHOLD write during the core soft reset");
    expect_error(PROFILE_WINDOW, 1'b0, 3'd2, "profile read during the core soft reset");
    expect_error(SNAPSHOT_WINDOW, 1'b0, 3'd2, "snapshot read during the core soft reset");
    wait_us(1.0);
    set_reset_control(32'h0);
    release_settle("soft resets released");
    expect_core_idle_registers("after both soft resets");
  endtask

  // captures, commands, the epoch, and the reset pins
  task automatic run_capture();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int unsigned position;
    int unsigned issued;
    int factors [3];
    logic [31:0] controls [3];
    realtime latency;
    realtime step;
    realtime start;
    bit error;
    int errors_seen;
    int okays_seen;
    realtime fe_half_func;

    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | IRQ_CAPTURE_ABORTED);

    // a capture aborted by a front-end reset
    note("capture: front-end reset during a capture");
    prefill_snapshot(160);
    start_capture();
    reg_expect(REG_STATUS, ST_CAPTURING, "STATUS during the capture");
    wait_us(101.0 * 16 * 2 * 2.0 * fe_half / 1000.0);
    soft_reset_pulse(32'h2, "front-end soft reset");
    wait_irq(5.0, "capture aborted");
    reg_expect(REG_IRQ_STATUS, IRQ_CAPTURE_ABORTED, "IRQ_STATUS after the abort");
    reg_expect(REG_STATUS, ST_ABORTED, "STATUS after the abort");
    clear_irq(IRQ_CAPTURE_ABORTED);
    expect_irq_pin(1'b0, "irq after the abort is cleared");
    reg_write(REG_COMMAND, CMD_REPLAY_START);
    reg_expect_masked(REG_STATUS, ST_REFUSED, ST_REFUSED | ST_REPLAYING | ST_VALID, "replay start after the abort");
    read_snapshot(0, 160);
    match_capture(2, 160, 90, position);
    note($sformatf("capture: %0d words stored before the abort", capture_words));

    // a new capture works
    note("capture: full capture after the abort");
    start_capture();
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after an accepted capture", status, ST_CAPTURING);

    // commands and snapshot accesses refused while it runs
    reg_write(REG_COMMAND, CMD_CAPTURE);
    reg_expect(REG_STATUS, ST_CAPTURING | ST_REFUSED, "capture during a capture");
    reg_write(REG_COMMAND, CMD_REPLAY_START);
    reg_expect(REG_STATUS, ST_CAPTURING | ST_REFUSED, "replay start during a capture");
    expect_error(SNAPSHOT_WINDOW + 8 * 100, 1'b0, 3'd2, "snapshot read during a capture");
    expect_error(SNAPSHOT_WINDOW + 8 * 2047 + 4, 1'b1, 3'd2, "snapshot write during a capture");
    reg_write(PROFILE_WINDOW + 8 * 3, 32'h600D_F00D);
    reg_expect(PROFILE_WINDOW + 8 * 3, 32'h600D_F00D, "profile access during a capture");

    // AHB and tracking resets alone leave the capture running
    wait_us(100.0);
    note("capture: hresetn and trk_rst_n alone during the capture");
    bus_acquire();
    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    repeat (RESET_SYNC_STAGES) @(posedge hclk);
    @(negedge hclk);
    bus_release();
    reg_expect(REG_STATUS, ST_CAPTURING | ST_REFUSED, "first access after hresetn");
    start = $realtime;
    trk_rst_n = 1'b0;
    wait_us(0.3);
    reg_expect(REG_RESET_STATUS, 32'h4, "RESET_STATUS during trk_rst_n");
    #(start + RESET_NS - $realtime);
    trk_rst_n = 1'b1;
    wait_reset_status(32'h0, 2.0, "trk_rst_n released");

    wait_irq(1.1 * 32768 * 2 * 2.0 * fe_half / 1000.0 + 20.0, "capture done");
    reg_expect(REG_IRQ_STATUS, IRQ_CAPTURE_DONE, "IRQ_STATUS after the capture");
    reg_expect(REG_STATUS, ST_VALID | ST_REFUSED, "STATUS after the capture");
    clear_irq(IRQ_CAPTURE_DONE);
    reg_read(REG_EPOCH, snapshot_epoch);
    read_snapshot(0, 64);
    match_capture(2, 64, 64, position);
    check_epoch(raw_after_command(position), snapshot_epoch, "full capture after front-end soft resets");
    check_capture_spots(2, "full capture");

    // Full captures at decimations 8 and 20 after a core soft reset, with
    // clk_fe changed during a front-end soft reset. clk_fe runs 32 times
    // faster than in func_hi to keep the run short. EPOCH counts its edges,
    // so no expected value moves.
    soft_reset_pulse(32'h1, "core soft reset");
    release_settle("core soft reset released");
    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_DONE | IRQ_CAPTURE_ABORTED);
    fe_half_func = fe_half;
    for (int factor = 8; factor <= 20; factor += 12) begin
      note($sformatf("capture: full capture at decimation %0d", factor));
      reg_write(REG_CONTROL, factor == 8 ? 32'h10 : 32'h20);
      set_reset_control(32'h2);
      wait_reset_status(32'h2, 2.0, "front-end soft reset");
      fe_half = fe_half_func / 32.0;
      wait_us(1.0);
      set_reset_control(32'h0);
      wait_reset_status(32'h0, 2.0, "front-end soft reset released");
      capture_and_wait(factor, $sformatf("capture at decimation %0d", factor));
      read_snapshot(0, 4);
      match_capture(factor, 4, 4, position);
      check_epoch(raw_after_command(position), snapshot_epoch, $sformatf("capture at decimation %0d", factor));
    end
    set_reset_control(32'h2);
    wait_reset_status(32'h2, 2.0, "front-end soft reset");
    fe_half = fe_half_func;
    wait_us(1.0);
    set_reset_control(32'h0);
    wait_reset_status(32'h0, 2.0, "front-end soft reset released");
    reg_write(REG_CONTROL, 32'h0);

    // short captures at each decimation, each from a fresh release
    factors = '{8, 20, 2};
    controls = '{32'h10, 32'h20, 32'h30};
    foreach (factors[k]) begin
      note($sformatf("capture: decimation %0d from CONTROL %h", factors[k], controls[k]));
      reg_write(REG_CONTROL, controls[k]);
      prefill_snapshot(24);
      soft_reset_pulse(32'h2, "front-end soft reset");
      ahb_idle(10);
      issued = fe_count;
      start_capture();
      wait_us(18.0 * 16 * factors[k] * 2.0 * fe_half / 1000.0);
      soft_reset_pulse(32'h2, "front-end soft reset");
      wait_irq(5.0, "capture aborted");
      clear_irq(IRQ_CAPTURE_ABORTED);
      read_snapshot(0, 24);
      match_capture(factors[k], 24, 14, position);
      if ((position + factors[k] - issued) % RAW_PERIOD > 40 * factors[k])
        fail($sformatf("capture started %0d raw samples after its command", (position + factors[k] - issued) % RAW_PERIOD));
    end
    reg_write(REG_CONTROL, 32'h0);

    // rst_n during a capture stops it with no stray word
    note("capture: rst_n during a capture");
    prefill_snapshot(32);
    start_capture();
    wait_us(8.0);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    start = $realtime;
    wait_us(0.2);
    reg_expect(REG_RESET_STATUS, 32'h3, "RESET_STATUS during rst_n");
    expect_error(REG_ID, 1'b0, 3'd2, "ID during rst_n");
    #(start + RESET_NS - $realtime);
    rst_n = 1'b1;
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    first_access(REG_ID, ID_VALUE, "first access after rst_n");
    release_settle("rst_n released");
    expect_core_idle_registers("after rst_n during a capture");
    read_snapshot(0, 32);
    match_capture(2, 32, 4, position);
    wait_us(10.0);
    read_snapshot(capture_words, 32 - capture_words);
    for (int w = capture_words; w < 32; w++)
      expect_equal($sformatf("snapshot word %0d after rst_n", w), snapshot_words[w], fill_word(w));

    // rst_n across one core read, in steps over its latency
    note("capture: rst_n across a core access");
    timed_read(bias_reg(1, OFS_BIAS_STEP), latency);
    step = latency / 20.0;
    errors_seen = 0;
    okays_seen = 0;
    for (int k = 0; k < 24; k++) begin
      old_value = 32'h1000_0000 + k;
      reg_write(bias_reg(1, OFS_BIAS_STEP), old_value);
      fork
        ahb_access(bias_reg(1, OFS_BIAS_STEP), 1'b0, 32'h0, 3'd2, data, error);
        begin
          #(1.0 + step * k);
          rst_n = 1'b0;
          core_in_reset = 1'b1;
          #(RESET_NS);
          rst_n = 1'b1;
          fe_release = fe_count;
          fe_release_exact = 1'b0;
        end
      join
      if (error) errors_seen++;
      else okays_seen++;
      if (!error) expect_equal("read across rst_n", data, old_value);
      first_access(REG_ID, ID_VALUE, "first access after rst_n");
      release_settle("rst_n released");
      reg_expect(bias_reg(1, OFS_BIAS_STEP), 32'h0, "BIAS_STEP after rst_n");
    end
    note($sformatf("capture: %0d reads across rst_n ended OKAY, %0d with ERROR", okays_seen, errors_seen));
    if (errors_seen == 0 || okays_seen == 0) fail("rst_n steps did not span the core access");

    // hresetn across one core write, in steps over its latency
    note("capture: hresetn across a core access");
    for (int k = 0; k < 24; k++) begin
      old_value = 32'h2000_0000 + k;
      new_value = 32'h3000_0000 + k;
      reg_write(bias_reg(2, OFS_THRESHOLD), old_value);
      fork
        ahb_access(bias_reg(2, OFS_THRESHOLD), 1'b1, new_value, 3'd2, data, error);
        begin
          #(1.0 + step * k);
          hresetn = 1'b0;
          #(RESET_NS);
          hresetn = 1'b1;
        end
      join
      bus_acquire();
      repeat (RESET_SYNC_STAGES) @(posedge hclk);
      @(negedge hclk);
      bus_release();
      reg_read(bias_reg(2, OFS_THRESHOLD), data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("THRESHOLD %h after a write cut by hresetn", data));
    end

    // A core request just before hresetn must not run again when the AHB
    // side restarts; a second capture command would be refused.
    note("capture: no repeated request after hresetn");
    for (int k = 0; k < 2; k++) begin
      if (k == 1) reg_read(REG_ID, data);
      start_capture();
      bus_acquire();
      hresetn = 1'b0;
      #(RESET_NS);
      hresetn = 1'b1;
      repeat (RESET_SYNC_STAGES) @(posedge hclk);
      @(negedge hclk);
      bus_release();
      ahb_idle(100);
      reg_expect_masked(REG_STATUS, ST_CAPTURING, ST_CAPTURING | ST_REFUSED | ST_VALID, "STATUS after hresetn");
      soft_reset_pulse(32'h2, "front-end soft reset");
      wait_status(ST_CAPTURING, 32'h0, 5.0, "capture aborted");
    end

    // all three resets together at the minimum length, from a busy state
    note("capture: all reset pins together");
    reg_write(REG_CONTROL, 32'h20);
    reg_write(REG_IRQ_ENABLE, random_word());
    for (int c = 0; c < 4; c++) reg_write(bias_reg(c, OFS_BASE_FREQ), random_word());
    start_capture();
    wait_us(3.0);
    bus_acquire();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trk_rst_n = 1'b0;
    core_in_reset = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trk_rst_n = 1'b1;
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    repeat (RESET_SYNC_STAGES) @(posedge hclk);
    @(negedge hclk);
    bus_release();
    first_access(REG_ID, ID_VALUE, "first access after all resets");
    release_settle("all resets released");
    expect_core_idle_registers("after all resets");
    reg_expect(REG_RESET_CONTROL, 32'h0, "RESET_CONTROL after all resets");
  endtask

  // sustained search on all four channels, with the hypothesis period
  task automatic run_workload();
    realtime spacing;
    int cycles;
    int polled;
    prepare_search(0);
    ready_mode = 1;
    note("workload: four channels, four hypotheses");
    configure_channel(REC_WORKLOAD_CA, 1'b0, rec(REC_WORKLOAD_CA, 14));
    configure_channel(REC_WORKLOAD_L5, 1'b0, rec(REC_WORKLOAD_L5, 14));
    configure_channel(REC_WORKLOAD_E5A, 1'b0, rec(REC_WORKLOAD_E5A, 14));
    configure_channel(REC_WORKLOAD_L2C, 1'b0, rec(REC_WORKLOAD_L2C, 14));
    for (int c = 0; c < 4; c++) start_sweep(c, 0);
    replay_start();

    // commands and snapshot accesses refused while the replay runs
    expect_error(SNAPSHOT_WINDOW, 1'b0, 3'd2, "snapshot read during a replay");
    expect_error(SNAPSHOT_WINDOW + 8, 1'b1, 3'd2, "snapshot write during a replay");
    reg_write(REG_COMMAND, CMD_CAPTURE);
    reg_expect(REG_STATUS, ST_VALID | ST_REPLAYING | ST_REFUSED, "capture during a replay");
    reg_write(REG_COMMAND, CMD_REPLAY_START);
    reg_expect(REG_STATUS, ST_VALID | ST_REPLAYING | ST_REFUSED, "replay start during a replay");

    fork
      poll_sweeps(4'hF, pass_us(6));
      begin

        // keep channel 0 busy once its detection ends its sweep
        while (sweep_active[0]) @(negedge hclk);
        configure_channel(REC_WORKLOAD_AGAIN, 1'b0, rec(REC_WORKLOAD_AGAIN, 14));
        start_sweep(0, 3);
      end
    join
    wait_replay_idle();
    reg_expect(REG_STATUS, ST_VALID, "STATUS after the replay");

    // Detections at passes 1 and 3 of one replay are two periods apart at
    // the handoff port; the sweep index changes give a coarser second figure.
    if (received_time.size() != 2) begin
      fail($sformatf("workload: %0d handoff words, 2 expected", received_time.size()));
    end else begin
      spacing = (received_time[1] - received_time[0]) / 2.0;
      cycles = int'(spacing / core_period + 0.5);
      polled = int'((sweep_change_time[2][3] - sweep_change_time[2][1]) / 2.0 / core_period + 0.5);
      note($sformatf("workload: hypothesis period %0d core cycles at the handoff port, %0d from polling", cycles, polled));
      $display("FIGURE hypothesis_cycles %0d", cycles);
      if (cycles > 34000) fail($sformatf("hypothesis period %0d cycles is over 34,000", cycles));
      if (cycles < PASS_PERIOD - 1 || cycles > PASS_PERIOD + 1)
        fail($sformatf("hypothesis period %0d cycles, %0d expected", cycles, PASS_PERIOD));
      if (polled < PASS_PERIOD - 300 || polled > PASS_PERIOD + 300)
        fail($sformatf("sweep index period %0d cycles, %0d expected", polled, PASS_PERIOD));
    end
    check_handoffs(20.0);
  endtask


  // twenty switches each way of the core clock during a search
  int switch_count = 0;

  task automatic switch_clocks();
    logic [31:0] select;
    select = 32'h0;
    for (int k = 0; k < 40; k++) begin
      wait_us(random_range(2, 24));
      if (!(sweep_active[0] | sweep_active[1] | sweep_active[2] | sweep_active[3]))
        fail($sformatf("clock switch %0d came after the search ended", k));
      select ^= 32'h1;
      reg_write(REG_CONTROL, select);
      wait_status(ST_USO, select[0] ? ST_USO : 32'h0, 5.0, "clock switch");
      reg_expect(REG_CONTROL, select, "CONTROL after a clock switch");
      switch_count++;
    end
    note($sformatf("clock switch: %0d switches done", switch_count));
  endtask

  // channels reconfigured, restarted and stopped mid-pass
  task automatic hold_channel(int c);
    sweep_generation[c]++;
    sweep_active[c] = 1'b0;
  endtask

  task automatic disturb_sweeps();
    int r;

    // channel 0 takes a new PRN in the middle of its first pass
    wait_us(100.0);
    note("reconfig: channel 0 reconfigured mid-pass");
    hold_channel(0);
    configure_channel(REC_RECONFIG_NEW, 1'b0, rec(REC_RECONFIG_NEW, 14));
    start_sweep(0, 1);

    // channel 1 restarts mid-pass with new bias registers only
    while (sweep_index[1] != 1) @(negedge hclk);
    wait_us(60.0);
    note("reconfig: channel 1 restarted mid-pass");
    hold_channel(1);
    r = REC_RESTART_SHORT;
    reg_write(bias_reg(1, OFS_BASE_FREQ), rec(r, 10));
    reg_write(bias_reg(1, OFS_BIAS_COUNT), rec(r, 12));
    reg_write(bias_reg(1, OFS_PROFILE_START), snapshot_epoch - rec(r, 15));
    reg_write(bias_reg(1, OFS_PROFILE_SHIFT), rec(r, 16));
    sweep_record[1] = r;
    start_sweep(1, 2);

    // channel 2 stops in the pass that would detect
    while (sweep_index[2] != 1) @(negedge hclk);
    wait_us(80.0);
    note("reconfig: channel 2 stopped mid-pass");
    hold_channel(2);
    reg_write(bias_reg(2, OFS_SWEEP_CMD), SWEEP_STOP);
    r = REC_STOP_E5A;
    reg_expect(bias_reg(2, OFS_SWEEP_STATUS), 32'h100, "SWEEP_STATUS after stop");
    reg_expect(bias_reg(2, OFS_BEST_PEAK), rec(r, 34), "BEST_PEAK after stop");
    reg_expect(bias_reg(2, OFS_BEST_INFO), rec(r, 35), "BEST_INFO after stop");
    auto_stop = 1'b1;
    wait_us(pass_us(1));
    reg_expect(bias_reg(2, OFS_SWEEP_STATUS), 32'h100, "SWEEP_STATUS after the stopped pass");
    reg_expect(bias_reg(2, OFS_BEST_PEAK), rec(r, 34), "BEST_PEAK after the stopped pass");
    reg_expect(bias_reg(2, OFS_BEST_INFO), rec(r, 35), "BEST_INFO after the stopped pass");
  endtask

  // four single-pass sweeps that detect at once, one word a channel
  task automatic start_detections(int prn_base, int key);
    for (int c = 0; c < 4; c++) begin
      if (sweep_record[c] != REC_SINGLE_CA + c || !sweep_pass_zero[c]) begin
        configure_channel(REC_SINGLE_CA + c, 1'b1, prn_base + c);
      end else begin
        reg_write(bias_reg(c, OFS_PRN), prn_base + c);
        sweep_prn[c] = prn_base + c;
      end
    end
    for (int c = 0; c < 4; c++) start_sweep(c, key);
    replay_start();
  endtask

  task automatic abandon_sweeps();
    for (int c = 0; c < 4; c++) hold_channel(c);
    replay_running = 1'b0;
  endtask

  task automatic wait_irq_status(logic [31:0] bits, realtime timeout_us, string name);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      reg_read(REG_IRQ_STATUS, status);
      if ((status & bits) == bits) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: IRQ_STATUS %h after %0.1f us", name, status, timeout_us));
        return;
      end
    end
    clear_irq(bits);
  endtask

  // words taken must be expected ones, in order and once each
  task automatic check_handoff_subset(string name);
    int e;
    e = 0;
    foreach (received[k]) begin
      while (e < expected_words.size() && expected_words[e] !== received[k]) e++;
      if (e >= expected_words.size()) fail($sformatf("%s: unexpected handoff word %h", name, received[k]));
      e++;
    end
    note($sformatf("%s: %0d of %0d words taken", name, received.size(), expected_words.size()));
    received.delete();
    received_time.delete();
    expected_words.delete();
    expected_keys.delete();
  endtask

  // read right after a core reset ends: ERROR, or OKAY with the right data
  task automatic first_access(logic [31:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    bit error;
    ahb_access(addr, 1'b0, 32'h0, 3'd2, data, error);
    if (!error) expect_equal(name, data, expected);
  endtask

  // one core read, timed from its address phase
  task automatic timed_read(logic [31:0] addr, output realtime latency);
    logic [31:0] data;
    bit error;
    realtime start;
    bus_acquire();
    start = $realtime;
    bus_release();
    ahb_access(addr, 1'b0, 32'h0, 3'd2, data, error);
    latency = $realtime - start + hclk_half;
  endtask


  task automatic run_clock_switch();
    prepare_search(0);
    ready_mode = 2;
    core_period = 2.0 * uso_half;
    note("clock switch: bias 0 detection, consecutive biases, 7 km/s code rate and code wraps");
    configure_channel(REC_REVIEW_CA, 1'b0, rec(REC_REVIEW_CA, 14));
    configure_channel(REC_REVIEW_L5, 1'b0, rec(REC_REVIEW_L5, 14));
    configure_channel(REC_REVIEW_E5A, 1'b0, rec(REC_REVIEW_E5A, 14));
    configure_channel(REC_REVIEW_L2C, 1'b0, rec(REC_REVIEW_L2C, 14));
    for (int c = 0; c < 4; c++) start_sweep(c, 0);
    replay_start();
    fork
      poll_sweeps(4'hF, pass_us(5));
      switch_clocks();
    join
    wait_replay_idle();
    check_handoffs(20.0);
    if (switch_count != 40) fail($sformatf("%0d clock switches, 40 expected", switch_count));
    reg_expect_masked(REG_STATUS, 32'h0, ST_USO, "STATUS clock after the switches");
    search_func_lo();
  endtask

  task automatic run_set_disturbed();
    ready_mode = 2;
    auto_stop = 1'b0;
    configure_channel(REC_RECONFIG_OLD, 1'b0, rec(REC_RECONFIG_OLD, 14));
    configure_channel(REC_RESTART_LONG, 1'b0, rec(REC_RESTART_LONG, 14));
    configure_channel(REC_STOP_E5A, 1'b0, rec(REC_STOP_E5A, 14));
    configure_channel(REC_WRAP_L2C, 1'b0, rec(REC_WRAP_L2C, 14));
    for (int c = 0; c < 4; c++) start_sweep(c, 0);
    replay_start();
    fork
      poll_sweeps(4'hF, pass_us(5));
      disturb_sweeps();
    join
    wait_replay_idle();
    check_handoffs(20.0);
  endtask

  // noise-only snapshot: thresholds, mid-pass changes, and rst_n mid-pass
  task automatic run_noise();
    logic [31:0] data;
    bit error;
    realtime done_time;
    realtime reset_time;

    prepare_search(1);
    ready_mode = 2;
    note("noise: thresholds at, above and below the noise peaks");
    run_set(REC_NOISE_EQUAL, REC_NOISE_ABOVE, REC_NOISE_SECOND, REC_NOISE_COUNT0, 3);
    note("noise: channels reconfigured, restarted and stopped mid-pass");
    run_set_disturbed();

    // core reset alone during a pass, with an access waiting and the
    // handoff FIFO empty with its pointers away from zero
    note("noise: rst_n alone during a pass");
    start_detections(5, 0);
    wait_us(40.0);
    reset_time = 1.0e12;
    fork
      begin
        ahb_access(REG_STATUS, 1'b0, 32'h0, 3'd2, data, error);
        done_time = $realtime + hclk_half;
      end
      begin
        #(3.0 * hclk_half);
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        reset_time = $realtime;
      end
    join
    if (done_time > reset_time && !error) fail("access waiting at rst_n ended OKAY");
    abandon_sweeps();
    wait_us(0.2);
    reg_expect(REG_RESET_STATUS, 32'h3, "RESET_STATUS during rst_n");
    expect_error(PROFILE_WINDOW, 1'b1, 3'd2, "profile write during rst_n");
    expect_error(GRID_WINDOW + 32'h3000, 1'b0, 3'd2, "grid read during rst_n");
    #(reset_time + RESET_NS - $realtime);
    rst_n = 1'b1;
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    first_access(REG_ID, ID_VALUE, "first access after rst_n");
    release_settle("rst_n released");
    expect_core_idle_registers("after rst_n");
    ahb_idle(250);
    check_handoffs(0.0);
  endtask

  // handoff queue and the tracking, AHB and soft resets around it
  task automatic run_resets();
    realtime command_time;
    realtime delay;
    realtime start;
    int offsets;
    int unsigned position;
    int unsigned first_position;
    int unsigned issued;
    int start_cycle;
    logic [63:0] kept [64];

    prepare_search(0);

    // first pass: AHB reset and front-end soft reset while the FIFO fills
    note("resets: hresetn alone during a pass, clearing a front-end soft reset");
    ready_mode = 0;
    start_detections(1, 0);
    command_time = $realtime;
    valid_rise_time.delete();
    wait_us(40.0);
    set_reset_control(32'h2);
    wait_reset_status(32'h2, 2.0, "front-end soft reset");
    bus_acquire();
    hresetn = 1'b0;
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    repeat (RESET_SYNC_STAGES) @(posedge hclk);
    @(negedge hclk);
    bus_release();
    reset_control = 32'h0;
    reg_expect(bias_reg(0, OFS_SWEEP_STATUS), 32'h1, "first access after hresetn");
    reg_expect(REG_RESET_CONTROL, 32'h0, "RESET_CONTROL after hresetn");
    wait_reset_status(32'h0, 2.0, "front-end soft reset cleared by hresetn");

    note("resets: front-end soft reset during a search");
    wait_us(20.0);
    set_reset_control(32'h2);
    start_cycle = hclk_cycles;
    wait_reset_status(32'h2, 2.0, "front-end soft reset");
    reg_expect(bias_reg(3, OFS_SWEEP_STATUS), 32'h1, "SWEEP_STATUS during the front-end soft reset");
    reg_expect(REG_STATUS, ST_REPLAYING | ST_VALID, "STATUS during the front-end soft reset");
    bus_acquire();
    wait_cycle(start_cycle + 49);
    bus_release();
    set_reset_control(32'h0);
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    first_access(REG_ID, ID_VALUE, "first access after the front-end soft reset");
    poll_sweeps(4'hF, pass_us(1));
    wait_replay_idle();
    delay = valid_rise_time.size() > 0 ? valid_rise_time[0] - command_time : 0.0;
    note($sformatf("resets: first word valid %0.1f ns after the replay command", delay));

    // the FIFO is full, then a word waits in each channel
    note("resets: handoff FIFO full and a word waiting in each channel");
    reg_expect(REG_HANDOFF_STATUS, 32'h0, "HANDOFF_STATUS with the FIFO full");
    @(negedge clk_trk);
    if (handoff_valid !== 1'b1 || handoff_data !== expected_words[0])
      fail("handoff port does not show the first word while the FIFO is full");
    start_detections(5, 1);
    poll_sweeps(4'hF, pass_us(1));
    wait_replay_idle();
    reg_expect(REG_HANDOFF_STATUS, 32'hF, "HANDOFF_STATUS with four words waiting");

    // the words in the FIFO are lost, the waiting ones follow
    note("resets: trk_rst_n alone with the FIFO full");
    repeat (4) begin
      void'(expected_words.pop_front());
      void'(expected_keys.pop_front());
    end
    start = $realtime;
    trk_rst_n = 1'b0;
    wait_us(0.3);
    reg_expect(REG_RESET_STATUS, 32'h4, "RESET_STATUS during trk_rst_n");
    #(start + RESET_NS - $realtime);
    trk_rst_n = 1'b1;
    ready_mode = 1;
    check_handoffs(10.0);
    reg_expect(REG_HANDOFF_STATUS, 32'h0, "HANDOFF_STATUS after the waiting words left");

    // FIFO empty with its pointers at four
    note("resets: trk_rst_n alone with the FIFO empty");
    trk_rst_n = 1'b0;
    #(RESET_NS);
    trk_rst_n = 1'b1;
    wait_us(3.0);
    check_handoffs(0.0);

    // Tracking reset in steps across the arrival of four words, timed from
    // the arrival seen on the first pass.
    offsets = 2;
    for (int k = 1; k <= offsets; k++) begin
      note($sformatf("resets: trk_rst_n step %0d across the handoff", k));
      start_detections(16 + 4 * k, 0);
      command_time = $realtime;
      fork
        poll_sweeps(4'hF, pass_us(1));
        if (k > 0) begin
          #(command_time + delay + (k == 1 ? -143.3 : 3.7) - $realtime);
          trk_rst_n = 1'b0;
          #(RESET_NS);
          trk_rst_n = 1'b1;
        end
      join
      wait_replay_idle();
      wait_us(3.0);
      check_handoff_subset($sformatf("trk_rst_n step %0d", k));
      reg_expect(REG_HANDOFF_STATUS, 32'h0, "HANDOFF_STATUS after the step");
    end

    // core soft reset with the FIFO full, each write followed by an access
    note("resets: core soft reset during a search with the FIFO full");
    ready_mode = 0;
    start_detections(40, 0);
    poll_sweeps(4'hF, pass_us(1));
    wait_replay_idle();
    start_detections(44, 1);
    wait_us(60.0);
    expected_words.delete();
    expected_keys.delete();
    core_in_reset = 1'b1;
    bus_acquire();
    start_cycle = hclk_cycles;
    beat_addr[0] = REG_RESET_CONTROL;
    beat_write[0] = 1'b1;
    beat_wdata[0] = 32'h1;
    beat_size[0] = 3'd2;
    beat_addr[1] = REG_ID;
    beat_write[1] = 1'b0;
    beat_size[1] = 3'd2;
    bus_execute(2);
    bus_release();
    reset_control = 32'h1;
    core_in_reset = 1'b1;
    abandon_sweeps();
    if (beat_error[0]) fail("RESET_CONTROL write: ERROR response");
    if (!beat_error[1]) fail("access right after the core soft reset ended OKAY");
    wait_reset_status(32'h1, 2.0, "core soft reset");
    expect_error(bias_reg(0, OFS_SWEEP_STATUS), 1'b0, 3'd2, "SWEEP_STATUS during the core soft reset");
    reg_expect(REG_RESET_CONTROL, 32'h1, "RESET_CONTROL during the core soft reset");
    bus_acquire();
    wait_cycle(start_cycle + 50);
    beat_addr[0] = REG_RESET_CONTROL;
    beat_write[0] = 1'b1;
    beat_wdata[0] = 32'h0;
    beat_size[0] = 3'd2;
    beat_addr[1] = REG_ID;
    beat_write[1] = 1'b0;
    beat_size[1] = 3'd2;
    bus_execute(2);
    bus_release();
    reset_control = 32'h0;
    if (beat_error[0]) fail("RESET_CONTROL clear: ERROR response");
    if (beat_error[1]) fail("access right after the core soft reset is cleared: ERROR response");
    expect_equal("access right after the core soft reset", beat_rdata[1], ID_VALUE);
    release_settle("core soft reset released");
    expect_core_idle_registers("after the core soft reset");
    ready_mode = 1;
    wait_us(3.0);
    check_handoffs(0.0);

    // core soft reset during a capture stops it with no stray word
    note("resets: core soft reset during a capture");
    prefill_snapshot(64);
    issued = fe_count;
    start_capture();
    wait_us(21.0 * 16 * 2 * 2.0 * fe_half / 1000.0);
    soft_reset_pulse(32'h1, "core soft reset");
    release_settle("core soft reset released");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a core soft reset during a capture");
    read_snapshot(0, 64);
    match_capture(2, 64, 15, position);
    if ((position + 2 - issued) % RAW_PERIOD > 80)
      fail($sformatf("capture started %0d raw samples after its command", (position - issued) % RAW_PERIOD));
    first_position = position;
    for (int w = 0; w < 64; w++) kept[w] = snapshot_words[w];
    wait_us(10.0);
    read_snapshot(0, 64);
    for (int w = 0; w < 64; w++)
      expect_equal($sformatf("snapshot word %0d after the core soft reset", w), snapshot_words[w], kept[w]);

    // the decimator kept its sum boundaries through the core reset
    note("resets: capture after the core soft reset");
    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_ABORTED);
    prefill_snapshot(16);
    issued = fe_count;
    start_capture();
    wait_us(10.0 * 16 * 2 * 2.0 * fe_half / 1000.0);
    soft_reset_pulse(32'h2, "front-end soft reset");
    wait_irq_status(IRQ_CAPTURE_ABORTED, 5.0, "capture aborted");
    read_snapshot(0, 16);
    match_capture(2, 16, 6, position);
    if ((position - first_position) % 2 != 0 || (position + 2 - issued) % RAW_PERIOD > 80)
      fail($sformatf("capture after the core soft reset starts at raw sample %0d", position));

    // front-end soft reset at each clk_fe cycle of one word transfer
    note("resets: front-end soft reset across the word transfers");
    for (int k = 0; k < 32; k++) begin
      prefill_snapshot(8);
      issued = fe_count;
      start_capture();
      #(3.0 * 16 * 2 * 2.0 * fe_half + 2.0 * fe_half * k);
      soft_reset_pulse(32'h2, "front-end soft reset");
      wait_irq_status(IRQ_CAPTURE_ABORTED, 5.0, "capture aborted");
      reg_expect_masked(REG_STATUS, ST_ABORTED, ST_ABORTED | ST_CAPTURING | ST_VALID, "STATUS after the abort");
      read_snapshot(0, 8);
      match_capture(2, 8, 2, position);
      if ((position + 2 - issued) % RAW_PERIOD > 80)
        fail($sformatf("abort step %0d: capture started %0d raw samples after its command", k,
                       (position - issued) % RAW_PERIOD));
    end

    // both soft resets together at the minimum length
    note("resets: both soft resets together");
    soft_reset_pulse(32'h3, "both soft resets");
    release_settle("both soft resets released");
    expect_core_idle_registers("after both soft resets");
  endtask

  // search with the core on clk_uso and the front end at 16.368 MHz
  task automatic search_func_lo();
    int unsigned position;
    int unsigned issued;

    // move the front end to 16.368 MHz while it is held in reset
    note("func_lo: front end to 16.368 MHz, core clock to clk_uso, decimation 8");
    set_reset_control(32'h2);
    wait_reset_status(32'h2, 2.0, "front-end soft reset");
    fe_half = 30.548;
    wait_us(1.0);
    set_reset_control(32'h0);
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    wait_reset_status(32'h0, 2.0, "front-end soft reset released");
    reg_write(REG_CONTROL, 32'h11);
    wait_status(ST_USO, ST_USO, 5.0, "clock select to clk_uso");
    core_period = 2.0 * uso_half;
    ready_mode = 2;
    run_set(REC_SINGLE_CA, REC_SINGLE_L5, REC_SINGLE_E5A, REC_SINGLE_L2C, 1);
    reg_expect(REG_STATUS, ST_USO | ST_VALID, "STATUS after the search");

    // a short capture at decimation 8 from a fresh release
    reg_write(REG_IRQ_ENABLE, IRQ_CAPTURE_ABORTED);
    prefill_snapshot(24);
    soft_reset_pulse(32'h2, "front-end soft reset");
    issued = fe_count;
    start_capture();
    reg_expect(REG_STATUS, ST_USO | ST_CAPTURING, "STATUS after a capture at decimation 8");
    wait_us(18.0 * 16 * 8 * 2.0 * fe_half / 1000.0);
    reg_expect(REG_STATUS, ST_USO | ST_CAPTURING, "STATUS during a capture at decimation 8");
    soft_reset_pulse(32'h2, "front-end soft reset");
    wait_irq_status(IRQ_CAPTURE_ABORTED, 5.0, "capture aborted");
    read_snapshot(0, 24);
    match_capture(8, 24, 14, position);
    if ((position + 8 - issued) % RAW_PERIOD > 40 * 8)
      fail($sformatf("capture started %0d raw samples after its command", (position - issued) % RAW_PERIOD));
  endtask

  // ------------------------------------------------------------------
  // Accesses timed to the hclk cycle
  // ------------------------------------------------------------------

  // rising hclk edges since time zero, read between edges
  int hclk_edges = 0;
  always @(posedge hclk) hclk_edges++;

  // Wait for the low phase ahead of rising edge number edge_number, so
  // that an address driven now is sampled at that edge.
  task automatic before_edge(int edge_number, string name);
    while (!(hclk === 1'b0 && hclk_edges == edge_number - 1)) begin
      if (hclk_edges >= edge_number) begin
        fail($sformatf("%s: hclk edge %0d has already passed", name, edge_number));
        return;
      end
      @(hclk);
    end
  endtask

  // One access with its address phase at the next rising edge, after a
  // write to RESET_CONTROL at the edge before if timed_lead is set. The
  // wait cycles count the cycles with hreadyout low, an ERROR's first
  // cycle included. hclk can be held for timed_pause_ns after a number of
  // wait cycles.
  logic [31:0] timed_addr;
  bit timed_write;
  logic [31:0] timed_wdata;
  bit timed_lead = 1'b0;
  logic [31:0] timed_lead_data;
  int timed_pause_at = -1;
  realtime timed_pause_ns = 0.0;
  logic [31:0] timed_rdata;
  bit timed_error;
  int timed_waits;
  bit timed_request = 1'b0;

  initial forever begin
    wait (timed_request);
    timed_sequence();
    timed_request = 1'b0;
  end

  task automatic timed_sequence();
    bus_owned = 1'b1;
    hsize = 3'd2;
    hburst = 3'd0;
    if (timed_lead) begin
      hsel = 1'b1;
      haddr = REG_RESET_CONTROL;
      htrans = HTRANS_NONSEQ;
      hwrite = 1'b1;
      @(negedge hclk);
      hwdata = timed_lead_data;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("RESET_CONTROL write: not a zero-wait OKAY");
    end
    hsel = 1'b1;
    haddr = timed_addr;
    htrans = HTRANS_NONSEQ;
    hwrite = timed_write;
    @(negedge hclk);
    hwdata = timed_write ? timed_wdata : random_word();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    timed_waits = 0;
    while (hreadyout !== 1'b1) begin
      if (timed_waits == timed_pause_at) begin
        hclk_paused = 1'b1;
        #(timed_pause_ns);
        hclk_paused = 1'b0;
      end
      @(negedge hclk);
      timed_waits++;
      if (timed_waits > 200) begin
        fail($sformatf("AHB: no response to %h after 200 cycles", timed_addr));
        break;
      end
    end
    timed_error = hresp;
    timed_rdata = hrdata;
    timed_lead = 1'b0;
    timed_pause_at = -1;
    bus_owned = 1'b0;
  endtask

  task automatic timed_access(logic [31:0] addr, bit write, logic [31:0] wdata);
    timed_addr = addr;
    timed_write = write;
    timed_wdata = wdata;
    timed_request = 1'b1;
    wait (!timed_request);
  endtask

  task automatic timed_expect(string name, bit error, int waits, logic [31:0] data);
    if (timed_error !== error)
      fail($sformatf("%s: response %s, %s expected", name, timed_error ? "ERROR" : "OKAY ", error ? "ERROR" : "OKAY"));
    else if (waits >= 0 && timed_waits != waits)
      fail($sformatf("%s: %0d wait cycles, %0d expected", name, timed_waits, waits));
    else if (!error && timed_rdata !== data)
      fail($sformatf("%s: read %h, expected %h", name, timed_rdata, data));
  endtask

  // hresetn for the minimum length, released on a falling hclk edge;
  // returns the count of rising edges before the release
  task automatic hresetn_pulse(output int release_edge);
    @(negedge hclk);
    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    release_edge = hclk_edges;
  endtask

  // rst_n for the minimum length; returns the count of rising hclk edges
  // at the fourth rising edge of clk_sys after the release
  task automatic rst_n_pulse(output int core_edge);
    @(negedge hclk);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    repeat (4) @(posedge clk_sys);
    core_edge = hclk_edges;
  endtask

  // ------------------------------------------------------------------
  // Runs: the first core access after each reset, test mode
  // ------------------------------------------------------------------

  task automatic run_reset_release();
    int release_edge;
    int core_edge;
    int first_edge;
    int write_edge;
    realtime write_time;
    realtime sys_edge;
    realtime target;
    logic [31:0] kept;

    kept = 32'h600D_0001;
    reg_write(bias_reg(0, OFS_BASE_FREQ), kept);

    // hresetn alone: the slave ignores edges 1 and 2, and the core looks
    // in reset to it at edge 3
    note("reset_release: hresetn alone");
    hresetn_pulse(release_edge);
    before_edge(release_edge + 1, "hresetn");
    timed_access(bias_reg(0, OFS_BASE_FREQ), 1'b1, 32'hBAD0_0001);
    timed_expect("write at the first edge after hresetn", 1'b0, 0, 32'h0);
    timed_access(bias_reg(0, OFS_BASE_FREQ), 1'b0, 32'h0);
    timed_expect("read at the second edge after hresetn", 1'b0, 0, 32'h0);
    if (hclk_edges != release_edge + 2) fail("hresetn: accesses not on edges 1 and 2");
    timed_access(REG_ID, 1'b0, 32'h0);
    timed_expect("read at the third edge after hresetn", 1'b1, 2, 32'h0);
    ahb_idle(40);
    hresetn_pulse(release_edge);
    for (int e = release_edge + 1; e < release_edge + 4; e++) begin
      before_edge(e + 1, "hresetn");
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)
        fail($sformatf("cycle %0d after hresetn: hreadyout %b hresp %b irq %b", e - release_edge, hreadyout, hresp, irq));
    end
    timed_access(REG_ID, 1'b0, 32'h0);
    timed_expect("read at the fourth edge after hresetn", 1'b0, -1, ID_VALUE);
    reg_expect(bias_reg(0, OFS_BASE_FREQ), kept, "BASE_FREQ after writes during hresetn");

    // rst_n alone: the core leaves reset at the fourth clk_sys edge, and the
    // AHB side sees it at the second hclk edge after that
    note("reset_release: rst_n alone");
    for (int k = 1; k <= 2; k++) begin
      rst_n_pulse(core_edge);
      before_edge(core_edge + k, "rst_n");
      timed_access(REG_ID, 1'b0, 32'h0);
      if (k == 1) timed_expect("read at the first hclk edge after the core release", 1'b1, 2, 32'h0);
      else timed_expect("read at the second hclk edge after the core release", 1'b0, -1, ID_VALUE);
      release_settle("rst_n released");
    end
    reg_expect(bias_reg(0, OFS_BASE_FREQ), 32'h0, "BASE_FREQ after rst_n");

    // hresetn and rst_n together: the later of the two
    note("reset_release: hresetn and rst_n together");
    for (int k = 0; k <= 1; k++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      #(RESET_NS);
      hresetn = 1'b1;
      rst_n = 1'b1;
      release_edge = hclk_edges;
      repeat (4) @(posedge clk_sys);
      first_edge = release_edge + 4 > hclk_edges + 2 ? release_edge + 4 : hclk_edges + 2;
      before_edge(first_edge - 1 + k, "hresetn and rst_n");
      timed_access(REG_ID, 1'b0, 32'h0);
      if (k == 1) timed_expect("first accepted read after hresetn and rst_n", 1'b0, -1, ID_VALUE);
      else if (first_edge - 1 <= release_edge + 2) timed_expect("read before the release", 1'b0, 0, 32'h0);
      else timed_expect("read one edge early after hresetn and rst_n", 1'b1, 2, 32'h0);
      release_settle("hresetn and rst_n released");
    end

    // core soft reset: an access behind the write that keeps the bit set
    // finds the core in reset, and one behind the clearing write waits
    note("reset_release: core soft reset");
    set_reset_control(32'h1);
    wait_reset_status(32'h1, 2.0, "core soft reset");
    timed_lead = 1'b1;
    timed_lead_data = 32'h1;
    timed_access(REG_ID, 1'b0, 32'h0);
    timed_expect("read behind a write that keeps the core soft reset", 1'b1, 2, 32'h0);
    timed_lead = 1'b1;
    timed_lead_data = 32'h0;
    timed_access(REG_ID, 1'b0, 32'h0);
    timed_expect("read behind the write that clears the core soft reset", 1'b0, -1, ID_VALUE);
    reset_control = 32'h0;
    release_settle("core soft reset released");

    // The slave waits 15 cycles for the core after the clearing write. With
    // rst_n still low the waiting read ends with ERROR at the 16th.
    note("reset_release: core soft reset cleared under rst_n");
    set_reset_control(32'h1);
    rst_n = 1'b0;
    wait_us(RESET_NS / 1000.0);
    timed_lead = 1'b1;
    timed_lead_data = 32'h0;
    timed_access(REG_ID, 1'b0, 32'h0);
    timed_expect("read behind the clearing write under rst_n", 1'b1, 17, 32'h0);
    rst_n = 1'b1;
    reset_control = 32'h0;
    release_settle("rst_n released");

    // rst_n released so that the AHB side sees the core out of reset at the
    // 15th and then at the 16th edge after the clearing write
    for (int k = 15; k <= 16; k++) begin
      note($sformatf("reset_release: core out of reset at edge %0d after the clearing write", k));
      set_reset_control(32'h1);
      rst_n = 1'b0;
      wait_us(RESET_NS / 1000.0);
      bus_acquire();
      write_edge = hclk_edges + 2;
      before_edge(write_edge, "clearing write");
      bus_release();
      timed_lead = 1'b1;
      timed_lead_data = 32'h0;
      fork
        timed_access(REG_ID, 1'b0, 32'h0);
        begin

          // place the fourth clk_sys edge between edges k - 2 and k - 1 after the clear
          before_edge(write_edge + 2, "clearing write");
          write_time = $realtime - hclk_half;
          target = write_time + (k - 1.5) * 2.0 * hclk_half;
          sys_edge = 0.3 + sys_half + 2.0 * sys_half * $ceil((target - 0.3 - sys_half) / (2.0 * sys_half));
          #(sys_edge - 4.0 * 2.0 * sys_half + 1.0 - $realtime);
          rst_n = 1'b1;
          repeat (4) @(posedge clk_sys);
          if (hclk_edges + 2 != write_edge + 1 + k)
            fail($sformatf("bench: core release seen at edge %0d, %0d intended", hclk_edges + 2 - write_edge - 1, k));
        end
      join
      if (k == 15) timed_expect("read with the core out of reset at edge 15", 1'b0, -1, ID_VALUE);
      else timed_expect("read with the core out of reset at edge 16", 1'b1, 17, 32'h0);
      reset_control = 32'h0;
      release_settle("rst_n released");
    end

    // front-end soft reset and trk_rst_n leave core accesses alone
    note("reset_release: front-end soft reset and trk_rst_n");
    timed_lead = 1'b1;
    timed_lead_data = 32'h2;
    timed_access(REG_ID, 1'b0, 32'h0);
    timed_expect("read behind the write that sets the front-end soft reset", 1'b0, -1, ID_VALUE);
    wait_reset_status(32'h2, 2.0, "front-end soft reset");
    wait_us(RESET_NS / 1000.0);
    timed_lead = 1'b1;
    timed_lead_data = 32'h0;
    timed_access(REG_ID, 1'b0, 32'h0);
    timed_expect("read behind the write that clears the front-end soft reset", 1'b0, -1, ID_VALUE);
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    @(negedge hclk);
    trk_rst_n = 1'b0;
    reg_expect(REG_ID, ID_VALUE, "read during trk_rst_n");
    #(RESET_NS - ($realtime - trk_reset_fall));
    trk_rst_n = 1'b1;
    release_edge = hclk_edges;
    before_edge(release_edge + 1, "trk_rst_n");
    timed_access(REG_ID, 1'b0, 32'h0);
    timed_expect("read at the first edge after trk_rst_n", 1'b0, -1, ID_VALUE);
    wait_reset_status(32'h0, 2.0, "all released");
  endtask

  // test mode: scan_clk clocks every domain through the test muxes
  task automatic run_test_mode();
    int reference;
    logic [31:0] kept;

    kept = 32'h1357_2468;
    reg_write(bias_reg(1, OFS_BASE_FREQ), kept);
    reg_expect_masked(REG_STATUS, 32'h0, ST_USO, "STATUS clock before test mode");

    // Switch with the bus idle and hclk low, so that scan_clk starts with a
    // rising edge, then hold every functional clock: the registers must
    // work on scan_clk alone.
    note("test_mode: scan_en low, functional clocks held");
    bus_acquire();
    test_mode = 1'b1;
    clocks_held = 1'b1;
    bus_release();
    reg_expect(REG_ID, ID_VALUE, "ID in test mode");
    reg_expect(bias_reg(1, OFS_BASE_FREQ), kept, "BASE_FREQ kept into test mode");
    reg_write(bias_reg(2, OFS_THRESHOLD), ~kept);
    reg_expect(bias_reg(2, OFS_THRESHOLD), ~kept, "THRESHOLD written in test mode");

    // the clock mux's synchronizers shift on scan_clk, so its status follows a select
    reg_write(REG_CONTROL, 32'h1);
    wait_status(ST_USO, ST_USO, 10.0, "clock select to clk_uso in test mode");
    reg_write(REG_CONTROL, 32'h0);
    wait_status(ST_USO, 32'h0, 10.0, "clock select to clk_sys in test mode");

    // soft resets have no effect
    reg_write(REG_RESET_CONTROL, 32'h3);
    ahb_idle(20);
    reg_expect(REG_RESET_STATUS, 32'h0, "RESET_STATUS with soft resets in test mode");
    reg_expect(bias_reg(1, OFS_BASE_FREQ), kept, "BASE_FREQ with soft resets in test mode");
    reg_expect(REG_RESET_CONTROL, 32'h3, "RESET_CONTROL in test mode");
    reg_write(REG_RESET_CONTROL, 32'h0);

    // With the functional clocks running, a core read takes the same number
    // of scan_clk cycles when scan_clk stops in any of them.
    note("test_mode: scan_clk held during a core read");
    bus_acquire();
    clocks_held = 1'b0;
    bus_release();
    before_edge(hclk_edges + 1, "test mode");
    timed_access(bias_reg(1, OFS_BASE_FREQ), 1'b0, 32'h0);
    timed_expect("core read in test mode", 1'b0, -1, kept);
    reference = timed_waits;
    for (int k = 0; k < reference; k++) begin
      timed_pause_at = k;
      timed_pause_ns = 1010.0;
      timed_access(bias_reg(1, OFS_BASE_FREQ), 1'b0, 32'h0);
      timed_expect($sformatf("core read with scan_clk held in wait cycle %0d", k), 1'b0, reference, kept);
    end
    note($sformatf("test_mode: core read takes %0d scan_clk cycles, also with scan_clk held", reference));

    // With scan_en high the layout's netlist shifts its chains, so only the
    // timing of output changes is checked, and every domain is reset after.
    note("test_mode: scan_en high");
    ready_mode = 0;
    bus_acquire();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    scan_en = 1'b1;
    hclk_paused = 1'b1;
    wait_us(2.0);
    hclk_paused = 1'b0;
    repeat (64) @(negedge hclk);
    scan_en = 1'b0;

    // Resets change between edges, because in test mode the tracking-side
    // ports are sampled on the falling edge of scan_clk.
    #(hclk_half / 2.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trk_rst_n = 1'b0;
    core_in_reset = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trk_rst_n = 1'b1;
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    @(negedge hclk);
    bus_release();
    ready_mode = 1;
    release_settle("resets in test mode");
    expect_core_idle_registers("after resets in test mode");

    // back to functional mode through a reset
    note("test_mode: back to functional mode");
    bus_acquire();
    #(hclk_half / 2.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    trk_rst_n = 1'b0;
    core_in_reset = 1'b1;
    test_mode = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trk_rst_n = 1'b1;
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    repeat (RESET_SYNC_STAGES + 1) @(negedge hclk);
    bus_release();
    release_settle("functional mode");
    reg_write(bias_reg(1, OFS_BASE_FREQ), kept);
    reg_expect(bias_reg(1, OFS_BASE_FREQ), kept, "BASE_FREQ in functional mode");
    reg_expect_masked(REG_STATUS, 32'h0, ST_USO, "STATUS clock after test mode");
  endtask

  // Each run is a process of its own, which keeps the compiled code of
  // any one process small.
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "capture") begin
      run_capture();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "clock_switch") begin
      run_clock_switch();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "noise") begin
      run_noise();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_release") begin
      run_reset_release();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "test_mode") begin
      run_test_mode();
      run_done = 1'b1;
    end
  end

`include "tb/wareham_acq_cases.svh"

  initial begin
    random_state = 32'h1234_5678;
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 32'h9E37_79B9 + 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if ($test$plusargs("keep_going")) keep_going = 1'b1;
    core_period = 2.0 * sys_half;

    // scan_clk runs with hclk in test mode, at 25 MHz
    if (test_name == "test_mode") hclk_half = 20.0;
    load_cases();
    note($sformatf("run %s, NUM_DELAYS %0d, hypothesis period %0d cycles", test_name, NUM_DELAYS, PASS_PERIOD));
    power_up();
    if (!(test_name inside {"registers", "capture", "workload", "clock_switch", "noise", "resets", "collisions",
                            "reset_release", "test_mode"}))
      fail($sformatf("unknown run %s", test_name));
    run_go = 1'b1;
    wait (run_done);

    // nothing may arrive on the handoff port that was not expected
    ahb_idle(50);
    check_handoffs(0.0);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      note($sformatf("run %s passed", test_name));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
