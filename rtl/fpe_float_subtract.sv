// Short float subtractor

module fpe_float_subtract (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] result,
  output logic        overflow,
  output logic        underflow
);

  logic [16:0]       significand_a;
  logic [16:0]       significand_b;
  logic              sign_b;
  logic              swap;
  logic [6:0]        difference_ab;
  logic [6:0]        difference_ba;
  logic [6:0]        difference;

  logic              sign_q;
  logic [6:0]        exponent_q;
  logic [16:0]       large_q;
  logic [16:0]       small_q;
  logic [4:0]        shift_q;
  logic              subtract_q;

  logic [37:0]       window;
  logic [20:0]       large_field;
  logic [20:0]       small_field;

  logic [20:0]       sum_q;
  logic              sum_sign_q;
  logic [6:0]        sum_exponent_q;

  logic [4:0]        highest;
  logic [20:0]       normalized;

  logic [16:0]       significand_q;
  logic              round_q;
  logic              sticky_q;
  logic              zero_q;
  logic              norm_sign_q;
  logic signed [8:0] norm_exponent_q;

  logic [17:0]       rounded;
  logic signed [8:0] exponent;
  logic              too_large;
  logic              too_small;

  // Unpack, with a zero operand taking no hidden one
  assign significand_a = (a[22:16] == 7'd0) ? 17'd0 : {1'b1, a[15:0]};
  assign significand_b = (b[22:16] == 7'd0) ? 17'd0 : {1'b1, b[15:0]};
  assign sign_b        = ~b[23];

  // Order by magnitude
  assign swap          = {b[22:16], significand_b} > {a[22:16], significand_a};
  assign difference_ab = a[22:16] - b[22:16];
  assign difference_ba = b[22:16] - a[22:16];
  assign difference    = swap ? difference_ba : difference_ab;

  always_ff @(posedge clk) begin
    sign_q     <= swap ? sign_b : a[23];
    exponent_q <= swap ? b[22:16] : a[22:16];
    large_q    <= swap ? significand_b : significand_a;
    small_q    <= swap ? significand_a : significand_b;
    shift_q    <= (difference > 7'd19) ? 5'd19 : difference[4:0];
    subtract_q <= a[23] ^ sign_b;
  end

  // Align the smaller operand and keep guard, round and sticky bits
  assign window      = {small_q, 21'd0} >> shift_q;
  assign large_field = {1'b0, large_q, 3'b000};
  assign small_field = {1'b0, window[37:19], |window[18:0]};

  always_ff @(posedge clk) begin
    sum_q          <= subtract_q ? large_field - small_field : large_field + small_field;
    sum_sign_q     <= sign_q;
    sum_exponent_q <= exponent_q;
  end

  // Find the highest one and normalize it to bit 20
  always_comb begin
    highest = 5'd0;
    for (int k = 0; k < 21; k++) begin
      if (sum_q[k]) begin
        highest = 5'(k);
      end
    end
  end

  assign normalized = sum_q << (5'd20 - highest);

  always_ff @(posedge clk) begin
    significand_q   <= normalized[20:4];
    round_q         <= normalized[3];
    sticky_q        <= |normalized[2:0];
    zero_q          <= sum_q == 21'd0;
    norm_sign_q     <= sum_sign_q;
    norm_exponent_q <= $signed({2'b00, sum_exponent_q}) + $signed({4'b0000, highest}) - 9'sd19;
  end

  // Round to nearest even and pack for the caller's register
  assign rounded   = {1'b0, significand_q} + 18'(round_q && (sticky_q || significand_q[0]));
  assign exponent  = norm_exponent_q + 9'(rounded[17]);
  assign too_large = exponent > 9'sd127;
  assign too_small = exponent < 9'sd1;

  always_comb begin
    if (zero_q || too_small) begin
      result = 24'd0;
    end else if (too_large) begin
      result = {norm_sign_q, 7'd127, 16'hFFFF};
    end else if (rounded[17]) begin
      result = {norm_sign_q, exponent[6:0], 16'd0};
    end else begin
      result = {norm_sign_q, exponent[6:0], rounded[15:0]};
    end
  end

  assign overflow  = !zero_q && too_large;
  assign underflow = !zero_q && too_small;

endmodule
