diff -ruN a/rtl/channel/acq_channel.sv b/rtl/channel/acq_channel.sv
--- a/rtl/channel/acq_channel.sv
+++ b/rtl/channel/acq_channel.sv
@@ -37,11 +37,17 @@
 
   // Gated clocks
   logic correlator_enable;
+  logic buffer_enable;
   logic fft_enable;
   logic grid_enable;
+  logic read_data_enable;
   logic clk_correlator;
+  logic clk_buffer;
   logic clk_fft;
   logic clk_grid;
+  logic clk_config;
+  logic clk_read_data;
+  logic clk_frequency;
 
   // Control
   logic [1:0] code_mode;
@@ -83,8 +89,8 @@
   logic signed [17:0] fft_out_imag;
 
   // Buffers
-  logic [1:0] buffer_enable;
-  logic [1:0] buffer_write;
+  logic [1:0] buffer_sram_enable;
+  logic [1:0] buffer_sram_write;
   logic [8:0] buffer_addr0;
   logic [8:0] buffer_addr1;
   logic [63:0] buffer_wdata;
@@ -126,6 +132,8 @@
     .NUM_DELAYS (NUM_DELAYS)
   ) u_ctrl (
     .clk               (clk_core),
+    .clk_config        (clk_config),
+    .clk_read_data     (clk_read_data),
     .rst_n             (rst_core_n),
     .replay_start      (replay_start_q),
     .replay_valid      (replay_valid_q),
@@ -156,15 +164,17 @@
     .host_read         (host_read),
     .host_word         (host_word),
     .correlator_enable (correlator_enable),
+    .buffer_enable     (buffer_enable),
     .fft_enable        (fft_enable),
     .grid_enable       (grid_enable),
+    .read_data_enable  (read_data_enable),
     .channel_busy      (channel_busy),
     .peak_valid        (peak_valid),
     .cfg_rdata         (cfg_rdata),
     .cfg_rvalid        (cfg_rvalid)
   );
 
-  // Gate the correlator, FFT and grid clocks
+  // Gate the correlator while the channel is busy
   clock_gate u_gate_correlator (
     .clk         (clk_core),
     .enable      (correlator_enable),
@@ -172,6 +182,19 @@
     .gated_clk   (clk_correlator)
   );
 
+  // Gate the ping-pong buffers to their dump writes, block reads and clears
+  // Between these windows pingpong_ctrl holds no pending write or read, and its
+  // FFT outputs are not used until the next block read has refilled them.
+  clock_gate u_gate_buffer (
+    .clk         (clk_core),
+    .enable      (buffer_enable),
+    .test_enable (scan_en),
+    .gated_clk   (clk_buffer)
+  );
+
+  // Gate the FFT to each block's transform
+  // Outside a pass window the grid takes no FFT output, and each block's first
+  // sample restarts the FFT's position count.
   clock_gate u_gate_fft (
     .clk         (clk_core),
     .enable      (fft_enable),
@@ -179,6 +202,9 @@
     .gated_clk   (clk_fft)
   );
 
+  // Gate the grid to its read-modify-writes, host reads and clears
+  // Outside these windows no grid SRAM access is pending, the peak registers
+  // hold the last pass's result, and grid_word is read only after a host read.
   clock_gate u_gate_grid (
     .clk         (clk_core),
     .enable      (grid_enable),
@@ -186,9 +212,31 @@
     .gated_clk   (clk_grid)
   );
 
