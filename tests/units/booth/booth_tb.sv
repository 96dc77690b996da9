// Booth multiplier testbench
module booth_tb #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 32,
  parameter longint RANDOM_VECTORS = 1000000
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam bit EXHAUSTIVE = (A_WIDTH + B_WIDTH) <= 22;

  logic [A_WIDTH-1:0]       a;
  logic [B_WIDTH-1:0]       b;
  logic [PRODUCT_WIDTH-1:0] sum;
  logic [PRODUCT_WIDTH-1:0] carry;
  longint                   checked;
  longint                   errors;

  fpe_booth_multiplier #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) dut (
    .a     (a),
    .b     (b),
    .sum   (sum),
    .carry (carry)
  );

  // Draw an operand, a third of the time from the edge patterns
  function automatic logic [63:0] draw(input int width);
    logic [63:0] value;
    int          choice;
    int          position;
    value = {$urandom(), $urandom()};
    choice = $urandom_range(0, 11);
    position = $urandom_range(0, width - 1);
    case (choice)
      0: value = 64'h0;
      1: value = {64{1'b1}};
      2: value = 64'h1 << (width - 1);
      3: value = ~(64'h1 << (width - 1));
      4: value = 64'h1 << position;
      5: value = ~(64'h1 << position);
      default: value = value;
    endcase
    return value;
  endfunction

  task automatic check();
    logic signed [PRODUCT_WIDTH-1:0] expected;
    logic [PRODUCT_WIDTH-1:0]        total;
    #1;
    expected = $signed({{B_WIDTH{a[A_WIDTH-1]}}, a}) * $signed({{A_WIDTH{b[B_WIDTH-1]}}, b});
    total = sum + carry;
    checked++;
    if (total !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("booth %0dx%0d: MISMATCH a=%h b=%h sum+carry=%h expected=%h", A_WIDTH, B_WIDTH, a, b, total, expected);
      end
    end
  endtask

  initial begin
    checked = 0;
    errors = 0;

    if (EXHAUSTIVE) begin
      $display("booth %0dx%0d: exhaustive, %0d vectors", A_WIDTH, B_WIDTH, longint'(1) << PRODUCT_WIDTH);
      for (longint pair = 0; pair < (longint'(1) << PRODUCT_WIDTH); pair++) begin
        {a, b} = pair[PRODUCT_WIDTH-1:0];
        check();
      end
    end else begin
      $display("booth %0dx%0d: %0d random vectors", A_WIDTH, B_WIDTH, RANDOM_VECTORS);
      for (longint vector = 0; vector < RANDOM_VECTORS; vector++) begin
        a = A_WIDTH'(draw(A_WIDTH));
        b = B_WIDTH'(draw(B_WIDTH));
        check();
        if ((vector + 1) % 1000000 == 0) begin
          $display("booth %0dx%0d: %0d vectors, %0d errors", A_WIDTH, B_WIDTH, vector + 1, errors);
        end
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("booth %0dx%0d: PASS (%0d vectors)", A_WIDTH, B_WIDTH, checked);
    end else begin
      $display("booth %0dx%0d: FAIL (%0d of %0d vectors wrong)", A_WIDTH, B_WIDTH, errors, checked);
    end
    $finish;
  end

endmodule
