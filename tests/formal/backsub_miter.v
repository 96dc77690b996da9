// Back-substitution equivalence miter
module fpe_backsub_miter (
  input         rst,
  input         test_mode,
  input         enable_request,
  input         start,
  input         solve_saturated,
  input  [31:0] read_data,
  input         read_data_valid,
  input         coef_ready,
  input  [3:0]  coef_read_index
);

  // Toggle the core clock on every step
  reg clk_core = 1'b0;

  always @($global_clock) begin
    clk_core <= !clk_core;
  end

  wire        clock_enable [0:1];
  wire        read_valid [0:1];
  wire [3:0]  read_row [0:1];
  wire [4:0]  read_col [0:1];
  wire        coef_valid [0:1];
  wire [31:0] coef_data [0:1];
  wire [31:0] coef_read_data [0:1];
  wire        busy [0:1];
  wire        set_committed [0:1];
  wire        set_valid [0:1];
  wire        sending [0:1];
  wire [7:0]  set_count [0:1];

  // Unmutated and mutated copies on the same inputs
  fpe_backsub u_reference (
    .clk_core (clk_core), .rst (rst), .test_mode (test_mode), .clock_enable (clock_enable[0]),
    .start (start), .solve_saturated (solve_saturated),
    .read_valid (read_valid[0]), .read_row (read_row[0]), .read_col (read_col[0]),
    .read_data (read_data), .read_data_valid (read_data_valid),
    .coef_valid (coef_valid[0]), .coef_ready (coef_ready), .coef_data (coef_data[0]),
    .coef_read_index (coef_read_index), .coef_read_data (coef_read_data[0]),
    .busy (busy[0]), .set_committed (set_committed[0]), .set_valid (set_valid[0]),
    .sending (sending[0]), .set_count (set_count[0])
  );

  fpe_backsub_mutant u_mutant (
    .clk_core (clk_core), .rst (rst), .test_mode (test_mode), .clock_enable (clock_enable[1]),
    .start (start), .solve_saturated (solve_saturated),
    .read_valid (read_valid[1]), .read_row (read_row[1]), .read_col (read_col[1]),
    .read_data (read_data), .read_data_valid (read_data_valid),
    .coef_valid (coef_valid[1]), .coef_ready (coef_ready), .coef_data (coef_data[1]),
    .coef_read_index (coef_read_index), .coef_read_data (coef_read_data[1]),
    .busy (busy[1]), .set_committed (set_committed[1]), .set_valid (set_valid[1]),
    .sending (sending[1]), .set_count (set_count[1])
  );

  // Drive the clock enable as the sequencer does, from a flop that is set in reset
  reg enable_register;

  always @(posedge clk_core) begin
    enable_register <= rst || enable_request;
  end

  assign clock_enable[0] = enable_register || busy[0] || sending[0];
  assign clock_enable[1] = enable_register || busy[1] || sending[1];

  // Hold reset over the first four clock edges from any power-up state
  reg [3:0] reset_steps = 4'd0;

  always @($global_clock) begin
    if (reset_steps != 4'd8) begin
      reset_steps <= reset_steps + 4'd1;
    end
  end

  always @* begin
    if (reset_steps != 4'd8) begin
      assume (rst);
    end
  end

  // Inputs change only after a rising edge, as from clk_core flops
  always @($global_clock) begin
    if (!clk_core) begin
      assume ($stable(rst) && $stable(test_mode) && $stable(enable_request) && $stable(start)
              && $stable(solve_saturated) && $stable(read_data) && $stable(read_data_valid)
              && $stable(coef_ready) && $stable(coef_read_index));
    end
  end

  // Compare every output after reset has acted
  always @* begin
    if (reset_steps == 4'd8) begin
      assert (read_valid[0] == read_valid[1]);
      assert (read_row[0] == read_row[1]);
      assert (read_col[0] == read_col[1]);
      assert (coef_valid[0] == coef_valid[1]);
      assert (coef_data[0] == coef_data[1]);
      assert (coef_read_data[0] == coef_read_data[1]);
      assert (busy[0] == busy[1]);
      assert (set_committed[0] == set_committed[1]);
      assert (set_valid[0] == set_valid[1]);
      assert (sending[0] == sending[1]);
      assert (set_count[0] == set_count[1]);
    end
  end

endmodule
