// Directed tests of the testbench

  int sender_delay_step = 0;
  int sweep_commit = 0;

  // Registers straight after a reset
  task automatic check_reset_values(input string label);
    logic [31:0] data;
    reg_read(ADDRESS_ID, data);
    reg_read(ADDRESS_CONTROL, data);
    reg_read(ADDRESS_IRQ_ENABLE, data);
    reg_read(ADDRESS_ROWS, data);
    reg_read(ADDRESS_OFFSET, data);
    reg_read(ADDRESS_FORGET, data);
    reg_read(ADDRESS_DELTA, data);
    reg_read(ADDRESS_EVENTS, data);
    if (data !== 0)
      fail($sformatf("%s: EVENTS %02h, expected 0", label, data));
    reg_read(ADDRESS_SOLVE_CYCLES, data);
    if (data !== 0)
      fail($sformatf("%s: SOLVE_CYCLES %0d, expected 0", label, data));
    expect_quiet(label);
    check_coef_registers(-1, label);
    check_irq(0, label);
  endtask

  task automatic need(input string name, output int index, inout bit good);
    load_case(name, index);
    if (index < 0)
      good = 0;
  endtask

  // The writer leaves reset two clk_cap edges after the pin, so 0 to 12 cycles after the pin
  // puts the sender's release 0 to 10 cycles after the writer's
  function automatic int next_delay();
    sender_delay_step++;
    return sender_delay_step % 13;
  endfunction

  // Sustained workload: 512-row and 200-row solves give the throughput figures
  task automatic test_workload();
    int index [2];
    bit good;
    longint long_cycles, short_cycles;
    good = 1;
    need("workload", index[0], good);
    need("short", index[1], good);
    if (!good)
      return;
    power_on();
    check_reset_values("after power-on");
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    capture(index[0]);
    expect_events_now("after capture");
    run_solve(index[0], long_cycles);
    $display("FIGURE solve_cycles %0d", long_cycles);
    if (!same_samples(index[0], index[1])) begin
      capture(index[1]);
      expect_events_now("after capture");
    end
    run_solve(index[1], short_cycles);
    $display("FIGURE row_cycles %0.2f", real'(long_cycles - short_cycles) / real'(case_rows(index[0]) - case_rows(index[1])));
  endtask

  // Flag cases, each bit-exact
  task automatic test_flags();
    int index [4];
    bit good;
    string names [4] = '{"overflow", "underflow", "single_row", "large_delta"};
    logic [3:0] wanted [4] = '{4'b0001, 4'b0010, 4'b0010, 4'b0000};
    good = 1;
    foreach (names[i])
      need(names[i], index[i], good);
    if (!good)
      return;
    power_on();
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_SOLVE_DONE | EVENT_SATURATED);
    foreach (index[i]) begin
      logic [3:0] seen;
      seen = 0;
      for (int tap = 0; tap < TAPS; tap++)
        seen |= case_expected[index[i]][tap][27:24];
      note($sformatf("case %s shows flags %04b", names[i], seen));
      if ((seen & wanted[i]) != wanted[i])
        fail($sformatf("case %s lacks the flags %04b it is meant to test", names[i], wanted[i]));
      solve_checked(index[i]);
      expect_events_now({"after ", names[i]});
    end

    // SET_COUNT counts commits modulo 256
    note("258 one-row solves for SET_COUNT");
    capture(index[2]);
    expect_events_now("after capture");
    program_case(index[2]);
    for (int set = 0; set < 258; set++) begin
      int beats_before;
      beats_before = beats_received;
      push_expected(index[2]);
      reg_write(ADDRESS_CONTROL, CONTROL_START);
      wait_beats(beats_before + TAPS, solve_budget(1), "one-row solve");
      expect_set_count++;
      expect_set_valid = 1;
      if (8'(expect_set_count) inside {8'd1, 8'd127, 8'd128, 8'd129, 8'd255, 8'd0}) begin
        wait_core(4);
        expect_quiet($sformatf("after %0d sets", expect_set_count));
      end
    end
    expect_events |= EVENT_SOLVE_DONE;
    expect_events_now("after 258 sets");
  endtask

  // Solve both ends of the word range, a low-level snapshot at a small DELTA and a
  // full-scale one over the largest row count at the longest forgetting
  task automatic test_range();
    int index [2];
    bit good;
    string names [2] = '{"low_level", "full_scale"};
    good = 1;
    foreach (names[i])
      need(names[i], index[i], good);
    if (!good)
      return;
    power_on();
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    foreach (index[i]) begin
      solve_checked(index[i]);
      expect_events_now({"after ", names[i]});
    end
  endtask

  // Backpressure on the coefficient port, and a set that waits for the one being sent
  task automatic test_backpressure();
    int index [2];
    bit good;
    realtime first_start, second_start;
    int beats_before, valid_count_before;
    longint cycles;
    good = 1;
    need("large_delta", index[0], good);
    need("short", index[1], good);
    if (!good)
      return;
    if (!same_samples(index[0], index[1]))
      fail("cases saturate and short do not share their samples");
    power_on();
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    capture(index[0], 30);
    expect_events_now("after capture");

    // Take a few beats of the first set, then stall
    ready_mode = 1;
    ready_percent = 40;
    beats_before = beats_received;
    valid_count_before = first_valid_count;
    start_solve(index[0], first_start);
    wait_beats(beats_before + 5, solve_budget(case_rows(index[0])), "first set");
    ready_mode = 2;
    wait_core(20);
    note($sformatf("first set stalled after %0d beats", beats_received - beats_before));
    solve_done_checks(index[0], first_start, valid_count_before, cycles);
    expect_status(32'hFFFF_FFFF, quiet_status() | STATUS_SENDING, "first set stalled");
    expect_events_now("first set stalled");

    // Finish a second solve behind the stalled set
    valid_count_before = first_valid_count;
    start_solve(index[1], second_start);
    wait_core(case_rows(index[1]) * 76 + 1500);
    expect_status(32'hFFFF_FFFF, quiet_status() | STATUS_SENDING | STATUS_SOLVE_BUSY, "second set waiting");
    check_coef_registers(index[0], "second set waiting");
    expect_events_now("second set waiting");
    if (first_valid_count != valid_count_before)
      fail("the second set was offered before the first was sent");

    // Drain both with long stretches of backpressure
    ready_mode = 3;
    ready_percent = 50;
    wait_beats(beats_before + 2 * TAPS, 20000, "both sets");
    solve_done_checks(index[1], second_start, valid_count_before, cycles);
    wait_core(8);
    expect_quiet("both sets sent");
    expect_events_now("both sets sent");

    // Random backpressure on a third set
    ready_mode = 1;
    ready_percent = 15;
    run_solve(index[0], cycles);
    ready_mode = 0;
  endtask

  // ARM during a solve is refused until the last capture read
  task automatic test_arm_in_solve();
    int index [2];
    bit good;
    realtime start_time;
    int beats_before, valid_count_before;
    longint cycles;
    good = 1;
    need("short", index[0], good);
    need("underflow", index[1], good);
    if (!good)
      return;
    power_on();
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    capture(index[0]);
    expect_events_now("after capture");

    // Arm at once and in mid-solve
    beats_before = beats_received;
    valid_count_before = first_valid_count;
    start_solve(index[0], start_time);
    note("ARM just after START");
    expect_refused(CONTROL_ARM, EVENT_ARM_ERROR, "ARM just after START");
    wait_core(3000);
    note("ARM in mid-solve");
    expect_refused(CONTROL_ARM, EVENT_ARM_ERROR, "ARM in mid-solve");

    // Arm once every row has entered, and capture a new snapshot while the solve ends
    while (cycles_between(start_time, $realtime) < case_rows(index[0]) * 76 + 150)
      wait_core(16);
    note("ARM after the last row has entered");
    expect_status(STATUS_SOLVE_BUSY, STATUS_SOLVE_BUSY, "before the late ARM");
    begin_capture(index[1]);
    wait_beats(beats_before + TAPS, solve_budget(case_rows(index[0])), "solve with a capture behind it");
    solve_done_checks(index[0], start_time, valid_count_before, cycles);
    finish_capture(index[1], "capture during the solve");
    wait_core(8);
    expect_quiet("after solve and capture");
    expect_events_now("after solve and capture");

    // The new snapshot solves bit-exact
    run_solve(index[1], cycles);

    // ARM and START in one write: START is taken and the ARM is refused
    note("ARM and START in one write");
    beats_before = beats_received;
    valid_count_before = first_valid_count;
    push_expected(index[1]);
    reg_write(ADDRESS_CONTROL, CONTROL_ARM | CONTROL_START);
    start_time = write_time;
    wait_core(40);
    expect_status(32'hFFFF_FFFF, quiet_status() | STATUS_SOLVE_BUSY, "ARM and START in one write");
    expect_events |= EVENT_ARM_ERROR;
    finish_solve(index[1], start_time, beats_before, valid_count_before, cycles);

    // ARM during a capture has no further effect
    note("ARM during a capture");
    begin_capture(index[0], 20);
    wait_sent(500, "capture before a second ARM");
    reg_write(ADDRESS_CONTROL, CONTROL_ARM);
    wait_sent(1500, "capture after a second ARM");
    reg_write(ADDRESS_CONTROL, CONTROL_ARM);
    finish_capture(index[0], "capture with two more ARM writes");
    expect_quiet("capture with two more ARM writes");
    expect_events_now("capture with two more ARM writes");
    run_solve(index[0], cycles);
  endtask

  // Refused configurations, the largest legal ones, and START while busy
  task automatic test_config();
    int index [2];
    bit good;
    realtime start_time;
    int beats_before, valid_count_before;
    longint cycles;
    logic [31:0] events;
    logic [31:0] bad [12][4] = '{
      '{32'd0,    32'd0,    32'd10, 32'h0001_0000},
      '{32'd2034, 32'd0,    32'd10, 32'h0001_0000},
      '{32'd1034, 32'd1000, 32'd9,  32'h0001_0000},
      '{32'd2047, 32'd0,    32'd10, 32'h0001_0000},
      '{32'd1,    32'd2033, 32'd10, 32'h0001_0000},
      '{32'd1,    32'h7FF,  32'd10, 32'h0001_0000},
      '{32'd16,   32'd0,    32'd0,  32'h0001_0000},
      '{32'd16,   32'd0,    32'd13, 32'h0001_0000},
      '{32'd16,   32'd0,    32'd15, 32'h0001_0000},
      '{32'd16,   32'd0,    32'd10, 32'h0000_0000},
      '{32'd16,   32'd0,    32'd10, 32'h8000_0000},
      '{32'd16,   32'd0,    32'd10, 32'hFFFF_FFFF}};
    good = 1;
    need("maxrows", index[0], good);
    need("large_delta", index[1], good);
    if (!good)
      return;
    power_on();
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);

    // START before any capture
    expect_refused(CONTROL_START, EVENT_CONFIG_ERROR, "START without a capture");
    capture(index[0]);
    expect_events_now("after capture");

    // Illegal configurations
    foreach (bad[i]) begin
      note($sformatf("START with ROWS %0d OFFSET %0d FORGET %0d DELTA %08h", bad[i][0], bad[i][1], bad[i][2], bad[i][3]));
      reg_write(ADDRESS_ROWS, bad[i][0]);
      reg_write(ADDRESS_OFFSET, bad[i][1]);
      reg_write(ADDRESS_FORGET, bad[i][2]);
      reg_write(ADDRESS_DELTA, bad[i][3]);
      expect_refused(CONTROL_START, EVENT_CONFIG_ERROR,
                     $sformatf("START with ROWS %0d OFFSET %0d FORGET %0d DELTA %08h", bad[i][0], bad[i][1], bad[i][2], bad[i][3]));
    end

    // The largest legal ROWS for OFFSET 1000, and START while busy
    beats_before = beats_received;
    valid_count_before = first_valid_count;
    start_solve(index[0], start_time);
    wait_core(500);
    note("START while busy");
    expect_refused(CONTROL_START, EVENT_CONFIG_ERROR, "START while busy");
    finish_solve(index[0], start_time, beats_before, valid_count_before, cycles);

    // The largest OFFSET with one row; the values have no reference, so only taps are compared
    note("one row at OFFSET 2032");
    reg_write(ADDRESS_ROWS, 1);
    reg_write(ADDRESS_OFFSET, 2032);
    reg_write(ADDRESS_FORGET, 12);
    reg_write(ADDRESS_DELTA, 32'h7FFF_FFFF);
    for (int tap = 0; tap < TAPS; tap++)
      expected_beats.push_back({32'hF000_0000, 4'(tap), 28'h0});
    beats_before = beats_received;
    reg_write(ADDRESS_CONTROL, CONTROL_START);
    wait_beats(beats_before + TAPS, solve_budget(1), "one row at OFFSET 2032");
    expect_set_count++;
    expect_set_valid = 1;
    wait_core(40);
    take_events(events);
    if (!events[0] || (events & ~(EVENT_SOLVE_DONE | EVENT_SATURATED)) != 0)
      fail($sformatf("one row at OFFSET 2032: EVENTS %02h", events));
    wait_core(8);
    expect_quiet("after one row at OFFSET 2032");

    // START while an arm is pending, and while capturing
    note("START with an arm pending and while capturing");
    quiet_link();
    reg_write(ADDRESS_CONTROL, CONTROL_ARM);
    expect_capture_done = 0;
    captured = -1;
    expect_status(STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE, STATUS_CAPTURE_BUSY, "arm pending");
    expect_refused(CONTROL_START, EVENT_CONFIG_ERROR, "START with an arm pending");
    wait_cap(WRITER_CREDIT_WAIT);
    for (int i = 0; i < SAMPLES; i++)
      link_samples[i] = case_samples[index[1]][i];
    send_next = 0;
    send_total = SAMPLES;
    send_active = 1;
    wait_sent(600, "capture under way");
    expect_refused(CONTROL_START, EVENT_CONFIG_ERROR, "START while capturing");
    finish_capture(index[1], "capture after refused starts");
    expect_events_now("after capture");

    // The largest legal ROWS for OFFSET 0 is accepted; a core reset ends it
    note("START with ROWS 2033, ended by rst_core_n");
    reg_write(ADDRESS_ROWS, 2033);
    reg_write(ADDRESS_OFFSET, 0);
    reg_write(ADDRESS_FORGET, 10);
    reg_write(ADDRESS_DELTA, 32'h0001_0000);
    reg_write(ADDRESS_CONTROL, CONTROL_START);
    wait_core(300);
    expect_status(STATUS_SOLVE_BUSY, STATUS_SOLVE_BUSY, "START with ROWS 2033");
    expect_events_now("START with ROWS 2033");
    core_reset_pulse();
    wait_status(STATUS_CORE_IN_RESET, 0, 100, "after the core reset");
    expect_quiet("after the core reset");

    // A last small_index solve after the reset
    solve_checked(index[1]);
  endtask

  // rst_cap_n alone in each phase of the capture
  task automatic test_cap_reset();
    int index [2];
    bit good;
    logic [31:0] status, events;
    longint cycles;
    good = 1;
    need("large_delta", index[0], good);
    need("underflow", index[1], good);
    if (!good)
      return;
    sender_release_delay = seed % 13;
    power_on();
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_CAPTURE_ABORTED | EVENT_CAPTURE_DONE);

    // Idle with credits held, and in mid-burst of junk beats
    note("rst_cap_n with credits held by the sender");
    wait_cap(40);
    cap_reset_pulse(16, next_delay());
    wait_cap(60);
    send_junk = 1;
    for (int i = 0; i < 4; i++) begin
      note("rst_cap_n in mid-burst");
      wait_cap($urandom_range(40, 5));
      cap_reset_pulse(16, next_delay());
      wait_cap($urandom_range(60, 30));
    end
    quiet_link();
    wait_cap(40);
    expect_quiet("after idle cap resets");
    expect_events_now("after idle cap resets");

    // A long reset shows CAP_IN_RESET
    fork
      cap_reset_pulse(200, next_delay());
      begin
        wait_cap(50);
        expect_status(STATUS_CAP_IN_RESET, STATUS_CAP_IN_RESET, "during a long cap reset");
      end
    join
    wait_cap(40);
    expect_status(STATUS_CAP_IN_RESET, 0, "after a long cap reset");

    // Arm handshake: reset in each cycle after the ARM response
    for (int position = 0; position < 8; position++) begin
      note($sformatf("rst_cap_n %0d clk_cap cycles after ARM", position));
      quiet_link();
      reg_write(ADDRESS_CONTROL, CONTROL_ARM);
      expect_capture_done = 0;
      captured = -1;
      wait_cap(position);
      cap_reset_pulse(16, next_delay());
      wait_cap(60);
      expect_status(STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE, 0, "arm aborted by rst_cap_n");
      expect_events |= EVENT_CAPTURE_ABORTED;
      expect_events_now("arm aborted by rst_cap_n");
    end

    // Mid-capture
    note("rst_cap_n in mid-capture");
    begin_capture(index[1], 20);
    wait_sent(700, "mid-capture");
    cap_reset_pulse(16, next_delay());
    wait_cap(60);
    expect_quiet("capture aborted by rst_cap_n");
    expect_events |= EVENT_CAPTURE_ABORTED;
    expect_events_now("capture aborted by rst_cap_n");

    // Done handshake: reset in each cycle after the last beat
    for (int position = 0; position < 12; position++) begin
      note($sformatf("rst_cap_n %0d clk_cap cycles after the last beat", position));
      begin_capture(index[position % 2]);
      wait_sent(SAMPLES, "capture before the done handshake");
      wait_cap(position);
      cap_reset_pulse(16, next_delay());
      wait_cap(60);
      reg_read(ADDRESS_STATUS, status);
      take_events(events);
      if (status[1])
        fail($sformatf("rst_cap_n %0d cycles after the last beat left CAPTURE_BUSY set", position));
      if (status[0] && events[4])
        fail($sformatf("rst_cap_n %0d cycles after the last beat: CAPTURE_DONE and CAPTURE_ABORTED both set", position));
      if (!status[0] && !events[4])
        fail($sformatf("rst_cap_n %0d cycles after the last beat: neither CAPTURE_DONE nor CAPTURE_ABORTED", position));
      if (status[0] && !events[1])
        fail($sformatf("rst_cap_n %0d cycles after the last beat: CAPTURE_DONE without its event", position));
      expect_capture_done = status[0];
      captured = status[0] ? index[position % 2] : -1;
    end

    // A completed snapshot survives a later reset and solves bit-exact
    if (captured < 0)
      capture(index[0]);
    expect_events = 0;
    take_events(events);
    cap_reset_pulse(16, next_delay());
    wait_cap(60);
    expect_quiet("capture done, then rst_cap_n");
    expect_events_now("capture done, then rst_cap_n");
    run_solve(captured, cycles);

    // A full capture and solve after all that
    capture(index[1], 10);
    expect_events_now("final capture");
    run_solve(index[1], cycles);
  endtask

  // rst_core_n alone in mid-solve, in mid-capture and with clk_cap stopped
  task automatic test_core_reset();
    int index [3];
    bit good;
    realtime start_time;
    logic [31:0] data, status;
    longint cycles;
    good = 1;
    need("short", index[0], good);
    need("underflow", index[1], good);
    need("overflow", index[2], good);
    if (!good)
      return;
    power_on();
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    capture(index[0]);
    expect_events_now("after capture");

    // Mid-solve, with a set also stalled in the send buffer
    ready_mode = 2;
    solve_checked_stalled(index[0]);
    start_solve(index[0], start_time);
    wait_core(2500);
    note("rst_core_n in mid-solve with a set waiting");
    core_reset_pulse();
    ready_mode = 0;

    // An access in the first cycle after the reset
    reg_read(ADDRESS_STATUS, status);
    wait_status(STATUS_CORE_IN_RESET, 0, 100, "after the core reset");
    wait_core(40);
    expect_quiet("after the core reset");
    expect_events_now("after the core reset");
    reg_read(ADDRESS_SOLVE_CYCLES, data);
    if (data !== 0)
      fail($sformatf("SOLVE_CYCLES %0d after the core reset", data));
    check_coef_registers(-1, "after the core reset");
    expect_refused(CONTROL_START, EVENT_CONFIG_ERROR, "START after the core reset");

    // Registers are served during a long core reset
    note("register access during a long core reset");
    capture(index[1]);
    expect_events_now("after capture");
    run_solve(index[1], cycles);
    @(negedge clk_core);
    rst_core_n = 0;
    wait_core(20);
    expect_status(STATUS_CORE_IN_RESET | STATUS_CAPTURE_DONE | STATUS_SET_VALID, STATUS_CORE_IN_RESET, "during a long core reset");
    reg_read(ADDRESS_ID, data);
    check_coef_registers(-1, "during a long core reset");
    reg_write(ADDRESS_CONTROL, CONTROL_ARM, 4'hF, RESPONSE_SLVERR);
    reg_write(ADDRESS_CONTROL, CONTROL_START, 4'hF, RESPONSE_SLVERR);
    core_reset_pulse();
    wait_status(STATUS_CORE_IN_RESET, 0, 100, "after the long core reset");
    wait_core(40);
    expect_quiet("after the long core reset");
    expect_events_now("after the long core reset");

    // Mid-capture, then a write of ARM in the first cycle after the reset
    begin_capture(index[1], 10);
    wait_sent(1000, "mid-capture");
    note("rst_core_n in mid-capture");
    fork
      core_reset_pulse();
      begin
        wait_core(4);
        send_active = 0;
      end
    join
    arm_after_core_reset(index[2]);
    finish_capture(index[2], "capture after a core reset");
    expect_events_now("capture after a core reset");
    run_solve(index[2], cycles);

    // clk_cap stopped in mid-capture, core reset, re-arm, clk_cap restarted
    begin_capture(index[1], 10);
    wait_sent(1200, "capture before clk_cap stops");
    note("clk_cap stopped in mid-capture, then rst_core_n");
    cap_running = 0;
    wait_core(50);
    core_reset_pulse();
    wait_status(STATUS_CORE_IN_RESET, 0, 100, "after the core reset");
    send_active = 0;
    reg_write(ADDRESS_CONTROL, CONTROL_ARM);
    wait_core(400);
    expect_status(STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE, STATUS_CAPTURE_BUSY, "arm pending with clk_cap stopped");
    cap_running = 1;
    wait_cap(60);
    for (int i = 0; i < SAMPLES; i++)
      link_samples[i] = case_samples[index[2]][i];
    send_next = 0;
    send_total = SAMPLES;
    send_active = 1;
    wait_sent(1000, "new capture");
    expect_status(STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE, STATUS_CAPTURE_BUSY, "the old capture must not complete as the new one");
    finish_capture(index[2], "capture after clk_cap restarted");
    expect_events_now("capture after clk_cap restarted");
    run_solve(index[2], cycles);
  endtask

  // A solve whose set stays in the send buffer with coef_ready low
  task automatic solve_checked_stalled(input int index);
    realtime start_time;
    int valid_count_before;
    valid_count_before = first_valid_count;
    start_solve(index, start_time);
    while (first_valid_count == valid_count_before && cycles_between(start_time, $realtime) < solve_budget(case_rows(index)))
      wait_core(16);
    if (first_valid_count == valid_count_before)
      fail("a stalled set was never offered");
    wait_core(4);
    expect_events |= EVENT_SOLVE_DONE | (case_config[index][4][0] ? EVENT_SATURATED : 0);
    expect_set_count++;
    expect_set_valid = 1;
    check_coef_registers(index, "stalled set");
    expect_status(32'hFFFF_FFFF, quiet_status() | STATUS_SENDING, "stalled set");
    expect_events_now("stalled set");
  endtask

  // Write ARM in the first clk_axi cycle after rst_core_n is released
  task automatic arm_after_core_reset(input int index);
    reg_write(ADDRESS_CONTROL, CONTROL_ARM, 4'hF, -1);
    if (last_write_response == RESPONSE_OKAY) begin
      note("ARM just after the core reset was accepted");
    end else if (last_write_response == RESPONSE_SLVERR) begin
      note("ARM just after the core reset was refused with SLVERR");
      wait_status(STATUS_CORE_IN_RESET, 0, 100, "after the core reset");
      wait_core(40);
      expect_status(STATUS_CAPTURE_BUSY, 0, "refused ARM did nothing");
      reg_write(ADDRESS_CONTROL, CONTROL_ARM);
    end else begin
      fail($sformatf("ARM just after the core reset: response %02b", last_write_response));
    end
    expect_capture_done = 0;
    captured = -1;
    wait_core(200);
    expect_status(STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE, STATUS_CAPTURE_BUSY, "arm after the core reset");
    expect_events_now("arm after the core reset");
    quiet_link();
    wait_cap(WRITER_CREDIT_WAIT);
    for (int i = 0; i < SAMPLES; i++)
      link_samples[i] = case_samples[index][i];
    send_next = 0;
    send_total = SAMPLES;
    send_active = 1;
  endtask

  // rst_axi_n alone, AXI responses, WSTRB, W1C and irq
  task automatic test_axi_reset();
    int index [1];
    bit good;
    realtime start_time;
    int beats_before, valid_count_before;
    longint cycles, length;
    logic [31:0] data, events, status;
    logic [1:0] write_response, read_response;
    logic [11:0] unmapped [11] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'hFFC, 12'h002, 12'h015, 12'h043};
    logic [11:0] read_only [5] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_SOLVE_CYCLES, ADDRESS_COEF, ADDRESS_COEF + 12'h3C};
    logic [11:0] together [5] = '{ADDRESS_ROWS, ADDRESS_DELTA, ADDRESS_IRQ_ENABLE, ADDRESS_OFFSET, ADDRESS_FORGET};
    good = 1;
    need("large_delta", index[0], good);
    if (!good)
      return;
    power_on();

    // Error responses
    note("error responses");
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_read(read_only[i], data);
    end
    check_reset_values("after error responses");

    // Byte strobes
    note("byte strobes");
    reg_write(ADDRESS_DELTA, 32'h1234_5678, 4'b0101);
    reg_read(ADDRESS_DELTA, data);
    reg_write(ADDRESS_DELTA, 32'hA5A5_A5A5, 4'b1010);
    reg_read(ADDRESS_DELTA, data);
    reg_write(ADDRESS_ROWS, 32'hFFFF_FFFF, 4'b0001);
    reg_read(ADDRESS_ROWS, data);
    reg_write(ADDRESS_OFFSET, 32'h000B_0733, 4'b0100);
    reg_read(ADDRESS_OFFSET, data);
    reg_write(ADDRESS_OFFSET, 32'h000B_0733, 4'b0011);
    reg_read(ADDRESS_OFFSET, data);
    reg_write(ADDRESS_FORGET, 32'hFFFF_FF07, 4'b1110);
    reg_read(ADDRESS_FORGET, data);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000, 4'b0000);
    reg_read(ADDRESS_IRQ_ENABLE, data);

    // A command bit acts only with its byte strobed
    quiet_link();
    reg_write(ADDRESS_CONTROL, CONTROL_ARM | CONTROL_START, 4'b1110);
    wait_core(40);
    expect_quiet("CONTROL without byte 0");
    expect_events_now("CONTROL without byte 0");

    // Read and write of one register accepted together
    note("read and write of one register together");
    foreach (together[i]) begin
      logic [11:0] address;
      logic [31:0] old_value, new_value;
      address = together[i];
      old_value = model_value(address);
      new_value = $urandom;
      axi_access(1, 1, address, new_value, 4'hF, address, write_response, data, read_response);
      if (write_response !== RESPONSE_OKAY || read_response !== RESPONSE_OKAY)
        fail($sformatf("read and write of %03h: responses %02b and %02b", address, write_response, read_response));
      model_write(address, new_value, 4'hF);
      if (read_time <= write_time && data !== old_value)
        fail($sformatf("read of %03h accepted with its write: %08h, expected the old value %08h", address, data, old_value));
      if (read_time > write_time && data !== model_value(address))
        fail($sformatf("read of %03h accepted after its write: %08h, expected %08h", address, data, model_value(address)));
      if (read_time != write_time)
        note($sformatf("read and write of %03h were accepted in different cycles", address));
      reg_read(address, data);
    end

    // Interrupt enable and write-one-to-clear
    note("interrupt enable and write-one-to-clear");
    reg_write(ADDRESS_IRQ_ENABLE, 0);
    expect_refused(CONTROL_START, EVENT_CONFIG_ERROR, "START without a capture");
    reg_write(ADDRESS_CONTROL, CONTROL_START);
    wait_core(40);
    reg_read(ADDRESS_EVENTS, events);
    if (events !== EVENT_CONFIG_ERROR)
      fail($sformatf("EVENTS %02h, expected CONFIG_ERROR", events));
    check_irq(events, "event with its interrupt disabled");
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_CONFIG_ERROR);
    wait_core(8);
    check_irq(events, "event with its interrupt enabled");
    reg_write(ADDRESS_EVENTS, ~EVENT_CONFIG_ERROR);
    reg_read(ADDRESS_EVENTS, events);
    if (events !== EVENT_CONFIG_ERROR)
      fail($sformatf("EVENTS %02h after writing zero to its bit, expected CONFIG_ERROR", events));
    wait_core(8);
    check_irq(events, "after writing zero to the event");
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL & ~EVENT_CONFIG_ERROR);
    wait_core(8);
    check_irq(events, "event with its interrupt disabled again");
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    wait_core(8);
    check_irq(events, "event with every interrupt enabled");
    reg_write(ADDRESS_EVENTS, EVENT_ALL, 4'b0000);
    reg_read(ADDRESS_EVENTS, events);
    if (events !== EVENT_CONFIG_ERROR)
      fail($sformatf("EVENTS %02h after a clear without byte 0 strobed, expected CONFIG_ERROR", events));
    axi_access(1, 1, ADDRESS_EVENTS, EVENT_ALL, 4'hF, ADDRESS_EVENTS, write_response, data, read_response);
    if (read_time == write_time && data !== EVENT_CONFIG_ERROR)
      fail($sformatf("read of EVENTS accepted with its clear: %02h, expected the bits before the clear", data));
    if (read_time != write_time)
      note("read and clear of EVENTS were accepted in different cycles");
    expect_events_now("write-one-to-clear");

    // A solve for reference length
    capture(index[0]);
    expect_events_now("after capture");
    run_solve(index[0], length);

    // rst_axi_n in mid-solve: the solve ends unchanged
    beats_before = beats_received;
    valid_count_before = first_valid_count;
    start_solve(index[0], start_time);
    wait_core(int'(length / 3));
    note("rst_axi_n in mid-solve");
    axi_reset_pulse();
    reg_read(ADDRESS_ID, data);
    expect_status(32'hFFFF_FFFF, quiet_status() | STATUS_SOLVE_BUSY, "after rst_axi_n in mid-solve");
    check_reset_values_core_busy("after rst_axi_n in mid-solve");
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    finish_solve(index[0], start_time, beats_before, valid_count_before, cycles);

    // rst_axi_n over the end of a solve: the events wait as levels
    beats_before = beats_received;
    valid_count_before = first_valid_count;
    start_solve(index[0], start_time);
    while (cycles_between(start_time, $realtime) < length - 200)
      wait_core(8);
    note("rst_axi_n over the end of a solve");
    axi_reset_pulse(int'((400 + 16 * TAPS) / 2));
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    wait_beats(beats_before + TAPS, 4000, "solve across rst_axi_n");
    solve_done_checks(index[0], start_time, valid_count_before, cycles);
    wait_core(8);
    expect_quiet("after a solve across rst_axi_n");
    expect_events_now("after a solve across rst_axi_n");

    // rst_axi_n in each cycle of a START write. The reset takes effect three clk_axi edges
    // after the pin, so the write is presented from four cycles before the pin to three after.
    for (int position = 0; position < 8; position++) begin
      int beats_at_start;
      note($sformatf("START write presented %0d clk_axi cycles from rst_axi_n", position - 3));
      program_case(index[0]);
      push_expected(index[0]);
      beats_at_start = beats_received;
      valid_count_before = first_valid_count;
      fork
        begin
          repeat (position) axi_tick();
          reg_write(ADDRESS_CONTROL, CONTROL_START, 4'hF, -1);
        end
        begin
          repeat (4) axi_tick();
          axi_reset_pulse();
        end
      join
      start_time = write_time;
      wait_core(40);
      reg_read(ADDRESS_STATUS, status);
      if (status[2]) begin
        note("the START went through");
        wait_beats(beats_at_start + TAPS, solve_budget(case_rows(index[0])), "START across rst_axi_n");
        expect_set_count++;
        expect_set_valid = 1;
        check_coef_registers(index[0], "START across rst_axi_n");
        take_events(events);
        if ((events & ~(EVENT_SOLVE_DONE | EVENT_SATURATED)) != 0 || !events[0])
          fail($sformatf("START across rst_axi_n: EVENTS %02h", events));
      end else begin
        note("the START was lost");
        wait_core(case_rows(index[0]) * 80 + 2000);
        if (beats_received != beats_at_start)
          fail("a START lost in rst_axi_n still produced beats");
        repeat (TAPS) void'(expected_beats.pop_back());
        take_events(events);
        if (events != 0)
          fail($sformatf("START lost in rst_axi_n: EVENTS %02h", events));
      end
      expect_quiet("after START across rst_axi_n");
    end
  endtask

  task automatic check_reset_values_core_busy(input string label);
    logic [31:0] data;
    reg_read(ADDRESS_CONTROL, data);
    reg_read(ADDRESS_IRQ_ENABLE, data);
    reg_read(ADDRESS_ROWS, data);
    reg_read(ADDRESS_OFFSET, data);
    reg_read(ADDRESS_FORGET, data);
    reg_read(ADDRESS_DELTA, data);
    reg_read(ADDRESS_EVENTS, data);
    if (data !== 0)
      fail($sformatf("%s: EVENTS %02h, expected 0", label, data));
  endtask

  // Resets at their minimum lengths, alone and together, swept over the crossings
  task automatic test_reset_sweep();
    int small_index, first;
    longint cycles;
    logic [31:0] data;
    load_case(small_case, small_index);
    if (small_index < 0)
      return;
    power_on();
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    capture(small_index);
    expect_events_now("after capture");
    run_solve(small_index, cycles);
    reg_read(ADDRESS_SOLVE_CYCLES, data);
    sweep_commit = int'(data);

    // Odd seeds sweep the capture crossings, even seeds the command and event crossings
    first = seed % 2 == 1 ? 0 : 2;
    for (int activity = first; activity < first + 2; activity++)
      for (int kind = 0; kind < 4; kind++)
        for (int position = 0; position < 12; position++) begin
          reset_during(activity, kind, position, small_index);
          recover(small_index, activity, kind);
        end

    // Random start states
    for (int step = 0; step < 8; step++) begin
      int kind;
      kind = $urandom_range(3);
      reset_during(4 + first / 2, kind, $urandom_range(10000), small_index);
      recover(small_index, 4 + first / 2, kind);
    end
  endtask

  task automatic apply_resets(input int kind);
    string names [4] = '{"rst_core_n", "rst_axi_n", "rst_cap_n", "all three resets"};
    note($sformatf("%s at its minimum length", names[kind]));
    case (kind)
      0: core_reset_pulse();
      1: axi_reset_pulse();
      2: cap_reset_pulse(16, $urandom_range(12));
      default: fork
        core_reset_pulse();
        axi_reset_pulse();
        cap_reset_pulse(16, $urandom_range(12));
      join
    endcase
  endtask

  // Write a command, and reset a number of clk_core cycles after the write is presented
  task automatic command_with_reset(input logic [31:0] command, input int kind, input int position);
    fork
      reg_write(ADDRESS_CONTROL, command, 4'hF, -1);
      begin
        axi_tick();
        wait_core(position);
        apply_resets(kind);
      end
    join
  endtask

  // Start an activity and reset in one cycle of its crossing
  task automatic reset_during(input int activity, input int kind, input int position, input int small_index);
    realtime start_time;
    case (activity)
      0: begin
        note($sformatf("reset %0d clk_core cycles into an ARM write", position));
        quiet_link();
        expect_capture_done = 0;
        captured = -1;
        command_with_reset(CONTROL_ARM, kind, position);
      end
      1: begin
        note($sformatf("reset %0d clk_cap cycles after the last beat of a capture", position));
        begin_capture(small_index);
        wait_sent(SAMPLES, "capture before the sweep");
        wait_cap(position);
        apply_resets(kind);
      end
      2: begin
        note($sformatf("reset %0d clk_core cycles into a START write", position));
        program_case(small_index);
        push_expected(small_index);
        command_with_reset(CONTROL_START, kind, position);
      end
      3: begin
        note($sformatf("reset %0d clk_core cycles from the commit of a solve", position - 6));
        program_case(small_index);
        push_expected(small_index);
        reg_write(ADDRESS_CONTROL, CONTROL_START);
        start_time = write_time;
        while (cycles_between(start_time, $realtime) < sweep_commit - 6 + position)
          @(negedge clk_core);
        apply_resets(kind);
      end
      4: begin
        note($sformatf("reset after beat %0d of a capture", position % SAMPLES));
        begin_capture(small_index, 10);
        wait_sent(position % SAMPLES, "capture before the reset");
        apply_resets(kind);
      end
      default: begin
        note($sformatf("reset %0d clk_core cycles into a solve, with coef_ready random", position % (sweep_commit + 40)));
        program_case(small_index);
        push_expected(small_index);
        ready_mode = 1;
        ready_percent = 20;
        reg_write(ADDRESS_CONTROL, CONTROL_START);
        start_time = write_time;
        while (cycles_between(start_time, $realtime) < position % (sweep_commit + 40))
          @(negedge clk_core);
        apply_resets(kind);
      end
    endcase
  endtask

  // Bring the block back to a known state, then a capture and a solve must be bit-exact
  task automatic recover(input int small_index, input int activity, input int kind);
    logic [31:0] status, events;
    longint cycles;
    int waited;

    // Access the block at once; a core reset leaves no capture, solve or set
    reg_read(ADDRESS_STATUS, status);
    if ((kind == 0 || kind == 3) && (status & (STATUS_CAPTURE_DONE | STATUS_SOLVE_BUSY | STATUS_SET_VALID | STATUS_SENDING | STATUS_SET_COUNT)) != 0)
      fail($sformatf("STATUS %08h just after a core reset", status));
    reg_write(ADDRESS_IRQ_ENABLE, EVENT_ALL);
    wait_status(STATUS_CORE_IN_RESET | STATUS_CAP_IN_RESET, 0, 200, "after the reset");

    // Let a solve or a stream that survived the reset finish
    waited = 0;
    while (send_active && waited < 40 * SAMPLES) begin
      wait_cap(16);
      waited += 16;
    end
    wait_status(STATUS_SOLVE_BUSY | STATUS_SENDING, 0, solve_budget(case_rows(small_index)) + 16 * 400, "solve after the reset");
    ready_mode = 0;
    wait_core(40);
    if (expected_beats.size() == TAPS)
      expected_beats.delete();
    else if (expected_beats.size() != 0)
      fail($sformatf("%0d beats of a set are missing after the reset", expected_beats.size()));
    reg_read(ADDRESS_STATUS, status);
    take_events(events);
    if (events & (EVENT_ARM_ERROR))
      fail($sformatf("EVENTS %02h after the reset", events));
    if (status[1] && !send_active && activity != 0)
      fail($sformatf("STATUS %08h: a capture is still busy after the reset", status));
    if (kind == 2 && activity == 1 && status[0] == events[4])
      fail($sformatf("rst_cap_n in the done handshake: STATUS %08h and EVENTS %02h, expected exactly one of CAPTURE_DONE and CAPTURE_ABORTED", status, events));
    expect_set_count = status[15:8];
    expect_set_valid = status[3];

    // An arm left pending gets its stream
    if (status[1]) begin
      note("an arm survived the reset");
      wait_cap(WRITER_CREDIT_WAIT);
      for (int i = 0; i < SAMPLES; i++)
        link_samples[i] = case_samples[small_index][i];
      send_next = 0;
      send_total = SAMPLES;
      send_active = 1;
      finish_capture(small_index, "capture after the reset");
    end else if (status[0]) begin
      note("the capture survived the reset");
      expect_capture_done = 1;
      captured = small_index;
    end else begin
      capture(small_index);
    end
    expect_events = 0;
    take_events(events);
    expect_quiet("before the solve after the reset");
    program_case(small_index);
    run_solve(small_index, cycles);
  endtask

  // Reset pins at random phases, with every port handshake offered while the logic is in reset
  task automatic test_port_reset();
    int index;
    load_case("single_row", index);
    if (index < 0)
      return;
    power_on();

    // Register port in func, then in test, each trial in its own part of the clk_axi period
    for (int trial = 0; trial < 8; trial++)
      axi_port_reset(trial % 4, 0, trial, 8);
    axi_port_reset(0, 1, 0, 2);
    axi_port_reset(3, 1, 1, 2);

    // Coefficient port in func, then in test
    for (int trial = 0; trial < 4; trial++)
      core_port_reset(index, 0, trial, 4);
    for (int trial = 0; trial < 2; trial++)
      core_port_reset(index, 1, trial, 2);

    // Send a whole set once more
    ready_mode = 0;
    solve_checked(index);
  endtask

  // A time inside one slice of a period, at least 0.1 ns from either edge
  function automatic realtime random_phase(input realtime period, input int slice = 0, input int slices = 1);
    realtime phase;
    phase = period * slice / slices + $urandom_range(int'(period * 1000.0 / slices)) * 0.001;
    if (phase < 0.1)
      phase = 0.1;
    if (phase > period - 0.1)
      phase = period - 0.1;
    return phase;
  endfunction

  function automatic string axi_outputs_high();
    string names;
    names = "";
    if (s_axi_awready !== 0)
      names = {names, " s_axi_awready"};
    if (s_axi_wready !== 0)
      names = {names, " s_axi_wready"};
    if (s_axi_arready !== 0)
      names = {names, " s_axi_arready"};
    if (s_axi_bvalid !== 0)
      names = {names, " s_axi_bvalid"};
    if (s_axi_rvalid !== 0)
      names = {names, " s_axi_rvalid"};
    return names;
  endfunction

  function automatic string axi_handshakes();
    string names;
    names = "";
    if (s_axi_awvalid && s_axi_awready)
      names = {names, " write address"};
    if (s_axi_wvalid && s_axi_wready)
      names = {names, " write data"};
    if (s_axi_arvalid && s_axi_arready)
      names = {names, " read address"};
    if (s_axi_bvalid && s_axi_bready)
      names = {names, " write response"};
    if (s_axi_rvalid && s_axi_rready)
      names = {names, " read data"};
    return names;
  endfunction

  // Offer a transfer on all five channels of the register port
  task automatic offer_all_channels();
    s_axi_awaddr = ADDRESS_DELTA;
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = ADDRESS_ID;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_arvalid = 1;
    s_axi_bready = 1;
    s_axi_rready = 1;
  endtask

  // Leave a write response, a read response or both waiting with their ready low
  task automatic hold_responses(input bit write, input bit read, input string label);
    bit address_taken, data_taken, read_taken;
    axi_tick();
    if (write) begin
      s_axi_awaddr = ADDRESS_DELTA;
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
    end
    if (read) begin
      s_axi_araddr = ADDRESS_ID;
      s_axi_arvalid = 1;
    end
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge clk_axi);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      read_taken = s_axi_arvalid && s_axi_arready;
      @(negedge clk_core);
      if (address_taken)
        s_axi_awvalid = 0;
      if (data_taken)
        s_axi_wvalid = 0;
      if (read_taken)
        s_axi_arvalid = 0;
      if ((!write || s_axi_bvalid) && (!read || s_axi_rvalid))
        return;
    end
    fail($sformatf("%s: no response to hold (bvalid %0b rvalid %0b)", label, s_axi_bvalid, s_axi_rvalid));
  endtask

  // rst_axi_n at a random phase of clk_axi. The register block is in reset from the third
  // clk_axi edge after the pin falls, or from the first with test_mode high.
  task automatic axi_port_reset(input int kind, input bit in_test, input int slice, input int slices);
    string kinds [4] = '{"port idle", "write response waiting", "read response waiting", "both responses waiting"};
    realtime phase;
    string label, names;
    logic [31:0] data;
    int closed_edge;

    // Prepare the port
    axi_idle();
    wait_core(4);
    if (kind != 0)
      hold_responses(kind == 1 || kind == 3, kind == 2 || kind == 3, kinds[kind]);

    // Drop the pin, and raise test_mode with it so that no edge passes in test out of reset
    @(posedge clk_axi);
    phase = random_phase(2 * core_period, slice, slices);
    #(phase);
    label = $sformatf("rst_axi_n %0.3f ns after a clk_axi edge, %s", phase, kinds[kind]);
    if (in_test)
      label = {label, ", test_mode high"};
    note(label);
    test_mode = in_test;
    rst_axi_n = 0;
    closed_edge = in_test ? 1 : 4;
    if (in_test)
      offer_all_channels();

    // Offer every channel from the cycle before the first edge in reset; nothing may move
    for (int edge_number = 1; edge_number <= 9; edge_number++) begin
      @(posedge clk_axi);
      if (edge_number >= closed_edge) begin
        names = axi_handshakes();
        if (names != "")
          fail($sformatf("%s: handshake at clk_axi edge %0d after the pin fell:%s", label, edge_number, names));
        else if (axi_outputs_high() != "")
          fail($sformatf("%s: high before clk_axi edge %0d after the pin fell:%s", label, edge_number, axi_outputs_high()));
      end
      if (edge_number == 9)
        break;
      @(negedge clk_core);
      if (edge_number == 3 && !in_test) begin
        names = axi_outputs_high();
        if (names != "")
          fail($sformatf("%s: high in the cycle after the third clk_axi edge:%s", label, names));
        offer_all_channels();
      end

      // Leave test while the pin is still low, once the synchronizer holds the reset too
      if (edge_number == 5)
        test_mode = 0;
      if (edge_number == 8)
        axi_idle();
    end

    // Release at a random phase; the readies rise within four clk_axi cycles
    phase = random_phase(2 * core_period);
    #(phase);
    rst_axi_n = 1;
    model_reset();
    expect_events = 0;
    repeat (4) @(posedge clk_axi);
    @(negedge clk_core);
    if (s_axi_awready !== 1 || s_axi_wready !== 1 || s_axi_arready !== 1)
      fail($sformatf("%s: awready %0b wready %0b arready %0b four clk_axi cycles after the release",
                     label, s_axi_awready, s_axi_wready, s_axi_arready));

    // Check a reset value, then write and read back
    reg_read(ADDRESS_DELTA, data);
    reg_write(ADDRESS_DELTA, $urandom);
    reg_read(ADDRESS_DELTA, data);
    reg_read(ADDRESS_ID, data);
  endtask

  // Raise coef_ready at once rather than at the sink's next falling edge, because in test
  // the reset acts at the first clk_core edge after the pin
  task automatic raise_coef_ready();
    ready_mode = 0;
    sink.coef_ready = 1;
  endtask

  // rst_core_n at a random phase of clk_core while tap 0 of a committed set waits for coef_ready.
  // The core is in reset from the third clk_core edge after the pin falls, or from the first in test.
  task automatic core_port_reset(input int index, input bit in_test, input int slice, input int slices);
    realtime phase;
    string label;
    int beats_before, closed_edge;
    logic [31:0] offered;

    // Offer a set with coef_ready low
    if (captured < 0) begin
      capture(index);
      expect_events_now("after capture");
    end
    ready_mode = 2;
    solve_checked_stalled(index);
    @(negedge clk_core);
    offered = coef_data;
    if (coef_valid !== 1 || offered[31:28] != 0)
      fail($sformatf("tap 0 not offered before rst_core_n (coef_valid %0b, coef_data %08h)", coef_valid, offered));
    beats_before = beats_received;

    // Drop the pin, and raise test_mode with it so that no edge passes in test out of reset
    @(posedge clk_core);
    phase = random_phase(core_period, slice, slices);
    #(phase);
    label = $sformatf("rst_core_n %0.3f ns after a clk_core edge", phase);
    if (in_test)
      label = {label, ", test_mode high"};
    note(label);
    test_mode = in_test;
    rst_core_n = 0;
    closed_edge = in_test ? 1 : 4;
    if (in_test)
      raise_coef_ready();

    // Raise coef_ready in the cycle after the third edge; no beat may move
    for (int edge_number = 1; edge_number <= 17; edge_number++) begin
      @(posedge clk_core);
      if (edge_number == closed_edge && coef_ready !== 1)
        fail($sformatf("%s: coef_ready is not high at clk_core edge %0d", label, edge_number));
      if (edge_number >= closed_edge && coef_valid !== 0) begin
        if (coef_ready)
          fail($sformatf("%s: beat %08h moved at clk_core edge %0d after the pin fell", label, coef_data, edge_number));
        else
          fail($sformatf("%s: coef_valid high before clk_core edge %0d after the pin fell", label, edge_number));
      end
      if (edge_number == 3)
        ready_mode = 0;

      // Leave test while the pin is still low, once the synchronizer holds the reset too
      if (edge_number == 5 && in_test) begin
        @(negedge clk_core);
        test_mode = 0;
      end
    end

    // Release at a random phase; the set is dropped
    phase = random_phase(core_period);
    #(phase);
    rst_core_n = 1;
    expected_beats.delete();
    expect_capture_done = 0;
    expect_set_valid = 0;
    expect_set_count = 0;
    captured = -1;

    // Nothing more moves, and the core comes back empty
    wait_status(STATUS_CORE_IN_RESET, 0, 100, {label, ", release"});
    wait_core(40);
    if (beats_received != beats_before)
      fail($sformatf("%s: %0d beats moved after the pin fell", label, beats_received - beats_before));
    expect_quiet({label, ", after the release"});
    expect_events_now({label, ", after the release"});
  endtask
