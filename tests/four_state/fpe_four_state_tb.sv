// Four-state reset testbench

`timescale 1ns/1ps

module fpe_four_state_tb;

  localparam real CORE_HALF_NS = 4.237;
  localparam real CAP_HALF_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CAP_RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        clk_cap = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        rst_cap_n = 1'b0;

  logic        cap_valid = 1'b0;
  logic [31:0] cap_data = '0;
  logic        cap_credit;
  logic        coef_valid;
  logic        coef_ready = 1'b0;
  logic [31:0] coef_data;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic core_released = 1'b0;
  logic axi_released = 1'b0;
  logic cap_released = 1'b0;
  int   checks = 0;
  int   errors = 0;

  fpe dut (.*);

  // Run the clocks, with clk_axi rising on every other clk_core edge
  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(CAP_HALF_NS) clk_cap = ~clk_cap;
  initial begin
    #(CORE_HALF_NS);
    forever begin
      clk_axi = 1'b1;
      #(2 * CORE_HALF_NS);
      clk_axi = 1'b0;
      #(2 * CORE_HALF_NS);
    end
  end

  // Release each reset after its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1'b1;
    $display("four_state: rst_core_n released at %0t ps", $realtime);
  end

  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
    @(negedge clk_axi);
    rst_axi_n = 1'b1;
    axi_released = 1'b1;
    $display("four_state: rst_axi_n released at %0t ps", $realtime);
  end

  initial begin
    repeat (CAP_RESET_CYCLES) @(posedge clk_cap);
    @(negedge clk_cap);
    rst_cap_n = 1'b1;
    cap_released = 1'b1;
    $display("four_state: rst_cap_n released at %0t ps", $realtime);
  end

  // Check one output
  task automatic check(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("four_state: %s is %b at %0t ps", name, value, $realtime);
      end
    end
  endtask

  // Check the control outputs of every released domain at both clocks
  // scan_out is left out: in the functional mode it shows the last register of its chain,
  // a datapath register that no reset clears, like coef_data.
  task automatic check_outputs();
    if (cap_released) begin
      check("cap_credit", cap_credit);
    end
    if (core_released) begin
      check("coef_valid", coef_valid);
    end
    if (axi_released) begin
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("irq", irq);
    end
  endtask

  always @(negedge clk_core) check_outputs();
  always @(negedge clk_cap) check_outputs();

  // Send a beat for every credit
  int credits = 0;
  always @(posedge clk_cap) begin
    if (!rst_cap_n) begin
      credits <= 0;
      cap_valid <= 1'b0;
    end else begin
      credits <= credits + (cap_credit === 1'b1) - (credits > 0);
      cap_valid <= credits > 0;
      cap_data <= cap_data + 32'h0001_0003;
    end
  end

  // Take every coefficient beat, with a gap now and then
  always @(posedge clk_core) begin
    coef_ready <= $urandom_range(3) != 0;
  end

  // Write one register
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(posedge clk_axi);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_bready <= 1'b1;
    fork
      begin
        do @(posedge clk_axi); while (s_axi_awready !== 1'b1);
        s_axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge clk_axi); while (s_axi_wready !== 1'b1);
        s_axi_wvalid <= 1'b0;
      end
    join
    while (s_axi_bvalid !== 1'b1) @(posedge clk_axi);
    s_axi_bready <= 1'b0;
    $display("four_state: wrote 0x%08h to 0x%03h, response %b", data, address, s_axi_bresp);
  endtask

  // Read one register
  task automatic axi_read(logic [11:0] address);
    @(posedge clk_axi);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    s_axi_rready <= 1'b1;
    do @(posedge clk_axi); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1) @(posedge clk_axi);
    s_axi_rready <= 1'b0;
    $display("four_state: read 0x%08h from 0x%03h, response %b", s_axi_rdata, address, s_axi_rresp);
  endtask

  // Access the register block once the resets are released, then run on
  initial begin
    $display("four_state: resets asserted, %0d clk_core, %0d clk_axi and %0d clk_cap cycles", CORE_RESET_CYCLES,
             AXI_RESET_CYCLES, CAP_RESET_CYCLES);
    wait (core_released && axi_released && cap_released);
    fork
      begin
        axi_read(12'h000);
        axi_write(12'h010, 32'h0000_003F);
        axi_read(12'h008);
        axi_write(12'h004, 32'h0000_0001);
        axi_read(12'h00C);
        axi_read(12'h0FC);
      end
      begin
        repeat (RUN_CYCLES) @(posedge clk_core);
        $display("four_state: FAIL the register accesses did not finish");
        $finish;
      end
    join_any
    disable fork;
    repeat (RUN_CYCLES) @(posedge clk_core);
    $display("four_state: %0d checks, %0d unknown", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: FAIL");
    end
    $finish;
  end

endmodule
