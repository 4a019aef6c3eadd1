// Fragment table: one 28-bit entry per slot in two banks split by the slot's low bit.
module frag_table
  import gather_pkg::*;
(
  input  logic clock,

  input  logic write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [SOURCE_BITS-1:0] write_source,
  input  logic [SEQ_BITS-2:0] write_seq,
  input  logic [WAY_BITS-1:0] write_next_way,
  input  logic write_next_park,
  input  logic write_last,

  input  logic read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [SEQ_BITS-2:0] read_seq,             // the cycle after the read
  output logic [WAY_BITS-1:0] read_next_way,
  output logic read_next_park,
  output logic read_last
);

  localparam int ENTRY_BITS = 28;

  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] read_entry [2];
  // The source (bits 5:0) and link (bits 27:21) fields are not read back. Delivery
  // reads a slot from its own list of that source, and keeps the links in registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_bank_q;

  // ENTRY
  // Bits 27:21 are the link field. The link to the next slot of a source is
  // only known when that slot arrives, after this entry has been written,
  // and the macro writes whole words, so the list links are kept in
  // delivery's registers and the field is written 0.
  assign write_entry = {7'd0, write_last, write_next_park, write_next_way, write_seq, write_source};

  // PORTS
  // The intake never writes the bank that is read in the same cycle, so a
  // read and a write always go ahead together.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_slot[0] == bank[0]);
    assign read_here = read_valid && (read_slot[0] == bank[0]);

    frag_table_ram u_ram (
      .clock(clock),
      .chip_enable(write_here || read_here),
      .write_enable(write_here),
      .address(write_here ? write_slot[SLOT_BITS-1:1] : read_slot[SLOT_BITS-1:1]),
      .write_data(write_entry),
      .read_data(read_entry[bank])
    );
  end

  always_ff @(posedge clock) begin
    read_bank_q <= read_slot[0];
  end

  assign read_word = read_bank_q ? read_entry[1] : read_entry[0];
  assign read_seq = read_word[16:6];
  assign read_next_way = read_word[18:17];
  assign read_next_park = read_word[19];
  assign read_last = read_word[20];

endmodule
