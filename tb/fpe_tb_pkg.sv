// Testbench shared state
`timescale 1ns/1ps

package fpe_tb_pkg;

  // Register offsets
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL      = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_EVENTS       = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDRESS_ROWS         = 12'h014;
  localparam logic [11:0] ADDRESS_OFFSET       = 12'h018;
  localparam logic [11:0] ADDRESS_FORGET       = 12'h01C;
  localparam logic [11:0] ADDRESS_DELTA        = 12'h020;
  localparam logic [11:0] ADDRESS_SOLVE_CYCLES = 12'h024;
  localparam logic [11:0] ADDRESS_COEF         = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4650_4501;

  // Bits of CONTROL
  localparam logic [31:0] CONTROL_ARM   = 32'h1;
  localparam logic [31:0] CONTROL_START = 32'h2;

  // Bits of STATUS
  localparam logic [31:0] STATUS_CAPTURE_DONE  = 32'h01;
  localparam logic [31:0] STATUS_CAPTURE_BUSY  = 32'h02;
  localparam logic [31:0] STATUS_SOLVE_BUSY    = 32'h04;
  localparam logic [31:0] STATUS_SET_VALID     = 32'h08;
  localparam logic [31:0] STATUS_SENDING       = 32'h10;
  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h20;
  localparam logic [31:0] STATUS_CAP_IN_RESET  = 32'h40;
  localparam logic [31:0] STATUS_SET_COUNT     = 32'hFF00;

  // Bits of EVENTS and IRQ_ENABLE
  localparam logic [31:0] EVENT_SOLVE_DONE       = 32'h01;
  localparam logic [31:0] EVENT_CAPTURE_DONE     = 32'h02;
  localparam logic [31:0] EVENT_ARM_ERROR        = 32'h04;
  localparam logic [31:0] EVENT_CONFIG_ERROR     = 32'h08;
  localparam logic [31:0] EVENT_CAPTURE_ABORTED  = 32'h10;
  localparam logic [31:0] EVENT_SATURATED        = 32'h20;
  localparam logic [31:0] EVENT_ALL              = 32'h3F;

  // AXI responses
  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam int SAMPLES = 2048;
  localparam int TAPS = 16;
  localparam int MOST_CREDITS = 8;
  localparam int WRITER_CREDIT_WAIT = 16;

  // Error count and checks enable
  int error_count = 0;
  bit checks_enabled = 0;

  // Capture link sender control
  logic [31:0] link_samples [SAMPLES];
  int  send_next = 0;
  int  send_total = 0;
  bit  send_active = 0;
  int  send_gap_percent = 0;
  bit  send_junk = 0;
  int  sender_release_delay = 0;

  // Coefficient sink control and results
  // Expected beats hold {mask, value}; a zero mask bit is not compared
  logic [63:0] expected_beats [$];
  int  ready_mode = 0;
  int  ready_percent = 100;
  int  beats_received = 0;
  realtime last_beat_time = 0;
  realtime first_valid_time = 0;
  int  first_valid_count = 0;

  // Stop after many errors so that a broken design does not flood the log
  function automatic void fail(string message);
    error_count++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (error_count >= 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

endpackage
