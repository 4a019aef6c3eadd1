// Delivery: per-source fragment lists, token holding and the push of beats to the head queue.
module delivery
  import gather_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,
  input  logic [WAY_BITS-1:0] own_way,

  // new fragment, the cycle after its slot was allocated
  input  logic intake_valid,
  input  logic [SLOT_BITS-1:0] intake_slot,
  input  logic [SOURCE_BITS-1:0] intake_source,
  input  logic [SEQ_BITS-2:0] intake_seq,
  input  logic [WAY_BITS-1:0] intake_next_way,
  input  logic intake_next_park,
  input  logic intake_last,
  input  logic intake_token,

  // tokens from the pin registers
  input  logic [WAYS-1:0] token_in_valid,
  input  logic [WAYS*SOURCE_BITS-1:0] token_in_source,
  output logic token_out_valid,
  output logic [SOURCE_BITS-1:0] token_out_source,
  output logic [WAY_BITS-1:0] token_out_way,
  output logic token_out_park,

  input  logic beat_credit,

  // R beat from the capture register, a cycle after its handshake
  input  logic capture_valid,
  input  logic [SLOT_BITS-1:0] capture_slot,
  input  logic capture_beat,

  // beat state of the slot that becomes a list head
  output logic [SLOT_BITS-1:0] lookup_slot,
  input  logic lookup_present0,
  input  logic lookup_present1,

  // fragment table read of a new list head
  output logic table_read_valid,
  output logic [SLOT_BITS-1:0] table_read_slot,
  input  logic [SEQ_BITS-2:0] table_seq,
  input  logic [WAY_BITS-1:0] table_next_way,
  input  logic table_next_park,
  input  logic table_last,

  // reorder buffer read, the cycle after the decision
  output logic read_valid,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic read_beat,
  input  logic read_error,                  // error flag of the beat being read

  output logic beat_valid,
  output logic [SOURCE_BITS-1:0] beat_source,
  output logic [SEQ_BITS-1:0] beat_seq,
  output logic beat_last,
  output logic beat_error,
  output logic stat_error,

  output logic free_valid,
  output logic [SLOT_BITS-1:0] free_slot
);

  localparam int GROUPS = SOURCES / 8;

  // PER-SOURCE STATE
  logic [SOURCES-1:0] token_q;              // the way holds the source's token
  logic [SOURCES-1:0] listed_q;             // the source has fragments in this way
  logic [SOURCES-1:0] loaded_q;             // head entry fields are in the registers below
  logic [SOURCES-1:0] present0_q;           // head's beats held in the buffer or the store
  logic [SOURCES-1:0] present1_q;
  logic [SOURCES-1:0] first_done_q;         // head's first beat pushed, token kept for the second
  logic [SOURCES-1:0] ready_first_q;        // head's first beat can go once the token and credits allow
  logic [SOURCES-1:0] ready_token_q;        // the same, with the token already held
  logic [SOURCES-1:0] ready_second_q;       // head's second beat can go
  logic [SOURCES-1:0] successor_valid_q;    // the slot after the head is known
  logic [SLOT_BITS-1:0] head_q [SOURCES];
  logic [SLOT_BITS-1:0] tail_q [SOURCES];
  logic [SLOT_BITS-1:0] successor_q [SOURCES];
  logic [SEQ_BITS-2:0] seq_q [SOURCES];
  logic [WAY_BITS-1:0] next_way_q [SOURCES];
  logic [SOURCES-1:0] next_park_q;
  logic [SOURCES-1:0] last_q;

  logic [SOURCES-1:0] token_d;
  logic [SOURCES-1:0] listed_d;
  logic [SOURCES-1:0] loaded_d;
  logic [SOURCES-1:0] present0_d;
  logic [SOURCES-1:0] present1_d;
  logic [SOURCES-1:0] first_done_d;
  logic [SOURCES-1:0] successor_valid_d;
  logic [SLOT_BITS-1:0] head_d [SOURCES];
  logic [SLOT_BITS-1:0] tail_d [SOURCES];
  logic [SLOT_BITS-1:0] successor_d [SOURCES];
  logic [SEQ_BITS-2:0] seq_d [SOURCES];
  logic [WAY_BITS-1:0] next_way_d [SOURCES];
  logic [SOURCES-1:0] next_park_d;
  logic [SOURCES-1:0] last_d;

  // PER-SLOT LINKS
  logic [SLOT_BITS-1:0] link_q [SLOTS];

  // INTAKE REGISTER
  logic intake_q;
  logic [SLOT_BITS-1:0] intake_slot_q;
  logic [SOURCE_BITS-1:0] intake_source_q;
  logic [SOURCES-1:0] intake_one_hot_q;
  logic [SEQ_BITS-2:0] intake_seq_q;
  logic [WAY_BITS-1:0] intake_next_way_q;
  logic intake_next_park_q;
  logic intake_last_q;
  logic intake_token_q;
  logic appended_q;                         // the previous intake went behind an existing head
  logic [SOURCE_BITS-1:0] appended_source_q;
  logic [SLOT_BITS-1:0] appended_slot_q;

  // DECISION STATE
  logic [2:0] credits_q;                    // free head queue entries
  logic [2:0] reserved_q;                   // entries kept for second beats
  logic allow_two_q;                        // two entries free beyond the kept ones
  logic allow_one_q;                        // one entry free beyond the kept ones
  logic forced_q;                           // a second beat must be pushed now
  logic [SOURCE_BITS-1:0] second_source_q;
  logic [SLOT_BITS-1:0] second_slot_q;
  logic [SEQ_BITS-2:0] second_seq_q;
  logic second_last_q;
  logic [SOURCES-1:0] priority_q;           // sources after the last grant
  logic lane_first_q;                       // a token lane goes before the round robin
  logic rr_taken_q;                         // the last grant came from the round robin

  // PUSH RECORD
  logic push_q;
  logic push_forced_q;
  logic [SOURCES-1:0] push_grant_q;
  logic push_beat_one_q;                    // the beat is a second beat
  logic second_pending_q;                   // fill the forced second beat's registers

  // HEAD ADVANCE AND LOAD
  logic advance_q;
  logic [SOURCE_BITS-1:0] advance_source_q;
  logic [SOURCES-1:0] advance_one_hot_q;
  logic [SLOT_BITS-1:0] advance_next_q;
  logic advance_more_q;
  logic load_q;
  logic [SOURCES-1:0] load_one_hot_q;

  // OUTPUT REGISTERS
  logic beat_valid_q;
  logic [SOURCE_BITS-1:0] beat_source_q;
  logic [SEQ_BITS-1:0] beat_seq_q;
  logic beat_last_q;
  logic beat_error_q;
  logic stat_error_q;
  logic token_out_valid_q;
  logic [SOURCE_BITS-1:0] token_out_source_q;
  logic [WAY_BITS-1:0] token_out_way_q;
  logic token_out_park_q;
  logic free_valid_q;
  logic [SLOT_BITS-1:0] free_slot_q;

  function automatic logic [7:0] first_of_eight(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    below[1] = bits[0];
    below[2] = |bits[1:0];
    below[3] = |bits[2:0];
    below[4] = |bits[3:0];
    below[5] = |bits[4:0];
    below[6] = |bits[5:0];
    below[7] = |bits[6:0];
    return bits & ~below;
  endfunction

  // Lowest set bit as two levels of eight, to keep the pick shallow.
  function automatic logic [SOURCES-1:0] first_one(input logic [SOURCES-1:0] bits);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [SOURCES-1:0] one_hot;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |bits[8*group +: 8];
    end
    group_first = first_of_eight(group_any);
    for (int group = 0; group < GROUPS; group++) begin
      one_hot[8*group +: 8] = first_of_eight(bits[8*group +: 8]) & {8{group_first[group]}};
    end
    return one_hot;
  endfunction

  // Sources above a one-hot position, again as two levels of eight.
  function automatic logic [SOURCES-1:0] above(input logic [SOURCES-1:0] one_hot);
    logic [GROUPS-1:0] group_hit;
    logic [GROUPS-1:0] group_above;
    logic [7:0] within_above;
    logic [SOURCES-1:0] mask;
    for (int group = 0; group < GROUPS; group++) begin
      group_hit[group] = |one_hot[8*group +: 8];
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_above[group] = 1'b0;
      for (int lower = 0; lower < group; lower++) begin
        group_above[group] = group_above[group] | group_hit[lower];
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        within_above[bit_index] = 1'b0;
        for (int lower = 0; lower < bit_index; lower++) begin
          within_above[bit_index] = within_above[bit_index] | one_hot[8*group + lower];
        end
      end
      mask[8*group +: 8] = within_above | {8{group_above[group]}};
    end
    return mask;
  endfunction

  function automatic logic [SOURCE_BITS-1:0] encode(input logic [SOURCES-1:0] one_hot);
    logic [SOURCE_BITS-1:0] index;
    index = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (one_hot[source]) begin
        index = index | SOURCE_BITS'(source);
      end
    end
    return index;
  endfunction

  function automatic logic [SOURCES-1:0] decode(input logic [SOURCE_BITS-1:0] index);
    logic [SOURCES-1:0] one_hot;
    one_hot = '0;
    one_hot[index] = 1'b1;
    return one_hot;
  endfunction

  // DECISION
  // Each cycle one beat is chosen. Sources that already hold their token
  // come from registered ready bits through a round robin. A token that
  // arrives on a tok_in_ lane in this cycle is checked on its own path, and
  // the two take turns when both have a candidate. A first beat also needs
  // two free head queue entries beyond those kept for pending second beats.
  logic [SOURCES-1:0] token_arrive;
  logic [SOURCES-1:0] token_held;
  logic first_allowed;
  logic second_allowed;
  logic [SOURCES-1:0] ready;
  logic [SOURCES-1:0] masked_ready;
  logic [SOURCES-1:0] rr_grant;
  logic rr_any;
  logic [WAYS-1:0] lane_ready;
  logic [WAYS-1:0] lane_pick;
  logic lane_any;
  logic [SOURCE_BITS-1:0] lane_source;
  logic take_lane;
  logic [SOURCES-1:0] grant;
  logic any_ready;

  always_comb begin
    token_arrive = '0;
    for (int lane = 0; lane < WAYS; lane++) begin
      if (token_in_valid[lane]) begin
        token_arrive[token_in_source[lane*SOURCE_BITS +: SOURCE_BITS]] = 1'b1;
      end
    end
  end

  assign token_held = token_q | token_arrive;
  assign first_allowed = allow_two_q || (allow_one_q && beat_credit);

  // round robin from the source after the last grant
  assign second_allowed = allow_one_q || beat_credit;
  assign ready = ((ready_token_q & {SOURCES{first_allowed}}) | (ready_second_q & {SOURCES{second_allowed}})) & {SOURCES{!forced_q}};
  assign masked_ready = ready & priority_q;
  assign rr_grant = (masked_ready != '0) ? first_one(masked_ready) : first_one(ready);
  assign rr_any = (ready != '0);

  // token lanes
  always_comb begin
    for (int lane = 0; lane < WAYS; lane++) begin
      lane_ready[lane] = token_in_valid[lane] && ready_first_q[token_in_source[lane*SOURCE_BITS +: SOURCE_BITS]];
    end
  end

  assign lane_pick = lane_ready & ~{lane_ready[WAYS-2:0], 1'b0} & ~{lane_ready[WAYS-3:0], 2'b0} & ~{lane_ready[0], 3'b0};
  assign lane_any = (lane_ready != '0) && first_allowed && !forced_q;

  always_comb begin
    lane_source = '0;
    for (int lane = 0; lane < WAYS; lane++) begin
      lane_source = lane_source | (token_in_source[lane*SOURCE_BITS +: SOURCE_BITS] & {SOURCE_BITS{lane_pick[lane]}});
    end
  end

  assign take_lane = lane_any && (lane_first_q || !rr_any);
  assign grant = take_lane ? decode(lane_source) : rr_grant;
  assign any_ready = lane_any || rr_any;

  // GRANTED SOURCE
  // The decision cycle only needs what the token hand-off and the head
  // advance use. The beat's own fields are read in the next cycle.
  logic [SOURCES-1:0] load_hit;
  logic [SOURCES-1:0] grant_registers;
  logic grant_table;
  logic keep_table;
  logic [SOURCES-1:0] keep_registers;
  logic [SOURCES-1:0] keep;
  logic [SOURCES-1:0] release_token;
  logic [SOURCES-1:0] leave;
  logic [SOURCE_BITS-1:0] grant_source;
  logic [SLOT_BITS-1:0] grant_successor;
  logic grant_successor_valid;
  logic [WAY_BITS-1:0] grant_next_way;
  logic grant_next_park;
  logic grant_present1;
  logic grant_first_done;

  assign load_hit = load_one_hot_q & {SOURCES{load_q}};
  assign grant_registers = grant & ~load_hit;
  assign grant_table = (grant & load_hit) != '0;
  assign keep_table = !table_next_park && (table_next_way == own_way);

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      keep_registers[source] = !next_park_q[source] && (next_way_q[source] == own_way);
    end
  end

  // The token moves on with a first beat whose second is held, or with a
  // second beat, and leaves the way unless the next fragment is here too.
  assign keep = (keep_registers & ~load_hit) | (load_hit & {SOURCES{keep_table}});
  assign release_token = grant & (first_done_q | present1_q);
  assign leave = release_token & ~keep;
  assign grant_source = encode(grant);

  always_comb begin
    grant_successor = '0;
    grant_next_way = '0;
    grant_next_park = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      grant_successor = grant_successor | (successor_q[source] & {SLOT_BITS{grant[source]}});
      grant_next_way = grant_next_way | (next_way_q[source] & {WAY_BITS{grant_registers[source]}});
      grant_next_park = grant_next_park | (next_park_q[source] & grant_registers[source]);
    end
    if (grant_table) begin
      grant_next_way = grant_next_way | table_next_way;
      grant_next_park = grant_next_park | table_next_park;
    end
  end

  assign grant_successor_valid = |(successor_valid_q & grant);
  assign grant_present1 = |(present1_q & grant);
  assign grant_first_done = |(first_done_q & grant);

  // PUSH
  // After a first beat whose second is held, that second beat is forced into
  // the next cycle, so the next way can push its first beat right after it.
  logic push;
  logic first_push;
  logic late_second;
  logic forced_next;
  logic head_released;

  assign push = forced_q || any_ready;
  assign first_push = any_ready && !grant_first_done;
  assign late_second = any_ready && grant_first_done;
  assign forced_next = first_push && grant_present1;
  assign head_released = forced_next || late_second;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      push_q <= 1'b0;
      push_forced_q <= 1'b0;
    end else begin
      push_q <= push;
      push_forced_q <= forced_q;
    end
  end

  always_ff @(posedge clock) begin
    push_grant_q <= grant;
  end

  // BEAT FIELDS
  // Read from the per-source registers in the cycle after the decision.
  // They still hold the granted head then: a new head's fields are written
  // at the end of that cycle at the earliest. A forced second beat comes
  // from its own registers, filled in the same cycle.
  logic [SOURCE_BITS-1:0] pushed_source;
  logic [SLOT_BITS-1:0] pushed_slot;
  logic [SEQ_BITS-2:0] pushed_seq;
  logic pushed_last;
  logic pushed_first_done;
  logic [SOURCE_BITS-1:0] push_source;
  logic [SLOT_BITS-1:0] push_slot;
  logic push_beat;
  logic [SEQ_BITS-2:0] push_seq;
  logic push_last;

  always_comb begin
    pushed_slot = '0;
    pushed_seq = '0;
    pushed_last = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      pushed_slot = pushed_slot | (head_q[source] & {SLOT_BITS{push_grant_q[source]}});
      pushed_seq = pushed_seq | (seq_q[source] & {(SEQ_BITS-1){push_grant_q[source]}});
      pushed_last = pushed_last | (last_q[source] & push_grant_q[source]);
    end
  end

  assign pushed_source = encode(push_grant_q);
  assign pushed_first_done = push_beat_one_q;

  always_comb begin
    if (push_forced_q) begin
      push_source = second_source_q;
      push_slot = second_slot_q;
      push_beat = 1'b1;
      push_seq = second_seq_q;
      push_last = second_last_q;
    end else begin
      push_source = pushed_source;
      push_slot = pushed_slot;
      push_beat = pushed_first_done;
      push_seq = pushed_seq;
      push_last = pushed_last;
    end
  end

  // The beat number is taken in the decision cycle, because a second beat
  // clears first_done_q at the end of it.
  always_ff @(posedge clock) begin
    push_beat_one_q <= grant_first_done;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      second_pending_q <= 1'b0;
    end else begin
      second_pending_q <= forced_next;
    end
  end

  always_ff @(posedge clock) begin
    if (second_pending_q) begin
      second_source_q <= pushed_source;
      second_slot_q <= pushed_slot;
      second_seq_q <= pushed_seq;
      second_last_q <= pushed_last;
    end
  end

  // The credit check is registered, and a credit returned in the decision
  // cycle is added with one gate.
  logic [2:0] credits_d;
  logic [2:0] reserved_d;

  assign credits_d = credits_q + {2'd0, beat_credit} - {2'd0, push};
  assign reserved_d = reserved_q + {2'd0, forced_next} - {2'd0, forced_q};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits_q <= 3'(HEAD_QUEUE_DEPTH);
      reserved_q <= '0;
      allow_two_q <= 1'b1;
      allow_one_q <= 1'b1;
      forced_q <= 1'b0;
      priority_q <= '0;
      lane_first_q <= 1'b0;
      rr_taken_q <= 1'b0;
    end else begin
      credits_q <= credits_d;
      reserved_q <= reserved_d;
      allow_two_q <= ({1'b0, credits_d} >= ({1'b0, reserved_d} + 4'd2));
      allow_one_q <= ({1'b0, credits_d} >= ({1'b0, reserved_d} + 4'd1));
      forced_q <= forced_next;
      // The pointer follows one cycle behind, from the registered grant, to
      // keep its update off the decision path.
      rr_taken_q <= rr_any && !take_lane;
      if (rr_taken_q) begin
        priority_q <= above(push_grant_q);
      end
      if (lane_any && rr_any) begin
        lane_first_q <= !take_lane;
      end
    end
  end

  // HEAD ADVANCE
  // In the cycle after a head releases its token, its successor becomes the
  // head. Its beat state is looked up and its entry read from the table at
  // once, so it can be chosen in the following cycle.
  // A fragment appended in the release cycle is the successor if none was
  // known then.
  logic promote;
  logic [SLOT_BITS-1:0] promote_slot;
  logic promote_at_tail;
  logic [SLOT_BITS-1:0] advance_tail;
  logic [SLOT_BITS-1:0] promote_successor;
  logic capture_on_promote;
  logic promote_present0;
  logic promote_present1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= head_released;
    end
  end

  always_ff @(posedge clock) begin
    advance_source_q <= grant_source;
    advance_one_hot_q <= grant;
    advance_next_q <= grant_successor;
    advance_more_q <= grant_successor_valid;
  end

  always_comb begin
    advance_tail = '0;
    for (int source = 0; source < SOURCES; source++) begin
      advance_tail = advance_tail | (tail_q[source] & {SLOT_BITS{advance_one_hot_q[source]}});
    end
  end

  assign promote = advance_q && (advance_more_q || (appended_q && (appended_source_q == advance_source_q)));
  assign promote_slot = advance_more_q ? advance_next_q : appended_slot_q;
  assign promote_at_tail = (advance_tail == promote_slot);
  assign promote_successor = link_q[promote_slot];
  assign lookup_slot = promote_slot;

  // The reorder buffer marks a beat from the same capture at the end of this
  // cycle, so a head promoted now takes that beat from the capture.
  assign capture_on_promote = capture_valid && (capture_slot == promote_slot);
  assign promote_present0 = lookup_present0 || (capture_on_promote && !capture_beat);
  assign promote_present1 = lookup_present1 || (capture_on_promote && capture_beat);

  // TABLE LOADS
  // The intake writes the other bank in a promotion cycle, so the read of a
  // new head always has the port.
  logic [SOURCES-1:0] load_start;

  assign table_read_valid = promote;
  assign table_read_slot = promote_slot;
  assign load_start = advance_one_hot_q & {SOURCES{promote}};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= promote;
    end
  end

  always_ff @(posedge clock) begin
    load_one_hot_q <= advance_one_hot_q;
  end

  // INTAKE
  // A fragment whose source list is empty, or is emptied by an advance in
  // this cycle, becomes the head with its fields taken from the descriptor.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      intake_q <= 1'b0;
    end else begin
      intake_q <= intake_valid;
    end
  end

  always_ff @(posedge clock) begin
    intake_slot_q <= intake_slot;
    intake_source_q <= intake_source;
    intake_one_hot_q <= decode(intake_source);
    intake_seq_q <= intake_seq;
    intake_next_way_q <= intake_next_way;
    intake_next_park_q <= intake_next_park;
    intake_last_q <= intake_last;
    intake_token_q <= intake_token;
  end

  logic intake_advancing;
  logic intake_to_head;
  logic intake_listed;
  logic intake_single;
  logic [SLOT_BITS-1:0] intake_tail;

  always_comb begin
    intake_tail = '0;
    for (int source = 0; source < SOURCES; source++) begin
      intake_tail = intake_tail | (tail_q[source] & {SLOT_BITS{intake_one_hot_q[source]}});
    end
  end

  assign intake_listed = |(listed_q & intake_one_hot_q);
  assign intake_advancing = advance_q && ((advance_one_hot_q & intake_one_hot_q) != '0);
  assign intake_to_head = !intake_listed || (intake_advancing && !promote);
  // A listed source whose successor is not known has one fragment here.
  assign intake_single = !(|(successor_valid_q & intake_one_hot_q));

  // The link of the old tail is written when its successor arrives, in a
  // gated register for each slot.
  logic link_write;

  assign link_write = intake_q && !intake_to_head;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_link
    logic link_clock;
    logic [SLOT_BITS-1:0] link_entry_q;

    clock_gate u_gate (
      .clock(clock),
      .enable(link_write && (intake_tail == SLOT_BITS'(slot))),
      .scan_enable(scan_enable),
      .gated_clock(link_clock)
    );

    always_ff @(posedge link_clock) begin
      link_entry_q <= intake_slot_q;
    end

    assign link_q[slot] = link_entry_q;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      appended_q <= 1'b0;
    end else begin
      appended_q <= intake_q && !intake_to_head;
    end
  end

  always_ff @(posedge clock) begin
    appended_source_q <= intake_source_q;
    appended_slot_q <= intake_slot_q;
  end

  // NEXT STATE PER SOURCE
  always_comb begin
    token_d = token_held;
    listed_d = listed_q;
    loaded_d = loaded_q | load_hit;
    present0_d = present0_q;
    present1_d = present1_q;
    first_done_d = first_done_q;
    successor_valid_d = successor_valid_q;
    head_d = head_q;
    tail_d = tail_q;
    successor_d = successor_q;
    seq_d = seq_q;
    next_way_d = next_way_q;
    next_park_d = next_park_q;
    last_d = last_q;

    for (int source = 0; source < SOURCES; source++) begin
      if (capture_valid && listed_q[source] && (head_q[source] == capture_slot)) begin
        if (capture_beat) begin
          present1_d[source] = 1'b1;
        end else begin
          present0_d[source] = 1'b1;
        end
      end

      if (load_hit[source]) begin
        seq_d[source] = table_seq;
        next_way_d[source] = table_next_way;
        next_park_d[source] = table_next_park;
        last_d[source] = table_last;
      end

      // decision
      if (grant[source] && !first_done_q[source] && !present1_q[source]) begin
        first_done_d[source] = 1'b1;
      end
      // The beat flags of a released head are left as they are, to keep the
      // decision off their inputs. Nothing reads them until a promotion or
      // an intake to the head writes them, since loaded_q is clear.
      if (release_token[source]) begin
        loaded_d[source] = 1'b0;
        first_done_d[source] = 1'b0;
      end
      if (leave[source]) begin
        token_d[source] = 1'b0;
      end

      // advance
      if (advance_q && advance_one_hot_q[source]) begin
        if (promote) begin
          head_d[source] = promote_slot;
          present0_d[source] = promote_present0;
          present1_d[source] = promote_present1;
          successor_d[source] = promote_at_tail ? intake_slot_q : promote_successor;
          successor_valid_d[source] = !promote_at_tail || (intake_q && intake_one_hot_q[source]);
        end else begin
          listed_d[source] = 1'b0;
          successor_valid_d[source] = 1'b0;
        end
      end

      // intake
      if (intake_q && intake_one_hot_q[source]) begin
        listed_d[source] = 1'b1;
        tail_d[source] = intake_slot_q;
        if (intake_token_q) begin
          token_d[source] = 1'b1;
        end
        if (intake_to_head) begin
          head_d[source] = intake_slot_q;
          loaded_d[source] = 1'b1;
          present0_d[source] = 1'b0;
          present1_d[source] = 1'b0;
          first_done_d[source] = 1'b0;
          successor_valid_d[source] = 1'b0;
          seq_d[source] = intake_seq_q;
          next_way_d[source] = intake_next_way_q;
          next_park_d[source] = intake_next_park_q;
          last_d[source] = intake_last_q;
        end else if (!intake_advancing && intake_single) begin
          successor_d[source] = intake_slot_q;
          successor_valid_d[source] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      token_q <= '0;
      listed_q <= '0;
      loaded_q <= '0;
      present0_q <= '0;
      present1_q <= '0;
      first_done_q <= '0;
      successor_valid_q <= '0;
      ready_first_q <= '0;
      ready_token_q <= '0;
      ready_second_q <= '0;
    end else begin
      token_q <= token_d;
      listed_q <= listed_d;
      loaded_q <= loaded_d;
      present0_q <= present0_d;
      present1_q <= present1_d;
      first_done_q <= first_done_d;
      successor_valid_q <= successor_valid_d;
      ready_first_q <= (loaded_d | load_start) & present0_d & ~first_done_d;
      ready_token_q <= (loaded_d | load_start) & present0_d & ~first_done_d & token_d;
      ready_second_q <= first_done_d & present1_d;
    end
  end

  always_ff @(posedge clock) begin
    head_q <= head_d;
    tail_q <= tail_d;
    successor_q <= successor_d;
    seq_q <= seq_d;
    next_way_q <= next_way_d;
    next_park_q <= next_park_d;
    last_q <= last_d;
  end

  // OUTPUTS
  // The push record reads the reorder buffer in this cycle, and its beat is
  // on the spine pins in the next, with the macro data.
  assign read_valid = push_q;
  assign read_slot = push_slot;
  assign read_beat = push_beat;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid_q <= 1'b0;
      stat_error_q <= 1'b0;
      token_out_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= push_q;
      stat_error_q <= push_q && read_error;
      token_out_valid_q <= (leave != '0);
      free_valid_q <= push_q && push_beat;
    end
  end

  always_ff @(posedge clock) begin
    beat_source_q <= push_source;
    beat_seq_q <= {push_seq, push_beat};
    beat_last_q <= push_beat && push_last;
    beat_error_q <= push_q && read_error;
    free_slot_q <= push_slot;
    token_out_source_q <= grant_source;
    token_out_way_q <= grant_next_way;
    token_out_park_q <= grant_next_park;
  end

  assign beat_valid = beat_valid_q;
  assign beat_source = beat_source_q;
  assign beat_seq = beat_seq_q;
  assign beat_last = beat_last_q;
  assign beat_error = beat_error_q;
  assign stat_error = stat_error_q;
  assign token_out_valid = token_out_valid_q;
  assign token_out_source = token_out_source_q;
  assign token_out_way = token_out_way_q;
  assign token_out_park = token_out_park_q;
  assign free_valid = free_valid_q;
  assign free_slot = free_slot_q;

endmodule
