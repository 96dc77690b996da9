// Radix-4 Booth multiplier, carry-save output
module fpe_booth_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 32
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = A_WIDTH / 2;
  localparam int ROWS = DIGITS + 1;

  // Rows left after one level of 3:2 compressors
  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int level_rows(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    int remaining;
    levels = 0;
    remaining = rows;
    while (remaining > 2) begin
      remaining = rows_after(remaining);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [A_WIDTH:0]                                multiplier_bits;
  logic [B_WIDTH:0]                                multiplicand;
  logic [B_WIDTH:0]                                multiplicand_double;
  logic [DIGITS-1:0]                               negative;
  logic [LEVELS:0][ROWS-1:0][PRODUCT_WIDTH-1:0]    tree;

  assign multiplier_bits = {a, 1'b0};
  assign multiplicand = {b[B_WIDTH-1], b};
  assign multiplicand_double = {b, 1'b0};

  // Recode a and form the partial products
  //
  // Each row holds the low B_WIDTH bits of the ones' complement product and
  // replaces its sign extension by ~sign plus a constant. The constants of all
  // rows sum to sign, sign, ~sign above row 0 and a single one above every
  // other row. The +1 of a negative digit goes into the empty bit position
  // two below the next row, and the last one gets a row of its own.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]               window;
    logic                     one;
    logic                     two;
    logic [B_WIDTH:0]         selected;
    logic [B_WIDTH:0]         product;
    logic                     sign;
    logic [PRODUCT_WIDTH+3:0] row;

    assign window = multiplier_bits[2*digit+2:2*digit];
    assign one = window[1] ^ window[0];
    assign two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign negative[digit] = window[2];

    assign selected = ({(B_WIDTH+1){one}} & multiplicand) | ({(B_WIDTH+1){two}} & multiplicand_double);
    assign product = selected ^ {(B_WIDTH+1){window[2]}};
    assign sign = product[B_WIDTH];

    if (digit == 0) begin : g_first
      assign row = (PRODUCT_WIDTH+4)'({~sign, sign, sign, product[B_WIDTH-1:0]});
    end else begin : g_other
      assign row = (PRODUCT_WIDTH+4)'({1'b1, ~sign, product[B_WIDTH-1:0], 1'b0, negative[digit-1]}) << (2 * digit - 2);
    end

    assign tree[0][digit] = row[PRODUCT_WIDTH-1:0];
  end

  // Place the last digit's increment
  assign tree[0][DIGITS] = PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);

  // Reduce the rows with 3:2 compressors
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = level_rows(level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(IN_ROWS);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_WIDTH-1:0] x;
      logic [PRODUCT_WIDTH-1:0] y;
      logic [PRODUCT_WIDTH-1:0] z;
      logic [PRODUCT_WIDTH-1:0] majority;

      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign tree[level+1][2*group] = x ^ y ^ z;
      assign tree[level+1][2*group+1] = {majority[PRODUCT_WIDTH-2:0], 1'b0};
    end

    // Pass the rows left over
    for (genvar rest = 3 * GROUPS; rest < IN_ROWS; rest++) begin : g_pass
      assign tree[level+1][rest-GROUPS] = tree[level][rest];
    end

    for (genvar unused = OUT_ROWS; unused < ROWS; unused++) begin : g_unused
      assign tree[level+1][unused] = '0;
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
