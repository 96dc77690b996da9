// Short float operation testbench

`timescale 1ns/1ps

module tb_float;

  localparam int MAX_VECTORS = 200000;

  logic clk = 1'b0;
  always #4.237 clk = ~clk;

  logic [127:0] vectors [MAX_VECTORS];
  int           vector_count;
  int           failures;
  string        folder;

  logic [31:0] word;
  logic [23:0] a;
  logic [23:0] b;
  logic [23:0] convert_result;
  logic [23:0] multiply_result;
  logic        multiply_overflow;
  logic        multiply_underflow;
  logic [23:0] subtract_result;
  logic        subtract_overflow;
  logic        subtract_underflow;

  logic        operand_valid;
  logic        operand_ready;
  logic        result_valid;
  logic        result_taken;
  logic [23:0] reciprocal_result;
  logic        reciprocal_underflow;
  logic        reciprocal_singular;
  logic        rst;

  fpe_float_convert u_convert (
    .clk    (clk),
    .word   (word),
    .result (convert_result)
  );

  fpe_float_multiply u_multiply (
    .clk       (clk),
    .a         (a),
    .b         (b),
    .result    (multiply_result),
    .overflow  (multiply_overflow),
    .underflow (multiply_underflow)
  );

  fpe_float_subtract u_subtract (
    .clk       (clk),
    .a         (a),
    .b         (b),
    .result    (subtract_result),
    .overflow  (subtract_overflow),
    .underflow (subtract_underflow)
  );

  fpe_float_reciprocal u_reciprocal (
    .clk           (clk),
    .rst           (rst),
    .operand_valid (operand_valid),
    .operand_ready (operand_ready),
    .operand       (a),
    .result_valid  (result_valid),
    .result_taken  (result_taken),
    .result        (reciprocal_result),
    .underflow     (reciprocal_underflow),
    .singular      (reciprocal_singular)
  );

  task automatic load(input string name);
    int handle;
    string line;
    vector_count = 0;
    handle = $fopen({folder, "/", name, ".hex"}, "r");
    if (handle == 0) begin
      $display("tb_float: FAIL, cannot open %s/%s.hex", folder, name);
      $finish;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 32) begin
        void'($sscanf(line, "%h", vectors[vector_count]));
        vector_count++;
      end
    end
    $fclose(handle);
    if (vector_count == 0) begin
      $display("tb_float: FAIL, no vectors in %s.hex", name);
      $finish;
    end
  endtask

  function automatic void compare(input string name, input int index, input logic [23:0] result,
                                  input logic [2:0] flags);
    logic [23:0] expected;
    logic [2:0]  expected_flags;
    expected       = vectors[index][55:32];
    expected_flags = vectors[index][2:0];
    if ((result !== expected) || (flags !== expected_flags)) begin
      failures++;
      if (failures <= 10) begin
        $display("tb_float: %s vector %0d: in %h %h, got %h flags %b, expected %h flags %b",
                 name, index, vectors[index][127:96], vectors[index][95:64], result, flags,
                 expected, expected_flags);
      end
    end
  endfunction

  // Stream vectors through a fixed-latency unit
  task automatic stream(input string name, input int latency);
    load(name);
    for (int cycle = 0; cycle < vector_count + latency - 1; cycle++) begin
      if (cycle < vector_count) begin
        word = vectors[cycle][127:96];
        a    = vectors[cycle][119:96];
        b    = vectors[cycle][87:64];
      end
      @(posedge clk);
      #0.1;
      if (cycle + 1 - latency >= 0) begin
        case (name)
          "convert":  compare(name, cycle + 1 - latency, convert_result, 3'b000);
          "multiply": compare(name, cycle + 1 - latency, multiply_result,
                              {1'b0, multiply_underflow, multiply_overflow});
          default:    compare(name, cycle + 1 - latency, subtract_result,
                              {1'b0, subtract_underflow, subtract_overflow});
        endcase
      end
    end
    $display("tb_float: %s: %0d vectors checked, %0d failures so far", name, vector_count, failures);
  endtask

  // Divide one operand at a time and hold some results before taking them
  task automatic divide();
    int taken;
    int sent;
    int cycles;
    load("reciprocal");
    taken         = 0;
    sent        = 0;
    cycles        = 0;
    operand_valid = 1'b0;
    result_taken  = 1'b0;
    while (taken < vector_count) begin
      if (sent < vector_count) begin
        operand_valid = 1'b1;
        a             = vectors[sent][119:96];
      end else begin
        operand_valid = 1'b0;
      end
      result_taken = result_valid && (($urandom % 4) != 0);
      if (result_taken) begin
        compare("reciprocal", taken, reciprocal_result, {reciprocal_singular, reciprocal_underflow, 1'b0});
        taken++;
      end
      if (operand_valid && operand_ready) begin
        sent++;
      end
      @(posedge clk);
      #0.1;
      cycles++;
      if (cycles > 20 * vector_count) begin
        $display("tb_float: FAIL, divider stalled at %0d of %0d", taken, vector_count);
        $finish;
      end
    end
    operand_valid = 1'b0;
    result_taken  = 1'b0;
    $display("tb_float: reciprocal: %0d vectors checked in %0d cycles, %0d failures so far",
             vector_count, cycles, failures);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/BACKSUB/vectors";
    end
    failures      = 0;
    rst           = 1'b1;
    operand_valid = 1'b0;
    result_taken  = 1'b0;
    a             = 24'd0;
    b             = 24'd0;
    word          = 32'd0;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    stream("convert", 2);
    stream("multiply", 3);
    stream("subtract", 3);
    divide();

    if (failures == 0) begin
      $display("tb_float: PASS");
    end else begin
      $display("tb_float: FAIL, %0d mismatches", failures);
    end
    $finish;
  end

endmodule
