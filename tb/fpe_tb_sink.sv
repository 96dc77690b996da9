// Coefficient port sink
`timescale 1ns/1ps

module fpe_tb_sink (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        coef_valid,
  input  logic [31:0] coef_data,
  output logic        coef_ready
);
  import fpe_tb_pkg::*;

  bit          waiting = 0;
  logic [31:0] waiting_data = 0;
  bit          valid_before = 0;
  int          reset_edges = 0;
  int          stretch = 0;
  bit          stretch_low = 0;
  logic [3:0]  tap_before = 0;

  initial coef_ready = 0;

  // Drive ready between rising edges
  always @(negedge clk_core) begin
    case (ready_mode)
      0: coef_ready = 1;
      1: coef_ready = $urandom_range(99) < ready_percent;
      2: coef_ready = 0;
      default: begin
        // Alternate long low stretches with random stretches
        if (stretch == 0) begin
          stretch = $urandom_range(400, 40);
          stretch_low = !stretch_low;
        end
        stretch--;
        coef_ready = stretch_low ? 0 : ($urandom_range(99) < ready_percent);
      end
    endcase
  end

  // Check and collect beats on the rising edge
  always @(posedge clk_core) begin
    reset_edges = rst_core_n ? 0 : reset_edges + 1;

    if (checks_enabled && reset_edges > 5 && coef_valid)
      fail("coef_valid is high while rst_core_n is asserted");

    if (checks_enabled && waiting && rst_core_n && reset_edges == 0) begin
      if (!coef_valid)
        fail($sformatf("coef_valid fell before the beat %08h was accepted", waiting_data));
      else if (coef_data !== waiting_data)
        fail($sformatf("coef_data changed from %08h to %08h while valid and not ready", waiting_data, coef_data));
    end

    if (checks_enabled && coef_valid && coef_data[31:28] == 0 && !(valid_before && tap_before == 0)) begin
      first_valid_time = $realtime;
      first_valid_count++;
    end

    if (checks_enabled && coef_valid && coef_ready) begin
      if (expected_beats.size() == 0) begin
        fail($sformatf("unexpected coefficient beat %08h", coef_data));
      end else begin
        logic [63:0] expected;
        expected = expected_beats.pop_front();
        if ((coef_data & expected[63:32]) !== (expected[31:0] & expected[63:32]))
          fail($sformatf("coefficient beat tap %0d: got %08h, expected %08h (mask %08h)",
                         expected[31:28], coef_data, expected[31:0], expected[63:32]));
      end
      beats_received++;
      last_beat_time = $realtime;
    end

    waiting = coef_valid && !coef_ready;
    waiting_data = coef_data;
    valid_before = coef_valid;
    tap_before = coef_data[31:28];
  end

endmodule
