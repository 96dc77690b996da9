// Solve sequencer
module fpe_sequencer
  import fpe_schedule_pkg::*;
#(
  parameter int ROT_CELLS = 2
) (
  input  logic                         clk_core,
  input  logic                         rst,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Register block
  input  logic                         cmd_arm,
  input  logic                         cmd_start,
  input  logic [10:0]                  cfg_rows,
  input  logic [10:0]                  cfg_offset,
  input  logic [3:0]                   cfg_delay,
  input  logic [3:0]                   cfg_forget,
  input  logic [31:0]                  cfg_delta,
  input  logic [5:0]                   event_ack,
  output logic [5:0]                   core_event,
  output logic                         status_capture_done,
  output logic                         status_capture_busy,
  output logic                         status_solve_busy,
  output logic                         status_cap_in_reset,
  output logic [31:0]                  solve_cycles,

  // Configuration of the running solve
  output logic [10:0]                  shadow_rows,
  output logic [10:0]                  shadow_offset,
  output logic [3:0]                   shadow_delay,
  output logic [3:0]                   shadow_forget,
  output logic [31:0]                  shadow_delta,

  // Capture handshakes
  output logic                         capture_request,
  output logic                         capture_abort,
  output logic                         core_in_reset,
  input  logic                         capture_done,
  input  logic                         abort_ack,
  input  logic                         cap_in_reset,

  // Regressor
  output logic                         regressor_clock_enable,
  output logic                         regressor_load,
  output logic                         row_taken,
  input  logic                         row_ready,
  input  logic                         reads_done,

  // Vectoring cell
  output logic                         vectoring_clock_enable,
  output logic                         diag_valid,
  output logic [1:0]                   diag_cell,
  output logic                         diag_init,
  output logic                         x_from_regressor,
  output logic [1:0]                   x_cell,
  input  logic                         vectoring_saturated,

  // Rotation cells
  output logic                         rotation_clock_enable,
  output logic [ROT_CELLS-1:0]         read_enable,
  output logic [ROT_CELLS-1:0][7:0]    read_address,
  output logic [ROT_CELLS-1:0]         read_rotate,
  output logic [ROT_CELLS-1:0]         read_diagonal,
  output logic [ROT_CELLS-1:0]         read_initial,
  output logic [ROT_CELLS-1:0][2:0]    read_cs_entry,
  output logic [ROT_CELLS-1:0]         read_cs_bypass,
  output logic [ROT_CELLS-1:0][4:0]    read_column,
  output logic [ROT_CELLS-1:0][3:0]    read_row_tag,
  output logic                         row_load,
  output logic [3:0]                   row_load_tag,
  output logic                         cs_write,
  output logic [2:0]                   cs_write_entry,
  input  logic [ROT_CELLS-1:0][31:0]   cell_read_data,
  input  logic [ROT_CELLS-1:0]         cell_saturated,

  // Back-substitution
  output logic                         backsub_clock_enable,
  output logic                         backsub_start,
  output logic                         solve_saturated,
  input  logic                         backsub_read_valid,
  input  logic [3:0]                   backsub_read_row,
  input  logic [4:0]                   backsub_read_col,
  output logic [31:0]                  backsub_read_data,
  output logic                         backsub_read_data_valid,
  input  logic                         backsub_busy,
  input  logic                         backsub_sending,
  input  logic                         backsub_set_committed
);

  localparam int FRAME = frame_length(ROT_CELLS);
  localparam int AGES = row_ages(ROT_CELLS);
  localparam int TAG_MODULUS = row_tag_modulus(ROT_CELLS);
  localparam int ROW_LOAD = row_load_cycle(ROT_CELLS);
  localparam int BACKSUB_CYCLE = ROW_LOAD + backsub_start_cycle(ROT_CELLS);
  localparam int BACKSUB_AGE = BACKSUB_CYCLE / FRAME;
  localparam int BACKSUB_PHASE = BACKSUB_CYCLE % FRAME;
  localparam int STEP_LIMIT = 13;

  localparam int EVENT_SOLVE_DONE = 0;
  localparam int EVENT_CAPTURE_DONE = 1;
  localparam int EVENT_ARM_ERROR = 2;
  localparam int EVENT_CONFIG_ERROR = 3;
  localparam int EVENT_CAPTURE_ABORTED = 4;
  localparam int EVENT_SATURATED = 5;

  // Capture-side levels
  logic done_seen;
  logic ack_seen;
  logic cap_reset_seen;

  fpe_sync #(.WIDTH(3)) u_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     ({capture_done, abort_ack, cap_in_reset}),
    .q     ({done_seen, ack_seen, cap_reset_seen})
  );

  assign status_cap_in_reset = cap_reset_seen;

  always_ff @(posedge clk_core) begin
    core_in_reset <= rst;
  end

  // Command edges
  logic arm_delayed;
  logic start_delayed;
  logic arm_edge;
  logic start_edge;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      arm_delayed <= 1'b0;
      start_delayed <= 1'b0;
    end else begin
      arm_delayed <= cmd_arm;
      start_delayed <= cmd_start;
    end
  end

  assign arm_edge = cmd_arm & ~arm_delayed;
  assign start_edge = cmd_start & ~start_delayed;

  // Start and arm decisions
  typedef enum logic [2:0] {IDLE, LOAD, WAIT, RUN, BACKSUB} solve_state_t;

  solve_state_t state;
  logic         arm_pending;
  logic         arm_blocked;
  logic         capture_done_status;
  logic         config_legal;
  logic         start_accept;
  logic         arm_accept;
  logic         arm_refused;
  logic         handshake_idle;
  logic         capture_aborted;
  logic         capture_finished;

  assign config_legal = cfg_rows != 11'd0
                      && {1'b0, cfg_rows} + {1'b0, cfg_offset} <= 12'd2033
                      && cfg_forget != 4'd0
                      && cfg_forget <= 4'd12
                      && !cfg_delta[31]
                      && cfg_delta != 32'd0;

  assign start_accept = start_edge
                      && capture_done_status
                      && !arm_pending
                      && !capture_request
                      && !status_solve_busy
                      && config_legal;

  // A write with both bits acts as START first, so its ARM meets a running solve
  assign arm_refused = arm_edge && (arm_blocked || start_accept);
  assign arm_accept = arm_edge && !arm_refused;

  assign handshake_idle = !capture_request && !done_seen;
  assign capture_aborted = cap_reset_seen && !handshake_idle;
  assign capture_finished = capture_request && done_seen && !cap_reset_seen;

  // Capture handshake
  always_ff @(posedge clk_core) begin
    if (rst) begin
      capture_abort <= 1'b1;
      capture_request <= 1'b0;
      arm_pending <= 1'b0;
      capture_done_status <= 1'b0;
    end else begin
      if (ack_seen) begin
        capture_abort <= 1'b0;
      end

      if (capture_aborted || capture_finished) begin
        capture_request <= 1'b0;
      end else if (arm_pending && !capture_abort && !ack_seen && handshake_idle && !cap_reset_seen) begin
        capture_request <= 1'b1;
      end

      if (arm_accept && !capture_request) begin
        arm_pending <= 1'b1;
      end else if (capture_request) begin
        arm_pending <= 1'b0;
      end

      if (arm_accept || capture_aborted) begin
        capture_done_status <= 1'b0;
      end else if (capture_finished) begin
        capture_done_status <= 1'b1;
      end
    end
  end

  assign status_capture_done = capture_done_status;
  assign status_capture_busy = arm_pending | capture_request;

  // Hold arms off until the last capture read of the solve
  always_ff @(posedge clk_core) begin
    if (rst) begin
      arm_blocked <= 1'b0;
    end else if (start_accept) begin
      arm_blocked <= 1'b1;
    end else if (reads_done && !regressor_load) begin
      arm_blocked <= 1'b0;
    end
  end

  // Shadow the configuration
  always_ff @(posedge clk_core) begin
    if (rst) begin
      shadow_rows <= '0;
      shadow_offset <= '0;
      shadow_delay <= '0;
      shadow_forget <= '0;
      shadow_delta <= '0;
    end else if (start_accept) begin
      shadow_rows <= cfg_rows;
      shadow_offset <= cfg_offset;
      shadow_delay <= cfg_delay;
      shadow_forget <= cfg_forget;
      shadow_delta <= cfg_delta;
    end
  end

  // Frame position of the next cycle and the rows in flight by age
  logic [7:0]                  phase;
  logic [10:0]                 rows_entered;
  logic [AGES-1:0]             age_valid;
  logic [AGES-1:0]             age_first;
  logic [AGES-1:0]             age_last;
  logic [AGES-1:0][3:0]        age_tag;
  logic                        frame_end;
  logic                        next_row_valid;
  logic                        backsub_due;

  assign frame_end = phase == 8'(FRAME - 1);
  assign next_row_valid = rows_entered != shadow_rows;
  assign backsub_due = state == RUN && age_last[BACKSUB_AGE] && phase == 8'(BACKSUB_PHASE);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= IDLE;
      phase <= '0;
      rows_entered <= '0;
      age_valid <= '0;
      age_first <= '0;
      age_last <= '0;
      age_tag <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_accept) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= WAIT;
        end

        // Enter row 0 once the regressor holds it
        WAIT: begin
          if (row_ready) begin
            state <= RUN;
            phase <= '0;
            rows_entered <= 11'd1;
            age_valid <= AGES'(1);
            age_first <= AGES'(1);
            age_last <= AGES'(shadow_rows == 11'd1);
            age_tag <= '0;
          end
        end

        RUN: begin
          if (backsub_due) begin
            state <= BACKSUB;
          end

          if (frame_end) begin
            phase <= '0;
            age_valid <= {age_valid[AGES-2:0], next_row_valid};
            age_first <= {age_first[AGES-2:0], 1'b0};
            age_last <= {age_last[AGES-2:0], next_row_valid && rows_entered == shadow_rows - 11'd1};
            age_tag <= {age_tag[AGES-2:0], (age_tag[0] == 4'(TAG_MODULUS - 1)) ? 4'd0 : age_tag[0] + 4'd1};
            if (next_row_valid) begin
              rows_entered <= rows_entered + 11'd1;
            end
          end else begin
            phase <= phase + 8'd1;
          end
        end

        BACKSUB: begin
          if (backsub_set_committed) begin
            state <= IDLE;
            age_valid <= '0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign status_solve_busy = state != IDLE;

  // Decode the read table for every cell
  logic running;
  logic handed_over;
  logic [9:0] location;

  assign running = state == RUN;
  assign handed_over = state == BACKSUB;
  assign location = factor_location(ROT_CELLS, int'(backsub_read_row), int'(backsub_read_col));

  for (genvar index = 0; index < ROT_CELLS; index++) begin : g_cell
    logic [21:0] entry;
    logic [1:0]  age;
    logic        row_valid;

    assign entry = read_entry(ROT_CELLS, index, int'(phase));
    assign age = entry[10:9];
    assign row_valid = running && entry[0] && age_valid[age];

    always_ff @(posedge clk_core) begin
      if (rst) begin
        read_enable[index] <= 1'b0;
        read_rotate[index] <= 1'b0;
        read_diagonal[index] <= 1'b0;
      end else if (handed_over) begin
        read_enable[index] <= backsub_read_valid && location[9:8] == 2'(index);
        read_rotate[index] <= 1'b0;
        read_diagonal[index] <= 1'b0;
      end else begin
        read_enable[index] <= row_valid;
        read_rotate[index] <= row_valid && entry[11];
        read_diagonal[index] <= row_valid && !entry[11];
      end
    end

    always_ff @(posedge clk_core) begin
      read_address[index] <= handed_over ? location[7:0] : entry[8:1];
      read_initial[index] <= !handed_over && age_first[age];
      read_cs_entry[index] <= entry[14:12];
      read_cs_bypass[index] <= entry[15];
      read_column[index] <= entry[20:16];
      read_row_tag[index] <= age_tag[age];
    end
  end

  // Vectoring controls, one cycle ahead of stage 3
  logic [9:0] vectoring;
  logic [1:0] vectoring_age;
  logic [5:0] coefficient;
  logic [1:0] coefficient_age;

  assign vectoring = vectoring_entry(ROT_CELLS, int'(phase));
  assign vectoring_age = vectoring[2:1];
  assign coefficient = cs_write_table(ROT_CELLS, int'(phase));
  assign coefficient_age = coefficient[2:1];

  always_ff @(posedge clk_core) begin
    if (rst) begin
      diag_valid <= 1'b0;
      cs_write <= 1'b0;
      row_taken <= 1'b0;
      row_load <= 1'b0;
      backsub_start <= 1'b0;
    end else begin
      diag_valid <= running && vectoring[0] && age_valid[vectoring_age];
      cs_write <= running && coefficient[0] && age_valid[coefficient_age];
      row_taken <= running && phase == 8'(ROW_LOAD) && age_valid[0];
      row_load <= running && phase == 8'(ROW_LOAD) && age_valid[0];
      backsub_start <= backsub_due;
    end
  end

  always_ff @(posedge clk_core) begin
    diag_cell <= vectoring[4:3];
    x_cell <= vectoring[4:3];
    x_from_regressor <= vectoring[5];
    diag_init <= age_first[vectoring_age];
    cs_write_entry <= coefficient[5:3];
    row_load_tag <= age_tag[0];
  end

  // Back-substitution read data, three cycles after the request
  logic [3:1]      response_valid;
  logic [3:1][1:0] response_cell;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      response_valid <= '0;
    end else begin
      response_valid <= {response_valid[2:1], handed_over && backsub_read_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    response_cell <= {response_cell[2:1], location[9:8]};
  end

  assign backsub_read_data = cell_read_data[response_cell[3]];
  assign backsub_read_data_valid = response_valid[3];

  // Regressor load
  always_ff @(posedge clk_core) begin
    if (rst) begin
      regressor_load <= 1'b0;
    end else begin
      regressor_load <= start_accept;
    end
  end

  // Clock enables, held open in reset so that the units see it
  logic backsub_enable;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      regressor_clock_enable <= 1'b1;
      vectoring_clock_enable <= 1'b1;
      rotation_clock_enable <= 1'b1;
      backsub_enable <= 1'b1;
    end else begin
      regressor_clock_enable <= start_accept || state == LOAD || state == WAIT || running;
      vectoring_clock_enable <= start_accept || state == LOAD || state == WAIT || running;
      rotation_clock_enable <= start_accept || state != IDLE;
      backsub_enable <= backsub_due || handed_over;
    end
  end

  assign backsub_clock_enable = backsub_enable | backsub_busy | backsub_sending;

  // Saturation of the running solve
  always_ff @(posedge clk_core) begin
    if (rst) begin
      solve_saturated <= 1'b0;
    end else if (start_accept) begin
      solve_saturated <= 1'b0;
    end else if (vectoring_saturated || (|cell_saturated)) begin
      solve_saturated <= 1'b1;
    end
  end

  // Cycles from the accepted start to the commit
  always_ff @(posedge clk_core) begin
    if (rst) begin
      solve_cycles <= '0;
    end else if (start_accept) begin
      solve_cycles <= '0;
    end else if (status_solve_busy) begin
      solve_cycles <= solve_cycles + 32'd1;
    end
  end

  // Events held until acknowledged
  logic [5:0] new_event;

  always_comb begin
    new_event = '0;
    new_event[EVENT_SOLVE_DONE] = handed_over && backsub_set_committed;
    new_event[EVENT_CAPTURE_DONE] = capture_finished;
    new_event[EVENT_ARM_ERROR] = arm_refused;
    new_event[EVENT_CONFIG_ERROR] = start_edge && !start_accept;
    new_event[EVENT_CAPTURE_ABORTED] = capture_aborted;
    new_event[EVENT_SATURATED] = handed_over && backsub_set_committed && solve_saturated;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      core_event <= '0;
    end else begin
      core_event <= (core_event & ~event_ack) | new_event;
    end
  end

  // Diagonal step: the previous diagonal of the row must have been read at most
  // STEP_LIMIT - 1 cycles before its rotated element enters the vectoring input.
  logic [STEP_LIMIT-1:0]      step_valid;
  logic [STEP_LIMIT-1:0][3:0] step_diagonal;
  logic [STEP_LIMIT-1:0][3:0] step_tag;
  logic                       step_read;
  logic [3:0]                 step_read_diagonal;
  logic [3:0]                 step_read_tag;

  always_comb begin
    step_read = 1'b0;
    step_read_diagonal = '0;
    step_read_tag = '0;
    for (int index = 0; index < ROT_CELLS; index++) begin
      if (read_enable[index] && read_diagonal[index]) begin
        step_read = 1'b1;
        step_read_diagonal = 4'(read_column[index]);
        step_read_tag = read_row_tag[index];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[STEP_LIMIT-2:0], step_read};
    end
    step_diagonal <= {step_diagonal[STEP_LIMIT-2:0], step_read_diagonal};
    step_tag <= {step_tag[STEP_LIMIT-2:0], step_read_tag};
  end

  logic [3:0] arriving_diagonal;
  logic [3:0] arriving_tag;
  logic       step_found;

  always_ff @(posedge clk_core) begin
    arriving_diagonal <= vectoring[9:6];
    arriving_tag <= age_tag[vectoring_age];
  end

  always_comb begin
    step_found = 1'b0;
    for (int back = 0; back < STEP_LIMIT - 1; back++) begin
      if (step_valid[back] && step_diagonal[back] == arriving_diagonal - 4'd1 && step_tag[back] == arriving_tag) begin
        step_found = 1'b1;
      end
    end
  end

  // Check the diagonal step and the row hand-off
  always_ff @(posedge clk_core) begin
    if (!rst && diag_valid && !x_from_regressor) begin
      assert (step_found);
    end
    if (!rst && row_taken) begin
      assert (row_ready);
    end
  end

endmodule
