// Regressor former testbench
`timescale 1ns/1ps

module regressor_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam int  CASES       = 7;
  localparam int  ROWS_TOTAL  = 1380;
  localparam int  FRAME       = 76;

  logic clk_core = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // Design and the four capture memories
  logic             rst = 1'b1;
  logic             clock_enable = 1'b0;
  logic             load = 1'b0;
  logic [10:0]      cfg_offset = '0;
  logic [3:0]       cfg_delay = '0;
  logic [10:0]      cfg_rows = '0;
  logic             row_ready;
  logic             row_taken = 1'b0;
  logic [16:0][31:0] row_x;
  logic             reads_done;
  logic [1:0]       fwd_read_enable;
  logic [1:0]       obs_read_enable;
  logic [8:0]       read_address;
  logic [1:0][31:0] fwd_read_data;
  logic [1:0][31:0] obs_read_data;

  fpe_regressor dut (
    .clk_core        (clk_core),
    .rst             (rst),
    .test_mode       (1'b0),
    .clock_enable    (clock_enable),
    .load            (load),
    .cfg_offset      (cfg_offset),
    .cfg_delay       (cfg_delay),
    .cfg_rows        (cfg_rows),
    .row_ready       (row_ready),
    .row_taken       (row_taken),
    .row_x           (row_x),
    .reads_done      (reads_done),
    .fwd_read_enable (fwd_read_enable),
    .obs_read_enable (obs_read_enable),
    .read_address    (read_address),
    .fwd_read_data   (fwd_read_data),
    .obs_read_data   (obs_read_data)
  );

  logic        write_clk = 1'b0;
  logic [3:0]  write_enable = '0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    fpe_sram_512x32 u_fwd (
      .write_clk     (write_clk),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clk      (clk_core),
      .read_enable   (fwd_read_enable[bank]),
      .read_address  (read_address),
      .read_data     (fwd_read_data[bank])
    );
    fpe_sram_512x32 u_obs (
      .write_clk     (write_clk),
      .write_enable  (write_enable[2 + bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clk      (clk_core),
      .read_enable   (obs_read_enable[bank]),
      .read_address  (read_address),
      .read_data     (obs_read_data[bank])
    );
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // Vectors
  logic [31:0] fwd0 [0:511];
  logic [31:0] fwd1 [0:511];
  logic [31:0] obs0 [0:511];
  logic [31:0] obs1 [0:511];
  logic [31:0] cases [0:3 * CASES - 1];
  logic [31:0] rows [0:17 * ROWS_TOTAL - 1];
  string       folder;

  // Fill the memories through their write ports
  task automatic fill_memories();
    for (int index = 0; index < 4; index++) begin
      for (int address = 0; address < 512; address++) begin
        write_enable  = 4'(1 << index);
        write_address = 9'(address);
        case (index)
          0:       write_data = fwd0[address];
          1:       write_data = fwd1[address];
          2:       write_data = obs0[address];
          default: write_data = obs1[address];
        endcase
        #2 write_clk = 1'b1;
        #2 write_clk = 1'b0;
      end
    end
    write_enable = '0;
  endtask

  // Reads after the last one of a solve are an error
  bit reads_closed = 1'b0;
  int reads        = 0;

  logic [3:0] read_enables;

  assign read_enables = {fwd_read_enable, obs_read_enable};

  always @(negedge clk_core) begin
    if (read_enables != 0) begin
      reads++;
      if (reads_closed) begin
        fail("capture memory read after reads_done");
      end
      if ($countones(read_enables) != 1) begin
        fail("more than one memory read in a cycle");
      end
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $display("regressor_tb: FAIL (watchdog)");
    $finish;
  end

  // Solve sequence: the bench drives at falling edges
  int row_base = 0;
  int first_latency_most = 0;
  int row_latency_most = 0;

  task automatic run_case(input int case_index, input int spacing_mode);
    int offset;
    int delay;
    int count;
    int waited;
    offset = int'(cases[3 * case_index]);
    delay  = int'(cases[3 * case_index + 1]);
    count  = int'(cases[3 * case_index + 2]);
    if (spacing_mode == 0) begin
      $display("regressor_tb: offset %0d delay %0d rows %0d, one row taken every 76 cycles", offset, delay, count);
    end else begin
      $display("regressor_tb: offset %0d delay %0d rows %0d, rows taken at random times", offset, delay, count);
    end

    @(negedge clk_core);
    cfg_offset = 11'(offset);
    cfg_delay  = 4'(delay);
    cfg_rows   = 11'(count);
    load       = 1'b1;
    reads      = 0;
    @(negedge clk_core);
    load         = 1'b0;
    cfg_offset   = 11'($urandom);
    cfg_delay    = 4'($urandom);
    cfg_rows     = 11'($urandom);
    if (reads_done) begin
      fail("reads_done not cleared by load");
    end

    for (int row = 0; row < count; row++) begin
      int hold;
      waited = 0;
      while (!row_ready) begin
        @(negedge clk_core);
        waited++;
        if (waited > 400) begin
          fail($sformatf("row %0d never ready", row));
          return;
        end
      end
      if (row == 0 && waited > first_latency_most) begin
        first_latency_most = waited;
      end
      if (row > 0 && waited > row_latency_most) begin
        row_latency_most = waited;
      end

      // Hold the row for a while and check it on every cycle
      if (spacing_mode == 0) begin
        hold = row == 0 ? 0 : FRAME - 1 - waited;
      end else begin
        hold = ($urandom_range(3) == 0) ? $urandom_range(90) : 0;
      end
      for (int cycle = 0; cycle <= hold; cycle++) begin
        for (int column = 0; column < 17; column++) begin
          if (row_x[column] !== rows[17 * (row_base + row) + column]) begin
            fail($sformatf("row %0d x_%0d is %h, expected %h", row, column, row_x[column],
                           rows[17 * (row_base + row) + column]));
          end
        end
        if (!row_ready) begin
          fail("row_ready fell before the row was taken");
        end
        if (row == count - 1 && !reads_done) begin
          fail("reads_done low with the last row ready");
        end
        if (row < count - 1 && reads_done) begin
          fail($sformatf("reads_done high at row %0d of %0d", row, count));
        end
        if (cycle < hold) begin
          @(negedge clk_core);
        end
      end
      if (row == count - 1) begin
        reads_closed = 1'b1;
      end
      row_taken = 1'b1;
      @(negedge clk_core);
      row_taken = 1'b0;
      if (spacing_mode == 1 && $urandom_range(7) == 0) begin
        clock_enable = ~clock_enable;
      end
    end

    repeat (10) @(negedge clk_core);
    if (row_ready) begin
      fail("row_ready high after the last row");
    end
    if (!reads_done) begin
      fail("reads_done fell after the solve");
    end
    if (reads != 2 * count + 15) begin
      fail($sformatf("%0d memory reads, expected %0d", reads, 2 * count + 15));
    end
    reads_closed = 1'b0;
    row_base += count;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/CONTROL/units/regressor";
    end
    $readmemh({folder, "/fwd0.hex"}, fwd0);
    $readmemh({folder, "/fwd1.hex"}, fwd1);
    $readmemh({folder, "/obs0.hex"}, obs0);
    $readmemh({folder, "/obs1.hex"}, obs1);
    $readmemh({folder, "/cases.hex"}, cases);
    $readmemh({folder, "/rows.hex"}, rows);
    if ($isunknown(rows[17 * ROWS_TOTAL - 1]) || $isunknown(obs1[511]) || $isunknown(cases[3 * CASES - 1])) begin
      $display("regressor_tb: FAIL (vectors missing in %s)", folder);
      $finish;
    end

    $display("regressor_tb: filling the capture memories");
    fill_memories();
    repeat (4) @(negedge clk_core);
    rst = 1'b0;
    repeat (4) @(negedge clk_core);

    for (int case_index = 0; case_index < CASES; case_index++) begin
      run_case(case_index, case_index % 2);
    end

    $display("regressor_tb: reset in mid-solve, then a full solve");
    row_base = 0;
    @(negedge clk_core);
    cfg_offset = 11'(cases[0]);
    cfg_delay  = 4'(cases[1]);
    cfg_rows   = 11'(cases[2]);
    load = 1'b1;
    @(negedge clk_core);
    load = 1'b0;
    repeat (9) @(negedge clk_core);
    rst = 1'b1;
    repeat (3) @(negedge clk_core);
    rst = 1'b0;
    @(negedge clk_core);
    if (row_ready || reads_done || fwd_read_enable != 0 || obs_read_enable != 0) begin
      fail("state left over after reset");
    end
    run_case(0, 1);

    $display("regressor_tb: first row ready %0d cycles after load, later rows %0d cycles after the previous one was taken",
             first_latency_most, row_latency_most);
    if (row_latency_most >= FRAME) begin
      fail("a row took longer than the 76-cycle frame");
    end
    if (errors == 0) begin
      $display("regressor_tb: PASS");
    end else begin
      $display("regressor_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
