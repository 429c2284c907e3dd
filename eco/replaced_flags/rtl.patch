--- a/rtl/top/core_regs.sv
+++ b/rtl/top/core_regs.sv
@@ -71,10 +71,11 @@
   input  logic [3:0][31:0] partition_cfg_rdata,
   input  logic [3:0]       partition_busy,
 
-  input  logic [3:0]       handoff_waiting
+  input  logic [3:0]       handoff_waiting,
+  input  logic [3:0]       handoff_replaced
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5741_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5741_0101;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -165,7 +166,7 @@
         3'd4: read_value = epoch;
         3'd5: read_value = {24'd0, irq_status};
         3'd6: read_value = {24'd0, irq_enable};
-        3'd7: read_value = {28'd0, handoff_waiting};
+        3'd7: read_value = {24'd0, handoff_replaced, handoff_waiting};
         default: read_value = 32'd0;
       endcase
     end else if (offset < 16'h0200) begin
--- a/rtl/top/handoff_if.sv
+++ b/rtl/top/handoff_if.sv
@@ -11,6 +11,8 @@
   input  logic [3:0]       detection,
   input  logic [3:0][63:0] detection_word,
   output logic [3:0]       waiting,
+  input  logic [3:0]       restart,
+  output logic [3:0]       replaced,
 
   input  logic             clk_trk,
   input  logic             trk_rst_n,
@@ -111,6 +113,16 @@
     end
   end
 
+  // A detection that finds its channel's word still waiting has replaced it, even
+  // when a push takes a word in that cycle. A set wins over a restart.
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      replaced <= 4'd0;
+    end else begin
+      replaced <= (detection & waiting) | (replaced & ~restart);
+    end
+  end
+
   // The sweep units hold each detection word until their next detection.
   // The entry gate opens on a push alone, which the full flag from the read
   // pointer synchronizer decides in the same cycle, so the enable is
--- a/rtl/top/wareham_acq.sv
+++ b/rtl/top/wareham_acq.sv
@@ -154,6 +154,8 @@
   logic             profile_done;
   logic [31:0]      profile_rdata;
   logic [3:0]       handoff_waiting;
+  logic [3:0]       handoff_replaced;
+  logic [3:0]       sweep_restart;
 
   logic [3:0]       cfg_write;
   logic [3:0]       cfg_addr;
@@ -536,10 +538,15 @@
     .partition_cfg_rvalid (cfg_rvalid),
     .partition_cfg_rdata  (cfg_rdata),
     .partition_busy       (channel_busy),
-    .handoff_waiting      (handoff_waiting)
+    .handoff_waiting      (handoff_waiting),
+    .handoff_replaced     (handoff_replaced)
   );
 
   // handoff to tracking
+  // Each channel's restart, as its sweep unit forms it: a start, or a
+  // configuration write to a running sweep
+  assign sweep_restart = sweep_start | (reconfig & running);
+
   handoff_if u_handoff_if (
     .scan_en         (scan_en),
     .clk_core        (clk_core),
@@ -550,6 +557,8 @@
     .detection       (detection),
     .detection_word  (detection_word),
     .waiting         (handoff_waiting),
+    .restart         (sweep_restart),
+    .replaced        (handoff_replaced),
     .clk_trk         (trk_clk),
     .trk_rst_n       (trk_domain_rst_n),
     .trk_link_rst_n  (handoff_trk_link_rst_n),
