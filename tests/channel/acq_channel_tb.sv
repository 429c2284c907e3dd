// Channel partition testbench

module acq_channel_tb;

  parameter int NUM_DELAYS = acq_pkg::NUM_DELAYS;

  localparam int TAIL = acq_pkg::CHANNEL_TAIL_CYCLES;
  localparam int READ_LATENCY = acq_pkg::GRID_READ_LATENCY;
  localparam int SAMPLES = 32768;
  localparam int ENTRIES = NUM_DELAYS * 32;
  localparam int PASS_EDGES = SAMPLES - 1 + TAIL;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [3:0] replay_sample = '0;
  logic replay_valid = 1'b0;
  logic replay_start = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic cfg_rvalid;
  logic [31:0] bias_freq = '0;
  logic bias_load = 1'b0;
  logic peak_valid;
  logic [31:0] peak_value;
  logic [4:0] peak_delay;
  logic [4:0] peak_bin;
  logic channel_busy;
  logic [3:0] scan_out;

  logic [3:0] snapshot [0:SAMPLES-1];
  logic [31:0] config_a [0:6];
  logic [31:0] config_b [0:6];
  logic [31:0] frequency [0:2];
  logic [31:0] grid1 [0:ENTRIES-1];
  logic [31:0] grid3 [0:ENTRIES-1];
  logic [31:0] expected_peak [0:8];

  string directory;
  bit late_start;
  int errors = 0;
  int edge_count = 0;
  int peak_count = 0;
  int last_peak_edge = 0;
  int start_edge = 0;
  logic [31:0] last_value = '0;
  logic [4:0] last_delay = '0;
  logic [4:0] last_bin = '0;

  acq_channel #(
    .NUM_DELAYS (NUM_DELAYS)
  ) dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .replay_sample (replay_sample),
    .replay_valid  (replay_valid),
    .replay_start  (replay_start),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_rvalid    (cfg_rvalid),
    .bias_freq     (bias_freq),
    .bias_load     (bias_load),
    .peak_valid    (peak_valid),
    .peak_value    (peak_value),
    .peak_delay    (peak_delay),
    .peak_bin      (peak_bin),
    .channel_busy  (channel_busy),
    .scan_in       (4'b0000),
    .scan_out      (scan_out),
    .scan_en       (1'b0)
  );

  // 115 MHz core clock
  always #4.348 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  function automatic void fail(string message);
    $display("ERROR at edge %0d: %s", edge_count, message);
    errors++;
  endfunction

  // Watch the peak ports: they change only with peak_valid, which lasts one cycle
  always @(negedge clk_core) begin
    if (rst_core_n) begin
      if (peak_valid) begin
        if (edge_count == last_peak_edge + 1) begin
          fail("peak_valid high for more than one cycle");
        end
        peak_count++;
        last_peak_edge = edge_count;
      end else if (peak_value !== last_value || peak_delay !== last_delay || peak_bin !== last_bin) begin
        fail("peak ports changed without peak_valid");
      end
      last_value = peak_value;
      last_delay = peak_delay;
      last_bin = peak_bin;
      if (scan_out !== 4'b0000) begin
        fail("scan_out not low");
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_edge(int target);
    while (edge_count < target) begin
      @(negedge clk_core);
    end
  endtask

  task automatic config_write(logic [3:0] addr, logic [31:0] data);
    @(negedge clk_core);
    cfg_write <= 1'b1;
    cfg_addr <= addr;
    cfg_wdata <= data;
    @(negedge clk_core);
    cfg_write <= 1'b0;
  endtask

  task automatic load_config(logic [31:0] values [0:6]);
    for (int a = 0; a < 7; a++) begin
      config_write(4'(a), values[a]);
    end
  endtask

  task automatic load_bias(logic [31:0] word);
    @(negedge clk_core);
    bias_load <= 1'b1;
    bias_freq <= word;
    @(negedge clk_core);
    bias_load <= 1'b0;
    bias_freq <= ~word;
  endtask

  // One GRID_READ, timed from the edge that captures the write
  task automatic grid_read(int delay, int doppler_bin, output logic [31:0] value);
    int capture;
    @(negedge clk_core);
    cfg_write <= 1'b1;
    cfg_addr <= 4'd7;
    cfg_wdata <= {22'd0, 5'(delay), 5'(doppler_bin)};
    capture = edge_count + 1;
    @(negedge clk_core);
    cfg_write <= 1'b0;
    cfg_wdata <= 32'hdead_beef;
    while (!cfg_rvalid && edge_count < capture + 20) begin
      @(negedge clk_core);
    end
    if (!cfg_rvalid) begin
      fail("no cfg_rvalid after GRID_READ");
    end else if (edge_count - capture != READ_LATENCY) begin
      fail($sformatf("GRID_READ latency %0d, expected %0d", edge_count - capture, READ_LATENCY));
    end
    value = cfg_rdata;
    @(negedge clk_core);
    if (cfg_rvalid) begin
      fail("cfg_rvalid longer than one cycle");
    end
  endtask

  task automatic check_grid(logic [31:0] expected [0:ENTRIES-1], string name);
    logic [31:0] value;
    int mismatches;
    mismatches = 0;
    for (int d = 0; d < NUM_DELAYS; d++) begin
      for (int k = 0; k < 32; k++) begin
        grid_read(d, k, value);
        if (value !== expected[32 * d + k]) begin
          if (mismatches < 8) begin
            fail($sformatf("%s entry (%0d, %0d) is %0d, expected %0d", name, d, k, value, expected[32 * d + k]));
          end else begin
            errors++;
          end
          mismatches++;
        end
      end
    end
    $display("%s: %0d of %0d entries match", name, ENTRIES - mismatches, ENTRIES);
  endtask

  // Send a whole snapshot, sample 0 with replay_start, from the current cycle
  task automatic replay();
    start_edge = edge_count + 1;
    replay_start <= 1'b1;
    replay_valid <= 1'b1;
    replay_sample <= snapshot[0];
    for (int n = 1; n < SAMPLES; n++) begin
      @(negedge clk_core);
      replay_start <= 1'b0;
      replay_sample <= snapshot[n];
    end
    @(negedge clk_core);
    replay_valid <= 1'b0;
    replay_sample <= 4'hx;
  endtask

  // Wait for the pass that started at start_edge and check its timing and peak
  task automatic finish_pass(int index, int started);
    int count_before;
    count_before = peak_count;
    wait_edge(started + PASS_EDGES + 1);
    if (peak_count != count_before + 1 || last_peak_edge != started + PASS_EDGES) begin
      fail($sformatf("pass %0d: peak_valid at edge %0d, expected %0d", index, last_peak_edge - started,
                     PASS_EDGES));
    end else begin
      $display("pass %0d: peak_valid %0d edges after replay_start (CHANNEL_TAIL_CYCLES %0d)", index,
               last_peak_edge - started, TAIL);
    end
    if (peak_value !== expected_peak[3 * index - 3] || peak_delay !== 5'(expected_peak[3 * index - 2])
        || peak_bin !== 5'(expected_peak[3 * index - 1])) begin
      fail($sformatf("pass %0d: peak %0d at (%0d, %0d), expected %0d at (%0d, %0d)", index, peak_value, peak_delay,
                     peak_bin, expected_peak[3 * index - 3], expected_peak[3 * index - 2],
                     expected_peak[3 * index - 1]));
    end else begin
      $display("pass %0d: peak %0d at delay %0d, bin %0d", index, peak_value, peak_delay, peak_bin);
    end
  endtask

  // Expect no peak_valid for a whole pass period after an abort or an unarmed start
  task automatic expect_no_peak(string name);
    int count_before;
    count_before = peak_count;
    cycles(SAMPLES + TAIL + 10);
    if (peak_count != count_before) begin
      fail($sformatf("%s: peak_valid after an aborted or ignored pass", name));
    end else begin
      $display("%s: no peak reported", name);
    end
  endtask

  initial begin
    logic [31:0] value;
    int start2;
    int start3;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL: no +vectors=DIR");
    end
    late_start = $test$plusargs("late_start");
    $readmemh({directory, "/snapshot.hex"}, snapshot);
    $readmemh({directory, "/config_a.hex"}, config_a);
    $readmemh({directory, "/config_b.hex"}, config_b);
    $readmemh({directory, "/frequency.hex"}, frequency);
    $readmemh({directory, "/grid1.hex"}, grid1);
    $readmemh({directory, "/grid3.hex"}, grid3);
    $readmemh({directory, "/peak.hex"}, expected_peak);
    $display("acq_channel: %0d delays, tail %0d cycles, grid read latency %0d", NUM_DELAYS, TAIL, READ_LATENCY);

    // Reset
    cycles(5);
    rst_core_n <= 1'b1;
    cycles(5);
    if (channel_busy !== 1'b0 || peak_valid !== 1'b0 || cfg_rvalid !== 1'b0) begin
      fail("outputs not idle after reset");
    end

    // Pass 1: configure from reset, arm and replay
    $display("pass 1: configuration A, bias 0x%08x", frequency[0]);
    load_config(config_a);
    load_bias(frequency[0]);
    cycles(2);
    if (channel_busy !== 1'b1) begin
      fail("channel_busy low after bias_load");
    end
    replay();
    finish_pass(1, start_edge);
    cycles(1);
    if (channel_busy !== 1'b0) begin
      fail("channel_busy high after the pass");
    end
    check_grid(grid1, "grid of pass 1");

    // Pass 2, with a grid read while busy
    $display("pass 2: configuration B, bias 0x%08x", frequency[1]);
    load_config(config_b);
    load_bias(frequency[1]);
    cycles(3);
    start2 = edge_count + 1;
    fork
      replay();
      begin
        cycles(5000);
        grid_read(3, 7, value);
        if (value !== 32'd0) begin
          fail("GRID_READ while busy did not return 0");
        end
      end
    join_none

    // Pass 3 follows pass 2 as the top runs a sweep: bias_load at G+4, replay_start at G+5
    finish_pass(2, start2);
    wait_edge(start2 + PASS_EDGES + 3);
    bias_load <= 1'b1;
    bias_freq <= frequency[2];
    @(negedge clk_core);
    bias_load <= 1'b0;
    if (late_start) begin
      $display("pass 3: replay_start held back two cycles, the bias loop assertion must fire");
      cycles(2);
    end
    $display("pass 3: bias 0x%08x loaded at G+4", frequency[2]);
    replay();
    start3 = start_edge;
    if (start3 - start2 != 32772 + TAIL && !late_start) begin
      fail($sformatf("hypothesis period %0d, expected %0d", start3 - start2, 32772 + TAIL));
    end
    finish_pass(3, start3);
    cycles(1);
    check_grid(grid3, "grid of pass 3");

    // A bias_load during a pass aborts it and arms the next one
    $display("abort by bias_load");
    load_bias(frequency[1]);
    cycles(1);
    fork
      replay();
      begin
        cycles(12000);
        load_bias(frequency[2]);
        if (channel_busy !== 1'b1) begin
          fail("channel_busy low after a re-arming bias_load");
        end
      end
    join
    expect_no_peak("aborted pass");
    replay();
    finish_pass(3, start_edge);
    cycles(1);

    // A configuration write while busy aborts and leaves the channel idle
    $display("abort by configuration write");
    load_bias(frequency[2]);
    fork
      replay();
      begin
        cycles(20000);
        config_write(4'd0, config_b[0]);
        cycles(1);
        if (channel_busy !== 1'b0) begin
          fail("channel_busy high after an aborting configuration write");
        end
      end
    join
    expect_no_peak("aborted pass");

    // An unarmed channel ignores a pass, and its grid stays readable
    $display("unarmed replay");
    fork
      replay();
      begin
        cycles(100);
        if (channel_busy !== 1'b0) begin
          fail("channel_busy high during an unarmed pass");
        end
      end
    join
    expect_no_peak("unarmed pass");
    grid_read(10, 3, value);
    if (value === 32'd0) begin
      fail("grid read 0 on an idle channel");
    end

    if (errors == 0) begin
      $display("acq_channel: all checks passed");
      $display("PASS");
    end else begin
      $display("acq_channel: %0d errors", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
