diff --git a/rtl/channel/acq_channel.sv b/rtl/channel/acq_channel.sv
index 79c0056..08a0ef4 100644
--- a/rtl/channel/acq_channel.sv
+++ b/rtl/channel/acq_channel.sv
@@ -385,9 +385,13 @@ module acq_channel #(
 
   // Check the bias loop. A bias_load at G+4, after peak_valid rises at G, must
   // reach its first phase accumulate (pass_first sampled at G+6) by edge G+7.
+  // The check needs a pass start at the port by G+5, because after a replay
+  // stop no pass follows the load. The top checks that a replay that keeps
+  // running always sends that start in time.
   assert property (@(posedge clk_core) disable iff (!rst_core_n)
     ($past(peak_valid, 6) && !$past(peak_valid, 7) && $past(bias_load, 3) && !$past(pass_first, 2)
-     && !$past(pass_first, 1)) |-> pass_first);
+     && !$past(pass_first, 1) && ($past(replay_start, 1) || $past(replay_start, 2) || $past(replay_start, 3)))
+    |-> pass_first);
 
 `ifndef SYNTHESIS
   // Check the idle gates
@@ -442,8 +446,10 @@ module acq_channel #(
     (segment_end || clear || (|buffer_sram_enable)) |-> buffer_enable);
 
   // Feed the FFT only words read through an open buffer gate
+  // A read issued in the cycle of an abort's clear is cut off by the clear,
+  // and the FFT, closed from the abort on, never takes its word.
   assert property (@(posedge clk_core) disable iff (!rst_core_n || !checking || !buffer_armed)
-    $past(buffer_armed, BUFFER_LATENCY) && $past(buffer_read, BUFFER_LATENCY)
+    $past(buffer_armed, BUFFER_LATENCY) && $past(buffer_read && !clear, BUFFER_LATENCY)
     |-> buffer_open >= BUFFER_LATENCY);
 
   // Take FFT outputs into the grid only after a full FFT latency open
diff --git a/rtl/top/bias_channel.sv b/rtl/top/bias_channel.sv
index 3863e0b..9afa099 100644
--- a/rtl/top/bias_channel.sv
+++ b/rtl/top/bias_channel.sv
@@ -45,8 +45,8 @@ module bias_channel #(
   logic        restart;
   logic        stale;
   logic        model_ready;
-  logic [31:0] plus_word;
-  logic [31:0] minus_word;
+  logic [5:0]  step_multiple;
+  logic [31:0] next_offset;
   logic [31:0] next_word;
   logic [6:0]  count_limit;
   logic        more;
@@ -83,14 +83,19 @@ module bias_channel #(
   assign model_ready = model_done && model_request && !stale && !restart && !stop;
 
   // prepare the next bias word during the pass
+  // Form each word from the model word and the step now in force, so that a
+  // new BIAS_STEP moves every bias not yet tried by whole steps. Index i + 1
+  // lies (i + 2) / 2 steps above the model word for even i, below for odd i.
   assign count_limit = (bias_count == 6'd0) ? 7'd1 : {1'b0, bias_count};
+  assign step_multiple = 6'(({1'b0, index} + 7'd2) >> 1);
+  assign next_offset = 32'(bias_step * step_multiple);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       next_word <= 32'd0;
       more <= 1'b0;
     end else begin
-      next_word <= index[0] ? (minus_word - bias_step) : (plus_word + bias_step);
+      next_word <= index[0] ? (model_freq - next_offset) : (model_freq + next_offset);
       more <= ({1'b0, index} + 7'd1) < count_limit;
     end
   end
@@ -136,8 +141,6 @@ module bias_channel #(
   always_ff @(posedge clk_sweep or negedge rst_n) begin
     if (!rst_n) begin
       freq <= 32'd0;
-      plus_word <= 32'd0;
-      minus_word <= 32'd0;
       model_freq <= 32'd0;
       index <= 6'd0;
       running <= 1'b0;
@@ -157,8 +160,6 @@ module bias_channel #(
         running <= 1'b0;
       end else if (model_ready) begin
         freq <= model_word;
-        plus_word <= model_word;
-        minus_word <= model_word;
         model_freq <= model_word;
         index <= 6'd0;
       end else if (decide) begin
@@ -173,11 +174,6 @@ module bias_channel #(
           if (more) begin
             freq <= next_word;
             index <= index + 6'd1;
-            if (index[0]) begin
-              minus_word <= next_word;
-            end else begin
-              plus_word <= next_word;
-            end
           end else begin
             running <= 1'b0;
             no_detection <= 1'b1;
diff --git a/rtl/top/bias_ctrl.sv b/rtl/top/bias_ctrl.sv
index 6d8b193..b63f961 100644
--- a/rtl/top/bias_ctrl.sv
+++ b/rtl/top/bias_ctrl.sv
@@ -197,33 +197,43 @@ module bias_ctrl (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sram_enable <= 1'b0;
-      sram_write <= 1'b0;
-      sram_addr <= 6'd0;
       window_owner <= 1'b0;
       read_d1 <= 1'b0;
       read_d2 <= 1'b0;
       write_d1 <= 1'b0;
     end else begin
       sram_enable <= 1'b0;
-      sram_write <= 1'b0;
       read_d1 <= sram_enable && !sram_write;
       read_d2 <= read_d1;
       write_d1 <= sram_enable && sram_write;
       if (profile_idle) begin
         if (profile_request) begin
           sram_enable <= 1'b1;
-          sram_addr <= profile_addr;
           window_owner <= 1'b0;
         end else if (window_pending) begin
           sram_enable <= 1'b1;
-          sram_write <= window_write_hold;
-          sram_addr <= window_addr_hold[6:1];
           window_owner <= 1'b1;
         end
       end
     end
   end
 
+  // The address, write and mask of an access have no reset. A reset that
+  // meets a profile write then clears only its enable, near an edge that
+  // may still reach the SRAM, so it can cut that write but never move it
+  // to another word.
+  always_ff @(posedge clk) begin
+    sram_write <= 1'b0;
+    if (profile_idle) begin
+      if (profile_request) begin
+        sram_addr <= profile_addr;
+      end else if (window_pending) begin
+        sram_write <= window_write_hold;
+        sram_addr <= window_addr_hold[6:1];
+      end
+    end
+  end
+
   // write mask of a processor access
   clock_gate u_mask_gate (
     .clk         (clk),
@@ -232,10 +242,8 @@ module bias_ctrl (
     .gated_clk   (clk_mask)
   );
 
-  always_ff @(posedge clk_mask or negedge rst_n) begin
-    if (!rst_n) begin
-      sram_wmask <= 64'd0;
-    end else if (profile_idle && !profile_request && window_pending) begin
+  always_ff @(posedge clk_mask) begin
+    if (profile_idle && !profile_request && window_pending) begin
       sram_wmask <= window_addr_hold[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
     end
   end
diff --git a/rtl/top/fe_capture.sv b/rtl/top/fe_capture.sv
index 8d62ea3..201f97d 100644
--- a/rtl/top/fe_capture.sv
+++ b/rtl/top/fe_capture.sv
@@ -172,6 +172,9 @@ module fe_capture (
   );
 
   // start at the next sample after a rising request
+  // A request is remembered only while the crossing is open. The request and
+  // the reopening after a reset cross from the core separately, so a request
+  // that arrives first must still count as new once the crossing opens.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       request_prev <= 1'b0;
@@ -180,7 +183,7 @@ module fe_capture (
       nibble_count <= 4'd0;
       word_count <= 11'd0;
     end else begin
-      request_prev <= capture_ack;
+      request_prev <= capture_ack && open;
       if (!capture_ack || !open) begin
         armed <= 1'b0;
         capturing <= 1'b0;
diff --git a/rtl/top/wareham_acq.sv b/rtl/top/wareham_acq.sv
index 042ffc1..5efd56e 100644
--- a/rtl/top/wareham_acq.sv
+++ b/rtl/top/wareham_acq.sv
@@ -670,4 +670,18 @@ module wareham_acq (
     .scan_en       (scan_en)
   );
 
+`ifndef SYNTHESIS
+  // Check the replay side of the bias loop
+  // After a partition's peak at G and its load at G+3, the next pass must
+  // start at the partition port by G+5 whenever the replay keeps running,
+  // that is, when the sequencer's pass had not stopped at its wrap on G-3.
+  // The partition checks the rest of the loop from that start.
+  for (genvar channel = 0; channel < 4; channel++) begin : g_loop_check
+    assert property (@(posedge clk_core) disable iff (!core_rst_n)
+      ($past(peak_valid[channel], 5) && !$past(peak_valid[channel], 6) && $past(bias_load[channel], 2)
+       && $past(u_snapshot_ctrl.pass_running, 8))
+      |-> (channel_start[channel] || $past(channel_start[channel], 1) || $past(channel_start[channel], 2)));
+  end
+`endif
+
 endmodule
