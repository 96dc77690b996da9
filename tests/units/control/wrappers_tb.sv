// Wrapper testbench
`timescale 1ns/1ps

module wrappers_tb;

  logic clk = 1'b0;
  logic other_clk = 1'b0;

  always #5 clk = ~clk;
  always #3.7 other_clk = ~other_clk;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // Capture memory: write on one clock, read on another
  logic        big_write_enable = 1'b0;
  logic [8:0]  big_write_address = '0;
  logic [31:0] big_write_data = '0;
  logic        big_read_enable = 1'b0;
  logic [8:0]  big_read_address = '0;
  logic [31:0] big_read_data;

  fpe_sram_512x32 u_big (
    .write_clk     (other_clk),
    .write_enable  (big_write_enable),
    .write_address (big_write_address),
    .write_data    (big_write_data),
    .read_clk      (clk),
    .read_enable   (big_read_enable),
    .read_address  (big_read_address),
    .read_data     (big_read_data)
  );

  // Factor memory: both ports on one clock
  logic        small_read_enable = 1'b0;
  logic [7:0]  small_read_address = '0;
  logic [31:0] small_read_data;
  logic        small_write_enable = 1'b0;
  logic [7:0]  small_write_address = '0;
  logic [31:0] small_write_data = '0;

  fpe_sram_256x32 u_small (
    .clk           (clk),
    .read_enable   (small_read_enable),
    .read_address  (small_read_address),
    .read_data     (small_read_data),
    .write_enable  (small_write_enable),
    .write_address (small_write_address),
    .write_data    (small_write_data)
  );

  // Clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  fpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(gated_clk) begin
    if (gated_clk && !clk) begin
      fail("gated clock high while the clock is low");
    end
  end

  // Synchronizer and reset synchronizers
  logic       sync_rst_n = 1'b0;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  fpe_sync #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  logic reset_pin = 1'b0;
  logic test_mode = 1'b0;
  logic sync_reset_rst;
  logic sync_reset_rst_n;
  logic async_reset_rst;
  logic async_reset_rst_n;

  fpe_reset_sync #(.ASYNC_ASSERT(0)) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (reset_pin),
    .test_mode (test_mode),
    .rst       (sync_reset_rst),
    .rst_n     (sync_reset_rst_n)
  );

  fpe_reset_sync #(.ASYNC_ASSERT(1)) u_reset_async (
    .clk       (clk),
    .rst_n_in  (reset_pin),
    .test_mode (test_mode),
    .rst       (async_reset_rst),
    .rst_n     (async_reset_rst_n)
  );

  // Count rising edges of clk until a condition holds
  task automatic edges_until_sync_released(output int count);
    count = 0;
    while (!sync_reset_rst_n) begin
      @(posedge clk);
      #1;
      count++;
    end
  endtask

  logic [31:0] big_model [0:511];
  logic [31:0] small_model [0:255];

  initial begin
    #1ms;
    $display("wrappers_tb: FAIL (watchdog)");
    $finish;
  end

  initial begin
    int count;

    $display("wrappers_tb: capture memory, write and read on two clocks");
    for (int address = 0; address < 512; address++) begin
      @(negedge other_clk);
      big_write_enable  = 1'b1;
      big_write_address = 9'(address);
      big_write_data    = $urandom;
      big_model[address] = big_write_data;
    end
    @(negedge other_clk);
    big_write_enable = 1'b0;
    for (int trial = 0; trial < 600; trial++) begin
      logic [8:0] address;
      address = 9'($urandom);
      @(negedge clk);
      big_read_enable  = 1'b1;
      big_read_address = address;
      @(negedge clk);
      big_read_enable  = 1'b0;
      big_read_address = 9'($urandom);
      if (big_read_data !== big_model[address]) begin
        fail($sformatf("512x32 word %0d read %h, expected %h", address, big_read_data, big_model[address]));
      end
      @(negedge clk);
      if (big_read_data !== big_model[address]) begin
        fail("512x32 read data did not hold without a read");
      end
    end

    $display("wrappers_tb: factor memory, reads and writes in one cycle");
    for (int address = 0; address < 256; address++) begin
      small_model[address] = 'x;
    end
    for (int trial = 0; trial < 2000; trial++) begin
      logic [7:0] read_address;
      logic [7:0] write_address;
      logic       reading;
      read_address  = 8'($urandom);
      write_address = 8'($urandom);
      reading = $urandom_range(1) == 1 && small_model[read_address] !== 'x && read_address != write_address;
      @(negedge clk);
      small_read_enable   = reading;
      small_read_address  = read_address;
      small_write_enable  = 1'b1;
      small_write_address = write_address;
      small_write_data    = $urandom;
      @(negedge clk);
      if (reading && small_read_data !== small_model[read_address]) begin
        fail($sformatf("256x32 word %0d read %h, expected %h", read_address, small_read_data,
                       small_model[read_address]));
      end
      small_model[write_address] = small_write_data;
      small_read_enable  = 1'b0;
      small_write_enable = 1'b0;
    end

    $display("wrappers_tb: clock gate");
    @(negedge clk);
    gated_edges = 0;
    repeat (10) @(negedge clk);
    if (gated_edges != 0) begin
      fail("gated clock ran while disabled");
    end
    gate_enable = 1'b1;
    repeat (10) @(negedge clk);
    if (gated_edges != 10) begin
      fail($sformatf("%0d gated edges in 10 enabled cycles", gated_edges));
    end
    @(posedge clk);
    #1 gate_enable = 1'b0;
    #2 gate_enable = 1'b1;
    #1 gate_enable = 1'b0;
    gated_edges = 0;
    repeat (10) @(negedge clk);
    if (gated_edges != 0) begin
      fail("an enable change while the clock was high reached the gated clock");
    end
    gate_test = 1'b1;
    repeat (10) @(negedge clk);
    if (gated_edges != 10) begin
      fail("test enable did not open the gate");
    end
    gate_test = 1'b0;

    $display("wrappers_tb: synchronizer");
    #1;
    if (sync_q !== 3'b101) begin
      fail("synchronizer does not hold its reset value");
    end
    @(negedge clk);
    sync_rst_n = 1'b1;
    sync_d = 3'b010;
    @(posedge clk);
    #1;
    if (sync_q !== 3'b101) begin
      fail("synchronizer passed data after one edge");
    end
    @(posedge clk);
    #1;
    if (sync_q !== 3'b010) begin
      fail("synchronizer did not pass data after two edges");
    end
    #2 sync_rst_n = 1'b0;
    #1;
    if (sync_q !== 3'b101) begin
      fail("synchronizer reset is not asynchronous");
    end

    $display("wrappers_tb: reset synchronizers");
    reset_pin = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (!sync_reset_rst || sync_reset_rst_n || !async_reset_rst || async_reset_rst_n) begin
      fail("reset outputs not asserted");
    end
    @(negedge clk);
    reset_pin = 1'b1;
    edges_until_sync_released(count);
    if (count != 3) begin
      fail($sformatf("synchronous reset released after %0d edges, expected 3", count));
    end
    if (async_reset_rst) begin
      fail("asynchronous reset not released with two edges");
    end
    @(negedge clk);
    reset_pin = 1'b0;
    #1;
    if (!async_reset_rst || async_reset_rst_n !== 1'b0) begin
      fail("asynchronous assertion did not act at once");
    end
    if (sync_reset_rst) begin
      fail("synchronous reset asserted before a clock edge");
    end
    repeat (3) @(posedge clk);
    #1;
    if (!sync_reset_rst || sync_reset_rst_n) begin
      fail("synchronous reset not asserted after three edges");
    end
    @(negedge clk);
    reset_pin = 1'b1;
    @(posedge clk);
    #1;
    if (!async_reset_rst) begin
      fail("asynchronous reset released after one edge");
    end
    @(posedge clk);
    #1;
    if (async_reset_rst || !async_reset_rst_n) begin
      fail("asynchronous reset not released after two edges");
    end
    test_mode = 1'b1;
    repeat (3) @(posedge clk);
    reset_pin = 1'b0;
    #1;
    if (!sync_reset_rst || !async_reset_rst || sync_reset_rst_n || async_reset_rst_n) begin
      fail("test mode does not pass the reset pin");
    end
    reset_pin = 1'b1;
    #1;
    if (sync_reset_rst || async_reset_rst) begin
      fail("test mode does not pass the reset pin release");
    end

    if (errors == 0) begin
      $display("wrappers_tb: PASS");
    end else begin
      $display("wrappers_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
