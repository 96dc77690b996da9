// Register port protocol monitor
`timescale 1ns/1ps

module fpe_tb_monitor (
  input logic        clk_axi,
  input logic        rst_axi_n,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        irq
);
  import fpe_tb_pkg::*;

  int         reset_edges = 0;
  int         addresses = 0;
  int         writes = 0;
  int         responses = 0;
  int         reads = 0;
  int         read_data = 0;
  bit         b_waiting = 0;
  logic [1:0] b_waiting_resp = 0;
  bit         r_waiting = 0;
  logic [33:0] r_waiting_beat = 0;

  always @(posedge clk_axi) begin
    reset_edges = rst_axi_n ? 0 : reset_edges + 1;

    // Nothing moves once the reset has reached the register block
    if (reset_edges > 0) begin
      if (checks_enabled && reset_edges > 4 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("AXI ready or valid output high while rst_axi_n is asserted (awready %0b wready %0b arready %0b bvalid %0b rvalid %0b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (checks_enabled && reset_edges > 4 && irq)
        fail("irq is high while rst_axi_n is asserted");
      if (reset_edges > 4) begin
        addresses = 0;
        writes = 0;
        responses = 0;
        reads = 0;
        read_data = 0;
      end
      b_waiting = 0;
      r_waiting = 0;
    end else if (checks_enabled) begin
      // Hold responses until taken
      if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_waiting_resp))
        fail("write response changed or dropped before bready");
      if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_waiting_beat))
        fail("read response changed or dropped before rready");

      // Count transfers so that no response comes unasked
      if (s_axi_awvalid && s_axi_awready)
        addresses++;
      if (s_axi_wvalid && s_axi_wready)
        writes++;
      if (s_axi_arvalid && s_axi_arready)
        reads++;
      if (s_axi_bvalid && s_axi_bready) begin
        responses++;
        if (responses > addresses || responses > writes)
          fail("write response without an accepted write");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_data++;
        if (read_data > reads)
          fail("read response without an accepted read");
      end
      b_waiting = s_axi_bvalid && !s_axi_bready;
      b_waiting_resp = s_axi_bresp;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_waiting_beat = {s_axi_rresp, s_axi_rdata};
    end
  end

endmodule
