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

  output logic alloc_valid,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic frag_credit,
  output logic [7:0] outstanding,
  output logic none_held
);

  localparam int GROUPS = SLOTS / 8;
  localparam int STORE_ENTRIES = AR_QUEUE_DEPTH - 1;
  localparam int ROOM_BITS = $clog2(STORE_ENTRIES + 1);

  logic [SLOTS-1:0] free_q;                 // free slots apart from the candidate
  logic [SLOTS-1:0] free_d;
  logic [SLOT_BITS-1:0] candidate_q;        // slot for the next fragment
  logic candidate_valid_q;
  logic [SLOT_BITS-1:0] other;
  logic other_valid;
  logic take_other;
  logic [7:0] outstanding_q;
  logic [7:0] outstanding_d;
  logic [7:0] slot_room_q;                  // free slots less the credits not yet used
  logic [7:0] slot_room_d;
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

  // Lowest free slot as two levels, from registers only.
  function automatic logic [SLOT_BITS-1:0] lowest_index(input logic [SLOTS-1:0] bits);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [SLOTS-1:0] one_hot;
    logic [SLOT_BITS-1:0] index;
    logic [GROUPS-1:0] below;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |bits[8*group +: 8];
    end
    below = group_any << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    group_first = group_any & ~below;
    for (int group = 0; group < GROUPS; group++) begin
      one_hot[8*group +: 8] = first_of_eight(bits[8*group +: 8]) & {8{group_first[group]}};
    end
    index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (one_hot[slot]) begin
        index = index | SLOT_BITS'(slot);
      end
    end
    return index;
  endfunction

  // ALLOCATION
  // A free slot is held ready as the candidate. A fragment only arrives on
  // a credit, which stands for a free slot, so the candidate is valid
  // whenever a fragment arrives, and it is refilled from the free map then.
  assign alloc_valid = frag_valid;
  assign alloc_slot = candidate_q;
  assign other = lowest_index(free_q);
  assign other_valid = (free_q != '0);
  assign take_other = other_valid && (frag_valid || !candidate_valid_q);

  always_comb begin
    free_d = free_q;
    if (take_other) begin
      free_d[other] = 1'b0;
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
  // An arrival takes a slot, a queue entry and a credit together, so it
  // leaves the rooms as they are. A credit is granted while every room is
  // above zero after this cycle, and the grant takes one from each.
  // The queue room counts the store behind the AR register and is returned
  // when a request moves up, not at its handshake, because the read window
  // can keep the AR register empty while the store is full.
  assign slot_room_d = slot_room_q + {7'd0, free_valid} - {7'd0, frag_credit_q};
  assign queue_room_d = queue_room_q + ROOM_BITS'(request_issued) - ROOM_BITS'(frag_credit_q);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_q <= {{(SLOTS-1){1'b1}}, 1'b0};
      candidate_q <= '0;
      candidate_valid_q <= 1'b1;
      outstanding_q <= '0;
      slot_room_q <= 8'(SLOTS);
      queue_room_q <= ROOM_BITS'(STORE_ENTRIES);
      frag_credit_q <= 1'b0;
    end else begin
      free_q <= free_d;
      if (take_other) begin
        candidate_q <= other;
      end
      candidate_valid_q <= take_other || (candidate_valid_q && !frag_valid);
      outstanding_q <= outstanding_d;
      slot_room_q <= slot_room_d;
      queue_room_q <= queue_room_d;
      frag_credit_q <= (slot_room_d != '0) && (queue_room_d != '0);
    end
  end

  // STATUS
  assign frag_credit = frag_credit_q;
  assign outstanding = outstanding_q;
  assign none_held = (outstanding_q == 8'd0);

endmodule
