// Top-level smoke test

`timescale 1ns / 1ps

module top_smoke_tb;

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

  initial begin
    #0.9;
    forever #5.0 clk_trk = ~clk_trk;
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
  logic         handoff_ready = 1'b1;
  logic [128:0] recorder_in = '0;
  logic [128:0] recorder_out;
  logic [7:0]   scan_out;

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
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // register map
  localparam logic [31:0] ID = 32'h000;
  localparam logic [31:0] CONTROL = 32'h004;
  localparam logic [31:0] COMMAND = 32'h008;
  localparam logic [31:0] STATUS = 32'h00C;
  localparam logic [31:0] EPOCH = 32'h010;
  localparam logic [31:0] IRQ_STATUS = 32'h014;
  localparam logic [31:0] IRQ_ENABLE = 32'h018;
  localparam logic [31:0] HANDOFF_STATUS = 32'h01C;
  localparam logic [31:0] RESET_CONTROL = 32'h800;
  localparam logic [31:0] RESET_STATUS = 32'h804;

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

  int errors = 0;
  bit fake_channel = 1'b0;

  function automatic logic [31:0] bias_reg(input int channel, input logic [31:0] offset);
    return 32'h100 + 32'(channel) * 32'h40 + offset;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%t  ERROR: %s", $time, message);
  endtask

  // AHB master
  // Signals are driven and sampled at the falling edge of hclk, so the bench
  // never races the rising edge that the slave uses.
  task automatic ahb_access(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    while (!hreadyout) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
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
    ahb_access(1'b1, addr, data, 3'd2, unused, error);
    if (error) begin
      fail($sformatf("write 0x%04h ended with ERROR", addr));
    end
  endtask

  task automatic read_reg(input logic [31:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 32'd0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("read 0x%04h ended with ERROR", addr));
    end
  endtask

  task automatic expect_reg(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", name, data, value, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [31:0] addr, input logic [2:0] size, input string name);
    logic [31:0] data;
    bit error;
    ahb_access(write, addr, 32'h0, size, data, error);
    if (!error) begin
      fail($sformatf("%s: expected an ERROR response", name));
    end
  endtask

  task automatic wait_ns(input int ns);
    repeat (ns / 20) @(negedge hclk);
  endtask

  // poll a register until the masked bits match, with a limit in microseconds
  task automatic wait_reg(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value,
                          input int limit_us, input string name);
    logic [31:0] data;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      read_reg(addr, data);
      if ($realtime > deadline) begin
        fail($sformatf("%s: timed out, last read 0x%08h", name, data));
        return;
      end
    end while ((data & mask) !== (value & mask));
  endtask

  // drive the front-end pins
  int unsigned fe_seed = 32'h1234_5678;

  always @(negedge clk_fe) begin
    fe_seed = fe_seed * 1103515245 + 12345;
    {fe_i, fe_q} = fe_seed[19:16];
  end

  // Keep the epoch count as tracking does, 0 up to the second rising edge
  // of clk_fe after rst_n rises and n - 2 after edge n, and file each pin
  // sample under the count after the edge that takes it.
  localparam int TAKEN_DEPTH = 524288;
  logic [3:0] taken [0:TAKEN_DEPTH-1];
  int fe_edges = 0;
  int fe_count = 0;

  always @(posedge clk_fe) begin
    if (rst_n) begin
      fe_edges++;
      if (fe_edges >= 2) begin
        fe_count = fe_edges - 2;
      end
      if (fe_count < TAKEN_DEPTH) begin
        taken[fe_count] = {fe_i, fe_q};
      end
    end
  end

  function automatic int component(input logic [1:0] bits);
    return (bits[0] ? 3 : 1) * (bits[1] ? -1 : 1);
  endfunction

  // sample k of a snapshot at factor 2, whose inputs have the counts epoch + 2 k and one more
  function automatic logic [3:0] decimated(input logic [31:0] epoch, input int k);
    int sum_i;
    int sum_q;
    longint first;
    logic [3:0] a;
    logic [3:0] b;
    first = longint'(epoch) + 2 * k;
    if (first < 0 || first + 1 >= TAKEN_DEPTH) begin
      return 4'bxxxx;
    end
    a = taken[first];
    b = taken[first + 1];
    sum_i = component(a[3:2]) + component(b[3:2]);
    sum_q = component(a[1:0]) + component(b[1:0]);
    return {sum_i < 0, (sum_i < 0 ? -sum_i : sum_i) >= 4, sum_q < 0, (sum_q < 0 ? -sum_q : sum_q) >= 4};
  endfunction

  // recorder bus: out equals in two clk_trk edges later, zero in reset
  logic [128:0] recorder_history [0:2];
  int recorder_fill = 0;

  always @(negedge clk_trk) begin
    if (!trk_rst_n) begin
      if (recorder_out !== '0) begin
        fail("recorder_out is not zero during the tracking reset");
      end
      recorder_fill = -3;
    end else if (recorder_fill >= 2) begin
      if (recorder_out !== recorder_history[1]) begin
        fail("recorder_out is not recorder_in two edges later");
      end
    end else if (recorder_out !== '0 && recorder_out !== recorder_history[1]) begin
      fail("recorder_out changed to an unexpected value after the reset");
    end
    recorder_history[1] = recorder_history[0];
    recorder_history[0] = {$urandom, $urandom, $urandom, $urandom, 1'($urandom)};
    recorder_in = recorder_history[0];
    recorder_fill++;
  end

  // handoff port: words taken, and changes only on clk_trk edges
  logic [63:0] words [$];
  realtime trk_edge_time;

  always @(posedge clk_trk) begin
    trk_edge_time = $realtime;
    if (handoff_valid && handoff_ready) begin
      words.push_back(handoff_data);
      $display("%t  handoff word 0x%016h", $time, handoff_data);
    end
  end

  always @(handoff_valid or handoff_data) begin
    if (trk_rst_n && $realtime != trk_edge_time) begin
      fail("handoff port changed away from a clk_trk edge");
    end
  end

  // profile interpolation, as the bench expects it
  function automatic logic [31:0] model_word(input logic [31:0] base, input logic [31:0] epoch_value,
                                             input logic [31:0] start, input int shift,
                                             input logic [31:0] value, input logic [31:0] slope);
    logic [31:0] delta;
    longint segment;
    longint fraction;
    longint product;
    if (shift > 24) begin
      shift = 24;
    end
    delta = epoch_value - start;
    segment = longint'(delta) >> shift;
    fraction = longint'(delta) - (segment << shift);
    if (segment > 15) begin
      fraction = (longint'(1) << shift) - 1;
    end
    product = (longint'(signed'(slope)) * fraction) >>> shift;
    return base + value + 32'(product);
  endfunction

  function automatic logic [31:0] profile_value(input int entry);
    return 32'(entry * 1000 - 7);
  endfunction

  function automatic logic [31:0] profile_slope(input int entry);
    return (entry == 16) ? 32'h7FFF_FFF3 : 32'(-(entry + 1) * 4096);
  endfunction

  // Check a snapshot against the samples driven. Its first input was taken
  // after the capture command and its last before the capture was seen done.
  // A mismatch also reports the nearest EPOCH at which the words would match.
  logic [63:0] snapshot_cache [0:2047];

  task automatic check_snapshot(input string name, input logic [31:0] epoch,
                                input int command_count, input int done_count);
    logic [31:0] low;
    logic [31:0] high;
    int mismatches;
    int first_word;
    int first_nibble;
    int offset_found;
    bit offset_matches;

    if (longint'(epoch) <= longint'(command_count)) begin
      fail($sformatf("%s: EPOCH %0d is not after the count %0d at the capture command", name, epoch, command_count));
    end
    if (longint'(epoch) + 2 * 32768 - 1 > longint'(done_count)) begin
      fail($sformatf("%s: EPOCH %0d leaves no room for 65,536 inputs before the count %0d at capture done",
                     name, epoch, done_count));
    end

    // read every word, first sample in the low nibble
    for (int word_index = 0; word_index < 2048; word_index++) begin
      read_reg(32'h8000 + 32'(word_index) * 8, low);
      read_reg(32'h8000 + 32'(word_index) * 8 + 4, high);
      snapshot_cache[word_index] = {high, low};
    end

    mismatches = 0;
    first_word = -1;
    first_nibble = -1;
    for (int word_index = 0; word_index < 2048; word_index++) begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        if (snapshot_cache[word_index][4 * nibble +: 4] !== decimated(epoch, 16 * word_index + nibble)) begin
          if (mismatches == 0) begin
            first_word = word_index;
            first_nibble = nibble;
          end
          mismatches++;
        end
      end
    end
    if (mismatches == 0) begin
      $display("%t  %s: 32768 samples match the inputs from epoch %0d on", $time, name, epoch);
      return;
    end

    // look for an offset that would explain the words
    offset_found = 0;
    for (int offset = -16; offset <= 16 && offset_found == 0; offset++) begin
      offset_matches = (offset != 0);
      for (int word_index = 0; word_index < 2048 && offset_matches; word_index += 97) begin
        for (int nibble = 0; nibble < 16; nibble++) begin
          if (snapshot_cache[word_index][4 * nibble +: 4] !== decimated(epoch + 32'(offset), 16 * word_index + nibble)) begin
            offset_matches = 1'b0;
            break;
          end
        end
      end
      if (offset_matches) begin
        offset_found = offset;
      end
    end
    fail($sformatf("%s: %0d of 32768 samples differ from the inputs at EPOCH %0d, first in word %0d nibble %0d (read %h, expected %h)%s",
                   name, mismatches, epoch, first_word, first_nibble,
                   snapshot_cache[first_word][4 * first_nibble +: 4], decimated(epoch, 16 * first_word + first_nibble),
                   offset_found != 0 ? $sformatf(", the words match EPOCH %0d", int'(epoch) + offset_found) : ""));
  endtask

  // run
  logic [31:0] data;
  logic [31:0] epoch_value;
  logic [31:0] expected;
  logic [31:0] saved;
  logic [63:0] word;
  bit error;
  int command_count;
  int done_count;

  initial begin
    $timeformat(-9, 0, " ns", 12);
    if ($test$plusargs("fake_channel")) begin
      fake_channel = 1'b1;
    end

    // reset everything
    $display("%t  reset", $time);
    #1200;
    rst_n = 1'b1;
    hresetn = 1'b1;
    trk_rst_n = 1'b1;
    wait_ns(1000);

    // register access
    $display("%t  register access", $time);
    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0100, "ID");
    write_reg(CONTROL, 32'h0000_0000);
    expect_reg(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
    write_reg(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_00F3, "IRQ_ENABLE");
    expect_reg(RESET_STATUS, 32'hFFFF_FFFF, 32'h0, "RESET_STATUS");
    expect_error(1'b0, ID, 3'd1, "halfword read");
    expect_error(1'b0, 32'h020, 3'd2, "read outside the map");
    expect_error(1'b1, 32'h0130, 3'd2, "write outside the bias block");
    write_reg(bias_reg(3, BASE_FREQ), 32'hA5A5_0003);
    expect_reg(bias_reg(3, BASE_FREQ), 32'hFFFF_FFFF, 32'hA5A5_0003, "BASE_FREQ 3");
    write_reg(bias_reg(3, PROFILE_SHIFT), 32'hFFFF_FFFF);
    expect_reg(bias_reg(3, PROFILE_SHIFT), 32'hFFFF_FFFF, 32'h1F, "PROFILE_SHIFT 3");

    // capture through the front-end pins
    $display("%t  capture", $time);
    command_count = fe_count;
    write_reg(COMMAND, 32'h1);
    expect_reg(STATUS, 32'h3, 32'h1, "STATUS while capturing");
    wait_reg(STATUS, 32'h3, 32'h2, 3000, "capture done");
    done_count = fe_count;
    if (!irq) begin
      fail("irq is low after the capture");
    end
    expect_reg(IRQ_STATUS, 32'hFF, 32'h01, "IRQ_STATUS after capture");
    write_reg(IRQ_STATUS, 32'h01);
    expect_reg(IRQ_STATUS, 32'hFF, 32'h00, "IRQ_STATUS after clear");
    read_reg(EPOCH, epoch_value);
    $display("%t  epoch %0d", $time, epoch_value);

    // After rst_n alone the decimator takes its first input at count 3, so
    // at factor 2 every sample starts at an odd count.
    if (epoch_value[0] !== 1'b1) begin
      fail($sformatf("EPOCH %0d is even, but the decimator starts at count 3 after rst_n", epoch_value));
    end
    check_snapshot("snapshot", epoch_value, command_count, done_count);

    // snapshot window write of one half
    read_reg(32'h8000 + 2047 * 8 + 4, saved);
    write_reg(32'h8000 + 2047 * 8 + 4, 32'hCAFE_F00D);
    expect_reg(32'h8000 + 2047 * 8 + 4, 32'hFFFF_FFFF, 32'hCAFE_F00D, "snapshot high half");
    expect_reg(32'h8000 + 2047 * 8, 32'hFFFF_FFFF, snapshot_cache[2047][31:0], "snapshot low half kept");
    write_reg(32'h8000 + 2047 * 8 + 4, saved);

    // profile for channels 0 and 1
    $display("%t  profile", $time);
    for (int entry = 0; entry < 32; entry++) begin
      write_reg(32'hC000 + 32'(entry) * 8, profile_value(entry));
      write_reg(32'hC000 + 32'(entry) * 8 + 4, profile_slope(entry));
    end
    expect_reg(32'hC000 + 5 * 8 + 4, 32'hFFFF_FFFF, profile_slope(5), "profile slope 5");
    expect_reg(32'hC000 + 16 * 8, 32'hFFFF_FFFF, profile_value(16), "profile value 16");

    // channel 0 sweeps three biases with no detection
    write_reg(bias_reg(0, BASE_FREQ), 32'h1000_0000);
    write_reg(bias_reg(0, BIAS_STEP), 32'h0000_1000);
    write_reg(bias_reg(0, BIAS_COUNT), 32'd3);
    write_reg(bias_reg(0, THRESHOLD), 32'hFFFF_FFFF);
    write_reg(bias_reg(0, PRN), 32'd7);
    write_reg(bias_reg(0, PROFILE_START), epoch_value - 32'h150);
    write_reg(bias_reg(0, PROFILE_SHIFT), 32'd6);

    // channels 1 and 2 detect on their first pass
    write_reg(bias_reg(1, BASE_FREQ), 32'h2000_0000);
    write_reg(bias_reg(1, BIAS_COUNT), 32'd5);
    write_reg(bias_reg(1, THRESHOLD), 32'd0);
    write_reg(bias_reg(1, PRN), 32'd33);
    write_reg(bias_reg(1, PROFILE_START), 32'd0);
    write_reg(bias_reg(1, PROFILE_SHIFT), 32'd30);
    write_reg(bias_reg(2, THRESHOLD), 32'd0);
    write_reg(bias_reg(2, PRN), 32'd12);
    write_reg(bias_reg(2, PROFILE_SHIFT), 32'd3);

    // start the sweeps, then the replay
    $display("%t  sweeps and replay", $time);
    write_reg(bias_reg(0, SWEEP_CMD), 32'h1);
    write_reg(bias_reg(1, SWEEP_CMD), 32'h1);
    write_reg(bias_reg(2, SWEEP_CMD), 32'h1);
    write_reg(COMMAND, 32'h2);
    expect_reg(STATUS, 32'h1F, 32'h06, "STATUS while replaying");

    expected = model_word(32'h1000_0000, epoch_value, epoch_value - 32'h150, 6, profile_value(5), profile_slope(5));
    expect_reg(bias_reg(0, MODEL_FREQ), 32'hFFFF_FFFF, expected, "MODEL_FREQ 0");
    expected = model_word(32'h2000_0000, epoch_value, 32'd0, 30, profile_value(16), profile_slope(16));
    expect_reg(bias_reg(1, MODEL_FREQ), 32'hFFFF_FFFF, expected, "MODEL_FREQ 1");
    expect_reg(bias_reg(0, SWEEP_STATUS), 32'h3F07, 32'h0001, "SWEEP_STATUS 0 running");

    // refusals and errors during the replay
    write_reg(COMMAND, 32'h1);
    expect_reg(STATUS, 32'h10, 32'h10, "capture refused during replay");
    expect_error(1'b0, 32'h8000, 3'd2, "snapshot read during replay");
    expect_error(1'b0, 32'h4000, 3'd2, "grid read of a busy channel");

    // first pass: channels 1 and 2 hand off
    wait_reg(IRQ_STATUS, 32'h60, 32'h60, 1500, "sweeps 1 and 2 done");
    expect_reg(bias_reg(1, SWEEP_STATUS), 32'h3F07, 32'h0002, "SWEEP_STATUS 1 detected");
    wait_ns(200);
    if (words.size() != 2) begin
      fail($sformatf("expected two handoff words, got %0d", words.size()));
    end else begin
      word = words.pop_front();
      if (word[63:56] != {6'd33, 2'd1} || word[45:32] != 14'd0 || word[31:0] != epoch_value) begin
        fail($sformatf("first handoff word 0x%016h is not channel 1", word));
      end
      word = words.pop_front();
      if (word[63:56] != {6'd12, 2'd2} || word[45:32] != 14'd0 || word[31:0] != epoch_value) begin
        fail($sformatf("second handoff word 0x%016h is not channel 2", word));
      end
    end
    expect_reg(HANDOFF_STATUS, 32'hF, 32'h0, "HANDOFF_STATUS empty");

    // channel 0 runs out of biases after three passes
    wait_reg(bias_reg(0, SWEEP_STATUS), 32'h3F07, 32'h0204, 3000, "sweep 0 without detection");
    expect_reg(IRQ_STATUS, 32'h10, 32'h10, "sweep done 0");
    read_reg(bias_reg(0, BEST_PEAK), data);
    $display("%t  channel 0 best peak 0x%08h", $time, data);
    if (fake_channel) begin
      expected = model_word(32'h1000_0000, epoch_value, epoch_value - 32'h150, 6, profile_value(5), profile_slope(5)) + 32'h1000;
      expect_reg(bias_reg(0, BEST_PEAK), 32'hFFFF_FFFF, expected, "BEST_PEAK 0 at bias +1");
      expect_reg(bias_reg(0, BEST_INFO), 32'hFFFF_FFFF, {10'd0, 6'd1, 3'd0, expected[4:0], 3'd0, expected[9:5]}, "BEST_INFO 0");
      expect_reg(32'h4000 + 32'h3000 + 4 * 2, 32'hFFFF_FFFF, acq_pkg::PASS_PERIOD, "hypothesis period");
      expect_reg(32'h4000 + 32'h3000 + 4 * 1, 32'hFFFF_FFFF, 32768, "samples a pass");
      expected = 32'd0;
      for (int sample = 0; sample < 32768; sample++) begin
        expected = expected * 32'd31 + 32'(decimated(epoch_value, sample)) + 32'd1;
      end
      expect_reg(32'h4000 + 32'h3000, 32'hFFFF_FFFF, expected, "replayed samples");
    end

    // stop the replay
    write_reg(COMMAND, 32'h4);
    wait_reg(STATUS, 32'h4, 32'h0, 400, "replay stop");
    write_reg(IRQ_STATUS, 32'hFF);

    // (a) empty queue with both pointers at 2, tracking ready, core soft reset
    $display("%t  core soft reset with the queue empty", $time);
    write_reg(RESET_CONTROL, 32'h1);
    wait_ns(1000);
    expect_reg(RESET_STATUS, 32'h7, 32'h1, "RESET_STATUS core");
    expect_error(1'b0, ID, 3'd2, "core access during the core reset");
    write_reg(RESET_CONTROL, 32'h0);
    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0100, "ID right after the core reset");
    expect_reg(STATUS, 32'h3F, 32'h0, "STATUS after the core reset");
    wait_ns(2000);
    if (words.size() != 0) begin
      fail("a handoff word appeared after the core soft reset");
    end

    // (d) front-end reset during a capture
    $display("%t  front-end reset during a capture", $time);
    write_reg(IRQ_ENABLE, 32'hF3);
    write_reg(COMMAND, 32'h1);
    wait_ns(20000);
    write_reg(RESET_CONTROL, 32'h2);
    wait_ns(1000);
    write_reg(RESET_CONTROL, 32'h0);
    wait_ns(500);
    expect_reg(STATUS, 32'h0F, 32'h08, "STATUS after the abort");
    expect_reg(IRQ_STATUS, 32'h03, 32'h02, "IRQ_STATUS after the abort");
    write_reg(COMMAND, 32'h2);
    expect_reg(STATUS, 32'h10, 32'h10, "replay refused after the abort");
    write_reg(IRQ_STATUS, 32'hFF);
    command_count = fe_count;
    write_reg(COMMAND, 32'h1);
    wait_reg(STATUS, 32'h0B, 32'h02, 3000, "capture after the abort");
    done_count = fe_count;
    expect_reg(STATUS, 32'h10, 32'h00, "refused flag cleared");

    // The front-end soft reset leaves the epoch counter running, so the
    // new snapshot still lines up with the count kept since rst_n.
    read_reg(EPOCH, epoch_value);
    $display("%t  epoch %0d after the front-end reset", $time, epoch_value);
    check_snapshot("snapshot after the front-end reset", epoch_value, command_count, done_count);

    // (b) a waiting word when the core resets
    $display("%t  core soft reset with a word waiting", $time);
    handoff_ready = 1'b0;
    write_reg(bias_reg(1, SWEEP_CMD), 32'h1);
    write_reg(COMMAND, 32'h2);
    wait_reg(IRQ_STATUS, 32'h20, 32'h20, 1500, "sweep 1 done again");
    write_reg(COMMAND, 32'h4);
    wait_ns(200);
    if (!handoff_valid) begin
      fail("handoff_valid is low with a word queued");
    end
    write_reg(RESET_CONTROL, 32'h1);
    wait_ns(1000);
    if (handoff_valid) begin
      fail("handoff_valid is high while the core is in reset");
    end
    write_reg(RESET_CONTROL, 32'h0);
    wait_ns(1000);
    handoff_ready = 1'b1;
    wait_ns(500);
    if (words.size() != 0) begin
      fail("the queued word survived the core reset");
    end

    // tracking reset alone with a word waiting
    $display("%t  tracking reset with a word waiting", $time);
    handoff_ready = 1'b0;
    write_reg(COMMAND, 32'h1);
    wait_reg(STATUS, 32'h03, 32'h02, 3000, "capture for the tracking case");
    read_reg(EPOCH, epoch_value);
    write_reg(IRQ_STATUS, 32'hFF);
    write_reg(bias_reg(2, SWEEP_CMD), 32'h1);
    write_reg(COMMAND, 32'h2);
    wait_reg(IRQ_STATUS, 32'h40, 32'h40, 1500, "sweep 2 done");
    write_reg(COMMAND, 32'h4);
    wait_ns(200);
    trk_rst_n = 1'b0;
    wait_ns(1000);
    expect_reg(RESET_STATUS, 32'h7, 32'h4, "RESET_STATUS tracking");
    trk_rst_n = 1'b1;
    handoff_ready = 1'b1;
    wait_ns(1000);
    if (words.size() != 0) begin
      fail("a handoff word appeared after the tracking reset");
    end
    write_reg(IRQ_STATUS, 32'hFF);
    write_reg(bias_reg(2, SWEEP_CMD), 32'h1);
    wait_reg(STATUS, 32'h4, 32'h0, 400, "replay stopped");
    write_reg(COMMAND, 32'h2);
    wait_reg(IRQ_STATUS, 32'h40, 32'h40, 1500, "sweep 2 done after the tracking reset");
    write_reg(COMMAND, 32'h4);
    wait_ns(300);
    if (words.size() != 1) begin
      fail($sformatf("expected one word after the tracking reset, got %0d", words.size()));
    end else begin
      word = words.pop_front();
      if (word[57:56] != 2'd2) begin
        fail("the word after the tracking reset is not channel 2");
      end
      if (word[31:0] != epoch_value) begin
        fail($sformatf("the word after the tracking reset carries epoch %0d, EPOCH is %0d", word[31:0], epoch_value));
      end
    end

    // (c) AHB reset at each cycle of a pending core write
    $display("%t  AHB reset during core writes", $time);
    write_reg(bias_reg(3, PROFILE_SHIFT), 32'h1F);
    for (int delay = 0; delay < 8; delay++) begin
      read_reg(bias_reg(3, BASE_FREQ), saved);
      fork
        begin
          ahb_access(1'b1, bias_reg(3, BASE_FREQ), 32'h5000_0000 + 32'(delay), 3'd2, data, error);
        end
        begin
          repeat (delay + 1) @(posedge hclk);
          #3;
          hresetn = 1'b0;
        end
      join
      wait_ns(1000);
      hresetn = 1'b1;
      wait_ns(200);
      read_reg(bias_reg(3, BASE_FREQ), data);
      if (data !== saved && data !== 32'h5000_0000 + 32'(delay)) begin
        fail($sformatf("BASE_FREQ 3 is 0x%08h after an AHB reset at cycle %0d", data, delay));
      end
      expect_reg(bias_reg(3, BIAS_STEP), 32'hFFFF_FFFF, 32'h0, "BIAS_STEP 3 untouched");
      expect_reg(bias_reg(3, PROFILE_SHIFT), 32'hFFFF_FFFF, 32'h1F, "PROFILE_SHIFT 3 untouched");
      expect_reg(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL untouched");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #30ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
