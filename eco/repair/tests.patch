diff --git a/tests/channel/acq_channel_tb.sv b/tests/channel/acq_channel_tb.sv
index 9e07b67..cc2235f 100644
--- a/tests/channel/acq_channel_tb.sv
+++ b/tests/channel/acq_channel_tb.sv
@@ -38,7 +38,7 @@ module acq_channel_tb;
   logic [31:0] expected_peak [0:8];
 
   string directory;
-  bit late_start;
+  bit early_start;
   int errors = 0;
   int edge_count = 0;
   int peak_count = 0;
@@ -244,7 +244,7 @@ module acq_channel_tb;
     if (!$value$plusargs("vectors=%s", directory)) begin
       $fatal(1, "FAIL: no +vectors=DIR");
     end
-    late_start = $test$plusargs("late_start");
+    early_start = $test$plusargs("early_start");
     $readmemh({directory, "/snapshot.hex"}, snapshot);
     $readmemh({directory, "/config_a.hex"}, config_a);
     $readmemh({directory, "/config_b.hex"}, config_b);
@@ -300,16 +300,24 @@ module acq_channel_tb;
     wait_edge(start2 + PASS_EDGES + 3);
     bias_load <= 1'b1;
     bias_freq <= frequency[2];
-    @(negedge clk_core);
-    bias_load <= 1'b0;
-    if (late_start) begin
-      $display("pass 3: replay_start held back two cycles, the bias loop assertion must fire");
-      cycles(2);
+    if (early_start) begin
+      // A start in the load's own cycle is one that the channel cannot take
+      $display("pass 3: replay_start with the bias_load, the bias loop assertion must fire");
+      fork
+        begin
+          @(negedge clk_core);
+          bias_load <= 1'b0;
+        end
+        replay();
+      join
+    end else begin
+      @(negedge clk_core);
+      bias_load <= 1'b0;
+      $display("pass 3: bias 0x%08x loaded at G+4", frequency[2]);
+      replay();
     end
-    $display("pass 3: bias 0x%08x loaded at G+4", frequency[2]);
-    replay();
     start3 = start_edge;
-    if (start3 - start2 != 32772 + TAIL && !late_start) begin
+    if (start3 - start2 != 32772 + TAIL && !early_start) begin
       fail($sformatf("hypothesis period %0d, expected %0d", start3 - start2, 32772 + TAIL));
     end
     finish_pass(3, start3);
diff --git a/tests/channel/run.sh b/tests/channel/run.sh
index fc090b8..4abcb98 100755
--- a/tests/channel/run.sh
+++ b/tests/channel/run.sh
@@ -79,7 +79,8 @@ for case in "${cases[@]}"; do
   run_bench "$work/$name.log" "$work/build/$name/Vacq_channel_tb" +vectors="$work/$name" || fail "$name"
 done
 
-# The checks must catch a wrong grid and a late bias loop
+# The checks must catch a wrong grid and a pass that misses the bias loop. A late start is the top's
+# to check, since after a replay stop no start follows a load.
 echo "== acq_channel, negative checks"
 bad="$work/channel_bad"
 rm -rf "$bad"
@@ -95,13 +96,13 @@ if run_bench "$work/channel_bad.log" "$work/build/$first/Vacq_channel_tb" +vecto
 else
   echo "corrupted expected grid: failed as it should"
 fi
-if run_bench "$work/channel_late.log" "$work/build/$first/Vacq_channel_tb" +vectors="$work/$first" \
-    +late_start > /dev/null; then
-  fail "a late replay_start passed the bias loop assertion"
-elif grep -q "Assertion failed" "$work/channel_late.log"; then
-  echo "late replay_start: bias loop assertion fired as it should"
+if run_bench "$work/channel_early.log" "$work/build/$first/Vacq_channel_tb" +vectors="$work/$first" \
+    +early_start > /dev/null; then
+  fail "a replay_start that the channel cannot take passed the bias loop assertion"
+elif grep -q "Assertion failed" "$work/channel_early.log"; then
+  echo "replay_start with the bias_load: bias loop assertion fired as it should"
 else
-  fail "a late replay_start failed without the bias loop assertion"
+  fail "a replay_start with the bias_load failed without the bias loop assertion"
 fi
 
 # A phase accumulator that skips a cycle must trip the one-cycle assertion
