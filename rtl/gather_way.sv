// Way partition of the gather splitter: AXI read master, fragment table, reorder buffer and delivery.
module gather_way
  import gather_pkg::*;
(
  input  logic fclk,
  input  logic frst_n,
  input  logic scan_en,
  // The chains are stitched from scan_in at scan insertion, so the RTL reads none of it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [6:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [6:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  // Bit 1 alone marks SLVERR and DECERR. Bit 0 only tells EXOKAY from OKAY, and no exclusive read is issued.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] m_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic m_axi_rlast,

  input  logic frag_valid,
  input  logic [39:6] frag_addr,
  input  logic [5:0] frag_source,
  // A fragment's first sequence number is even, so bit 0 is always 0 and is not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] frag_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] frag_next_way,
  input  logic frag_next_park,
  input  logic frag_last,
  input  logic frag_token,
  output logic frag_credit,

  input  logic [3:0] tok_in_valid,
  input  logic [23:0] tok_in_source,
  output logic tok_out_valid,
  output logic [5:0] tok_out_source,
  output logic [1:0] tok_out_way,
  output logic tok_out_park,

  output logic beat_valid,
  output logic [5:0] beat_source,
  output logic [11:0] beat_seq,
  output logic beat_last,
  output logic beat_error,
  output logic [255:0] beat_data,
  input  logic beat_credit,

  input  logic [1:0] cfg_way,
  input  logic [3:0] cfg_arcache,
  input  logic [2:0] cfg_arprot,

  output logic [7:0] stat_outstanding,
  output logic stat_error,
  output logic stat_idle
);

  // RESET
  // Fourth stage of the block's reset pipe. ASAP7's scan flop has no reset
  // pin, so every reset below is synchronous to this register.
  logic reset_n;

  always_ff @(posedge fclk) begin
    reset_n <= frst_n;
  end

  // SPINE PIN REGISTERS
  logic frag_valid_q;
  logic [GRANULE_BITS-1:0] frag_granule_q;
  logic [SOURCE_BITS-1:0] frag_source_q;
  logic [SEQ_BITS-2:0] frag_seq_q;
  logic [WAY_BITS-1:0] frag_next_way_q;
  logic frag_next_park_q;
  logic frag_last_q;
  logic frag_token_q;
  logic frag_clock;
  logic [WAYS-1:0] tok_in_valid_q;
  logic [WAYS*SOURCE_BITS-1:0] tok_in_source_q;
  logic beat_credit_q;
  logic [WAY_BITS-1:0] cfg_way_q;
  logic [3:0] cfg_arcache_q;
  logic [2:0] cfg_arprot_q;

  clock_gate u_frag_gate (
    .clock(fclk),
    .enable(frag_valid),
    .scan_enable(scan_en),
    .gated_clock(frag_clock)
  );

  // frag_seq[0] is always 0 and is not registered.
  always_ff @(posedge frag_clock) begin
    frag_granule_q <= frag_addr;
    frag_source_q <= frag_source;
    frag_seq_q <= frag_seq[11:1];
    frag_next_way_q <= frag_next_way;
    frag_next_park_q <= frag_next_park;
    frag_last_q <= frag_last;
    frag_token_q <= frag_token;
  end

  always_ff @(posedge fclk) begin
    if (!reset_n) begin
      frag_valid_q <= 1'b0;
      tok_in_valid_q <= '0;
      beat_credit_q <= 1'b0;
    end else begin
      frag_valid_q <= frag_valid;
      tok_in_valid_q <= tok_in_valid;
      beat_credit_q <= beat_credit;
    end
  end

  always_ff @(posedge fclk) begin
    tok_in_source_q <= tok_in_source;
    cfg_way_q <= cfg_way;
    cfg_arcache_q <= cfg_arcache;
    cfg_arprot_q <= cfg_arprot;
  end

  // UNITS
  logic alloc_valid;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic free_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic none_held;
  logic capture_valid;
  logic buffer_room;
  logic buffer_empty;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic lookup_present0;
  logic lookup_present1;
  logic table_read_valid;
  logic [SLOT_BITS-1:0] table_read_slot;
  logic [SEQ_BITS-2:0] table_seq;
  logic [WAY_BITS-1:0] table_next_way;
  logic table_next_park;
  logic table_last;
  logic read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic read_beat;
  logic read_error;
  logic request_issued;

  // R CAPTURE
  // The AXI pins leave little of the cycle inside the partition, so the R
  // beat's control fields go straight into flops here. The beat marks, the
  // list head compare and the read window all work from this copy.
  logic capture_valid_q;
  logic [SLOT_BITS-1:0] capture_slot_q;
  logic capture_beat_q;
  logic capture_error_q;

  always_ff @(posedge fclk) begin
    capture_valid_q <= reset_n & capture_valid;
    capture_slot_q <= m_axi_rid;
    capture_beat_q <= m_axi_rlast;
    capture_error_q <= m_axi_rresp[1];
  end

  frag_intake u_frag_intake (
    .clock(fclk),
    .reset_n(reset_n),
    .frag_valid(frag_valid_q),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .request_issued(request_issued),
    .table_read_valid(table_read_valid),
    .table_read_bank(table_read_slot[0]),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .frag_credit(frag_credit),
    .outstanding(stat_outstanding),
    .none_held(none_held)
  );

  axi_read_master u_axi_read_master (
    .clock(fclk),
    .reset_pin_n(frst_n),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .request_valid(alloc_valid),
    .request_granule(frag_granule_q),
    .request_cache(cfg_arcache_q),
    .request_prot(cfg_arprot_q),
    .request_slot(alloc_slot),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .request_issued(request_issued),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .buffer_room(buffer_room),
    .capture_valid(capture_valid),
    .read_done(capture_valid_q && capture_beat_q),
    .read_done_slot(capture_slot_q)
  );

  frag_table u_frag_table (
    .clock(fclk),
    .write_valid(alloc_valid),
    .write_slot(alloc_slot),
    .write_source(frag_source_q),
    .write_seq(frag_seq_q),
    .write_next_way(frag_next_way_q),
    .write_next_park(frag_next_park_q),
    .write_last(frag_last_q),
    .read_valid(table_read_valid),
    .read_slot(table_read_slot),
    .read_seq(table_seq),
    .read_next_way(table_next_way),
    .read_next_park(table_next_park),
    .read_last(table_last)
  );

  reorder_buffer u_reorder_buffer (
    .clock(fclk),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .capture_valid(capture_valid),
    .capture_slot(m_axi_rid),
    .capture_beat(m_axi_rlast),
    .capture_data(m_axi_rdata),
    .mark_valid(capture_valid_q),
    .mark_slot(capture_slot_q),
    .mark_beat(capture_beat_q),
    .mark_error(capture_error_q),
    .buffer_room(buffer_room),
    .buffer_empty(buffer_empty),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .lookup_slot(lookup_slot),
    .lookup_present0(lookup_present0),
    .lookup_present1(lookup_present1),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_error(read_error),
    .beat_data(beat_data)
  );

  delivery u_delivery (
    .clock(fclk),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .own_way(cfg_way_q),
    .intake_valid(alloc_valid),
    .intake_slot(alloc_slot),
    .intake_source(frag_source_q),
    .intake_seq(frag_seq_q),
    .intake_next_way(frag_next_way_q),
    .intake_next_park(frag_next_park_q),
    .intake_last(frag_last_q),
    .intake_token(frag_token_q),
    .token_in_valid(tok_in_valid_q),
    .token_in_source(tok_in_source_q),
    .token_out_valid(tok_out_valid),
    .token_out_source(tok_out_source),
    .token_out_way(tok_out_way),
    .token_out_park(tok_out_park),
    .beat_credit(beat_credit_q),
    .capture_valid(capture_valid_q),
    .capture_slot(capture_slot_q),
    .capture_beat(capture_beat_q),
    .lookup_slot(lookup_slot),
    .lookup_present0(lookup_present0),
    .lookup_present1(lookup_present1),
    .table_read_valid(table_read_valid),
    .table_read_slot(table_read_slot),
    .table_seq(table_seq),
    .table_next_way(table_next_way),
    .table_next_park(table_next_park),
    .table_last(table_last),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_error(read_error),
    .beat_valid(beat_valid),
    .beat_source(beat_source),
    .beat_seq(beat_seq),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .stat_error(stat_error),
    .free_valid(free_valid),
    .free_slot(free_slot)
  );

  // STATUS
  always_ff @(posedge fclk) begin
    if (!reset_n) begin
      stat_idle <= 1'b1;
    end else begin
      stat_idle <= none_held && buffer_empty;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
