// Repair testbench

`timescale 1ns / 1ps

module repairs_tb;

  // clocks
  logic clk_sys = 1'b0;
  logic clk_uso = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_trk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  // The front-end half period is set from +func_lo before the first edge.
  realtime fe_half = 12.219;

  always #4.3478 clk_sys = ~clk_sys;

  initial begin
    #3.1;
    forever #8.146 clk_uso = ~clk_uso;
  end

  initial begin
    #1.7;
    forever #(fe_half) clk_fe = ~clk_fe;
  end

  initial begin
    #0.9;
    forever #5.0 clk_trk = ~clk_trk;
  end

  always #10.0 hclk = ~hclk;

  // pins
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         trk_rst_n = 1'b1;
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
    .handoff_ready (1'b1),
    .recorder_in   (129'd0),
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
  localparam logic [31:0] RESET_CONTROL = 32'h800;
  localparam logic [31:0] RESET_STATUS = 32'h804;
  localparam logic [31:0] GRID_WINDOW = 32'h4000;
  localparam logic [31:0] PROFILE_WINDOW = 32'hC000;

  localparam logic [31:0] BASE_FREQ = 32'h00;
  localparam logic [31:0] BIAS_STEP = 32'h04;
  localparam logic [31:0] BIAS_COUNT = 32'h08;
  localparam logic [31:0] THRESHOLD = 32'h0C;
  localparam logic [31:0] PRN = 32'h10;
  localparam logic [31:0] PROFILE_START = 32'h14;
  localparam logic [31:0] PROFILE_SHIFT = 32'h18;
  localparam logic [31:0] SWEEP_CMD = 32'h1C;
  localparam logic [31:0] SWEEP_STATUS = 32'h20;
  localparam logic [31:0] BEST_PEAK = 32'h24;
  localparam logic [31:0] BEST_INFO = 32'h28;
  localparam logic [31:0] MODEL_FREQ = 32'h2C;

  localparam logic [3:0] CODE_MODE = 4'd0;
  localparam logic [3:0] CODE_RATE = 4'd1;
  localparam logic [3:0] START_CHIP = 4'd2;
  localparam logic [3:0] START_STATE_A = 4'd3;
  localparam logic [3:0] START_STATE_B = 4'd4;
  localparam logic [3:0] ZERO_STATE_A = 4'd5;
  localparam logic [3:0] ZERO_STATE_B = 4'd6;

  localparam logic [31:0] RATE_HALF_CHIP = 32'h8000_0000;
  localparam logic [31:0] NEVER = 32'hFFFF_FFFF;
  localparam int NUM_DELAYS = acq_pkg::NUM_DELAYS;
  localparam int PASSES = 256;

  int errors = 0;
  bit func_lo = 1'b0;
  realtime core_period = 8.6957;

  function automatic logic [31:0] bias_reg(input int channel, input logic [31:0] offset);
    return 32'h100 + 32'(channel) * 32'h40 + offset;
  endfunction

  function automatic logic [31:0] config_reg(input int channel, input logic [3:0] field);
    return 32'h400 + 32'(channel) * 32'h40 + 32'(field) * 4;
  endfunction

  function automatic logic [31:0] grid_entry(input int channel, input int delay, input int bin);
    return GRID_WINDOW + 32'(channel) * 32'h1000 + 32'(4 * (32 * delay + bin));
  endfunction

  // bias of index i in units of the step: 0, +1, -1, +2, -2 and so on
  function automatic int bias_offset(input int index);
    if (index == 0) begin
      return 0;
    end
    return index[0] ? (index + 1) / 2 : -(index / 2);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%t  ERROR: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("%t  %s", $realtime, message);
  endtask

  task automatic wait_ns(input realtime ns);
    if (ns > 0.0) begin
      #(ns);
    end
  endtask

  // front-end pins
  int unsigned fe_seed = 32'h2468_ACE1;

  always @(negedge clk_fe) begin
    fe_seed = fe_seed * 1103515245 + 12345;
    {fe_i, fe_q} = fe_seed[19:16];
  end

  // ------------------------------------------------------------------
  // AHB master
  // ------------------------------------------------------------------

  // Signals change on the falling edge of hclk. hreadyout changes only on
  // rising edges, so its value at a falling edge is the one that the next
  // rising edge samples.
  realtime address_edge = 0.0;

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
    address_edge = $realtime + 10.0;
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

  // Write addr1, then addr2 with its address phase gap hclk cycles after
  // the edge E that ends the first write's data phase (gap 0 is right
  // behind it). Returns the time of E and the second write's response.
  task automatic write_pair(input logic [31:0] addr1, input logic [31:0] data1,
                            input logic [31:0] addr2, input logic [31:0] data2, input int gap,
                            output realtime edge_e, output bit error);
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = addr1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hwdata = data1;
    if (gap == 0) begin
      haddr = addr2;
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
    end
    while (!hreadyout) begin
      @(negedge hclk);
    end
    edge_e = $realtime + 10.0;
    @(negedge hclk);
    if (gap > 0) begin
      repeat (gap - 1) @(negedge hclk);
      hsel = 1'b1;
      haddr = addr2;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data2;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    error = hresp;
  endtask

  // Write with its address phase sampled at the hclk edge at time launch.
  task automatic write_at(input logic [31:0] addr, input logic [31:0] data, input realtime launch,
                          output bit missed);
    missed = (launch - 15.0 < $realtime);
    wait_ns(launch - 15.0 - $realtime);
    write_reg(addr, data);
    if (address_edge != launch) begin
      missed = 1'b1;
    end
  endtask

  // poll a register until the masked bits match
  task automatic wait_reg(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value,
                          input realtime limit_us, input string name, output logic [31:0] data);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      repeat (100) @(negedge hclk);
      read_reg(addr, data);
      if ($realtime > deadline) begin
        fail($sformatf("%s: timed out after %0.0f us, last read 0x%08h", name, limit_us, data));
        return;
      end
    end while ((data & mask) !== (value & mask));
  endtask

  task automatic select_uso();
    logic [31:0] data;
    write_reg(CONTROL, 32'h1);
    wait_reg(STATUS, 32'h20, 32'h20, 20.0, "core clock on clk_uso", data);
  endtask

  // ------------------------------------------------------------------
  // Channel probes
  // ------------------------------------------------------------------

  // Hierarchical references: the partition's bias, configuration, peak and
  // grid SRAM ports, pass_first and the ping-pong read_active. The pins show
  // none of the words that a pass runs with, nor the cycle of an abort.
  logic [3:0]       probe_pass_first;
  logic [3:0]       probe_bias_load;
  logic [3:0][31:0] probe_bias_freq;
  logic [3:0]       probe_cfg_write;
  logic [3:0][3:0]  probe_cfg_addr;
  logic [3:0]       probe_peak_valid;
  logic [3:0][31:0] probe_peak_value;
  logic [3:0][4:0]  probe_peak_delay;
  logic [3:0][4:0]  probe_peak_bin;
  logic [3:0]       probe_read_active;
  logic [3:0]       probe_grid_write;
  logic [3:0][8:0]  probe_grid_addr;
  logic [3:0][63:0] probe_grid_wdata;

  assign probe_pass_first = {dut.u_channel3.pass_first, dut.u_channel2.pass_first,
                             dut.u_channel1.pass_first, dut.u_channel0.pass_first};
  assign probe_bias_load = {dut.u_channel3.bias_load, dut.u_channel2.bias_load,
                            dut.u_channel1.bias_load, dut.u_channel0.bias_load};
  assign probe_bias_freq = {dut.u_channel3.bias_freq, dut.u_channel2.bias_freq,
                            dut.u_channel1.bias_freq, dut.u_channel0.bias_freq};
  assign probe_cfg_write = {dut.u_channel3.cfg_write, dut.u_channel2.cfg_write,
                            dut.u_channel1.cfg_write, dut.u_channel0.cfg_write};
  assign probe_cfg_addr = {dut.u_channel3.cfg_addr, dut.u_channel2.cfg_addr,
                           dut.u_channel1.cfg_addr, dut.u_channel0.cfg_addr};
  assign probe_peak_valid = {dut.u_channel3.peak_valid, dut.u_channel2.peak_valid,
                             dut.u_channel1.peak_valid, dut.u_channel0.peak_valid};
  assign probe_peak_value = {dut.u_channel3.peak_value, dut.u_channel2.peak_value,
                             dut.u_channel1.peak_value, dut.u_channel0.peak_value};
  assign probe_peak_delay = {dut.u_channel3.peak_delay, dut.u_channel2.peak_delay,
                             dut.u_channel1.peak_delay, dut.u_channel0.peak_delay};
  assign probe_peak_bin = {dut.u_channel3.peak_bin, dut.u_channel2.peak_bin,
                           dut.u_channel1.peak_bin, dut.u_channel0.peak_bin};
  assign probe_read_active = {dut.u_channel3.u_pingpong_ctrl.read_active,
                              dut.u_channel2.u_pingpong_ctrl.read_active,
                              dut.u_channel1.u_pingpong_ctrl.read_active,
                              dut.u_channel0.u_pingpong_ctrl.read_active};
  assign probe_grid_write = {dut.u_channel3.grid_enable && dut.u_channel3.grid_sram_enable && dut.u_channel3.grid_sram_write,
                             dut.u_channel2.grid_enable && dut.u_channel2.grid_sram_enable && dut.u_channel2.grid_sram_write,
                             dut.u_channel1.grid_enable && dut.u_channel1.grid_sram_enable && dut.u_channel1.grid_sram_write,
                             dut.u_channel0.grid_enable && dut.u_channel0.grid_sram_enable && dut.u_channel0.grid_sram_write};
  assign probe_grid_addr = {dut.u_channel3.grid_sram_addr, dut.u_channel2.grid_sram_addr,
                            dut.u_channel1.grid_sram_addr, dut.u_channel0.grid_sram_addr};
  assign probe_grid_wdata = {dut.u_channel3.grid_sram_wdata, dut.u_channel2.grid_sram_wdata,
                             dut.u_channel1.grid_sram_wdata, dut.u_channel0.grid_sram_wdata};

  // Pass records. Edge n of a pass is the n-th rising clk_core edge after
  // edge 0, the edge at which the partition captures replay_start. Each
  // falling edge samples the cycle that follows the last rising edge, and
  // sees the inputs that the next rising edge captures.
  int          pass_total [4];
  bit          in_pass [4];
  int          pass_edge [4];
  realtime     last_fall = 0.0;
  logic [31:0] loaded_word [4];
  int          load_total [4];
  logic [31:0] load_word [4][PASSES];
  logic [31:0] pass_word [4][PASSES];
  longint unsigned pass_sum [4][PASSES];
  bit          pass_done [4][PASSES];
  logic [31:0] pass_peak [4][PASSES];
  logic [9:0]  pass_place [4][PASSES];
  bit          pass_aborted [4][PASSES];
  int          abort_edge [4][PASSES];
  bit          abort_read [4][PASSES];
  int          abort_check [4];
  int          abort_wait [4];
  realtime     load_time [4];
  realtime     config_time [4];
  bit          window_record = 1'b0;
  int          window_count [4];
  int          window_first [4][8];
  int          window_last [4][8];
  bit          read_before [4];

  initial begin
    for (int c = 0; c < 4; c++) begin
      pass_total[c] = 0;
      in_pass[c] = 1'b0;
      pass_edge[c] = 0;
      loaded_word[c] = 32'd0;
      load_total[c] = 0;
      abort_check[c] = -1;
      abort_wait[c] = 0;
      window_count[c] = 0;
      read_before[c] = 1'b0;
    end
  end

  always @(negedge dut.clk_core) begin
    int p;
    last_fall = $realtime;
    for (int c = 0; c < 4; c++) begin
      p = pass_total[c] - 1;

      // the edge just passed
      if (probe_pass_first[c] === 1'b1) begin
        p = pass_total[c];
        pass_total[c] = p + 1;
        if (p < PASSES) begin
          pass_word[c][p] = loaded_word[c];
          pass_sum[c][p] = 64'd0;
          pass_done[c][p] = 1'b0;
          pass_aborted[c][p] = 1'b0;
          abort_edge[c][p] = -1;
          abort_read[c][p] = 1'b0;
        end
        in_pass[c] = 1'b1;
        pass_edge[c] = 0;
      end else begin
        pass_edge[c]++;
      end

      // A block read still active in the cycle after the abort edge, the
      // cycle of the clear, is the read that the abort cuts off.
      if (abort_check[c] >= 0) begin
        if (abort_wait[c] > 0) begin
          abort_wait[c]--;
        end else begin
          abort_read[c][abort_check[c]] = probe_read_active[c] === 1'b1;
          abort_check[c] = -1;
        end
      end

      // read windows of a pass that runs
      if (window_record && in_pass[c] && p < PASSES) begin
        if (probe_read_active[c] === 1'b1 && !read_before[c] && window_count[c] < 8) begin
          window_first[c][window_count[c]] = pass_edge[c];
          window_count[c]++;
        end
        if (probe_read_active[c] === 1'b1 && window_count[c] > 0) begin
          window_last[c][window_count[c] - 1] = pass_edge[c];
        end
      end
      read_before[c] = probe_read_active[c] === 1'b1;

      // grid writes and the peak
      if (in_pass[c] && p >= 0 && p < PASSES) begin
        if (probe_grid_write[c] === 1'b1) begin
          pass_sum[c][p] = pass_sum[c][p] * 64'd1000003 + {probe_grid_wdata[c][63:32] ^ {23'd0, probe_grid_addr[c]},
                                                           probe_grid_wdata[c][31:0]};
        end
        if (probe_peak_valid[c] === 1'b1) begin
          pass_done[c][p] = 1'b1;
          pass_peak[c][p] = probe_peak_value[c];
          pass_place[c][p] = {probe_peak_delay[c], probe_peak_bin[c]};
          in_pass[c] = 1'b0;
        end
      end else if (probe_peak_valid[c] === 1'b1) begin
        fail($sformatf("channel %0d reported a peak with no pass running (pass %0d aborted at edge %0d)",
                       c, p, (p >= 0 && p < PASSES) ? abort_edge[c][p] : -1));
      end

      // inputs that the next edge captures
      if (probe_bias_load[c] === 1'b1) begin
        loaded_word[c] = probe_bias_freq[c];
        if (load_total[c] < PASSES) begin
          load_word[c][load_total[c]] = probe_bias_freq[c];
        end
        load_total[c]++;
        load_time[c] = $realtime + core_period / 2.0;
      end
      if (probe_cfg_write[c] === 1'b1) begin
        config_time[c] = $realtime + core_period / 2.0;
      end
      if (in_pass[c] && p >= 0 && p < PASSES
          && (probe_bias_load[c] === 1'b1 || (probe_cfg_write[c] === 1'b1 && probe_cfg_addr[c] < 4'd7))) begin
        pass_aborted[c][p] = 1'b1;
        abort_edge[c][p] = pass_edge[c] + 1;
        abort_check[c] = p;
        abort_wait[c] = 1;
        in_pass[c] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  logic [31:0] snapshot_epoch;

  // wait until channel c has started count passes
  task automatic wait_passes(input int c, input int count, input realtime limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (pass_total[c] < count && $realtime < deadline) begin
      @(negedge hclk);
    end
    if (pass_total[c] < count) begin
      fail($sformatf("channel %0d started %0d passes in %0.0f us, expected %0d", c, pass_total[c], limit_us, count));
    end
  endtask

  // capture at decimation factor 2 and wait for it
  task automatic capture_snapshot(input string name);
    logic [31:0] data;
    write_reg(IRQ_STATUS, 32'hFF);
    write_reg(COMMAND, 32'h1);
    wait_reg(STATUS, 32'h3, 32'h2, 4.0 * 32768.0 * 4.0 * fe_half / 1000.0, {name, ": capture"}, data);
    read_reg(EPOCH, snapshot_epoch);
    write_reg(IRQ_STATUS, 32'hFF);
    note($sformatf("%s: snapshot captured, EPOCH %0d", name, snapshot_epoch));
  endtask

  // A channel with a flat profile, so that MODEL_FREQ is BASE_FREQ. The
  // code states follow the channel number unless another is given.
  task automatic setup_channel(input int c, input logic [31:0] base, input logic [31:0] step,
                               input int count, input logic [31:0] threshold, input int code = -1);
    logic [31:0] state_b;
    state_b = 32'h155 + 32'(37 * ((code < 0) ? c : code));
    write_reg(PROFILE_WINDOW + 32'(128 * c), 32'd0);
    write_reg(PROFILE_WINDOW + 32'(128 * c) + 4, 32'd0);
    write_reg(bias_reg(c, BASE_FREQ), base);
    write_reg(bias_reg(c, BIAS_STEP), step);
    write_reg(bias_reg(c, BIAS_COUNT), 32'(count));
    write_reg(bias_reg(c, THRESHOLD), threshold);
    write_reg(bias_reg(c, PRN), 32'(c + 1));
    write_reg(bias_reg(c, PROFILE_START), snapshot_epoch);
    write_reg(bias_reg(c, PROFILE_SHIFT), 32'd0);
    write_reg(config_reg(c, CODE_MODE), 32'd0);
    write_reg(config_reg(c, CODE_RATE), RATE_HALF_CHIP);
    write_reg(config_reg(c, START_CHIP), 32'd0);
    write_reg(config_reg(c, START_STATE_A), 32'h3FF);
    write_reg(config_reg(c, START_STATE_B), state_b);
    write_reg(config_reg(c, ZERO_STATE_A), 32'h3FF);
    write_reg(config_reg(c, ZERO_STATE_B), state_b);
  endtask

  task automatic stop_replay(input string name);
    logic [31:0] data;
    write_reg(COMMAND, 32'h4);
    wait_reg(STATUS, 32'h4, 32'h0, 1000.0, {name, ": replay stopped"}, data);
  endtask

  // ------------------------------------------------------------------
  // Capture right after a reset
  // ------------------------------------------------------------------

  int captures_done = 0;
  int captures_aborted = 0;
  int captures_hung = 0;

  // Follow a capture that was accepted until it completes or is aborted
  task automatic follow_capture(input string name, input realtime start);
    realtime     limit;
    logic [31:0] status;
    logic [31:0] irq_bits;
    logic [31:0] reset_status;

    limit = 2.5 * 32768.0 * 4.0 * fe_half;
    read_reg(STATUS, status);
    read_reg(RESET_STATUS, reset_status);
    if (status[4]) begin
      fail($sformatf("%s: capture refused, STATUS 0x%02h", name, status));
      return;
    end
    while (status[0] && $realtime - start < limit) begin
      wait_ns(5000.0);
      read_reg(STATUS, status);
    end
    read_reg(IRQ_STATUS, irq_bits);
    if (status[0]) begin
      captures_hung++;
      fail($sformatf("%s: still capturing %0.2f ms after the command (STATUS 0x%02h, IRQ_STATUS 0x%02h, RESET_STATUS was 0x%0h), a capture takes %0.2f ms",
                     name, ($realtime - start) / 1.0e6, status, irq_bits, reset_status, limit / 2.5e6));
      write_reg(COMMAND, 32'h1);
      read_reg(STATUS, status);
      note($sformatf("%s: a later capture command leaves STATUS 0x%02h%s", name, status,
                     status[4] ? " (refused)" : ""));
    end else if (status[1] && !status[3] && irq_bits[0] && !irq_bits[1]) begin
      captures_done++;
      note($sformatf("%s: completed after %0.3f ms", name, ($realtime - start) / 1.0e6));
    end else if (!status[1] && status[3] && irq_bits[1] && !irq_bits[0]) begin
      captures_aborted++;
      note($sformatf("%s: aborted", name));
    end else begin
      fail($sformatf("%s: ended with STATUS 0x%02h and IRQ_STATUS 0x%02h, neither completed nor aborted",
                     name, status, irq_bits));
    end
    write_reg(IRQ_STATUS, 32'h3);
  endtask

  // First hclk edge from earliest, within 4 us, at which the last rising
  // clk_fe edge lies the given fraction of its period back
  function automatic realtime phase_edge(input realtime earliest, input real phase);
    realtime period;
    realtime candidate;
    realtime best;
    real     distance;
    real     best_distance;
    period = 2.0 * fe_half;
    candidate = 10.0 + 20.0 * $ceil((earliest - 10.0) / 20.0);
    best = candidate;
    best_distance = 1.0;
    for (int m = 0; m < 200; m++) begin
      distance = (candidate - 1.7) / period - phase;
      distance = distance - $floor(distance + 0.5);
      if (distance < 0.0) begin
        distance = -distance;
      end
      if (distance < best_distance) begin
        best_distance = distance;
        best = candidate;
      end
      candidate += 20.0;
    end
    return best;
  endfunction

  // Hold a soft reset from edge E - length to E, then write COMMAND = 0x1
  // gap cycles behind the clearing write. The clearing write ends at E,
  // with clk_fe at the given phase.
  task automatic soft_reset_capture(input logic [31:0] bit_value, input int gap, input real phase,
                                    input realtime length, input string kind);
    string   name;
    realtime release_edge;
    realtime edge_e;
    bit      error;
    name = $sformatf("%s %0.0f ns, clk_fe phase %0.2f at E, capture at E+%0d", kind, length, phase, gap);
    release_edge = phase_edge($realtime + length + 400.0, phase);
    wait_ns(release_edge - length - 35.0 - $realtime);
    write_reg(RESET_CONTROL, bit_value);

    // clear the abort of any capture that the reset ended
    if (bit_value == 32'h2) begin
      wait_ns(400.0);
      write_reg(IRQ_STATUS, 32'h3);
    end
    wait_ns(release_edge - 35.0 - $realtime);
    write_pair(RESET_CONTROL, 32'h0, COMMAND, 32'h1, gap, edge_e, error);
    if (edge_e != release_edge) begin
      fail($sformatf("%s: the clearing write ended at %0.1f ns, not at %0.1f ns", name, edge_e, release_edge));
    end
    if (error) begin
      fail($sformatf("%s: the capture write ended with ERROR", name));
      return;
    end
    follow_capture(name, edge_e);
  endtask

  // The first capture command that the core accepts after rst_n, which
  // rises with clk_fe at the given phase
  task automatic pin_reset_capture(input real phase, input realtime length);
    string       name;
    logic [31:0] unused;
    bit          error;
    int          tries;
    realtime     period;
    realtime     release_time;
    name = $sformatf("rst_n %0.0f ns, clk_fe phase %0.2f at the release, first accepted capture", length, phase);
    period = 2.0 * fe_half;
    release_time = 1.7 + period * ($ceil(($realtime + length + 100.0 - 1.7) / period) + phase);
    wait_ns(release_time - length - $realtime);
    rst_n = 1'b0;
    wait_ns(length);
    rst_n = 1'b1;
    tries = 0;
    do begin
      ahb_access(1'b1, COMMAND, 32'h1, unused, error);
      tries++;
    end while (error && tries < 100);
    if (error) begin
      fail($sformatf("%s: no capture command accepted in %0d tries", name, tries));
      return;
    end
    note($sformatf("%s: accepted at try %0d, address edge %0.1f ns after the release", name, tries,
                   address_edge - release_time));
    follow_capture(name, address_edge);
  endtask

  task automatic run_capture_after_fe_reset();
    int      gaps [$];
    real     phases [$];
    real     reset_phases [$];
    logic [31:0] data;
    realtime start;
    int      trial;

    // In func_lo one hclk cycle is about a third of a clk_fe period, so
    // phases a ninth apart fill the steps between the gaps.
    if (func_lo) begin
      gaps = '{1, 2, 3};
      phases = '{0.0, 1.0 / 9.0, 2.0 / 9.0};
      reset_phases = '{0.0};
    end else begin
      gaps = '{0, 1};
      phases = '{0.0, 0.25, 0.5, 0.75};
      reset_phases = '{0.0, 0.5};
    end

    // front-end soft reset, then the capture right behind the release
    trial = 0;
    foreach (gaps[g]) begin
      foreach (phases[k]) begin
        soft_reset_capture(32'h2, gaps[g], phases[k], 1000.0 + 10.0 * (trial % 11), "front-end reset");
        trial++;
      end
    end

    // the same after the core soft reset, which also selects clk_sys again
    for (int gap = 0; gap < 2; gap++) begin
      foreach (reset_phases[k]) begin
        soft_reset_capture(32'h1, gap, reset_phases[k], 1050.0, "core soft reset");
        if (func_lo) begin
          select_uso();
        end
      end
    end

    // and after rst_n
    for (int k = 0; k < 2; k++) begin
      pin_reset_capture(0.5 * k, 1070.0);
      if (func_lo) begin
        select_uso();
      end
    end
    // a later capture must run to its end
    write_reg(RESET_CONTROL, 32'h2);
    wait_ns(1050.0);
    write_reg(RESET_CONTROL, 32'h0);
    wait_ns(3000.0);
    write_reg(IRQ_STATUS, 32'h3);
    start = $realtime;
    write_reg(COMMAND, 32'h1);
    follow_capture("later capture", start);
    read_reg(STATUS, data);
    if (data[1] !== 1'b1) begin
      fail($sformatf("later capture: snapshot not valid, STATUS 0x%02h", data));
    end

    $display("FIGURE capture_after_reset_completed=%0d", captures_done);
    $display("FIGURE capture_after_reset_aborted=%0d", captures_aborted);
    $display("FIGURE capture_after_reset_hung=%0d", captures_hung);
  endtask

  // ------------------------------------------------------------------
  // BIAS_STEP written during a sweep
  // ------------------------------------------------------------------

  task automatic run_bias_step_write();
    localparam int COUNT = 5;
    localparam logic [31:0] STEP_A = 32'h0012_3400;
    localparam logic [31:0] STEP_B = 32'h0004_5600;
    localparam logic [31:0] STEP_C = 32'h0100_0000;
    // index during which each channel's writes land, -1 for none
    localparam int FIRST_WRITE [4] = '{2, 3, 1, 2};
    localparam int SECOND_WRITE [4] = '{-1, -1, -1, 3};
    logic [31:0] base [4];
    logic [31:0] step [4][COUNT];
    logic [31:0] expected;
    logic [31:0] data;
    bit          matched;

    capture_snapshot("bias_step_write");
    base = '{32'h0000_8000, 32'h0123_0000, 32'hFFF0_0000, 32'h7654_3210};
    for (int c = 0; c < 4; c++) begin
      setup_channel(c, base[c], STEP_A, COUNT, NEVER);
      for (int i = 0; i < COUNT; i++) begin
        step[c][i] = STEP_A;
      end
    end
    for (int c = 0; c < 4; c++) begin
      write_reg(bias_reg(c, SWEEP_CMD), 32'h1);
    end
    write_reg(COMMAND, 32'h2);

    // Write in the middle of the pass of each index, checked on SWEEP_STATUS
    for (int index = 1; index < COUNT - 1; index++) begin
      wait_passes(0, index + 1, 1000.0);
      wait_ns(120000.0);
      for (int c = 0; c < 4; c++) begin
        if (FIRST_WRITE[c] == index || SECOND_WRITE[c] == index) begin
          expect_reg(bias_reg(c, SWEEP_STATUS), 32'h0001 | 32'(index) << 8,
                     $sformatf("channel %0d SWEEP_STATUS at the BIAS_STEP write", c));
          data = (SECOND_WRITE[c] == index) ? STEP_C : STEP_B;
          write_reg(bias_reg(c, BIAS_STEP), data);
          note($sformatf("bias_step_write: channel %0d BIAS_STEP = 0x%08h during index %0d", c, data, index));
          for (int i = index + 1; i < COUNT; i++) begin
            step[c][i] = data;
          end
        end
      end
    end

    wait_reg(IRQ_STATUS, 32'hF0, 32'hF0, 600.0, "four sweeps done", data);
    stop_replay("bias_step_write");

    // Index i runs at Fm + o(i) times the step in force at its decision
    for (int c = 0; c < 4; c++) begin
      expect_reg(bias_reg(c, MODEL_FREQ), base[c], $sformatf("channel %0d MODEL_FREQ", c));
      expect_reg(bias_reg(c, SWEEP_STATUS), 32'h0004 | 32'(COUNT - 1) << 8,
                 $sformatf("channel %0d SWEEP_STATUS at the end", c));
      if (pass_total[c] != COUNT) begin
        fail($sformatf("channel %0d ran %0d passes, expected %0d", c, pass_total[c], COUNT));
      end
      for (int i = 0; i < COUNT && i < pass_total[c]; i++) begin
        expected = base[c] + 32'(bias_offset(i)) * step[c][i];
        matched = pass_word[c][i] === expected;
        note($sformatf("bias_step_write: channel %0d index %0d ran at 0x%08h, Fm %s %0d x 0x%08h = 0x%08h%s", c, i,
                       pass_word[c][i], bias_offset(i) < 0 ? "-" : "+", bias_offset(i) < 0 ? -bias_offset(i) : bias_offset(i),
                       step[c][i], expected, matched ? "" : "  MISMATCH"));
        if (!matched) begin
          fail($sformatf("channel %0d index %0d ran at a wrong bias word 0x%08h, expected Fm %s %0d x 0x%08h = 0x%08h (Fm 0x%08h)",
                         c, i, pass_word[c][i], bias_offset(i) < 0 ? "-" : "+",
                         bias_offset(i) < 0 ? -bias_offset(i) : bias_offset(i), step[c][i], expected, base[c]));
        end
        if (!pass_done[c][i] || pass_aborted[c][i]) begin
          fail($sformatf("channel %0d index %0d did not complete", c, i));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Replay stop with passes left in a sweep
  // ------------------------------------------------------------------

  task automatic expect_best(input int c, input int first, input int last, input string name);
    logic [31:0] best;
    logic [31:0] info;
    best = 32'd0;
    info = 32'd0;
    for (int p = first; p <= last; p++) begin
      if (pass_peak[c][p] > best) begin
        best = pass_peak[c][p];
        info = {10'd0, 6'(p - first), 3'd0, pass_place[c][p][9:5], 3'd0, pass_place[c][p][4:0]};
      end
    end
    expect_reg(bias_reg(c, BEST_PEAK), best, {name, " BEST_PEAK"});
    expect_reg(bias_reg(c, BEST_INFO), info, {name, " BEST_INFO"});
  endtask

  task automatic run_replay_stop_sweep();
    localparam logic [31:0] STEP0 = 32'h0020_0000;
    localparam logic [31:0] STEP1 = 32'h0011_0000;
    logic [31:0] base0;
    logic [31:0] base1;
    logic [31:0] data;
    logic [31:0] other;
    int          delay;
    int          bin;

    capture_snapshot("replay_stop_sweep");
    base0 = 32'h0030_0000;
    base1 = 32'hFFC0_0000;
    setup_channel(0, base0, STEP0, 2, NEVER);
    setup_channel(1, base1, STEP1, 3, NEVER);

    // replay stop in the middle of pass 0
    write_reg(bias_reg(0, SWEEP_CMD), 32'h1);
    write_reg(bias_reg(1, SWEEP_CMD), 32'h1);
    write_reg(COMMAND, 32'h2);
    wait_passes(0, 1, 1000.0);
    wait_ns(16384.0 * core_period);
    write_reg(COMMAND, 32'h4);
    expect_reg(STATUS, 32'h06, "STATUS after the replay stop");
    note("replay_stop_sweep: replay stopped in the middle of pass 0");
    wait_reg(STATUS, 32'h4, 32'h0, 400.0, "end of the last hypothesis period", data);
    wait_ns(20000.0);
    expect_reg(STATUS, 32'h02, "STATUS after the last pass");
    expect_reg(IRQ_STATUS, 32'h00, "IRQ_STATUS after the last pass");
    expect_reg(bias_reg(0, SWEEP_STATUS), 32'h0101, "channel 0 SWEEP_STATUS after the stop");
    expect_reg(bias_reg(1, SWEEP_STATUS), 32'h0101, "channel 1 SWEEP_STATUS after the stop");
    if (pass_total[0] != 1 || pass_total[1] != 1) begin
      fail($sformatf("%0d and %0d passes after the stop, expected 1", pass_total[0], pass_total[1]));
    end
    if (load_total[0] != 2 || load_word[0][1] !== base0 + STEP0) begin
      fail($sformatf("channel 0: %0d loads, the last 0x%08h, expected index 1 at 0x%08h",
                     load_total[0], loaded_word[0], base0 + STEP0));
    end
    note($sformatf("replay_stop_sweep: index 1 loaded at 0x%08h with no pass to follow", loaded_word[0]));

    // The next replay runs index 1 of channel 0, and channel 2 runs the
    // same word as a fresh sweep. Channel 1 goes on to index 2 in a pass
    // that follows its load at once, and the replay stops in that pass.
    setup_channel(2, base0 + STEP0, STEP0, 1, NEVER, 0);
    write_reg(bias_reg(2, SWEEP_CMD), 32'h1);
    write_reg(COMMAND, 32'h2);
    wait_passes(1, 3, 1000.0);
    wait_ns(16384.0 * core_period);
    write_reg(COMMAND, 32'h4);
    wait_reg(STATUS, 32'h4, 32'h0, 400.0, "end of the second replay", data);
    wait_ns(20000.0);
    expect_reg(STATUS, 32'h02, "STATUS after the second replay");
    expect_reg(IRQ_STATUS, 32'h70, "IRQ_STATUS after the second replay");
    expect_reg(bias_reg(0, SWEEP_STATUS), 32'h0104, "channel 0 SWEEP_STATUS at the end");
    expect_reg(bias_reg(1, SWEEP_STATUS), 32'h0204, "channel 1 SWEEP_STATUS at the end");
    expect_reg(bias_reg(2, SWEEP_STATUS), 32'h0004, "channel 2 SWEEP_STATUS at the end");
    expect_best(0, 0, 1, "channel 0");
    expect_best(1, 0, 2, "channel 1");

    // passes and their words
    if (pass_total[0] != 2 || pass_total[1] != 3 || pass_total[2] != 1) begin
      fail($sformatf("passes run: %0d, %0d and %0d, expected 2, 3 and 1", pass_total[0], pass_total[1], pass_total[2]));
    end else begin
      if (pass_word[0][0] !== base0 || pass_word[0][1] !== base0 + STEP0) begin
        fail($sformatf("channel 0 ran at 0x%08h and 0x%08h", pass_word[0][0], pass_word[0][1]));
      end
      if (pass_word[1][0] !== base1 || pass_word[1][1] !== base1 + STEP1 || pass_word[1][2] !== base1 - STEP1) begin
        fail($sformatf("channel 1 ran at 0x%08h, 0x%08h and 0x%08h", pass_word[1][0], pass_word[1][1], pass_word[1][2]));
      end
      for (int c = 0; c < 3; c++) begin
        for (int p = 0; p < pass_total[c]; p++) begin
          if (!pass_done[c][p] || pass_aborted[c][p]) begin
            fail($sformatf("channel %0d pass %0d did not complete", c, p));
          end
        end
      end

      // index 1 after the stop matches a fresh pass at the same word
      if (pass_sum[0][1] !== pass_sum[2][0] || pass_peak[0][1] !== pass_peak[2][0]
          || pass_place[0][1] !== pass_place[2][0]) begin
        fail($sformatf("channel 0 index 1: grid sum %016h, peak %0d at %03h; fresh pass: %016h, %0d at %03h",
                       pass_sum[0][1], pass_peak[0][1], pass_place[0][1], pass_sum[2][0], pass_peak[2][0],
                       pass_place[2][0]));
      end
      note($sformatf("replay_stop_sweep: channel 0 index 1 peak %0d at delay %0d bin %0d, grid sum %016h",
                     pass_peak[0][1], pass_place[0][1][9:5], pass_place[0][1][4:0], pass_sum[0][1]));
      for (int k = 0; k < 8; k++) begin
        delay = (k == 0) ? int'(pass_place[0][1][9:5]) : (5 * k) % NUM_DELAYS;
        bin = (k == 0) ? int'(pass_place[0][1][4:0]) : (11 * k) % 32;
        read_reg(grid_entry(0, delay, bin), data);
        read_reg(grid_entry(2, delay, bin), other);
        if (data !== other) begin
          fail($sformatf("grid entry delay %0d bin %0d: channel 0 reads %0d, the fresh pass %0d", delay, bin, data, other));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Aborts during a block read
  // ------------------------------------------------------------------

  localparam int KIND_START = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_RESTART = 2;
  localparam string KIND_NAME [3] = '{"start", "CODE_RATE write", "stop and start"};
  localparam string KIND_LABEL [3] = '{"start", "config", "restart"};

  int aborts_total = 0;
  int aborts_in_read [3][4];
  int aborts_outside [3][4];

  // reference results of an undisturbed sweep of two passes
  longint unsigned reference_sum [4][2];
  logic [31:0]     reference_peak [4][2];
  logic [9:0]      reference_place [4][2];
  logic [31:0]     reference_best [4];
  logic [31:0]     reference_info [4];
  logic [31:0]     reference_grid [4][8];
  int              grid_delay [4][8];
  int              grid_bin [4][8];

  // Latency from the address edge to the edge at which the partition
  // captures the write's effect, in ns, per kind
  realtime latency [2];

  task automatic measure_latency(input int c, input int kind, output realtime measured);
    realtime earlier;
    earlier = (kind == KIND_CONFIG) ? config_time[c] : load_time[c];
    if (kind == KIND_CONFIG) begin
      write_reg(config_reg(c, CODE_RATE), RATE_HALF_CHIP);
    end else begin
      write_reg(bias_reg(c, SWEEP_CMD), 32'h1);
    end
    wait_ns(2000.0);
    if (((kind == KIND_CONFIG) ? config_time[c] : load_time[c]) == earlier) begin
      fail($sformatf("channel %0d: the %s did not reach the partition", c, KIND_NAME[kind]));
      measured = 0.0;
      return;
    end
    measured = ((kind == KIND_CONFIG) ? config_time[c] : load_time[c]) - address_edge;
  endtask

  // Reach channel c at edge target of its running pass with one abort
  task automatic abort_at(input int c, input int kind, input int target, output int p);
    realtime launch;
    realtime arrival;
    bit      missed;
    realtime deadline;

    // time of the target edge, from the last falling edge
    deadline = $realtime + 1.0e6;
    while (!(in_pass[c] && pass_edge[c] >= target - 400) && $realtime < deadline) begin
      @(negedge dut.clk_core);
    end
    p = pass_total[c] - 1;
    arrival = last_fall + (real'(target - pass_edge[c]) - 0.5) * core_period;
    launch = arrival - latency[(kind == KIND_CONFIG) ? 1 : 0];
    launch = 10.0 + 20.0 * $floor((launch - 10.0) / 20.0 + 0.5);
    if (kind == KIND_RESTART) begin
      wait_ns(launch - 700.0 - $realtime);
      write_reg(bias_reg(c, SWEEP_CMD), 32'h2);
    end
    if (kind == KIND_CONFIG) begin
      write_at(config_reg(c, CODE_RATE), RATE_HALF_CHIP, launch, missed);
    end else begin
      write_at(bias_reg(c, SWEEP_CMD), 32'h1, launch, missed);
    end
    if (missed) begin
      fail($sformatf("channel %0d: the write of the %s missed its hclk edge", c, KIND_NAME[kind]));
    end
    wait_ns(1000.0);
    if (!pass_aborted[c][p]) begin
      fail($sformatf("channel %0d: the %s aimed at edge %0d did not abort pass %0d", c, KIND_NAME[kind], target, p));
    end
  endtask

  // pins and records of a pass that followed an abort
  task automatic check_pass(input int c, input int p, input int index, input string name);
    if (p < 0 || p >= pass_total[c]) begin
      fail($sformatf("%s: channel %0d has no pass %0d", name, c, p));
      return;
    end
    if (!pass_done[c][p] || pass_aborted[c][p]) begin
      fail($sformatf("%s: channel %0d pass %0d (index %0d) did not complete", name, c, p, index));
    end else if (pass_sum[c][p] !== reference_sum[c][index] || pass_peak[c][p] !== reference_peak[c][index]
                 || pass_place[c][p] !== reference_place[c][index]) begin
      fail($sformatf("%s: channel %0d index %0d grid sum %016h, peak %0d at %03h; undisturbed %016h, %0d at %03h",
                     name, c, index, pass_sum[c][p], pass_peak[c][p], pass_place[c][p], reference_sum[c][index],
                     reference_peak[c][index], reference_place[c][index]));
    end
  endtask

  task automatic check_pins_running(input int c, input string name);
    expect_reg(bias_reg(c, SWEEP_STATUS), 32'h0101, $sformatf("%s: channel %0d SWEEP_STATUS", name, c));
    expect_reg(bias_reg(c, BEST_PEAK), reference_peak[c][0], $sformatf("%s: channel %0d BEST_PEAK", name, c));
    expect_reg(bias_reg(c, BEST_INFO), {19'd0, reference_place[c][0][9:5], 3'd0, reference_place[c][0][4:0]},
               $sformatf("%s: channel %0d BEST_INFO", name, c));
  endtask

  task automatic check_pins_final(input int c, input string name);
    logic [31:0] data;
    expect_reg(bias_reg(c, SWEEP_STATUS), 32'h0104, $sformatf("%s: channel %0d SWEEP_STATUS", name, c));
    expect_reg(bias_reg(c, BEST_PEAK), reference_best[c], $sformatf("%s: channel %0d BEST_PEAK", name, c));
    expect_reg(bias_reg(c, BEST_INFO), reference_info[c], $sformatf("%s: channel %0d BEST_INFO", name, c));
    for (int k = 0; k < 8; k++) begin
      read_reg(grid_entry(c, grid_delay[c][k], grid_bin[c][k]), data);
      if (data !== reference_grid[c][k]) begin
        fail($sformatf("%s: channel %0d grid entry delay %0d bin %0d reads %0d, undisturbed %0d", name, c,
                       grid_delay[c][k], grid_bin[c][k], data, reference_grid[c][k]));
      end
    end
  endtask

  task automatic run_abort_during_read();
    // Abort points around the first (F) and last (L) abort edge that cuts
    // a block read, which are one edge ahead of the read's own first and
    // last cycle
    localparam int POINTS = 6;
    localparam string POINT_NAME [POINTS] = '{"F-1", "F", "F+1", "middle", "L", "L+1"};
    localparam int ROUNDS = 3 * POINTS;
    realtime measured;
    realtime sum;
    int      first [4];
    int      last [4];
    int      target;
    int      aborted;
    int      point;
    int      kind;
    int      order [4];
    int      base_pass [4];
    string   outcome;
    logic [31:0] data;

    capture_snapshot("abort_during_read");
    for (int c = 0; c < 4; c++) begin
      setup_channel(c, 32'h0008_0000 + 32'h0031_0000 * 32'(c), 32'h0002_8000, 2, NEVER);
    end

    // latencies, measured while the channels are idle
    sum = 0.0;
    for (int c = 0; c < 4; c++) begin
      measure_latency(c, KIND_CONFIG, measured);
      sum += measured;
    end
    latency[1] = sum / 4.0;
    sum = 0.0;
    for (int c = 0; c < 4; c++) begin
      measure_latency(c, KIND_START, measured);
      sum += measured;
    end
    latency[0] = sum / 4.0;
    note($sformatf("abort_during_read: latency from the address edge to the partition: %0.1f ns for a configuration write, %0.1f ns for a start",
                   latency[1], latency[0]));

    // an undisturbed sweep of two passes, with the read windows of each block
    window_record = 1'b1;
    write_reg(COMMAND, 32'h2);
    wait_reg(IRQ_STATUS, 32'hF0, 32'hF0, 1000.0, "undisturbed sweeps", data);
    window_record = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (pass_total[c] != 2 || !pass_done[c][0] || !pass_done[c][1]) begin
        fail($sformatf("channel %0d: undisturbed sweep ran %0d passes", c, pass_total[c]));
      end
      for (int i = 0; i < 2; i++) begin
        reference_sum[c][i] = pass_sum[c][i];
        reference_peak[c][i] = pass_peak[c][i];
        reference_place[c][i] = pass_place[c][i];
      end
      read_reg(bias_reg(c, BEST_PEAK), reference_best[c]);
      read_reg(bias_reg(c, BEST_INFO), reference_info[c]);
      for (int k = 0; k < 8; k++) begin
        grid_delay[c][k] = (k == 0) ? int'(pass_place[c][1][9:5]) : (3 * k + c) % NUM_DELAYS;
        grid_bin[c][k] = (k == 0) ? int'(pass_place[c][1][4:0]) : (13 * k + 5 * c) % 32;
        read_reg(grid_entry(c, grid_delay[c][k], grid_bin[c][k]), reference_grid[c][k]);
      end
      if (window_count[c] != 8 && window_count[c] != 4) begin
        fail($sformatf("channel %0d: %0d block reads seen in the undisturbed sweep", c, window_count[c]));
      end
      note($sformatf("abort_during_read: channel %0d reads blocks at edges %0d-%0d, %0d-%0d, %0d-%0d and %0d-%0d; peaks %0d and %0d",
                     c, window_first[c][0], window_last[c][0], window_first[c][1], window_last[c][1],
                     window_first[c][2], window_last[c][2], window_first[c][3], window_last[c][3],
                     pass_peak[c][0], pass_peak[c][1]));
    end
    if (errors != 0) begin
      return;
    end
    $display("FIGURE abort_during_read_window_first=%0d,%0d,%0d,%0d", window_first[0][0], window_first[0][1],
             window_first[0][2], window_first[0][3]);
    $display("FIGURE abort_during_read_window_last=%0d,%0d,%0d,%0d", window_last[0][0], window_last[0][1],
             window_last[0][2], window_last[0][3]);
    write_reg(IRQ_STATUS, 32'hFF);

    // Each round aborts pass index 1 of every channel, each channel in
    // another block, and checks that the restarted sweep's index 0 pass
    // matches the undisturbed one.
    for (int c = 0; c < 4; c++) begin
      write_reg(bias_reg(c, SWEEP_CMD), 32'h1);
    end
    for (int c = 0; c < 4; c++) begin
      base_pass[c] = pass_total[c];
    end
    for (int round = 0; round < ROUNDS; round++) begin
      kind = round % 3;
      point = round / 3;
      for (int c = 0; c < 4; c++) begin
        wait_passes(c, base_pass[c] + 2, 1000.0);
      end
      for (int c = 0; c < 4; c++) begin
        if (pass_total[c] != base_pass[c] + 2) begin
          fail($sformatf("round %0d: channel %0d is %0d passes behind", round, c, pass_total[c] - base_pass[c] - 2));
        end
        check_pass(c, base_pass[c], 0, $sformatf("round %0d", round));
        check_pins_running(c, $sformatf("round %0d", round));
      end
      for (int b = 0; b < 4; b++) begin
        order[b] = (b + 4 - round % 4) % 4;
      end
      for (int b = 0; b < 4; b++) begin
        int c;
        c = order[b];
        case (point)
          0: target = window_first[c][b] - 2;
          1: target = window_first[c][b] - 1;
          2: target = window_first[c][b];
          3: target = (window_first[c][b] + window_last[c][b]) / 2;
          4: target = window_last[c][b] - 1;
          default: target = window_last[c][b];
        endcase
        abort_at(c, kind, target, aborted);
        aborts_total++;
        base_pass[c] = aborted + 1;
        if (abort_read[c][aborted]) begin
          aborts_in_read[kind][b]++;
        end else begin
          aborts_outside[kind][b]++;
        end
        outcome = abort_read[c][aborted] ? "a block read cut off" : "no block read cut off";
        note($sformatf("abort_during_read: round %0d, channel %0d, %s aimed at %s of block %0d (edge %0d): abort at edge %0d, %s",
                       round, c, KIND_NAME[kind], POINT_NAME[point], b, target, abort_edge[c][aborted], outcome));
      end
    end

    // The sweeps restarted by the last round run to their end. The stops
    // have set sweep_done already, so clear it first.
    write_reg(IRQ_STATUS, 32'hFF);
    wait_reg(IRQ_STATUS, 32'hF0, 32'hF0, 1000.0, "last restarted sweeps", data);
    stop_replay("abort_during_read");
    for (int c = 0; c < 4; c++) begin
      check_pass(c, base_pass[c], 0, "last sweep");
      check_pass(c, base_pass[c] + 1, 1, "last sweep");
      check_pins_final(c, "last sweep");
    end

    for (int kind_index = 0; kind_index < 3; kind_index++) begin
      for (int b = 0; b < 4; b++) begin
        $display("FIGURE abort_during_read_%0s_block%0d=%0d cut a read, %0d did not", KIND_LABEL[kind_index], b,
                 aborts_in_read[kind_index][b], aborts_outside[kind_index][b]);
        if (aborts_in_read[kind_index][b] == 0) begin
          fail($sformatf("no %s reached block %0d during its read", KIND_NAME[kind_index], b));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  string case_name;

  initial begin
    $timeformat(-9, 1, " ns", 14);
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    func_lo = $test$plusargs("func_lo");
    if (func_lo) begin
      fe_half = 30.5474;
      core_period = 16.292;
    end

    // Assert the power-up reset ahead of the first clock edge, because a
    // reset that starts low has no falling edge for the flops to see.
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trk_rst_n = 1'b0;
    note($sformatf("repairs: %s in %s, clk_fe %0.3f MHz", case_name, func_lo ? "func_lo" : "func_hi",
                   1000.0 / (2.0 * fe_half)));
    #1200;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trk_rst_n = 1'b1;
    wait_ns(1000.0);
    if (func_lo) begin
      select_uso();
    end

    if (case_name == "capture_after_fe_reset") begin
      run_capture_after_fe_reset();
    end else if (case_name == "bias_step_write") begin
      run_bias_step_write();
    end else if (case_name == "replay_stop_sweep") begin
      run_replay_stop_sweep();
    end else if (case_name == "abort_during_read") begin
      run_abort_during_read();
    end else begin
      fail($sformatf("unknown case '%s'", case_name));
    end

    if (errors == 0) begin
      $display("repairs: PASS");
      $finish;
    end else begin
      $fatal(1, "repairs: FAIL, %0d errors", errors);
    end
  end

  // watchdog
  initial begin
    #200ms;
    $fatal(1, "repairs: FAIL, watchdog");
  end

endmodule
