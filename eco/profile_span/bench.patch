diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -98,6 +98,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=registers",
+      "+test=profile_span",
       "+test=capture",
       "+test=workload",
       "+test=clock_switch",
diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -514,12 +514,13 @@
 
 def interpolate(profile, channel, epoch, profile_start, profile_shift):
     """Excess Doppler word E of a channel's profile at the snapshot epoch."""
-    s = min(profile_shift & 0x1F, 24)
+    s = min(profile_shift & 0x1F, 28)
     delta = (epoch - profile_start) & MASK32
     j = delta >> s
     f = delta - (j << s)
 
-    # clamp past the last segment
+    # Clamp past the last segment. At s = 28 the 16 segments cover every
+    # delta, so the profile repeats every 2^32 counts instead.
     if j > 15:
         j = 15
         f = (1 << s) - 1
diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -393,9 +393,25 @@
     expect(m.interpolate(profile, 1, start + (1 << 28), start, 24) == last, "clamp at 2^28")
     expect(m.interpolate(profile, 1, start + (1 << 24) - 1, start, 24) == 123, "end of segment 0")
 
-    # shifts above 24 act as 24
-    expect(m.interpolate(profile, 1, start + 5, start, 31) == m.interpolate(profile, 1, start + 5, start, 24),
-           "shift limit")
+    # past segment 15 at shift 25 the fraction is the full 25 bits
+    profile[31] = 1 << 52
+    expect(m.interpolate(profile, 1, start - 1, start, 25) == (1 << 20) - 1, "clamp at shift 25")
+    expect(m.interpolate(profile, 1, start + (16 << 25), start, 25) == (1 << 20) - 1, "first count past shift 25")
+
+    # At shift 28 the 16 segments span 2^32 counts, so nothing is clamped
+    # and an epoch 1 s before PROFILE_START at 40.92 MHz falls in segment 15.
+    expect(m.interpolate(profile, 1, start - 1, start, 28) == ((1 << 20) * ((1 << 28) - 1)) >> 28,
+           "last count of segment 15 at shift 28")
+    early = start - 40920000
+    fraction = (early - start) % (1 << 32) - (15 << 28)
+    expect(fraction == 227515456, "fraction of the early epoch")
+    expect(m.interpolate(profile, 1, early, start, 28) == ((1 << 20) * fraction) >> 28, "wrap at shift 28")
+    expect(m.interpolate(profile, 1, start + (1 << 28) - 1, start, 28) == 123, "end of segment 0 at shift 28")
+
+    # shifts above 28 act as 28
+    for shift in (29, 30, 31):
+        expect(m.interpolate(profile, 1, early, start, shift) == m.interpolate(profile, 1, early, start, 28),
+               "shift %d read as 28" % shift)
 
 
 @check
diff -ruN a/tb/wareham_acq_cases.svh b/tb/wareham_acq_cases.svh
--- a/tb/wareham_acq_cases.svh
+++ b/tb/wareham_acq_cases.svh
@@ -58,21 +58,83 @@
     reg_write(bias_reg(c, OFS_PROFILE_SHIFT), shift);
   endtask
 
