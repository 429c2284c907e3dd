--- a/rtl/top/bias_model.sv
+++ b/rtl/top/bias_model.sv
@@ -36,12 +36,12 @@
   logic [4:0]         shift_amount;
   logic [31:0]        shift_mask;
   logic [31:0]        segment;
-  logic [23:0]        fraction;
+  logic [27:0]        fraction;
   logic [4:0]         steps;
   logic signed [31:0] value;
   logic signed [31:0] slope;
   logic signed [31:0] product;
-  logic [23:0]        multiplier;
+  logic [27:0]        multiplier;
   logic signed [32:0] partial;
   logic               multiply_enable;
   logic               multiply_clk;
@@ -58,7 +58,7 @@
       delta <= 32'd0;
       shift_amount <= 5'd0;
       segment <= 32'd0;
-      fraction <= 24'd0;
+      fraction <= 28'd0;
       profile_addr <= 6'd0;
       value <= 32'sd0;
       slope <= 32'sd0;
@@ -74,14 +74,14 @@
             if (request[candidate] && (done == 4'd0)) begin
               channel <= 2'(candidate);
               delta <= epoch - profile_start[candidate];
-              shift_amount <= (profile_shift[candidate] > 5'd24) ? 5'd24 : profile_shift[candidate];
+              shift_amount <= (profile_shift[candidate] > 5'd28) ? 5'd28 : profile_shift[candidate];
               state <= SPLIT;
             end
           end
         end
         SPLIT: begin
           segment <= delta >> shift_amount;
-          fraction <= delta[23:0] & shift_mask[23:0];
+          fraction <= delta[27:0] & shift_mask[27:0];
           state <= CLAMP;
         end
         CLAMP: begin
@@ -143,19 +143,19 @@
   always_ff @(posedge multiply_clk or negedge rst_n) begin
     if (!rst_n) begin
       product <= 32'sd0;
-      multiplier <= 24'd0;
+      multiplier <= 28'd0;
       steps <= 5'd0;
     end else if (state == CLAMP) begin
       product <= 32'sd0;
       steps <= shift_amount;
       if (segment > 32'd15) begin
-        multiplier <= shift_mask[23:0];
+        multiplier <= shift_mask[27:0];
       end else begin
         multiplier <= fraction;
       end
     end else if (steps != 5'd0) begin
       product <= partial[32:1];
-      multiplier <= {1'b0, multiplier[23:1]};
+      multiplier <= {1'b0, multiplier[27:1]};
       steps <= steps - 5'd1;
     end
   end
