// Capture writer testbench
`timescale 1ns/1ps

module capture_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real CAP_PERIOD  = 10.0;

  // Clocks, with a way to stop clk_cap
  logic clk_core = 1'b0;
  logic clk_cap  = 1'b0;
  bit   cap_clock_run = 1'b1;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever begin
      #(CAP_PERIOD / 2.0);
      if (cap_clock_run || clk_cap) begin
        clk_cap = ~clk_cap;
      end
    end
  end

  // Reset and design
  logic        rst_cap_n = 1'b0;
  logic        rst_n;
  logic        cap_rst;
  logic        cap_valid = 1'b0;
  logic [31:0] cap_data  = '0;
  logic        cap_credit;
  logic        capture_request = 1'b0;
  logic        capture_abort   = 1'b1;
  logic        core_in_reset   = 1'b1;
  logic        capture_done;
  logic        abort_ack;
  logic        cap_in_reset;
  logic [1:0]  fwd_write_enable;
  logic [1:0]  obs_write_enable;
  logic [8:0]  write_address;
  logic [31:0] fwd_write_data;
  logic [31:0] obs_write_data;

  fpe_reset_sync #(.ASYNC_ASSERT(1)) u_reset_sync (
    .clk       (clk_cap),
    .rst_n_in  (rst_cap_n),
    .test_mode (1'b0),
    .rst       (cap_rst),
    .rst_n     (rst_n)
  );

  fpe_capture dut (
    .clk_cap          (clk_cap),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .cap_valid        (cap_valid),
    .cap_data         (cap_data),
    .cap_credit       (cap_credit),
    .capture_request  (capture_request),
    .capture_abort    (capture_abort),
    .core_in_reset    (core_in_reset),
    .capture_done     (capture_done),
    .abort_ack        (abort_ack),
    .cap_in_reset     (cap_in_reset),
    .fwd_write_enable (fwd_write_enable),
    .obs_write_enable (obs_write_enable),
    .write_address    (write_address),
    .fwd_write_data   (fwd_write_data),
    .obs_write_data   (obs_write_data)
  );

  // Core side synchronizers
  logic done_seen;
  logic ack_seen;
  logic cap_reset_seen;

  fpe_sync #(.WIDTH(3)) u_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({capture_done, abort_ack, cap_in_reset}),
    .q     ({done_seen, ack_seen, cap_reset_seen})
  );

  // Error count
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // Beat stream
  int unsigned stream [0:65535];
  int          beats_sent = 0;

  initial begin
    for (int n = 0; n < 65536; n++) begin
      stream[n] = $urandom;
    end
  end

  // Sender: its credit count is cleared by rst_cap_n like the writer's end
  int  sender_credits = 0;
  int  sender_most    = 0;
  bit  sender_pause   = 1'b0;
  int  send_percent   = 70;

  // The bench samples and drives at falling edges, so that it never races the
  // design.
  always @(negedge clk_cap or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      sender_credits = 0;
      cap_valid     <= 1'b0;
    end else begin
      if (cap_credit) begin
        sender_credits++;
      end
      if (sender_credits > sender_most) begin
        sender_most = sender_credits;
      end
      if (!sender_pause && sender_credits > 0 && $urandom_range(99) < send_percent) begin
        sender_credits--;
        cap_valid <= 1'b1;
        cap_data  <= stream[beats_sent % 65536];
        beats_sent++;
      end else begin
        cap_valid <= 1'b0;
        cap_data  <= $urandom;
      end
    end
  end

  // Memory image from the write ports
  logic [31:0] fwd_image [0:1][0:511];
  logic [31:0] obs_image [0:1][0:511];
  int          writes = 0;

  always @(negedge clk_cap) begin
    if (fwd_write_enable != obs_write_enable) begin
      fail("forward and observed write enables differ");
    end
    if (fwd_write_enable == 2'b11) begin
      fail("both banks written in one cycle");
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (fwd_write_enable[bank]) begin
        fwd_image[bank][write_address] = fwd_write_data;
        obs_image[bank][write_address] = obs_write_data;
        writes++;
      end
    end
  end

  // Watch done during aborts
  bit done_forbidden = 1'b0;
  bit done_counted   = 1'b0;
  int done_stale     = 0;

  always @(negedge clk_cap) begin
    if (done_forbidden && capture_done) begin
      fail("capture_done raised while an abort was pending");
    end
    if (done_counted && capture_done) begin
      done_stale++;
    end
  end

  // Core side steps, on clk_core
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic cap_cycles(input int count);
    repeat (count) @(posedge clk_cap);
  endtask

  task automatic core_reset();
    @(posedge clk_core);
    core_in_reset   <= 1'b1;
    capture_request <= 1'b0;
    capture_abort   <= 1'b1;
    core_cycles(16);
    core_in_reset   <= 1'b0;
  endtask

  task automatic finish_abort();
    int waited = 0;
    while (!ack_seen) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail("abort_ack never rose");
        return;
      end
    end
    capture_abort <= 1'b0;
    while (ack_seen) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000) begin
        fail("abort_ack never fell");
        return;
      end
    end
  endtask

  int capture_start;

  task automatic arm();
    sender_pause = 1'b1;
    cap_cycles(2);
    @(posedge clk_core);
    capture_request <= 1'b1;
    cap_cycles(8);
    capture_start = beats_sent;
    writes        = 0;
    sender_pause  = 1'b0;
  endtask

  task automatic wait_done();
    int waited = 0;
    while (!done_seen) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail("capture_done never rose");
        return;
      end
    end
    capture_request <= 1'b0;
    while (done_seen) begin
      @(posedge clk_core);
      waited++;
      if (waited > 21000) begin
        fail("capture_done never fell");
        return;
      end
    end
  endtask

  task automatic check_image(input string name);
    int wrong = 0;
    for (int n = 0; n < 2048; n++) begin
      int unsigned beat;
      logic [15:0] fwd_sample;
      logic [15:0] obs_sample;
      beat       = stream[(capture_start + n) % 65536];
      fwd_sample = n[0] ? fwd_image[n / 1024][(n % 1024) / 2][31:16] : fwd_image[n / 1024][(n % 1024) / 2][15:0];
      obs_sample = n[0] ? obs_image[n / 1024][(n % 1024) / 2][31:16] : obs_image[n / 1024][(n % 1024) / 2][15:0];
      if (fwd_sample !== beat[15:0] || obs_sample !== beat[31:16]) begin
        if (wrong < 4) begin
          fail($sformatf("%s: sample %0d is %h/%h, expected %h/%h", name, n, fwd_sample, obs_sample,
                         beat[15:0], beat[31:16]));
        end
        wrong++;
      end
    end
    if (writes != 1024) begin
      fail($sformatf("%s: %0d write cycles, expected 1024", name, writes));
    end
    if (wrong == 0 && writes == 1024) begin
      $display("  %s: 2048 samples packed and placed correctly", name);
    end
  endtask

  task automatic clear_image();
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 512; address++) begin
        fwd_image[bank][address] = 'x;
        obs_image[bank][address] = 'x;
      end
    end
  endtask

  task automatic capture_and_check(input string name);
    clear_image();
    arm();
    wait_done();
    check_image(name);
  endtask

  // Reset of the capture domain at its minimum length
  task automatic cap_reset(input int length);
    @(negedge clk_cap);
    rst_cap_n = 1'b0;
    #1;
    if (!cap_in_reset || capture_done || cap_credit) begin
      fail("cap_in_reset, capture_done or cap_credit wrong at once after rst_cap_n");
    end
    cap_cycles(length);
    @(negedge clk_cap);
    rst_cap_n = 1'b1;
  endtask

  // Cycles from the writer's release to the first credit
  int credit_delay;

  task automatic measure_credits(input string name);
    int cycles = 0;
    int credits = 0;
    @(posedge rst_n);
    @(negedge clk_cap);
    while (!cap_credit) begin
      @(negedge clk_cap);
      cycles++;
      if (cycles > 100) begin
        fail("no credit after reset");
        return;
      end
    end
    credit_delay = cycles;
    while (cap_credit) begin
      credits++;
      @(negedge clk_cap);
    end
    $display("  %s: cap_credit rises at clock edge %0d after release, %0d credits in a row", name, credit_delay, credits);
    if (credit_delay != 16) begin
      fail($sformatf("%s: cap_credit rises at edge %0d, expected 16", name, credit_delay));
    end
  endtask

  task automatic wait_sample(input int index);
    int waited = 0;
    while (dut.sample_index != 11'(index) || dut.state != dut.CAPTURE) begin
      @(negedge clk_cap);
      waited++;
      if (waited > 10000) begin
        fail($sformatf("capture never reached sample %0d", index));
        return;
      end
    end
  endtask

  task automatic check_credit_balance(input string name);
    sender_pause = 1'b1;
    cap_cycles(30);
    if (sender_credits != 8) begin
      fail($sformatf("%s: sender holds %0d credits when idle, expected 8", name, sender_credits));
    end else begin
      $display("  %s: sender holds exactly 8 credits when idle", name);
    end
    sender_pause = 1'b0;
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("capture_tb: FAIL (watchdog)");
    $finish;
  end

  // Sequence
  initial begin
    $display("capture_tb: reset and credits");
    send_percent = 0;
    fork
      measure_credits("after power-up");
    join_none
    cap_cycles(20);
    rst_cap_n = 1'b1;
    core_cycles(20);
    core_in_reset <= 1'b0;
    finish_abort();
    cap_cycles(40);
    if (sender_credits != 8) begin
      fail($sformatf("sender holds %0d initial credits, expected 8", sender_credits));
    end

    $display("capture_tb: beats before any request are credited and not stored");
    send_percent = 70;
    writes = 0;
    cap_cycles(300);
    if (writes != 0) begin
      fail("beats stored while idle");
    end
    check_credit_balance("idle traffic");

    $display("capture_tb: capture after request");
    capture_and_check("first capture");
    capture_and_check("second capture");

    $display("capture_tb: capture with a steady stream");
    send_percent = 100;
    capture_and_check("steady capture");
    send_percent = 70;
    check_credit_balance("after captures");

    $display("capture_tb: rst_cap_n alone in mid-capture");
    arm();
    wait_sample(700);
    fork
      measure_credits("after mid-capture reset");
    join_none
    cap_reset(16);
    while (!cap_reset_seen) @(posedge clk_core);
    capture_request <= 1'b0;
    cap_cycles(60);
    if (sender_most > 8) begin
      fail($sformatf("sender held %0d credits", sender_most));
    end
    capture_and_check("capture after rst_cap_n");

    $display("capture_tb: rst_cap_n alone while done waits for the request to fall");
    arm();
    while (!done_seen) @(posedge clk_core);
    cap_reset(16);
    while (!cap_reset_seen) @(posedge clk_core);
    capture_request <= 1'b0;
    cap_cycles(60);
    if (capture_done) begin
      fail("capture_done high after rst_cap_n");
    end
    capture_and_check("capture after reset in done");

    $display("capture_tb: rst_cap_n alone while a request waits for beats");
    sender_pause = 1'b1;
    @(posedge clk_core);
    capture_request <= 1'b1;
    cap_cycles(6);
    cap_reset(16);
    cap_cycles(4);
    writes       = 0;
    sender_pause = 1'b0;
    cap_cycles(60);
    if (writes != 0 || dut.state != dut.WAIT_LOW) begin
      fail("writer left WAIT_LOW with the old request still high");
    end
    capture_request <= 1'b0;
    cap_cycles(6);
    capture_and_check("capture after reset with request high");

    $display("capture_tb: core reset in mid-capture");
    arm();
    wait_sample(1300);
    done_forbidden = 1'b1;
    core_reset();
    cap_cycles(4);
    if (dut.state != dut.WAIT_LOW) begin
      fail("writer still capturing after the core reset");
    end
    finish_abort();
    done_forbidden = 1'b0;
    capture_and_check("capture after core reset");

    $display("capture_tb: core_in_reset level alone in mid-capture");
    arm();
    wait_sample(1500);
    @(posedge clk_core);
    core_in_reset <= 1'b1;
    cap_cycles(4);
    if (dut.state != dut.WAIT_LOW || capture_done) begin
      fail("writer still capturing with core_in_reset high");
    end
    @(posedge clk_core);
    core_in_reset <= 1'b0;
    cap_cycles(6);
    if (dut.state != dut.WAIT_LOW) begin
      fail("writer left WAIT_LOW with the request still high");
    end
    @(posedge clk_core);
    capture_request <= 1'b0;
    cap_cycles(6);
    capture_and_check("capture after core_in_reset alone");

    $display("capture_tb: abort handshake alone in mid-capture");
    arm();
    wait_sample(400);
    done_forbidden = 1'b1;
    @(posedge clk_core);
    capture_abort   <= 1'b1;
    capture_request <= 1'b0;
    finish_abort();
    done_forbidden = 1'b0;
    capture_and_check("capture after abort");

    $display("capture_tb: core reset while clk_cap is stopped one beat before the end");
    send_percent = 100;
    arm();
    wait_sample(2047);
    while (!dut.beat_valid) @(negedge clk_cap);
    cap_clock_run = 1'b0;
    #50;
    core_reset();
    core_cycles(40);
    if (ack_seen) begin
      fail("abort_ack seen while clk_cap is stopped");
    end
    cap_clock_run = 1'b1;
    done_counted  = 1'b1;
    finish_abort();
    done_counted  = 1'b0;
    $display("  capture_done was high for %0d clk_cap cycles from the stale synchronizer state", done_stale);
    done_forbidden = 1'b1;
    cap_cycles(20);
    done_forbidden = 1'b0;
    capture_and_check("capture after stopped-clock core reset");
    send_percent = 70;

    $display("capture_tb: core reset and rst_cap_n together");
    arm();
    wait_sample(900);
    fork
      core_reset();
      cap_reset(16);
    join
    finish_abort();
    capture_and_check("capture after both resets");
    check_credit_balance("end");

    if (sender_most > 8) begin
      fail($sformatf("sender held %0d credits at most", sender_most));
    end
    if (errors == 0) begin
      $display("capture_tb: PASS");
    end else begin
      $display("capture_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
