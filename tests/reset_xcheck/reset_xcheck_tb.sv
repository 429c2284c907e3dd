// Reset four-state check

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime SYS_PERIOD = 8.6957;
  localparam realtime USO_PERIOD = 16.292;
  localparam realtime FE_PERIOD = 24.438;
  localparam realtime TRK_PERIOD = 10.0;
  localparam realtime AHB_PERIOD = 20.0;
  localparam realtime SCAN_PERIOD = 40.0;

  localparam realtime RESET_LENGTH = 1000.0;
  localparam realtime RUN_AFTER_RELEASE = 4000.0;

  logic clk_sys = 1'b0;
  logic clk_uso = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_trk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  logic rst_n;
  logic hresetn;
  logic trk_rst_n;

  logic [1:0] fe_i = '0;
  logic [1:0] fe_q = '0;

  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;

  logic [63:0] handoff_data;
  logic handoff_valid;
  logic handoff_ready = 1'b1;

  logic [128:0] recorder_in = '0;
  logic [128:0] recorder_out;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  wareham_acq dut (
    .clk_sys       (clk_sys),
    .clk_uso       (clk_uso),
    .clk_fe        (clk_fe),
    .clk_trk       (clk_trk),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .trk_rst_n     (trk_rst_n),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .handoff_data  (handoff_data),
    .handoff_valid (handoff_valid),
    .handoff_ready (handoff_ready),
    .recorder_in   (recorder_in),
    .recorder_out  (recorder_out),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // clocks, started at different phases
  initial begin
    #1.3;
    forever #(SYS_PERIOD / 2) clk_sys = ~clk_sys;
  end

  initial begin
    #2.9;
    forever #(USO_PERIOD / 2) clk_uso = ~clk_uso;
  end

  initial begin
    #4.1;
    forever #(FE_PERIOD / 2) clk_fe = ~clk_fe;
  end

  initial begin
    #0.7;
    forever #(TRK_PERIOD / 2) clk_trk = ~clk_trk;
  end

  initial begin
    #3.3;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    #5.5;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // known, moving inputs
  always @(posedge clk_fe) begin
    fe_i <= fe_i + 2'd1;
    fe_q <= fe_q - 2'd1;
  end

  always @(posedge clk_trk) begin
    recorder_in <= {recorder_in[127:0], ~recorder_in[128] ^ recorder_in[100]};
  end

  // output checks
  logic checking = 1'b0;
  int ahb_samples = 0;
  int trk_samples = 0;
  int failures = 0;
  logic [31:0] status;

  task automatic report_unknown(input string name, input string value);
    failures++;
    if (failures <= 20) begin
      $display("reset_xcheck: %0.1f ns  %s is unknown: %s", $realtime, name, value);
    end
  endtask

  always @(negedge hclk) begin
    if (checking) begin
      ahb_samples++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) report_unknown("hresp", $sformatf("%b", hresp));
      if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
      if ($isunknown(hrdata)) report_unknown("hrdata", $sformatf("%b", hrdata));
    end
  end

  always @(negedge clk_trk) begin
    if (checking) begin
      trk_samples++;
      if ($isunknown(handoff_valid)) report_unknown("handoff_valid", $sformatf("%b", handoff_valid));
      if ($isunknown(recorder_out)) report_unknown("recorder_out", $sformatf("%b", recorder_out));
    end
  end

  // Read one register over AHB, with no wait-state limit beyond 200 cycles
  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    int cycles;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    cycles = 0;
    while (hreadyout !== 1'b1 && cycles < 200) begin
      @(posedge hclk);
      #1;
      cycles++;
    end
    data = hrdata;
    if (cycles >= 200) begin
      $display("reset_xcheck: %0.1f ns  read of 0x%08h never ended", $realtime, address);
      failures++;
    end
  endtask

  // reset sequence
  // Assert the resets before the first clock edge. An unknown reset pin
  // reads as released in RTL, so clock edges ahead of the assertion would
  // load registers and hide a missing reset.
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    trk_rst_n = 1'b0;
    $display("reset_xcheck: every register unknown, rst_n, hresetn and trk_rst_n asserted");

    // Start checking two clk_fe periods before the release, by
    // which time every asynchronous and synchronized reset has acted.
    #(RESET_LENGTH - 2 * FE_PERIOD);
    checking = 1'b1;
    $display("reset_xcheck: %0.1f ns  checking outputs", $realtime);
    #(2 * FE_PERIOD);

    rst_n = 1'b1;
    hresetn = 1'b1;
    trk_rst_n = 1'b1;
    $display("reset_xcheck: %0.1f ns  resets released after %0.1f ns", $realtime, RESET_LENGTH);
    if (failures > 0) begin
      $display("reset_xcheck: %0d unknown outputs while in reset", failures);
    end

    #(RUN_AFTER_RELEASE);

    // Read HANDOFF_STATUS, whose waiting words and replaced flags must be known and clear
    ahb_read(32'h0000_001C, status);
    $display("reset_xcheck: %0.1f ns  HANDOFF_STATUS reads %b", $realtime, status[7:0]);
    if ($isunknown(status) || status[7:0] !== 8'h00) begin
      $display("reset_xcheck: HANDOFF_STATUS is not clear after reset");
      failures++;
    end
    $display("reset_xcheck: %0.1f ns  %0d hclk and %0d clk_trk samples", $realtime, ahb_samples, trk_samples);
    if (failures == 0 && ahb_samples > 100 && trk_samples > 100) begin
      $display("reset_xcheck: PASS");
      $finish;
    end else begin
      $display("reset_xcheck: FAIL, %0d unknown samples", failures);
      $fatal(1, "reset_xcheck failed");
    end
  end

endmodule
