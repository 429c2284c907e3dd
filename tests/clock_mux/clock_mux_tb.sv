// Clock mux switch test

`timescale 1ns/1ps

module tb;

  localparam realtime USO_PERIOD = 16.292ns;
  localparam realtime SCAN_PERIOD = 40.0ns;
  localparam realtime MIN_PHASE = 4.3ns;
  localparam int SWITCHES_EACH_WAY = 20;
  localparam int MAX_REPORTS = 10;

  logic clk_sys;
  logic clk_uso;
  logic scan_clk;
  logic test_mode;
  logic rst_n;
  logic select;
  logic select_next;
  logic clk_core;
  logic uso_active;

  realtime sys_period;
  realtime settle_time;
  int errors;

  `ifdef AND_OR_MUX
  and_or_clock_mux dut (.*);
  `else
  clock_mux dut (.*);
  `endif

  // report a failure
  task automatic fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("tb: ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // sources with unrelated phases
  initial begin
    int sys_half_ps;
    sys_period = 8.6957ns;
    if ($value$plusargs("sys_half_ps=%d", sys_half_ps)) begin
      sys_period = 2.0 * sys_half_ps * 1ps;
    end
    clk_sys = 1'b0;
    #($urandom_range(1, 8695) * 1ps);
    forever #(sys_period / 2.0) clk_sys = ~clk_sys;
  end

  initial begin
    clk_uso = 1'b0;
    if (!$test$plusargs("uso_stopped")) begin
      #($urandom_range(1, 16291) * 1ps);
      forever #(USO_PERIOD / 2.0) clk_uso = ~clk_uso;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #($urandom_range(1, 39999) * 1ps);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // select register in the core domain
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
    end else begin
      select <= select_next;
    end
  end

  // measure every phase at the output
  // The cell models have no delay, so this checks the switching logic only.
  // The phase that follows reset or test mode is not measured, because the
  // test mux may cut it short when test_mode falls.
  realtime last_edge;
  int enabled_edges;
  realtime shortest_high;
  realtime shortest_low;

  always @(clk_core or negedge rst_n or posedge test_mode) begin
    realtime phase;
    string kind;
    if (!rst_n || test_mode) begin
      enabled_edges = 0;
    end else begin
      if (enabled_edges >= 2) begin
        phase = $realtime - last_edge;
        if (clk_core == 1'b0 && phase < shortest_high) shortest_high = phase;
        if (clk_core == 1'b1 && phase < shortest_low) shortest_low = phase;
        if (phase < MIN_PHASE) begin
          kind = clk_core ? "low" : "high";
          fail($sformatf("clk_core %s phase of %0.3f ns is under 4.3 ns", kind, phase / 1ns));
        end
      end
      last_edge = $realtime;
      enabled_edges++;
    end
  end

  // follow the selected source between switches
  // Each check waits 1 ps after an edge of the selected source or of
  // clk_core, so that the zero-delay cells have settled. Edges of the other
  // source start no check, because one of them may fall 1 ps before an edge
  // of the selected source and race with it.
  bit following;
  bit follow_uso;

  task automatic check_follow();
    #1ps;
    if (following && follow_uso && clk_core !== clk_uso) begin
      fail("clk_core does not follow clk_uso");
    end
    if (following && !follow_uso && clk_core !== clk_sys) begin
      fail("clk_core does not follow clk_sys");
    end
  endtask

  always @(clk_sys) begin
    if (following && !follow_uso) check_follow();
  end

  always @(clk_uso) begin
    if (following && follow_uso) check_follow();
  end

  always @(clk_core) begin
    if (following) check_follow();
  end

  // wait for the select register
  // The register is clocked by clk_core, so a dead source would stall the
  // test here. The run ends after 1 us without an edge.
  task automatic wait_for_select();
    fork
      @(select);
      begin
        #1us;
        fail("select register not clocked for 1 us");
        $display("tb: FAIL with %0d errors", errors);
        $fatal(1, "clock mux test failed");
      end
    join_any
    disable fork;
  endtask

  // open a follow window once the switch has settled
  task automatic settle_and_follow(bit expect_uso, string label);
    #(settle_time);
    if (uso_active !== expect_uso) begin
      fail($sformatf("%s: uso_active is %b %0.1f ns after the switch", label, uso_active,
                     settle_time / 1ns));
    end
    follow_uso = expect_uso;
    following = 1'b1;
  endtask

  // close the window
  task automatic close_follow(string label);
    following = 1'b0;
    if (uso_active !== follow_uso) fail($sformatf("%s: uso_active does not match the selected source", label));
  endtask

  // main sequence
  initial begin
    realtime switch_time;
    int to_uso;
    int to_sys;
    int settle_ns;

    settle_time = 100.0ns;
    if ($value$plusargs("settle_ns=%d", settle_ns)) begin
      settle_time = settle_ns * 1ns;
    end

    errors = 0;
    following = 1'b0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    test_mode = 1'b0;
    select_next = 1'b0;
    rst_n = 1'b1;
    #1ns;
    rst_n = 1'b0;
    #200ns;
    rst_n = 1'b1;
    $display("tb: reset released at %0.3f ns, sys period %0.4f ns", $realtime, sys_period / 1ns);

    settle_and_follow(1'b0, "after reset");

    // switch back and forth
    to_uso = 0;
    to_sys = 0;
    while (to_uso < SWITCHES_EACH_WAY || to_sys < SWITCHES_EACH_WAY) begin
      #($urandom_range(150, 650) * 1ns);
      #($urandom_range(1, 999) * 1ps);
      close_follow($sformatf("before switch %0d", to_uso + to_sys + 1));
      select_next = ~select_next;
      wait_for_select();
      switch_time = $realtime;
      if (select) to_uso++;
      else to_sys++;
      $display("tb: switch %0d to %s at %0.3f ns", to_uso + to_sys, select ? "clk_uso" : "clk_sys",
               switch_time / 1ns);
      fork
        begin
          wait (uso_active === select);
          $display("tb:   uso_active followed after %0.3f ns", ($realtime - switch_time) / 1ns);
        end
        #(settle_time);
      join_any
      disable fork;
      settle_and_follow(select, $sformatf("switch %0d", to_uso + to_sys));
    end

    // reset while clk_uso is selected
    #300ns;
    close_follow("before the last switch");
    select_next = 1'b1;
    wait_for_select();
    settle_and_follow(1'b1, "last switch");
    #300ns;
    close_follow("before reset");
    $display("tb: reset with clk_uso selected at %0.3f ns", $realtime);
    rst_n = 1'b0;
    #20ns;
    fork
      begin
        @(clk_core);
        fail("clk_core toggles during reset");
      end
      #1000ns;
    join_any
    disable fork;
    if (clk_core !== 1'b0) fail("clk_core is not low during reset");
    select_next = 1'b0;
    rst_n = 1'b1;
    $display("tb: reset released at %0.3f ns", $realtime);
    settle_and_follow(1'b0, "after second reset");
    #500ns;
    close_follow("after second reset");

    // scan clock in test mode
    $display("tb: test mode at %0.3f ns", $realtime);
    test_mode = 1'b1;
    #1ns;
    repeat (20) begin
      @(scan_clk);
      #1ps;
      if (clk_core !== scan_clk) fail("clk_core does not follow scan_clk in test mode");
    end
    test_mode = 1'b0;
    #200ns;

    // summary
    $display("tb: %0d switches to clk_uso, %0d to clk_sys", to_uso, to_sys);
    $display("tb: shortest high phase %0.3f ns, shortest low phase %0.3f ns", shortest_high / 1ns,
             shortest_low / 1ns);
    if (errors == 0) begin
      $display("tb: PASS");
      $finish;
    end else begin
      $display("tb: FAIL with %0d errors", errors);
      $fatal(1, "clock mux test failed");
    end
  end

endmodule
