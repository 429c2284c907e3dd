// Requests that meet

  // set up one beat of a burst
  task automatic set_beat(int beat, logic [31:0] addr, bit write, logic [31:0] wdata);
    beat_addr[beat] = addr;
    beat_write[beat] = write;
    beat_wdata[beat] = wdata;
    beat_size[beat] = 3'd2;
  endtask

  task automatic expect_okay_beats(int count, string name);
    for (int k = 0; k < count; k++) begin
      if (beat_error[k]) fail($sformatf("%s: beat %0d to %h ended with ERROR", name, k, beat_addr[k]));
    end
  endtask

  // bench state of a sweep started inside a burst
  task automatic mark_sweep_started(int c, int key);
    sweep_generation[c]++;
    sweep_active[c] = 1'b1;
    sweep_index[c] = 0;
    sweep_key[c] = key;
    sweep_start_serial[c] = boundary_serial;
    sweep_change_time[c][0] = $realtime;
  endtask

  task automatic mark_replay_started();
    replay_running = 1'b1;
    replay_stop_sent = 1'b0;
    boundary_serial++;
    boundary_time = $realtime;
  endtask

  // drop the expected word of one sweep, which a later detection replaced
  task automatic forget_handoff(int key);
    for (int k = 0; k < expected_keys.size(); k++) begin
      if (expected_keys[k] == key) begin
        expected_words.delete(k);
        expected_keys.delete(k);
        return;
      end
    end
    fail($sformatf("no expected handoff word with key %0d", key));
  endtask

  // A flat profile makes MODEL_FREQ equal to BASE_FREQ for any profile
  // shift, so the shift changes only how long the interpolator takes.
  task automatic flatten_profile();
    for (int j = 0; j < 128; j++) bulk[j] = 32'h0;
    bulk_transfer(PROFILE_WINDOW, 128, 1'b1);
  endtask

  task automatic configure_flat(int record, bit threshold_zero, logic [5:0] prn, int shift);
    int c;
    c = rec(record, 1);
    configure_channel(record, threshold_zero, prn);
    reg_write(bias_reg(c, OFS_BASE_FREQ), rec(record, 17));
    reg_write(bias_reg(c, OFS_PROFILE_SHIFT), shift);
  endtask

  // Four sweeps and the replay start in one burst. At the longest profile
  // shift the shared interpolator still serves the later channels when the
  // replay start reaches the core, so the first pass must wait for every
  // bias 0 load.
  task automatic detections_with_commands();
    logic [31:0] status;

    note("collisions: sweep starts and replay start in one burst");
    for (int c = 0; c < 4; c++) configure_flat(REC_SINGLE_CA + c, 1'b1, 6'd1 + c, 24);
    bus_acquire();
    for (int c = 0; c < 4; c++) set_beat(c, bias_reg(c, OFS_SWEEP_CMD), 1'b1, SWEEP_START);
    set_beat(4, REG_COMMAND, 1'b1, CMD_REPLAY_START);
    bus_execute(5);
    bus_release();
    expect_okay_beats(5, "sweep starts and replay start");
    for (int c = 0; c < 4; c++) mark_sweep_started(c, 0);
    mark_replay_started();
    reg_expect(REG_STATUS, ST_VALID | ST_REPLAYING, "STATUS after the burst");

    // commands during the pass, once it has surely begun
    wait_us(5.0);
    note("collisions: commands during a replay");
    reg_write(REG_COMMAND, CMD_CAPTURE | CMD_REPLAY_START);
    reg_expect(REG_STATUS, ST_VALID | ST_REPLAYING | ST_REFUSED, "capture and replay start during a replay");
    reg_write(REG_COMMAND, CMD_REPLAY_START | CMD_REPLAY_STOP);
    replay_stop_sent = 1'b1;
    reg_expect(REG_STATUS, ST_VALID | ST_REPLAYING, "replay start and stop during a replay");
    reg_write(REG_COMMAND, CMD_REPLAY_START);
    reg_expect(REG_STATUS, ST_VALID | ST_REPLAYING | ST_REFUSED, "replay start after a stop, last pass running");
    reg_write(REG_COMMAND, CMD_CAPTURE);
    reg_expect(REG_STATUS, ST_VALID | ST_REPLAYING | ST_REFUSED, "capture after a stop, last pass running");

    // each sweep detects on its first pass, so the replay ends after one
    poll_sweeps(4'hF, pass_us(1));
    wait_replay_idle();
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after the stopped replay", status, ST_VALID | ST_REFUSED);
  endtask

  // A second detection of a channel whose word waits replaces that word,
  // and the new word leaves after the words detected before it.
  task automatic replace_waiting_word();
    note("collisions: queue full, then a word waiting in each channel");
    start_detections(6'd9, 1);
    poll_sweeps(4'hF, pass_us(1));
    wait_replay_idle();
    reg_expect(REG_HANDOFF_STATUS, 32'hF, "HANDOFF_STATUS with the queue full");

    note("collisions: second detection of channel 0 while its word waits");
    reg_write(bias_reg(0, OFS_PRN), 32'd17);
    sweep_prn[0] = 6'd17;

    // a PRN write does not touch the word that already waits
    reg_write(bias_reg(1, OFS_PRN), 32'd18);
    start_sweep(0, 2);
    replay_start();
    poll_sweeps(4'h1, pass_us(1));
    wait_replay_idle();
    reg_expect(REG_HANDOFF_STATUS, 32'hF, "HANDOFF_STATUS after the replacing detection");
    forget_handoff(4 * 1 + 0);

    note("collisions: tracking takes every word");
    ready_mode = 1;
    check_handoffs(10.0);
    reg_expect(REG_HANDOFF_STATUS, 32'h0, "HANDOFF_STATUS after the queue drained");
  endtask

  // THRESHOLD written in the middle of a sweep's second pass is used by
  // that pass's decision.
  task automatic threshold_during_sweep();
    int r;
    logic [31:0] status;
    realtime limit;

    note("collisions: THRESHOLD written during a sweep");
    r = REC_WORKLOAD_E5A;
    configure_flat(r, 1'b0, rec(r, 14), 0);
    start_sweep(2, 0);
    hold_channel(2);
    replay_start();
    limit = $realtime + pass_us(2) * 1000.0;
    do begin
      ahb_idle(20);
      reg_read(bias_reg(2, OFS_SWEEP_STATUS), status);
    end while (status[13:8] == 6'd0 && status[0] && $realtime < limit);
    if (status !== 32'h101) fail($sformatf("SWEEP_STATUS %h, second pass expected", status));
    wait_us(60.0);
    reg_write(bias_reg(2, OFS_THRESHOLD), pass_peak(r, 1));
    replay_stop();

    // the second pass detects, with the best peak still that of the first
    do begin
      ahb_idle(20);
      reg_read(bias_reg(2, OFS_SWEEP_STATUS), status);
    end while (status[0] && $realtime < limit);
    expect_equal("SWEEP_STATUS after the lowered threshold", status, 32'h102);
    reg_expect(bias_reg(2, OFS_BEST_PEAK), rec(r, 34), "BEST_PEAK after the lowered threshold");
    reg_expect(bias_reg(2, OFS_BEST_INFO), rec(r, 35), "BEST_INFO after the lowered threshold");
    reg_expect_masked(REG_IRQ_STATUS, 32'h40, 32'h40, "IRQ_STATUS sweep done after the lowered threshold");
    clear_irq(32'h40);
    expect_handoff({rec(r, 14)[5:0], 2'd2, pass_info(r, 1)[12:8], pass_info(r, 1)[4:0], 6'd1, 8'd0,
                    snapshot_epoch}, 0);
    wait_replay_idle();
    check_handoffs(10.0);
  endtask

  // Sweep starts near a pass boundary of a running replay. A channel runs
  // the first pass that reaches it after its bias 0 load, so each sweep
  // detects on the pass at that boundary or on the next one. The shared
  // interpolator serves the channels in turn, which puts their loads about
  // 11 core cycles apart.
  task automatic starts_near_boundary();
    int start_cycle;
    int target;
    int pass;
    int first_passes;
    int next_passes;
    int shifts [4];
    realtime pass_ns;
    realtime replay_time;
    realtime limit;
    realtime ended [4];
    logic [31:0] status;
    bit any_running;

    note("collisions: sweep starts near a pass boundary");
    pass_ns = PASS_PERIOD * core_period;
    shifts = '{24, 0, 0, 0};
    for (int c = 0; c < 4; c++) configure_flat(REC_SINGLE_CA + c, 1'b1, 6'd33 + c, shifts[c]);
    ready_mode = 1;
    auto_stop = 1'b0;
    bus_acquire();
    start_cycle = hclk_cycles;
    replay_time = $realtime;
    bus_release();
    replay_start();

    // Issue the four starts in one burst 270 ns ahead of the second pass,
    // which brings the first load 4 core cycles before that pass reaches the
    // partitions and the second 7 cycles after.
    target = start_cycle + int'((pass_ns - 270.0) / (2.0 * hclk_half));
    bus_acquire();
    wait_cycle(target);
    for (int c = 0; c < 4; c++) set_beat(c, bias_reg(c, OFS_SWEEP_CMD), 1'b1, SWEEP_START);
    bus_execute(4);
    bus_release();
    expect_okay_beats(4, "sweep starts near a boundary");

    // wait for all four, and note the pass that each one ran
    limit = $realtime + 3.0 * pass_ns;
    ended = '{4{0.0}};
    do begin
      any_running = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (ended[c] == 0.0) begin
          reg_read(bias_reg(c, OFS_SWEEP_STATUS), status);
          if (status[0]) any_running = 1'b1;
          else ended[c] = $realtime;
        end
      end
      if (!replay_stop_sent && $realtime > replay_time + 2.0 * pass_ns + 5000.0) replay_stop();
      if (any_running) ahb_idle(20);
    end while (any_running && $realtime < limit);
    first_passes = 0;
    next_passes = 0;
    for (int c = 0; c < 4; c++) begin
      pass = int'($floor((ended[c] - replay_time) / pass_ns)) - 1;
      if (pass == 1) first_passes++;
      else if (pass == 2) next_passes++;
      else fail($sformatf("channel %0d sweep ended in pass %0d", c, pass));
      note($sformatf("collisions: channel %0d, profile shift %0d, ran pass %0d", c, shifts[c], pass));
      mark_sweep_started(c, pass);
      finish_sweep(c);
    end
    if (first_passes == 0 || next_passes == 0) fail("sweep starts did not span the pass boundary");
    wait_replay_idle();
    auto_stop = 1'b1;
    check_handoffs(10.0);
  endtask

  // sweep commands of an idle channel
  task automatic sweep_commands_idle();
    logic [31:0] status;

    note("collisions: stop of an idle channel, start and stop in one write");
    reg_read(bias_reg(1, OFS_SWEEP_STATUS), status);
    reg_write(bias_reg(1, OFS_SWEEP_CMD), SWEEP_STOP);
    reg_expect(bias_reg(1, OFS_SWEEP_STATUS), status, "SWEEP_STATUS after a stop of an idle channel");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a stop of an idle channel");
    reg_write(bias_reg(1, OFS_SWEEP_CMD), SWEEP_START | SWEEP_STOP);
    reg_expect(bias_reg(1, OFS_SWEEP_STATUS), 32'h1, "SWEEP_STATUS after start and stop in one write");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after start and stop in one write");

    // stop it and disarm the partition with a configuration write
    reg_write(bias_reg(1, OFS_SWEEP_CMD), SWEEP_STOP);
    reg_expect(REG_IRQ_STATUS, 32'h20, "IRQ_STATUS after the stop");
    clear_irq(32'h20);
    reg_write(cfg_reg(1, 0), rec(sweep_record[1], 3));
  endtask

  // commands that meet a front-end reset, a capture or each other
  task automatic commands_idle();
    note("collisions: capture command during a front-end reset");
    set_reset_control(32'h2);
    wait_reset_status(32'h2, 2.0, "front-end soft reset");
    start_capture();
    reg_expect(REG_STATUS, ST_ABORTED, "STATUS after a capture during a front-end reset");
    reg_expect(REG_IRQ_STATUS, IRQ_CAPTURE_ABORTED, "IRQ_STATUS after a capture during a front-end reset");
    set_reset_control(32'h0);
    fe_release = fe_count;
    fe_release_exact = 1'b0;
    wait_reset_status(32'h0, 2.0, "front-end soft reset released");
    reg_expect(REG_STATUS, ST_ABORTED, "STATUS after the front-end release");
    clear_irq(IRQ_CAPTURE_ABORTED);

    // several command bits in one write: stop, then capture, then replay start
    note("collisions: several command bits in one write");
    reg_write(REG_COMMAND, CMD_REPLAY_START);
    reg_expect(REG_STATUS, ST_ABORTED | ST_REFUSED, "replay start without a snapshot");
    reg_write(REG_COMMAND, CMD_CAPTURE | CMD_REPLAY_START | CMD_REPLAY_STOP);
    reg_expect(REG_STATUS, ST_ABORTED, "all three command bits");
    reg_write(REG_COMMAND, CMD_CAPTURE | CMD_REPLAY_START);
    reg_expect(REG_STATUS, ST_CAPTURING, "capture and replay start");
    reg_write(REG_COMMAND, CMD_CAPTURE | CMD_REPLAY_START);
    reg_expect(REG_STATUS, ST_CAPTURING | ST_REFUSED, "capture and replay start during a capture");
    reg_write(REG_COMMAND, CMD_REPLAY_START | CMD_REPLAY_STOP);
    reg_expect(REG_STATUS, ST_CAPTURING, "replay start and stop during a capture");

    // end the capture
    soft_reset_pulse(32'h2, "front-end soft reset");
    wait_irq_status(IRQ_CAPTURE_ABORTED, 5.0, "capture aborted");
    reg_expect(REG_STATUS, ST_ABORTED, "STATUS after the abort");
  endtask

  // Clock select written in quick succession. The phase assertion in the
  // clock mux checks every output phase meanwhile.
  task automatic clock_select_bursts();
    note("collisions: clock select written in quick succession");
    bus_acquire();
    set_beat(0, REG_CONTROL, 1'b1, 32'h1);
    set_beat(1, REG_STATUS, 1'b0, 32'h0);
    set_beat(2, REG_CONTROL, 1'b1, 32'h0);
    set_beat(3, REG_CONTROL, 1'b1, 32'h1);
    set_beat(4, REG_ID, 1'b0, 32'h0);
    bus_execute(5);
    bus_release();
    expect_okay_beats(5, "clock select burst to clk_uso");
    expect_equal("ID read after the clock select writes", beat_rdata[4], ID_VALUE);
    wait_status(ST_USO, ST_USO, 5.0, "core clock after the burst to clk_uso");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after the burst to clk_uso");
    core_period = 2.0 * uso_half;

    bus_acquire();
    set_beat(0, REG_CONTROL, 1'b1, 32'h0);
    set_beat(1, REG_CONTROL, 1'b1, 32'h1);
    set_beat(2, REG_ID, 1'b0, 32'h0);
    set_beat(3, REG_CONTROL, 1'b1, 32'h0);
    bus_execute(4);
    bus_release();
    expect_okay_beats(4, "clock select burst to clk_sys");
    expect_equal("ID read between the clock select writes", beat_rdata[2], ID_VALUE);
    wait_status(ST_USO, 32'h0, 5.0, "core clock after the burst to clk_sys");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after the burst to clk_sys");
    core_period = 2.0 * sys_half;
  endtask

  // A grid read that meets the bias 0 load of a sweep start ends with ERROR
  // or returns the entry as it was. Each step of the profile shift moves the
  // load one core cycle later.
  task automatic grid_read_while_arming();
    int c;
    logic [31:0] address;
    logic [31:0] idle_value;
    int errors_seen;
    int okays_seen;

    note("collisions: grid read while a sweep start arms the channel");
    c = 2;
    reg_write(bias_reg(c, OFS_BASE_FREQ), 32'h0123_4567);
    address = GRID_WINDOW + 32'h1000 * c + 4 * (32 * 3 + 9);
    reg_read(address, idle_value);
    errors_seen = 0;
    okays_seen = 0;
    for (int shift = 0; shift <= 24; shift++) begin
      reg_write(bias_reg(c, OFS_PROFILE_SHIFT), shift);
      bus_acquire();
      set_beat(0, bias_reg(c, OFS_SWEEP_CMD), 1'b1, SWEEP_START);
      set_beat(1, address, 1'b0, 32'h0);
      bus_execute(2);
      bus_release();
      if (beat_error[0]) fail("sweep start before a grid read: ERROR response");
      if (beat_error[1]) begin
        errors_seen++;
      end else begin
        okays_seen++;
        expect_equal($sformatf("grid read at profile shift %0d", shift), beat_rdata[1], idle_value);
      end
      reg_expect(bias_reg(c, OFS_MODEL_FREQ), 32'h0123_4567, "MODEL_FREQ of a flat profile");
      reg_write(bias_reg(c, OFS_SWEEP_CMD), SWEEP_STOP);
      reg_write(cfg_reg(c, 0), 32'h0);
      clear_irq(32'h10 << c);
    end
    note($sformatf("collisions: %0d grid reads ended OKAY, %0d with ERROR", okays_seen, errors_seen));
    if (errors_seen == 0 || okays_seen == 0) fail("profile shift steps did not span the grid read");
  endtask

  task automatic run_collisions();
    prepare_search(0);
    flatten_profile();
    ready_mode = 0;
    detections_with_commands();
    replace_waiting_word();
    threshold_during_sweep();
    starts_near_boundary();
    sweep_commands_idle();
    commands_idle();
    clock_select_bursts();
    grid_read_while_arming();
  endtask

  initial begin
    wait (run_go);
    if (test_name == "collisions") begin
      run_collisions();
      run_done = 1'b1;
    end
  end
