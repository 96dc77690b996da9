// Back-substitution unit testbench

`timescale 1ns/1ps

module tb_backsub;

  localparam int TAPS      = 16;
  localparam int SET_LINES = TAPS * (TAPS + 1) + 1 + TAPS;
  localparam int MAX_SETS  = 64;
  localparam int WATCHDOG  = 400000;

  logic clk_core = 1'b0;
  always #4.237 clk_core = ~clk_core;

  logic        rst;
  logic        clock_enable;
  logic        start;
  logic        solve_saturated;
  logic        read_valid;
  logic [3:0]  read_row;
  logic [4:0]  read_col;
  logic [31:0] read_data;
  logic        read_data_valid;
  logic        coef_valid;
  logic        coef_ready;
  logic [31:0] coef_data;
  logic [3:0]  coef_read_index;
  logic [31:0] coef_read_data;
  logic        busy;
  logic        set_committed;
  logic        set_valid;
  logic        sending;
  logic [7:0]  set_count;

  fpe_backsub dut (
    .clk_core        (clk_core),
    .rst             (rst),
    .test_mode       (1'b0),
    .clock_enable    (clock_enable),
    .start           (start),
    .solve_saturated (solve_saturated),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_col        (read_col),
    .read_data       (read_data),
    .read_data_valid (read_data_valid),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_read_index (coef_read_index),
    .coef_read_data  (coef_read_data),
    .busy            (busy),
    .set_committed   (set_committed),
    .set_valid       (set_valid),
    .sending         (sending),
    .set_count       (set_count)
  );

  // Vector sets
  logic [31:0] set_words [1 + MAX_SETS * SET_LINES];
  int          set_total;
  string       folder;

  function automatic logic [31:0] set_word(input int set, input int line);
    return set_words[1 + set * SET_LINES + line];
  endfunction

  // Bench state
  longint      cycle;
  int          failures;
  int          beats_checked;
  int          readbacks_checked;
  int          committed;
  int          accepted;
  int          reads_this_solve;
  logic [3:0]  flags_seen;
  int          mode;
  int          enable_mode;
  logic [31:0] expected_beats [$];
  int          beat_set [$];
  int          solve_order [$];
  int          shown_set;
  longint      start_cycle [MAX_SETS];
  logic        measured [MAX_SETS];
  int          cycles_min;
  int          cycles_max;
  int          cycles_count;
  int          held_cycles;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("tb_backsub: cycle %0d: %s", cycle, message);
    end
  endtask

  // Word memory behind the read port, three cycles of latency
  logic [31:0] memory [TAPS][TAPS + 1];
  logic        pipe_valid [3];
  logic [31:0] pipe_data [3];

  always @(posedge clk_core) begin
    pipe_valid[0] <= read_valid;
    pipe_data[0]  <= read_valid ? memory[read_row][read_col] : $urandom;
    pipe_valid[1] <= pipe_valid[0];
    pipe_data[1]  <= pipe_data[0];
    pipe_valid[2] <= pipe_valid[1];
    pipe_data[2]  <= pipe_data[1];
    if (!rst && read_valid) begin
      reads_this_solve++;
      if ((read_col > 5'd16) || ((read_col != 5'd16) && (read_col < {1'b0, read_row}))) begin
        fail($sformatf("read outside the factor: row %0d col %0d", read_row, read_col));
      end
    end
  end

  assign read_data       = pipe_data[2];
  assign read_data_valid = pipe_valid[2];

  // Ready patterns: steady, random, long stalls, mostly stalled
  int stall_left;

  always @(posedge clk_core) begin
    case (mode)
      0: coef_ready <= 1'b1;
      1: coef_ready <= $urandom_range(1, 0) == 1;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          coef_ready <= 1'b0;
        end else if ($urandom_range(15, 0) == 0) begin
          stall_left = $urandom_range(400, 100);
          coef_ready <= 1'b0;
        end else begin
          coef_ready <= 1'b1;
        end
      end
      default: coef_ready <= $urandom_range(39, 0) == 0;
    endcase
    case (enable_mode)
      0: clock_enable <= 1'b0;
      1: clock_enable <= 1'b1;
      default: clock_enable <= $urandom_range(1, 0) == 1;
    endcase
    coef_read_index <= 4'($urandom);
  end

  // Check the port, the status and the readback every cycle
  logic        last_valid;
  logic        last_ready;
  logic [31:0] last_data;
  logic        last_busy;

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > WATCHDOG) begin
      $display("tb_backsub: FAIL, watchdog at cycle %0d", cycle);
      $finish;
    end

    if (rst) begin
      last_valid = 1'b0;
      last_busy  = 1'b0;
    end else begin
      if (start && (solve_order.size() != 0)) begin
        start_cycle[solve_order[$]] = cycle;
      end
      if (set_committed) begin
        if (reads_this_solve != TAPS * (TAPS + 1) / 2 + TAPS) begin
          fail($sformatf("%0d reads in the solve", reads_this_solve));
        end
        committed++;
        if (solve_order.size() == 0) begin
          fail("commit with no solve started");
        end else begin
          shown_set = solve_order.pop_front();
        end
        if (accepted != TAPS * (committed - 1)) begin
          fail($sformatf("commit while %0d beats of the previous set are outstanding", TAPS * (committed - 1) - accepted));
        end
        if (busy) begin
          fail("busy still high after the commit");
        end
      end
      if (dut.result_ready && busy && sending) begin
        held_cycles++;
      end
      if (last_busy && !busy && !set_committed) begin
        fail("busy fell without a commit");
      end
      if (sending !== (accepted < TAPS * committed)) begin
        fail($sformatf("sending %b with %0d of %0d beats accepted", sending, accepted, TAPS * committed));
      end
      if (set_count !== 8'(committed)) begin
        fail($sformatf("set_count %0d, expected %0d", set_count, committed));
      end
      if (set_valid !== (committed > 0)) begin
        fail("set_valid wrong");
      end

      // Compare the readback with the set on show
      if (committed == 0) begin
        if (coef_read_data !== 32'd0) begin
          fail($sformatf("readback %h before any set", coef_read_data));
        end
      end else if (coef_read_data !== set_word(shown_set, TAPS * (TAPS + 1) + 1 + int'(coef_read_index))) begin
        fail($sformatf("readback tap %0d: %h, expected %h", coef_read_index, coef_read_data,
                       set_word(shown_set, TAPS * (TAPS + 1) + 1 + int'(coef_read_index))));
      end else begin
        readbacks_checked++;
      end

      // Check that a beat is held until it is accepted
      if (last_valid && !last_ready && (!coef_valid || (coef_data !== last_data))) begin
        fail("beat changed or dropped before it was accepted");
      end

      if (coef_valid && coef_ready) begin
        if (expected_beats.size() == 0) begin
          fail($sformatf("unexpected beat %h", coef_data));
        end else begin
          logic [31:0] expected;
          int          set;
          expected = expected_beats.pop_front();
          set      = beat_set.pop_front();
          if (coef_data !== expected) begin
            fail($sformatf("set %0d beat %h, expected %h", set, coef_data, expected));
          end
          beats_checked++;
          flags_seen |= coef_data[27:24];
          if (coef_data[31:28] == 4'd15) begin
            if (measured[set]) begin
              int cycles;
              cycles = int'(cycle - start_cycle[set]);
              cycles_min = (cycles < cycles_min) ? cycles : cycles_min;
              cycles_max = (cycles > cycles_max) ? cycles : cycles_max;
              cycles_count++;
            end
          end
        end
        accepted++;
      end
      last_valid = coef_valid;
      last_ready = coef_ready;
      last_data  = coef_data;
      last_busy  = busy;
    end
  end

  // Check that nothing is offered after the first reset edge
  logic last_rst;

  always @(posedge clk_core) begin
    if (rst && last_rst && (coef_valid || set_valid || busy || sending || read_valid)) begin
      fail("port or status active in reset");
    end
    last_rst <= rst;
  end

  task automatic flush();
    expected_beats.delete();
    beat_set.delete();
    solve_order.delete();
    committed = 0;
    accepted  = 0;
  endtask

  // Drive the unit a little after the edge, because a gated clock sees an
  // input changed at its own edge one delta later than the plain clock does
  task automatic apply_reset(input int length);
    #1;
    rst = 1'b1;
    repeat (length) @(posedge clk_core);
    flush();
    #1;
    rst = 1'b0;
  endtask

  task automatic load_set(input int set);
    for (int i = 0; i < TAPS; i++) begin
      for (int j = 0; j <= TAPS; j++) begin
        memory[i][j] = set_word(set, i * (TAPS + 1) + j);
      end
    end
  endtask

  task automatic start_set(input int set, input logic measure);
    logic [31:0] saturated_word;
    load_set(set);
    saturated_word  = set_word(set, TAPS * (TAPS + 1));
    measured[set]   = measure;
    #1;
    solve_saturated = saturated_word[0];
    start           = 1'b1;
    reads_this_solve = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      expected_beats.push_back(set_word(set, TAPS * (TAPS + 1) + 1 + tap));
      beat_set.push_back(set);
    end
    solve_order.push_back(set);
    @(posedge clk_core);
    #1;
    start           = 1'b0;
    solve_saturated = 1'b0;
    @(posedge clk_core);
    if (!busy) begin
      fail("busy not raised after start");
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/BACKSUB/vectors";
    end
    $readmemh({folder, "/sets.hex"}, set_words);
    set_total = int'(set_words[0]);
    if ((set_total < 1) || (set_total > MAX_SETS) || $isunknown(set_words[0])) begin
      $display("tb_backsub: FAIL, cannot read %s/sets.hex", folder);
      $finish;
    end
    if ($isunknown(set_word(set_total - 1, SET_LINES - 1))) begin
      $display("tb_backsub: FAIL, %s/sets.hex is short", folder);
      $finish;
    end
    $display("tb_backsub: %0d sets from %s/sets.hex", set_total, folder);

    cycle             = 0;
    failures          = 0;
    beats_checked     = 0;
    readbacks_checked = 0;
    flags_seen        = 4'd0;
    cycles_min        = 1 << 30;
    cycles_max        = 0;
    cycles_count      = 0;
    held_cycles       = 0;
    mode              = 0;
    enable_mode       = 0;
    stall_left        = 0;
    start             = 1'b0;
    solve_saturated   = 1'b0;
    flush();
    apply_reset(16);

    for (int set = 0; set < set_total; set++) begin
      logic measure;

      // Let the unit go idle. A timed set keeps its ready pattern to the last beat.
      while (busy) begin
        @(posedge clk_core);
      end
      measure = (set % 4 == 0) && (set % 3 != 2);
      if (measure || ((set > 0) && measured[set-1])) begin
        while (sending) begin
          @(posedge clk_core);
        end
      end
      mode        = set % 4;
      enable_mode = (set / 4) % 3;
      repeat ($urandom_range(3, 0)) @(posedge clk_core);
      $display("tb_backsub: set %0d, ready pattern %0d, clock enable pattern %0d, %s", set, mode, enable_mode,
               measure ? "timed" : "overlapped");
      start_set(set, measure);

      // Reset in mid-solve, then start in the first cycle after it
      if (set == 5) begin
        repeat ($urandom_range(200, 20)) @(posedge clk_core);
        $display("tb_backsub: reset in mid-solve");
        apply_reset(16);
        start_set(set, 1'b0);
      end

      // Reset while beats are being sent
      if (set == 9) begin
        while (!(coef_valid && sending && (solve_order.size() == 0))) begin
          @(posedge clk_core);
        end
        repeat ($urandom_range(5, 1)) @(posedge clk_core);
        $display("tb_backsub: reset while sending");
        apply_reset(16);
        start_set(set, 1'b0);
      end

    end

    // Drain the last sets
    mode = 1;
    while (busy || sending || (expected_beats.size() != 0)) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);

    $display("tb_backsub: %0d beats and %0d readbacks checked, flags seen %b", beats_checked,
             readbacks_checked, flags_seen);
    if (cycles_count > 0) begin
      $display("tb_backsub: start to last beat accepted, ready held high: %0d to %0d cycles over %0d sets",
               cycles_min, cycles_max, cycles_count);
    end else begin
      fail("no timed set");
    end
    $display("tb_backsub: %0d cycles with a finished set held back by the send buffer", held_cycles);
    if (held_cycles == 0) begin
      fail("no finished set was held back by the send buffer");
    end
    if (flags_seen != 4'hF) begin
      fail("not every flag reached the port");
    end
    if (failures == 0) begin
      $display("tb_backsub: PASS");
    end else begin
      $display("tb_backsub: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
