// Sequencer equivalence miter
module fpe_sequencer_miter (
  input  logic             clk_core,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             cmd_arm,
  input  logic             cmd_start,
  input  logic [10:0]      cfg_rows,
  input  logic [10:0]      cfg_offset,
  input  logic [3:0]       cfg_delay,
  input  logic [3:0]       cfg_forget,
  input  logic [31:0]      cfg_delta,
  input  logic [5:0]       event_ack,
  input  logic             capture_done,
  input  logic             abort_ack,
  input  logic             cap_in_reset,
  input  logic             row_ready,
  input  logic             reads_done,
  input  logic             vectoring_saturated,
  input  logic [1:0][31:0] cell_read_data,
  input  logic [1:0]       cell_saturated,
  input  logic             backsub_read_valid,
  input  logic [3:0]       backsub_read_row,
  input  logic [4:0]       backsub_read_col,
  input  logic             backsub_busy,
  input  logic             backsub_sending,
  input  logic             backsub_set_committed
);

  localparam int ROT_CELLS = 2;
  localparam int TAG_MODULUS = 6;

  // Code of RUN in the sequencer's state, which the frontend cannot name across the hierarchy
  localparam logic [2:0] STATE_RUN = 3'd3;

  // Outputs of one copy
  typedef struct packed {
    logic [5:0]                core_event;
    logic                      status_capture_done;
    logic                      status_capture_busy;
    logic                      status_solve_busy;
    logic                      status_cap_in_reset;
    logic [31:0]               solve_cycles;
    logic [10:0]               shadow_rows;
    logic [10:0]               shadow_offset;
    logic [3:0]                shadow_delay;
    logic [3:0]                shadow_forget;
    logic [31:0]               shadow_delta;
    logic                      capture_request;
    logic                      capture_abort;
    logic                      core_in_reset;
    logic                      regressor_clock_enable;
    logic                      regressor_load;
    logic                      row_taken;
    logic                      vectoring_clock_enable;
    logic                      diag_valid;
    logic [1:0]                diag_cell;
    logic                      x_from_regressor;
    logic [1:0]                x_cell;
    logic                      rotation_clock_enable;
    logic [ROT_CELLS-1:0]      read_enable;
    logic [ROT_CELLS-1:0][7:0] read_address;
    logic [ROT_CELLS-1:0]      read_rotate;
    logic [ROT_CELLS-1:0]      read_diagonal;
    logic [ROT_CELLS-1:0][2:0] read_cs_entry;
    logic [ROT_CELLS-1:0]      read_cs_bypass;
    logic [ROT_CELLS-1:0][4:0] read_column;
    logic                      row_load;
    logic                      cs_write;
    logic [2:0]                cs_write_entry;
    logic                      backsub_clock_enable;
    logic                      backsub_start;
    logic                      solve_saturated;
    logic [31:0]               backsub_read_data;
    logic                      backsub_read_data_valid;
  } plain_t;

  plain_t                    plain [2];
  logic                      diag_init [2];
  logic [ROT_CELLS-1:0]      read_initial [2];
  logic [ROT_CELLS-1:0][3:0] read_row_tag [2];
  logic [3:0]                row_load_tag [2];

  // Unmutated and mutated copies on the same inputs
  fpe_sequencer #(.ROT_CELLS(ROT_CELLS)) u_reference (
    .clk_core, .rst, .rst_n (!rst), .test_mode,
    .cmd_arm, .cmd_start, .cfg_rows, .cfg_offset, .cfg_delay, .cfg_forget, .cfg_delta, .event_ack,
    .core_event              (plain[0].core_event),
    .status_capture_done     (plain[0].status_capture_done),
    .status_capture_busy     (plain[0].status_capture_busy),
    .status_solve_busy       (plain[0].status_solve_busy),
    .status_cap_in_reset     (plain[0].status_cap_in_reset),
    .solve_cycles            (plain[0].solve_cycles),
    .shadow_rows             (plain[0].shadow_rows),
    .shadow_offset           (plain[0].shadow_offset),
    .shadow_delay            (plain[0].shadow_delay),
    .shadow_forget           (plain[0].shadow_forget),
    .shadow_delta            (plain[0].shadow_delta),
    .capture_request         (plain[0].capture_request),
    .capture_abort           (plain[0].capture_abort),
    .core_in_reset           (plain[0].core_in_reset),
    .capture_done, .abort_ack, .cap_in_reset,
    .regressor_clock_enable  (plain[0].regressor_clock_enable),
    .regressor_load          (plain[0].regressor_load),
    .row_taken               (plain[0].row_taken),
    .row_ready, .reads_done,
    .vectoring_clock_enable  (plain[0].vectoring_clock_enable),
    .diag_valid              (plain[0].diag_valid),
    .diag_cell               (plain[0].diag_cell),
    .diag_init               (diag_init[0]),
    .x_from_regressor        (plain[0].x_from_regressor),
    .x_cell                  (plain[0].x_cell),
    .vectoring_saturated,
    .rotation_clock_enable   (plain[0].rotation_clock_enable),
    .read_enable             (plain[0].read_enable),
    .read_address            (plain[0].read_address),
    .read_rotate             (plain[0].read_rotate),
    .read_diagonal           (plain[0].read_diagonal),
    .read_initial            (read_initial[0]),
    .read_cs_entry           (plain[0].read_cs_entry),
    .read_cs_bypass          (plain[0].read_cs_bypass),
    .read_column             (plain[0].read_column),
    .read_row_tag            (read_row_tag[0]),
    .row_load                (plain[0].row_load),
    .row_load_tag            (row_load_tag[0]),
    .cs_write                (plain[0].cs_write),
    .cs_write_entry          (plain[0].cs_write_entry),
    .cell_read_data, .cell_saturated,
    .backsub_clock_enable    (plain[0].backsub_clock_enable),
    .backsub_start           (plain[0].backsub_start),
    .solve_saturated         (plain[0].solve_saturated),
    .backsub_read_valid, .backsub_read_row, .backsub_read_col,
    .backsub_read_data       (plain[0].backsub_read_data),
    .backsub_read_data_valid (plain[0].backsub_read_data_valid),
    .backsub_busy, .backsub_sending, .backsub_set_committed
  );

  fpe_sequencer_mutant #(.ROT_CELLS(ROT_CELLS)) u_mutant (
    .clk_core, .rst, .rst_n (!rst), .test_mode,
    .cmd_arm, .cmd_start, .cfg_rows, .cfg_offset, .cfg_delay, .cfg_forget, .cfg_delta, .event_ack,
    .core_event              (plain[1].core_event),
    .status_capture_done     (plain[1].status_capture_done),
    .status_capture_busy     (plain[1].status_capture_busy),
    .status_solve_busy       (plain[1].status_solve_busy),
    .status_cap_in_reset     (plain[1].status_cap_in_reset),
    .solve_cycles            (plain[1].solve_cycles),
    .shadow_rows             (plain[1].shadow_rows),
    .shadow_offset           (plain[1].shadow_offset),
    .shadow_delay            (plain[1].shadow_delay),
    .shadow_forget           (plain[1].shadow_forget),
    .shadow_delta            (plain[1].shadow_delta),
    .capture_request         (plain[1].capture_request),
    .capture_abort           (plain[1].capture_abort),
    .core_in_reset           (plain[1].core_in_reset),
    .capture_done, .abort_ack, .cap_in_reset,
    .regressor_clock_enable  (plain[1].regressor_clock_enable),
    .regressor_load          (plain[1].regressor_load),
    .row_taken               (plain[1].row_taken),
    .row_ready, .reads_done,
    .vectoring_clock_enable  (plain[1].vectoring_clock_enable),
    .diag_valid              (plain[1].diag_valid),
    .diag_cell               (plain[1].diag_cell),
    .diag_init               (diag_init[1]),
    .x_from_regressor        (plain[1].x_from_regressor),
    .x_cell                  (plain[1].x_cell),
    .vectoring_saturated,
    .rotation_clock_enable   (plain[1].rotation_clock_enable),
    .read_enable             (plain[1].read_enable),
    .read_address            (plain[1].read_address),
    .read_rotate             (plain[1].read_rotate),
    .read_diagonal           (plain[1].read_diagonal),
    .read_initial            (read_initial[1]),
    .read_cs_entry           (plain[1].read_cs_entry),
    .read_cs_bypass          (plain[1].read_cs_bypass),
    .read_column             (plain[1].read_column),
    .read_row_tag            (read_row_tag[1]),
    .row_load                (plain[1].row_load),
    .row_load_tag            (row_load_tag[1]),
    .cs_write                (plain[1].cs_write),
    .cs_write_entry          (plain[1].cs_write_entry),
    .cell_read_data, .cell_saturated,
    .backsub_clock_enable    (plain[1].backsub_clock_enable),
    .backsub_start           (plain[1].backsub_start),
    .solve_saturated         (plain[1].solve_saturated),
    .backsub_read_valid, .backsub_read_row, .backsub_read_col,
    .backsub_read_data       (plain[1].backsub_read_data),
    .backsub_read_data_valid (plain[1].backsub_read_data_valid),
    .backsub_busy, .backsub_sending, .backsub_set_committed
  );

  // Hold reset for the first four cycles from any power-up state
  logic [2:0] reset_count = 3'd0;

  always_ff @(posedge clk_core) begin
    if (reset_count != 3'd4) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  always_comb begin
    if (reset_count != 3'd4) begin
      assume (rst);
    end
  end

  // Row tags of the cycle that the rotation cells use: loads and rotate reads
  logic [2:0] tag_offset;
  logic       offset_known;
  logic [2:0] offset_now;
  logic       known_now;
  logic       tags_agree;

  function automatic logic [2:0] tag_difference(input logic [3:0] mutant, input logic [3:0] reference);
    return 3'((int'(mutant) + TAG_MODULUS - int'(reference)) % TAG_MODULUS);
  endfunction

  always_comb begin
    offset_now = tag_offset;
    known_now = offset_known;
    tags_agree = 1'b1;
    if (plain[0].row_load) begin
      if (known_now && tag_difference(row_load_tag[1], row_load_tag[0]) != offset_now) begin
        tags_agree = 1'b0;
      end
      offset_now = tag_difference(row_load_tag[1], row_load_tag[0]);
      known_now = 1'b1;
      if (row_load_tag[0] >= 4'(TAG_MODULUS) || row_load_tag[1] >= 4'(TAG_MODULUS)) begin
        tags_agree = 1'b0;
      end
    end
    for (int index = 0; index < ROT_CELLS; index++) begin
      if (plain[0].read_rotate[index]) begin
        if (known_now && tag_difference(read_row_tag[1][index], read_row_tag[0][index]) != offset_now) begin
          tags_agree = 1'b0;
        end
        offset_now = tag_difference(read_row_tag[1][index], read_row_tag[0][index]);
        known_now = 1'b1;
        if (read_row_tag[0][index] >= 4'(TAG_MODULUS) || read_row_tag[1][index] >= 4'(TAG_MODULUS)) begin
          tags_agree = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst || !plain[0].status_solve_busy) begin
      offset_known <= 1'b0;
      tag_offset <= 3'd0;
    end else begin
      offset_known <= known_now;
      tag_offset <= offset_now;
    end
  end

  // Compare the outputs after reset has acted. MASKED compares read_initial and
  // diag_init only with their enables, and TAG_OFFSET accepts row tags that differ
  // by one offset per solve, because the cells use tags modulo 1, 2 or 3.
  always_comb begin
    if (reset_count == 3'd4) begin
      assert (plain[0] == plain[1]);
`ifdef MASKED
      assert (!plain[0].diag_valid || diag_init[0] == diag_init[1]);
      assert ((read_initial[0] & plain[0].read_enable) == (read_initial[1] & plain[0].read_enable));
`else
      assert (diag_init[0] == diag_init[1]);
      assert (read_initial[0] == read_initial[1]);
`endif
`ifdef TAG_OFFSET
      assert (tags_agree);
`else
      assert (read_row_tag[0] == read_row_tag[1]);
      assert (row_load_tag[0] == row_load_tag[1]);
`endif
    end
  end

`ifdef TAG_OFFSET
  // Invariants that let the tag proof close. Every valid age carries the offset of
  // age 0, which stays fixed in RUN and equals the one seen at the outputs.
  function automatic logic [2:0] age_difference(input int age);
    return tag_difference(u_mutant.age_tag[age], u_reference.age_tag[age]);
  endfunction

  always_comb begin
    if (reset_count == 3'd4) begin
      assert (u_reference.state == u_mutant.state);
      assert (u_reference.phase == u_mutant.phase);
      assert (u_reference.age_valid == u_mutant.age_valid);
      assert (u_reference.rows_entered == u_mutant.rows_entered);
      for (int age = 0; age < 3; age++) begin
        assert (u_reference.age_tag[age] < 4'(TAG_MODULUS));
        assert (u_mutant.age_tag[age] < 4'(TAG_MODULUS));
      end
      if (u_reference.state == STATE_RUN) begin
        for (int age = 1; age < 3; age++) begin
          if (u_reference.age_valid[age]) begin
            assert (age_difference(age) == age_difference(0));
          end
        end
        if (offset_known) begin
          assert (age_difference(0) == tag_offset);
        end
      end
    end
  end
`endif

endmodule
