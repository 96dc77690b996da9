// Reset synchronizer
module fpe_reset_sync #(
  parameter bit ASYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic rst_n
);

  logic released;

  if (ASYNC_ASSERT) begin : g_async

    logic [1:0] stage;

    // Clear at once, release after two edges
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage <= '0;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end

    assign released = stage[1];

  end else begin : g_sync

    logic [2:0] stage;

    // Sample the pin, so that reset is asserted and released on an edge
    always_ff @(posedge clk) begin
      stage <= {stage[1:0], rst_n_in};
    end

    assign released = stage[2];

  end

  // Bypass the flops in test
  assign rst_n = test_mode ? rst_n_in : released;
  assign rst   = ~rst_n;

endmodule
