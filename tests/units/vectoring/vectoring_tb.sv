// Vectoring cell testbench
module vectoring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROT_CELLS = 2;
  localparam int MAX_VECTORS = 1 << 20;

  logic                       clk_core = 1'b0;
  logic                       rst;
  logic                       test_mode;
  logic                       clock_enable;
  logic [3:0]                 cfg_forget;
  logic [31:0]                cfg_delta;
  logic                       diag_valid;
  logic [1:0]                 diag_cell;
  logic                       diag_init;
  logic [ROT_CELLS-1:0][31:0] sram_read_data;
  logic                       x_from_regressor;
  logic [1:0]                 x_cell;
  logic [31:0]                regressor_x0;
  logic [ROT_CELLS-1:0][31:0] cell_x_new;
  logic                       cs_valid;
  logic [17:0]                c;
  logic [17:0]                s;
  logic [17:0]                c_beta;
  logic [17:0]                s_beta;
  logic                       r_new_valid;
  logic [31:0]                r_new;
  logic                       saturated;

  fpe_vectoring #(
    .ROT_CELLS (ROT_CELLS)
  ) dut (
    .clk_core         (clk_core),
    .rst              (rst),
    .test_mode        (test_mode),
    .clock_enable     (clock_enable),
    .cfg_forget       (cfg_forget),
    .cfg_delta        (cfg_delta),
    .diag_valid       (diag_valid),
    .diag_cell        (diag_cell),
    .diag_init        (diag_init),
    .sram_read_data   (sram_read_data),
    .x_from_regressor (x_from_regressor),
    .x_cell           (x_cell),
    .regressor_x0     (regressor_x0),
    .cell_x_new       (cell_x_new),
    .cs_valid         (cs_valid),
    .c                (c),
    .s                (s),
    .c_beta           (c_beta),
    .s_beta           (s_beta),
    .r_new_valid      (r_new_valid),
    .r_new            (r_new),
    .saturated        (saturated)
  );

  always #4.237 clk_core = ~clk_core;

  // Vectors: m, init, delta, r, x, then the expected c, s, c_beta, s_beta, r_new, saturated
  logic [3:0]  vector_m [MAX_VECTORS];
  logic        vector_init [MAX_VECTORS];
  logic [31:0] vector_delta [MAX_VECTORS];
  logic [31:0] vector_r [MAX_VECTORS];
  logic [31:0] vector_x [MAX_VECTORS];
  logic [17:0] expected_c [MAX_VECTORS];
  logic [17:0] expected_s [MAX_VECTORS];
  logic [17:0] expected_c_beta [MAX_VECTORS];
  logic [17:0] expected_s_beta [MAX_VECTORS];
  logic [31:0] expected_r_new [MAX_VECTORS];
  logic        expected_saturated [MAX_VECTORS];

  int vector_count;
  int cs_index;
  int r_index;
  int errors;
  int in_flight;

  task automatic report(input string what, input int index, input logic [31:0] got, input logic [31:0] expected);
    errors++;
    if (errors <= 20) begin
      $display("vectoring: MISMATCH %s vector %0d (m=%0d r=%h x=%h init=%0d): got %h expected %h", what, index,
               vector_m[index], vector_r[index], vector_x[index], vector_init[index], got, expected);
    end
  endtask

  // Compare every output against the next expected vector, in order
  always @(posedge clk_core) begin
    #1;
    if (cs_valid) begin
      if (cs_index >= vector_count) begin
        errors++;
        $display("vectoring: cs_valid with no vector outstanding");
      end else begin
        if (c !== expected_c[cs_index]) report("c", cs_index, 32'(c), 32'(expected_c[cs_index]));
        if (s !== expected_s[cs_index]) report("s", cs_index, 32'(s), 32'(expected_s[cs_index]));
        if (c_beta !== expected_c_beta[cs_index]) report("c_beta", cs_index, 32'(c_beta), 32'(expected_c_beta[cs_index]));
        if (s_beta !== expected_s_beta[cs_index]) report("s_beta", cs_index, 32'(s_beta), 32'(expected_s_beta[cs_index]));
        cs_index++;
      end
    end
    if (r_new_valid) begin
      if (r_index >= vector_count) begin
        errors++;
        $display("vectoring: r_new_valid with no vector outstanding");
      end else begin
        if (r_new !== expected_r_new[r_index]) report("r_new", r_index, r_new, expected_r_new[r_index]);
        if (saturated !== expected_saturated[r_index]) report("saturated", r_index, 32'(saturated), 32'(expected_saturated[r_index]));
        r_index++;
      end
    end else if (saturated !== 1'b0) begin
      errors++;
      $display("vectoring: saturated high without r_new_valid");
    end
  end

  // Drive one diagonal with the r and x words placed on a random path
  task automatic drive(input int index);
    int home;
    int source;
    for (int other = 0; other < ROT_CELLS; other++) begin
      sram_read_data[other] = $urandom();
      cell_x_new[other] = $urandom();
    end
    regressor_x0 = $urandom();

    home = $urandom_range(0, ROT_CELLS - 1);
    diag_cell = 2'(home);
    diag_init = vector_init[index];
    if (!vector_init[index]) begin
      sram_read_data[home] = vector_r[index];
    end

    source = $urandom_range(0, ROT_CELLS);
    x_from_regressor = (source == ROT_CELLS);
    x_cell = 2'(source % ROT_CELLS);
    if (source == ROT_CELLS) begin
      regressor_x0 = vector_x[index];
    end else begin
      cell_x_new[source] = vector_x[index];
    end
    diag_valid = 1'b1;
  endtask

  task automatic idle();
    diag_valid = 1'b0;
    diag_cell = 2'($urandom());
    diag_init = 1'($urandom());
    x_from_regressor = 1'($urandom());
    x_cell = 2'($urandom());
  endtask

  initial begin
    int file;
    int fields;
    string path;
    int index;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("vectoring: FAIL, no +vectors= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("vectoring: FAIL, cannot open %s", path);
      $finish;
    end
    vector_count = 0;
    while (!$feof(file) && vector_count < MAX_VECTORS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", vector_m[vector_count], vector_init[vector_count],
                       vector_delta[vector_count], vector_r[vector_count], vector_x[vector_count],
                       expected_c[vector_count], expected_s[vector_count], expected_c_beta[vector_count],
                       expected_s_beta[vector_count], expected_r_new[vector_count], expected_saturated[vector_count]);
      if (fields == 11) begin
        vector_count++;
      end else if (fields > 0) begin
        $display("vectoring: FAIL, unreadable line after vector %0d", vector_count);
        $finish;
      end
    end
    $fclose(file);
    $display("vectoring: read %0d vectors from %s", vector_count, path);

    errors = 0;
    cs_index = 0;
    r_index = 0;
    rst = 1'b1;
    test_mode = 1'b0;
    clock_enable = 1'b1;
    cfg_forget = vector_m[0];
    cfg_delta = vector_delta[0];
    idle();
    repeat (4) @(posedge clk_core);
    #2;
    rst = 1'b0;

    index = 0;
    while (index < vector_count) begin
      // Change the static configuration only with the pipeline empty
      if (vector_m[index] != cfg_forget || vector_delta[index] != cfg_delta) begin
        idle();
        repeat (10) @(posedge clk_core);
        #2;
        cfg_forget = vector_m[index];
        cfg_delta = vector_delta[index];
        test_mode = (vector_m[index] == 4'd7);
        $display("vectoring: m = %0d from vector %0d, %0d errors so far", cfg_forget, index, errors);
      end

      clock_enable = ($urandom_range(0, 3) != 0);
      if ($urandom_range(0, 4) == 0) begin
        idle();
      end else begin
        drive(index);
        index++;
      end
      @(posedge clk_core);
      #2;
    end
    idle();
    clock_enable = 1'b0;
    repeat (12) @(posedge clk_core);

    if (cs_index != vector_count || r_index != vector_count) begin
      errors++;
      $display("vectoring: %0d vectors sent, %0d c/s and %0d r_new results seen", vector_count, cs_index, r_index);
    end
    if (errors == 0 && vector_count > 0) begin
      $display("vectoring: PASS (%0d vectors)", vector_count);
    end else begin
      $display("vectoring: FAIL (%0d errors over %0d vectors)", errors, vector_count);
    end
    $finish;
  end

endmodule
