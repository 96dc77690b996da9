// Short float multiplier

module fpe_float_multiply (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] result,
  output logic        overflow,
  output logic        underflow
);

  localparam int WIDTH = 34;

  // Booth correction for the nine partial products. Each one is entered as
  // {~sign, bits}, so the sum of -2^18 * 4^k over k is added once here.
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = 34'(64'h0000_0002_AAAC_0000);

  logic [16:0] multiplicand;
  logic [18:0] multiplier;

  logic [WIDTH-1:0] partial [10];
  logic [WIDTH-1:0] level1 [7];
  logic [WIDTH-1:0] level2 [5];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  logic             zero;
  logic             sign;
  logic signed [9:0] exponent_sum;

  logic [WIDTH-1:0]  sum_q;
  logic [WIDTH-1:0]  carry_q;
  logic              zero_q;
  logic              sign_q;
  logic signed [9:0] exponent_q;

  logic [WIDTH-1:0]  product;
  logic [18:0]       upper_q;
  logic              low_sticky_q;
  logic              product_zero_q;
  logic              product_sign_q;
  logic signed [9:0] product_exponent_q;

  logic [16:0]       significand;
  logic              round_bit;
  logic              sticky;
  logic [17:0]       rounded;
  logic signed [9:0] exponent;
  logic              too_large;
  logic              too_small;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                  input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] s;
    logic [WIDTH-1:0] c;
    s = x ^ y ^ z;
    c = ((x & y) | (x & z) | (y & z)) << 1;
    return {s, c};
  endfunction

  // Unpack significands with the hidden one
  assign multiplicand = {1'b1, a[15:0]};
  assign multiplier   = {2'b00, 1'b1, b[15:0]};
  assign zero         = (a[22:16] == 7'd0) || (b[22:16] == 7'd0);
  assign sign         = a[23] ^ b[23];
  assign exponent_sum = $signed({3'b000, a[22:16]}) + $signed({3'b000, b[22:16]}) - 10'sd63;

  // Recode radix 4 and form partial products
  always_comb begin
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic        negative;
    logic [17:0] magnitude;
    logic [18:0] row;

    partial[9] = SIGN_CORRECTION;
    for (int k = 0; k < 9; k++) begin
      digit    = (k == 0) ? {multiplier[1:0], 1'b0} : multiplier[2*k+1 -: 3];
      one      = digit[1] ^ digit[0];
      two      = (digit == 3'b011) || (digit == 3'b100);
      negative = digit[2];
      if (one) begin
        magnitude = {1'b0, multiplicand};
      end else if (two) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = 18'd0;
      end
      row        = {~negative, magnitude ^ {18{negative}}};
      partial[k] = WIDTH'({15'd0, row}) << (2 * k);
      partial[9][2*k] = negative;
    end
  end

  // Reduce ten rows to two with carry-save adders
  always_comb begin
    {level1[0], level1[1]} = compress(partial[0], partial[1], partial[2]);
    {level1[2], level1[3]} = compress(partial[3], partial[4], partial[5]);
    {level1[4], level1[5]} = compress(partial[6], partial[7], partial[8]);
    level1[6] = partial[9];

    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];

    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {tree_sum, tree_carry} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    sum_q      <= tree_sum;
    carry_q    <= tree_carry;
    zero_q     <= zero;
    sign_q     <= sign;
    exponent_q <= exponent_sum;
  end

  // Add the two rows and keep the bits that rounding can reach
  assign product = sum_q + carry_q;

  always_ff @(posedge clk) begin
    upper_q            <= product[33:15];
    low_sticky_q       <= |product[14:0];
    product_zero_q     <= zero_q;
    product_sign_q     <= sign_q;
    product_exponent_q <= exponent_q;
  end

  // Normalize by one bit and round to nearest even
  always_comb begin
    if (upper_q[18]) begin
      significand = upper_q[18:2];
      round_bit   = upper_q[1];
      sticky      = upper_q[0] || low_sticky_q;
    end else begin
      significand = upper_q[17:1];
      round_bit   = upper_q[0];
      sticky      = low_sticky_q;
    end
  end

  assign rounded   = {1'b0, significand} + 18'(round_bit && (sticky || significand[0]));
  assign exponent  = product_exponent_q + 10'(upper_q[18]) + 10'(rounded[17]);
  assign too_large = exponent > 10'sd127;
  assign too_small = exponent < 10'sd1;

  always_ff @(posedge clk) begin
    if (product_zero_q || too_small) begin
      result <= 24'd0;
    end else if (too_large) begin
      result <= {product_sign_q, 7'd127, 16'hFFFF};
    end else if (rounded[17]) begin
      result <= {product_sign_q, exponent[6:0], 16'd0};
    end else begin
      result <= {product_sign_q, exponent[6:0], rounded[15:0]};
    end
    overflow  <= !product_zero_q && too_large;
    underflow <= !product_zero_q && too_small;
  end

endmodule
