// Word to short float conversion

module fpe_float_convert (
  input  logic        clk,
  input  logic [31:0] word,
  output logic [23:0] result
);

  logic [31:0] magnitude;
  logic [4:0]  highest;

  logic        sign_q;
  logic        zero_q;
  logic [31:0] magnitude_q;
  logic [4:0]  highest_q;

  logic [31:0] normalized;
  logic        round_bit;
  logic        sticky;
  logic [17:0] rounded;
  logic [6:0]  exponent;

  // Take the magnitude and find its highest one
  assign magnitude = word[31] ? -word : word;

  always_comb begin
    highest = 5'd0;
    for (int k = 0; k < 32; k++) begin
      if (magnitude[k]) begin
        highest = 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    sign_q      <= word[31];
    zero_q      <= word == 32'd0;
    magnitude_q <= magnitude;
    highest_q   <= highest;
  end

  // Normalize and round to 17 significant bits. A word never leaves the exponent range.
  assign normalized = magnitude_q << (5'd31 - highest_q);
  assign round_bit  = normalized[14];
  assign sticky     = |normalized[13:0];
  assign rounded    = {1'b0, normalized[31:15]} + 18'(round_bit && (sticky || normalized[15]));
  assign exponent   = 7'(highest_q) + 7'd39 + 7'(rounded[17]);

  always_ff @(posedge clk) begin
    if (zero_q) begin
      result <= 24'd0;
    end else if (rounded[17]) begin
      result <= {sign_q, exponent, 16'd0};
    end else begin
      result <= {sign_q, exponent, rounded[15:0]};
    end
  end

endmodule
