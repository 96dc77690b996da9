// Short float reciprocal

module fpe_float_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        operand_valid,
  output logic        operand_ready,
  input  logic [23:0] operand,
  output logic        result_valid,
  input  logic        result_taken,
  output logic [23:0] result,
  output logic        underflow,
  output logic        singular
);

  logic              running;
  logic [3:0]        count;
  logic              finished;
  logic              accept;
  logic              emit;

  logic [16:0]       divisor;
  logic [18:0]       divisor_triple;
  logic [16:0]       remainder;
  logic [17:0]       quotient;
  logic              sign;
  logic              zero;
  logic              exact;
  logic [6:0]        exponent_in;

  logic [18:0]       scaled;
  logic [19:0]       trial_single;
  logic [19:0]       trial_double;
  logic [19:0]       trial_triple;
  logic [1:0]        digit;
  logic [16:0]       remainder_next;

  logic              inexact;
  logic [17:0]       rounded;
  logic signed [8:0] exponent;
  logic              too_small;

  assign finished      = running && (count == 4'd0);
  assign operand_ready = !running;
  assign accept        = operand_valid && !running;
  assign emit          = finished && (!result_valid || result_taken);

  // Count the steps and hand over the result
  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      count        <= 4'd0;
      result_valid <= 1'b0;
    end else begin
      if (accept) begin
        running <= 1'b1;
        count   <= (operand[22:16] == 7'd0) ? 4'd0 : 4'd9;
      end else if (emit) begin
        running <= 1'b0;
      end else if (running && (count != 4'd0)) begin
        count <= count - 4'd1;
      end

      if (emit) begin
        result_valid <= 1'b1;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Find two quotient bits of 2^35 / divisor per step, radix-4 restoring
  assign scaled = {remainder, 2'b00};
  assign trial_single = {1'b0, scaled} - {3'b000, divisor};
  assign trial_double = {1'b0, scaled} - {2'b00, divisor, 1'b0};
  assign trial_triple = {1'b0, scaled} - {1'b0, divisor_triple};

  always_comb begin
    if (!trial_triple[19]) begin
      digit          = 2'd3;
      remainder_next = trial_triple[16:0];
    end else if (!trial_double[19]) begin
      digit          = 2'd2;
      remainder_next = trial_double[16:0];
    end else if (!trial_single[19]) begin
      digit          = 2'd1;
      remainder_next = trial_single[16:0];
    end else begin
      digit          = 2'd0;
      remainder_next = scaled[16:0];
    end
  end

  // Load the divisor. The first quotient bit is always one.
  always_ff @(posedge clk) begin
    if (accept) begin
      divisor     <= {1'b1, operand[15:0]};
      divisor_triple    <= {2'b00, 1'b1, operand[15:0]} + {1'b0, 1'b1, operand[15:0], 1'b0};
      remainder   <= 17'h10000 - {1'b0, operand[15:0]};
      quotient    <= 18'd0;
      sign        <= operand[23];
      zero        <= operand[22:16] == 7'd0;
      exact       <= operand[15:0] == 16'd0;
      exponent_in <= operand[22:16];
    end else if (running && (count != 4'd0)) begin
      remainder <= remainder_next;
      quotient  <= {quotient[15:0], digit};
    end
  end

  // Round the 19-bit quotient to 17 bits and rebias
  assign inexact  = quotient[0] || (remainder != 17'd0);
  assign rounded  = {1'b0, 1'b1, quotient[17:2]} + 18'(quotient[1] && (inexact || quotient[2]));
  assign exponent = exact ? 9'sd126 - $signed({2'b00, exponent_in})
                          : 9'sd125 - $signed({2'b00, exponent_in}) + 9'(rounded[17]);
  assign too_small = exponent < 9'sd1;

  always_ff @(posedge clk) begin
    if (emit) begin
      if (zero) begin
        result    <= {1'b0, 7'd127, 16'hFFFF};
        underflow <= 1'b0;
        singular  <= 1'b1;
      end else if (too_small) begin
        result    <= 24'd0;
        underflow <= 1'b1;
        singular  <= 1'b0;
      end else if (exact || rounded[17]) begin
        result    <= {sign, exponent[6:0], 16'd0};
        underflow <= 1'b0;
        singular  <= 1'b0;
      end else begin
        result    <= {sign, exponent[6:0], rounded[15:0]};
        underflow <= 1'b0;
        singular  <= 1'b0;
      end
    end
  end

endmodule
