// Ports and instance of gather_way shared by the partition unit testbenches.
// DUT PORTS
logic fclk = 1'b0;
logic frst_n = 1'b0;
logic m_axi_arvalid;
logic m_axi_arready;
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
logic [3:0] cfg_arcache = 4'd3;
logic [2:0] cfg_arprot = 3'd0;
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
  .cfg_arcache(cfg_arcache),
  .cfg_arprot(cfg_arprot),
  .stat_outstanding(stat_outstanding),
  .stat_error(stat_error),
  .stat_idle(stat_idle)
);
