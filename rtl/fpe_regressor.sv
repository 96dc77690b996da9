// Regressor former
module fpe_regressor (
  input  logic                  clk_core,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  clock_enable,

  input  logic                  load,
  input  logic [10:0]           cfg_offset,
  input  logic [3:0]            cfg_delay,
  input  logic [10:0]           cfg_rows,

  output logic                  row_ready,
  input  logic                  row_taken,
  output logic [16:0][31:0]     row_x,
  output logic                  reads_done,

  output logic [1:0]            fwd_read_enable,
  output logic [1:0]            obs_read_enable,
  output logic [8:0]            read_address,
  input  logic [1:0][31:0]      fwd_read_data,
  input  logic [1:0][31:0]      obs_read_data
);

  localparam int TAPS = 16;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    DRAIN,
    READY
  } state_t;

  state_t state;

  // Clock gate. Reset and the fetch keep the clock running on their own.
  logic gate_enable;
  logic clk;

  assign gate_enable = clock_enable || rst || load || row_taken || state == FETCH || state == DRAIN;

  fpe_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  // Sample pointers and counters
  logic [10:0] fwd_sample;
  logic [10:0] obs_sample;
  logic [4:0]  fwd_left;
  logic [10:0] rows_left;
  logic        fetch_obs;
  logic        last_row;

  assign fetch_obs = fwd_left == 5'd0;
  assign last_row  = rows_left == 11'd1;

  // Read one sample per cycle, forward samples first and the observed one
  // last, so that the row is complete when the observed sample lands
  logic [2:0] landing_valid;
  logic [2:0] landing_obs;
  logic [2:0] landing_bank;
  logic [2:0] landing_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      fwd_left   <= '0;
      rows_left  <= '0;
      reads_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            state      <= FETCH;
            fwd_left   <= 5'(TAPS);
            rows_left  <= cfg_rows;
            reads_done <= 1'b0;
          end
        end
        FETCH: begin
          if (fetch_obs) begin
            state <= DRAIN;
            if (last_row) begin
              reads_done <= 1'b1;
            end
          end else begin
            fwd_left <= fwd_left - 5'd1;
          end
        end
        DRAIN: begin
          if (landing_valid[2] && landing_obs[2]) begin
            state <= READY;
          end
        end
        READY: begin
          if (row_taken) begin
            rows_left <= rows_left - 11'd1;
            if (last_row) begin
              state <= IDLE;
            end else begin
              state    <= FETCH;
              fwd_left <= 5'd1;
            end
          end
        end
      endcase
    end
  end

  assign row_ready = state == READY;

  // Forward pointer starts at the oldest sample of row 0, the observed
  // pointer at row 0's observed sample
  always_ff @(posedge clk) begin
    if (state == IDLE && load) begin
      fwd_sample <= cfg_offset;
      obs_sample <= cfg_offset + 11'd15 - 11'(cfg_delay);
    end else if (state == FETCH && fetch_obs) begin
      obs_sample <= obs_sample + 11'd1;
    end else if (state == FETCH) begin
      fwd_sample <= fwd_sample + 11'd1;
    end
  end

  // Memory read port, all from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_read_enable <= '0;
      obs_read_enable <= '0;
    end else begin
      fwd_read_enable[0] <= state == FETCH && !fetch_obs && !fwd_sample[10];
      fwd_read_enable[1] <= state == FETCH && !fetch_obs && fwd_sample[10];
      obs_read_enable[0] <= state == FETCH && fetch_obs && !obs_sample[10];
      obs_read_enable[1] <= state == FETCH && fetch_obs && obs_sample[10];
    end
  end

  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      read_address <= fetch_obs ? obs_sample[9:1] : fwd_sample[9:1];
    end
  end

  // Track each read until its data reaches the capture registers
  always_ff @(posedge clk) begin
    if (rst) begin
      landing_valid <= '0;
    end else begin
      landing_valid <= {landing_valid[1:0], state == FETCH};
    end
  end

  always_ff @(posedge clk) begin
    landing_obs  <= {landing_obs[1:0], fetch_obs};
    landing_bank <= {landing_bank[1:0], fetch_obs ? obs_sample[10] : fwd_sample[10]};
    landing_high <= {landing_high[1:0], fetch_obs ? obs_sample[0] : fwd_sample[0]};
  end

  // Register the macro outputs with nothing in front, because the capture
  // memories take 6.6 ns from clock to data
  logic [1:0][31:0] fwd_data;
  logic [1:0][31:0] obs_data;

  always_ff @(posedge clk) begin
    fwd_data <= fwd_read_data;
    obs_data <= obs_read_data;
  end

  // Select the sample
  logic [31:0] landed_word;
  logic [15:0] landed_sample;

  assign landed_word   = landing_obs[2] ? obs_data[landing_bank[2]] : fwd_data[landing_bank[2]];
  assign landed_sample = landing_high[2] ? landed_word[31:16] : landed_word[15:0];

  // Forward line, newest sample at tap 0
  logic [TAPS-1:0][15:0] line;
  logic [15:0]           observed;

  always_ff @(posedge clk) begin
    if (landing_valid[2] && !landing_obs[2]) begin
      line <= {line[TAPS-2:0], landed_sample};
    end
  end

  always_ff @(posedge clk) begin
    if (landing_valid[2] && landing_obs[2]) begin
      observed <= landed_sample;
    end
  end

  // Widen samples to words
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_row
    assign row_x[tap] = {{7{line[tap][15]}}, line[tap], 9'd0};
  end

  assign row_x[TAPS] = {{7{observed[15]}}, observed, 9'd0};

  // Check the handshake
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!row_taken || row_ready);
    end
  end

endmodule
