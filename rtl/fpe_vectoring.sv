// Vectoring cell
module fpe_vectoring
  import fpe_tables_pkg::*;
#(
  parameter int ROT_CELLS = 2
) (
  input  logic                       clk_core,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic                       clock_enable,
  input  logic [3:0]                 cfg_forget,
  input  logic [31:0]                cfg_delta,
  input  logic                       diag_valid,
  input  logic [1:0]                 diag_cell,
  input  logic                       diag_init,
  input  logic [ROT_CELLS-1:0][31:0] sram_read_data,
  input  logic                       x_from_regressor,
  input  logic [1:0]                 x_cell,
  input  logic [31:0]                regressor_x0,
  input  logic [ROT_CELLS-1:0][31:0] cell_x_new,
  output logic                       cs_valid,
  output logic [17:0]                c,
  output logic [17:0]                s,
  output logic [17:0]                c_beta,
  output logic [17:0]                s_beta,
  output logic                       r_new_valid,
  output logic [31:0]                r_new,
  output logic                       saturated
);

  localparam int SQUARE_ROWS = 19;
  localparam int SQUARE_EARLY_LEVELS = 2;
  localparam int SLOPE_ROWS = 10;
  localparam int SLOPE_EARLY_LEVELS = 2;
  localparam int COPIES = 4;

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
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

  localparam int SQUARE_LEVELS = level_count(SQUARE_ROWS);
  localparam int SQUARE_MIDDLE_ROWS = rows_at(SQUARE_ROWS, SQUARE_EARLY_LEVELS);
  localparam int SLOPE_MIDDLE_ROWS = rows_at(SLOPE_ROWS, SLOPE_EARLY_LEVELS);
  localparam int SEED_ROWS = SLOPE_MIDDLE_ROWS + 1;
  localparam int SEED_LEVELS = level_count(SEED_ROWS);

  // One row of a folded squarer: the diagonal term and the doubled cross terms of bit index
  function automatic logic [33:0] square_row(input logic [15:0] value, input int index);
    logic [33:0] row;
    row = 34'(value >> (index + 1)) << (2 * index + 2);
    row[2*index] = 1'b1;
    return row & {34{value[index]}};
  endfunction

  // Flags whose low k bits are all clear exactly when sum + carry is zero modulo 2^k
  function automatic logic [16:0] zero_flags(input logic [16:0] sum, input logic [16:0] carry);
    logic [16:0] either;
    either = sum | carry;
    return (sum ^ carry) ^ {either[15:0], 1'b0};
  endfunction


  // Valid pipeline, one bit per stage from v to v+8
  logic [8:0] valid;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:0], diag_valid};
    end
  end

  assign cs_valid = valid[7];
  assign r_new_valid = valid[8];

  // Keep the clock running while a diagonal is in flight
  logic gate_enable;
  logic gated_clock;

  assign gate_enable = clock_enable | diag_valid | (|valid[7:0]);

  fpe_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clock)
  );

  // Select x ahead of the input register
  logic [31:0] selected_x;

  always_comb begin
    selected_x = cell_x_new[0];
    for (int index = 1; index < ROT_CELLS; index++) begin
      if (x_cell == 2'(index)) begin
        selected_x = cell_x_new[index];
      end
    end
    if (x_from_regressor) begin
      selected_x = regressor_x0;
    end
  end

  // Decode the source of r as one-hot, the delta register in the top position
  logic [ROT_CELLS:0] source_select;

  always_comb begin
    for (int index = 0; index < ROT_CELLS; index++) begin
      source_select[index] = !diag_init && diag_cell == 2'(index);
    end
    source_select[ROT_CELLS] = diag_init;
  end

  // Register raw read data of every cell and the selected x
  logic [ROT_CELLS-1:0][31:0] stage0_read_data;
  logic [31:0]                stage0_x;

  always_ff @(posedge gated_clock) begin
    stage0_read_data <= sram_read_data;
    stage0_x <= selected_x;
  end

  // Register the source select and the forgetting exponent once per byte of r. Synthesis
  // merges equal registers, so the copies are kept to hold each fanout to eight. The
  // exponent is static during a solve and is loaded again on every diagonal's first edge.
  logic [COPIES-1:0][ROT_CELLS:0] stage0_source;
  logic [COPIES-1:0][3:0]         stage0_forget;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_stage0_copy
    (* keep *)
    always_ff @(posedge gated_clock) begin
      stage0_source[copy] <= source_select;
      stage0_forget[copy] <= cfg_forget;
    end
  end

  // Stage v: pick r and scale it by beta
  logic [31:0] stage0_r;
  logic [31:0] stage0_r_shifted;
  logic [31:0] stage0_a;

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      logic [31:0]        picked;
      logic [ROT_CELLS:0] source;
      source = stage0_source[copy];
      picked = cfg_delta & {32{source[ROT_CELLS]}};
      for (int index = 0; index < ROT_CELLS; index++) begin
        picked |= stage0_read_data[index] & {32{source[index]}};
      end
      stage0_r[8*copy+:8] = picked[8*copy+:8];
    end
  end

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      logic [31:0] shifted;
      shifted = 32'(signed'(stage0_r) >>> stage0_forget[copy]);
      stage0_r_shifted[8*copy+:8] = shifted[8*copy+:8];
    end
  end

  assign stage0_a = stage0_r - stage0_r_shifted;

  always_ff @(posedge clk_core) begin
    if (valid[0]) begin
      assert (!stage0_r[31]);
    end
  end

  // Prepare x: ones' complement magnitude, occupied bit pairs, and the round-up of every right shift
  logic        stage0_sign;
  logic [31:0] stage0_magnitude;
  logic [15:0] stage0_x_pairs;
  logic [15:8] stage0_x_up;

  assign stage0_sign = stage0_x[31];
  assign stage0_magnitude = stage0_x ^ {32{stage0_sign}};

  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      stage0_x_pairs[pair] = stage0_magnitude[2*pair+1] | stage0_magnitude[2*pair];
    end
    for (int pair = 8; pair < 16; pair++) begin
      stage0_x_up[pair] = stage0_x[2*pair-15] & ((|(stage0_x & ((32'd1 << (2 * pair - 15)) - 32'd1))) | stage0_x[2*pair-14]);
    end
  end

  logic [31:0] stage1_a;
  logic [31:0] stage1_a_copy;
  logic [2:0]  stage1_sign;
  logic [31:0] stage1_magnitude;
  logic [15:0] stage1_x_pairs;
  logic [15:8] stage1_x_up_by_pair;

  always_ff @(posedge gated_clock) begin
    stage1_a <= stage0_a;
    stage1_magnitude <= stage0_magnitude;
    stage1_x_pairs <= stage0_x_pairs;
    stage1_x_up_by_pair <= stage0_x_up;
  end

  // Copy a for the shifter and the sign for its three uses
  (* keep *)
  always_ff @(posedge gated_clock) begin
    stage1_a_copy <= stage0_a;
    stage1_sign <= {3{stage0_sign}};
  end

  // Stage v+1: find the leading bit pair of a | onesmag(x) with a two-level priority tree
  function automatic logic [15:0] leading_pair(input logic [31:0] a, input logic [15:0] x_pairs);
    logic [15:0] pairs;
    logic [3:0]  groups;
    logic [15:0] above;
    for (int pair = 0; pair < 16; pair++) begin
      pairs[pair] = a[2*pair+1] | a[2*pair] | x_pairs[pair];
    end
    for (int group = 0; group < 4; group++) begin
      groups[group] = |pairs[4*group+:4];
    end
    for (int pair = 0; pair < 16; pair++) begin
      above[pair] = (|(groups >> (pair / 4 + 1))) | (|(pairs[4*(pair/4)+:4] >> (pair % 4 + 1)));
    end
    return pairs & ~above;
  endfunction

  // Find it twice, from the two copies of a, so that each result drives one shifter
  logic [15:0] stage1_lead;
  logic [15:0] stage1_lead_copy;
  logic [3:0]  stage1_pair_index;
  logic        stage1_zero;

  assign stage1_lead = leading_pair(stage1_a, stage1_x_pairs);
  assign stage1_lead_copy = leading_pair(stage1_a_copy, stage1_x_pairs);
  assign stage1_zero = ~(|stage1_lead);

  always_comb begin
    stage1_pair_index = '0;
    for (int pair = 0; pair < 16; pair++) begin
      stage1_pair_index |= {4{stage1_lead[pair]}} & 4'(pair);
    end
  end

  // Shift a and x by 2 * pair - 14, keeping the shifted x as its ones' complement magnitude and sign
  logic [15:0] stage1_an;
  logic [15:0] stage1_xm;
  logic [15:8] stage1_a_up_by_pair;
  logic        stage1_a_up;
  logic        stage1_x_up;

  always_comb begin
    stage1_an = '0;
    stage1_xm = '0;
    for (int pair = 0; pair < 16; pair++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (bit_index + 2 * pair - 14 >= 0) begin
          stage1_an[bit_index] |= stage1_lead_copy[pair] & stage1_a_copy[bit_index+2*pair-14];
          stage1_xm[bit_index] |= stage1_lead[pair] & stage1_magnitude[bit_index+2*pair-14];
        end else begin
          stage1_xm[bit_index] |= stage1_lead[pair] & stage1_sign[0];
        end
      end
    end
  end

  // Round the right shifts to nearest even. The round-up of every candidate shift is found
  // beside the priority tree, so the lead bit only selects it. The increments are applied
  // later as square terms and adders.
  always_comb begin
    for (int pair = 8; pair < 16; pair++) begin
      stage1_a_up_by_pair[pair] = stage1_a[2*pair-15]
                                & ((|(stage1_a & ((32'd1 << (2 * pair - 15)) - 32'd1))) | stage1_a[2*pair-14]);
    end
    stage1_a_up = 1'b0;
    stage1_x_up = 1'b0;
    for (int pair = 8; pair < 16; pair++) begin
      stage1_a_up |= stage1_lead_copy[pair] & stage1_a_up_by_pair[pair];
      stage1_x_up |= stage1_lead[pair] & stage1_x_up_by_pair[pair];
    end
  end

  // Form the two squares as folded squarer rows of the truncated values plus their corrections
  //
  // With t the truncated an and u its round-up, an^2 = t^2 + u * (2t + 1).
  // With x truncated to -(xm + 1) or xm, xn^2 = xm^2 + (sign ^ u) * (2xm + 1).
  // Bits 0 to 15 of each correction fill the free low end of the last squarer row,
  // and the two bits 16 share one row as a half adder, which leaves 19 rows and
  // saves a compressor level against two rows of their own.
  logic                                stage1_x_correct;
  logic [16:0]                         stage1_a_correction;
  logic [16:0]                         stage1_x_correction;
  logic [SQUARE_ROWS-1:0][33:0]        square_rows;
  logic [SQUARE_MIDDLE_ROWS-1:0][33:0] stage2_rows;

  assign stage1_x_correct = stage1_sign[1] ^ stage1_x_up;
  assign stage1_a_correction = {stage1_an & {16{stage1_a_up}}, stage1_a_up};
  assign stage1_x_correction = {stage1_xm & {16{stage1_x_correct}}, stage1_x_correct};

  for (genvar index = 0; index < 9; index++) begin : g_square_rows
    if (index + 9 < 16) begin : g_folded
      assign square_rows[index] = square_row(stage1_an, index) | square_row(stage1_an, index + 9);
      assign square_rows[index+9] = square_row(stage1_xm, index) | square_row(stage1_xm, index + 9);
    end else if (index < 8) begin : g_single
      assign square_rows[index] = square_row(stage1_an, index);
      assign square_rows[index+9] = square_row(stage1_xm, index);
    end else begin : g_last
      assign square_rows[index] = square_row(stage1_an, index) | 34'(stage1_a_correction[15:0]);
      assign square_rows[index+9] = square_row(stage1_xm, index) | 34'(stage1_x_correction[15:0]);
    end
  end

  assign square_rows[18] = 34'({stage1_a_correction[16] & stage1_x_correction[16],
                                stage1_a_correction[16] ^ stage1_x_correction[16]}) << 16;

  // Compress the squares, two levels before the register and the rest after
  for (genvar level = 0; level < SQUARE_LEVELS; level++) begin : g_square_level
    localparam int IN_ROWS = rows_at(SQUARE_ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;

    logic [IN_ROWS-1:0][33:0]             rows_in;
    logic [rows_after(IN_ROWS)-1:0][33:0] rows_out;

    if (level == 0) begin : g_first
      assign rows_in = square_rows;
    end else if (level == SQUARE_EARLY_LEVELS) begin : g_registered
      assign rows_in = stage2_rows;
    end else begin : g_next
      assign rows_in = g_square_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [33:0] x;
      logic [33:0] y;
      logic [33:0] z;
      logic [33:0] majority;

      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign rows_out[2*group] = x ^ y ^ z;
      assign rows_out[2*group+1] = {majority[32:0], 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < IN_ROWS; rest++) begin : g_pass
      assign rows_out[rest-GROUPS] = rows_in[rest];
    end
  end

  logic        stage2_a_up;
  logic        stage2_x_up;
  logic [15:0] stage2_an;
  logic [15:0] stage2_xm;
  logic        stage2_sign;
  logic [3:0]  stage2_pair_index;
  logic        stage2_zero;

  always_ff @(posedge gated_clock) begin
    stage2_rows <= g_square_level[SQUARE_EARLY_LEVELS-1].rows_out;
    stage2_an <= stage1_an;
    stage2_a_up <= stage1_a_up;
    stage2_x_up <= stage1_x_up;
    stage2_xm <= stage1_xm;
    stage2_sign <= stage1_sign[2];
    stage2_pair_index <= stage1_pair_index;
    stage2_zero <= stage1_zero;
  end

  // Stage v+2: finish the compression and add p
  logic [33:0] stage2_p;
  logic [16:0] stage2_an_rounded;
  logic [17:0] stage2_xn_rounded;

  assign stage2_p = g_square_level[SQUARE_LEVELS-1].rows_out[0] + g_square_level[SQUARE_LEVELS-1].rows_out[1];
  assign stage2_an_rounded = {1'b0, stage2_an} + 17'(stage2_a_up);
  assign stage2_xn_rounded = {{2{stage2_sign}}, stage2_xm ^ {16{stage2_sign}}} + 18'(stage2_x_up);

  logic [33:0] stage3_p;
  logic [16:0] stage3_an;
  logic [17:0] stage3_xn;
  logic [3:0]  stage3_pair_index;
  logic        stage3_zero;

  always_ff @(posedge gated_clock) begin
    stage3_p <= stage2_p;
    stage3_an <= stage2_an_rounded;
    stage3_xn <= stage2_xn_rounded;
    stage3_pair_index <= stage2_pair_index;
    stage3_zero <= stage2_zero;
  end

  // Stage v+3: normalise p by 0, 2 or 4 and look up the seed segment
  logic [1:0]  stage3_half_shift;
  logic [33:0] stage3_normalised;
  logic [6:0]  stage3_index;
  logic [9:0]  stage3_fraction;
  logic [17:0] stage3_base_plus_one;
  logic [11:0] stage3_slope;

  // Take the normalising decision from a copy of the top bits of p for every slice
  logic [COPIES-1:0][3:0] stage3_top;

  (* keep *)
  always_ff @(posedge gated_clock) begin
    stage3_top <= {COPIES{stage2_p[33:30]}};
  end

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      logic [1:0]  half_shift;
      logic [33:0] normalised;
      logic [3:0]  top;
      top = stage3_top[copy];
      if (top[3] | top[2]) begin
        half_shift = 2'd0;
        normalised = stage3_p;
      end else if (top[1] | top[0]) begin
        half_shift = 2'd1;
        normalised = {stage3_p[31:0], 2'b00};
      end else begin
        half_shift = 2'd2;
        normalised = {stage3_p[29:0], 4'b0000};
      end
      for (int bit_index = 0; bit_index < 34; bit_index++) begin
        if (bit_index / 9 == copy) begin
          stage3_normalised[bit_index] = normalised[bit_index];
        end
      end
      if (copy == 0) begin
        stage3_half_shift = half_shift;
      end
    end
  end

  assign stage3_index = stage3_normalised[33:27];
  assign stage3_fraction = stage3_normalised[26:17];
  assign stage3_slope = seed_slope(stage3_index);
  // Look up the seed base plus one, so that the interpolation needs one adder
  always_comb begin
    stage3_base_plus_one = '0;
    for (int index = 0; index < 128; index++) begin
      if (stage3_index == 7'(index)) begin
        stage3_base_plus_one = seed_base(7'(index)) + 18'd1;
      end
    end
  end

  // Start T1 * f as ten rows of T1, one per fraction bit, and compress them twice
  logic [SLOPE_ROWS-1:0][21:0]        slope_rows;
  logic [SLOPE_MIDDLE_ROWS-1:0][21:0] stage4_slope_rows;

  for (genvar index = 0; index < SLOPE_ROWS; index++) begin : g_slope_rows
    assign slope_rows[index] = (22'(stage3_slope) << index) & {22{stage3_fraction[index]}};
  end

  for (genvar level = 0; level < SLOPE_EARLY_LEVELS; level++) begin : g_slope_level
    localparam int IN_ROWS = rows_at(SLOPE_ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;

    logic [IN_ROWS-1:0][21:0]             rows_in;
    logic [rows_after(IN_ROWS)-1:0][21:0] rows_out;

    if (level == 0) begin : g_first
      assign rows_in = slope_rows;
    end else begin : g_next
      assign rows_in = g_slope_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [21:0] x;
      logic [21:0] y;
      logic [21:0] z;
      logic [21:0] majority;

      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign rows_out[2*group] = x ^ y ^ z;
      assign rows_out[2*group+1] = {majority[20:0], 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < IN_ROWS; rest++) begin : g_pass
      assign rows_out[rest-GROUPS] = rows_in[rest];
    end
  end

  logic [17:0] stage4_base_plus_one;
  logic [33:0] stage4_p;
  logic [16:0] stage4_an;
  logic [17:0] stage4_xn;
  logic [3:0]  stage4_pair_index;
  logic [1:0]  stage4_half_shift;
  logic        stage4_zero;

  always_ff @(posedge gated_clock) begin
    stage4_slope_rows <= g_slope_level[SLOPE_EARLY_LEVELS-1].rows_out;
    stage4_base_plus_one <= stage3_base_plus_one;
    stage4_p <= stage3_p;
    stage4_an <= stage3_an;
    stage4_xn <= stage3_xn;
    stage4_pair_index <= stage3_pair_index;
    stage4_half_shift <= stage3_half_shift;
    stage4_zero <= stage3_zero;
  end

  // Stage v+4: Y = T0 - floor(T1 * f / 1024), formed as (T0 * 1024 + 1023 - T1 * f) / 1024
  //
  // Every row of the product is negated as its complement plus one, and the ones
  // join the 1023 in the base row as T0 + 1 with the row count less one below bit 10.
  // The rows are non-negative and below 2^22, so 22 bits hold each of them exactly.
  logic [SEED_ROWS-1:0][27:0] seed_rows;
  logic [27:0]                stage4_interpolated;
  logic [17:0]                stage4_y;

  for (genvar index = 0; index < SLOPE_MIDDLE_ROWS; index++) begin : g_seed_rows
    assign seed_rows[index] = ~28'(stage4_slope_rows[index]);
  end

  assign seed_rows[SLOPE_MIDDLE_ROWS] = {stage4_base_plus_one, 10'(SLOPE_MIDDLE_ROWS - 1)};

  for (genvar level = 0; level < SEED_LEVELS; level++) begin : g_seed_level
    localparam int IN_ROWS = rows_at(SEED_ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;

    logic [IN_ROWS-1:0][27:0]             rows_in;
    logic [rows_after(IN_ROWS)-1:0][27:0] rows_out;

    if (level == 0) begin : g_first
      assign rows_in = seed_rows;
    end else begin : g_next
      assign rows_in = g_seed_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [27:0] x;
      logic [27:0] y;
      logic [27:0] z;
      logic [27:0] majority;

      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign rows_out[2*group] = x ^ y ^ z;
      assign rows_out[2*group+1] = {majority[26:0], 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < IN_ROWS; rest++) begin : g_pass
      assign rows_out[rest-GROUPS] = rows_in[rest];
    end
  end

  assign stage4_interpolated = g_seed_level[SEED_LEVELS-1].rows_out[0] + g_seed_level[SEED_LEVELS-1].rows_out[1];
  assign stage4_y = stage4_interpolated[27:10];

  // The seed tables keep Y below 2^17, which the 18-bit signed Booth operand relies on
  always_ff @(posedge clk_core) begin
    if (valid[4] && !stage4_zero) begin
      assert (!stage4_y[17]);
    end
  end

  // Give each product its own copy of Y
  logic [2:0][16:0] stage5_y;

  (* keep *)
  always_ff @(posedge gated_clock) begin
    stage5_y <= {3{stage4_y[16:0]}};
  end

  logic [33:0] stage5_p;
  logic [16:0] stage5_an;
  logic [17:0] stage5_xn;
  logic [3:0]  stage5_pair_index;
  logic [1:0]  stage5_half_shift;
  logic        stage5_zero;

  always_ff @(posedge gated_clock) begin
    stage5_p <= stage4_p;
    stage5_an <= stage4_an;
    stage5_xn <= stage4_xn;
    stage5_pair_index <= stage4_pair_index;
    stage5_half_shift <= stage4_half_shift;
    stage5_zero <= stage4_zero;
  end

  // Stage v+5: an * Y, xn * Y and p * Y in carry-save form
  logic [35:0] stage5_c_sum;
  logic [35:0] stage5_c_carry;
  logic [35:0] stage5_s_sum;
  logic [35:0] stage5_s_carry;
  logic [52:0] stage5_r_sum;
  logic [52:0] stage5_r_carry;
  logic [5:0]  stage5_r_shift;

  fpe_booth_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_c_product (
    .a     ({1'b0, stage5_y[0]}),
    .b     ({1'b0, stage5_an}),
    .sum   (stage5_c_sum),
    .carry (stage5_c_carry)
  );

  fpe_booth_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_s_product (
    .a     ({1'b0, stage5_y[1]}),
    .b     (stage5_xn),
    .sum   (stage5_s_sum),
    .carry (stage5_s_carry)
  );

  fpe_booth_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (35)
  ) u_r_product (
    .a     ({1'b0, stage5_y[2]}),
    .b     ({1'b0, stage5_p}),
    .sum   (stage5_r_sum),
    .carry (stage5_r_carry)
  );

  // Shift of r_new: 33 - sh - sp / 2 with sh = 2 * pair - 14
  assign stage5_r_shift = 6'd47 - {1'b0, stage5_pair_index, 1'b0} - {4'd0, stage5_half_shift};

  // Add the rounding halves here, where the products leave time, so that the next stage
  // has only its carry-propagate adders
  logic [35:0] stage5_c_half;
  logic [52:0] stage5_r_half;

  assign stage5_c_half = 36'd1 << (5'd16 - 5'(stage5_half_shift));
  assign stage5_r_half = 53'd1 << (stage5_r_shift - 6'd1);

  function automatic logic [35:0] compress_sum(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [35:0] compress_carry(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    logic [35:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[34:0], 1'b0};
  endfunction

  logic [52:0] stage5_r_majority;

  assign stage5_r_majority = (stage5_r_sum & stage5_r_carry) | (stage5_r_sum & stage5_r_half)
                           | (stage5_r_carry & stage5_r_half);

  logic [35:0]      stage6_c_sum;
  logic [35:0]      stage6_c_carry;
  logic [35:0]      stage6_s_sum;
  logic [35:0]      stage6_s_carry;
  logic [52:0]      stage6_r_sum;
  logic [52:0]      stage6_r_carry;
  logic [5:0]       stage6_r_shift;
  logic [1:0][1:0]  stage6_half_shift;
  logic [1:0]       stage6_zero;

  always_ff @(posedge gated_clock) begin
    stage6_c_sum <= compress_sum(stage5_c_sum, stage5_c_carry, stage5_c_half);
    stage6_c_carry <= compress_carry(stage5_c_sum, stage5_c_carry, stage5_c_half);
    stage6_s_sum <= compress_sum(stage5_s_sum, stage5_s_carry, stage5_c_half);
    stage6_s_carry <= compress_carry(stage5_s_sum, stage5_s_carry, stage5_c_half);
    stage6_r_sum <= stage5_r_sum ^ stage5_r_carry ^ stage5_r_half;
    stage6_r_carry <= {stage5_r_majority[51:0], 1'b0};
    stage6_r_shift <= stage5_r_shift;
  end

  // Copy the rounding controls for c and s
  (* keep *)
  always_ff @(posedge gated_clock) begin
    stage6_half_shift <= {2{stage5_half_shift}};
    stage6_zero <= {2{stage5_zero}};
  end

  // Stage v+6: round c and s by 17 - sp / 2 and finish the sum of r_new
  //
  // Rounding adds half and truncates, then clears bit 0 when every dropped
  // bit of the sum is zero, which is exactly the tie case. The tie is found
  // from the carry-save pair, alongside the adder.
  function automatic logic [17:0] round_product(input logic [35:0] total, input logic [1:0] half_shift,
                                                input logic [16:0] flags);
    logic [17:0] rounded;
    logic        tie;
    case (half_shift)
      2'd0: begin
        rounded = total[34:17];
        tie = ~(|flags[16:0]);
      end
      2'd1: begin
        rounded = total[33:16];
        tie = ~(|flags[15:0]);
      end
      default: begin
        rounded = total[32:15];
        tie = ~(|flags[14:0]);
      end
    endcase
    if (tie) begin
      rounded[0] = 1'b0;
    end
    return rounded;
  endfunction

  logic [35:0] stage6_c_total;
  logic [35:0] stage6_s_total;
  logic [17:0] stage6_c_rounded;
  logic [17:0] stage6_s_rounded;
  logic [52:0] stage6_r_total;
  logic [16:0] stage6_c_flags;
  logic [16:0] stage6_s_flags;
  logic [16:0] stage6_r_flags;

  assign stage6_c_total = stage6_c_sum + stage6_c_carry;
  assign stage6_s_total = stage6_s_sum + stage6_s_carry;
  assign stage6_c_flags = zero_flags(stage6_c_sum[16:0], stage6_c_carry[16:0]);
  assign stage6_s_flags = zero_flags(stage6_s_sum[16:0], stage6_s_carry[16:0]);
  assign stage6_c_rounded = stage6_zero[0] ? 18'd65536 : round_product(stage6_c_total, stage6_half_shift[0], stage6_c_flags);
  assign stage6_s_rounded = stage6_zero[1] ? 18'd0 : round_product(stage6_s_total, stage6_half_shift[1], stage6_s_flags);

  assign stage6_r_total = stage6_r_sum + stage6_r_carry;
  assign stage6_r_flags = zero_flags(stage6_r_sum[16:0], stage6_r_carry[16:0]);

  logic [17:0]     stage7_c;
  logic [17:0]     stage7_s;
  logic [35:0]     stage7_r_upper;
  logic            stage7_r_low_zero;
  logic            stage7_zero;

  always_ff @(posedge gated_clock) begin
    stage7_c <= stage6_c_rounded;
    stage7_s <= stage6_s_rounded;
    stage7_r_upper <= stage6_r_total[50:15];
    stage7_r_low_zero <= ~(|stage6_r_flags[14:0]);
    stage7_zero <= stage6_zero[0];
  end

  // Copy the shift of r_new once per nine bits of its shifter, and the exponent for c and s
  logic [COPIES-1:0][5:0] stage7_r_shift;
  logic [1:0][3:0]        stage7_forget;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_stage7_copy
    (* keep *)
    always_ff @(posedge gated_clock) begin
      stage7_r_shift[copy] <= stage6_r_shift;
    end
  end

  (* keep *)
  always_ff @(posedge gated_clock) begin
    stage7_forget <= {2{cfg_forget}};
  end

  // Stage v+7: coefficients scaled by beta with a rounded shift leave combinationally
  //
  // value - RNE(value, m) is formed as value + ~floor + ~up, so the round-up
  // enters as the carry of the one subtraction.
  function automatic logic [17:0] coefficient_beta(input logic [17:0] value, input logic [3:0] forget);
    logic [17:0] shifted;
    logic [17:0] dropped;
    logic        round;
    logic        up;
    shifted = 18'(signed'(value) >>> forget);
    dropped = value & ~({18{1'b1}} << forget);
    round = |(dropped & (18'd1 << (forget - 4'd1)));
    up = round & ((|(dropped & ~(18'd1 << (forget - 4'd1)))) | shifted[0]);
    return value + ~shifted + {17'd0, ~up};
  endfunction

  assign c = stage7_c;
  assign s = stage7_s;
  assign c_beta = coefficient_beta(stage7_c, stage7_forget[0]);
  assign s_beta = coefficient_beta(stage7_s, stage7_forget[1]);

  // Denormalise r_new, finish its rounding and saturate
  logic [35:0] stage7_r_shifted;
  logic [35:0] stage7_r_dropped;
  logic [31:0] stage7_r_rounded;
  logic        stage7_r_saturated;

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      logic [5:0]  offset;
      logic [35:0] shifted;
      logic [35:0] dropped;
      offset = stage7_r_shift[copy] - 6'd15;
      shifted = stage7_r_upper >> offset;
      dropped = stage7_r_upper & ~({36{1'b1}} << offset);
      stage7_r_shifted[9*copy+:9] = shifted[9*copy+:9];
      if (copy == 0) begin
        stage7_r_dropped = dropped;
      end
    end
  end

  always_comb begin
    stage7_r_rounded = stage7_r_shifted[31:0];
    if (stage7_r_low_zero && stage7_r_dropped == 36'd0) begin
      stage7_r_rounded[0] = 1'b0;
    end
    stage7_r_saturated = |stage7_r_shifted[35:31];
    if (stage7_r_saturated) begin
      stage7_r_rounded = 32'h7fffffff;
    end
    if (stage7_zero) begin
      stage7_r_rounded = 32'd0;
      stage7_r_saturated = 1'b0;
    end
  end

  logic saturated_flag;

  always_ff @(posedge gated_clock) begin
    r_new <= stage7_r_rounded;
    saturated_flag <= stage7_r_saturated;
  end

  assign saturated = r_new_valid & saturated_flag;

endmodule
