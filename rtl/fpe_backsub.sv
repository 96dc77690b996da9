// Back-substitution and coefficient port

module fpe_backsub (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clock_enable,

  input  logic        start,
  input  logic        solve_saturated,

  output logic        read_valid,
  output logic [3:0]  read_row,
  output logic [4:0]  read_col,
  input  logic [31:0] read_data,
  input  logic        read_data_valid,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [31:0] coef_data,

  input  logic [3:0]  coef_read_index,
  output logic [31:0] coef_read_data,

  output logic        busy,
  output logic        set_committed,
  output logic        set_valid,
  output logic        sending,
  output logic [7:0]  set_count
);

  // Stages of an operation, counted from the cycle in which it is chosen. The
  // request leaves in stage 1 and its word is read in stage 4. The result is
  // written into the z file at the end of the last stage.
  localparam int READ      = 4;
  localparam int CONVERTED = 6;
  localparam int PRODUCT   = 9;
  localparam int LAST      = 12;

  // A dependent operation may start this many cycles after the one it waits for
  localparam logic [2:0] GAP = 3'(LAST + 1 - CONVERTED);

  typedef enum logic [1:0] {
    KIND_UPDATE,
    KIND_SCALE,
    KIND_LOAD,
    KIND_DIAGONAL
  } kind_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_SOLVE,
    STATE_DONE
  } state_t;

  typedef enum logic [1:0] {
    PHASE_SCALE,
    PHASE_UPDATE,
    PHASE_DRAIN
  } phase_t;

  logic        solve_clk;
  logic        solving;

  state_t      state;
  phase_t      phase;
  logic [3:0]  column;
  logic [3:0]  row;
  logic [2:0]  hold_count;
  logic [3:0]  load_index;
  logic [3:0]  diagonal_index;
  logic        diagonal_remaining;
  logic        diagonal_pending;
  logic        diagonal_held;
  logic [23:0] diagonal_value;

  logic        start_solve;
  logic        launch_scale;
  logic        launch_update;
  logic        launch_diagonal;
  logic        launch_load;

  logic        stage_valid [1:LAST];
  kind_t       stage_kind  [1:LAST];
  logic [3:0]  stage_index [1:LAST];
  logic        stage_final [1:LAST];
  logic [2:0]  stage_flags [CONVERTED+1:LAST];

  logic [23:0] converted;
  logic [23:0] factor;
  logic [23:0] multiplier;
  logic [23:0] product;
  logic        product_overflow;
  logic        product_underflow;
  logic [23:0] subtrahend;
  logic [23:0] difference;
  logic        difference_overflow;
  logic        difference_underflow;
  logic [23:0] addend_value;
  logic [2:0]  addend_flags;

  logic [23:0] z_value [16];
  logic [2:0]  z_flags [16];
  logic [23:0] pivot_value;
  logic [2:0]  pivot_flags;
  logic [23:0] w_current;

  logic        recip_ready;
  logic        recip_valid;
  logic        recip_taken;
  logic [23:0] recip_value;
  logic        recip_underflow;
  logic        recip_singular;

  logic        write_enable;
  logic [2:0]  write_flags;
  logic        load_enable;
  logic [3:0]  z_index;
  logic [23:0] z_write_value;
  logic [2:0]  z_write_flags;
  logic        last_written;

  logic        result_ready;
  logic        commit;
  logic        saturated;
  logic [27:0] send_buffer [16];
  logic [3:0]  send_index;
  logic        send_pending;
  logic        push;
  logic [31:0] push_data;
  logic        skid_valid;
  logic [31:0] skid_data;

  // Gate the solve clock. It also runs in reset and on start, so that both
  // reach the gated flops whatever the clock enable does.
  assign solving = (state == STATE_LOAD) || (state == STATE_SOLVE);

  fpe_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable || start || solving || rst),
    .test_enable (test_mode),
    .gated_clk   (solve_clk)
  );

  // Decide the next operation and port request
  assign start_solve     = start && !busy && ((state == STATE_IDLE) || (state == STATE_DONE));
  assign launch_scale    = (state == STATE_SOLVE) && (phase == PHASE_SCALE) && (hold_count == 3'd0) && recip_valid;
  assign launch_update   = (state == STATE_SOLVE) && (phase == PHASE_UPDATE)
                        && ((row != column - 4'd1) || (hold_count == 3'd0));
  assign launch_diagonal = solving && diagonal_remaining && !diagonal_pending && !launch_update && !launch_scale;
  assign launch_load     = (state == STATE_LOAD) && !launch_diagonal;

  always_ff @(posedge solve_clk) begin
    if (rst) begin
      state              <= STATE_IDLE;
      phase              <= PHASE_SCALE;
      column             <= 4'd15;
      row                <= 4'd0;
      hold_count         <= 3'd0;
      load_index         <= 4'd15;
      diagonal_index     <= 4'd15;
      diagonal_remaining <= 1'b0;
    end else begin
      if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end

      if (start_solve) begin
        state              <= STATE_LOAD;
        phase              <= PHASE_SCALE;
        column             <= 4'd15;
        hold_count         <= 3'd0;
        load_index         <= 4'd15;
        diagonal_index     <= 4'd15;
        diagonal_remaining <= 1'b1;
      end

      if (launch_load) begin
        load_index <= load_index - 4'd1;
        if (load_index == 4'd0) begin
          state <= STATE_SOLVE;
        end
      end

      if (launch_diagonal) begin
        diagonal_index <= diagonal_index - 4'd1;
        if (diagonal_index == 4'd0) begin
          diagonal_remaining <= 1'b0;
        end
      end

      if (launch_scale) begin
        hold_count <= GAP - 3'd1;
        row        <= column - 4'd1;
        if (column == 4'd0) begin
          phase <= PHASE_DRAIN;
        end else begin
          phase <= PHASE_UPDATE;
        end
      end

      if (launch_update) begin
        if (row == column - 4'd1) begin
          hold_count <= GAP - 3'd1;
        end
        if (row == 4'd0) begin
          column <= column - 4'd1;
          phase  <= PHASE_SCALE;
        end else begin
          row <= row - 4'd1;
        end
      end

      if (last_written) begin
        state <= STATE_DONE;
      end
    end
  end

  // Register the port request
  always_ff @(posedge solve_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_row   <= 4'd0;
      read_col   <= 5'd0;
    end else begin
      read_valid <= launch_update || launch_diagonal || launch_load;
      if (launch_update) begin
        read_row <= row;
        read_col <= {1'b0, column};
      end else if (launch_diagonal) begin
        read_row <= diagonal_index;
        read_col <= {1'b0, diagonal_index};
      end else begin
        read_row <= load_index;
        read_col <= 5'd16;
      end
    end
  end

  // Track every operation down the pipeline
  always_ff @(posedge solve_clk) begin
    if (rst) begin
      for (int k = 1; k <= LAST; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= launch_scale || launch_update || launch_diagonal || launch_load;
      for (int k = 2; k <= LAST; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge solve_clk) begin
    if (launch_scale) begin
      stage_kind[1]  <= KIND_SCALE;
      stage_index[1] <= column;
      stage_final[1] <= 1'b0;
    end else if (launch_update) begin
      stage_kind[1]  <= KIND_UPDATE;
      stage_index[1] <= row;
      stage_final[1] <= row == column - 4'd1;
    end else if (launch_diagonal) begin
      stage_kind[1]  <= KIND_DIAGONAL;
      stage_index[1] <= diagonal_index;
      stage_final[1] <= 1'b0;
    end else begin
      stage_kind[1]  <= KIND_LOAD;
      stage_index[1] <= load_index;
      stage_final[1] <= load_index == 4'd15;
    end
    for (int k = 2; k <= LAST; k++) begin
      stage_kind[k]  <= stage_kind[k-1];
      stage_index[k] <= stage_index[k-1];
      stage_final[k] <= stage_final[k-1];
    end
  end

  // Check that every read is answered and that loads end before the first result
  always_ff @(posedge solve_clk) begin
    if (!rst && stage_valid[READ] && (stage_kind[READ] != KIND_SCALE)) begin
      assert (read_data_valid);
    end
    if (!rst) begin
      assert (!(write_enable && load_enable));
    end
    if (!rst && recip_taken) begin
      assert (recip_valid);
    end
  end

  // Convert the words as they arrive
  fpe_float_convert u_convert (
    .clk    (solve_clk),
    .word   (read_data),
    .result (converted)
  );

  // Hold one diagonal for the divider
  always_ff @(posedge solve_clk) begin
    if (rst) begin
      diagonal_pending <= 1'b0;
      diagonal_held    <= 1'b0;
    end else begin
      if (launch_diagonal) begin
        diagonal_pending <= 1'b1;
      end else if (diagonal_held && recip_ready) begin
        diagonal_pending <= 1'b0;
      end

      if (stage_valid[CONVERTED] && (stage_kind[CONVERTED] == KIND_DIAGONAL)) begin
        diagonal_held <= 1'b1;
      end else if (recip_ready) begin
        diagonal_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge solve_clk) begin
    if (stage_valid[CONVERTED] && (stage_kind[CONVERTED] == KIND_DIAGONAL)) begin
      diagonal_value <= converted;
    end
  end

  fpe_float_reciprocal u_reciprocal (
    .clk           (solve_clk),
    .rst           (rst),
    .operand_valid (diagonal_held),
    .operand_ready (recip_ready),
    .operand       (diagonal_value),
    .result_valid  (recip_valid),
    .result_taken  (recip_taken),
    .result        (recip_value),
    .underflow     (recip_underflow),
    .singular      (recip_singular)
  );

  // Multiply z_j by its reciprocal, or r_ij by w_j
  assign recip_taken = stage_valid[CONVERTED] && (stage_kind[CONVERTED] == KIND_SCALE);
  assign factor      = (stage_kind[CONVERTED] == KIND_SCALE) ? pivot_value : converted;
  assign multiplier  = (stage_kind[CONVERTED] == KIND_SCALE) ? recip_value : w_current;

  fpe_float_multiply u_multiply (
    .clk       (solve_clk),
    .a         (factor),
    .b         (multiplier),
    .result    (product),
    .overflow  (product_overflow),
    .underflow (product_underflow)
  );

  // Carry the flags of z_j and of its reciprocal
  always_ff @(posedge solve_clk) begin
    if (stage_kind[CONVERTED] == KIND_SCALE) begin
      stage_flags[CONVERTED+1] <= {recip_singular, recip_underflow | pivot_flags[1], pivot_flags[0]};
    end else begin
      stage_flags[CONVERTED+1] <= 3'd0;
    end
    for (int k = CONVERTED + 2; k <= PRODUCT; k++) begin
      stage_flags[k] <= stage_flags[k-1];
    end
  end

  // Fetch the running z_i one cycle ahead of the subtractor; w_j passes
  // through it as 0 - (-product), which is exact
  always_ff @(posedge solve_clk) begin
    if (stage_kind[PRODUCT-1] == KIND_SCALE) begin
      addend_value <= 24'd0;
      addend_flags <= 3'd0;
    end else begin
      addend_value <= z_value[stage_index[PRODUCT-1]];
      addend_flags <= z_flags[stage_index[PRODUCT-1]];
    end
  end

  // Subtract
  assign subtrahend = {product[23] ^ (stage_kind[PRODUCT] == KIND_SCALE), product[22:0]};

  fpe_float_subtract u_subtract (
    .clk       (solve_clk),
    .a         (addend_value),
    .b         (subtrahend),
    .result    (difference),
    .overflow  (difference_overflow),
    .underflow (difference_underflow)
  );

  // Collect the flags of the running z_i and of the product
  always_ff @(posedge solve_clk) begin
    stage_flags[PRODUCT+1] <= stage_flags[PRODUCT]
                            | addend_flags
                            | {1'b0, product_underflow, product_overflow};
    for (int k = PRODUCT + 2; k <= LAST; k++) begin
      stage_flags[k] <= stage_flags[k-1];
    end
  end

  // Write results and loaded words into the z file
  assign write_enable = stage_valid[LAST] && ((stage_kind[LAST] == KIND_UPDATE) || (stage_kind[LAST] == KIND_SCALE));
  assign write_flags  = stage_flags[LAST] | {1'b0, difference_underflow, difference_overflow};
  assign last_written = write_enable && (stage_kind[LAST] == KIND_SCALE) && (stage_index[LAST] == 4'd0);

  assign load_enable   = stage_valid[CONVERTED] && (stage_kind[CONVERTED] == KIND_LOAD);
  assign z_index       = write_enable ? stage_index[LAST] : stage_index[CONVERTED];
  assign z_write_value = write_enable ? difference : converted;
  assign z_write_flags = write_enable ? write_flags : 3'd0;

  always_ff @(posedge solve_clk) begin
    for (int k = 0; k < 16; k++) begin
      if ((write_enable || load_enable) && (z_index == 4'(k))) begin
        z_value[k] <= z_write_value;
        z_flags[k] <= z_write_flags;
      end
    end

    // Keep the final z_j for its scale operation, because the z file has one
    // read port. The first update of column j+1 is the last write to z_j.
    if ((write_enable && stage_final[LAST]) || (load_enable && stage_final[CONVERTED])) begin
      pivot_value <= z_write_value;
      pivot_flags <= z_write_flags;
    end

    if (write_enable && (stage_kind[LAST] == KIND_SCALE)) begin
      w_current <= difference;
    end
  end

  // Commit the finished set once the previous one has gone out
  assign result_ready = state == STATE_DONE;
  assign commit       = busy && result_ready && !sending;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      busy          <= 1'b0;
      saturated     <= 1'b0;
      set_committed <= 1'b0;
      set_valid     <= 1'b0;
      set_count     <= 8'd0;
      for (int k = 0; k < 16; k++) begin
        send_buffer[k] <= 28'd0;
      end
    end else begin
      set_committed <= commit;
      if (start_solve) begin
        busy      <= 1'b1;
        saturated <= solve_saturated;
      end else if (commit) begin
        busy <= 1'b0;
      end
      if (commit) begin
        set_valid <= 1'b1;
        set_count <= set_count + 8'd1;
        for (int k = 0; k < 16; k++) begin
          send_buffer[k] <= {saturated, z_flags[k], z_value[k]};
        end
      end
    end
  end

  // Read back the send buffer
  assign coef_read_data = {set_valid ? coef_read_index : 4'd0, send_buffer[coef_read_index]};

  // Feed the beats of the send buffer into the skid buffer
  assign push      = send_pending && !skid_valid;
  assign push_data = {send_index, send_buffer[send_index]};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      sending      <= 1'b0;
      send_pending <= 1'b0;
      send_index   <= 4'd0;
    end else begin
      if (commit) begin
        sending      <= 1'b1;
        send_pending <= 1'b1;
        send_index   <= 4'd0;
      end else begin
        if (coef_valid && coef_ready && (coef_data[31:28] == 4'd15)) begin
          sending <= 1'b0;
        end
        if (push) begin
          send_index <= send_index + 4'd1;
          if (send_index == 4'd15) begin
            send_pending <= 1'b0;
          end
        end
      end
    end
  end

  // Coefficient port registers; coef_ready only steers flops. coef_valid is
  // cleared at once by rst_n, so it falls as the reset rises, one edge before
  // the reset clears the send index and the skid buffer.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else if (!coef_valid || coef_ready) begin
      coef_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      coef_data  <= 32'd0;
      skid_valid <= 1'b0;
    end else if (!coef_valid || coef_ready) begin
      if (skid_valid) begin
        coef_data  <= skid_data;
        skid_valid <= 1'b0;
      end else if (push) begin
        coef_data <= push_data;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push && coef_valid && !coef_ready) begin
      skid_data <= push_data;
    end
  end

  // Check that no start comes while a set is being solved
  always_ff @(posedge clk_core) begin
    if (!rst && start) begin
      assert (!busy);
    end
  end

endmodule
