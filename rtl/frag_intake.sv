// Slot allocation for incoming fragments and the fragment credits of the walker.
module frag_intake
  import gather_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  input  logic frag_valid,                  // from the pin register
  input  logic free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,
  input  logic request_issued,              // request moved to the AR register
  input  logic table_read_valid,            // a list head reads the fragment table now
  input  logic table_read_bank,

  output logic alloc_valid,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic frag_credit,
  output logic [7:0] outstanding,
  output logic none_held
);

  localparam int BANK_SLOTS = SLOTS / 2;
  localparam int BANK_BITS = SLOT_BITS - 1;
  localparam int GROUPS = BANK_SLOTS / 8;
  localparam int STORE_ENTRIES = AR_QUEUE_DEPTH - 1;
  localparam int ROOM_BITS = $clog2(STORE_ENTRIES + 1);

  logic [SLOTS-1:0] free_q;                 // free slots apart from the candidates
  logic [SLOTS-1:0] free_d;
  logic [BANK_BITS-1:0] candidate_q [2];    // next slot of each table bank
  logic [1:0] candidate_valid_q;
  logic [BANK_BITS-1:0] refill [2];
  logic [1:0] refill_valid;
  logic [1:0] take_refill;
  logic write_bank;
  logic [7:0] outstanding_q;
  logic [7:0] outstanding_d;
  logic [BANK_BITS:0] bank_room_q [2];      // free slots of a bank less the credits not yet used
  logic [BANK_BITS:0] bank_room_d [2];
  logic [ROOM_BITS-1:0] queue_room_q;      // free AR store entries less the same credits
  logic [ROOM_BITS-1:0] queue_room_d;
  logic frag_credit_q;

  function automatic logic [7:0] first_of_eight(input logic [7:0] bits);
    logic [7:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return bits & ~below;
  endfunction

  // Lowest free slot of one bank as two levels, from registers only.
  function automatic logic [BANK_BITS-1:0] lowest_index(input logic [BANK_SLOTS-1:0] bits);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [BANK_SLOTS-1:0] one_hot;
    logic [BANK_BITS-1:0] index;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |bits[8*group +: 8];
    end
    group_first = first_of_eight(group_any);
    for (int group = 0; group < GROUPS; group++) begin
      one_hot[8*group +: 8] = first_of_eight(bits[8*group +: 8]) & {8{group_first[group]}};
    end
    index = '0;
    for (int slot = 0; slot < BANK_SLOTS; slot++) begin
      if (one_hot[slot]) begin
        index = index | BANK_BITS'(slot);
      end
    end
    return index;
  endfunction

  // ALLOCATION
  // Each bank keeps a free slot ready as its candidate. A fragment takes the
  // candidate of the bank that a list head's table read does not use in the
  // same cycle, so the read always has its bank. With no read it takes the
  // bank with more room, to keep the banks even.
  assign write_bank = table_read_valid ? !table_read_bank : (bank_room_q[1] > bank_room_q[0]);
  assign alloc_valid = frag_valid;
  assign alloc_slot = {candidate_q[write_bank], write_bank};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [BANK_SLOTS-1:0] bank_free;

    for (genvar index = 0; index < BANK_SLOTS; index++) begin : g_slot
      assign bank_free[index] = free_q[2*index + bank];
    end

    assign refill[bank] = lowest_index(bank_free);
    assign refill_valid[bank] = (bank_free != '0);
    assign take_refill[bank] = refill_valid[bank] && ((frag_valid && (write_bank == bank[0])) || !candidate_valid_q[bank]);
  end

  always_comb begin
    free_d = free_q;
    for (int bank = 0; bank < 2; bank++) begin
      if (take_refill[bank]) begin
        free_d[{refill[bank], bank[0]}] = 1'b0;
      end
    end
    if (free_valid) begin
      free_d[free_slot] = 1'b1;
    end
  end

  always_comb begin
    outstanding_d = outstanding_q;
    if (alloc_valid && !free_valid) begin
      outstanding_d = outstanding_q + 8'd1;
    end
    if (free_valid && !alloc_valid) begin
      outstanding_d = outstanding_q - 8'd1;
    end
  end

  // CREDITS
  // A fragment may be sent to either bank, so a credit stands for a free
  // slot in each bank. An arrival takes a slot of one bank, a queue entry
  // and a credit together: that bank's room and the queue room stay as they
  // are, and the other bank's room gains one. A credit is granted while
  // every room is above zero after this cycle, and the grant takes one from
  // each. The queue room counts the store behind the AR register and is
  // returned when a request moves up, not at its handshake, because the
  // read window can keep the AR register empty while the store is full.
  for (genvar bank = 0; bank < 2; bank++) begin : g_room
    assign bank_room_d[bank] = bank_room_q[bank]
                             + (BANK_BITS+1)'(free_valid && (free_slot[0] == bank[0]))
                             + (BANK_BITS+1)'(alloc_valid && (write_bank != bank[0]))
                             - (BANK_BITS+1)'(frag_credit_q);
  end

  assign queue_room_d = queue_room_q + ROOM_BITS'(request_issued) - ROOM_BITS'(frag_credit_q);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_q <= {{(SLOTS-2){1'b1}}, 2'b00};
      candidate_q[0] <= '0;
      candidate_q[1] <= '0;
      candidate_valid_q <= 2'b11;
      outstanding_q <= '0;
      bank_room_q[0] <= (BANK_BITS+1)'(BANK_SLOTS);
      bank_room_q[1] <= (BANK_BITS+1)'(BANK_SLOTS);
      queue_room_q <= ROOM_BITS'(STORE_ENTRIES);
      frag_credit_q <= 1'b0;
    end else begin
      free_q <= free_d;
      for (int bank = 0; bank < 2; bank++) begin
        if (take_refill[bank]) begin
          candidate_q[bank] <= refill[bank];
        end
        candidate_valid_q[bank] <= take_refill[bank] || (candidate_valid_q[bank] && !(frag_valid && (write_bank == bank[0])));
      end
      outstanding_q <= outstanding_d;
      bank_room_q[0] <= bank_room_d[0];
      bank_room_q[1] <= bank_room_d[1];
      queue_room_q <= queue_room_d;
      frag_credit_q <= (bank_room_d[0] != '0) && (bank_room_d[1] != '0) && (queue_room_d != '0);
    end
  end

  // STATUS
  assign frag_credit = frag_credit_q;
  assign outstanding = outstanding_q;
  assign none_held = (outstanding_q == 8'd0);

endmodule
