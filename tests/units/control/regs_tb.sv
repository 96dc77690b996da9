// Register block testbench
`timescale 1ns/1ps

module regs_tb;

  localparam real CORE_PERIOD = 8.474;

  // Clocks with coincident rising edges. The bench drives and samples at
  // falling edges, so that it never races the design.
  logic clk_core = 1'b0;
  logic clk_axi  = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  // Design
  logic        rst = 1'b1;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic        cmd_arm;
  logic        cmd_start;
  logic [10:0] cfg_rows;
  logic [10:0] cfg_offset;
  logic [3:0]  cfg_delay;
  logic [3:0]  cfg_forget;
  logic [31:0] cfg_delta;
  logic [3:0]  coef_read_index;
  logic [5:0]  event_ack;
  logic [5:0]  core_event = '0;
  logic [7:0]  status_misc = '0;
  logic [7:0]  status_set_count = '0;
  logic        core_in_reset = 1'b0;
  logic [31:0] solve_cycles = 32'h1234_5678;
  logic [31:0] coef_read_data;

  // Send buffer stand-in
  assign coef_read_data = {4'hC, 4'h0, 8'h5A, 4'(coef_read_index), coef_read_index, ~{4'(coef_read_index), coef_read_index}};

  fpe_regs dut (
    .clk_axi              (clk_axi),
    .rst                  (rst),
    .s_axi_awvalid        (awvalid),
    .s_axi_awready        (awready),
    .s_axi_awaddr         (awaddr),
    .s_axi_awprot         (3'd0),
    .s_axi_wvalid         (wvalid),
    .s_axi_wready         (wready),
    .s_axi_wdata          (wdata),
    .s_axi_wstrb          (wstrb),
    .s_axi_bvalid         (bvalid),
    .s_axi_bready         (bready),
    .s_axi_bresp          (bresp),
    .s_axi_arvalid        (arvalid),
    .s_axi_arready        (arready),
    .s_axi_araddr         (araddr),
    .s_axi_arprot         (3'd0),
    .s_axi_rvalid         (rvalid),
    .s_axi_rready         (rready),
    .s_axi_rdata          (rdata),
    .s_axi_rresp          (rresp),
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
    .status_capture_done  (status_misc[0]),
    .status_capture_busy  (status_misc[1]),
    .status_solve_busy    (status_misc[2]),
    .status_set_valid     (status_misc[3]),
    .status_sending       (status_misc[4]),
    .status_set_count     (status_set_count),
    .status_core_in_reset (core_in_reset),
    .status_cap_in_reset  (status_misc[6]),
    .solve_cycles         (solve_cycles),
    .coef_read_data       (coef_read_data)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(negedge clk_axi);
  endtask

  // Protocol monitor: nothing handshakes in reset, commands never merge
  logic cmd_arm_last   = 1'b0;
  logic cmd_start_last = 1'b0;
  int   arm_pulses     = 0;
  int   start_pulses   = 0;

  logic rst_sampled = 1'b1;

  always @(posedge clk_axi) begin
    rst_sampled <= rst;
  end

  always @(negedge clk_axi) begin
    if (rst_sampled && (awready || wready || arready || bvalid || rvalid || cmd_arm || cmd_start || irq || event_ack != 0)) begin
      fail("a handshake output is high in reset");
    end
    if ((cmd_arm && cmd_arm_last) || (cmd_start && cmd_start_last)) begin
      fail("a command is high for two clk_axi cycles");
    end
    cmd_arm_last   = cmd_arm;
    cmd_start_last = cmd_start;
    if (cmd_arm) begin
      arm_pulses++;
    end
    if (cmd_start) begin
      start_pulses++;
    end
  end

  // Core event levels, cleared when the acknowledge is seen on clk_core. The
  // sequence moves raise_event only at falling edges of clk_axi, which never
  // meet a falling edge of clk_core.
  logic [5:0] raise_event   = '0;
  bit         manual_events = 1'b0;

  always @(negedge clk_axi) begin
    if (!manual_events) begin
      core_event <= (core_event & ~event_ack) | raise_event;
    end
  end

  // AXI master. A handshake seen at a falling edge completes at the next
  // rising edge, and the valid is dropped at the falling edge after it.
  int skew = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    bit address_now  = 1'b0;
    bit data_now     = 1'b0;
    int cycle        = 0;
    @(negedge clk_axi);
    forever begin
      if (address_now) begin
        awvalid      = 1'b0;
        address_done = 1'b1;
      end
      if (data_now) begin
        wvalid    = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        break;
      end
      if (!address_done && !awvalid && cycle >= skew) begin
        awvalid = 1'b1;
        awaddr  = address;
      end
      if (!data_done && !wvalid && cycle >= -skew) begin
        wvalid = 1'b1;
        wdata  = data;
        wstrb  = strobe;
      end
      address_now = awvalid && awready;
      data_now    = wvalid && wready;
      if (cycle > 50) begin
        fail("write handshake timed out");
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
      cycle++;
      @(negedge clk_axi);
    end
    bready = 1'b1;
    while (!bvalid) begin
      @(negedge clk_axi);
      cycle++;
      if (cycle > 100) begin
        fail("write response timed out");
        bready = 1'b0;
        return;
      end
    end
    response = bresp;
    @(negedge clk_axi);
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycle = 0;
    @(negedge clk_axi);
    arvalid = 1'b1;
    araddr  = address;
    while (!arready) begin
      @(negedge clk_axi);
      cycle++;
      if (cycle > 50) begin
        fail("read address handshake timed out");
        arvalid = 1'b0;
        return;
      end
    end
    @(negedge clk_axi);
    arvalid = 1'b0;
    rready  = 1'b1;
    while (!rvalid) begin
      @(negedge clk_axi);
      cycle++;
      if (cycle > 100) begin
        fail("read response timed out");
        rready = 1'b0;
        return;
      end
    end
    data     = rdata;
    response = rresp;
    @(negedge clk_axi);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  got;
    axi_read(address, data, got);
    if (data !== value || got !== response) begin
      fail($sformatf("read 0x%03h gave %h resp %0d, expected %h resp %0d", address, data, got, value, response));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] response);
    logic [1:0] got;
    axi_write(address, data, strobe, got);
    if (got !== response) begin
      fail($sformatf("write 0x%03h gave resp %0d, expected %0d", address, got, response));
    end
  endtask

  // Model of the read-write registers
  logic [31:0] model [0:15];

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      12'h010: return 32'h0000_003F;
      12'h014: return 32'h0000_07FF;
      12'h018: return 32'h000F_07FF;
      12'h01C: return 32'h0000_000F;
      12'h020: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic check_outputs();
    if (cfg_rows !== model[5][10:0] || cfg_offset !== model[6][10:0] || cfg_delay !== model[6][19:16] ||
        cfg_forget !== model[7][3:0] || cfg_delta !== model[8]) begin
      fail($sformatf("configuration outputs %0d %0d %0d %0d %h differ from the model", cfg_rows, cfg_offset,
                     cfg_delay, cfg_forget, cfg_delta));
    end
  endtask

  task automatic reset_model();
    model[4] = 32'h0;
    model[5] = 32'd512;
    model[6] = 32'h0;
    model[7] = 32'd10;
    model[8] = 32'h0001_0000;
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("regs_tb: FAIL (watchdog)");
    $finish;
  end

  logic [1:0]  response;
  logic [31:0] value;
  int          arms_before;
  int          starts_before;

  initial begin
    $display("regs_tb: reset");
    reset_model();
    axi_cycles(4);
    awvalid <= 1'b1;
    wvalid  <= 1'b1;
    arvalid <= 1'b1;
    bready  <= 1'b1;
    rready  <= 1'b1;
    awaddr  <= 12'h014;
    wdata   <= 32'h7;
    wstrb   <= 4'hF;
    araddr  <= 12'h000;
    axi_cycles(4);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    arvalid <= 1'b0;
    bready  <= 1'b0;
    rready  <= 1'b0;
    @(negedge clk_axi);
    rst <= 1'b0;

    $display("regs_tb: access in the first cycle after reset");
    expect_read(12'h000, 32'h4650_4501, 2'b00);
    check_outputs();

    $display("regs_tb: reset values of every register");
    expect_read(12'h004, 32'h0, 2'b00);
    expect_read(12'h008, 32'h0, 2'b00);
    expect_read(12'h00C, 32'h0, 2'b00);
    expect_read(12'h010, 32'h0, 2'b00);
    expect_read(12'h014, 32'd512, 2'b00);
    expect_read(12'h018, 32'h0, 2'b00);
    expect_read(12'h01C, 32'd10, 2'b00);
    expect_read(12'h020, 32'h0001_0000, 2'b00);
    expect_read(12'h024, 32'h1234_5678, 2'b00);
    for (int tap = 0; tap < 16; tap++) begin
      logic [3:0] index;
      index = 4'(tap);
      expect_read(12'h040 + 12'(4 * tap), {4'hC, 4'h0, 8'h5A, index, index, ~{index, index}}, 2'b00);
    end

    $display("regs_tb: status fields");
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bit_index == 5 || bit_index == 7) begin
        continue;
      end
      status_misc = 8'(1 << bit_index);
      expect_read(12'h008, 32'(1 << bit_index), 2'b00);
    end
    status_misc = '0;
    core_in_reset = 1'b1;
    expect_read(12'h008, 32'h20, 2'b00);
    core_in_reset = 1'b0;
    status_set_count = 8'hA5;
    expect_read(12'h008, 32'h0000_A500, 2'b00);
    status_set_count = 8'h00;
    solve_cycles = 32'hFEDC_BA98;
    expect_read(12'h024, 32'hFEDC_BA98, 2'b00);

    $display("regs_tb: read-write registers with random strobes and skews");
    for (int trial = 0; trial < 300; trial++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [3:0]  strobe;
      int          slot;
      slot    = $urandom_range(4, 8);
      address = 12'(slot * 4);
      data    = $urandom;
      strobe  = 4'($urandom);
      skew    = $urandom_range(0, 6) - 3;
      expect_write(address, data, strobe, 2'b00);
      model[slot] = (model[slot] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe) & field_mask(address));
      check_outputs();
      if (trial % 3 == 0) begin
        expect_read(address, model[slot] & field_mask(address), 2'b00);
      end
    end
    skew = 0;
    for (int slot = 4; slot <= 8; slot++) begin
      expect_read(12'(slot * 4), model[slot] & field_mask(12'(slot * 4)), 2'b00);
    end

    $display("regs_tb: error responses");
    expect_write(12'h000, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'h008, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'h024, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'h040, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'h07C, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'h028, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'h080, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'h016, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_read(12'h028, 32'h0, 2'b10);
    expect_read(12'h03C, 32'h0, 2'b10);
    expect_read(12'h080, 32'h0, 2'b10);
    expect_read(12'h042, 32'h0, 2'b10);
    expect_read(12'h015, 32'h0, 2'b10);
    expect_read(12'hFFC, 32'h0, 2'b10);
    expect_read(12'h000, 32'h4650_4501, 2'b00);
    check_outputs();
    if (arm_pulses != 0 || start_pulses != 0) begin
      fail("a command came from a refused write");
    end

    $display("regs_tb: commands");
    expect_write(12'h004, 32'h1, 4'h1, 2'b00);
    expect_write(12'h004, 32'h2, 4'h1, 2'b00);
    expect_write(12'h004, 32'h3, 4'h1, 2'b00);
    expect_write(12'h004, 32'h3, 4'hE, 2'b00);
    expect_write(12'h004, 32'h0, 4'hF, 2'b00);
    axi_cycles(2);
    if (arm_pulses != 2 || start_pulses != 2) begin
      fail($sformatf("%0d arm and %0d start pulses, expected 2 and 2", arm_pulses, start_pulses));
    end
    core_in_reset = 1'b1;
    expect_write(12'h004, 32'h3, 4'hF, 2'b10);
    core_in_reset = 1'b0;
    axi_cycles(2);
    if (arm_pulses != 2 || start_pulses != 2) begin
      fail("a CONTROL write acted while the core was in reset");
    end

    $display("regs_tb: back-to-back commands stay apart");
    bready <= 1'b1;
    @(negedge clk_axi);
    awvalid <= 1'b1;
    wvalid  <= 1'b1;
    awaddr  <= 12'h004;
    wdata   <= 32'h1;
    wstrb   <= 4'h1;
    repeat (40) @(negedge clk_axi);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    @(negedge clk_axi);
    bready <= 1'b0;
    axi_cycles(4);
    $display("  %0d arm pulses from 40 cycles of back-to-back writes", arm_pulses - 2);
    if (arm_pulses - 2 < 8) begin
      fail("back-to-back writes were too slow");
    end

    $display("regs_tb: events, acknowledge and irq");
    expect_write(12'h010, 32'h3F, 4'h1, 2'b00);
    model[4] = 32'h3F;
    for (int event_index = 0; event_index < 6; event_index++) begin
      @(negedge clk_axi);
      raise_event <= 6'(1 << event_index);
      @(negedge clk_axi);
      raise_event <= '0;
      axi_cycles(4);
      if (core_event != 0) begin
        fail($sformatf("event %0d level not acknowledged", event_index));
      end
      if (!irq) begin
        fail($sformatf("irq low after event %0d", event_index));
      end
      expect_read(12'h00C, 32'(1 << event_index), 2'b00);
      expect_write(12'h00C, 32'h3F, 4'h1, 2'b00);
      axi_cycles(2);
      if (irq) begin
        fail("irq high after the clear");
      end
    end

    $display("regs_tb: irq enable masks");
    expect_write(12'h010, 32'h04, 4'h1, 2'b00);
    @(negedge clk_axi);
    raise_event <= 6'h02;
    @(negedge clk_axi);
    raise_event <= '0;
    axi_cycles(4);
    if (irq) begin
      fail("irq raised by a disabled event");
    end
    expect_write(12'h010, 32'h06, 4'h1, 2'b00);
    axi_cycles(2);
    if (!irq) begin
      fail("irq low after enabling a pending event");
    end
    expect_write(12'h00C, 32'h02, 4'h0, 2'b00);
    expect_read(12'h00C, 32'h02, 2'b00);
    expect_write(12'h00C, 32'h01, 4'h1, 2'b00);
    expect_read(12'h00C, 32'h02, 2'b00);
    expect_write(12'h00C, 32'h02, 4'h1, 2'b00);
    expect_read(12'h00C, 32'h00, 2'b00);

    $display("regs_tb: an event during its acknowledge is kept");
    manual_events = 1'b1;
    @(negedge clk_axi);
    core_event = 6'h08;
    while (!event_ack[3]) @(negedge clk_axi);
    @(negedge clk_axi);
    if (event_ack[3]) begin
      fail("the level seen during its acknowledge was taken at once");
    end
    @(negedge clk_axi);
    if (!event_ack[3]) begin
      fail("the level kept during the acknowledge was not taken again");
    end
    core_event = 6'h00;
    @(negedge clk_axi);
    if (event_ack[3]) begin
      fail("acknowledge high for two cycles");
    end
    manual_events = 1'b0;
    expect_read(12'h00C, 32'h08, 2'b00);

    $display("regs_tb: a new event wins over a clear in the same cycle");
    manual_events = 1'b1;
    fork
      expect_write(12'h00C, 32'h08, 4'h1, 2'b00);
      begin
        do begin
          @(negedge clk_axi);
        end while (!(dut.write_address_full && dut.write_data_full));
        core_event = 6'h08;
        @(negedge clk_axi);
        core_event = 6'h00;
      end
    join
    manual_events = 1'b0;
    expect_read(12'h00C, 32'h08, 2'b00);
    expect_write(12'h00C, 32'h08, 4'h1, 2'b00);
    expect_read(12'h00C, 32'h00, 2'b00);

    $display("regs_tb: read and write of one register accepted in one cycle");
    begin
      logic [31:0] old_value;
      old_value = model[8];
      @(negedge clk_axi);
      while (!(awready && wready && arready)) begin
        @(negedge clk_axi);
      end
      awvalid = 1'b1;
      awaddr  = 12'h020;
      wvalid  = 1'b1;
      wdata   = ~old_value;
      wstrb   = 4'hF;
      arvalid = 1'b1;
      araddr  = 12'h020;
      bready  = 1'b1;
      rready  = 1'b1;
      @(negedge clk_axi);
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
      while (!rvalid) @(negedge clk_axi);
      if (rdata !== old_value) begin
        fail($sformatf("read returned %h, expected the old value %h", rdata, old_value));
      end
      axi_cycles(2);
      bready <= 1'b0;
      rready <= 1'b0;
      model[8] = ~old_value;
      expect_read(12'h020, model[8], 2'b00);
      check_outputs();
    end

    $display("regs_tb: reset in mid-traffic, with an event raised during the reset");
    @(negedge clk_axi);
    awvalid <= 1'b1;
    awaddr  <= 12'h014;
    arvalid <= 1'b1;
    araddr  <= 12'h014;
    axi_cycles(2);
    rst <= 1'b1;
    axi_cycles(2);
    @(negedge clk_axi);
    raise_event <= 6'h01;
    @(negedge clk_axi);
    raise_event <= '0;
    wvalid <= 1'b1;
    wdata  <= 32'h55;
    wstrb  <= 4'hF;
    axi_cycles(6);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    arvalid <= 1'b0;
    if (!core_event[0]) begin
      fail("event level taken in reset");
    end
    rst <= 1'b0;
    reset_model();
    axi_cycles(1);
    check_outputs();
    axi_cycles(4);
    if (core_event != 0) begin
      fail("event level still pending after reset");
    end
    expect_read(12'h00C, 32'h01, 2'b00);
    expect_read(12'h014, 32'd512, 2'b00);
    expect_write(12'h014, 32'd77, 4'h3, 2'b00);
    expect_read(12'h014, 32'd77, 2'b00);

    if (errors == 0) begin
      $display("regs_tb: PASS");
    end else begin
      $display("regs_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
