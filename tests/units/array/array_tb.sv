// QR array co-simulation bench
`timescale 1ns/1ps

module array_tb #(
  parameter int ROT_CELLS = 2
);

  localparam int WORDS = 152;
  localparam int MAX_ROWS = 2048;

  logic clk_core = 1'b0;
  logic rst = 1'b1;
  logic rst_n;

  always #4.237 clk_core = ~clk_core;
  assign rst_n = ~rst;

  // Case files
  logic [31:0] row_words [17*MAX_ROWS];
  logic [31:0] expected [WORDS];
  logic [31:0] config_words [4];
  string       case_dir;
  int          rows;

  // Register-side commands and configuration
  logic        cmd_arm = 1'b0;
  logic        cmd_start = 1'b0;
  logic [5:0]  event_ack = '0;
  logic [5:0]  core_event;
  logic        status_capture_done;
  logic        status_capture_busy;
  logic        status_solve_busy;
  logic        status_cap_in_reset;
  logic [31:0] solve_cycles;
  logic [10:0] shadow_rows;
  logic [10:0] shadow_offset;
  logic [3:0]  shadow_delay;
  logic [3:0]  shadow_forget;
  logic [31:0] shadow_delta;

  // Capture side stand-in
  logic capture_request;
  logic capture_abort;
  logic core_in_reset;
  logic capture_done = 1'b0;
  logic abort_ack = 1'b0;

  always @(posedge clk_core) begin
    abort_ack <= capture_abort;
    capture_done <= capture_request;
  end

  // Regressor stand-in
  logic              regressor_clock_enable;
  logic              regressor_load;
  logic              row_taken;
  logic              row_ready = 1'b0;
  logic              reads_done = 1'b0;
  logic [16:0][31:0] row_x;
  int                next_row;
  int                row_delay;
  int                late_row = -1;

  always @(posedge clk_core) begin
    if (regressor_load) begin
      next_row <= 0;
      row_ready <= 1'b0;
      reads_done <= 1'b0;
      row_delay <= 25;
    end else if (row_taken) begin
      row_ready <= 1'b0;
      row_delay <= next_row == late_row ? 100 : 30;
    end else if (row_delay > 0) begin
      row_delay <= row_delay - 1;
      if (row_delay == 1 && next_row < rows) begin
        for (int j = 0; j < 17; j++) begin
          row_x[j] <= row_words[17 * next_row + j];
        end
        row_ready <= 1'b1;
        next_row <= next_row + 1;
        reads_done <= next_row == rows - 1;
      end
    end
  end

  // Sequencer, vectoring cell and rotation cells
  logic                       vectoring_clock_enable;
  logic                       diag_valid;
  logic [1:0]                 diag_cell;
  logic                       diag_init;
  logic                       x_from_regressor;
  logic [1:0]                 x_cell;
  logic                       vectoring_saturated;
  logic                       rotation_clock_enable;
  logic [ROT_CELLS-1:0]       read_enable;
  logic [ROT_CELLS-1:0][7:0]  read_address;
  logic [ROT_CELLS-1:0]       read_rotate;
  logic [ROT_CELLS-1:0]       read_diagonal;
  logic [ROT_CELLS-1:0]       read_initial;
  logic [ROT_CELLS-1:0][2:0]  read_cs_entry;
  logic [ROT_CELLS-1:0]       read_cs_bypass;
  logic [ROT_CELLS-1:0][4:0]  read_column;
  logic [ROT_CELLS-1:0][3:0]  read_row_tag;
  logic                       row_load;
  logic [3:0]                 row_load_tag;
  logic                       cs_write;
  logic [2:0]                 cs_write_entry;
  logic [ROT_CELLS-1:0][31:0] cell_read_data;
  logic [ROT_CELLS-1:0][31:0] cell_sram_read_data;
  logic [ROT_CELLS-1:0][31:0] cell_x_new;
  logic [ROT_CELLS-1:0]       cell_saturated;
  logic                       cs_valid;
  logic [17:0]                c;
  logic [17:0]                s;
  logic [17:0]                c_beta;
  logic [17:0]                s_beta;
  logic                       r_new_valid;
  logic [31:0]                r_new;

  // Back-substitution stand-in signals
  logic        backsub_clock_enable;
  logic        backsub_start;
  logic        solve_saturated;
  logic        backsub_read_valid = 1'b0;
  logic [3:0]  backsub_read_row = '0;
  logic [4:0]  backsub_read_col = '0;
  logic [31:0] backsub_read_data;
  logic        backsub_read_data_valid;
  logic        backsub_busy = 1'b0;
  logic        backsub_set_committed = 1'b0;

  fpe_sequencer #(.ROT_CELLS(ROT_CELLS)) u_sequencer (
    .clk_core                (clk_core),
    .rst                     (rst),
    .rst_n                   (rst_n),
    .test_mode               (1'b0),
    .cmd_arm                 (cmd_arm),
    .cmd_start               (cmd_start),
    .cfg_rows                (11'(rows)),
    .cfg_offset              (11'd0),
    .cfg_delay               (4'd0),
    .cfg_forget              (config_words[1][3:0]),
    .cfg_delta               (config_words[2]),
    .event_ack               (event_ack),
    .core_event              (core_event),
    .status_capture_done     (status_capture_done),
    .status_capture_busy     (status_capture_busy),
    .status_solve_busy       (status_solve_busy),
    .status_cap_in_reset     (status_cap_in_reset),
    .solve_cycles            (solve_cycles),
    .shadow_rows             (shadow_rows),
    .shadow_offset           (shadow_offset),
    .shadow_delay            (shadow_delay),
    .shadow_forget           (shadow_forget),
    .shadow_delta            (shadow_delta),
    .capture_request         (capture_request),
    .capture_abort           (capture_abort),
    .core_in_reset           (core_in_reset),
    .capture_done            (capture_done),
    .abort_ack               (abort_ack),
    .cap_in_reset            (1'b0),
    .regressor_clock_enable  (regressor_clock_enable),
    .regressor_load          (regressor_load),
    .row_taken               (row_taken),
    .row_ready               (row_ready),
    .reads_done              (reads_done),
    .vectoring_clock_enable  (vectoring_clock_enable),
    .diag_valid              (diag_valid),
    .diag_cell               (diag_cell),
    .diag_init               (diag_init),
    .x_from_regressor        (x_from_regressor),
    .x_cell                  (x_cell),
    .vectoring_saturated     (vectoring_saturated),
    .rotation_clock_enable   (rotation_clock_enable),
    .read_enable             (read_enable),
    .read_address            (read_address),
    .read_rotate             (read_rotate),
    .read_diagonal           (read_diagonal),
    .read_initial            (read_initial),
    .read_cs_entry           (read_cs_entry),
    .read_cs_bypass          (read_cs_bypass),
    .read_column             (read_column),
    .read_row_tag            (read_row_tag),
    .row_load                (row_load),
    .row_load_tag            (row_load_tag),
    .cs_write                (cs_write),
    .cs_write_entry          (cs_write_entry),
    .cell_read_data          (cell_read_data),
    .cell_saturated          (cell_saturated),
    .backsub_clock_enable    (backsub_clock_enable),
    .backsub_start           (backsub_start),
    .solve_saturated         (solve_saturated),
    .backsub_read_valid      (backsub_read_valid),
    .backsub_read_row        (backsub_read_row),
    .backsub_read_col        (backsub_read_col),
    .backsub_read_data       (backsub_read_data),
    .backsub_read_data_valid (backsub_read_data_valid),
    .backsub_busy            (backsub_busy),
    .backsub_sending         (1'b0),
    .backsub_set_committed   (backsub_set_committed)
  );

  fpe_vectoring #(.ROT_CELLS(ROT_CELLS)) u_vectoring (
    .clk_core         (clk_core),
    .rst              (rst),
    .test_mode        (1'b0),
    .clock_enable     (vectoring_clock_enable),
    .cfg_forget       (shadow_forget),
    .cfg_delta        (shadow_delta),
    .diag_valid       (diag_valid),
    .diag_cell        (diag_cell),
    .diag_init        (diag_init),
    .sram_read_data   (cell_sram_read_data),
    .x_from_regressor (x_from_regressor),
    .x_cell           (x_cell),
    .regressor_x0     (row_x[0]),
    .cell_x_new       (cell_x_new),
    .cs_valid         (cs_valid),
    .c                (c),
    .s                (s),
    .c_beta           (c_beta),
    .s_beta           (s_beta),
    .r_new_valid      (r_new_valid),
    .r_new            (r_new),
    .saturated        (vectoring_saturated)
  );

  for (genvar index = 0; index < ROT_CELLS; index++) begin : g_cell
    fpe_rotation #(.CELL(index), .ROT_CELLS(ROT_CELLS)) u_rot (
      .clk_core       (clk_core),
      .rst            (rst),
      .test_mode      (1'b0),
      .clock_enable   (rotation_clock_enable),
      .read_enable    (read_enable[index]),
      .read_address   (read_address[index]),
      .read_rotate    (read_rotate[index]),
      .read_diagonal  (read_diagonal[index]),
      .read_initial   (read_initial[index]),
      .read_cs_entry  (read_cs_entry[index]),
      .read_cs_bypass (read_cs_bypass[index]),
      .read_column    (read_column[index]),
      .read_row_tag   (read_row_tag[index]),
      .row_load       (row_load),
      .row_load_tag   (row_load_tag),
      .row_x          (row_x),
      .cs_write       (cs_write),
      .cs_write_entry (cs_write_entry),
      .c              (c),
      .s              (s),
      .c_beta         (c_beta),
      .s_beta         (s_beta),
      .diagonal_r_new (r_new),
      .sram_read_data (cell_sram_read_data[index]),
      .read_data      (cell_read_data[index]),
      .x_new          (cell_x_new[index]),
      .saturated      (cell_saturated[index])
    );
  end

  // Cross-check the vectoring pipeline against the table
  int errors = 0;

  always @(posedge clk_core) begin
    if (!rst && cs_valid !== cs_write) begin
      $display("array_tb: ERROR cs_valid %b but table cs_write %b at %0t", cs_valid, cs_write, $time);
      errors++;
    end
  end


  // Read the factor back through the back-substitution port
  logic [31:0] readback [WORDS];
  int          received;

  always @(posedge clk_core) begin
    if (backsub_read_data_valid) begin
      readback[received] <= backsub_read_data;
      received <= received + 1;
    end
  end

  task automatic pulse(ref logic command);
    command = 1'b1;
    repeat (2) @(posedge clk_core);
    command = 1'b0;
    repeat (2) @(posedge clk_core);
  endtask

  task automatic read_factor();
    int count;
    received = 0;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = i; j <= 16; j++) begin
        backsub_read_valid <= 1'b1;
        backsub_read_row <= 4'(i);
        backsub_read_col <= 5'(j);
        @(posedge clk_core);
        count++;
      end
    end
    backsub_read_valid <= 1'b0;
    repeat (6) @(posedge clk_core);
    if (received != WORDS) begin
      $display("array_tb: ERROR %0d words read back, expected %0d", received, WORDS);
      errors++;
    end
  endtask

  task automatic check_factor(input int number);
    int index;
    int mismatches;
    index = 0;
    mismatches = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = i; j <= 16; j++) begin
        if (readback[index] !== expected[index]) begin
          if (mismatches < 8) begin
            $display("array_tb: ERROR solve %0d word (%0d, %0d) = %08h, model %08h", number, i, j, readback[index], expected[index]);
          end
          mismatches++;
        end
        index++;
      end
    end
    errors += mismatches;
    if (solve_saturated !== config_words[3][0]) begin
      $display("array_tb: ERROR solve %0d saturated %b, model %0d", number, solve_saturated, config_words[3][0]);
      errors++;
    end
    $display("array_tb: solve %0d checked, %0d of %0d words differ, solve_saturated %b", number, mismatches, WORDS, solve_saturated);
  endtask

  task automatic run_solve(input int number);
    int cycles;
    $display("array_tb: solve %0d, %0d rows, ROT_CELLS %0d", number, rows, ROT_CELLS);

    // Capture handshake
    pulse(cmd_arm);
    wait (status_capture_done);
    @(posedge clk_core);

    // Start and wait for the factor
    pulse(cmd_start);
    if (!status_solve_busy) begin
      $display("array_tb: ERROR start refused (events %b)", core_event);
      errors++;
      return;
    end
    cycles = 0;
    while (!backsub_start) begin
      @(posedge clk_core);
      cycles++;
      if (cycles % 10000 == 0) begin
        $display("array_tb: %0d cycles", cycles);
      end
    end
    $display("array_tb: back-substitution start %0d cycles after the start pulse", cycles);

    backsub_busy <= 1'b1;
    read_factor();
    check_factor(number);

    // Commit and acknowledge the events
    backsub_set_committed <= 1'b1;
    @(posedge clk_core);
    backsub_set_committed <= 1'b0;
    backsub_busy <= 1'b0;
    @(posedge clk_core);
    @(posedge clk_core);
    if (!core_event[0] || core_event[5] !== config_words[3][0]) begin
      $display("array_tb: ERROR events %b after the commit", core_event);
      errors++;
    end
    if (status_solve_busy) begin
      $display("array_tb: ERROR still busy after the commit");
      errors++;
    end
    event_ack <= core_event;
    repeat (2) @(posedge clk_core);
    event_ack <= '0;
    repeat (4) @(posedge clk_core);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("array_tb: ERROR no +case=");
      $display("array_tb: FAIL");
      $finish;
    end
    $readmemh({case_dir, "/rows.hex"}, row_words);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $readmemh({case_dir, "/config.hex"}, config_words);
    rows = int'(config_words[0]);
    void'($value$plusargs("late_row=%d", late_row));
    $display("array_tb: case %s", case_dir);

    repeat (20) @(posedge clk_core);
    rst = 1'b0;
    wait (!capture_abort);
    repeat (4) @(posedge clk_core);

    // Twice, so that the second solve shows the factor is initialised again
    run_solve(1);
    run_solve(2);

    if (errors == 0) begin
      $display("array_tb: PASS");
    end else begin
      $display("array_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("array_tb: ERROR watchdog");
    $display("array_tb: FAIL");
    $finish;
  end

endmodule
