// Clock switch on the routed netlist
`timescale 1ns/1ps

`include "switch_paths.svh"

module clock_switch_routed_tb;

  import acq_pkg::NUM_DELAYS;
  import acq_pkg::PASS_PERIOD;

  // registers
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_CONTROL = 32'h004;
  localparam logic [31:0] REG_COMMAND = 32'h008;
  localparam logic [31:0] REG_STATUS = 32'h00C;
  localparam logic [31:0] REG_IRQ_STATUS = 32'h014;
  localparam logic [31:0] GRID_WINDOW = 32'h4000;
  localparam logic [31:0] PROFILE_WINDOW = 32'hC000;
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
  localparam logic [31:0] ST_VALID = 32'h02;
  localparam logic [31:0] ST_REPLAYING = 32'h04;
  localparam logic [31:0] ST_USO = 32'h20;
  localparam logic [31:0] CMD_REPLAY_START = 32'h2;
  localparam logic [31:0] CMD_REPLAY_STOP = 32'h4;
  localparam logic [31:0] SWEEP_START = 32'h1;

  // sweep records of tests/gen_cases.py, one a channel
  localparam int RECORD_WORDS = 64;
  localparam int RECORD_MAX = 64;
  localparam int GRID_MAX = 64;
  localparam int NO_GRID = -1;
  localparam int CHANNEL_RECORD [4] = '{0, 20, 21, 22};

  // clocks and resets
  localparam int PHASE_LIMIT_PS = 4300;
  localparam realtime RESET_NS = 1000.0;

  logic clk_sys = 1'b0;
  logic clk_uso = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_trk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trk_rst_n = 1'b0;

  realtime sys_half = 4.348;
  realtime uso_half = 8.146;
  realtime fe_half = 12.219;
  realtime trk_half = 5.0;
  realtime hclk_half = 10.0;

  initial begin
    #0.3;
    forever #(sys_half) clk_sys = ~clk_sys;
  end

  initial begin
    #1.1;
    forever #(uso_half) clk_uso = ~clk_uso;
  end

  initial begin
    #2.7;
    forever #(fe_half) clk_fe = ~clk_fe;
  end

  initial begin
    #0.7;
    forever #(trk_half) clk_trk = ~clk_trk;
  end

  initial begin
    #3.9;
    forever #(hclk_half) hclk = ~hclk;
  end

  // pins
  logic hsel = 1'b0;
  logic [31:0] haddr = 32'h0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = 32'h0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [63:0] handoff_data;
  wire handoff_valid;
  wire [128:0] recorder_out;
  wire [`SCAN_CHAINS-1:0] scan_out;

  wareham_acq dut (
    .clk_sys(clk_sys),
    .clk_uso(clk_uso),
    .clk_fe(clk_fe),
    .clk_trk(clk_trk),
    .hclk(hclk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .trk_rst_n(trk_rst_n),
    .fe_i(2'b00),
    .fe_q(2'b00),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'b0011),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .handoff_data(handoff_data),
    .handoff_valid(handoff_valid),
    .handoff_ready(1'b1),
    .recorder_in(129'd0),
    .recorder_out(recorder_out),
    .scan_in({`SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // reporting
  int errors = 0;
  realtime watchdog_us = 2000.0;

  task automatic note(string message);
    $display("[%0.3f us] clock_switch_routed: %s", $realtime / 1000.0, message);
  endtask

  task automatic fail(string message);
    errors++;
    $display("clock_switch_routed: ERROR %s (at %0.3f us)", message, $realtime / 1000.0);
  endtask

  task automatic expect_equal(string name, logic [63:0] got, logic [63:0] expected);
    if (got !== expected) fail($sformatf("%s: got %h, expected %h", name, got, expected));
  endtask

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: still running after %0.0f us", watchdog_us));
    report_phases();
    $display("clock_switch_routed: FAIL");
    $finish;
  end

  // Mux output phases
  // Every phase between two edges is measured once rst_n has been high for
  // a microsecond, so the phase cut short by reset is left out.
  bit phases_on = 1'b0;
  realtime mux_edge = -1.0;
  int high_min = 1 << 30;
  int low_min = 1 << 30;
  realtime high_min_at = 0.0;
  realtime low_min_at = 0.0;
  int phase_count = 0;
  int unknown_count = 0;
  int short_count = 0;

  always @(`MUX_OUTPUT) begin
    int width;
    if (phases_on) begin
      if ($isunknown(`MUX_OUTPUT)) begin
        unknown_count++;
      end else if (mux_edge >= 0.0) begin
        width = int'(($realtime - mux_edge) * 1000.0);
        phase_count++;
        if (`MUX_OUTPUT == 1'b0 && width < high_min) begin
          high_min = width;
          high_min_at = $realtime;
        end
        if (`MUX_OUTPUT == 1'b1 && width < low_min) begin
          low_min = width;
          low_min_at = $realtime;
        end
        if (width < PHASE_LIMIT_PS) begin
          short_count++;
          if (short_count <= 5)
            fail($sformatf("mux output %s phase of %0d ps", `MUX_OUTPUT ? "low" : "high", width));
        end
      end
    end
    mux_edge = $realtime;
  end

  // Partition clock pin phases, printed only
  realtime pin_edge = -1.0;
  realtime pin_min = 1.0e9;

  always @(dut.u_channel0.clk_core) begin
    if (phases_on && pin_edge >= 0.0 && $realtime - pin_edge < pin_min) pin_min = $realtime - pin_edge;
    pin_edge = $realtime;
  end

  // Memory read delay
  // A snapshot macro's output must move well after its clock, which shows
  // that the macro's own delay was taken from the SDF.
  realtime memory_clock = -1.0;
  realtime memory_delay_min = 1.0e9;
  int memory_changes = 0;

  always @(posedge `SNAPSHOT_CLOCK) memory_clock = $realtime;

  always @(`SNAPSHOT_OUTPUT) begin
    if (phases_on && memory_clock >= 0.0) begin
      memory_changes++;
      if ($realtime - memory_clock < memory_delay_min) memory_delay_min = $realtime - memory_clock;
    end
  end

  // Case files
  logic [63:0] snapshot_signal [2048];
  logic [63:0] profile [64];
  logic [31:0] records [RECORD_MAX * RECORD_WORDS];
  logic [31:0] grids [GRID_MAX * 1024];

  function automatic logic [31:0] rec(int record, int word);
    return records[record * RECORD_WORDS + word];
  endfunction

  // AHB-Lite master
  // Inputs change on the falling edge of hclk. Outputs are read at the
  // rising edge, before the design can move them, because the interface
  // only promises them 9 ns before that edge.
  task automatic ahb_access(logic [31:0] addr, bit write, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) break;
      if (hreadyout !== 1'b0) fail($sformatf("hreadyout unknown at %h", addr));
      waits++;
      if (waits > 2000) begin
        fail($sformatf("no response at %h", addr));
        break;
      end
    end
    rdata = hrdata;
    error = hresp !== 1'b0;
  endtask

  task automatic reg_write(logic [31:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(addr, 1'b1, data, unused, error);
    if (error) fail($sformatf("write %h: ERROR response", addr));
  endtask

  task automatic reg_read(logic [31:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(addr, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("read %h: ERROR response", addr));
  endtask

  task automatic reg_expect(logic [31:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    expect_equal(name, data, expected);
  endtask

  function automatic logic [31:0] bias_reg(int channel, logic [31:0] offset);
    return 32'h100 + 32'h40 * channel + offset;
  endfunction

  function automatic logic [31:0] cfg_reg(int channel, int index);
    return 32'h400 + 32'h40 * channel + 4 * index;
  endfunction

  // Handoff port
  logic [63:0] received [$];

  always @(posedge clk_trk) begin
    if (trk_rst_n && handoff_valid === 1'b1) received.push_back(handoff_data);
  end

  // Snapshot preload
  // Capture through the pins takes 1.6 ms of clk_fe at decimation 2, which
  // is out of reach at gate level with delays. The banks are written
  // directly instead, and the valid flag is loaded through its flop's D
  // input for two core clock edges. The capture path is covered by the RTL
  // testbench.
  task automatic preload_snapshot();
    for (int w = 0; w < 512; w++) begin
      `SNAPSHOT_MEMORY0[w] = snapshot_signal[w];
      `SNAPSHOT_MEMORY1[w] = snapshot_signal[512 + w];
      `SNAPSHOT_MEMORY2[w] = snapshot_signal[1024 + w];
      `SNAPSHOT_MEMORY3[w] = snapshot_signal[1536 + w];
    end
    @(negedge `MUX_OUTPUT);
    force `VALID_INPUT = 1'b1;
    repeat (2) @(negedge `MUX_OUTPUT);
    release `VALID_INPUT;
  endtask

  task automatic load_profile();
    for (int j = 0; j < 64; j++) begin
      reg_write(PROFILE_WINDOW + 8 * j, profile[j][31:0]);
      reg_write(PROFILE_WINDOW + 8 * j + 4, profile[j][63:32]);
    end
  endtask

  // Channel set-up from its record
  task automatic configure_channel(int c);
    int r;
    r = CHANNEL_RECORD[c];
    if (rec(r, 1) != c) fail($sformatf("record %0d belongs to channel %0d", r, rec(r, 1)));
    for (int a = 0; a < 7; a++) reg_write(cfg_reg(c, a), rec(r, 3 + a));
    reg_write(bias_reg(c, OFS_BASE_FREQ), rec(r, 10));
    reg_write(bias_reg(c, OFS_BIAS_STEP), rec(r, 11));
    reg_write(bias_reg(c, OFS_BIAS_COUNT), rec(r, 12));
    reg_write(bias_reg(c, OFS_THRESHOLD), rec(r, 13));
    reg_write(bias_reg(c, OFS_PRN), rec(r, 14));
    reg_write(bias_reg(c, OFS_PROFILE_START), 32'h0 - rec(r, 15));
    reg_write(bias_reg(c, OFS_PROFILE_SHIFT), rec(r, 16));
    reg_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_START);
  endtask

  // Final state of a channel's one-pass sweep
  task automatic check_channel(int c);
    int r;
    int mismatches;
    logic [31:0] data;
    string name;
    r = CHANNEL_RECORD[c];
    name = $sformatf("channel %0d record %0d", c, r);
    if (rec(r, 18) != 1) fail($sformatf("%s runs %0d passes, the run allows one", name, rec(r, 18)));
    reg_expect(bias_reg(c, OFS_SWEEP_STATUS), rec(r, 19), {name, " SWEEP_STATUS"});
    reg_expect(bias_reg(c, OFS_BEST_PEAK), rec(r, 20), {name, " BEST_PEAK"});
    reg_expect(bias_reg(c, OFS_BEST_INFO), rec(r, 21), {name, " BEST_INFO"});
    reg_expect(bias_reg(c, OFS_MODEL_FREQ), rec(r, 17), {name, " MODEL_FREQ"});
    if (int'(rec(r, 24)) == NO_GRID) begin
      note($sformatf("%s: sweep result matches the model", name));
      return;
    end
    mismatches = 0;
    for (int e = 0; e < 32 * NUM_DELAYS; e++) begin
      reg_read(GRID_WINDOW + 32'h1000 * c + 4 * e, data);
      if (data !== grids[1024 * rec(r, 24) + e]) begin
        if (mismatches < 4)
          $display("  delay %0d bin %0d: %h, model %h", e / 32, e % 32, data, grids[1024 * rec(r, 24) + e]);
        mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d grid entries differ from the model", name, mismatches));
    else note($sformatf("%s: sweep result and %0d grid entries match the model", name, 32 * NUM_DELAYS));
  endtask

  // Twenty switches each way, a few microseconds apart
  int switches = 40;
  int switch_count = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic switch_clocks();
    logic [31:0] select;
    logic [31:0] status;
    int polls;
    select = 32'h0;
    for (int k = 0; k < switches; k++) begin
      #(1000.0 + 1.0 * (random_word() % 3000));
      select ^= 32'h1;
      reg_write(REG_CONTROL, select);
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while ((status & ST_USO) != (select[0] ? ST_USO : 32'h0) && polls < 200);
      if (polls >= 200) fail($sformatf("switch %0d: STATUS %h", k + 1, status));
      switch_count++;
      note($sformatf("switch %0d to %s", switch_count, select[0] ? "clk_uso" : "clk_sys"));
    end
  endtask

  // Run
  logic [31:0] data;

  // The ID and the case folder differ between releases, so the run is told
  // which to take.
  logic [31:0] expected_id;
  string cases;

  initial begin
    if (!$value$plusargs("expected_id=%h", expected_id)) fail("no +expected_id given");
    if (!$value$plusargs("cases=%s", cases)) fail("no +cases given");
    $readmemh({cases, "/snapshot_signal.hex"}, snapshot_signal);
    $readmemh({cases, "/profile.hex"}, profile);
    $readmemh({cases, "/sweeps.hex"}, records);
    $readmemh({cases, "/grids.hex"}, grids);
    void'($value$plusargs("switches=%d", switches));
    note($sformatf("NUM_DELAYS %0d, hypothesis period %0d cycles, %0d switches, cases from %s",
                   NUM_DELAYS, PASS_PERIOD, switches, cases));

    // Release the resets
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trk_rst_n = 1'b1;
    #(RESET_NS);
    phases_on = 1'b1;
    reg_expect(REG_ID, expected_id, "ID");
    note("resets released");

    // Load the snapshot and the profile
    preload_snapshot();
    reg_read(REG_STATUS, data);
    expect_equal("STATUS after the preload", data & (ST_VALID | ST_REPLAYING), ST_VALID);
    load_profile();
    note("snapshot and profile loaded");

    // Start one pass on every channel
    for (int c = 0; c < 4; c++) configure_channel(c);
    reg_write(REG_COMMAND, CMD_REPLAY_START);
    note("replay started");

    // Switch during the pass, then let the pass end
    #(2000.0);
    switch_clocks();
    note($sformatf("%0d switches done", switch_count));
    for (int c = 0; c < 4; c++) reg_expect_running(c);
    reg_write(REG_COMMAND, CMD_REPLAY_STOP);
    wait_replay_idle();
    note("pass ended");

    // Compare with the model
    for (int c = 0; c < 4; c++) check_channel(c);
    check_handoff();
    if (switch_count != 40) fail($sformatf("%0d switches, 40 expected", switch_count));
    reg_expect(REG_STATUS, ST_VALID, "STATUS at the end");

    // Phases
    report_phases();
    if (errors == 0) $display("clock_switch_routed: PASS");
    else $display("clock_switch_routed: FAIL, %0d errors", errors);
    $finish;
  end

  task automatic report_phases();
    note($sformatf("shortest high phase ended at %0.3f us, shortest low phase at %0.3f us",
                   high_min_at / 1000.0, low_min_at / 1000.0));
    $display("FIGURE mux_high_min_ns %0.3f", high_min / 1000.0);
    $display("FIGURE mux_low_min_ns %0.3f", low_min / 1000.0);
    $display("FIGURE mux_phases %0d", phase_count);
    $display("FIGURE channel0_pin_phase_min_ns %0.3f", pin_min);
    $display("FIGURE snapshot_read_delay_min_ns %0.3f", memory_delay_min);
    if (short_count > 5) fail($sformatf("%0d mux output phases under %0d ps in all", short_count, PHASE_LIMIT_PS));
    if (unknown_count != 0) fail($sformatf("mux output unknown %0d times", unknown_count));
    if (memory_changes == 0)
      fail("snapshot macro output never moved");
    else if (memory_delay_min < 1.0)
      fail($sformatf("snapshot macro output moved %0.3f ns after its clock, delays missing", memory_delay_min));
  endtask

  // The sweep must still run after the last switch, so every switch fell
  // inside the pass.
  task automatic reg_expect_running(int c);
    logic [31:0] status;
    reg_read(bias_reg(c, OFS_SWEEP_STATUS), status);
    if (status[0] !== 1'b1 || status[13:8] !== 6'd0)
      fail($sformatf("channel %0d: SWEEP_STATUS %h after the switches, first pass expected", c, status));
  endtask

  task automatic wait_replay_idle();
    logic [31:0] status;
    realtime limit;
    limit = $realtime + 1.2 * PASS_PERIOD * 2.0 * uso_half;
    do begin
      #(5000.0);
      reg_read(REG_STATUS, status);
    end while ((status & ST_REPLAYING) != 0 && $realtime < limit);
    if ((status & ST_REPLAYING) != 0) fail("replay still running");
  endtask

  task automatic check_handoff();
    logic [63:0] word;
    int expected;
    int found;
    expected = 0;
    for (int c = 0; c < 4; c++) begin
      if (rec(CHANNEL_RECORD[c], 23) == 0) continue;
      expected++;
      word = {rec(CHANNEL_RECORD[c], 14)[5:0], rec(CHANNEL_RECORD[c], 22)[25:0], 32'h0};
      found = 0;
      foreach (received[k]) if (received[k] === word) found++;
      if (found != 1) fail($sformatf("channel %0d: handoff word %h taken %0d times", c, word, found));
    end
    if (received.size() != expected)
      fail($sformatf("%0d handoff words, %0d expected", received.size(), expected));
    else note($sformatf("%0d handoff words as expected", expected));
  endtask

endmodule
