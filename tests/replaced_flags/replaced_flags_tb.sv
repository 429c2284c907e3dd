// Replaced flag unit test
`timescale 1ns/1ps

module replaced_flags_tb;

  localparam realtime CORE_HALF = 4.348;
  localparam realtime TRK_HALF = 5.0;
  localparam int RANDOM_CYCLES = 4000;

  logic clk_core = 1'b0;
  logic clk_trk = 1'b0;
  logic core_rst_n = 1'b0;
  logic trk_rst_n = 1'b0;
  logic core_open = 1'b0;
  logic trk_open = 1'b0;
  logic [3:0] detection = 4'h0;
  logic [3:0][63:0] detection_word = '0;
  logic [3:0] restart = 4'h0;
  logic handoff_ready = 1'b0;
  wire [3:0] waiting;
  wire [3:0] replaced;
  wire handoff_valid;
  wire [63:0] handoff_data;

  handoff_if dut (
    .scan_en        (1'b0),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_link_rst_n(core_rst_n),
    .core_open      (core_open),
    .core_clear     (1'b0),
    .detection      (detection),
    .detection_word (detection_word),
    .waiting        (waiting),
    .restart        (restart),
    .replaced       (replaced),
    .clk_trk        (clk_trk),
    .trk_rst_n      (trk_rst_n),
    .trk_link_rst_n (trk_rst_n),
    .trk_open       (trk_open),
    .trk_clear      (1'b0),
    .handoff_valid  (handoff_valid),
    .handoff_data   (handoff_data),
    .handoff_ready  (handoff_ready)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(TRK_HALF) clk_trk = ~clk_trk;

  int errors = 0;
  int cycles = 0;
  int same_cycle = 0;
  int same_cycle_flag_clear = 0;
  int cleared = 0;
  int set_on_push = 0;
  int unsigned random_state = 32'h2468_ACE1;
  int picked = 0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic note(string message);
    $display("replaced_flags: %s (at %0.1f ns)", message, $realtime);
  endtask

  task automatic fail(string message);
    errors++;
    $display("replaced_flags: ERROR %s (at %0.1f ns)", message, $realtime);
  endtask

  // Flags as the specification states them: set when a detection finds its
  // channel's word waiting, cleared by a restart, and a set wins over a
  // clear in the same cycle.
  logic [3:0] expected = 4'h0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expected <= 4'h0;
    end else begin
      expected <= (detection & waiting) | (expected & ~restart);
      cycles++;
      for (int c = 0; c < 4; c++) begin
        if (detection[c] && waiting[c] && restart[c]) begin
          same_cycle++;
          if (expected[c]) same_cycle_flag_clear++;
        end
        if (!(detection[c] && waiting[c]) && restart[c] && expected[c]) cleared++;
        if (detection[c] && waiting[c] && dut.push && dut.pick == 2'(c)) set_on_push++;
      end
    end
  end

  // compare between the edges
  always @(negedge clk_core) begin
    if (core_rst_n && replaced !== expected)
      fail($sformatf("replaced %b, expected %b", replaced, expected));
  end

  // drive one core cycle from the falling edge before it
  task automatic step(logic [3:0] detect, logic [3:0] clear);
    @(negedge clk_core);
    for (int c = 0; c < 4; c++) begin
      if (detect[c]) detection_word[c] = {random_word(), random_word()};
    end
    detection = detect;
    restart = clear;
  endtask

  task automatic idle(int count);
    repeat (count) step(4'h0, 4'h0);
  endtask

  task automatic expect_flags(logic [3:0] flags, string name);
    @(negedge clk_core);
    if (replaced !== flags) fail($sformatf("%s: replaced %b, %b expected", name, replaced, flags));
  endtask

  // let tracking take the word at the port
  task automatic take_one();
    @(negedge clk_trk);
    if (!handoff_valid) fail("no word at the port with the queue full");
    handoff_ready = 1'b1;
    @(negedge clk_trk);
    handoff_ready = 1'b0;
  endtask

  initial begin
    note("reset");
    #(100.0);
    core_rst_n = 1'b1;
    trk_rst_n = 1'b1;
    #(50.0);
    core_open = 1'b1;
    trk_open = 1'b1;
    idle(2);
    if ($isunknown({replaced, waiting})) fail("outputs unknown after reset");
    expect_flags(4'h0, "after reset");

    // four words fill the queue, then a word waits in each channel
    note("queue filled with tracking not ready, then a word waiting in each channel");
    step(4'hF, 4'h0);
    idle(12);
    if (waiting !== 4'h0) fail($sformatf("waiting %b after four detections into an empty queue", waiting));
    step(4'hF, 4'h0);
    idle(4);
    if (waiting !== 4'hF) fail($sformatf("waiting %b with the queue full", waiting));
    expect_flags(4'h0, "a word waiting in each channel");

    note("a later detection replaces the waiting word and sets the flag");
    step(4'h1, 4'h0);
    idle(1);
    expect_flags(4'h1, "channel 0 replaced");
    step(4'h0, 4'h1);
    idle(1);
    expect_flags(4'h0, "channel 0 restarted");

    note("a set and a restart in the same cycle leave the flag set");
    step(4'h2, 4'h2);
    idle(1);
    expect_flags(4'h2, "set and restart of channel 1 with its flag clear");
    step(4'h2, 4'h2);
    idle(1);
    expect_flags(4'h2, "set and restart of channel 1 with its flag set");
    step(4'h0, 4'h2);
    idle(1);
    expect_flags(4'h0, "restart of channel 1 alone");

    note("each restart clears its own channel's flag");
    step(4'hC, 4'h0);
    idle(1);
    expect_flags(4'hC, "channels 2 and 3 replaced");
    step(4'h1, 4'h4);
    idle(1);
    expect_flags(4'h9, "channel 2 restarted while channel 0 replaces");
    step(4'h0, 4'h3);
    idle(1);
    expect_flags(4'h8, "channels 0 and 1 restarted");

    // The oldest waiting word enters as soon as tracking frees a slot, and a
    // detection of its channel in that cycle still sets the flag.
    note("a detection in the cycle in which its waiting word enters the queue");
    step(4'h0, 4'h8);
    idle(1);
    fork
      take_one();
      begin
        @(negedge clk_core);
        while (!dut.push) @(negedge clk_core);
        picked = dut.pick;
        detection_word[picked] = {random_word(), random_word()};
        detection = 4'h1 << picked;
        @(negedge clk_core);
        detection = 4'h0;
      end
    join
    idle(1);
    if (waiting[picked] !== 1'b0) fail($sformatf("channel %0d still waits after its word entered the queue", picked));
    expect_flags(4'h1 << picked, "detection as the waiting word entered");
    step(4'h0, 4'h1 << picked);

    // random detections, restarts and takes, compared every cycle
    note($sformatf("%0d random cycles", RANDOM_CYCLES));
    fork
      repeat (RANDOM_CYCLES) begin
        logic [3:0] detect;
        logic [3:0] clear;
        for (int c = 0; c < 4; c++) begin
          detect[c] = random_word() % 6 == 0;
          clear[c] = random_word() % 5 == 0;
        end
        step(detect, clear);
      end
      repeat (RANDOM_CYCLES / 2) begin
        @(negedge clk_trk);
        handoff_ready = random_word() % 8 == 0;
      end
    join
    handoff_ready = 1'b0;
    idle(2);

    note("tracking reset alone keeps the flags, core reset clears them");
    repeat (3) begin
      step(4'hF, 4'h0);
      idle(8);
    end
    if (replaced !== 4'hF) fail($sformatf("replaced %b after three rounds of detections into a full queue", replaced));
    @(negedge clk_trk);
    trk_rst_n = 1'b0;
    trk_open = 1'b0;
    idle(20);
    trk_rst_n = 1'b1;
    trk_open = 1'b1;
    idle(4);
    if (replaced !== expected || expected == 4'h0)
      fail($sformatf("flags %b after the tracking reset, %b expected", replaced, expected));
    @(negedge clk_core);
    core_rst_n = 1'b0;
    #(1.0);
    if (replaced !== 4'h0) fail($sformatf("replaced %b during the core reset", replaced));
    idle(2);
    core_rst_n = 1'b1;
    idle(2);
    expect_flags(4'h0, "after the core reset");

    note($sformatf("%0d cycles checked: %0d sets with a restart in the same cycle, %0d of them with the flag set",
                   cycles, same_cycle, same_cycle_flag_clear));
    note($sformatf("%0d restarts cleared a flag, %0d sets came as the waiting word entered", cleared, set_on_push));
    if (same_cycle < 20 || same_cycle_flag_clear < 5 || cleared < 20 || set_on_push < 1)
      fail("too few cases of each kind");
    if (errors == 0) begin
      $display("replaced_flags: PASS");
    end else begin
      $display("replaced_flags: FAIL, %0d errors", errors);
      $error("replaced_flags: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("replaced_flags: FAIL, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
