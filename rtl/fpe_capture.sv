// Capture writer
module fpe_capture (
  input  logic        clk_cap,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cap_valid,
  input  logic [31:0] cap_data,
  output logic        cap_credit,

  input  logic        capture_request,
  input  logic        capture_abort,
  input  logic        core_in_reset,
  output logic        capture_done,
  output logic        abort_ack,
  output logic        cap_in_reset,

  output logic [1:0]  fwd_write_enable,
  output logic [1:0]  obs_write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] fwd_write_data,
  output logic [31:0] obs_write_data
);

  localparam int CREDIT_INITIAL = 8;

  // Input stage at the pins
  logic        beat_valid;
  logic [31:0] beat_data;

  always_ff @(posedge clk_cap or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cap_valid;
    end
  end

  always_ff @(posedge clk_cap) begin
    beat_data <= cap_data;
  end

  // Keep cap_credit low for the first 16 cycles after reset, so that a
  // sender released a little later still counts every initial credit
  logic [3:0] wait_count;
  logic       credits_open;
  logic [3:0] credits_owed;
  logic       credit_now;

  assign credits_open = wait_count == 4'd15;
  assign credit_now   = credits_open && credits_owed != 4'd0;

  always_ff @(posedge clk_cap or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!credits_open) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // Count the credits still to return. Every received beat adds one, so the
  // sender never holds more than the eight initial credits.
  always_ff @(posedge clk_cap or negedge rst_n) begin
    if (!rst_n) begin
      credits_owed <= 4'(CREDIT_INITIAL);
    end else begin
      credits_owed <= credits_owed + 4'(beat_valid) - 4'(credit_now);
    end
  end

  always_ff @(posedge clk_cap or negedge rst_n) begin
    if (!rst_n) begin
      cap_credit <= 1'b0;
    end else begin
      cap_credit <= credit_now;
    end
  end

  // Synchronize the core levels
  logic request_seen;
  logic abort_seen;
  logic core_reset_seen;

  // Reset the request copy high, so that the writer leaves WAIT_LOW only on a
  // low level actually sampled from the core
  fpe_sync #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk_cap),
    .rst_n (rst_n),
    .d     (capture_request),
    .q     (request_seen)
  );

  fpe_sync u_sync_abort (
    .clk   (clk_cap),
    .rst_n (rst_n),
    .d     (capture_abort),
    .q     (abort_seen)
  );

  fpe_sync u_sync_core_reset (
    .clk   (clk_cap),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  assign abort_ack = abort_seen;

  // Hold the in-reset level for the core
  always_ff @(posedge clk_cap or negedge rst_n) begin
    if (!rst_n) begin
      cap_in_reset <= 1'b1;
    end else begin
      cap_in_reset <= 1'b0;
    end
  end

  // Capture handshake. After a reset or an abort the writer waits to see the
  // request low, so that a request raised before it never starts a capture.
  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    CAPTURE,
    DONE
  } state_t;

  state_t      state;
  logic        cancel;
  logic [10:0] sample_index;
  logic        store;

  assign cancel = abort_seen || core_reset_seen;
  assign store  = state == CAPTURE && beat_valid && request_seen && !cancel;

  always_ff @(posedge clk_cap or negedge rst_n) begin
    if (!rst_n) begin
      state        <= WAIT_LOW;
      sample_index <= '0;
      capture_done <= 1'b0;
    end else if (cancel) begin
      state        <= WAIT_LOW;
      capture_done <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          sample_index <= '0;
          if (request_seen) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (!request_seen) begin
            state <= WAIT_LOW;
          end else if (store) begin
            sample_index <= sample_index + 11'd1;
            if (sample_index == 11'd2047) begin
              state <= DONE;
            end
          end
        end
        DONE: begin
          // Raise done one cycle after the last write leaves the flops, as the
          // memory takes it
          if (!request_seen) begin
            state        <= IDLE;
            capture_done <= 1'b0;
          end else begin
            capture_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Pack two samples per word and write on the odd sample
  logic [15:0] fwd_even;
  logic [15:0] obs_even;
  logic        write_now;

  assign write_now = store && sample_index[0];

  always_ff @(posedge clk_cap) begin
    if (store && !sample_index[0]) begin
      fwd_even <= beat_data[15:0];
      obs_even <= beat_data[31:16];
    end
  end

  always_ff @(posedge clk_cap) begin
    if (write_now) begin
      write_address  <= sample_index[9:1];
      fwd_write_data <= {beat_data[15:0], fwd_even};
      obs_write_data <= {beat_data[31:16], obs_even};
    end
  end

  always_ff @(posedge clk_cap or negedge rst_n) begin
    if (!rst_n) begin
      fwd_write_enable <= '0;
      obs_write_enable <= '0;
    end else begin
      fwd_write_enable <= {write_now && sample_index[10], write_now && !sample_index[10]};
      obs_write_enable <= {write_now && sample_index[10], write_now && !sample_index[10]};
    end
  end

endmodule
