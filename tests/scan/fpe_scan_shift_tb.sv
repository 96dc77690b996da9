// Scan shift testbench

`timescale 1ns/1ps

module fpe_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 40.0;
  localparam int PREAMBLE = 4;
  localparam int REPEATS = 16;
  localparam int PAYLOAD = PREAMBLE + 1 + 4 + 4 * REPEATS;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] coef_data;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_bresp;
  logic [1:0]  s_axi_rresp;
  logic        cap_credit;
  logic        coef_valid;
  logic        irq;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic        s_axi_rvalid;

  int length [CHAINS];
  int longest;
  int errors;
  int compared [CHAINS];
  int marker_seen [CHAINS];

  // Drive the three clocks together at the shift rate, as the tester does
  fpe dut (
    .clk_core      (clk),
    .clk_axi       (clk),
    .clk_cap       (clk),
    .rst_core_n    (1'b1),
    .rst_axi_n     (1'b1),
    .rst_cap_n     (1'b1),
    .cap_valid     (1'b0),
    .cap_data      (32'd0),
    .cap_credit    (cap_credit),
    .coef_valid    (coef_valid),
    .coef_ready    (1'b0),
    .coef_data     (coef_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Return bit t of a chain's stream: a quiet preamble, a marker, the chain number, then 0011 repeated
  function automatic logic stream_bit(int chain, int t);
    int offset;
    if (t < PREAMBLE || t >= PAYLOAD) begin
      return 1'b0;
    end
    offset = t - PREAMBLE;
    if (offset == 0) begin
      return 1'b1;
    end
    if (offset <= 4) begin
      return chain[4 - offset];
    end
    offset = offset - 5;
    return offset % 4 >= 2;
  endfunction

  initial begin
    string key;
    int value;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("scan_shift: FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      marker_seen[chain] = -1;
    end
    $display("scan_shift: longest chain %0d flops, %0d shift cycles", longest, longest + PAYLOAD);

    // Shift the streams in and compare every output from the chain's length on
    errors = 0;
    for (int cycle = 0; cycle < longest + PAYLOAD; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== stream_bit(chain, cycle - length[chain])) begin
            errors++;
            if (errors <= 20) begin
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       stream_bit(chain, cycle - length[chain]));
            end
          end
          compared[chain]++;
          if (marker_seen[chain] < 0 && scan_out[chain] === 1'b1) begin
            marker_seen[chain] = cycle - PREAMBLE;
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
      if (cycle % 100 == 0) begin
        $display("scan_shift: cycle %0d, %0d mismatches so far", cycle, errors);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d, marker after %0d shifts, %0d bits compared", chain, length[chain],
               marker_seen[chain], compared[chain]);
      if (marker_seen[chain] != length[chain]) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
