--- a/design.json
+++ b/design.json
@@ -106,7 +106,9 @@
       "+test=resets",
       "+test=collisions",
       "+test=reset_release",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=replaced_flags",
+      "+test=flag_resets"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/wareham_acq_cases.svh
+++ b/tb/wareham_acq_cases.svh
@@ -191,13 +191,13 @@
     replay_start();
     poll_sweeps(4'h1, pass_us(1));
     wait_replay_idle();
-    reg_expect(REG_HANDOFF_STATUS, 32'hF, "HANDOFF_STATUS after the replacing detection");
+    reg_expect(REG_HANDOFF_STATUS, 32'h1F, "HANDOFF_STATUS after the replacing detection");
     forget_handoff(4 * 1 + 0);
 
     note("collisions: tracking takes every word");
     ready_mode = 1;
     check_handoffs(10.0);
-    reg_expect(REG_HANDOFF_STATUS, 32'h0, "HANDOFF_STATUS after the queue drained");
+    reg_expect(REG_HANDOFF_STATUS, 32'h10, "HANDOFF_STATUS after the queue drained");
   endtask
 
   // THRESHOLD written in the middle of a sweep's second pass is used by
@@ -264,6 +264,7 @@
     for (int c = 0; c < 4; c++) configure_flat(REC_SINGLE_CA + c, 1'b1, 6'd33 + c, shifts[c]);
     ready_mode = 1;
     auto_stop = 1'b0;
+    reg_expect(REG_HANDOFF_STATUS, 32'h10, "HANDOFF_STATUS before channel 0 starts again");
     bus_acquire();
     start_cycle = hclk_cycles;
     replay_time = $realtime;
@@ -280,6 +281,7 @@
     bus_execute(4);
     bus_release();
     expect_okay_beats(4, "sweep starts near a boundary");
+    reg_expect(REG_HANDOFF_STATUS, 32'h0, "HANDOFF_STATUS after channel 0 started again");
 
     // wait for all four, and note the pass that each one ran
     limit = $realtime + 3.0 * pass_ns;
@@ -461,3 +463,451 @@
       run_done = 1'b1;
     end
   end
+
+// Replaced-detection flags
+
+  // Bench copy of the handoff queue while tracking holds handoff_ready low:
+  // the queued words, the word waiting in each channel with the pass that
+  // detected it, and the replaced flags.
+  logic [63:0] model_queue [$];
+  logic [63:0] model_waiting [4];
+  int model_age [4] = '{4{-1}};
+  logic [3:0] model_flags = 4'h0;
+  logic [5:0] model_prn [4];
+  int model_pass = 0;
+
+  function automatic logic [31:0] model_status();
+    logic [3:0] waiting;
+    for (int c = 0; c < 4; c++) waiting[c] = model_age[c] >= 0;
+    return {24'h0, model_flags, waiting};
+  endfunction
+
+  // word of a single-pass sweep that detects at bias 0
+  function automatic logic [63:0] single_word(int c, logic [5:0] prn);
+    int r;
+    r = REC_SINGLE_CA + c;
+    return {prn, c[1:0], pass_info(r, 0)[12:8], pass_info(r, 0)[4:0], 6'd0, 8'd0, snapshot_epoch};
+  endfunction
+
+  // Detections of one core cycle enter in channel order while the queue has
+  // room and wait otherwise. A detection of a channel whose word waits
+  // replaces that word and sets the channel's flag.
+  task automatic model_detect(logic [3:0] channels);
+    model_pass++;
+    for (int c = 0; c < 4; c++) begin
+      if (!channels[c]) continue;
+      if (model_age[c] >= 0) begin
+        model_flags[c] = 1'b1;
+        model_waiting[c] = single_word(c, model_prn[c]);
+        model_age[c] = model_pass;
+      end else if (model_queue.size() < 4) begin
+        model_queue.push_back(single_word(c, model_prn[c]));
+      end else begin
+        model_waiting[c] = single_word(c, model_prn[c]);
+        model_age[c] = model_pass;
+      end
+    end
+  endtask
+
+  // The waiting words enter as the queue frees, oldest first, and the lowest
+  // channel first among the words of one cycle.
+  task automatic model_refill();
+    int oldest;
+    while (model_queue.size() < 4) begin
+      oldest = -1;
+      for (int c = 0; c < 4; c++) begin
+        if (model_age[c] >= 0 && (oldest < 0 || model_age[c] < model_age[oldest])) oldest = c;
+      end
+      if (oldest < 0) return;
+      model_queue.push_back(model_waiting[oldest]);
+      model_age[oldest] = -1;
+    end
+  endtask
+
+  task automatic model_take(int count);
+    for (int k = 0; k < count; k++) begin
+      if (model_queue.size() == 0) begin
+        fail("bench: more words taken than queued");
+        return;
+      end
+      expect_handoff(model_queue.pop_front(), 0);
+      model_refill();
+    end
+  endtask
+
+  task automatic expect_handoff_status(string name);
+    reg_expect(REG_HANDOFF_STATUS, model_status(), name);
+  endtask
+
+  // Let tracking take exactly count words, then hold handoff_ready low.
+  task automatic take_words(int count, string name);
+    int target;
+    realtime limit;
+    target = received.size() + count;
+    limit = $realtime + 2000.0;
+    ready_mode = 1;
+    while (received.size() < target && $realtime < limit) begin
+      @(posedge clk_trk);
+      #1;
+    end
+    ready_mode = 0;
+    handoff_ready = 1'b0;
+    if (received.size() != target)
+      fail($sformatf("%s: %0d words taken, %0d expected", name, received.size() - target + count, count));
+    model_take(count);
+    check_handoffs(1.0);
+  endtask
+
+  // Writes placed on the core clock
+  // The bench generates clk_sys, so a write whose address edge lies at a
+  // chosen time after a clk_sys edge reaches the core in the same cycle
+  // every time, and the hclk stretch moves that edge in steps finer than a
+  // core cycle.
+  realtime sys_rise = 0.0;
+
+  always @(posedge clk_sys) sys_rise = $realtime;
+
+  function automatic realtime sys_phase_time(realtime lead, realtime phase);
+    realtime period;
+    period = 2.0 * sys_half;
+    return sys_rise + phase + period * $ceil(($realtime + lead - sys_rise - phase) / period);
+  endfunction
+
+  task automatic locked_write(logic [31:0] addr, logic [31:0] data, realtime target, string name);
+    if (target - $realtime > 1000.0) #(target - $realtime - 1000.0);
+    bus_acquire();
+    if (target - $realtime < 50.0) begin
+      fail($sformatf("bench: %s comes %0.3f ns ahead, too late to place", name, target - $realtime));
+      bus_release();
+      return;
+    end
+    while (target - $realtime >= 50.0) @(negedge hclk);
+
+    // stretch the coming high phase so that the rise after it is at target
+    hclk_stretch = target - $realtime - 3.0 * hclk_half;
+    @(negedge hclk);
+    if ($realtime + hclk_half - target > 0.001 || target - $realtime - hclk_half > 0.001)
+      fail($sformatf("bench: %s address edge at %0.3f ns, %0.3f ns intended", name, $realtime + hclk_half, target));
+    set_beat(0, addr, 1'b1, data);
+    bus_execute(1);
+    bus_release();
+    if (beat_error[0]) fail($sformatf("%s: ERROR response", name));
+  endtask
+
+  // Single passes
+  // Each pass has its replay start placed on the core clock and a replay
+  // stop behind it, so that its detections come at the same time after the
+  // start write in every pass.
+  localparam realtime REPLAY_PHASE_NS = 2.0;
+  realtime replay_write_time;
+
+  task automatic arm_single(int c, logic [5:0] prn);
+    reg_write(bias_reg(c, OFS_PRN), {26'h0, prn});
+    model_prn[c] = prn;
+    reg_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_START);
+    model_flags[c] = 1'b0;
+  endtask
+
+  task automatic start_locked_pass();
+    replay_write_time = sys_phase_time(200.0, REPLAY_PHASE_NS);
+    locked_write(REG_COMMAND, CMD_REPLAY_START, replay_write_time, "replay start");
+    reg_write(REG_COMMAND, CMD_REPLAY_STOP);
+  endtask
+
+  task automatic end_locked_pass();
+    wait_status(ST_REPLAYING, 32'h0, pass_us(1), "end of a single pass");
+  endtask
+
+  task automatic expect_detected(int c, string name);
+    reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h2, $sformatf("%s: channel %0d SWEEP_STATUS", name, c));
+    reg_expect_masked(REG_IRQ_STATUS, 32'h10 << c, 32'h10 << c, $sformatf("%s: channel %0d sweep done", name, c));
+    clear_irq(32'h10 << c);
+  endtask
+
+  task automatic flag_pass(logic [3:0] channels, int prn_base, string name);
+    for (int c = 0; c < 4; c++) if (channels[c]) arm_single(c, prn_base + c);
+    start_locked_pass();
+    end_locked_pass();
+    model_detect(channels);
+    for (int c = 0; c < 4; c++) if (channels[c]) expect_detected(c, name);
+    expect_handoff_status({name, ": HANDOFF_STATUS"});
+    expect_handoff_status({name, ": HANDOFF_STATUS read again"});
+  endtask
+
+  task automatic configure_singles();
+    for (int c = 0; c < 4; c++) configure_channel(REC_SINGLE_CA + c, 1'b1, 6'd1 + c);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    ready_mode = 0;
+  endtask
+
+  // A stop of the idle sweep and a write of its configuration leave a flag
+  // set, and the start that arms the channel again clears it alone.
+  task automatic clear_by_start(int c, logic [5:0] prn);
+    string name;
+    name = $sformatf("channel %0d flag", c);
+    if (!model_flags[c]) fail($sformatf("bench: %s is not set", name));
+    reg_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_STOP);
+    reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h2, {name, ": SWEEP_STATUS after a stop of the idle sweep"});
+    reg_expect_masked(REG_IRQ_STATUS, 32'h0, 32'h10 << c, {name, ": sweep done after a stop of the idle sweep"});
+    expect_handoff_status({name, ": HANDOFF_STATUS after a stop of the idle sweep"});
+    reg_write(cfg_reg(c, 0), rec(REC_SINGLE_CA + c, 3));
+    expect_handoff_status({name, ": HANDOFF_STATUS after a configuration write to the idle channel"});
+    arm_single(c, prn);
+    reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h1, {name, ": SWEEP_STATUS after the start"});
+    expect_handoff_status({name, ": HANDOFF_STATUS after the start"});
+  endtask
+
+  // Start sweep across the detection
+  // In trial k the channel's own start is written FLAG_TRIAL_CYCLES core
+  // cycles and FLAG_TRIAL_PHASE_NS plus k quarter cycles after the replay
+  // start write. These place the two cycles of trials around the cycle in
+  // which a start meets the registered detection (found in simulation, and
+  // tied to the pass tail), so that trials 2 to 5 keep the flag, one on
+  // each channel.
+  localparam int FLAG_TRIALS = 8;
+  localparam int FLAG_TRIAL_CYCLES = PASS_PERIOD + 6;
+  localparam realtime FLAG_TRIAL_PHASE_NS = 0.8;
+
+  int trial_channel [FLAG_TRIALS];
+  realtime trial_offset [FLAG_TRIALS];
+  int trial_class [FLAG_TRIALS] = '{FLAG_TRIALS{-1}};
+  string class_name [3] = '{"peak discarded, the waiting word stays", "word replaced, flag kept",
+                            "word replaced, flag cleared"};
+
+  task automatic flag_trial(int k, int c, logic [3:0] others, logic [5:0] prn);
+    realtime target;
+    logic [31:0] irq_status;
+    logic [31:0] status;
+    bit replaced;
+    bit kept;
+    string name;
+
+    name = $sformatf("trial %0d, channel %0d", k, c);
+    arm_single(c, prn);
+    for (int o = 0; o < 4; o++) if (others[o]) arm_single(o, prn + 1 + o);
+    start_locked_pass();
+    trial_channel[k] = c;
+    trial_offset[k] = (FLAG_TRIAL_CYCLES * 2.0 * sys_half + FLAG_TRIAL_PHASE_NS + k * sys_half / 2.0);
+    target = replay_write_time + trial_offset[k];
+    locked_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_START, target, name);
+    end_locked_pass();
+
+    // The start leaves the sweep running in every class, and only a
+    // detection sets sweep done.
+    reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h1, {name, ": SWEEP_STATUS after the start"});
+    reg_read(REG_IRQ_STATUS, irq_status);
+    replaced = irq_status[4 + c];
+    if (replaced) clear_irq(32'h10 << c);
+    for (int o = 0; o < 4; o++) if (others[o]) expect_detected(o, name);
+    model_detect(others | (4'(replaced) << c));
+    reg_read(REG_HANDOFF_STATUS, status);
+    kept = status[4 + c];
+    if (kept && !replaced) fail({name, ": flag set with no detection"});
+    model_flags[c] = kept;
+    expect_equal({name, ": HANDOFF_STATUS"}, status, model_status());
+    trial_class[k] = !replaced ? 0 : kept ? 1 : 2;
+    note($sformatf("replaced_flags: %s, start %0.3f core cycles after the replay start: %s", name,
+                   trial_offset[k] / (2.0 * sys_half), class_name[trial_class[k]]));
+
+    // A configuration write to the sweep that the start left running is a
+    // restart, which clears the flag as it clears SWEEP_STATUS[2:1].
+    if (kept) begin
+      expect_handoff_status({name, ": HANDOFF_STATUS read again"});
+      reg_write(cfg_reg(c, 0), rec(REC_SINGLE_CA + c, 3));
+      model_flags[c] = 1'b0;
+      reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h1, {name, ": SWEEP_STATUS after the configuration write"});
+      expect_handoff_status({name, ": HANDOFF_STATUS after a configuration write to the running sweep"});
+    end
+
+    // end the sweep and disarm the channel
+    reg_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_STOP);
+    reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h0, {name, ": SWEEP_STATUS after the stop"});
+    reg_expect_masked(REG_IRQ_STATUS, 32'h10 << c, 32'h10 << c, {name, ": sweep done after the stop"});
+    clear_irq(32'h10 << c);
+    reg_write(cfg_reg(c, 0), rec(REC_SINGLE_CA + c, 3));
+    expect_handoff_status({name, ": HANDOFF_STATUS after the stop"});
+  endtask
+
+  // The classes must follow the offsets (discarded, kept, cleared), and each
+  // channel must keep its flag in one trial at least.
+  task automatic report_trials();
+    int count [3];
+    logic [3:0] kept_channels;
+    count = '{3{0}};
+    kept_channels = 4'h0;
+    note("replaced_flags: start writes across the detection, each new word checked at tracking");
+    for (int k = 0; k < FLAG_TRIALS; k++) begin
+      $display("  trial %0d  channel %0d  %0.3f cycles  %s", k, trial_channel[k], trial_offset[k] / (2.0 * sys_half),
+               class_name[trial_class[k]]);
+      count[trial_class[k]]++;
+      if (trial_class[k] == 1) kept_channels[trial_channel[k]] = 1'b1;
+      if (k > 0 && trial_class[k] < trial_class[k - 1])
+        fail($sformatf("trial %0d: class %0d after class %0d at an earlier start", k, trial_class[k], trial_class[k - 1]));
+    end
+    note($sformatf("replaced_flags: classes: %0d discarded, %0d kept, %0d cleared", count[0], count[1], count[2]));
+    if (count[1] == 0) fail("no start in the detection cycle: no trial kept its flag");
+    if (count[0] == 0 || count[2] == 0) fail("the trials do not span the detection cycle");
+    if (kept_channels != 4'hF) fail($sformatf("channels %b kept a flag, all four expected", kept_channels));
+  endtask
+
+  // Two blocks of trials, each after a pass in which a word is left waiting
+  // in every channel, and each with one trial a channel. In the first trial
+  // of a block the other channels replace their words, and each of them
+  // clears its flag by the start of its own trial. Tracking takes the four
+  // queued words after each block, so that the words that the trials left
+  // waiting enter the queue and reach tracking later.
+  task automatic run_replaced_flags();
+    int core_edge;
+
+    prepare_search(0);
+    configure_singles();
+
+    note("replaced_flags: queue filled, then a word waiting in each channel");
+    flag_pass(4'hF, 1, "fill");
+    flag_pass(4'hF, 5, "wait");
+
+    note("replaced_flags: first block of trials");
+    flag_trial(0, 0, 4'hE, 9);
+    clear_by_start(1, 13);
+    flag_trial(1, 1, 4'h0, 13);
+    clear_by_start(2, 14);
+    flag_trial(2, 2, 4'h0, 14);
+    clear_by_start(3, 15);
+    flag_trial(3, 3, 4'h0, 15);
+    take_words(4, "words of the fill pass");
+
+    note("replaced_flags: second block of trials");
+    flag_pass(4'hF, 17, "wait");
+    flag_trial(7, 3, 4'h7, 21);
+    clear_by_start(0, 25);
+    flag_trial(4, 0, 4'h0, 25);
+    clear_by_start(1, 26);
+    flag_trial(5, 1, 4'h0, 26);
+    clear_by_start(2, 27);
+    flag_trial(6, 2, 4'h0, 27);
+    report_trials();
+
+    // The words of the second block reach tracking while the flags of a new
+    // replacement stay set.
+    note("replaced_flags: flags set while the last trial words leave");
+    take_words(4, "words of the first block");
+    flag_pass(4'hF, 33, "wait");
+    flag_pass(4'hF, 37, "replace");
+    take_words(4, "words of the second block");
+    expect_handoff_status("HANDOFF_STATUS with the flags set and the queue full");
+
+    // rst_n alone during a pass clears the flags, seen by the first access
+    // that the AHB side lets through. The starts of channels 0 and 1 clear
+    // their own flags, so those of channels 2 and 3 are set at the reset.
+    note("replaced_flags: rst_n alone during a pass");
+    arm_single(0, 41);
+    arm_single(1, 42);
+    start_locked_pass();
+    wait_us(20.0);
+    expect_handoff_status("HANDOFF_STATUS before rst_n");
+    rst_n_pulse(core_edge);
+    before_edge(core_edge + 2, "rst_n");
+    timed_access(REG_HANDOFF_STATUS, 1'b0, 32'h0);
+    timed_expect("HANDOFF_STATUS at the first accepted edge after rst_n", 1'b0, -1, 32'h0);
+    release_settle("rst_n released");
+    expect_core_idle_registers("after rst_n");
+  endtask
+
+  initial begin
+    wait (run_go);
+    if (test_name == "replaced_flags") begin
+      run_replaced_flags();
+      run_done = 1'b1;
+    end
+  end
+
+  // Each reset alone while a pass runs, after the queue has been filled, a
+  // word left waiting in each channel and the flags of channels 1 and 2
+  // set. HANDOFF_STATUS is read by the first access that each release lets
+  // through.
+  task automatic run_flag_resets();
+    int release_edge;
+    realtime start;
+    logic [31:0] waiting;
+
+    prepare_search(0);
+    configure_singles();
+    note("flag_resets: queue full, a word waiting in each channel, flags of channels 1 and 2");
+    flag_pass(4'hF, 1, "fill");
+    flag_pass(4'hF, 5, "wait");
+    flag_pass(4'h6, 9, "replace");
+    arm_single(0, 13);
+    arm_single(3, 16);
+    start_locked_pass();
+    wait_us(10.0);
+
+    // the core keeps its state through hresetn
+    note("flag_resets: hresetn alone");
+    hresetn_pulse(release_edge);
+    reset_control = 32'h0;
+    before_edge(release_edge + 4, "hresetn");
+    timed_access(REG_HANDOFF_STATUS, 1'b0, 32'h0);
+    timed_expect("HANDOFF_STATUS at the first accepted edge after hresetn", 1'b0, -1, model_status());
+    reg_expect(bias_reg(0, OFS_SWEEP_STATUS), 32'h1, "channel 0 SWEEP_STATUS after hresetn");
+
+    note("flag_resets: front-end soft reset alone");
+    set_reset_control(32'h2);
+    wait_reset_status(32'h2, 2.0, "front-end soft reset");
+    wait_us(RESET_NS / 1000.0);
+    @(negedge hclk);
+    timed_lead = 1'b1;
+    timed_lead_data = 32'h0;
+    timed_access(REG_HANDOFF_STATUS, 1'b0, 32'h0);
+    timed_expect("HANDOFF_STATUS right behind the write that clears the front-end soft reset", 1'b0, -1,
+                 model_status());
+    reset_control = 32'h0;
+    fe_release = fe_count;
+    fe_release_exact = 1'b0;
+    wait_reset_status(32'h0, 2.0, "front-end soft reset released");
+
+    // The queued words are lost with no flag, and the waiting words enter
+    // the emptied queue after the release.
+    note("flag_resets: trk_rst_n alone");
+    @(negedge hclk);
+    trk_rst_n = 1'b0;
+    start = $realtime;
+    wait_reset_status(32'h4, 0.5, "trk_rst_n");
+    expect_handoff_status("HANDOFF_STATUS during trk_rst_n");
+    #(start + RESET_NS - $realtime);
+    trk_rst_n = 1'b1;
+    release_edge = hclk_edges;
+    before_edge(release_edge + 1, "trk_rst_n");
+    timed_access(REG_HANDOFF_STATUS, 1'b0, 32'h0);
+    timed_expect("HANDOFF_STATUS at the first edge after trk_rst_n", 1'b0, -1, timed_rdata);
+    expect_equal("flags at the first edge after trk_rst_n", timed_rdata & ~32'hF, model_status() & ~32'hF);
+    waiting = timed_rdata & 32'hF;
+    note($sformatf("flag_resets: waiting words %b at the first access after trk_rst_n", waiting[3:0]));
+    if ((waiting & ~model_status()) != 0) fail("a word waits after trk_rst_n that did not wait before");
+    model_queue.delete();
+    model_refill();
+    wait_us(1.0);
+    expect_handoff_status("HANDOFF_STATUS after the waiting words entered the queue");
+    take_words(4, "waiting words after trk_rst_n");
+    expect_handoff_status("HANDOFF_STATUS after the waiting words left");
+
+    note("flag_resets: core soft reset alone");
+    set_reset_control(32'h1);
+    wait_reset_status(32'h1, 2.0, "core soft reset");
+    wait_us(RESET_NS / 1000.0);
+    @(negedge hclk);
+    timed_lead = 1'b1;
+    timed_lead_data = 32'h0;
+    timed_access(REG_HANDOFF_STATUS, 1'b0, 32'h0);
+    timed_expect("HANDOFF_STATUS right behind the write that clears the core soft reset", 1'b0, -1, 32'h0);
+    reset_control = 32'h0;
+    release_settle("core soft reset released");
+    expect_core_idle_registers("after the core soft reset");
+  endtask
+
+  initial begin
+    wait (run_go);
+    if (test_name == "flag_resets") begin
+      run_flag_resets();
+      run_done = 1'b1;
+    end
+  end
--- a/tb/wareham_acq_tb.sv
+++ b/tb/wareham_acq_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [31:0] OFS_MODEL_FREQ = 32'h2C;
 
   // register fields
-  localparam logic [31:0] ID_VALUE = 32'h5741_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5741_0101;
   localparam logic [31:0] ST_CAPTURING = 32'h01;
   localparam logic [31:0] ST_VALID = 32'h02;
   localparam logic [31:0] ST_REPLAYING = 32'h04;
@@ -220,10 +220,18 @@
   // hclk can be held low between cycles
   bit hclk_paused = 1'b0;
 
+  // A stretch lengthens the next high phase of hclk once, which moves the
+  // later edges against the other clocks by a fraction of a cycle.
+  realtime hclk_stretch = 0.0;
+
   initial begin
     #3.9;
     forever begin
       #(hclk_half);
+      if (hclk && hclk_stretch > 0.0) begin
+        #(hclk_stretch);
+        hclk_stretch = 0.0;
+      end
       if (!hclk_paused) hclk = ~hclk;
     end
   end
@@ -280,6 +288,8 @@
       "capture": watchdog_us = 4000.0;
       "workload": watchdog_us = 5000.0;
       "noise": watchdog_us = 5500.0;
+      "replaced_flags": watchdog_us = 6500.0;
+      "flag_resets": watchdog_us = 4000.0;
       default: watchdog_us = 6500.0;
     endcase
     if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin
@@ -3058,7 +3068,8 @@
     note($sformatf("run %s, NUM_DELAYS %0d, hypothesis period %0d cycles", test_name, NUM_DELAYS, PASS_PERIOD));
     power_up();
     if (!(test_name inside {"registers", "capture", "workload", "clock_switch", "noise", "resets", "collisions",
-                            "reset_release", "test_mode", "profile_span"}))
+                            "reset_release", "test_mode", "profile_span", "replaced_flags",
+                            "flag_resets"}))
       fail($sformatf("unknown run %s", test_name));
     run_go = 1'b1;
     wait (run_done);
--- a/tests/top/top_smoke_tb.sv
+++ b/tests/top/top_smoke_tb.sv
@@ -422,7 +422,7 @@
 
     // register access
     $display("%t  register access", $time);
-    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0100, "ID");
+    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0101, "ID");
     write_reg(CONTROL, 32'h0000_0000);
     expect_reg(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
     write_reg(IRQ_ENABLE, 32'hFFFF_FFFF);
@@ -563,7 +563,7 @@
     expect_reg(RESET_STATUS, 32'h7, 32'h1, "RESET_STATUS core");
     expect_error(1'b0, ID, 3'd2, "core access during the core reset");
     write_reg(RESET_CONTROL, 32'h0);
-    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0100, "ID right after the core reset");
+    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0101, "ID right after the core reset");
     expect_reg(STATUS, 32'h3F, 32'h0, "STATUS after the core reset");
     wait_ns(2000);
     if (words.size() != 0) begin