+  // Gate the configuration, grid read data and NCO frequency on their loads
+  clock_gate u_gate_config (
+    .clk         (clk_core),
+    .enable      (cfg_write_q),
+    .test_enable (scan_en),
+    .gated_clk   (clk_config)
+  );
+
+  clock_gate u_gate_read_data (
+    .clk         (clk_core),
+    .enable      (read_data_enable),
+    .test_enable (scan_en),
+    .gated_clk   (clk_read_data)
+  );
+
+  clock_gate u_gate_frequency (
+    .clk         (clk_core),
+    .enable      (bias_load_q),
+    .test_enable (scan_en),
+    .gated_clk   (clk_frequency)
+  );
+
   // Wipe off the carrier and generate the code
   carrier_nco u_carrier_nco (
-    .clk_core       (clk_core),
+    .clk_frequency  (clk_frequency),
     .clk            (clk_correlator),
     .rst_n          (rst_core_n),
     .frequency_load (bias_load_q),
@@ -248,7 +296,7 @@
   pingpong_ctrl #(
     .NUM_DELAYS (NUM_DELAYS)
   ) u_pingpong_ctrl (
-    .clk           (clk_fft),
+    .clk           (clk_buffer),
     .rst_n         (rst_core_n),
     .clear         (clear),
     .segment_end   (segment_end),
@@ -259,8 +307,8 @@
     .dump_q1       (dump_q1),
     .fft_start     (fft_start),
     .fft_buffer    (fft_buffer),
-    .buffer_enable (buffer_enable),
-    .buffer_write  (buffer_write),
+    .buffer_enable (buffer_sram_enable),
+    .buffer_write  (buffer_sram_write),
     .buffer_addr0  (buffer_addr0),
     .buffer_addr1  (buffer_addr1),
     .buffer_wdata  (buffer_wdata),
@@ -272,9 +320,9 @@
   );
 
   sram_512x64 u_pingpong0 (
-    .clk    (clk_fft),
-    .enable (buffer_enable[0]),
-    .write  (buffer_write[0]),
+    .clk    (clk_buffer),
+    .enable (buffer_sram_enable[0]),
+    .write  (buffer_sram_write[0]),
     .addr   (buffer_addr0),
     .wdata  (buffer_wdata),
     .wmask  ({64{1'b1}}),
@@ -282,9 +330,9 @@
   );
 
   sram_512x64 u_pingpong1 (
-    .clk    (clk_fft),
-    .enable (buffer_enable[1]),
-    .write  (buffer_write[1]),
+    .clk    (clk_buffer),
+    .enable (buffer_sram_enable[1]),
+    .write  (buffer_sram_write[1]),
     .addr   (buffer_addr1),
     .wdata  (buffer_wdata),
     .wmask  ({64{1'b1}}),
@@ -341,4 +389,80 @@
     ($past(peak_valid, 6) && !$past(peak_valid, 7) && $past(bias_load, 3) && !$past(pass_first, 2)
      && !$past(pass_first, 1)) |-> pass_first);
 
+`ifndef SYNTHESIS
+  // Check the idle gates
+  // Each count holds the edges that its gate has passed in a row, up to the
+  // last edge, so an output taken now is checked against its group's latency.
+  // A check starts after a reset once the groups that it reads have been seen
+  // idle, and looks back no further than that. A group whose gate is closed
+  // while the reset is held sees no reset event in simulation, and keeps its
+  // power-up state until it runs idle, whereas the cells reset it at once.
+  localparam int READS = 32 * NUM_DELAYS;
+  localparam int BUFFER_LATENCY = 2;
+  localparam int FFT_LATENCY = (16 + 1) + (8 + 1) + (4 + 1) + (2 + 1) + (1 + 1);
+  localparam int WRITE_LATENCY = 5;
+  localparam int WORD_LATENCY = 2;
+
+  logic checking = 1'b0;
+  logic buffer_armed = 1'b0;
+  logic grid_armed = 1'b0;
+  logic buffer_read;
+  int buffer_open;
+  int fft_open;
+  int grid_open;
+
+  assign buffer_read = |(buffer_sram_enable & ~buffer_sram_write);
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      checking <= 1'b1;
+      buffer_open <= 0;
+      fft_open <= 0;
+      grid_open <= 0;
+    end else begin
+      buffer_open <= buffer_enable ? buffer_open + 1 : 0;
+      fft_open <= fft_enable ? fft_open + 1 : 0;
+      grid_open <= grid_enable ? grid_open + 1 : 0;
+    end
+  end
+
+  // Arm the buffer and grid checks once each group has been seen idle
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      buffer_armed <= 1'b0;
+      grid_armed <= 1'b0;
+    end else begin
+      if (!(|buffer_sram_enable)) buffer_armed <= 1'b1;
+      if (!u_grid_accum.active_now && !grid_sram_enable) grid_armed <= 1'b1;
+    end
+  end
+
+  // Take every dump, block read and clear into the buffers
+  assert property (@(posedge clk_core) disable iff (!rst_core_n || !checking || !buffer_armed)
+    (segment_end || clear || (|buffer_sram_enable)) |-> buffer_enable);
+
+  // Feed the FFT only words read through an open buffer gate
+  assert property (@(posedge clk_core) disable iff (!rst_core_n || !checking || !buffer_armed)
+    $past(buffer_armed, BUFFER_LATENCY) && $past(buffer_read, BUFFER_LATENCY)
+    |-> buffer_open >= BUFFER_LATENCY);
+
+  // Take FFT outputs into the grid only after a full FFT latency open
+  assert property (@(posedge clk_core) disable iff (!rst_core_n || !checking || !grid_armed)
+    u_grid_accum.active_now |-> fft_open >= FFT_LATENCY);
+
+  // Give every grid point, access and clear its edge
+  assert property (@(posedge clk_core) disable iff (!rst_core_n || !checking || !grid_armed)
+    (u_grid_accum.active_now || clear || grid_sram_enable) |-> grid_enable);
+
+  // Write grid words and report peaks only through an open grid pipeline
+  assert property (@(posedge clk_core) disable iff (!rst_core_n || !checking || !grid_armed)
+    (grid_sram_enable && grid_sram_write) |-> grid_open >= WRITE_LATENCY);
+
+  assert property (@(posedge clk_core) disable iff (!rst_core_n || !checking || !grid_armed)
+    peak_valid |-> grid_open >= READS + WRITE_LATENCY - 1);
+
+  assert property (@(posedge clk_core) disable iff (!rst_core_n || !checking)
+    $past(checking, WORD_LATENCY) && $past(host_read, WORD_LATENCY) |-> grid_open >= WORD_LATENCY);
+`endif
+
 endmodule
diff -ruN a/rtl/channel/carrier_nco.sv b/rtl/channel/carrier_nco.sv
--- a/rtl/channel/carrier_nco.sv
+++ b/rtl/channel/carrier_nco.sv
@@ -1,7 +1,7 @@
 // Carrier NCO and wipe-off
 
 module carrier_nco (
-  input  logic              clk_core,
+  input  logic              clk_frequency,
   input  logic              clk,
   input  logic              rst_n,
   input  logic              frequency_load,
@@ -24,8 +24,8 @@
   logic signed [4:0] i_value;
   logic signed [4:0] q_value;
 
-  // Load the frequency word on the ungated clock
-  always_ff @(posedge clk_core or negedge rst_n) begin
+  // Load the frequency word
+  always_ff @(posedge clk_frequency or negedge rst_n) begin
     if (!rst_n) begin
       frequency <= '0;
     end else if (frequency_load) begin
diff -ruN a/rtl/channel/channel_ctrl.sv b/rtl/channel/channel_ctrl.sv
--- a/rtl/channel/channel_ctrl.sv
+++ b/rtl/channel/channel_ctrl.sv
@@ -4,6 +4,8 @@
   parameter int NUM_DELAYS = acq_pkg::NUM_DELAYS
 ) (
   input  logic        clk,
+  input  logic        clk_config,
+  input  logic        clk_read_data,
   input  logic        rst_n,
   input  logic        replay_start,
   input  logic        replay_valid,
@@ -34,8 +36,10 @@
   output logic        host_read,
   output logic [8:0]  host_word,
   output logic        correlator_enable,
+  output logic        buffer_enable,
   output logic        fft_enable,
   output logic        grid_enable,
+  output logic        read_data_enable,
   output logic        channel_busy,
   output logic        peak_valid,
   output logic [31:0] cfg_rdata,
@@ -46,11 +50,29 @@
   // block's FFT starts late enough for the last grid write to land exactly
   // CHANNEL_TAIL_CYCLES after the last sample, whatever NUM_DELAYS is.
   localparam int TAIL = acq_pkg::CHANNEL_TAIL_CYCLES;
-  localparam int FFT_OFFSET = TAIL - 42 - 32 * NUM_DELAYS;
+  localparam int READS = 32 * NUM_DELAYS;
+  localparam int PAIRS = (NUM_DELAYS + 1) / 2;
+  localparam int FFT_OFFSET = TAIL - 42 - READS;
   localparam logic [15:0] FFT_BASE = 16'(8189 + FFT_OFFSET);
-  localparam logic [15:0] GRID_BASE = 16'(8228 + FFT_OFFSET);
   localparam logic [15:0] DONE_COUNT = 16'(32765 + TAIL);
 
+  // Pipeline latencies in edges. READ_LATENCY runs from fft_start to the FFT
+  // taking its first sample, FFT_LATENCY from an FFT input sample to the grid
+  // taking its output (each of the five stages holds its span and an output
+  // register), and WRITE_LATENCY from the grid taking a pair's first point to
+  // that pair's grid write.
+  localparam int READ_LATENCY = 3;
+  localparam int FFT_LATENCY = (16 + 1) + (8 + 1) + (4 + 1) + (2 + 1) + (1 + 1);
+  localparam int WRITE_LATENCY = 5;
+  localparam logic [15:0] GRID_BASE = FFT_BASE + 16'(READ_LATENCY + FFT_LATENCY);
+
+  // Gate windows, first and last edge counted from the edge on which
+  // fft_start or grid_start acts
+  localparam logic [12:0] READ_LAST = 13'(READS + READ_LATENCY - 2);
+  localparam logic [12:0] FFT_FIRST = 13'(READ_LATENCY);
+  localparam logic [12:0] FFT_LAST = 13'(READ_LATENCY + FFT_LATENCY + READS - 2);
+  localparam logic [12:0] GRID_LAST = 13'(READS + WRITE_LATENCY - 2);
+
   localparam logic [3:0] ADDR_CODE_MODE = 4'd0;
   localparam logic [3:0] ADDR_CODE_RATE = 4'd1;
   localparam logic [3:0] ADDR_START_CHIP = 4'd2;
@@ -78,6 +100,12 @@
 
   logic [15:0] since_fft;
   logic [15:0] since_grid;
+  logic fft_block;
+  logic grid_block_open;
+  logic dump_window;
+  logic read_window;
+  logic fft_window;
+  logic grid_window;
 
   logic [2:0] read_pipe;
   logic [2:0] read_half;
@@ -85,7 +113,7 @@
   logic [31:0] read_data;
 
   // Write the configuration registers
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk_config or negedge rst_n) begin
     if (!rst_n) begin
       code_mode <= '0;
       code_rate <= '0;
@@ -201,39 +229,63 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       host_read <= 1'b0;
-      host_word <= '0;
       read_pipe <= '0;
       read_half <= '0;
       read_zero <= '0;
       cfg_rvalid <= 1'b0;
-      cfg_rdata <= '0;
     end else begin
       host_read <= read_now;
-      if (read_request) begin
-        host_word <= {cfg_wdata[9:5], cfg_wdata[3:0]};
-      end
       read_pipe <= {read_pipe[1:0], read_request};
       read_half <= {read_half[1:0], cfg_wdata[4]};
       read_zero <= {read_zero[1:0], busy};
       cfg_rvalid <= read_pipe[2];
-      if (read_pipe[2]) begin
-        cfg_rdata <= read_data;
-      end
     end
   end
 
+  // Hold the grid address with the configuration
+  always_ff @(posedge clk_config or negedge rst_n) begin
+    if (!rst_n) begin
+      host_word <= '0;
+    end else if (read_request) begin
+      host_word <= {cfg_wdata[9:5], cfg_wdata[3:0]};
+    end
+  end
+
+  // Return the grid entry
+  always_ff @(posedge clk_read_data or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_rdata <= '0;
+    end else if (read_pipe[2]) begin
+      cfg_rdata <= read_data;
+    end
+  end
+
+  assign read_data_enable = read_pipe[2];
+
   assign read_data = read_zero[2] ? 32'd0 : (read_half[2] ? grid_word[63:32] : grid_word[31:0]);
 
+  // Find the idle gate windows of a pass
+  // A window term true at count c opens its gate on the edge after, the edge
+  // on which an event registered from the same c acts.
+  assign fft_block = since_fft[15:13] < 3'd4;
+  assign grid_block_open = since_grid[15:13] < 3'd4;
+  assign dump_window = (count[15:8] != 8'd0) && (count[7:0] <= 8'(PAIRS)) && (!count[15] || count[14:8] == 7'd0);
+  assign read_window = fft_block && (since_fft[12:0] <= READ_LAST);
+  assign fft_window = fft_block && (since_fft[12:0] >= FFT_FIRST) && (since_fft[12:0] <= FFT_LAST);
+  assign grid_window = grid_block_open && (since_grid[12:0] <= GRID_LAST);
+
   // Register the clock gate enables
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       correlator_enable <= 1'b0;
+      buffer_enable <= 1'b0;
       fft_enable <= 1'b0;
       grid_enable <= 1'b0;
     end else begin
       correlator_enable <= busy_next;
-      fft_enable <= busy_next || clear_next;
-      grid_enable <= busy_next || clear_next || read_now || host_read;
+      buffer_enable <= (running && (dump_window || read_window)) || clear_next;
+      fft_enable <= running && fft_window;
+      grid_enable <= (running && grid_window) || clear_next || read_now || host_read;
     end
   end
 
diff -ruN a/rtl/top/ahb_regs.sv b/rtl/top/ahb_regs.sv
--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -3,6 +3,7 @@
 module ahb_regs (
   input  logic        hclk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        hsel,
   input  logic [31:0] haddr,
@@ -56,9 +57,15 @@
   logic        ack_sync;
   logic [2:0]  reset_status;
   logic [3:0]  release_count;
+  logic        accept;
+  logic        response_taken;
+  logic        launching;
+  logic        clk_transfer;
+  logic        clk_launch;
 
   // address decode
   assign transfer = hsel && hready && htrans[1];
+  assign accept = (state == IDLE || state == LOCAL_WRITE || state == ERROR_SECOND) && transfer;
   assign offset = {haddr[15:2], 2'b00};
   assign in_local_map = (offset == 16'h0800) || (offset == 16'h0804);
 
@@ -93,7 +100,6 @@
       state <= IDLE;
       hreadyout <= 1'b1;
       hresp <= 1'b0;
-      hrdata <= 32'd0;
       core_soft_reset <= 1'b0;
       fe_soft_reset <= 1'b0;
       release_count <= 4'd0;
@@ -135,7 +141,6 @@
             end else begin
               state <= IDLE;
               hreadyout <= 1'b1;
-              hrdata <= response_rdata;
             end
           end
         end
@@ -152,8 +157,7 @@
       endcase
 
       // A new address phase can arrive with the last cycle of any transfer.
-      if ((state == IDLE || state == LOCAL_WRITE || state == ERROR_SECOND) && transfer) begin
-        hrdata <= 32'd0;
+      if (accept) begin
         hresp <= 1'b0;
         if ((hsize != 3'd2) || !(in_core_map || in_local_map)) begin
           state <= ERROR_FIRST;
@@ -165,11 +169,6 @@
             state <= LOCAL_WRITE;
           end else begin
             state <= IDLE;
-            if (haddr[2]) begin
-              hrdata <= {29'd0, reset_status};
-            end else begin
-              hrdata <= {30'd0, fe_soft_reset, core_soft_reset};
-            end
           end
         end else begin
           state <= LAUNCH;
@@ -179,13 +178,65 @@
     end
   end
 
+  // address phase and read data
+  // The address phase decodes the pins in the cycle of the load, so this
+  // gate enable is combinational and timed at the gate.
+  assign response_taken = (state == WAIT) && (ack_sync == request_toggle);
+
+  clock_gate u_transfer_gate (
+    .clk         (hclk),
+    .enable      (transfer || response_taken),
+    .test_enable (scan_en),
+    .gated_clk   (clk_transfer)
+  );
+
+  always_ff @(posedge clk_transfer or negedge rst_n) begin
+    if (!rst_n) begin
+      hrdata <= 32'd0;
+    end else if (accept) begin
+      hrdata <= 32'd0;
+      if ((hsize == 3'd2) && in_local_map && !hwrite) begin
+        if (haddr[2]) begin
+          hrdata <= {29'd0, reset_status};
+        end else begin
+          hrdata <= {30'd0, fe_soft_reset, core_soft_reset};
+        end
+      end
+    end else if (response_taken && open && !response_error) begin
+      hrdata <= response_rdata;
+    end
+  end
+
   // The held address and data have no reset, so a reset of this side during
   // an access cannot change what the core side is about to use.
-  always_ff @(posedge hclk) begin
-    if ((state == IDLE || state == LOCAL_WRITE || state == ERROR_SECOND) && transfer) begin
+  always_ff @(posedge clk_transfer) begin
+    if (accept) begin
       address_hold <= haddr[15:2];
       write_hold <= hwrite;
     end
+  end
+
+  // follow LAUNCH one cycle ahead
+  always_ff @(posedge hclk or negedge rst_n) begin
+    if (!rst_n) begin
+      launching <= 1'b0;
+    end else if (accept) begin
+      launching <= (hsize == 3'd2) && in_core_map && !in_local_map;
+    end else if (launching) begin
+      launching <= !(core_in_reset && (release_count == 4'd0)) && !open;
+    end
+  end
+
+  // The request gate is never forced open in reset. Its registers must keep
+  // a write launched before hresetn until the core has taken it.
+  clock_gate u_launch_gate (
+    .clk         (hclk),
+    .enable      (launching),
+    .test_enable (scan_en),
+    .gated_clk   (clk_launch)
+  );
+
+  always_ff @(posedge clk_launch) begin
     if (state == LAUNCH && open) begin
       request_addr <= address_hold;
       request_write <= write_hold;
@@ -193,6 +244,9 @@
     end
   end
 
+  // Check that the launch gate follows LAUNCH
+  assert property (@(posedge hclk) disable iff (!rst_n) rst_n |=> (launching == (state == LAUNCH)));
+
   // request toggle
   always_ff @(posedge hclk or negedge link_rst_n) begin
     if (!link_rst_n) begin
diff -ruN a/rtl/top/bias_channel.sv b/rtl/top/bias_channel.sv
--- a/rtl/top/bias_channel.sv
+++ b/rtl/top/bias_channel.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic [31:0] bias_step,
   input  logic [5:0]  bias_count,
@@ -54,6 +55,8 @@
   logic        owned;
   logic        decide;
   logic        hit;
+  logic        sweep_enable;
+  logic        clk_sweep;
 
   // A start, or a reconfiguration of a running sweep, begins at bias 0.
   assign restart = start || (reconfig && running);
@@ -97,9 +100,41 @@
   assign hit = peak_value >= threshold;
   assign issue = model_ready || (decide && !hit && more && !restart && !stop);
 
+  // decision pulses
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       load <= 1'b0;
+      sweep_done <= 1'b0;
+      detection <= 1'b0;
+    end else begin
+      load <= issue;
+      sweep_done <= 1'b0;
+      detection <= 1'b0;
+      if (!restart) begin
+        if (stop) begin
+          sweep_done <= running;
+        end else if (!model_ready && decide) begin
+          detection <= hit;
+          sweep_done <= hit || !more;
+        end
+      end
+    end
+  end
+
+  // sweep registers
+  // The gate opens on the registered strobes that can start a load, never
+  // on the peak compare, which is the slowest path into these registers.
+  assign sweep_enable = start || reconfig || stop || model_done || peak_valid;
+
+  clock_gate u_sweep_gate (
+    .clk         (clk),
+    .enable      (sweep_enable),
+    .test_enable (scan_en),
+    .gated_clk   (clk_sweep)
+  );
+
+  always_ff @(posedge clk_sweep or negedge rst_n) begin
+    if (!rst_n) begin
       freq <= 32'd0;
       plus_word <= 32'd0;
       minus_word <= 32'd0;
@@ -110,12 +145,7 @@
       no_detection <= 1'b0;
       best_peak <= 32'd0;
       best_info <= 16'd0;
-      sweep_done <= 1'b0;
-      detection <= 1'b0;
     end else begin
-      load <= issue;
-      sweep_done <= 1'b0;
-      detection <= 1'b0;
       if (restart) begin
         running <= 1'b1;
         detected <= 1'b0;
@@ -124,9 +154,6 @@
         best_info <= 16'd0;
         index <= 6'd0;
       end else if (stop) begin
-        if (running) begin
-          sweep_done <= 1'b1;
-        end
         running <= 1'b0;
       end else if (model_ready) begin
         freq <= model_word;
@@ -138,8 +165,6 @@
         if (hit) begin
           running <= 1'b0;
           detected <= 1'b1;
-          detection <= 1'b1;
-          sweep_done <= 1'b1;
         end else begin
           if (peak_value > best_peak) begin
             best_peak <= peak_value;
@@ -156,7 +181,6 @@
           end else begin
             running <= 1'b0;
             no_detection <= 1'b1;
-            sweep_done <= 1'b1;
           end
         end
       end
@@ -164,12 +188,15 @@
   end
 
   // The handoff word is held from the decision until the next detection.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_sweep) begin
     if (decide && hit && !restart && !stop) begin
       detection_word <= {prn, CHANNEL, peak_delay, peak_bin, index, 8'd0, epoch};
     end
   end
 
+  // Check that the sweep gate is open for every load
+  assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> (!(restart || stop || model_ready || decide) || sweep_enable));
+
   // Mirror the partition arming rule, so that the peak of a pass that began
   // before the latest start, stop or load is never taken.
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/top/bias_ctrl.sv b/rtl/top/bias_ctrl.sv
--- a/rtl/top/bias_ctrl.sv
+++ b/rtl/top/bias_ctrl.sv
@@ -76,6 +76,9 @@
   logic             read_d2;
   logic             write_d1;
   logic             profile_idle;
+  logic             clk_window;
+  logic             clk_mask;
+  logic             clk_answer;
 
   // one sweep unit and one set of port registers per channel
   for (genvar channel = 0; channel < 4; channel++) begin : g_channel
@@ -101,6 +104,7 @@
     ) u_sweep (
       .clk            (clk),
       .rst_n          (rst_n),
+      .scan_en        (scan_en),
       .bias_step      (bias_step[channel]),
       .bias_count     (bias_count[channel]),
       .threshold      (threshold[channel]),
@@ -172,7 +176,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (window_request),
+    .test_enable (scan_en),
+    .gated_clk   (clk_window)
+  );
+
+  always_ff @(posedge clk_window) begin
     if (window_request) begin
       window_write_hold <= window_write;
       window_addr_hold <= window_addr;
@@ -188,7 +199,6 @@
       sram_enable <= 1'b0;
       sram_write <= 1'b0;
       sram_addr <= 6'd0;
-      sram_wmask <= 64'd0;
       window_owner <= 1'b0;
       read_d1 <= 1'b0;
       read_d2 <= 1'b0;
@@ -208,13 +218,28 @@
           sram_enable <= 1'b1;
           sram_write <= window_write_hold;
           sram_addr <= window_addr_hold[6:1];
-          sram_wmask <= window_addr_hold[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
           window_owner <= 1'b1;
         end
       end
     end
   end
 
+  // write mask of a processor access
+  clock_gate u_mask_gate (
+    .clk         (clk),
+    .enable      (window_pending),
+    .test_enable (scan_en),
+    .gated_clk   (clk_mask)
+  );
+
+  always_ff @(posedge clk_mask or negedge rst_n) begin
+    if (!rst_n) begin
+      sram_wmask <= 64'd0;
+    end else if (profile_idle && !profile_request && window_pending) begin
+      sram_wmask <= window_addr_hold[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
+    end
+  end
+
   assign profile_valid = read_d2 && !window_owner;
 
   always_ff @(posedge clk) begin
@@ -245,7 +270,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_answer_gate (
+    .clk         (clk),
+    .enable      (read_d2),
+    .test_enable (scan_en),
+    .gated_clk   (clk_answer)
+  );
+
+  always_ff @(posedge clk_answer) begin
     if (window_owner && read_d2) begin
       window_rdata <= window_addr_hold[0] ? profile_data[63:32] : profile_data[31:0];
     end
diff -ruN a/rtl/top/bias_model.sv b/rtl/top/bias_model.sv
--- a/rtl/top/bias_model.sv
+++ b/rtl/top/bias_model.sv
@@ -46,6 +46,8 @@
   logic               multiply_enable;
   logic               multiply_clk;
   logic [31:0]        estimate;
+  logic               model_enable;
+  logic               clk_model;
 
   // profile segment and fraction
   assign shift_mask = ~(32'hFFFF_FFFF << shift_amount);
@@ -54,6 +56,58 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
+      done <= 4'd0;
+    end else begin
+      done <= 4'd0;
+      case (state)
+        // Skip the cycle of a done pulse, while the channel still requests.
+        IDLE: begin
+          if ((request != 4'd0) && (done == 4'd0)) begin
+            state <= SPLIT;
+          end
+        end
+        SPLIT: begin
+          state <= CLAMP;
+        end
+        CLAMP: begin
+          state <= FETCH;
+        end
+        FETCH: begin
+          if (profile_valid) begin
+            state <= MULTIPLY;
+          end
+        end
+        MULTIPLY: begin
+          if (steps == 5'd0) begin
+            state <= ADD_VALUE;
+          end
+        end
+        ADD_VALUE: begin
+          state <= ADD_BASE;
+        end
+        ADD_BASE: begin
+          done[channel] <= 1'b1;
+          state <= IDLE;
+        end
+        default: begin
+          state <= IDLE;
+        end
+      endcase
+    end
+  end
+
+  // computation registers
+  assign model_enable = (state != IDLE) || (request != 4'd0);
+
+  clock_gate u_model_gate (
+    .clk         (clk),
+    .enable      (model_enable),
+    .test_enable (scan_en),
+    .gated_clk   (clk_model)
+  );
+
+  always_ff @(posedge clk_model or negedge rst_n) begin
+    if (!rst_n) begin
       channel <= 2'd0;
       delta <= 32'd0;
       shift_amount <= 5'd0;
@@ -64,25 +118,20 @@
       slope <= 32'sd0;
       estimate <= 32'd0;
       model_freq <= 32'd0;
-      done <= 4'd0;
     end else begin
-      done <= 4'd0;
       case (state)
-        // Skip the cycle of a done pulse, while the channel still requests.
         IDLE: begin
           for (int candidate = 3; candidate >= 0; candidate--) begin
             if (request[candidate] && (done == 4'd0)) begin
               channel <= 2'(candidate);
               delta <= epoch - profile_start[candidate];
               shift_amount <= (profile_shift[candidate] > 5'd28) ? 5'd28 : profile_shift[candidate];
-              state <= SPLIT;
             end
           end
         end
         SPLIT: begin
           segment <= delta >> shift_amount;
           fraction <= delta[27:0] & shift_mask[27:0];
-          state <= CLAMP;
         end
         CLAMP: begin
           if (segment > 32'd15) begin
@@ -90,31 +139,20 @@
           end else begin
             profile_addr <= {channel, segment[3:0]};
           end
-          state <= FETCH;
         end
         FETCH: begin
           if (profile_valid) begin
             value <= profile_data[31:0];
             slope <= profile_data[63:32];
-            state <= MULTIPLY;
-          end
-        end
-        MULTIPLY: begin
-          if (steps == 5'd0) begin
-            state <= ADD_VALUE;
           end
         end
         ADD_VALUE: begin
           estimate <= value + product;
-          state <= ADD_BASE;
         end
         ADD_BASE: begin
           model_freq <= base_freq[channel] + estimate;
-          done[channel] <= 1'b1;
-          state <= IDLE;
         end
         default: begin
-          state <= IDLE;
         end
       endcase
     end
diff -ruN a/rtl/top/core_regs.sv b/rtl/top/core_regs.sv
--- a/rtl/top/core_regs.sv
+++ b/rtl/top/core_regs.sv
@@ -3,6 +3,7 @@
 module core_regs (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
 
   input  logic             link_rst_n,
   input  logic             open,
@@ -102,6 +103,19 @@
   logic [5:0]       grid_timer;
   logic [31:0]      read_value;
 
+  logic             request_seen;
+  logic [15:0]      request_offset;
+  logic             config_write;
+  logic [3:0][4:0]  config_load;
+  logic             control_write;
+  logic             access_active;
+  logic [3:0][4:0]  config_enable;
+  logic             control_enable;
+  logic             clk_request;
+  logic             clk_access;
+  logic [3:0][4:0]  clk_config;
+  logic             clk_control;
+
   // bring the request across
   sync_2ff #(
     .WIDTH (1)
@@ -176,33 +190,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
-      offset <= 16'd0;
-      write <= 1'b0;
-      clock_select <= 1'b0;
-      decimation <= 2'd0;
-      irq_enable <= 8'd0;
-      base_freq <= '0;
-      bias_step <= '0;
-      bias_count <= '0;
-      threshold <= '0;
-      prn <= '0;
-      profile_start <= '0;
-      profile_shift <= '0;
       command_valid <= 1'b0;
       command <= 3'd0;
       sweep_start <= 4'd0;
       sweep_stop <= 4'd0;
       reconfig <= 4'd0;
       snapshot_request <= 1'b0;
-      snapshot_write <= 1'b0;
-      snapshot_addr <= 12'd0;
       profile_request <= 1'b0;
-      profile_write <= 1'b0;
-      profile_addr <= 7'd0;
       cfg_write <= 4'd0;
-      cfg_addr <= 4'd0;
-      cfg_wdata <= 32'd0;
-      grid_timer <= 6'd0;
     end else begin
       command_valid <= 1'b0;
       sweep_start <= 4'd0;
@@ -214,9 +209,7 @@
 
       case (state)
         IDLE: begin
-          if (open && (request_sync != ack_toggle)) begin
-            offset <= {request_addr, 2'b00};
-            write <= request_write;
+          if (request_seen) begin
             state <= DECODE;
           end
         end
@@ -225,61 +218,28 @@
           state <= RESPOND;
           if (offset >= 16'hC000) begin
             profile_request <= 1'b1;
-            profile_write <= write;
-            profile_addr <= offset[8:2];
             state <= PROFILE_WAIT;
           end else if (offset >= 16'h8000) begin
             snapshot_request <= 1'b1;
-            snapshot_write <= write;
-            snapshot_addr <= offset[13:2];
             state <= SNAPSHOT_WAIT;
           end else if (offset >= 16'h4000) begin
             if (!write && !busy[channel]) begin
               cfg_write[channel] <= 1'b1;
-              cfg_addr <= 4'd7;
-              cfg_wdata <= {22'd0, offset[11:2]};
-              grid_timer <= 6'd0;
               state <= GRID_WAIT;
             end
           end else if (offset >= 16'h0400) begin
             if (write) begin
               cfg_write[channel] <= 1'b1;
-              cfg_addr <= field;
-              cfg_wdata <= wdata;
               reconfig[channel] <= (field < 4'd7);
             end
           end else if (offset >= 16'h0100) begin
-            if (write) begin
-              case (field)
-                4'd0: base_freq[channel] <= wdata;
-                4'd1: bias_step[channel] <= wdata;
-                4'd2: bias_count[channel] <= wdata[5:0];
-                4'd3: threshold[channel] <= wdata;
-                4'd4: prn[channel] <= wdata[5:0];
-                4'd5: profile_start[channel] <= wdata;
-                4'd6: profile_shift[channel] <= wdata[4:0];
-                4'd7: begin
-                  sweep_start[channel] <= wdata[0];
-                  sweep_stop[channel] <= wdata[1] & ~wdata[0];
-                end
-                default: begin
-                end
-              endcase
+            if (write && (field == 4'd7)) begin
+              sweep_start[channel] <= wdata[0];
+              sweep_stop[channel] <= wdata[1] & ~wdata[0];
             end
-          end else if (write) begin
-            case (offset[4:2])
-              3'd1: begin
-                clock_select <= wdata[0];
-                decimation <= wdata[5:4];
-              end
-              3'd2: begin
-                command_valid <= 1'b1;
-                command <= wdata[2:0];
-              end
-              3'd6: irq_enable <= {wdata[7:4], 2'd0, wdata[1:0]};
-              default: begin
-              end
-            endcase
+          end else if (write && (offset[4:2] == 3'd2)) begin
+            command_valid <= 1'b1;
+            command <= wdata[2:0];
           end
         end
 
@@ -298,7 +258,6 @@
         // The partition answers GRID_READ_LATENCY cycles after its input
         // register. The timer only guards against a partition that never does.
         GRID_WAIT: begin
-          grid_timer <= grid_timer + 6'd1;
           if (cfg_rvalid[channel] || (grid_timer == 6'd63)) begin
             state <= RESPOND;
           end
@@ -320,16 +279,208 @@
     end
   end
 
-  // write data, held for the access
-  always_ff @(posedge clk) begin
-    if (state == IDLE && open && (request_sync != ack_toggle)) begin
+  // take a new request
+  // The request toggle arrives through a synchronizer in the cycle of the
+  // load, so this gate enable is combinational and timed at the gate.
+  assign request_seen = (state == IDLE) && open && (request_sync != ack_toggle);
+
+  clock_gate u_request_gate (
+    .clk         (clk),
+    .enable      (request_seen),
+    .test_enable (scan_en),
+    .gated_clk   (clk_request)
+  );
+
+  always_ff @(posedge clk_request or negedge rst_n) begin
+    if (!rst_n) begin
+      offset <= 16'd0;
+      write <= 1'b0;
+    end else if (request_seen) begin
+      offset <= {request_addr, 2'b00};
+      write <= request_write;
+    end
+  end
+
+  always_ff @(posedge clk_request) begin
+    if (request_seen) begin
       wdata <= request_wdata;
     end
   end
 
+  // open the access gate from DECODE until RESPOND
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_active <= 1'b0;
+    end else begin
+      access_active <= open && (request_seen || ((state != IDLE) && (state != RESPOND)));
+    end
+  end
+
+  clock_gate u_access_gate (
+    .clk         (clk),
+    .enable      (access_active),
+    .test_enable (scan_en),
+    .gated_clk   (clk_access)
+  );
+
+  // window and partition request fields
+  always_ff @(posedge clk_access or negedge rst_n) begin
+    if (!rst_n) begin
+      snapshot_write <= 1'b0;
+      snapshot_addr <= 12'd0;
+      profile_write <= 1'b0;
+      profile_addr <= 7'd0;
+      cfg_addr <= 4'd0;
+      cfg_wdata <= 32'd0;
+      grid_timer <= 6'd0;
+    end else if (state == DECODE) begin
+      if (offset >= 16'hC000) begin
+        profile_write <= write;
+        profile_addr <= offset[8:2];
+      end else if (offset >= 16'h8000) begin
+        snapshot_write <= write;
+        snapshot_addr <= offset[13:2];
+      end else if (offset >= 16'h4000) begin
+        if (!write && !busy[channel]) begin
+          cfg_addr <= 4'd7;
+          cfg_wdata <= {22'd0, offset[11:2]};
+          grid_timer <= 6'd0;
+        end
+      end else if (offset >= 16'h0400) begin
+        if (write) begin
+          cfg_addr <= field;
+          cfg_wdata <= wdata;
+        end
+      end
+    end else if (state == GRID_WAIT) begin
+      grid_timer <= grid_timer + 6'd1;
+    end
+  end
+
+  // decode register writes one cycle ahead
+  assign request_offset = {request_addr, 2'b00};
+  assign config_write = (state == DECODE) && write && (offset >= 16'h0100) && (offset < 16'h0400);
+  assign control_write = (state == DECODE) && write && (offset < 16'h0100);
+
+  // Fields 2, 4 and 6 of a channel share the last gate, since each alone is
+  // narrower than eight bits.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      config_enable <= '0;
+      control_enable <= 1'b0;
+    end else begin
+      for (int slot = 0; slot < 4; slot++) begin
+        config_enable[slot] <= '0;
+        if (request_seen && request_write && (request_offset >= 16'h0100) && (request_offset < 16'h0400)
+            && (request_offset[7:6] == 2'(slot))) begin
+          config_enable[slot][0] <= (request_offset[5:2] == 4'd0);
+          config_enable[slot][1] <= (request_offset[5:2] == 4'd1);
+          config_enable[slot][2] <= (request_offset[5:2] == 4'd3);
+          config_enable[slot][3] <= (request_offset[5:2] == 4'd5);
+          config_enable[slot][4] <= (request_offset[5:2] == 4'd2) || (request_offset[5:2] == 4'd4) || (request_offset[5:2] == 4'd6);
+        end
+      end
+      control_enable <= request_seen && request_write && (request_offset < 16'h0100)
+                        && ((request_offset[4:2] == 3'd1) || (request_offset[4:2] == 3'd6));
+    end
+  end
+
+  // channel configuration registers
+  for (genvar slot = 0; slot < 4; slot++) begin : g_config
+    assign config_load[slot][0] = config_write && (channel == 2'(slot)) && (field == 4'd0);
+    assign config_load[slot][1] = config_write && (channel == 2'(slot)) && (field == 4'd1);
+    assign config_load[slot][2] = config_write && (channel == 2'(slot)) && (field == 4'd3);
+    assign config_load[slot][3] = config_write && (channel == 2'(slot)) && (field == 4'd5);
+    assign config_load[slot][4] = config_write && (channel == 2'(slot))
+                                  && ((field == 4'd2) || (field == 4'd4) || (field == 4'd6));
+
+    for (genvar group = 0; group < 5; group++) begin : g_group
+      clock_gate u_config_gate (
+        .clk         (clk),
+        .enable      (config_enable[slot][group]),
+        .test_enable (scan_en),
+        .gated_clk   (clk_config[slot][group])
+      );
+    end
+
+    always_ff @(posedge clk_config[slot][0] or negedge rst_n) begin
+      if (!rst_n) begin
+        base_freq[slot] <= 32'd0;
+      end else if (config_load[slot][0]) begin
+        base_freq[slot] <= wdata;
+      end
+    end
+
+    always_ff @(posedge clk_config[slot][1] or negedge rst_n) begin
+      if (!rst_n) begin
+        bias_step[slot] <= 32'd0;
+      end else if (config_load[slot][1]) begin
+        bias_step[slot] <= wdata;
+      end
+    end
+
+    always_ff @(posedge clk_config[slot][2] or negedge rst_n) begin
+      if (!rst_n) begin
+        threshold[slot] <= 32'd0;
+      end else if (config_load[slot][2]) begin
+        threshold[slot] <= wdata;
+      end
+    end
+
+    always_ff @(posedge clk_config[slot][3] or negedge rst_n) begin
+      if (!rst_n) begin
+        profile_start[slot] <= 32'd0;
+      end else if (config_load[slot][3]) begin
+        profile_start[slot] <= wdata;
+      end
+    end
+
+    always_ff @(posedge clk_config[slot][4] or negedge rst_n) begin
+      if (!rst_n) begin
+        bias_count[slot] <= 6'd0;
+        prn[slot] <= 6'd0;
+        profile_shift[slot] <= 5'd0;
+      end else if (config_load[slot][4]) begin
+        if (field == 4'd2) begin
+          bias_count[slot] <= wdata[5:0];
+        end
+        if (field == 4'd4) begin
+          prn[slot] <= wdata[5:0];
+        end
+        if (field == 4'd6) begin
+          profile_shift[slot] <= wdata[4:0];
+        end
+      end
+    end
+  end
+
+  // clock, decimation and interrupt enable
+  clock_gate u_control_gate (
+    .clk         (clk),
+    .enable      (control_enable),
+    .test_enable (scan_en),
+    .gated_clk   (clk_control)
+  );
+
+  always_ff @(posedge clk_control or negedge rst_n) begin
+    if (!rst_n) begin
+      clock_select <= 1'b0;
+      decimation <= 2'd0;
+      irq_enable <= 8'd0;
+    end else if (control_write) begin
+      if (offset[4:2] == 3'd1) begin
+        clock_select <= wdata[0];
+        decimation <= wdata[5:4];
+      end
+      if (offset[4:2] == 3'd6) begin
+        irq_enable <= {wdata[7:4], 2'd0, wdata[1:0]};
+      end
+    end
+  end
+
   // The response has no reset, so a core reset cannot change it while the
   // AHB side samples it.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     case (state)
       DECODE: begin
         response_rdata <= (offset >= 16'h4000) ? 32'd0 : read_value;
@@ -361,6 +512,15 @@
 
   assign window_wdata = wdata;
 
+  // Check that every gate is open for its loads
+  // Each check looks one edge ahead, so the random state before the first
+  // reset edge is never checked.
+  assert property (@(posedge clk) disable iff (!rst_n) rst_n |=>
+    (!((state == DECODE) || (state == SNAPSHOT_WAIT) || (state == PROFILE_WAIT) || (state == GRID_WAIT)) || access_active));
+  assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> ((config_load & ~config_enable) == '0));
+  assert property (@(posedge clk) disable iff (!rst_n) rst_n |=>
+    (!(control_write && ((offset[4:2] == 3'd1) || (offset[4:2] == 3'd6))) || control_enable));
+
   // acknowledge
   always_ff @(posedge clk or negedge link_rst_n) begin
     if (!link_rst_n) begin
diff -ruN a/rtl/top/handoff_if.sv b/rtl/top/handoff_if.sv
--- a/rtl/top/handoff_if.sv
+++ b/rtl/top/handoff_if.sv
@@ -1,6 +1,8 @@
 // Handoff queue to tracking
 
 module handoff_if (
+  input  logic             scan_en,
+
   input  logic             clk_core,
   input  logic             core_rst_n,
   input  logic             core_link_rst_n,
@@ -41,11 +43,21 @@
   logic             empty;
   logic             take;
   logic             release_word;
+  logic             clk_order;
+  logic             clk_entry;
+  logic             clk_port;
 
   // age order of the waiting words
   // older[a][b] is set when the word of channel a was detected before that
   // of channel b. Same-cycle detections are ordered by channel.
-  always_ff @(posedge clk_core or negedge core_rst_n) begin
+  clock_gate u_order_gate (
+    .clk         (clk_core),
+    .enable      (detection != 4'd0),
+    .test_enable (scan_en),
+    .gated_clk   (clk_order)
+  );
+
+  always_ff @(posedge clk_order or negedge core_rst_n) begin
     if (!core_rst_n) begin
       older <= '0;
     end else begin
@@ -100,7 +112,18 @@
   end
 
   // The sweep units hold each detection word until their next detection.
-  always_ff @(posedge clk_core) begin
+  // The entry gate opens on a push alone, which the full flag from the read
+  // pointer synchronizer decides in the same cycle, so the enable is
+  // combinational. It is never forced open in reset, because a reset clears
+  // waiting and so stops every push.
+  clock_gate u_entry_gate (
+    .clk         (clk_core),
+    .enable      (push),
+    .test_enable (scan_en),
+    .gated_clk   (clk_entry)
+  );
+
+  always_ff @(posedge clk_entry) begin
     if (push) begin
       entry[write_binary[1:0]] <= detection_word[pick];
     end
@@ -190,15 +213,30 @@
   always_ff @(posedge clk_trk or negedge trk_rst_n) begin
     if (!trk_rst_n) begin
       handoff_valid <= 1'b0;
-      handoff_data <= 64'd0;
     end else if (!trk_open) begin
       handoff_valid <= 1'b0;
     end else if (take) begin
       handoff_valid <= 1'b1;
-      handoff_data <= entry[fetch_binary[1:0]];
     end else if (handoff_ready) begin
       handoff_valid <= 1'b0;
     end
   end
 
+  // The take decision follows the write pointer synchronizer in the same
+  // cycle, so this gate enable is combinational.
+  clock_gate u_port_gate (
+    .clk         (clk_trk),
+    .enable      (take),
+    .test_enable (scan_en),
+    .gated_clk   (clk_port)
+  );
+
+  always_ff @(posedge clk_port or negedge trk_rst_n) begin
+    if (!trk_rst_n) begin
+      handoff_data <= 64'd0;
+    end else if (take) begin
+      handoff_data <= entry[fetch_binary[1:0]];
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/snapshot_ctrl.sv b/rtl/top/snapshot_ctrl.sv
--- a/rtl/top/snapshot_ctrl.sv
+++ b/rtl/top/snapshot_ctrl.sv
@@ -82,6 +82,12 @@
   logic [3:0][63:0]  bank_rdata;
   logic [3:0][63:0]  bank_data;
 
+  logic              word_arrived;
+  logic              clk_word;
+  logic              clk_buffer;
+  logic              clk_window;
+  logic              clk_answer;
+
   // receive words from the front end
   sync_2ff #(
     .WIDTH (1)
@@ -102,17 +108,28 @@
     end
   end
 
+  assign word_arrived = open && (toggle_sync != toggle_seen);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       word_strobe <= 1'b0;
     end else begin
-      word_strobe <= open && (toggle_sync != toggle_seen);
+      word_strobe <= word_arrived;
     end
   end
 
   // The front end holds its word until the next toggle, so it is stable here.
-  always_ff @(posedge clk) begin
-    if (open && (toggle_sync != toggle_seen)) begin
+  // The toggle comes from a synchronizer in the cycle of the load, so this
+  // gate enable is combinational.
+  clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (word_arrived),
+    .test_enable (scan_en),
+    .gated_clk   (clk_word)
+  );
+
+  always_ff @(posedge clk_word) begin
+    if (word_arrived) begin
       word_hold <= fe_word;
     end
   end
@@ -238,7 +255,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_buffer_gate (
+    .clk         (clk),
+    .enable      (replay_read_delay[1]),
+    .test_enable (scan_en),
+    .gated_clk   (clk_buffer)
+  );
+
+  always_ff @(posedge clk_buffer) begin
     if (replay_read_delay[1]) begin
       word_buffer <= bank_data[read_bank_d2];
     end
@@ -302,12 +326,29 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (window_request),
+    .test_enable (scan_en),
+    .gated_clk   (clk_window)
+  );
+
+  always_ff @(posedge clk_window) begin
     if (window_request) begin
       window_addr_hold <= window_addr;
       window_wdata_hold <= window_wdata;
       window_write_hold <= window_write;
     end
+  end
+
+  clock_gate u_answer_gate (
+    .clk         (clk),
+    .enable      (window_read_delay[1]),
+    .test_enable (scan_en),
+    .gated_clk   (clk_answer)
+  );
+
+  always_ff @(posedge clk_answer) begin
     if (window_read_delay[1]) begin
       window_rdata <= window_addr_hold[0] ? bank_data[read_bank_d2][63:32] : bank_data[read_bank_d2][31:0];
     end
diff -ruN a/rtl/top/wareham_acq.sv b/rtl/top/wareham_acq.sv
--- a/rtl/top/wareham_acq.sv
+++ b/rtl/top/wareham_acq.sv
@@ -440,6 +440,7 @@
   ahb_regs u_ahb_regs (
     .hclk            (ahb_clk),
     .rst_n           (ahb_rst_n),
+    .scan_en         (scan_en),
     .hsel            (hsel),
     .haddr           (haddr),
     .htrans          (htrans),
@@ -473,6 +474,7 @@
   core_regs u_core_regs (
     .clk                  (clk_core),
     .rst_n                (core_rst_n),
+    .scan_en              (scan_en),
     .link_rst_n           (access_core_link_rst_n),
     .open                 (access_core_open),
     .clear                (access_core_clear),
@@ -539,6 +541,7 @@
 
   // handoff to tracking
   handoff_if u_handoff_if (
+    .scan_en         (scan_en),
     .clk_core        (clk_core),
     .core_rst_n      (core_rst_n),
     .core_link_rst_n (handoff_core_link_rst_n),
