// Reset entry of gather_way: the R and AR channels in the first cycle of the way's own reset.
`timescale 1ns / 1ps

module way_reset_tb;

  localparam int OWN = 0;

  `include "gather_way_dut.svh"

  initial m_axi_arready = 1'b0;

  // TRACE AND CHECK
  int failures = 0;

  task automatic show(input int reset_cycle);
    $display("- cycle %0d of reset: reset_n %b arvalid %b arready %b rvalid %b rready %b", reset_cycle, dut.reset_n,
             m_axi_arvalid, m_axi_arready, m_axi_rvalid, m_axi_rready);
  endtask

  // A fragment reaches the pins two cycles before frst_n is sampled low, so its request moves to
  // the AR register in cycle 0 of the reset. The memory holds arready low and keeps an R beat on
  // the port throughout.
  initial begin
    repeat (10) @(negedge fclk);
    frst_n = 1'b1;
    while (frag_credit !== 1'b1) @(negedge fclk);

    frag_valid = 1'b1;
    frag_addr = 34'h40;
    frag_token = 1'b1;
    frag_next_park = 1'b1;
    @(negedge fclk);
    frag_valid = 1'b0;
    m_axi_rvalid = 1'b1;
    @(negedge fclk);
    frst_n = 1'b0;
    show(0);

    for (int reset_cycle = 1; reset_cycle <= 9; reset_cycle++) begin
      @(negedge fclk);
      show(reset_cycle);
      if (m_axi_rready) begin
        $display("WAY RESET FAIL: rready high in cycle %0d of reset, the interface gives low from cycle 1", reset_cycle);
        failures++;
      end
      if (m_axi_arvalid) begin
        $display("WAY RESET FAIL: arvalid high in cycle %0d of reset, while the way's logic and a fabric port reset with it are in reset", reset_cycle);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("WAY RESET PASS");
    end
    $finish;
  end

endmodule
