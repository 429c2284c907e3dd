--- a/design.json
+++ b/design.json
@@ -93,7 +93,7 @@
       "tb"
     ],
     "data": [
-      "tests/cases"
+      "tests/cases/wide"
     ],
     "seconds": 40,
     "plusargs": [
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -1,5 +1,7 @@
 # Acquisition reference model
 
+import re
+
 import numpy as np
 
 SNAPSHOT_SAMPLES = 32768
@@ -15,6 +17,48 @@
 DECIMATION = {0: 2, 1: 8, 2: 20, 3: 2}
 
 
+# Delay count
+
+# The handoff word and BEST_INFO carry the delay in 5 bits.
+MAX_DELAYS = 32
+
+# delay count of the RTL package, set by load_package
+NUM_DELAYS = None
+PACKAGE = None
+
+
+def package_constant(path, name):
+    """Integer localparam of a SystemVerilog package file."""
+    with open(path) as handle:
+        text = handle.read()
+    match = re.search(r"localparam\s+int\s+%s\s*=\s*([0-9_]+)\s*;" % name, text)
+    if not match:
+        raise ValueError("%s has no integer localparam %s" % (path, name))
+    return int(match.group(1).replace("_", ""))
+
+
+def load_package(path):
+    """Take NUM_DELAYS from the package file; returns it."""
+    global NUM_DELAYS, PACKAGE
+    value = package_constant(path, "NUM_DELAYS")
+    if not 1 <= value <= MAX_DELAYS:
+        raise ValueError("%s: NUM_DELAYS %d is outside 1 to %d" % (path, value, MAX_DELAYS))
+    NUM_DELAYS = value
+    PACKAGE = path
+    return value
+
+
+def delay_count(num_delays=None):
+    """A given delay count, else the loaded package's."""
+    if num_delays is None:
+        if NUM_DELAYS is None:
+            raise ValueError("no delay count: load the RTL package with load_package first")
+        num_delays = NUM_DELAYS
+    if not 1 <= num_delays <= MAX_DELAYS:
+        raise ValueError("%d delays is outside 1 to %d" % (num_delays, MAX_DELAYS))
+    return num_delays
+
+
 # Samples
 
 def component_value(code):
@@ -350,8 +394,9 @@
     return i * cos + q * sin, q * cos - i * sin
 
 
-def correlate(wi, wq, symbols, num_delays=32):
+def correlate(wi, wq, symbols, num_delays=None):
     """Correlator sums SI, SQ with shape (num_delays, 128)."""
+    num_delays = delay_count(num_delays)
     symbols = np.asarray(symbols, dtype=np.int64)
     n = len(symbols)
     si = np.zeros((num_delays, n // SEGMENT_SAMPLES), dtype=np.int64)
@@ -453,8 +498,9 @@
 
 # Grid and peak
 
-def write_order(num_delays=32):
+def write_order(num_delays=None):
     """(delay, bin) pairs in grid write order."""
+    num_delays = delay_count(num_delays)
     order = []
     for d in range(num_delays):
         for m in range(16):
@@ -485,8 +531,9 @@
     return words
 
 
-def channel_grid(samples, F, code_cfg, num_delays=32):
+def channel_grid(samples, F, code_cfg, num_delays=None):
     """Grid (num_delays x 32) of one pass."""
+    num_delays = delay_count(num_delays)
     wi, wq = wipe_off(samples, F)
     symbols = config_symbols(code_cfg, len(wi))
     si, sq = correlate(wi, wq, symbols, num_delays)
@@ -496,7 +543,7 @@
     return magnitude(xr, xi).sum(axis=1)
 
 
-def channel_pass(samples, F, code_cfg, num_delays=32):
+def channel_pass(samples, F, code_cfg, num_delays=None):
     """One pass: returns (grid, peak_value, peak_delay, peak_bin)."""
     if len(samples) != SNAPSHOT_SAMPLES:
         raise ValueError("a pass takes %d samples" % SNAPSHOT_SAMPLES)
@@ -559,7 +606,7 @@
     return ((index & 0x3F) << 16) | ((delay & 0x1F) << 8) | (doppler_bin & 0x1F)
 
 
-def sweep(samples, code_cfg, bias_regs, profile, epoch, channel=0, num_delays=32, keep_grids=False):
+def sweep(samples, code_cfg, bias_regs, profile, epoch, channel=0, num_delays=None, keep_grids=False):
     """Bias sweep of one channel; returns (passes, outcome).
 
     bias_regs holds base_freq, bias_step, bias_count, threshold, prn,
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -1,13 +1,16 @@
 #!/usr/bin/env python3
 # Reference model self-checks
 
+import argparse
 import math
 import os
 import sys
+import tempfile
 import time
 import traceback
 
-sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+HERE = os.path.dirname(os.path.abspath(__file__))
+sys.path.insert(0, HERE)
 
 CHECKS = []
 
@@ -157,6 +160,42 @@
     expect(words[0] == (1016 << 32) | 1000, "word 0")
     expect(words[16 + 5] == (1053 << 32) | 1037, "word 21")
 
+    # the last delay fills the last word of the grid SRAM
+    n = m.NUM_DELAYS
+    grid = np.arange(32 * n, dtype=np.int64).reshape(n, 32)
+    words = m.grid_words(grid)
+    expect(len(words) == 16 * n, "%d words at %d delays" % (len(words), n))
+    expect(words[-1] == ((32 * n - 1) << 32) | (32 * n - 17), "word %d" % (16 * n - 1))
+    expect(m.write_order()[-1] == (n - 1, 31) and len(m.write_order()) == 32 * n, "last entry in write order")
+
+
+# Delay count
+
+@check
+def package_delays():
+    count = m.NUM_DELAYS
+    expect(m.delay_count() == count == m.package_constant(m.PACKAGE, "NUM_DELAYS"),
+           "delay count of %s" % m.PACKAGE)
+    expect(m.delay_count(20) == 20, "given count")
+
+    # refuse a count that the 5-bit delay field cannot hold, and a package without one
+    with tempfile.TemporaryDirectory() as folder:
+        for name, body in (("wide", "localparam int NUM_DELAYS = 33;"), ("none", "localparam int DELAYS = 20;")):
+            path = os.path.join(folder, name + ".sv")
+            with open(path, "w") as handle:
+                handle.write("package acq_pkg;\n  %s\nendpackage\n" % body)
+            try:
+                m.load_package(path)
+            except ValueError:
+                continue
+            raise AssertionError("%s package accepted" % name)
+    expect(m.NUM_DELAYS == count, "count kept after a refused package")
+
+    # the last delay and bin fill their fields
+    last = m.MAX_DELAYS - 1
+    expect(m.handoff_word(63, 3, last, 31, 63, 0xFFFFFFFF) == 0xFFFFFF00FFFFFFFF, "handoff word, every field full")
+    expect(m.best_info(63, last, 31) == 0x3F1F1F, "BEST_INFO, every field full")
+
 
 # Samples
 
@@ -310,8 +349,11 @@
         (m.CODE_L5, 2, 2, 30, 0x00C80000, 3),
         (m.CODE_E5A, 1, 2, 0, 0xFFF40000, 31),
         (m.CODE_L2C, 2, 8, 13, 0x01000000, 0),
+        (m.CODE_CA, 4, 2, m.NUM_DELAYS - 1, 0x00280000, 31),
     ]
     for mode, prn, D, delay, F, doppler_bin in cases:
+        if delay >= m.NUM_DELAYS:
+            continue
         offset = doppler_bin - 32 if doppler_bin >= 16 else doppler_bin
         signal_word = (F + offset * (1 << 19)) & 0xFFFFFFFF
         raw = m.make_raw_samples(m.SNAPSHOT_SAMPLES * D, [(mode, prn, delay, signal_word, 0.3)],
@@ -320,7 +362,7 @@
         start = time.time()
         grid, peak_value, peak_delay, peak_bin = m.channel_pass(samples, F, m.code_config(mode, prn=prn))
         elapsed = time.time() - start
-        expect(grid.shape == (32, 32), "grid shape")
+        expect(grid.shape == (m.NUM_DELAYS, 32), "grid shape")
         expect((peak_delay, peak_bin) == (delay, doppler_bin),
                "mode %d peak at %d, %d" % (mode, peak_delay, peak_bin))
         expect(peak_value > 4 * np.median(grid), "mode %d peak %d against %d" % (mode, peak_value, np.median(grid)))
@@ -335,8 +377,12 @@
     raw = m.make_raw_samples(m.SNAPSHOT_SAMPLES * 2, [(m.CODE_L5, 1, 5, 0x12345678, 0.4)], D=2, seed=9)
     samples = m.decimate(raw, 2)
     F = 0x12345678
-    grid, _, _, _ = m.channel_pass(samples, F, cfg, num_delays=20)
-    expect(grid.shape == (20, 32), "grid shape with 20 delays")
+    grid, _, _, _ = m.channel_pass(samples, F, cfg)
+    expect(grid.shape == (m.NUM_DELAYS, 32), "grid shape")
+
+    # a smaller count gives the same first delays
+    short, _, _, _ = m.channel_pass(samples, F, cfg, num_delays=20)
+    expect(short.shape == (20, 32) and (short == grid[:20]).all(), "grid with 20 delays")
     symbols = m.config_symbols(cfg)
     wiped = []
     for n, nibble in enumerate(samples):
@@ -345,7 +391,7 @@
         q = m.component_value(nibble & 3)
         cos, sin = int(m.CARRIER_COS[p]), int(m.CARRIER_SIN[p])
         wiped.append((i * cos + q * sin, q * cos - i * sin))
-    for d in (0, 5, 19):
+    for d in sorted({0, 5, 19, m.NUM_DELAYS - 1}):
         entries = [0] * 32
         for block in range(4):
             sums = []
@@ -454,16 +500,21 @@
 
 def main():
     global m, np
+    parser = argparse.ArgumentParser(description="Reference model self-checks")
+    parser.add_argument("--package", default=os.path.join(HERE, "..", "rtl", "acq_pkg.sv"),
+                        help="RTL package whose NUM_DELAYS the grids take (default: the one beside the model)")
+    args = parser.parse_args()
     failures = 0
     try:
         import numpy as np
         import acq_model as m
+        m.load_package(args.package)
     except Exception:
         traceback.print_exc()
         print("MODEL FAIL")
         return 1
 
-    print("model checks: %s" % m.__file__)
+    print("model checks: %s, NUM_DELAYS %d from %s" % (m.__file__, m.NUM_DELAYS, os.path.relpath(args.package)))
     for function in CHECKS:
         start = time.time()
         try:
--- a/tb/wareham_acq_cases.svh
+++ b/tb/wareham_acq_cases.svh
@@ -450,6 +450,7 @@
     replace_waiting_word();
     threshold_during_sweep();
     starts_near_boundary();
+    pass_boundaries();
     sweep_commands_idle();
     commands_idle();
     clock_select_bursts();
@@ -911,3 +912,53 @@
       run_done = 1'b1;
     end
   end
+
+// Pass boundaries
+
+  // Each pass after the first starts PERIOD_EXPECTED core cycles after the
+  // one before, on the bias loop's edge 6 after its last grid write. A sweep
+  // start written TAIL_TRIAL_CYCLES core cycles after the replay start write,
+  // plus whole periods, is the last that arms its channel for the next pass,
+  // so the two starts below fix each of the two pass starts to the cycle.
+  // The cycle was found in simulation.
+  localparam int TAIL_TRIAL_CYCLES = PERIOD_EXPECTED - 5;
+  localparam realtime TAIL_TRIAL_PHASE_NS = 0.8;
+
+  function automatic realtime boundary_start_time(int passes, int late);
+    return replay_write_time + ((passes - 1) * PERIOD_EXPECTED + TAIL_TRIAL_CYCLES + late) * 2.0 * sys_half
+           + TAIL_TRIAL_PHASE_NS;
+  endfunction
+
+  task automatic pass_boundaries();
+    note("collisions: sweep starts on the last cycle for pass 1 and one cycle late for pass 2");
+    configure_flat(REC_RECEDING_L5, 1'b0, rec(REC_RECEDING_L5, 14), 0);
+    configure_flat(REC_SINGLE_L5, 1'b1, 6'd51, 0);
+    ready_mode = 1;
+    auto_stop = 1'b0;
+    replay_write_time = sys_phase_time(200.0, REPLAY_PHASE_NS);
+    locked_write(REG_COMMAND, CMD_REPLAY_START, replay_write_time, "replay start");
+    mark_replay_started();
+
+    // channel 0 in time for pass 1, channel 1 a cycle late for pass 2
+    locked_write(bias_reg(0, OFS_SWEEP_CMD), SWEEP_START, boundary_start_time(1, 0), "channel 0 start");
+    mark_sweep_started(0, 1);
+    locked_write(bias_reg(1, OFS_SWEEP_CMD), SWEEP_START, boundary_start_time(2, 1), "channel 1 start");
+
+    // In pass 2, channel 0 has ended its one-pass sweep in pass 1, and the stop ends the replay after pass 2.
+    wait_us(2.0);
+    reg_write(REG_COMMAND, CMD_REPLAY_STOP);
+    replay_stop_sent = 1'b1;
+    reg_expect(bias_reg(0, OFS_SWEEP_STATUS), rec(REC_RECEDING_L5, 19), "channel 0 SWEEP_STATUS in pass 2");
+    wait_replay_idle();
+    reg_expect(bias_reg(1, OFS_SWEEP_STATUS), 32'h1, "channel 1 SWEEP_STATUS after pass 2");
+
+    // the result and grid of channel 0, at a code rate 7 km/s below nominal, then channel 1 stopped and disarmed
+    finish_sweep(0);
+    check_handoffs(10.0);
+    reg_write(bias_reg(1, OFS_SWEEP_CMD), SWEEP_STOP);
+    reg_expect(bias_reg(1, OFS_SWEEP_STATUS), 32'h0, "channel 1 SWEEP_STATUS after the stop");
+    reg_expect_masked(REG_IRQ_STATUS, 32'h20, 32'h20, "channel 1 sweep done after the stop");
+    clear_irq(32'h20);
+    reg_write(cfg_reg(1, 0), rec(REC_SINGLE_L5, 3));
+    auto_stop = 1'b1;
+  endtask
--- a/tb/wareham_acq_tb.sv
+++ b/tb/wareham_acq_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [31:0] OFS_MODEL_FREQ = 32'h2C;
 
   // register fields
-  localparam logic [31:0] ID_VALUE = 32'h5741_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5741_0200;
   localparam logic [31:0] ST_CAPTURING = 32'h01;
   localparam logic [31:0] ST_VALID = 32'h02;
   localparam logic [31:0] ST_REPLAYING = 32'h04;
@@ -64,6 +64,11 @@
   localparam int SPAN_PROFILE_WORDS = 128;
   localparam int SPAN_WORDS = 8;
   localparam int SPAN_CASE_MAX = 64;
+  localparam int REC_DELAYS = 25;
+
+  // release 2.0: 32 delays, and the hypothesis period they give
+  localparam int DELAYS_EXPECTED = 32;
+  localparam int PERIOD_EXPECTED = 33857;
 
   // sweep records written by tests/gen_cases.py
   localparam int REC_REVIEW_CA = 0;
@@ -89,7 +94,9 @@
   localparam int REC_SINGLE_L5 = 20;
   localparam int REC_SINGLE_E5A = 21;
   localparam int REC_SINGLE_L2C = 22;
-  localparam int REC_COUNT = 23;
+  localparam int REC_CORNER_CA = 23;
+  localparam int REC_RECEDING_L5 = 24;
+  localparam int REC_COUNT = 25;
 
   // timing
   localparam realtime RESET_NS = 1000.0;
@@ -336,6 +343,15 @@
       if (records[r * RECORD_WORDS] !== {8'hA5, 8'h00, r[7:0], records[r * RECORD_WORDS + 1][7:0]})
         fail($sformatf("%s/sweeps.hex: record %0d is missing or out of order", cases_dir, r));
     end
+
+    // The grids hold NUM_DELAYS delays, so cases of another count must not be read.
+    for (int r = 0; r < REC_COUNT; r++) begin
+      if (records[r * RECORD_WORDS + REC_DELAYS] !== NUM_DELAYS) begin
+        fail($sformatf("%s/sweeps.hex: record %0d gives %0d delays, the bench is built with NUM_DELAYS %0d",
+                       cases_dir, r, records[r * RECORD_WORDS + REC_DELAYS], NUM_DELAYS));
+        break;
+      end
+    end
     if ($isunknown(raw_words[RAW_PERIOD / 16 - 1]) || $isunknown(decimated_d20[20 * D20_SAMPLES / 16 - 1])
         || $isunknown(snapshot_noise[2047]) || $isunknown(profile[63]) || $isunknown(span_words[SPAN_PROFILE_WORDS]))
       fail($sformatf("%s: a case file is short", cases_dir));
@@ -2079,10 +2095,10 @@
       note($sformatf("workload: hypothesis period %0d core cycles at the handoff port, %0d from polling", cycles, polled));
       $display("FIGURE hypothesis_cycles %0d", cycles);
       if (cycles > 34000) fail($sformatf("hypothesis period %0d cycles is over 34,000", cycles));
-      if (cycles < PASS_PERIOD - 1 || cycles > PASS_PERIOD + 1)
-        fail($sformatf("hypothesis period %0d cycles, %0d expected", cycles, PASS_PERIOD));
-      if (polled < PASS_PERIOD - 300 || polled > PASS_PERIOD + 300)
-        fail($sformatf("sweep index period %0d cycles, %0d expected", polled, PASS_PERIOD));
+      if (cycles < PERIOD_EXPECTED - 1 || cycles > PERIOD_EXPECTED + 1)
+        fail($sformatf("hypothesis period %0d cycles, %0d expected", cycles, PERIOD_EXPECTED));
+      if (polled < PERIOD_EXPECTED - 300 || polled > PERIOD_EXPECTED + 300)
+        fail($sformatf("sweep index period %0d cycles, %0d expected", polled, PERIOD_EXPECTED));
     end
     check_handoffs(20.0);
   endtask
@@ -2236,16 +2252,40 @@
     for (int c = 0; c < 4; c++) start_sweep(c, 0);
     replay_start();
     fork
-      poll_sweeps(4'hF, pass_us(5));
+      poll_sweeps(4'hF, pass_us(6));
       switch_clocks();
+      search_corner();
     join
     wait_replay_idle();
     check_handoffs(20.0);
+    check_corner_word();
     if (switch_count != 40) fail($sformatf("%0d clock switches, 40 expected", switch_count));
     reg_expect_masked(REG_STATUS, 32'h0, ST_USO, "STATUS clock after the switches");
     search_func_lo();
   endtask
 
+  // Once its bias 0 detection ends, channel 0 searches a signal at the last
+  // delay and bin in the running replay. It detects in its third pass, and
+  // its second and third passes each start on the bias loop's edge 6 after
+  // the last grid write of the pass before.
+  task automatic search_corner();
+    while (sweep_active[0]) @(negedge hclk);
+    note("clock switch: channel 0 searches the last delay and the last bin");
+    configure_channel(REC_CORNER_CA, 1'b0, rec(REC_CORNER_CA, 14));
+    start_sweep(0, 2);
+  endtask
+
+  // Read the last grid word, 511, on its own, both halves.
+  task automatic check_corner_word();
+    int g;
+    g = rec(REC_CORNER_CA, 24);
+    if (pass_info(REC_CORNER_CA, 2) != 256 * (NUM_DELAYS - 1) + 31)
+      fail($sformatf("corner record peaks at %h, not at the last delay and bin", pass_info(REC_CORNER_CA, 2)));
+    reg_expect(GRID_WINDOW + 4 * (32 * NUM_DELAYS - 17), grids[1024 * g + 32 * NUM_DELAYS - 17], "grid word 511, bin 15");
+    reg_expect(GRID_WINDOW + 4 * (32 * NUM_DELAYS - 1), grids[1024 * g + 32 * NUM_DELAYS - 1], "grid word 511, bin 31");
+    note("clock switch: grid word 511 read back in both halves");
+  endtask
+
   task automatic run_set_disturbed();
     ready_mode = 2;
     auto_stop = 1'b0;
@@ -3066,6 +3106,9 @@
     if (test_name == "test_mode") hclk_half = 20.0;
     load_cases();
     note($sformatf("run %s, NUM_DELAYS %0d, hypothesis period %0d cycles", test_name, NUM_DELAYS, PASS_PERIOD));
+    if (NUM_DELAYS != DELAYS_EXPECTED || PASS_PERIOD != PERIOD_EXPECTED)
+      fail($sformatf("bench built with NUM_DELAYS %0d and a %0d-cycle period, release 2.0 has %0d and %0d",
+                     NUM_DELAYS, PASS_PERIOD, DELAYS_EXPECTED, PERIOD_EXPECTED));
     power_up();
     if (!(test_name inside {"registers", "capture", "workload", "clock_switch", "noise", "resets", "collisions",
                             "reset_release", "test_mode", "profile_span", "replaced_flags",
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,6 +1,8 @@
 #!/usr/bin/env python3
 # Testbench case generator
 
+import argparse
+import glob
 import os
 import re
 import sys
@@ -12,10 +14,11 @@
 
 import acq_model as model  # noqa: E402
 
-# Every file in tests/cases is written here from the model. Rerun this
-# script after a model change instead of editing a case file.
-CASES = os.path.join(ROOT, "tests", "cases")
-HEADER = "// generated by tests/gen_cases.py from model/acq_model.py\n"
+# Every case file is written here from the model, for the delay count of
+# the package given. Rerun this script after a model change instead of
+# editing a case file.
+HEADER = "// generated by tests/gen_cases.py from model/acq_model.py at %d delays\n"
+HEADER_PATTERN = re.compile(r"// generated by tests/gen_cases\.py from model/acq_model\.py at (\d+) delays$")
 
 BIN = 1 << 19
 STEP = 28 * BIN
@@ -24,28 +27,42 @@
 PASS_SLOTS = 8
 RAW_PERIOD = 65536
 D20_SAMPLES = 3072
+GRID_ENTRIES = 1024
 
-# 7 km/s range rate on a nominal half chip a sample
-RATE_7KMS = int(round((1 << 31) * (1.0 + 7000.0 / 299792458.0)))
-
-
-def package_constant(name):
-    """Integer localparam of rtl/acq_pkg.sv."""
-    with open(os.path.join(ROOT, "rtl", "acq_pkg.sv")) as handle:
-        text = handle.read()
-    match = re.search(r"localparam\s+int\s+%s\s*=\s*([0-9_]+)" % name, text)
-    if not match:
-        raise SystemExit("acq_pkg.sv has no %s" % name)
-    return int(match.group(1).replace("_", ""))
+# record word that holds the delay count of the cases
+RECORD_DELAYS = 25
 
+# 7 km/s range rate on a nominal half chip a sample, approaching and receding
+RATE_7KMS = int(round((1 << 31) * (1.0 + 7000.0 / 299792458.0)))
+RATE_RECEDING_7KMS = int(round((1 << 31) * (1.0 - 7000.0 / 299792458.0)))
 
-NUM_DELAYS = package_constant("NUM_DELAYS")
+# set in main from the package and the output folder
+NUM_DELAYS = None
+CASES = None
+
+
+def check_folder(folder, num_delays):
+    """Refuse a folder that holds case files of another delay count.
+
+    A file whose header names no delay count, as in the locked release
+    folder, is never overwritten.
+    """
+    for path in sorted(glob.glob(os.path.join(folder, "*.hex"))):
+        with open(path) as handle:
+            first = handle.readline().rstrip("\n")
+        match = HEADER_PATTERN.match(first)
+        if not match:
+            raise SystemExit("gen_cases: %s was not written by this generator for a delay count, "
+                             "refusing to overwrite it" % path)
+        if int(match.group(1)) != num_delays:
+            raise SystemExit("gen_cases: %s holds cases for %s delays, the package gives %d; "
+                             "write them to a folder of their own" % (path, match.group(1), num_delays))
 
 
 def write_hex(name, words, digits, note):
     path = os.path.join(CASES, name)
     with open(path, "w") as handle:
-        handle.write(HEADER)
+        handle.write(HEADER % NUM_DELAYS)
         handle.write("// %s\n" % note)
         for word in words:
             handle.write("%0*x\n" % (digits, int(word)))
@@ -259,6 +276,7 @@
         record[22] = (outcome["handoff"] >> 32) if outcome["detected"] else 0
         record[23] = 1 if outcome["detected"] else 0
         record[24] = NEVER
+        record[RECORD_DELAYS] = NUM_DELAYS
         if grid:
             record[24] = len(self.grids)
             self.grids.append(passes[-1]["grid"])
@@ -281,13 +299,14 @@
                   "%d sweep records of %d words" % (len(self.records), RECORD_WORDS))
         words = []
         for grid in self.grids:
-            flat = [0] * 1024
+            flat = [0] * GRID_ENTRIES
             for d in range(NUM_DELAYS):
                 for k in range(32):
                     flat[32 * d + k] = int(grid[d][k])
             words += flat
         write_hex("grids.hex", words, 8,
-                  "%d grids of 1024 entries, entry 32 d + k, NUM_DELAYS %d" % (len(self.grids), NUM_DELAYS))
+                  "%d grids of %d entries, entry 32 d + k, NUM_DELAYS %d"
+                  % (len(self.grids), GRID_ENTRIES, NUM_DELAYS))
 
 
 PRN_OF = {}
@@ -324,7 +343,22 @@
 
 
 def main():
+    global NUM_DELAYS, CASES
+    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model")
+    parser.add_argument("--package", required=True, help="RTL package whose NUM_DELAYS the grids take")
+    parser.add_argument("--out", required=True, help="case folder, written for this package's delay count only")
+    args = parser.parse_args()
+
+    # check the package and the folder before anything is written
+    try:
+        NUM_DELAYS = model.load_package(args.package)
+    except (OSError, ValueError) as error:
+        raise SystemExit("gen_cases: %s" % error)
+    CASES = args.out
+    check_folder(CASES, NUM_DELAYS)
     os.makedirs(CASES, exist_ok=True)
+    print("gen_cases: %d delays from %s into %s" % (NUM_DELAYS, args.package, CASES))
+
     front_end_files()
     samples = snapshot_files()
     profile = profile_file()
@@ -379,6 +413,19 @@
     cases.add("single_l5", 1, 0, b, fb, 1, NEVER, 64, 5, grid=True)
     cases.add("single_e5a", 2, 0, c, fc, 1, first_above(0), 64, 5)
     cases.add("single_l2c", 3, 0, d, fd, 1, NEVER, 64, 5)
+
+    # The C/A signal with its code started (NUM_DELAYS - 10) / 2 chips ahead
+    # lands on the last delay, and bias -1 puts it in the last bin, so the
+    # detection fills the last grid word and the handoff word's delay and bin.
+    corner = config(SIGNAL_A, start_chip=(NUM_DELAYS - 1 - SIGNAL_A[2]) // 2)
+    record = cases.add("corner_ca", 0, 0, corner, fa + BIN + STEP, 3, first_above(2), 2048, 7, prn=63, grid=True)
+    if record[33 + 4 * 2] != ((NUM_DELAYS - 1) << 8) | 31:
+        raise SystemExit("corner_ca detects at %04x, not at the last delay and bin" % record[33 + 4 * 2])
+
+    # Below the nominal code rate the first code step of a pass already
+    # comes late, whereas 7 km/s above it adds no step within a pass.
+    receding = config(SIGNAL_B, start_chip=7000, rate=RATE_RECEDING_7KMS)
+    cases.add("receding_l5", 0, 0, receding, fb, 1, NEVER, 0, 0, grid=True)
     cases.write()
     profile_span_file()
 
--- a/tests/top/top_smoke_tb.sv
+++ b/tests/top/top_smoke_tb.sv
@@ -422,7 +422,7 @@
 
     // register access
     $display("%t  register access", $time);
-    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0101, "ID");
+    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0200, "ID");
     write_reg(CONTROL, 32'h0000_0000);
     expect_reg(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
     write_reg(IRQ_ENABLE, 32'hFFFF_FFFF);
@@ -563,7 +563,7 @@
     expect_reg(RESET_STATUS, 32'h7, 32'h1, "RESET_STATUS core");
     expect_error(1'b0, ID, 3'd2, "core access during the core reset");
     write_reg(RESET_CONTROL, 32'h0);
-    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0101, "ID right after the core reset");
+    expect_reg(ID, 32'hFFFF_FFFF, 32'h5741_0200, "ID right after the core reset");
     expect_reg(STATUS, 32'h3F, 32'h0, "STATUS after the core reset");
     wait_ns(2000);
     if (words.size() != 0) begin