+  // The first handoff_valid of a burst of sweep starts and a replay start,
+  // timed from the burst. Sweeps that detect on their first pass put it a
+  // fixed time after the first pass starts.
+  localparam int MODEL_CYCLES_28 = 28 + 11;
+  realtime two_start_latency = -1.0;
+
+  function automatic realtime first_word_latency(int rises_before, realtime burst_time);
+    if (valid_rise_time.size() <= rises_before) return -1.0;
+    return valid_rise_time[rises_before] - burst_time;
+  endfunction
+
+  // The replay start, the last beat, must reach the core while the
+  // interpolator still serves the starts, or the burst cannot show the wait.
+  task automatic check_burst_pace(string name, int starts);
+    realtime replay_cycles;
+    replay_cycles = (beat_time[starts] - beat_time[0]) / core_period;
+    note($sformatf("%s: replay start %0.1f core cycles after the first start", name, replay_cycles));
+    if (replay_cycles > starts * MODEL_CYCLES_28 - 12)
+      fail($sformatf("%s: replay start %0.1f core cycles after the first start, too late to wait", name, replay_cycles));
+  endtask
+
+  // two sweep starts at profile shift 28 and the replay start in one burst
+  task automatic two_starts_with_replay();
+    int rises;
+    realtime burst_time;
+
+    note("collisions: two sweep starts and replay start in one burst");
+    for (int c = 0; c < 2; c++) configure_flat(REC_SINGLE_CA + c, 1'b1, 6'd41 + c, 28);
+    ready_mode = 1;
+    rises = valid_rise_time.size();
+    bus_acquire();
+    for (int c = 0; c < 2; c++) set_beat(c, bias_reg(c, OFS_SWEEP_CMD), 1'b1, SWEEP_START);
+    set_beat(2, REG_COMMAND, 1'b1, CMD_REPLAY_START);
+    burst_time = $realtime;
+    bus_execute(3);
+    bus_release();
+    expect_okay_beats(3, "two sweep starts and replay start");
+    check_burst_pace("two sweep starts", 2);
+    for (int c = 0; c < 2; c++) mark_sweep_started(c, 0);
+    mark_replay_started();
+    poll_sweeps(4'h3, pass_us(1));
+    wait_replay_idle();
+    check_handoffs(10.0);
+    two_start_latency = first_word_latency(rises, burst_time);
+    if (two_start_latency < 0.0) fail("two sweep starts: no handoff_valid");
+  endtask
+
   // Four sweeps and the replay start in one burst. At the longest profile
   // shift the shared interpolator still serves the later channels when the
   // replay start reaches the core, so the first pass must wait for every
   // bias 0 load.
+  //
+  // The ports show neither the loads nor the pass start, so the wait is
+  // taken from the first handoff_valid against the burst with two starts
+  // above. The interpolator serves the starts in turn, s + 11 core cycles
+  // each, and the pass starts after the last of them, so four starts put
+  // the first pass 2 x 39 core cycles later than two. The crossings into
+  // the core and to clk_trk move either time by up to a cycle or so, hence
+  // 3 cycles either way.
   task automatic detections_with_commands();
     logic [31:0] status;
+    int rises;
+    realtime burst_time;
+    realtime latency;
+    realtime extra_cycles;
 
     note("collisions: sweep starts and replay start in one burst");
-    for (int c = 0; c < 4; c++) configure_flat(REC_SINGLE_CA + c, 1'b1, 6'd1 + c, 24);
+    for (int c = 0; c < 4; c++) configure_flat(REC_SINGLE_CA + c, 1'b1, 6'd1 + c, 28);
+    rises = valid_rise_time.size();
     bus_acquire();
     for (int c = 0; c < 4; c++) set_beat(c, bias_reg(c, OFS_SWEEP_CMD), 1'b1, SWEEP_START);
     set_beat(4, REG_COMMAND, 1'b1, CMD_REPLAY_START);
+    burst_time = $realtime;
     bus_execute(5);
     bus_release();
     expect_okay_beats(5, "sweep starts and replay start");
+    check_burst_pace("four sweep starts", 4);
     for (int c = 0; c < 4; c++) mark_sweep_started(c, 0);
     mark_replay_started();
     reg_expect(REG_STATUS, ST_VALID | ST_REPLAYING, "STATUS after the burst");
@@ -95,6 +157,19 @@
     wait_replay_idle();
     reg_read(REG_STATUS, status);
     expect_equal("STATUS after the stopped replay", status, ST_VALID | ST_REFUSED);
+
+    // four model words in turn against two
+    latency = first_word_latency(rises, burst_time);
+    if (latency < 0.0 || two_start_latency < 0.0) begin
+      fail("four sweep starts: no handoff_valid to time");
+    end else begin
+      extra_cycles = (latency - two_start_latency) / core_period;
+      note($sformatf("collisions: first pass %0.1f core cycles later with four starts than with two, %0d expected",
+                     extra_cycles, 2 * MODEL_CYCLES_28));
+      if (extra_cycles < 2 * MODEL_CYCLES_28 - 3 || extra_cycles > 2 * MODEL_CYCLES_28 + 3)
+        fail($sformatf("four sweep starts at profile shift 28: first pass %0.1f core cycles later than with two, %0d expected",
+                       extra_cycles, 2 * MODEL_CYCLES_28));
+    end
   endtask
 
   // A second detection of a channel whose word waits replaces that word,
@@ -325,8 +400,8 @@
   endtask
 
   // A grid read that meets the bias 0 load of a sweep start ends with ERROR
-  // or returns the entry as it was. Each step of the profile shift moves the
-  // load one core cycle later.
+  // or returns the entry as it was. Each step of the profile shift up to 28
+  // moves the load one core cycle later, and 29 to 31 act as 28.
   task automatic grid_read_while_arming();
     int c;
     logic [31:0] address;
@@ -341,7 +416,7 @@
     reg_read(address, idle_value);
     errors_seen = 0;
     okays_seen = 0;
-    for (int shift = 0; shift <= 24; shift++) begin
+    for (int shift = 0; shift <= 31; shift++) begin
       reg_write(bias_reg(c, OFS_PROFILE_SHIFT), shift);
       bus_acquire();
       set_beat(0, bias_reg(c, OFS_SWEEP_CMD), 1'b1, SWEEP_START);
@@ -367,6 +442,7 @@
   task automatic run_collisions();
     prepare_search(0);
     flatten_profile();
+    two_starts_with_replay();
     ready_mode = 0;
     detections_with_commands();
     replace_waiting_word();
diff -ruN a/tb/wareham_acq_tb.sv b/tb/wareham_acq_tb.sv
--- a/tb/wareham_acq_tb.sv
+++ b/tb/wareham_acq_tb.sv
@@ -61,6 +61,9 @@
   localparam int RAW_PERIOD = 65536;
   localparam int D20_SAMPLES = 3072;
   localparam int NO_GRID = -1;
+  localparam int SPAN_PROFILE_WORDS = 128;
+  localparam int SPAN_WORDS = 8;
+  localparam int SPAN_CASE_MAX = 64;
 
   // sweep records written by tests/gen_cases.py
   localparam int REC_REVIEW_CA = 0;
@@ -273,6 +276,7 @@
     checks_on = 1'b1;
     case (test_name)
       "registers": watchdog_us = 1000.0;
+      "profile_span": watchdog_us = 1000.0;
       "capture": watchdog_us = 4000.0;
       "workload": watchdog_us = 5000.0;
       "noise": watchdog_us = 5500.0;
@@ -298,26 +302,33 @@
   logic [63:0] profile [64];
   logic [31:0] records [RECORD_MAX * RECORD_WORDS];
   logic [31:0] grids [GRID_MAX * 1024];
+  logic [31:0] span_words [SPAN_PROFILE_WORDS + 1 + SPAN_CASE_MAX * SPAN_WORDS];
+
+  // The case folder can be moved with +cases=DIR, for example to the cases
+  // of a patched copy while the bench runs from the project root.
+  string cases_dir = "tests/cases";
 
   task automatic load_cases();
-    $readmemh("tests/cases/raw_fe.hex", raw_words);
-    $readmemh("tests/cases/decimated_d2.hex", decimated_d2);
-    $readmemh("tests/cases/decimated_d8.hex", decimated_d8);
-    $readmemh("tests/cases/decimated_d20.hex", decimated_d20);
-    $readmemh("tests/cases/snapshot_signal.hex", snapshot_signal);
-    $readmemh("tests/cases/snapshot_noise.hex", snapshot_noise);
-    $readmemh("tests/cases/profile.hex", profile);
-    $readmemh("tests/cases/sweeps.hex", records);
-    $readmemh("tests/cases/grids.hex", grids);
+    if ($value$plusargs("cases=%s", cases_dir)) note($sformatf("case files from %s", cases_dir));
+    $readmemh({cases_dir, "/raw_fe.hex"}, raw_words);
+    $readmemh({cases_dir, "/decimated_d2.hex"}, decimated_d2);
+    $readmemh({cases_dir, "/decimated_d8.hex"}, decimated_d8);
+    $readmemh({cases_dir, "/decimated_d20.hex"}, decimated_d20);
+    $readmemh({cases_dir, "/snapshot_signal.hex"}, snapshot_signal);
+    $readmemh({cases_dir, "/snapshot_noise.hex"}, snapshot_noise);
+    $readmemh({cases_dir, "/profile.hex"}, profile);
+    $readmemh({cases_dir, "/sweeps.hex"}, records);
+    $readmemh({cases_dir, "/grids.hex"}, grids);
+    $readmemh({cases_dir, "/profile_span.hex"}, span_words);
 
     // check that every record is where the bench expects it
     for (int r = 0; r < REC_COUNT; r++) begin
       if (records[r * RECORD_WORDS] !== {8'hA5, 8'h00, r[7:0], records[r * RECORD_WORDS + 1][7:0]})
-        fail($sformatf("tests/cases/sweeps.hex: record %0d is missing or out of order", r));
+        fail($sformatf("%s/sweeps.hex: record %0d is missing or out of order", cases_dir, r));
     end
     if ($isunknown(raw_words[RAW_PERIOD / 16 - 1]) || $isunknown(decimated_d20[20 * D20_SAMPLES / 16 - 1])
-        || $isunknown(snapshot_noise[2047]) || $isunknown(profile[63]))
-      fail("tests/cases: a case file is short");
+        || $isunknown(snapshot_noise[2047]) || $isunknown(profile[63]) || $isunknown(span_words[SPAN_PROFILE_WORDS]))
+      fail($sformatf("%s: a case file is short", cases_dir));
   endtask
 
   function automatic logic [31:0] rec(int record, int word);
@@ -566,6 +577,7 @@
   logic [31:0] beat_rdata [BEAT_MAX];
   bit beat_error [BEAT_MAX];
   bit beat_lost [BEAT_MAX];
+  realtime beat_time [BEAT_MAX];
   bit bus_owned = 1'b0;
   int bus_timeout = 20000;
 
@@ -665,6 +677,7 @@
       beat_rdata[current] = data_now;
       beat_error[current] = resp_now;
       beat_lost[current] = 1'b0;
+      beat_time[current] = $realtime;
       current++;
       if (current >= count || resp_now) begin
         if (next > current) bus_idle();
@@ -1636,6 +1649,10 @@
       ahb_access(PROFILE_WINDOW + 8 * (16 * c + r % 16) + 4, 1'b0, 32'h0, 3'd2, data, error);
       if (error) fail("profile read after a sweep start: ERROR");
       expect_equal("profile read after a sweep start", data, profile[16 * c + r % 16][63:32]);
+
+      // The multiply runs on after the profile read, 28 core cycles at the
+      // widest shift, so give it time before MODEL_FREQ is read.
+      ahb_idle(20);
       reg_expect(bias_reg(c, OFS_MODEL_FREQ), rec(r, 17), $sformatf("record %0d MODEL_FREQ", r));
       reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h1, "SWEEP_STATUS while armed");
 
@@ -1666,6 +1683,74 @@
     expect_core_idle_registers("after both soft resets");
   endtask
 
+  // Model words over the widened profile shift. EPOCH stays 0 without a
+  // capture, so PROFILE_START alone sets delta.
+  function automatic logic [31:0] span_case(int index, int word);
+    return span_words[SPAN_PROFILE_WORDS + 1 + SPAN_WORDS * index + word];
+  endfunction
+
+  task automatic run_profile_span();
+    int count;
+    int index;
+    int shifts_seen;
+    logic [31:0] model;
+    logic [31:0] detail;
+
+    note("profile span: profile with full-range slopes");
+    reg_expect(REG_EPOCH, 32'h0, "EPOCH before any capture");
+    for (int k = 0; k < SPAN_PROFILE_WORDS; k++) bulk[k] = span_words[k];
+    bulk_transfer(PROFILE_WINDOW, SPAN_PROFILE_WORDS, 1'b1);
+    count = span_words[SPAN_PROFILE_WORDS];
+    if (count == 0 || count % 4 != 0 || count > SPAN_CASE_MAX)
+      fail($sformatf("%s/profile_span.hex: %0d cases, a multiple of 4 expected", cases_dir, count));
+
+    shifts_seen = 0;
+    for (int group = 0; group < count / 4; group++) begin
+
+      // case 4 g + c runs on channel c
+      for (int c = 0; c < 4; c++) begin
+        index = 4 * group + c;
+        if (span_case(index, 0) !== {8'hC5, 8'h00, index[7:0], c[7:0]})
+          fail($sformatf("%s/profile_span.hex: case %0d is missing or out of order", cases_dir, index));
+        reg_write(bias_reg(c, OFS_BASE_FREQ), span_case(index, 4));
+        reg_write(bias_reg(c, OFS_PROFILE_START), span_case(index, 3));
+        reg_write(bias_reg(c, OFS_PROFILE_SHIFT), span_case(index, 2));
+        reg_expect(bias_reg(c, OFS_PROFILE_SHIFT), span_case(index, 2), "PROFILE_SHIFT as written");
+        shifts_seen |= 1 << span_case(index, 2);
+      end
+
+      // Start all four in one burst. The interpolator serves them in turn
+      // in at most 4 x 39 core cycles, well inside the 100 hclk cycles.
+      bus_acquire();
+      for (int c = 0; c < 4; c++) set_beat(c, bias_reg(c, OFS_SWEEP_CMD), 1'b1, SWEEP_START);
+      bus_execute(4);
+      bus_release();
+      expect_okay_beats(4, "profile span sweep starts");
+      ahb_idle(100);
+
+      for (int c = 0; c < 4; c++) begin
+        index = 4 * group + c;
+        detail = span_case(index, 7);
+        reg_read(bias_reg(c, OFS_MODEL_FREQ), model);
+        if (model !== span_case(index, 5))
+          fail($sformatf("case %0d, channel %0d, shift %0d, delta %h (segment %0d, fraction %h): MODEL_FREQ %h, model %h",
+                         index, c, span_case(index, 2), span_case(index, 6), detail[31:28], detail[27:0],
+                         model, span_case(index, 5)));
+      end
+    end
+    if (shifts_seen[31:24] != 8'hFF) fail($sformatf("profile shifts %b of 31 to 24 tested", shifts_seen[31:24]));
+    note($sformatf("profile span: %0d model words match, shifts 24 to 31", count));
+
+    // stop the sweeps and disarm the partitions
+    for (int c = 0; c < 4; c++) begin
+      reg_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_STOP);
+      reg_expect(bias_reg(c, OFS_SWEEP_STATUS), 32'h0, "SWEEP_STATUS after stop");
+      reg_write(cfg_reg(c, 0), 32'h0);
+    end
+    reg_expect(REG_IRQ_STATUS, 32'hF0, "IRQ_STATUS after stopped sweeps");
+    clear_irq(32'hF0);
+  endtask
+
   // captures, commands, the epoch, and the reset pins
   task automatic run_capture();
     logic [31:0] status;
@@ -1939,8 +2024,18 @@
     configure_channel(REC_WORKLOAD_L5, 1'b0, rec(REC_WORKLOAD_L5, 14));
     configure_channel(REC_WORKLOAD_E5A, 1'b0, rec(REC_WORKLOAD_E5A, 14));
     configure_channel(REC_WORKLOAD_L2C, 1'b0, rec(REC_WORKLOAD_L2C, 14));
-    for (int c = 0; c < 4; c++) start_sweep(c, 0);
-    replay_start();
+
+    // The four sweeps run at profile shift 28 and start in one burst with
+    // the replay, so the first pass waits for four model words in turn.
+    // The period check below shows that no later pass waits.
+    bus_acquire();
+    for (int c = 0; c < 4; c++) set_beat(c, bias_reg(c, OFS_SWEEP_CMD), 1'b1, SWEEP_START);
+    set_beat(4, REG_COMMAND, 1'b1, CMD_REPLAY_START);
+    bus_execute(5);
+    bus_release();
+    expect_okay_beats(5, "workload sweep starts and replay start");
+    for (int c = 0; c < 4; c++) mark_sweep_started(c, 0);
+    mark_replay_started();
 
     // commands and snapshot accesses refused while the replay runs
     expect_error(SNAPSHOT_WINDOW, 1'b0, 3'd2, "snapshot read during a replay");
@@ -2884,6 +2979,14 @@
 
   initial begin
     wait (run_go);
+    if (test_name == "profile_span") begin
+      run_profile_span();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go);
     if (test_name == "capture") begin
       run_capture();
       run_done = 1'b1;
@@ -2938,7 +3041,9 @@
     end
   end
 
-`include "tb/wareham_acq_cases.svh"
+// The include path finds this file beside the bench, also in a patched
+// copy that runs from the project root.
+`include "wareham_acq_cases.svh"
 
   initial begin
     random_state = 32'h1234_5678;
@@ -2953,7 +3058,7 @@
     note($sformatf("run %s, NUM_DELAYS %0d, hypothesis period %0d cycles", test_name, NUM_DELAYS, PASS_PERIOD));
     power_up();
     if (!(test_name inside {"registers", "capture", "workload", "clock_switch", "noise", "resets", "collisions",
-                            "reset_release", "test_mode"}))
+                            "reset_release", "test_mode", "profile_span"}))
       fail($sformatf("unknown run %s", test_name));
     run_go = 1'b1;
     wait (run_done);
diff -ruN a/tests/cases/profile_span.hex b/tests/cases/profile_span.hex
--- a/tests/cases/profile_span.hex
+++ b/tests/cases/profile_span.hex
@@ -0,0 +1,547 @@
+// generated by tests/gen_cases.py from model/acq_model.py
+// profile window words, case count, then 52 cases of 8 words (EPOCH 0)
+2240cc4e
+20e9fa10
+cc0d7a67
+7fd0ac8a
+970c647c
+99fbcbde
+b650ebd3
+075829b0
+7c49f18d
+25de7bdf
+66c83754
+ed9f3cd3
+8c398a35
+12071537
+8af14376
+2138dd94
+c122d059
+f2c5a74c
+fabcf3b1
+9f33c35c
+de4b2490
+5e765556
+254f393b
+82ea74db
+71988ad5
+a9b01363
+fe9a2f13
+467aa377
+db1059ff
+2351e028
+5905ec7e
+7fffffff
+3f6464d7
+ab9cc051
+7580a7c2
+832b7cbf
+f0f7b702
+d115a399
+d6d3de9e
+8c903262
+fb75e337
+fb1d2800
+229735df
+345abb68
+4ef11a2a
+8dc145e7
+d2e8a31b
+7bced400
+fbd805db
+5a70388c
+eda67f42
+9772ca32
+b884ef0a
+3c3cb396
+978e63f5
+cd5d27b3
+e2fe3f88
+de099257
+f7a31851
+20f664d0
+c75a4a51
+77921c13
+af89b73d
+80000000
+03bb0743
+80000000
+f90106d9
+e55c9b2e
+4dad7a8e
+6e111e13
+3dacf591
+25cf18d7
+db856c6d
+ac6179b6
+139f6a96
+33c46dfa
+90502131
+e6c42fea
+fef7c141
+37970737
+9c89fc5f
+0877952c
+2caffc05
+3365981c
+71277a71
+5882eec2
+ba1c5d99
+780a5d8a
+56c999ee
+e7f86b87
+a0172773
+b286419d
+bef433e2
+56ddb804
+e42cf02c
+045210ae
+4e8a8cb1
+7fffffff
+0106e31a
+ff166bea
+16fe88c2
+75aff24b
+d1d47083
+b0e7fdf0
+db4b1271
+0dfeb9df
+7f48c077
+08b784e2
+3104e055
+d88c4107
+12bbd7b1
+967f6e4d
+0528b45e
+4f079a0b
+eec9c643
+513f9869
+4f1ebde5
+16d840b1
+c6528a29
+2c341331
+7fb90559
+064b466f
+05a57a40
+d6d0e2d5
+02015b0e
+775fa576
+6d5e6738
+20905ecc
+00000034
+c5000000
+00000000
+00000018
+00000000
+2b67f4cb
+4da8c119
+00000000
+00000000
+c5000101
+00000001
+00000018
+ff000001
+13c357fa
+fec47d76
+00ffffff
+00ffffff
+c5000202
+00000002
+00000018
+f1000000
+cc888a13
+b0b57a3f
+0f000000
+f0000000
+c5000303
+00000003
+00000018
+f0000001
+f24b94d5
+803a5ab8
+0fffffff
+f0ffffff
+c5000400
+00000000
+00000018
+f1aa2cb5
+9a952cbe
+817cdcff
+0e55d34b
+e055d34b
+c5000501
+00000001
+00000018
+f0000000
+9d2173c7
+ccab2b84
+10000000
+f0ffffff
+c5000602
+00000002
+00000018
+00000001
+c9ee347c
+b26d3551
+ffffffff
+f0ffffff
+c5000703
+00000003
+00000019
+00000000
+00ac68b8
+4f36f569
+00000000
+00000000
+c5000800
+00000000
+00000019
+fe000001
+d61fc1a8
+194a87f5
+01ffffff
+01ffffff
+c5000901
+00000001
+00000019
+e2000000
+e91071df
+989a291c
+1e000000
+f0000000
+c5000a02
+00000002
+00000019
+e0000001
+21e80412
+0a6704e9
+1fffffff
+f1ffffff
+c5000b03
+00000003
+00000019
+e4539403
+fc1c149f
+df4b7cca
+1bac6bfd
+d1ac6bfd
+c5000c00
+00000000
+00000019
+e0000000
+d97cbc79
+b282a8b6
+20000000
+f1ffffff
+c5000d01
+00000001
+00000019
+00000001
+494abbf7
+78d47374
+ffffffff
+f1ffffff
+c5000e02
+00000002
+0000001a
+00000000
+7aa2fd15
+7e5e0458
+00000000
+00000000
+c5000f03
+00000003
+0000001a
+fc000001
+d04c1869
+9ed6a4f9
+03ffffff
+03ffffff
+c5001000
+00000000
+0000001a
+c4000000
+e69c4904
+3fa23582
+3c000000
+f0000000
+c5001101
+00000001
+0000001a
+c0000001
+1518afdf
+44a2673c
+3fffffff
+f3ffffff
+c5001202
+00000002
+0000001a
+cb894b01
+a853c46f
+3f6fb2c0
+3476b4ff
+d076b4ff
+c5001303
+00000003
+0000001a
+c0000000
+70331f05
+fe21e500
+40000000
+f3ffffff
+c5001400
+00000000
+0000001a
+00000001
+583e305d
+31441cba
+ffffffff
+f3ffffff
+c5001501
+00000001
+0000001b
+00000000
+d15508da
+10b96db1
+00000000
+00000000
+c5001602
+00000002
+0000001b
+f8000001
+b00adba9
+33c5e2fc
+07ffffff
+07ffffff
+c5001703
+00000003
+0000001b
+88000000
+68a2bf68
+d60126a0
+78000000
+f0000000
+c5001800
+00000000
+0000001b
+80000001
+e1b35deb
+bab94a58
+7fffffff
+f7ffffff
+c5001901
+00000001
+0000001b
+9285727c
+848b3eab
+92c14a95
+6d7a8d84
+d57a8d84
+c5001a02
+00000002
+0000001b
+80000000
+da623402
+c2e134db
+80000000
+f7ffffff
+c5001b03
+00000003
+0000001b
+00000001
+1df65367
+abe51966
+ffffffff
+f7ffffff
+c5001c00
+00000000
+0000001c
+00000000
+e8f7677e
+0b3833cc
+00000000
+00000000
+c5001d01
+00000001
+0000001c
+f0000001
+d062bb32
+bb63e05f
+0fffffff
+0fffffff
+c5001e02
+00000002
+0000001c
+10000000
+884c89aa
+6c7979d6
+f0000000
+f0000000
+c5001f03
+00000003
+0000001c
+00000001
+7f743d0c
+0d63030d
+ffffffff
+ffffffff
+c5002000
+00000000
+0000001c
+ee343347
+50c26c98
+2b28fcbf
+11cbccb9
+11cbccb9
+c5002101
+00000001
+0000001c
+027063c0
+3f8f39ae
+829c0eeb
+fd8f9c40
+fd8f9c40
+c5002202
+00000002
+0000001d
+00000000
+4799633a
+4b546a7d
+00000000
+00000000
+c5002303
+00000003
+0000001d
+f0000001
+c6d4e767
+955f740f
+0fffffff
+0fffffff
+c5002400
+00000000
+0000001d
+10000000
+631fa88a
+bc259508
+f0000000
+f0000000
+c5002501
+00000001
+0000001d
+00000001
+faaeb485
+2a386bca
+ffffffff
+ffffffff
+c5002602
+00000002
+0000001d
+3060c542
+616af866
+a0be5396
+cf9f3abe
+cf9f3abe
+c5002703
+00000003
+0000001d
+027063c0
+89d0dcb8
+12c8d946
+fd8f9c40
+fd8f9c40
+c5002800
+00000000
+0000001e
+00000000
+6537f2ce
+8778bf1c
+00000000
+00000000
+c5002901
+00000001
+0000001e
+f0000001
+bcb5e082
+a7b705af
+0fffffff
+0fffffff
+c5002a02
+00000002
+0000001e
+10000000
+5bafb28e
+3fdca2ba
+f0000000
+f0000000
+c5002b03
+00000003
+0000001e
+00000001
+fe259083
+8c145684
+ffffffff
+ffffffff
+c5002c00
+00000000
+0000001e
+0edb7fe6
+a472b460
+069ca1ad
+f124801a
+f124801a
+c5002d01
+00000001
+0000001e
+027063c0
+07b66f83
+4ac344c0
+fd8f9c40
+fd8f9c40
+c5002e02
+00000002
+0000001f
+00000000
+f33c58ae
+f6f75ff1
+00000000
+00000000
+c5002f03
+00000003
+0000001f
+f0000001
+99569973
+67e1261b
+0fffffff
+0fffffff
+c5003000
+00000000
+0000001f
+10000000
+b0aa655b
+09b051d9
+f0000000
+f0000000
+c5003101
+00000001
+0000001f
+00000001
+f7a0a9cf
+272a6114
+ffffffff
+ffffffff
+c5003202
+00000002
+0000001f
+bd11d9ed
+481fcc63
+1454cafd
+42ee2613
+42ee2613
+c5003303
+00000003
+0000001f
+027063c0
+1e09c50b
+a701c199
+fd8f9c40
+fd8f9c40
diff -ruN a/tests/cases/sweeps.hex b/tests/cases/sweeps.hex
--- a/tests/cases/sweeps.hex
+++ b/tests/cases/sweeps.hex
@@ -74,7 +74,7 @@
 00001305
 00001fff
 00000202
-fcd53690
+f90762b6
 00e00000
 00000002
 ffffffff
@@ -528,7 +528,7 @@
 000077a7
 00000005
 00000000
-00000000
+0000001c
 02e0f000
 00000002
 00000102
@@ -586,13 +586,13 @@
 00001305
 00001fff
 00000202
-f81c133f
+f9d8785f
 00e00000
 00000004
 000074bf
 00000003
-00011170
-0000000e
+f0011170
+0000001c
 fbce63c0
 00000004
 00000302
@@ -650,13 +650,13 @@
 00002e63
 00003fff
 00001b8c
-0247ddfe
+0241f5ef
 00e00000
 00000004
 ffffffff
 00000007
-00001388
-00000008
+fd8f9c40
+0000001c
 025d7840
 00000004
 00000304
@@ -714,13 +714,13 @@
 00000000
 050f811e
 00000000
-0381b324
+fd992584
 00e00000
 00000004
 ffffffff
 00000002
-00000000
-00000003
+70001388
+0000001c
 ff85ee00
 00000004
 00000304
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -12,6 +12,8 @@
 
 import acq_model as model  # noqa: E402
 
+# Every file in tests/cases is written here from the model. Rerun this
+# script after a model change instead of editing a case file.
 CASES = os.path.join(ROOT, "tests", "cases")
 HEADER = "// generated by tests/gen_cases.py from model/acq_model.py\n"
 
@@ -132,6 +134,73 @@
     return profile
 
 
+# Profile span cases
+
+SPAN_MARK = 0xC5
+SPAN_WORDS = 8
+SPAN_SHIFTS = range(24, 32)
+# one second of clk_fe in func_hi
+FE_SECOND = 40920000
+
+
+def span_profile():
+    """Profile with full-range slopes, and the extreme slopes at the ends."""
+    rng = np.random.default_rng(11)
+    profile = []
+    for entry in range(64):
+        value = int(rng.integers(0, 1 << 32))
+        slope = int(rng.integers(0, 1 << 32))
+        profile.append((slope << 32) | value)
+    extremes = {15: 0x7FFFFFFF, 16 + 15: 0x80000000, 32: 0x80000000, 48: 0x7FFFFFFF}
+    for entry, slope in extremes.items():
+        profile[entry] = (slope << 32) | (profile[entry] & model.MASK32)
+    return profile
+
+
+def span_deltas(s, rng):
+    """Epoch offsets from PROFILE_START at the ends of segments 0 and 15,
+    inside the span, past it, and 1 s before PROFILE_START."""
+    deltas = [0, (1 << s) - 1, 15 << s, ((16 << s) - 1) & model.MASK32,
+              int(rng.integers(0, 16 << s))]
+    if s < 28:
+        deltas += [16 << s, model.MASK32]
+    else:
+        deltas.append((1 << 32) - FE_SECOND)
+    return deltas
+
+
+def profile_span_file():
+    rng = np.random.default_rng(13)
+    profile = span_profile()
+    words = []
+    for entry in profile:
+        words += [entry & model.MASK32, entry >> 32]
+
+    # case k runs on channel k mod 4, so four cases start together
+    cases = []
+    for shift in SPAN_SHIFTS:
+        s = min(shift, 28)
+        for delta in span_deltas(s, rng):
+            cases.append((shift, delta))
+    while len(cases) % 4:
+        cases.append((28, int(rng.integers(0, 1 << 32))))
+    words.append(len(cases))
+    for index, (shift, delta) in enumerate(cases):
+        channel = index % 4
+        base = int(rng.integers(0, 1 << 32))
+        regs = {"base_freq": base, "profile_start": (-delta) & model.MASK32, "profile_shift": shift}
+        fm = model.model_freq(regs, profile, channel, 0)
+        s = min(shift, 28)
+        segment = delta >> s
+        fraction = delta - (segment << s)
+        if segment > 15:
+            segment, fraction = 15, (1 << s) - 1
+        words += [(SPAN_MARK << 24) | (index << 8) | channel, channel, shift, regs["profile_start"],
+                  base, fm, delta, (segment << 28) | fraction]
+    write_hex("profile_span.hex", words, 8,
+              "profile window words, case count, then %d cases of %d words (EPOCH 0)" % (len(cases), SPAN_WORDS))
+
+
 # Sweep records
 
 class Cases:
@@ -286,11 +355,12 @@
     cases.add("noise_count0", 3, 1, config((model.CODE_L2C, 1)), 4000000, 1, NEVER,
               0x80000000, 24, written_count=0)
 
-    # workload: detections at passes 1 and 3, with the others busy throughout
-    cases.add("workload_ca", 0, 0, a, fa - STEP, 4, first_above(1), 0, 0)
-    cases.add("workload_l5", 1, 0, b, fb - 2 * STEP, 4, first_above(3), 70000, 14)
-    cases.add("workload_e5a", 2, 0, c, fc + STEP, 4, NEVER, 5000, 8, grid=True)
-    cases.add("workload_l2c", 3, 0, d, fd, 4, NEVER, 0, 3)
+    # workload: detections at passes 1 and 3, with the others busy
+    # throughout, all at the widest profile shift
+    cases.add("workload_ca", 0, 0, a, fa - STEP, 4, first_above(1), 0, 28)
+    cases.add("workload_l5", 1, 0, b, fb - 2 * STEP, 4, first_above(3), (15 << 28) | 70000, 28)
+    cases.add("workload_e5a", 2, 0, c, fc + STEP, 4, NEVER, (1 << 32) - FE_SECOND, 28, grid=True)
+    cases.add("workload_l2c", 3, 0, d, fd, 4, NEVER, (7 << 28) + 5000, 28)
     cases.add("workload_again", 0, 0, g, fg - STEP, 2, NEVER, 900, 2)
 
     # on the noise snapshot: channels reconfigured, restarted and stopped
@@ -310,6 +380,7 @@
     cases.add("single_e5a", 2, 0, c, fc, 1, first_above(0), 64, 5)
     cases.add("single_l2c", 3, 0, d, fd, 1, NEVER, 64, 5)
     cases.write()
+    profile_span_file()
 
 
 if __name__ == "__main__":
diff -ruN a/tests/top/top_smoke_tb.sv b/tests/top/top_smoke_tb.sv
--- a/tests/top/top_smoke_tb.sv
+++ b/tests/top/top_smoke_tb.sv
@@ -304,8 +304,8 @@
     longint segment;
     longint fraction;
     longint product;
-    if (shift > 24) begin
-      shift = 24;
+    if (shift > 28) begin
+      shift = 28;
     end
     delta = epoch_value - start;
     segment = longint'(delta) >> shift;
