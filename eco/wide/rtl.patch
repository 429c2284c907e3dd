--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -1,8 +1,8 @@
 // Shared constants
 package acq_pkg;
 
-  // sizing: the delay count whose first synthesis came nearest 16,000 cells
-  localparam int NUM_DELAYS = 20;
+  // sizing: the 16-chip window of the derivative
+  localparam int NUM_DELAYS = 32;
 
   // channel pass timing, from replay_start at the partition input register
   // (dump 3, buffer writes 16, transform stream, pipeline 42)
--- a/rtl/top/core_regs.sv
+++ b/rtl/top/core_regs.sv
@@ -75,7 +75,7 @@
   input  logic [3:0]       handoff_replaced
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5741_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5741_0200;
 
   typedef enum logic [2:0] {
     IDLE,
