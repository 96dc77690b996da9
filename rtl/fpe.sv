// Feedback-path estimator top
module fpe #(
  parameter int ROT_CELLS = 2
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_cap,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_cap_n,

  input  logic        cap_valid,
  input  logic [31:0] cap_data,
  output logic        cap_credit,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [31:0] coef_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic rst_core;
  logic rst_core_sync_n;
  logic rst_axi;
  logic rst_axi_sync_n;
  logic rst_cap;
  logic rst_cap_sync_n;

  fpe_reset_sync #(.ASYNC_ASSERT(0)) u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core),
    .rst_n     (rst_core_sync_n)
  );

  fpe_reset_sync #(.ASYNC_ASSERT(0)) u_reset_axi (
    .clk       (clk_axi),
    .rst_n_in  (rst_axi_n),
    .test_mode (test_mode),
    .rst       (rst_axi),
    .rst_n     (rst_axi_sync_n)
  );

  fpe_reset_sync #(.ASYNC_ASSERT(1)) u_reset_cap (
    .clk       (clk_cap),
    .rst_n_in  (rst_cap_n),
    .test_mode (test_mode),
    .rst       (rst_cap),
    .rst_n     (rst_cap_sync_n)
  );

  // Register block signals
  logic        cmd_arm;
  logic        cmd_start;
  logic [10:0] cfg_rows;
  logic [10:0] cfg_offset;
  logic [3:0]  cfg_delay;
  logic [3:0]  cfg_forget;
  logic [31:0] cfg_delta;
  logic [3:0]  coef_read_index;
  logic [31:0] coef_read_data;
  logic [5:0]  event_ack;
  logic [5:0]  core_event;
  logic        status_capture_done;
  logic        status_capture_busy;
  logic        status_solve_busy;
  logic        status_cap_in_reset;
  logic [31:0] solve_cycles;

  // Shadowed configuration
  logic [10:0] shadow_rows;
  logic [10:0] shadow_offset;
  logic [3:0]  shadow_delay;
  logic [3:0]  shadow_forget;
  logic [31:0] shadow_delta;

  // Capture handshakes
  logic capture_request;
  logic capture_abort;
  logic core_in_reset;
  logic capture_done;
  logic abort_ack;
  logic cap_in_reset;

  // Capture memory ports
  logic [1:0]       fwd_write_enable;
  logic [1:0]       obs_write_enable;
  logic [8:0]       cap_write_address;
  logic [31:0]      fwd_write_data;
  logic [31:0]      obs_write_data;
  logic [1:0]       fwd_read_enable;
  logic [1:0]       obs_read_enable;
  logic [8:0]       cap_read_address;
  logic [1:0][31:0] fwd_read_data;
  logic [1:0][31:0] obs_read_data;

  // Regressor
  logic             regressor_clock_enable;
  logic             regressor_load;
  logic             row_taken;
  logic             row_ready;
  logic             reads_done;
  logic [16:0][31:0] row_x;

  // Vectoring cell
  logic                       vectoring_clock_enable;
  logic                       diag_valid;
  logic [1:0]                 diag_cell;
  logic                       diag_init;
  logic                       x_from_regressor;
  logic [1:0]                 x_cell;
  logic                       vectoring_saturated;
  logic                       cs_valid;
  logic [17:0]                c;
  logic [17:0]                s;
  logic [17:0]                c_beta;
  logic [17:0]                s_beta;
  logic                       r_new_valid;
  logic [31:0]                r_new;

  // Rotation cells
  logic                              rotation_clock_enable;
  logic [ROT_CELLS-1:0]              read_enable;
  logic [ROT_CELLS-1:0][7:0]         read_address;
  logic [ROT_CELLS-1:0]              read_rotate;
  logic [ROT_CELLS-1:0]              read_diagonal;
  logic [ROT_CELLS-1:0]              read_initial;
  logic [ROT_CELLS-1:0][2:0]         read_cs_entry;
  logic [ROT_CELLS-1:0]              read_cs_bypass;
  logic [ROT_CELLS-1:0][4:0]         read_column;
  logic [ROT_CELLS-1:0][3:0]         read_row_tag;
  logic                              row_load;
  logic [3:0]                        row_load_tag;
  logic                              cs_write;
  logic [2:0]                        cs_write_entry;
  logic [ROT_CELLS-1:0][31:0]        cell_sram_read_data;
  logic [ROT_CELLS-1:0][31:0]        cell_read_data;
  logic [ROT_CELLS-1:0][31:0]        cell_x_new;
  logic [ROT_CELLS-1:0]              cell_saturated;

  // Back-substitution
  logic        backsub_clock_enable;
  logic        backsub_start;
  logic        solve_saturated;
  logic        backsub_read_valid;
  logic [3:0]  backsub_read_row;
  logic [4:0]  backsub_read_col;
  logic [31:0] backsub_read_data;
  logic        backsub_read_data_valid;
  logic        backsub_busy;
  logic        backsub_set_committed;
  logic        status_set_valid;
  logic        status_sending;
  logic [7:0]  status_set_count;

  // Register block
  fpe_regs u_regs (
    .clk_axi              (clk_axi),
    .rst                  (rst_axi),
    .rst_n                (rst_axi_sync_n),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awprot         (s_axi_awprot),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arprot         (s_axi_arprot),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .irq                  (irq),
    .cmd_arm              (cmd_arm),
    .cmd_start            (cmd_start),
    .cfg_rows             (cfg_rows),
    .cfg_offset           (cfg_offset),
    .cfg_delay            (cfg_delay),
    .cfg_forget           (cfg_forget),
    .cfg_delta            (cfg_delta),
    .coef_read_index      (coef_read_index),
    .event_ack            (event_ack),
    .core_event           (core_event),
    .status_capture_done  (status_capture_done),
    .status_capture_busy  (status_capture_busy),
    .status_solve_busy    (status_solve_busy),
    .status_set_valid     (status_set_valid),
    .status_sending       (status_sending),
    .status_set_count     (status_set_count),
    .status_core_in_reset (core_in_reset),
    .status_cap_in_reset  (status_cap_in_reset),
    .solve_cycles         (solve_cycles),
    .coef_read_data       (coef_read_data)
  );

  // Capture writer
  fpe_capture u_capture (
    .clk_cap          (clk_cap),
    .rst_n            (rst_cap_sync_n),
    .test_mode        (test_mode),
    .cap_valid        (cap_valid),
    .cap_data         (cap_data),
    .cap_credit       (cap_credit),
    .capture_request  (capture_request),
    .capture_abort    (capture_abort),
    .core_in_reset    (core_in_reset),
    .capture_done     (capture_done),
    .abort_ack        (abort_ack),
    .cap_in_reset     (cap_in_reset),
    .fwd_write_enable (fwd_write_enable),
    .obs_write_enable (obs_write_enable),
    .write_address    (cap_write_address),
    .fwd_write_data   (fwd_write_data),
    .obs_write_data   (obs_write_data)
  );

  // Capture memories
  fpe_sram_512x32 u_cap_fwd0 (
    .write_clk     (clk_cap),
    .write_enable  (fwd_write_enable[0]),
    .write_address (cap_write_address),
    .write_data    (fwd_write_data),
    .read_clk      (clk_core),
    .read_enable   (fwd_read_enable[0]),
    .read_address  (cap_read_address),
    .read_data     (fwd_read_data[0])
  );

  fpe_sram_512x32 u_cap_fwd1 (
    .write_clk     (clk_cap),
    .write_enable  (fwd_write_enable[1]),
    .write_address (cap_write_address),
    .write_data    (fwd_write_data),
    .read_clk      (clk_core),
    .read_enable   (fwd_read_enable[1]),
    .read_address  (cap_read_address),
    .read_data     (fwd_read_data[1])
  );

  fpe_sram_512x32 u_cap_obs0 (
    .write_clk     (clk_cap),
    .write_enable  (obs_write_enable[0]),
    .write_address (cap_write_address),
    .write_data    (obs_write_data),
    .read_clk      (clk_core),
    .read_enable   (obs_read_enable[0]),
    .read_address  (cap_read_address),
    .read_data     (obs_read_data[0])
  );

  fpe_sram_512x32 u_cap_obs1 (
    .write_clk     (clk_cap),
    .write_enable  (obs_write_enable[1]),
    .write_address (cap_write_address),
    .write_data    (obs_write_data),
    .read_clk      (clk_core),
    .read_enable   (obs_read_enable[1]),
    .read_address  (cap_read_address),
    .read_data     (obs_read_data[1])
  );

  // Regressor former
  fpe_regressor u_regressor (
    .clk_core        (clk_core),
    .rst             (rst_core),
    .test_mode       (test_mode),
    .clock_enable    (regressor_clock_enable),
    .load            (regressor_load),
    .cfg_offset      (shadow_offset),
    .cfg_delay       (shadow_delay),
    .cfg_rows        (shadow_rows),
    .row_ready       (row_ready),
    .row_taken       (row_taken),
    .row_x           (row_x),
    .reads_done      (reads_done),
    .fwd_read_enable (fwd_read_enable),
    .obs_read_enable (obs_read_enable),
    .read_address    (cap_read_address),
    .fwd_read_data   (fwd_read_data),
    .obs_read_data   (obs_read_data)
  );

  // Sequencer
  fpe_sequencer #(.ROT_CELLS(ROT_CELLS)) u_sequencer (
    .clk_core                (clk_core),
    .rst                     (rst_core),
    .rst_n                   (rst_core_sync_n),
    .test_mode               (test_mode),
    .cmd_arm                 (cmd_arm),
    .cmd_start               (cmd_start),
    .cfg_rows                (cfg_rows),
    .cfg_offset              (cfg_offset),
    .cfg_delay               (cfg_delay),
    .cfg_forget              (cfg_forget),
    .cfg_delta               (cfg_delta),
    .event_ack               (event_ack),
    .core_event              (core_event),
    .status_capture_done     (status_capture_done),
    .status_capture_busy     (status_capture_busy),
    .status_solve_busy       (status_solve_busy),
    .status_cap_in_reset     (status_cap_in_reset),
    .solve_cycles            (solve_cycles),
    .shadow_rows             (shadow_rows),
    .shadow_offset           (shadow_offset),
    .shadow_delay            (shadow_delay),
    .shadow_forget           (shadow_forget),
    .shadow_delta            (shadow_delta),
    .capture_request         (capture_request),
    .capture_abort           (capture_abort),
    .core_in_reset           (core_in_reset),
    .capture_done            (capture_done),
    .abort_ack               (abort_ack),
    .cap_in_reset            (cap_in_reset),
    .regressor_clock_enable  (regressor_clock_enable),
    .regressor_load          (regressor_load),
    .row_taken               (row_taken),
    .row_ready               (row_ready),
    .reads_done              (reads_done),
    .vectoring_clock_enable  (vectoring_clock_enable),
    .diag_valid              (diag_valid),
    .diag_cell               (diag_cell),
    .diag_init               (diag_init),
    .x_from_regressor        (x_from_regressor),
    .x_cell                  (x_cell),
    .vectoring_saturated     (vectoring_saturated),
    .rotation_clock_enable   (rotation_clock_enable),
    .read_enable             (read_enable),
    .read_address            (read_address),
    .read_rotate             (read_rotate),
    .read_diagonal           (read_diagonal),
    .read_initial            (read_initial),
    .read_cs_entry           (read_cs_entry),
    .read_cs_bypass          (read_cs_bypass),
    .read_column             (read_column),
    .read_row_tag            (read_row_tag),
    .row_load                (row_load),
    .row_load_tag            (row_load_tag),
    .cs_write                (cs_write),
    .cs_write_entry          (cs_write_entry),
    .cell_read_data          (cell_read_data),
    .cell_saturated          (cell_saturated),
    .backsub_clock_enable    (backsub_clock_enable),
    .backsub_start           (backsub_start),
    .solve_saturated         (solve_saturated),
    .backsub_read_valid      (backsub_read_valid),
    .backsub_read_row        (backsub_read_row),
    .backsub_read_col        (backsub_read_col),
    .backsub_read_data       (backsub_read_data),
    .backsub_read_data_valid (backsub_read_data_valid),
    .backsub_busy            (backsub_busy),
    .backsub_sending         (status_sending),
    .backsub_set_committed   (backsub_set_committed)
  );

  // Vectoring cell
  fpe_vectoring #(.ROT_CELLS(ROT_CELLS)) u_vectoring (
    .clk_core         (clk_core),
    .rst              (rst_core),
    .test_mode        (test_mode),
    .clock_enable     (vectoring_clock_enable),
    .cfg_forget       (shadow_forget),
    .cfg_delta        (shadow_delta),
    .diag_valid       (diag_valid),
    .diag_cell        (diag_cell),
    .diag_init        (diag_init),
    .sram_read_data   (cell_sram_read_data),
    .x_from_regressor (x_from_regressor),
    .x_cell           (x_cell),
    .regressor_x0     (row_x[0]),
    .cell_x_new       (cell_x_new),
    .cs_valid         (cs_valid),
    .c                (c),
    .s                (s),
    .c_beta           (c_beta),
    .s_beta           (s_beta),
    .r_new_valid      (r_new_valid),
    .r_new            (r_new),
    .saturated        (vectoring_saturated)
  );

  // Rotation cells
  for (genvar index = 0; index < ROT_CELLS; index++) begin : g_cell
    fpe_rotation #(.CELL(index), .ROT_CELLS(ROT_CELLS)) u_rot (
      .clk_core       (clk_core),
      .rst            (rst_core),
      .test_mode      (test_mode),
      .clock_enable   (rotation_clock_enable),
      .read_enable    (read_enable[index]),
      .read_address   (read_address[index]),
      .read_rotate    (read_rotate[index]),
      .read_diagonal  (read_diagonal[index]),
      .read_initial   (read_initial[index]),
      .read_cs_entry  (read_cs_entry[index]),
      .read_cs_bypass (read_cs_bypass[index]),
      .read_column    (read_column[index]),
      .read_row_tag   (read_row_tag[index]),
      .row_load       (row_load),
      .row_load_tag   (row_load_tag),
      .row_x          (row_x),
      .cs_write       (cs_write),
      .cs_write_entry (cs_write_entry),
      .c              (c),
      .s              (s),
      .c_beta         (c_beta),
      .s_beta         (s_beta),
      .diagonal_r_new (r_new),
      .sram_read_data (cell_sram_read_data[index]),
      .read_data      (cell_read_data[index]),
      .x_new          (cell_x_new[index]),
      .saturated      (cell_saturated[index])
    );
  end

  // Back-substitution and coefficient port
  fpe_backsub u_backsub (
    .clk_core        (clk_core),
    .rst             (rst_core),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .clock_enable    (backsub_clock_enable),
    .start           (backsub_start),
    .solve_saturated (solve_saturated),
    .read_valid      (backsub_read_valid),
    .read_row        (backsub_read_row),
    .read_col        (backsub_read_col),
    .read_data       (backsub_read_data),
    .read_data_valid (backsub_read_data_valid),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_read_index (coef_read_index),
    .coef_read_data  (coef_read_data),
    .busy            (backsub_busy),
    .set_committed   (backsub_set_committed),
    .set_valid       (status_set_valid),
    .sending         (status_sending),
    .set_count       (status_set_count)
  );

  // Scan chain outputs until insertion
  assign scan_out = '0;

endmodule
