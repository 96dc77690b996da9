// Register block
module fpe_regs (
  input  logic        clk_axi,
  input  logic        rst,
  input  logic        rst_n,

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

  output logic        cmd_arm,
  output logic        cmd_start,
  output logic [10:0] cfg_rows,
  output logic [10:0] cfg_offset,
  output logic [3:0]  cfg_delay,
  output logic [3:0]  cfg_forget,
  output logic [31:0] cfg_delta,
  output logic [3:0]  coef_read_index,
  output logic [5:0]  event_ack,

  input  logic [5:0]  core_event,
  input  logic        status_capture_done,
  input  logic        status_capture_busy,
  input  logic        status_solve_busy,
  input  logic        status_set_valid,
  input  logic        status_sending,
  input  logic [7:0]  status_set_count,
  input  logic        status_core_in_reset,
  input  logic        status_cap_in_reset,
  input  logic [31:0] solve_cycles,
  input  logic [31:0] coef_read_data
);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID     = 32'h4650_4501;

  // Register offsets
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_EVENTS       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDR_ROWS         = 12'h014;
  localparam logic [11:0] ADDR_OFFSET       = 12'h018;
  localparam logic [11:0] ADDR_FORGET       = 12'h01C;
  localparam logic [11:0] ADDR_DELTA        = 12'h020;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h024;

  logic [5:0] events;
  logic [5:0] irq_enable;

  // Write address and data slots
  logic        write_address_full;
  logic        write_data_full;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_execute;

  // A write takes effect at the edge that raises BVALID and a read samples at
  // the edge that raises RVALID, so a read and a write accepted in one cycle
  // return the value before the write
  assign write_execute = write_address_full && write_data_full && (!s_axi_bvalid || s_axi_bready);

  // The ready and valid outputs are cleared at once by rst_n, so they fall as the
  // reset rises, one edge before the reset clears the logic behind them

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      write_address_full <= 1'b0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      write_address_full <= 1'b1;
    end else if (write_execute) begin
      write_address_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      s_axi_awready <= 1'b0;
    end else if (!write_execute) begin
      s_axi_awready <= !write_address_full;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      write_data_full <= 1'b0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      write_data_full <= 1'b1;
    end else if (write_execute) begin
      write_data_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_wready <= 1'b0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      s_axi_wready <= 1'b0;
    end else if (!write_execute) begin
      s_axi_wready <= !write_data_full;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Decode the write
  logic       write_error;
  logic       write_control;
  logic       write_events;
  logic       write_irq_enable;
  logic       write_rows;
  logic       write_offset;
  logic       write_forget;
  logic       write_delta;
  logic [5:0] events_cleared;

  assign write_control    = write_execute && write_address == ADDR_CONTROL && !status_core_in_reset;
  assign write_events     = write_execute && write_address == ADDR_EVENTS;
  assign write_irq_enable = write_execute && write_address == ADDR_IRQ_ENABLE;
  assign write_rows       = write_execute && write_address == ADDR_ROWS;
  assign write_offset     = write_execute && write_address == ADDR_OFFSET;
  assign write_forget     = write_execute && write_address == ADDR_FORGET;
  assign write_delta      = write_execute && write_address == ADDR_DELTA;
  assign events_cleared   = write_events && write_strobe[0] ? write_data[5:0] : 6'd0;

  always_comb begin
    case (write_address)
      ADDR_CONTROL:    write_error = status_core_in_reset;
      ADDR_EVENTS:     write_error = 1'b0;
      ADDR_IRQ_ENABLE: write_error = 1'b0;
      ADDR_ROWS:       write_error = 1'b0;
      ADDR_OFFSET:     write_error = 1'b0;
      ADDR_FORGET:     write_error = 1'b0;
      ADDR_DELTA:      write_error = 1'b0;
      default:         write_error = 1'b1;
    endcase
  end

  // Write response
  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_execute) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      s_axi_bresp <= OKAY;
    end else if (write_execute) begin
      s_axi_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // Commands, one cycle each
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      cmd_arm   <= 1'b0;
      cmd_start <= 1'b0;
    end else begin
      cmd_arm   <= write_control && write_strobe[0] && write_data[0];
      cmd_start <= write_control && write_strobe[0] && write_data[1];
    end
  end

  // Configuration
  always_ff @(posedge clk_axi) begin
    if (rst) begin
      irq_enable <= '0;
      cfg_rows   <= 11'd512;
      cfg_offset <= '0;
      cfg_delay  <= '0;
      cfg_forget <= 4'd10;
      cfg_delta  <= 32'h0001_0000;
    end else begin
      if (write_irq_enable && write_strobe[0]) begin
        irq_enable <= write_data[5:0];
      end
      if (write_rows && write_strobe[0]) begin
        cfg_rows[7:0] <= write_data[7:0];
      end
      if (write_rows && write_strobe[1]) begin
        cfg_rows[10:8] <= write_data[10:8];
      end
      if (write_offset && write_strobe[0]) begin
        cfg_offset[7:0] <= write_data[7:0];
      end
      if (write_offset && write_strobe[1]) begin
        cfg_offset[10:8] <= write_data[10:8];
      end
      if (write_offset && write_strobe[2]) begin
        cfg_delay <= write_data[19:16];
      end
      if (write_forget && write_strobe[0]) begin
        cfg_forget <= write_data[3:0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (write_delta && write_strobe[lane]) begin
          cfg_delta[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  // Take events and acknowledge them. A level seen while its acknowledge is
  // high is the old one, so it is left for the next cycle. A new event wins
  // over a clear in the same cycle.
  logic [5:0] events_taken;

  assign events_taken = core_event & ~event_ack;

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      events    <= '0;
      event_ack <= '0;
    end else begin
      events    <= (events & ~events_cleared) | events_taken;
      event_ack <= events_taken;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
    end
  end

  // Read address stage
  logic        read_pending;
  logic [11:0] read_address;

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      read_pending <= 1'b1;
    end else if (read_pending) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      s_axi_arready <= 1'b0;
    end else if (!read_pending) begin
      s_axi_arready <= !s_axi_rvalid || s_axi_rready;
    end
  end

  // Keep the coefficient index in its own flops, because the core returns
  // the word through a mux and the path is timed from here
  always_ff @(posedge clk_axi) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      coef_read_index <= '0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      coef_read_index <= s_axi_araddr[5:2];
    end
  end

  // Read data stage
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_address)
      ADDR_ID:           read_value = ID;
      ADDR_CONTROL:      read_value = '0;
      ADDR_STATUS:       read_value = {16'd0, status_set_count, 1'b0, status_cap_in_reset,
                                       status_core_in_reset, status_sending, status_set_valid,
                                       status_solve_busy, status_capture_busy, status_capture_done};
      ADDR_EVENTS:       read_value = {26'd0, events};
      ADDR_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
      ADDR_ROWS:         read_value = {21'd0, cfg_rows};
      ADDR_OFFSET:       read_value = {12'd0, cfg_delay, 5'd0, cfg_offset};
      ADDR_FORGET:       read_value = {28'd0, cfg_forget};
      ADDR_DELTA:        read_value = cfg_delta;
      ADDR_SOLVE_CYCLES: read_value = solve_cycles;
      default: begin
        if (read_address[11:6] == 6'd1 && read_address[1:0] == 2'd0) begin
          read_value = coef_read_data;
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk_axi or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_pending) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      s_axi_rresp <= OKAY;
    end else if (read_pending) begin
      s_axi_rresp <= read_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst) begin
      s_axi_rdata <= '0;
    end else if (read_pending) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
