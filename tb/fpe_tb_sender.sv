// Capture link sender
`timescale 1ns/1ps

module fpe_tb_sender (
  input  logic        clk_cap,
  input  logic        rst_cap_n,
  input  logic        cap_credit,
  output logic        cap_valid,
  output logic [31:0] cap_data
);
  import fpe_tb_pkg::*;

  int  credits = 0;
  int  arriving = 0;
  int  hold = 0;
  int  since_release = 0;
  bit  in_reset = 1;

  initial begin
    cap_valid = 0;
    cap_data = 0;
  end

  // Drop valid at once on the asynchronous reset
  always @(negedge rst_cap_n) begin
    cap_valid = 0;
  end

  // Drive the link between rising edges, as a registered sender would
  always @(negedge clk_cap) begin
    if (!rst_cap_n) begin
      if (checks_enabled && cap_credit)
        fail("cap_credit is high while rst_cap_n is asserted");
      credits = 0;
      arriving = 0;
      hold = sender_release_delay;
      since_release = 0;
      in_reset = 1;
      send_active = 0;
      cap_valid = 0;
      cap_data = $urandom;
    end else begin
      since_release++;

      // Hold the sender in its own reset for a few more cycles
      if (in_reset && hold > 0) begin
        hold--;
        if (checks_enabled && cap_credit)
          fail($sformatf("credit lost: cap_credit high %0d clk_cap cycles after rst_cap_n release, before the sender left reset",
                         since_release));
        cap_valid = 0;
        cap_data = $urandom;
      end else begin
        in_reset = 0;

        // Count credits one cycle after they arrive
        credits += arriving;
        arriving = cap_credit ? 1 : 0;
        if (checks_enabled && cap_credit && since_release < WRITER_CREDIT_WAIT)
          fail($sformatf("cap_credit %0d clk_cap cycles after rst_cap_n release, before the writer's wait", since_release));
        if (checks_enabled && credits + arriving > MOST_CREDITS)
          fail($sformatf("sender holds %0d credits, more than %0d", credits + arriving, MOST_CREDITS));

        // Send a sample, a junk beat or nothing
        if (send_active && send_next < send_total && credits > 0 && $urandom_range(99) >= send_gap_percent) begin
          cap_valid = 1;
          cap_data = link_samples[send_next];
          send_next++;
          credits--;
          if (send_next >= send_total)
            send_active = 0;
        end else if (!send_active && send_junk && credits > 0 && $urandom_range(3) == 0) begin
          cap_valid = 1;
          cap_data = $urandom;
          credits--;
        end else begin
          cap_valid = 0;
          cap_data = $urandom;
        end
      end
    end
  end

endmodule
