// Rotation cell
module fpe_rotation
  import fpe_schedule_pkg::*;
#(
  parameter int CELL = 0,
  parameter int ROT_CELLS = 2
) (
  input  logic              clk_core,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              clock_enable,

  // Read port, in the read cycle
  input  logic              read_enable,
  input  logic [7:0]        read_address,
  input  logic              read_rotate,
  input  logic              read_diagonal,
  input  logic              read_initial,
  input  logic [2:0]        read_cs_entry,
  input  logic              read_cs_bypass,
  input  logic [4:0]        read_column,
  input  logic [3:0]        read_row_tag,

  // Row load
  input  logic              row_load,
  input  logic [3:0]        row_load_tag,
  input  logic [16:0][31:0] row_x,

  // Coefficient broadcast
  input  logic              cs_write,
  input  logic [2:0]        cs_write_entry,
  input  logic [17:0]       c,
  input  logic [17:0]       s,
  input  logic [17:0]       c_beta,
  input  logic [17:0]       s_beta,

  // New diagonal from the vectoring cell
  input  logic [31:0]       diagonal_r_new,

  output logic [31:0]       sram_read_data,
  output logic [31:0]       read_data,
  output logic [31:0]       x_new,
  output logic              saturated
);

  localparam int ENTRIES = cs_entry_count(ROT_CELLS);
  localparam int PRODUCT_WIDTH = 51;
  localparam int QUOTIENT_WIDTH = PRODUCT_WIDTH - 16;
  localparam int LATENCY = write_latency(ROT_CELLS);

  logic clk;

  // Gate the cell clock
  fpe_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  // Factor memory
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  fpe_sram_256x32 u_factor (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Control pipeline, index k holds the read of cycle n in cycle n + k
  logic [LATENCY:1]      stage_write;
  logic [LATENCY:1]      stage_diagonal;
  logic [LATENCY:1][7:0] stage_address;
  logic [4:1]            stage_rotate;
  logic [4:1][4:0]       stage_column;
  logic [4:1][3:0]       stage_tag;
  logic                  stage_initial;
  logic [2:0]            stage_entry;
  logic                  stage_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= '0;
      stage_rotate <= '0;
    end else begin
      stage_write <= {stage_write[LATENCY-1:1], read_enable & (read_rotate | read_diagonal)};
      stage_rotate <= {stage_rotate[3:1], read_enable & read_rotate};
    end
  end

  always_ff @(posedge clk) begin
    stage_diagonal <= {stage_diagonal[LATENCY-1:1], read_diagonal};
    stage_address <= {stage_address[LATENCY-1:1], read_address};
    stage_column <= {stage_column[3:1], read_column};
    stage_tag <= {stage_tag[3:1], read_row_tag};
    stage_initial <= read_initial;
    stage_entry <= read_cs_entry;
    stage_bypass <= read_cs_bypass;
  end

  // Coefficient file
  logic [ENTRIES-1:0][71:0] cs_file;
  logic [71:0]              cs_selected;

  always_ff @(posedge clk) begin
    if (cs_write) begin
      cs_file[cs_write_entry] <= {c, s, c_beta, s_beta};
    end
  end

  assign cs_selected = stage_bypass ? {c, s, c_beta, s_beta} : cs_file[stage_entry];

  // X file, one word per slot of every column held here
  logic [16:0][31:0] column_x;
  logic              x_write;
  logic [4:0]        x_write_column;
  logic [3:0]        x_write_tag;

  assign x_write = stage_rotate[4];
  assign x_write_column = stage_column[4];
  assign x_write_tag = stage_tag[4];
  assign column_x[0] = '0;

  for (genvar column = 1; column <= 16; column++) begin : g_column
    localparam int SLOTS = column_slots(ROT_CELLS, column);

    if (column_cell(ROT_CELLS, column) == CELL) begin : g_held
      logic [SLOTS-1:0][31:0] slot_word;
      logic [3:0]             load_slot;
      logic [3:0]             write_slot;
      logic [3:0]             read_slot;

      assign load_slot = row_load_tag % 4'(SLOTS);
      assign write_slot = x_write_tag % 4'(SLOTS);
      assign read_slot = stage_tag[1] % 4'(SLOTS);

      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        always_ff @(posedge clk) begin
          if (row_load && load_slot == 4'(slot)) begin
            slot_word[slot] <= row_x[column];
          end else if (x_write && x_write_column == 5'(column) && write_slot == 4'(slot)) begin
            slot_word[slot] <= x_new;
          end
        end
      end

      assign column_x[column] = slot_word[read_slot];

      // Check that a row load never meets an x_new write on one word
      always_ff @(posedge clk) begin
        if (!rst && row_load && x_write && x_write_column == 5'(column)) begin
          assert (load_slot != write_slot);
        end
      end
    end else begin : g_elsewhere
      assign column_x[column] = '0;
    end
  end

  // Operand load
  logic [17:0] operand_c;
  logic [17:0] operand_s;
  logic [17:0] operand_c_beta;
  logic [17:0] operand_s_beta;
  logic [31:0] operand_x;

  always_ff @(posedge clk) begin
    read_data <= stage_initial ? '0 : sram_read_data;
    {operand_c, operand_s, operand_c_beta, operand_s_beta} <= cs_selected;
    operand_x <= column_x[stage_column[1]];
  end

  // Stage A: four products, carry-save
  logic [PRODUCT_WIDTH-1:0] r_beta_sum;
  logic [PRODUCT_WIDTH-1:0] r_beta_carry;
  logic [PRODUCT_WIDTH-1:0] s_x_sum;
  logic [PRODUCT_WIDTH-1:0] s_x_carry;
  logic [PRODUCT_WIDTH-1:0] c_x_sum;
  logic [PRODUCT_WIDTH-1:0] c_x_carry;
  logic [PRODUCT_WIDTH-1:0] s_beta_r_sum;
  logic [PRODUCT_WIDTH-1:0] s_beta_r_carry;
  logic [32:0]              wide_r;
  logic [32:0]              wide_x;

  assign wide_r = {read_data[31], read_data};
  assign wide_x = {operand_x[31], operand_x};

  fpe_booth_multiplier #(.A_WIDTH(18), .B_WIDTH(33)) u_c_beta_r (
    .a     (operand_c_beta),
    .b     (wide_r),
    .sum   (r_beta_sum),
    .carry (r_beta_carry)
  );

  fpe_booth_multiplier #(.A_WIDTH(18), .B_WIDTH(33)) u_s_x (
    .a     (operand_s),
    .b     (wide_x),
    .sum   (s_x_sum),
    .carry (s_x_carry)
  );

  fpe_booth_multiplier #(.A_WIDTH(18), .B_WIDTH(33)) u_c_x (
    .a     (operand_c),
    .b     (wide_x),
    .sum   (c_x_sum),
    .carry (c_x_carry)
  );

  // Multiply by the inverted word so that no negation sits in the operand path:
  // s_beta * ~r = -(s_beta * r) - s_beta, and stage B adds s_beta back.
  fpe_booth_multiplier #(.A_WIDTH(18), .B_WIDTH(33)) u_s_beta_r (
    .a     (operand_s_beta),
    .b     (~wide_r),
    .sum   (s_beta_r_sum),
    .carry (s_beta_r_carry)
  );

  // Reduce each pair of products to two rows
  function automatic logic [PRODUCT_WIDTH-1:0] majority(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    logic [PRODUCT_WIDTH-1:0] bits;
    bits = (x & y) | (x & z) | (y & z);
    return {bits[PRODUCT_WIDTH-2:0], 1'b0};
  endfunction

  logic [PRODUCT_WIDTH-1:0] r_partial_sum;
  logic [PRODUCT_WIDTH-1:0] r_partial_carry;
  logic [PRODUCT_WIDTH-1:0] x_partial_sum;
  logic [PRODUCT_WIDTH-1:0] x_partial_carry;
  logic [PRODUCT_WIDTH-1:0] r_row_sum;
  logic [PRODUCT_WIDTH-1:0] r_row_carry;
  logic [PRODUCT_WIDTH-1:0] x_row_sum;
  logic [PRODUCT_WIDTH-1:0] x_row_carry;

  assign r_partial_sum = r_beta_sum ^ r_beta_carry ^ s_x_sum;
  assign r_partial_carry = majority(r_beta_sum, r_beta_carry, s_x_sum);

  assign r_row_sum = r_partial_sum ^ r_partial_carry ^ s_x_carry;
  assign r_row_carry = majority(r_partial_sum, r_partial_carry, s_x_carry);

  assign x_partial_sum = c_x_sum ^ c_x_carry ^ s_beta_r_sum;
  assign x_partial_carry = majority(c_x_sum, c_x_carry, s_beta_r_sum);

  assign x_row_sum = x_partial_sum ^ x_partial_carry ^ s_beta_r_carry;
  assign x_row_carry = majority(x_partial_sum, x_partial_carry, s_beta_r_carry);

  logic [PRODUCT_WIDTH-1:0] a_r_sum;
  logic [PRODUCT_WIDTH-1:0] a_r_carry;
  logic [PRODUCT_WIDTH-1:0] a_x_sum;
  logic [PRODUCT_WIDTH-1:0] a_x_carry;
  logic [17:0]              a_s_beta;

  always_ff @(posedge clk) begin
    a_r_sum <= r_row_sum;
    a_r_carry <= r_row_carry;
    a_x_sum <= x_row_sum;
    a_x_carry <= x_row_carry;
    a_s_beta <= operand_s_beta;
  end

  // Stage B: carry-propagate adds and the rounding decision
  logic [PRODUCT_WIDTH-1:0] x_correction_sum;
  logic [PRODUCT_WIDTH-1:0] x_correction_carry;
  logic [PRODUCT_WIDTH-1:0] r_total;
  logic [PRODUCT_WIDTH-1:0] x_total;

  assign x_correction_sum = a_x_sum ^ a_x_carry ^ PRODUCT_WIDTH'(signed'(a_s_beta));
  assign x_correction_carry = majority(a_x_sum, a_x_carry, PRODUCT_WIDTH'(signed'(a_s_beta)));

  assign r_total = a_r_sum + a_r_carry;
  assign x_total = x_correction_sum + x_correction_carry;

  logic [QUOTIENT_WIDTH-1:0] b_r_quotient;
  logic [QUOTIENT_WIDTH-1:0] b_x_quotient;
  logic                      b_r_round;
  logic                      b_x_round;

  // Round half to even on the 16 dropped bits
  always_ff @(posedge clk) begin
    b_r_quotient <= r_total[PRODUCT_WIDTH-1:16];
    b_x_quotient <= x_total[PRODUCT_WIDTH-1:16];
    b_r_round <= r_total[15] & ((|r_total[14:0]) | r_total[16]);
    b_x_round <= x_total[15] & ((|x_total[14:0]) | x_total[16]);
  end

  // Stage C: increment and saturate
  logic [QUOTIENT_WIDTH-1:0] r_rounded;
  logic [QUOTIENT_WIDTH-1:0] x_rounded;
  logic                      r_clamped;
  logic                      x_clamped;
  logic [31:0]               r_new;

  assign r_rounded = b_r_quotient + QUOTIENT_WIDTH'(b_r_round);
  assign x_rounded = b_x_quotient + QUOTIENT_WIDTH'(b_x_round);

  assign r_clamped = r_rounded[QUOTIENT_WIDTH-1:31] != {(QUOTIENT_WIDTH-31){r_rounded[31]}};
  assign x_clamped = x_rounded[QUOTIENT_WIDTH-1:31] != {(QUOTIENT_WIDTH-31){x_rounded[31]}};
  assign r_new = r_clamped ? {r_rounded[QUOTIENT_WIDTH-1], {31{~r_rounded[QUOTIENT_WIDTH-1]}}} : r_rounded[31:0];
  assign x_new = x_clamped ? {x_rounded[QUOTIENT_WIDTH-1], {31{~x_rounded[QUOTIENT_WIDTH-1]}}} : x_rounded[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= 1'b0;
    end else begin
      saturated <= stage_rotate[4] & (r_clamped | x_clamped);
    end
  end

  // Hold r_new until its write cycle
  logic [LATENCY:5][31:0] r_delay;

  always_ff @(posedge clk) begin
    r_delay <= {r_delay[LATENCY-1:5], r_new};
  end

  // Write back at the read cycle plus the latency
  assign write_enable = stage_write[LATENCY];
  assign write_address = stage_address[LATENCY];
  assign write_data = stage_diagonal[LATENCY] ? diagonal_r_new : r_delay[LATENCY];

  // Check the port rules of the schedule
  always_ff @(posedge clk) begin
    if (!rst && read_enable && write_enable) begin
      assert (read_address != write_address);
    end
  end

endmodule
