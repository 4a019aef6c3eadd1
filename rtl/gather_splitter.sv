// Top level of the gather splitter: the spine units and the four way partitions.
module gather_splitter
  import gather_pkg::*;
(
  // CLOCK AND RESET
  input  logic fclk,
  input  logic frst_n,

  // COMMAND PORT
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [39:0] cmd_addr,
  input  logic [9:0] cmd_line_len,
  input  logic [11:0] cmd_line_count,
  input  logic [23:0] cmd_pitch,
  input  logic [5:0] cmd_source,

  // RETURN PORT
  output logic ret_valid,
  input  logic ret_ready,
  output logic [255:0] ret_data,
  output logic [5:0] ret_source,
  output logic ret_last,
  output logic ret_error,

  // MEMORY PORT, WAY 0
  output logic m0_axi_arvalid,
  input  logic m0_axi_arready,
  output logic [6:0] m0_axi_arid,
  output logic [39:0] m0_axi_araddr,
  output logic [7:0] m0_axi_arlen,
  output logic [2:0] m0_axi_arsize,
  output logic [1:0] m0_axi_arburst,
  output logic [3:0] m0_axi_arcache,
  output logic [2:0] m0_axi_arprot,
  input  logic m0_axi_rvalid,
  output logic m0_axi_rready,
  input  logic [6:0] m0_axi_rid,
  input  logic [255:0] m0_axi_rdata,
  input  logic [1:0] m0_axi_rresp,
  input  logic m0_axi_rlast,
  // MEMORY PORT, WAY 1
  output logic m1_axi_arvalid,
  input  logic m1_axi_arready,
  output logic [6:0] m1_axi_arid,
  output logic [39:0] m1_axi_araddr,
  output logic [7:0] m1_axi_arlen,
  output logic [2:0] m1_axi_arsize,
  output logic [1:0] m1_axi_arburst,
  output logic [3:0] m1_axi_arcache,
  output logic [2:0] m1_axi_arprot,
  input  logic m1_axi_rvalid,
  output logic m1_axi_rready,
  input  logic [6:0] m1_axi_rid,
  input  logic [255:0] m1_axi_rdata,
  input  logic [1:0] m1_axi_rresp,
  input  logic m1_axi_rlast,
  // MEMORY PORT, WAY 2
  output logic m2_axi_arvalid,
  input  logic m2_axi_arready,
  output logic [6:0] m2_axi_arid,
  output logic [39:0] m2_axi_araddr,
  output logic [7:0] m2_axi_arlen,
  output logic [2:0] m2_axi_arsize,
  output logic [1:0] m2_axi_arburst,
  output logic [3:0] m2_axi_arcache,
  output logic [2:0] m2_axi_arprot,
  input  logic m2_axi_rvalid,
  output logic m2_axi_rready,
  input  logic [6:0] m2_axi_rid,
  input  logic [255:0] m2_axi_rdata,
  input  logic [1:0] m2_axi_rresp,
  input  logic m2_axi_rlast,
  // MEMORY PORT, WAY 3
  output logic m3_axi_arvalid,
  input  logic m3_axi_arready,
  output logic [6:0] m3_axi_arid,
  output logic [39:0] m3_axi_araddr,
  output logic [7:0] m3_axi_arlen,
  output logic [2:0] m3_axi_arsize,
  output logic [1:0] m3_axi_arburst,
  output logic [3:0] m3_axi_arcache,
  output logic [2:0] m3_axi_arprot,
  input  logic m3_axi_rvalid,
  output logic m3_axi_rready,
  input  logic [6:0] m3_axi_rid,
  input  logic [255:0] m3_axi_rdata,
  input  logic [1:0] m3_axi_rresp,
  input  logic m3_axi_rlast,

  // REGISTER PORT
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  // SCAN
  input  logic scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  localparam int CONTEXTS = 16;      // burst contexts in the walker, 16 to 48
  localparam int RETURN_SLOTS = 4;   // skid buffer entries, one per credit of the merge

  // RESET
  logic north_rst_n;
  logic middle_rst_n;
  logic centre_rst_n;
  logic way_rst_n;

  reset_pipe u_reset_pipe (
    .clk(fclk),
    .frst_n(frst_n),
    .north_rst_n(north_rst_n),
    .middle_rst_n(middle_rst_n),
    .centre_rst_n(centre_rst_n),
    .way_rst_n(way_rst_n)
  );

  // SCAN
  // The spine's own chains are stitched at scan insertion and read zero here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] spine_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign spine_scan_in = scan_in[7:0];
  assign scan_out[7:0] = '0;

  // REGISTERS
  logic enable;
  logic [3:0] arcache;
  logic [2:0] arprot;
  logic idle;
  logic beat_returned;
  logic beat_returned_error;
  logic [WAYS-1:0][7:0] stat_outstanding;
  logic [WAYS-1:0] stat_idle;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0] stat_error;
  /* verilator lint_on UNUSEDSIGNAL */

  ahb_registers u_ahb_registers (
    .clk(fclk),
    .frst_n(frst_n),
    .rst_n(north_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp),
    .enable(enable),
    .arcache(arcache),
    .arprot(arprot),
    .idle(idle),
    .beat_returned(beat_returned),
    .beat_returned_error(beat_returned_error),
    .outstanding(stat_outstanding)
  );

  // COMMAND INTAKE
  logic head_valid;
  logic [GRANULE_BITS-1:0] head_addr;
  logic [9:0] head_line_len;
  logic [11:0] head_line_count;
  logic [17:0] head_pitch;
  logic [SOURCE_BITS-1:0] head_source;
  logic head_pop;
  logic intake_idle;

  cmd_intake u_cmd_intake (
    .clk(fclk),
    .frst_n(frst_n),
    .rst_n(north_rst_n),
    .way_rst_n(way_rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_addr(cmd_addr),
    .cmd_line_len(cmd_line_len),
    .cmd_line_count(cmd_line_count),
    .cmd_pitch(cmd_pitch),
    .cmd_source(cmd_source),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_line_len(head_line_len),
    .head_line_count(head_line_count),
    .head_pitch(head_pitch),
    .head_source(head_source),
    .head_pop(head_pop),
    .idle(intake_idle)
  );

  // WALKER
  logic [SOURCES-1:0] record_valid;
  logic [WAYS-1:0] release_valid;
  logic [WAYS-1:0][SOURCE_BITS-1:0] release_source;
  logic [WAYS-1:0] frag_credit;
  logic [WAYS-1:0] frag_valid;
  logic [WAY_BITS-1:0] frag_way;
  logic [GRANULE_BITS-1:0] frag_addr;
  logic [SOURCE_BITS-1:0] frag_source;
  logic [SEQ_BITS-1:0] frag_seq;
  logic [WAY_BITS-1:0] frag_next_way;
  logic frag_next_park;
  logic frag_last;
  logic frag_token;
  logic walker_idle;

  stride_walker #(
    .CONTEXTS(CONTEXTS)
  ) u_stride_walker (
    .clk(fclk),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .command_valid(head_valid),
    .command_addr(head_addr),
    .command_line_len(head_line_len),
    .command_line_count(head_line_count),
    .command_pitch(head_pitch),
    .command_source(head_source),
    .command_pop(head_pop),
    .record_valid(record_valid),
    .release_valid(release_valid),
    .release_source(release_source),
    .frag_credit(frag_credit),
    .frag_valid(frag_valid),
    .frag_way(frag_way),
    .frag_addr(frag_addr),
    .frag_source(frag_source),
    .frag_seq(frag_seq),
    .frag_next_way(frag_next_way),
    .frag_next_park(frag_next_park),
    .frag_last(frag_last),
    .idle(walker_idle)
  );

  // TOKEN ROUTER
  logic [WAYS-1:0] tok_out_valid;
  logic [WAYS-1:0][SOURCE_BITS-1:0] tok_out_source;
  logic [WAYS-1:0][WAY_BITS-1:0] tok_out_way;
  logic [WAYS-1:0] tok_out_park;
  logic [WAYS-1:0][WAYS-1:0] tok_in_valid;
  logic [WAYS-1:0][WAYS*SOURCE_BITS-1:0] tok_in_source;

  token_router u_token_router (
    .clk(fclk),
    .rst_n(centre_rst_n),
    .frag_valid(|frag_valid),
    .frag_source(frag_source),
    .frag_way(frag_way),
    .frag_next_park(frag_next_park),
    .frag_token(frag_token),
    .tok_out_valid(tok_out_valid),
    .tok_out_source(tok_out_source),
    .tok_out_way(tok_out_way),
    .tok_out_park(tok_out_park),
    .tok_in_valid(tok_in_valid),
    .tok_in_source(tok_in_source),
    .record_valid(record_valid),
    .release_valid(release_valid),
    .release_source(release_source)
  );

  // MERGE
  logic [WAYS-1:0] beat_valid;
  logic [WAYS-1:0][SOURCE_BITS-1:0] beat_source;
  logic [WAYS-1:0][SEQ_BITS-1:0] beat_seq;
  logic [WAYS-1:0] beat_last;
  logic [WAYS-1:0] beat_error;
  logic [WAYS-1:0][DATA_BITS-1:0] beat_data;
  logic [WAYS-1:0] beat_credit;
  logic pick_valid;
  logic [DATA_BITS-1:0] pick_data;
  logic [SOURCE_BITS-1:0] pick_source;
  logic pick_last;
  logic pick_error;
  logic return_credit;
  logic merge_idle;

  beat_merge #(
    .RETURN_SLOTS(RETURN_SLOTS)
  ) u_beat_merge (
    .clk(fclk),
    .rst_n(centre_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_source(beat_source),
    .beat_seq(beat_seq),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .beat_data(beat_data),
    .beat_credit(beat_credit),
    .pick_valid(pick_valid),
    .pick_data(pick_data),
    .pick_source(pick_source),
    .pick_last(pick_last),
    .pick_error(pick_error),
    .return_credit(return_credit),
    .idle(merge_idle)
  );

  // RETURN PATH
  logic return_idle;

  return_pipe #(
    .RETURN_SLOTS(RETURN_SLOTS)
  ) u_return_pipe (
    .clk(fclk),
    .middle_rst_n(middle_rst_n),
    .north_rst_n(north_rst_n),
    .scan_en(scan_en),
    .pick_valid(pick_valid),
    .pick_data(pick_data),
    .pick_source(pick_source),
    .pick_last(pick_last),
    .pick_error(pick_error),
    .return_credit(return_credit),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_data(ret_data),
    .ret_source(ret_source),
    .ret_last(ret_last),
    .ret_error(ret_error),
    .beat_returned(beat_returned),
    .beat_returned_error(beat_returned_error),
    .idle(return_idle)
  );

  assign idle = intake_idle & walker_idle & merge_idle & return_idle & &stat_idle;

  // BURST SHAPE
  // Every AR is one aligned 64-byte INCR burst of two beats. The partitions
  // tie these fields too, but their views carry no arc for a constant pin, so
  // the top drives its ports from its own ties and leaves those pins open.
  logic [3:0][5:0] unused_offset;
  logic [3:0][7:0] unused_length;
  logic [3:0][2:0] unused_size;
  logic [3:0][1:0] unused_burst;

  assign m0_axi_araddr[5:0] = '0;
  assign m1_axi_araddr[5:0] = '0;
  assign m2_axi_araddr[5:0] = '0;
  assign m3_axi_araddr[5:0] = '0;
  assign m0_axi_arlen = 8'd1;
  assign m1_axi_arlen = 8'd1;
  assign m2_axi_arlen = 8'd1;
  assign m3_axi_arlen = 8'd1;
  assign m0_axi_arsize = 3'd5;
  assign m1_axi_arsize = 3'd5;
  assign m2_axi_arsize = 3'd5;
  assign m3_axi_arsize = 3'd5;
  assign m0_axi_arburst = 2'b01;
  assign m1_axi_arburst = 2'b01;
  assign m2_axi_arburst = 2'b01;
  assign m3_axi_arburst = 2'b01;

  // PARTITIONS
  // u_way0 north-west, u_way1 north-east, u_way2 south-west, u_way3 south-east.
  gather_way u_way0 (
    .fclk(fclk),
    .frst_n(centre_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .m_axi_arvalid(m0_axi_arvalid),
    .m_axi_arready(m0_axi_arready),
    .m_axi_arid(m0_axi_arid),
    .m_axi_araddr({m0_axi_araddr[39:6], unused_offset[0]}),
    .m_axi_arlen(unused_length[0]),
    .m_axi_arsize(unused_size[0]),
    .m_axi_arburst(unused_burst[0]),
    .m_axi_arcache(m0_axi_arcache),
    .m_axi_arprot(m0_axi_arprot),
    .m_axi_rvalid(m0_axi_rvalid),
    .m_axi_rready(m0_axi_rready),
    .m_axi_rid(m0_axi_rid),
    .m_axi_rdata(m0_axi_rdata),
    .m_axi_rresp(m0_axi_rresp),
    .m_axi_rlast(m0_axi_rlast),
    .frag_valid(frag_valid[0]),
    .frag_addr(frag_addr),
    .frag_source(frag_source),
    .frag_seq(frag_seq),
    .frag_next_way(frag_next_way),
    .frag_next_park(frag_next_park),
    .frag_last(frag_last),
    .frag_token(frag_token),
    .frag_credit(frag_credit[0]),
    .tok_in_valid(tok_in_valid[0]),
    .tok_in_source(tok_in_source[0]),
    .tok_out_valid(tok_out_valid[0]),
    .tok_out_source(tok_out_source[0]),
    .tok_out_way(tok_out_way[0]),
    .tok_out_park(tok_out_park[0]),
    .beat_valid(beat_valid[0]),
    .beat_source(beat_source[0]),
    .beat_seq(beat_seq[0]),
    .beat_last(beat_last[0]),
    .beat_error(beat_error[0]),
    .beat_data(beat_data[0]),
    .beat_credit(beat_credit[0]),
    .cfg_way(2'd0),
    .cfg_arcache(arcache),
    .cfg_arprot(arprot),
    .stat_outstanding(stat_outstanding[0]),
    .stat_error(stat_error[0]),
    .stat_idle(stat_idle[0])
  );

  gather_way u_way1 (
    .fclk(fclk),
    .frst_n(centre_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .m_axi_arvalid(m1_axi_arvalid),
    .m_axi_arready(m1_axi_arready),
    .m_axi_arid(m1_axi_arid),
    .m_axi_araddr({m1_axi_araddr[39:6], unused_offset[1]}),
    .m_axi_arlen(unused_length[1]),
    .m_axi_arsize(unused_size[1]),
    .m_axi_arburst(unused_burst[1]),
    .m_axi_arcache(m1_axi_arcache),
    .m_axi_arprot(m1_axi_arprot),
    .m_axi_rvalid(m1_axi_rvalid),
    .m_axi_rready(m1_axi_rready),
    .m_axi_rid(m1_axi_rid),
    .m_axi_rdata(m1_axi_rdata),
    .m_axi_rresp(m1_axi_rresp),
    .m_axi_rlast(m1_axi_rlast),
    .frag_valid(frag_valid[1]),
    .frag_addr(frag_addr),
    .frag_source(frag_source),
    .frag_seq(frag_seq),
    .frag_next_way(frag_next_way),
    .frag_next_park(frag_next_park),
    .frag_last(frag_last),
    .frag_token(frag_token),
    .frag_credit(frag_credit[1]),
    .tok_in_valid(tok_in_valid[1]),
    .tok_in_source(tok_in_source[1]),
    .tok_out_valid(tok_out_valid[1]),
    .tok_out_source(tok_out_source[1]),
    .tok_out_way(tok_out_way[1]),
    .tok_out_park(tok_out_park[1]),
    .beat_valid(beat_valid[1]),
    .beat_source(beat_source[1]),
    .beat_seq(beat_seq[1]),
    .beat_last(beat_last[1]),
    .beat_error(beat_error[1]),
    .beat_data(beat_data[1]),
    .beat_credit(beat_credit[1]),
    .cfg_way(2'd1),
    .cfg_arcache(arcache),
    .cfg_arprot(arprot),
    .stat_outstanding(stat_outstanding[1]),
    .stat_error(stat_error[1]),
    .stat_idle(stat_idle[1])
  );

  gather_way u_way2 (
    .fclk(fclk),
    .frst_n(centre_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .m_axi_arvalid(m2_axi_arvalid),
    .m_axi_arready(m2_axi_arready),
    .m_axi_arid(m2_axi_arid),
    .m_axi_araddr({m2_axi_araddr[39:6], unused_offset[2]}),
    .m_axi_arlen(unused_length[2]),
    .m_axi_arsize(unused_size[2]),
    .m_axi_arburst(unused_burst[2]),
    .m_axi_arcache(m2_axi_arcache),
    .m_axi_arprot(m2_axi_arprot),
    .m_axi_rvalid(m2_axi_rvalid),
    .m_axi_rready(m2_axi_rready),
    .m_axi_rid(m2_axi_rid),
    .m_axi_rdata(m2_axi_rdata),
    .m_axi_rresp(m2_axi_rresp),
    .m_axi_rlast(m2_axi_rlast),
    .frag_valid(frag_valid[2]),
    .frag_addr(frag_addr),
    .frag_source(frag_source),
    .frag_seq(frag_seq),
    .frag_next_way(frag_next_way),
    .frag_next_park(frag_next_park),
    .frag_last(frag_last),
    .frag_token(frag_token),
    .frag_credit(frag_credit[2]),
    .tok_in_valid(tok_in_valid[2]),
    .tok_in_source(tok_in_source[2]),
    .tok_out_valid(tok_out_valid[2]),
    .tok_out_source(tok_out_source[2]),
    .tok_out_way(tok_out_way[2]),
    .tok_out_park(tok_out_park[2]),
    .beat_valid(beat_valid[2]),
    .beat_source(beat_source[2]),
    .beat_seq(beat_seq[2]),
    .beat_last(beat_last[2]),
    .beat_error(beat_error[2]),
    .beat_data(beat_data[2]),
    .beat_credit(beat_credit[2]),
    .cfg_way(2'd2),
    .cfg_arcache(arcache),
    .cfg_arprot(arprot),
    .stat_outstanding(stat_outstanding[2]),
    .stat_error(stat_error[2]),
    .stat_idle(stat_idle[2])
  );

  gather_way u_way3 (
    .fclk(fclk),
    .frst_n(centre_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .m_axi_arvalid(m3_axi_arvalid),
    .m_axi_arready(m3_axi_arready),
    .m_axi_arid(m3_axi_arid),
    .m_axi_araddr({m3_axi_araddr[39:6], unused_offset[3]}),
    .m_axi_arlen(unused_length[3]),
    .m_axi_arsize(unused_size[3]),
    .m_axi_arburst(unused_burst[3]),
    .m_axi_arcache(m3_axi_arcache),
    .m_axi_arprot(m3_axi_arprot),
    .m_axi_rvalid(m3_axi_rvalid),
    .m_axi_rready(m3_axi_rready),
    .m_axi_rid(m3_axi_rid),
    .m_axi_rdata(m3_axi_rdata),
    .m_axi_rresp(m3_axi_rresp),
    .m_axi_rlast(m3_axi_rlast),
    .frag_valid(frag_valid[3]),
    .frag_addr(frag_addr),
    .frag_source(frag_source),
    .frag_seq(frag_seq),
    .frag_next_way(frag_next_way),
    .frag_next_park(frag_next_park),
    .frag_last(frag_last),
    .frag_token(frag_token),
    .frag_credit(frag_credit[3]),
    .tok_in_valid(tok_in_valid[3]),
    .tok_in_source(tok_in_source[3]),
    .tok_out_valid(tok_out_valid[3]),
    .tok_out_source(tok_out_source[3]),
    .tok_out_way(tok_out_way[3]),
    .tok_out_park(tok_out_park[3]),
    .beat_valid(beat_valid[3]),
    .beat_source(beat_source[3]),
    .beat_seq(beat_seq[3]),
    .beat_last(beat_last[3]),
    .beat_error(beat_error[3]),
    .beat_data(beat_data[3]),
    .beat_credit(beat_credit[3]),
    .cfg_way(2'd3),
    .cfg_arcache(arcache),
    .cfg_arprot(arprot),
    .stat_outstanding(stat_outstanding[3]),
    .stat_error(stat_error[3]),
    .stat_idle(stat_idle[3])
  );

endmodule
