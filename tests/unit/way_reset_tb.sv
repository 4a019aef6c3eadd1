// Reset entry of gather_way: the R and AR channels in the first cycle of the way's own reset.
`timescale 1ns / 1ps

module way_reset_tb;

  localparam int OWN = 0;

  // DUT PORTS
  logic fclk = 1'b0;
  logic frst_n = 1'b0;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [6:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [6:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic frag_valid = 1'b0;
  logic [39:6] frag_addr = '0;
  logic [5:0] frag_source = '0;
  logic [11:0] frag_seq = '0;
  logic [1:0] frag_next_way = '0;
  logic frag_next_park = 1'b0;
  logic frag_last = 1'b0;
  logic frag_token = 1'b0;
  logic frag_credit;
  logic [3:0] tok_in_valid = '0;
  logic [23:0] tok_in_source = '0;
  logic tok_out_valid;
  logic [5:0] tok_out_source;
  logic [1:0] tok_out_way;
  logic tok_out_park;
  logic beat_valid;
  logic [5:0] beat_source;
  logic [11:0] beat_seq;
  logic beat_last;
  logic beat_error;
  logic [255:0] beat_data;
  logic beat_credit = 1'b0;
  logic [7:0] stat_outstanding;
  logic stat_error;
  logic stat_idle;
  logic [7:0] scan_out;

  always #0.5556 fclk = ~fclk;

  gather_way dut (
    .fclk(fclk),
    .frst_n(frst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .frag_valid(frag_valid),
    .frag_addr(frag_addr),
    .frag_source(frag_source),
    .frag_seq(frag_seq),
    .frag_next_way(frag_next_way),
    .frag_next_park(frag_next_park),
    .frag_last(frag_last),
    .frag_token(frag_token),
    .frag_credit(frag_credit),
    .tok_in_valid(tok_in_valid),
    .tok_in_source(tok_in_source),
    .tok_out_valid(tok_out_valid),
    .tok_out_source(tok_out_source),
    .tok_out_way(tok_out_way),
    .tok_out_park(tok_out_park),
    .beat_valid(beat_valid),
    .beat_source(beat_source),
    .beat_seq(beat_seq),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .beat_data(beat_data),
    .beat_credit(beat_credit),
    .cfg_way(2'(OWN)),
    .cfg_arcache(4'd3),
    .cfg_arprot(3'd0),
    .stat_outstanding(stat_outstanding),
    .stat_error(stat_error),
    .stat_idle(stat_idle)
  );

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
