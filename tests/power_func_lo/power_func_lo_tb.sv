// Workload at func_lo clock rates
`timescale 1ns/1ps

module power_func_lo_tb;

  wareham_acq_tb wareham_acq_tb ();

  // The bench's own func_lo settings: clk_uso period, clk_fe at 16.368 MHz, decimation 8
  localparam realtime FE_HALF_FUNC_LO = 30.548;
  localparam logic [31:0] CONTROL_DECIMATION_8 = 32'h10;

  string activity_file = "";
  realtime window_start = -1.0;

  // Give the three resets a falling edge before the first clock edge at 0.3 ns.
  // A two-state simulator starts them at 0 and would never apply the asynchronous resets
  // that the bench holds from time 0.
  initial begin
    #0.005;
    wareham_acq_tb.rst_n = 1'b1;
    wareham_acq_tb.hresetn = 1'b1;
    wareham_acq_tb.trk_rst_n = 1'b1;
    #0.005;
    wareham_acq_tb.rst_n = 1'b0;
    wareham_acq_tb.hresetn = 1'b0;
    wareham_acq_tb.trk_rst_n = 1'b0;
  end

  // Move to func_lo rates once the snapshot is captured and the replay runs: the core to
  // 61.38 MHz, clk_fe to 16.368 MHz and decimation 8. The capture runs at func_hi rates,
  // because the bench matches the stored snapshot against a stream that it starts a fixed
  // number of clk_fe edges after the reset. The core stays on clk_sys, because the
  // workload checks STATUS with the clock select bit clear, so clk_sys takes clk_uso's period.
  initial begin
    wait (wareham_acq_tb.replay_running);
    wareham_acq_tb.sys_half = wareham_acq_tb.uso_half;
    wareham_acq_tb.core_period = 2.0 * wareham_acq_tb.uso_half;
    wareham_acq_tb.fe_half = FE_HALF_FUNC_LO;
    wareham_acq_tb.reg_write(wareham_acq_tb.REG_CONTROL, CONTROL_DECIMATION_8);
    wareham_acq_tb.reg_expect(wareham_acq_tb.REG_CONTROL, CONTROL_DECIMATION_8, "power_func_lo: CONTROL");
    $display("power_func_lo: core clock %0.3f ns, clk_fe %0.3f ns and decimation 8 from %0.3f us",
             wareham_acq_tb.core_period, 2.0 * FE_HALF_FUNC_LO, $realtime / 1000.0);

    // Open the activity window once the decimator has taken the new factor
    #1000.0;
    window_start = $realtime;
    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, wareham_acq_tb.dut);
      $display("power_func_lo: activity of dut into %s from %0.3f us", activity_file, $realtime / 1000.0);
    end
  end

  final begin
    if (window_start < 0.0)
      $display("BENCH FAIL power_func_lo: the activity window never opened");
    else
      $display("power_func_lo: activity window %0.3f us to %0.3f us", window_start / 1000.0, $realtime / 1000.0);
  end

endmodule
