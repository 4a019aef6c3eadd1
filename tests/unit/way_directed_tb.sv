// Directed cases for gather_way: the delivery round robin and head loads beside a stream of table writes.
`timescale 1ns / 1ps

module way_directed_tb;

  localparam int OWN = 0;

  `include "gather_way_dut.svh"

  initial m_axi_arready = 1'b1;

  // FRAGMENTS TO SEND
  typedef struct {
    int source;
    int seq;
    bit park;
    bit token;
    int earliest;                 // first cycle in which it may be sent
    int next_way;
  } fragment_t;

  fragment_t pending [$];
  int cycle = 0;
  int credits = 0;
  int errors = 0;
  string mode;

  // MEMORY
  // Every AR is taken at once. Reads of held sources stay unanswered until
  // release_cycle of their slot; the rest come back in order.
  int slot_source [128];
  int slot_seq [128];
  int answer_cycle [128];         // cycle from which the slot's beats may go on R, -1 never
  int r_list [$];                 // slot * 2 + beat, in the order they go on R
  int r_handshake [int];          // key source * 4096 + seq
  int beat_cycle [int];           // cycle of beat_valid, same key
  int push_order [$];             // source * 4096 + seq, in push order
  int credit_due [$];             // cycles of beat_credit pulses
  int hold_source [int];          // sources whose reads wait for answer_cycle
  int hold_until [int];
  int table_writes [$];           // cycles of fragment intake (table writes)
  int first_at [int];             // cycle from which a fragment's first beat may go on R, by key of its first beat
  int second_at [int];            // the same for its second beat
  bit stream_on = 0;              // load_burst: the stream writes in every promotion cycle
  int stream_sent = 0;
  int burst_source = 40;
  int burst_promoted = -1;
  int burst_slot = -1;
  int shared_cycles = 0;          // cycles with a head load and an intake write
  int watched [$] = '{5, 10, 20};
  int second_answer [128];        // cycle from which a slot's second beat may go on R, -1 with the first
  int passes [64][64];            // [waiting source][other source], round robin grants while it may push
  int worst_pass [64][64];
  int lane_passes [64][64];       // the same, token lane grants
  int worst_lane_pass [64][64];
  bit waiting_now [64];           // the source may push and has not been chosen since
  int late_seconds [64];          // round robin grants of other sources' second beats in that time
  int arrivals [64][64];          // lane arrivals of the other source's token in that time
  int worst_excess = 0;           // most round robin passes beyond the late second beats
  int worst_lane_excess = 0;      // most lane passes beyond the arrivals
  int most_late = 0;

  // Fairness bound of the way. While a source may push, the round robin
  // chooses another source for at most RR_BOUND fragments plus one for each
  // late second beat chosen meanwhile, and the lane path for at most one
  // per arrival of that source's token.
  localparam int RR_BOUND = 1;

  int lane_cycle [$];
  int lane_number [$];
  int lane_source [$];

  function automatic int key(input int source, input int seq);
    return source * 4096 + seq;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("DIRECTED FAIL cycle %0d %s: %s", cycle, mode, message);
  endtask

  // One cycle, at the falling edge of cycle n: the outputs seen here are
  // those of cycle n, and the inputs set here are taken at the rising edge
  // that ends cycle n, so they are cycle n's inputs too.
  bit trace = 0;

  task automatic step();
    int entry;
    int r_slot;
    int r_beat;
    bit r_now;
    cycle++;

    if (trace && mode == "table_port" && cycle > 295 && cycle < 325) begin
      $display("cycle %0d table: read_valid %b slot %0d, write_valid %b slot %0d, loaded of 3 %b, present0 of 3 %b, token of 3 %b, head of 3 %0d, ready_token of 3 %b",
               cycle, dut.u_frag_table.read_valid, dut.u_frag_table.read_slot, dut.u_frag_table.write_valid, dut.u_frag_table.write_slot,
               dut.u_delivery.loaded_q[3], dut.u_delivery.present0_q[3], dut.u_delivery.token_q[3], dut.u_delivery.head_q[3], dut.u_delivery.ready_token_q[3]);
    end
    if (trace && mode == "round_robin" && (dut.u_delivery.any_ready || dut.u_delivery.forced_q || dut.u_delivery.lane_ready != 0)) begin
      $display("cycle %0d decision: ready 5/10/20 %b%b%b, lane_ready %b, rr_any %b, lane_any %b, lane_first %b, take_lane %b, forced %b, first_allowed %b, grant %0d, rr pointer above 5/10/20 %b%b%b",
               cycle, dut.u_delivery.ready[5], dut.u_delivery.ready[10], dut.u_delivery.ready[20], dut.u_delivery.lane_ready, dut.u_delivery.rr_any,
               dut.u_delivery.lane_any, dut.u_delivery.lane_first_q, dut.u_delivery.take_lane, dut.u_delivery.forced_q, dut.u_delivery.first_allowed,
               dut.u_delivery.grant_source, dut.u_delivery.priority_q[5], dut.u_delivery.priority_q[10], dut.u_delivery.priority_q[20]);
    end

    if (trace && mode == "rr_random" && (dut.u_delivery.any_ready || dut.u_delivery.forced_q || dut.u_delivery.ready_token_q != 0 || dut.u_delivery.ready_second_q != 0)) begin
      $display("cycle %0d: ready_token 3/5/6/8/9 %b%b%b%b%b second %b%b%b%b%b first_allowed %b forced %b any %b grant %0d first_done %b pointer above 3/5/6/8/9 %b%b%b%b%b",
               cycle, dut.u_delivery.ready_token_q[3], dut.u_delivery.ready_token_q[5], dut.u_delivery.ready_token_q[6], dut.u_delivery.ready_token_q[8], dut.u_delivery.ready_token_q[9],
               dut.u_delivery.ready_second_q[3], dut.u_delivery.ready_second_q[5], dut.u_delivery.ready_second_q[6], dut.u_delivery.ready_second_q[8], dut.u_delivery.ready_second_q[9],
               dut.u_delivery.first_allowed, dut.u_delivery.forced_q, dut.u_delivery.any_ready, dut.u_delivery.grant_source, dut.u_delivery.grant_first_done,
               dut.u_delivery.priority_q[3], dut.u_delivery.priority_q[5], dut.u_delivery.priority_q[6], dut.u_delivery.priority_q[8], dut.u_delivery.priority_q[9]);
    end

    if (frag_credit) credits++;

    // TABLE PORT
    // A head load and an intake write in one cycle must use different banks.
    if (dut.u_frag_table.read_valid && dut.u_frag_table.write_valid) begin
      shared_cycles++;
      if (dut.u_frag_table.read_slot[0] == dut.u_frag_table.write_slot[0]) begin
        fail($sformatf("head load of slot %0d and intake write of slot %0d in one table bank", dut.u_frag_table.read_slot, dut.u_frag_table.write_slot));
      end
    end

    // ROUND ROBIN PASSES
    // A first beat granted to one source while another may push, either
    // from the round robin or from a token lane, passes that other source.
    // The two paths are counted apart, and so are the late second beats and
    // lane arrivals that the bound allows for, from the cycle in which the
    // waiting source may first push until it is chosen. A late second beat
    // that may go counts as a wait of its own.
    if (mode == "round_robin" || mode == "rr_random") begin
      int granted;
      bit first_grant;
      bit second_grant;
      granted = int'(dut.u_delivery.grant_source);
      first_grant = dut.u_delivery.any_ready && !dut.u_delivery.grant_first_done;
      second_grant = dut.u_delivery.any_ready && dut.u_delivery.grant_first_done;
      foreach (watched[index]) begin
        int waiting;
        bit may_push;
        waiting = watched[index];
        may_push = dut.u_delivery.ready[waiting];
        for (int lane = 0; lane < 4; lane++) begin
          if (dut.u_delivery.lane_ready[lane] && dut.u_delivery.first_allowed && int'(dut.u_delivery.token_in_source[6*lane +: 6]) == waiting) may_push = 1;
        end
        if (may_push) waiting_now[waiting] = 1;
        if (!waiting_now[waiting]) continue;

        for (int lane = 0; lane < 4; lane++) begin
          if (dut.u_delivery.token_in_valid[lane]) arrivals[waiting][int'(dut.u_delivery.token_in_source[6*lane +: 6])]++;
        end
        if (second_grant && granted != waiting) begin
          late_seconds[waiting]++;
          if (late_seconds[waiting] > most_late) most_late = late_seconds[waiting];
        end

        if (dut.u_delivery.any_ready && waiting == granted) begin
          waiting_now[waiting] = 0;
          late_seconds[waiting] = 0;
          for (int other = 0; other < 64; other++) begin
            passes[waiting][other] = 0;
            lane_passes[waiting][other] = 0;
            arrivals[waiting][other] = 0;
          end
        end else if (first_grant && may_push && dut.u_delivery.take_lane) begin
          lane_passes[waiting][granted]++;
          if (lane_passes[waiting][granted] > worst_lane_pass[waiting][granted]) worst_lane_pass[waiting][granted] = lane_passes[waiting][granted];
          if (lane_passes[waiting][granted] - arrivals[waiting][granted] > worst_lane_excess) worst_lane_excess = lane_passes[waiting][granted] - arrivals[waiting][granted];
          if (lane_passes[waiting][granted] > arrivals[waiting][granted]) begin
            fail($sformatf("source %0d passed by %0d fragments of source %0d from a token lane while it may push, with %0d arrivals of that token meanwhile",
                           waiting, lane_passes[waiting][granted], granted, arrivals[waiting][granted]));
          end
        end else if (first_grant && may_push) begin
          passes[waiting][granted]++;
          if (passes[waiting][granted] > worst_pass[waiting][granted]) worst_pass[waiting][granted] = passes[waiting][granted];
          if (passes[waiting][granted] - late_seconds[waiting] > worst_excess) worst_excess = passes[waiting][granted] - late_seconds[waiting];
          if (passes[waiting][granted] > RR_BOUND + late_seconds[waiting]) begin
            fail($sformatf("source %0d passed by %0d fragments of source %0d from the round robin while it may push, with %0d late second beats chosen meanwhile (bound %0d + %0d)",
                           waiting, passes[waiting][granted], granted, late_seconds[waiting], RR_BOUND, late_seconds[waiting]));
          end
        end
      end
    end

    // AR, taken at once. The slot of each fragment is learnt from its request.
    if (m_axi_arvalid) begin
      int slot;
      int source;
      slot = int'(m_axi_arid);
      source = int'(m_axi_araddr[39:16]);
      slot_source[slot] = source;
      slot_seq[slot] = int'(m_axi_araddr[15:6]);
      answer_cycle[slot] = hold_source.exists(source) ? hold_until[source] + 0 : cycle + 1;
      if (first_at.exists(key(source, slot_seq[slot]))) answer_cycle[slot] = first_at[key(source, slot_seq[slot])];
      if (second_at.exists(key(source, slot_seq[slot]))) second_answer[slot] = second_at[key(source, slot_seq[slot])];
      if (mode == "load_burst" && source == burst_source && slot_seq[slot] == 2) burst_slot = slot;
      for (int beat = 0; beat < 2; beat++) r_list.push_back(slot * 2 + beat);
    end

    // beats
    if (beat_valid) begin
      beat_cycle[key(int'(beat_source), int'(beat_seq))] = cycle;
      push_order.push_back(key(int'(beat_source), int'(beat_seq)));
      credit_due.push_back(cycle + 3);
    end
    beat_credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] == cycle) begin
      void'(credit_due.pop_front());
      beat_credit <= 1'b1;
    end

    // R beat of this cycle: the first in the list whose slot may be
    // answered. A slot's second beat never overtakes its first.
    r_now = 0;
    r_slot = 0;
    r_beat = 0;
    for (int index = 0; index < r_list.size(); index++) begin
      int slot;
      slot = r_list[index] / 2;
      if (answer_cycle[slot] >= 0 && cycle >= answer_cycle[slot] && (r_list[index] % 2 == 0 || second_answer[slot] < 0 || cycle >= second_answer[slot])) begin
        entry = r_list[index];
        r_now = 1;
        r_slot = slot;
        r_beat = entry % 2;
        if (m_axi_rready) r_list.delete(index);
        break;
      end
    end
    m_axi_rvalid <= r_now;
    m_axi_rid <= 7'(r_slot);
    m_axi_rlast <= r_beat[0];
    m_axi_rdata <= {8{32'(r_slot * 2 + r_beat)}};
    if (r_now && m_axi_rready) r_handshake[key(slot_source[r_slot], slot_seq[r_slot] + r_beat)] = cycle;

    // tokens on the lanes
    tok_in_valid <= '0;
    for (int index = 0; index < lane_cycle.size(); index++) begin
      if (lane_cycle[index] == cycle) begin
        tok_in_valid[lane_number[index]] <= 1'b1;
        tok_in_source[6*lane_number[index] +: 6] <= 6'(lane_source[index]);
      end
    end

    // The first beat of source 40's new head comes back 6 cycles after the
    // promotion, the first cycle in which it is due.
    if (mode == "load_burst" && dut.u_delivery.promote && int'(dut.u_delivery.advance_source_q) == burst_source && burst_promoted < 0) begin
      burst_promoted = cycle;
      answer_cycle[burst_slot] = cycle + 6;
    end

    // fragments, one per credit
    frag_valid <= 1'b0;
    if (stream_on && pending.size() == 0 && credits > 0 && dut.u_delivery.head_released && dut.u_delivery.grant_successor_valid) begin
      credits--;
      frag_valid <= 1'b1;
      frag_addr <= 34'(50 * 1024 + 2 * stream_sent + 2);
      frag_source <= 6'd50;
      frag_seq <= 12'(2 * stream_sent + 2);
      frag_next_way <= 2'd1;
      frag_next_park <= 1'b0;
      frag_last <= 1'b0;
      frag_token <= 1'b0;
      stream_sent++;
      table_writes.push_back(cycle + 1);
    end else if (pending.size() > 0 && credits > 0 && cycle >= pending[0].earliest) begin
      fragment_t fragment;
      fragment = pending.pop_front();
      credits--;
      frag_valid <= 1'b1;
      frag_addr <= 34'(fragment.source * 1024 + fragment.seq);
      frag_source <= 6'(fragment.source);
      frag_seq <= 12'(fragment.seq);
      frag_next_way <= 2'(fragment.next_way);
      frag_next_park <= fragment.park;
      frag_last <= fragment.park;
      frag_token <= fragment.token;
      table_writes.push_back(cycle + 1);
    end
  endtask

  task automatic add(input int source, input int seq, input bit park, input bit token, input int earliest);
    fragment_t fragment;
    fragment.source = source;
    fragment.seq = seq;
    fragment.park = park;
    fragment.token = token;
    fragment.earliest = earliest;
    fragment.next_way = OWN;
    pending.push_back(fragment);
  endtask

  task automatic lane(input int at, input int number, input int source);
    lane_cycle.push_back(at);
    lane_number.push_back(number);
    lane_source.push_back(source);
  endtask

  task automatic run_until(input int last);
    while (cycle < last) begin
      @(negedge fclk);
      step();
    end
  endtask

  // ROUND ROBIN
  // Source 10 holds its token here with ten fragments whose beats are all in
  // the buffer. Source 20's token arrives on lane 1 and source 5's on lane 2,
  // each with two fragments here. Every second beat is held, so no late
  // second beat moves the round robin back, and another source can take one
  // fragment from the round robin and one from its single lane arrival. So
  // source 10 can be passed by two fragments of source 5 (d_offset 2,
  // a_offset 7).
  task automatic round_robin(input int d_offset, input int a_offset);
    int start;
    int a_run;
    int d_run;
    int worst_a;
    int worst_d;
    bit b_started;
    start = 200;
    for (int f = 0; f < 2; f++) add(5, 2 * f, f == 1, 0, 0);
    for (int f = 0; f < 2; f++) add(20, 2 * f, f == 1, 0, 0);
    for (int f = 0; f < 10; f++) add(10, 2 * f, f == 9, 0, 0);
    lane(start, 3, 10);
    lane(start + d_offset, 1, 20);
    lane(start + a_offset, 2, 5);
    run_until(400);

    // fragments of 5 and 20 between two fragments of 10
    a_run = 0;
    d_run = 0;
    worst_a = 0;
    worst_d = 0;
    b_started = 0;
    foreach (push_order[index]) begin
      int source;
      int seq;
      source = push_order[index] / 4096;
      seq = push_order[index] % 4096;
      if (seq % 2 != 0) continue;
      if (source == 10) begin
        if (b_started && seq <= 18) begin
          if (a_run > worst_a) worst_a = a_run;
          if (d_run > worst_d) worst_d = d_run;
        end
        b_started = 1;
        a_run = 0;
        d_run = 0;
      end else if (source == 5) begin
        a_run++;
      end else if (source == 20) begin
        d_run++;
      end
    end
    $write("round_robin d_offset %0d a_offset %0d: first beats", d_offset, a_offset);
    foreach (push_order[index]) begin
      if (push_order[index] % 2 == 0) $write(" %0d/%0d@%0d", push_order[index] / 4096, push_order[index] % 4096, beat_cycle[push_order[index]]);
    end
    $display("");
    $display("round_robin d_offset %0d a_offset %0d: source 10 passed by at most %0d fragments of source 5 and %0d of source 20", d_offset, a_offset, worst_a, worst_d);
    if (push_order.size() != 28) fail($sformatf("%0d beats pushed, expected 28", push_order.size()));
    $write("round_robin d_offset %0d a_offset %0d: most first beats granted while a source may push, round robin and lane:", d_offset, a_offset);
    foreach (watched[index]) begin
      foreach (watched[other]) begin
        if (index != other) $write(" %0d by %0d %0d+%0d", watched[index], watched[other], worst_pass[watched[index]][watched[other]], worst_lane_pass[watched[index]][watched[other]]);
      end
    end
    $display("");
    $display("round_robin d_offset %0d a_offset %0d: %0d late second beats in one wait at most, round robin passes beyond them %0d (bound %0d), lane passes beyond the arrivals %0d",
             d_offset, a_offset, most_late, worst_excess, RR_BOUND, worst_lane_excess);
  endtask

  // TABLE PORT
  // Sources 1 and 2 take slots 0 to 39 in turn; source 1 is delivered, so
  // its slots come free, and source 2 keeps its own (its token is
  // elsewhere). Source 3 then takes two slots, and source 4 streams a
  // fragment a cycle from start + stream_offset while source 3's second
  // fragment becomes the list head in cycle 302. Source 4's reads stay at
  // the memory, so it has no beat in the way. When every free slot lay in
  // one bank, the stream wrote that bank in every cycle and the head's
  // table read lost the port from 302 to 316. With +early the head's first
  // R beat may come before beat 1 has left the return port.
  task automatic table_port(input int r_offset, input int stream_offset, input bit early);
    int start;
    int s1_r;
    int s0_second;
    start = 300;
    hold_source[4] = 1;
    hold_until[4] = 100000;
    hold_source[3] = 1;
    hold_until[3] = 100000;
    lane(100, 2, 1);
    for (int f = 0; f < 20; f++) begin
      add(1, 2 * f, f == 19, 0, 0);
      add(2, 2 * f, 0, 0, 0);
    end
    run_until(start - 60);
    add(3, 0, 0, 0, 0);
    add(3, 2, 1, 0, 0);
    run_until(start - 30);
    // source 3: first fragment answered now, second fragment held
    foreach (slot_source[slot]) begin
      if (slot_source[slot] == 3 && slot_seq[slot] == 0) answer_cycle[slot] = 0;
      if (slot_source[slot] == 3 && slot_seq[slot] == 2) answer_cycle[slot] = start + r_offset;
    end
    lane(start, 1, 3);
    for (int f = 0; f < 24; f++) add(4, 2 * f, 0, 0, start + stream_offset);
    run_until(start + 120);

    $write("table_port: slots of source 3 and 4:");
    foreach (slot_source[slot]) begin
      if (slot_source[slot] == 3 || slot_source[slot] == 4) $write(" %0d/%0d:%0d", slot_source[slot], slot_seq[slot], slot);
    end
    $display("");
    $display("table_port r_offset %0d stream_offset %0d: %0d cycles with a head load beside an intake write", r_offset, stream_offset, shared_cycles);
    s0_second = beat_cycle.exists(key(3, 1)) ? beat_cycle[key(3, 1)] : -1;
    s1_r = r_handshake.exists(key(3, 2)) ? r_handshake[key(3, 2)] : -1;
    $write("table_port r_offset %0d: table writes in cycles", r_offset);
    foreach (table_writes[index]) begin
      if (table_writes[index] > start - 8 && table_writes[index] < start + 60) $write(" %0d", table_writes[index]);
    end
    $display("");
    $display("table_port r_offset %0d: source 3 beat 1 on the beat_ pins in cycle %0d (its R in %0d); beat 2 R handshake in cycle %0d, on the beat_ pins in cycle %0d, %0d cycles after its R handshake",
             r_offset, s0_second, r_handshake.exists(key(3, 1)) ? r_handshake[key(3, 1)] : -1, s1_r,
             beat_cycle.exists(key(3, 2)) ? beat_cycle[key(3, 2)] : -1,
             beat_cycle.exists(key(3, 2)) ? beat_cycle[key(3, 2)] - s1_r : -1);
    if (s1_r < 0 || !beat_cycle.exists(key(3, 2))) begin
      fail("source 3 beat 2 was not pushed");
    end else begin
      // Beat 1 leaves the return port 4 cycles after it is on the beat_
      // pins, so beat 2 is due at its R handshake from that cycle on.
      // With +early the R handshake may come before beat 1 has left, from
      // the cycle before the promotion on.
      if (!early && s1_r < s0_second + 5) fail($sformatf("R handshake of beat 2 in cycle %0d is before beat 1 has left the return port (cycle %0d)", s1_r, s0_second + 4));
      if (beat_cycle[key(3, 2)] - s1_r != 4) fail($sformatf("beat 2 on the beat_ pins %0d cycles after its R handshake, the plan counts 4", beat_cycle[key(3, 2)] - s1_r));
    end
  endtask

  // LOAD BURST
  // Sources 1 to pool each push a first beat and keep their token for a
  // late second beat, with a second fragment here behind it. All the second
  // beats come back from cycle 200, so the way releases four heads in every
  // six cycles (its head queue credits) and promotes their successors, whose
  // table reads once waited in a queue served lowest source first. Source
  // 40's late second beat comes last, and its new head's first beat returns
  // in the first cycle in which it is due. Source 50 writes a fragment in
  // every cycle in which a head is promoted. The other sources' tokens leave
  // with their second beats, and their new heads are never answered, so no
  // other due beat is inside the block then.
  task automatic load_burst(input int pool);
    int start;
    int r;
    int pins;
    int prior_pins;
    start = 200;
    for (int p = 1; p <= pool; p++) begin
      add(p, 0, 0, 0, 0);
      pending[pending.size() - 1].next_way = 1;
      first_at[key(p, 0)] = 0;
      second_at[key(p, 0)] = start;
      lane(60 + p, 1, p);
    end
    add(burst_source, 0, 0, 0, 0);
    first_at[key(burst_source, 0)] = 0;
    second_at[key(burst_source, 0)] = start + 14;
    add(burst_source, 2, 1, 0, 0);
    first_at[key(burst_source, 2)] = -1;
    lane(61 + pool, 1, burst_source);
    for (int p = 1; p <= pool; p++) begin
      add(p, 4, 1, 0, 0);
      first_at[key(p, 4)] = -1;
    end
    run_until(start - 10);
    stream_on = 1;
    run_until(start + 120);
    stream_on = 0;

    r = r_handshake.exists(key(burst_source, 2)) ? r_handshake[key(burst_source, 2)] : -1;
    pins = beat_cycle.exists(key(burst_source, 2)) ? beat_cycle[key(burst_source, 2)] : -1;
    prior_pins = beat_cycle.exists(key(burst_source, 1)) ? beat_cycle[key(burst_source, 1)] : -1;
    $display("load_burst pool %0d: %0d cycles with a head load beside an intake write", pool, shared_cycles);
    $display("load_burst pool %0d: %0d stream fragments; source 40 head promoted in cycle %0d, beat 1 on the beat_ pins in cycle %0d; beat 2 R handshake in cycle %0d, on the beat_ pins in cycle %0d, %0d cycles after its R handshake",
             pool, stream_sent, burst_promoted, prior_pins, r, pins, pins - r);
    if (r < 0 || pins < 0) begin
      fail("source 40 beat 2 was not pushed");
    end else begin
      if (r < prior_pins + 5) fail($sformatf("R handshake of beat 2 in cycle %0d is before beat 1 has left the return port (cycle %0d)", r, prior_pins + 4));
      if (pins - r != 4) fail($sformatf("beat 2 on the beat_ pins %0d cycles after its R handshake, the plan counts 4", pins - r));
    end
  endtask

  // RANDOM ROUND ROBIN
  // Five sources hold their tokens here, three fragments each, and every
  // beat comes back at a random cycle, so that some second beats are late
  // and the round robin grants in consecutive cycles. A late second beat
  // chosen while a source waits can move the position back below a source
  // that has already passed it, which may then pass it once more.
  task automatic rr_random(input int seed);
    int start;
    int sources [5] = '{3, 5, 6, 8, 9};
    void'($urandom(seed));
    start = 200;
    watched = '{3, 5, 6, 8, 9};
    foreach (sources[index]) hold_source[sources[index]] = 1;
    foreach (sources[index]) hold_until[sources[index]] = 100000;
    for (int f = 0; f < 3; f++) begin
      foreach (sources[index]) add(sources[index], 2 * f, f == 2, 0, 0);
    end
    foreach (sources[index]) lane(100 + index, 1, sources[index]);
    run_until(start - 20);
    foreach (slot_source[slot]) begin
      if (slot_source[slot] >= 0) begin
        answer_cycle[slot] = start + int'($urandom_range(0, 40));
        second_answer[slot] = answer_cycle[slot] + int'($urandom_range(0, 12));
      end
    end
    run_until(start + 200);
    if (push_order.size() != 30) fail($sformatf("%0d beats pushed, expected 30", push_order.size()));
    $write("rr_random seed %0d: most first beats granted while a source may push, round robin and lane:", seed);
    foreach (watched[index]) begin
      foreach (watched[other]) begin
        if (index != other) $write(" %0d by %0d %0d+%0d", watched[index], watched[other], worst_pass[watched[index]][watched[other]], worst_lane_pass[watched[index]][watched[other]]);
      end
    end
    $display("");
    $display("rr_random seed %0d: %0d late second beats in one wait at most, round robin passes beyond them %0d (bound %0d), lane passes beyond the arrivals %0d",
             seed, most_late, worst_excess, RR_BOUND, worst_lane_excess);
  endtask

  initial begin
    int d_offset;
    int a_offset;
    int r_offset;
    int stream_offset;
    foreach (slot_source[slot]) begin
      slot_source[slot] = -1;
      answer_cycle[slot] = -1;
      second_answer[slot] = -1;
    end
    if (!$value$plusargs("mode=%s", mode)) mode = "round_robin";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("d_offset=%d", d_offset)) d_offset = 1;
    if (!$value$plusargs("a_offset=%d", a_offset)) a_offset = 5;
    if (!$value$plusargs("r_offset=%d", r_offset)) r_offset = 9;
    if (!$value$plusargs("stream_offset=%d", stream_offset)) stream_offset = -4;
    frst_n = 1'b0;
    run_until(10);
    frst_n = 1'b1;
    if (mode == "round_robin") round_robin(d_offset, a_offset);
    if (mode == "rr_random") begin
      int seed;
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      rr_random(seed);
    end
    if (mode == "load_burst") begin
      int pool;
      if (!$value$plusargs("pool=%d", pool)) pool = 11;
      load_burst(pool);
    end
    if (mode == "table_port") table_port(r_offset, stream_offset, $test$plusargs("early"));
    if (errors == 0) $display("DIRECTED PASS %s", mode);
    $finish;
  end

endmodule
