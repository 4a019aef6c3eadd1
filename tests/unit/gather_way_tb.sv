// Unit testbench of gather_way with a reordering AXI memory and three modelled neighbour ways.
`timescale 1ns / 1ps

module gather_way_tb;

  localparam int OWN = 2;
  localparam int SOURCES_USED = 6;
  localparam int MAX_FRAGS = 160;
  localparam int PARK = 4;                  // token locations 0 to 3 are ways
  localparam int IN_FLIGHT = 5;             // queued on a tok_in_ lane towards this way
  localparam int SLOTS = 128;
  localparam int QUEUE_ENTRIES = 7;         // AR requests stored behind the AR register
  localparam int READ_WINDOW = 17;

  `include "gather_way_dut.svh"

  initial m_axi_arready = 1'b0;

  // MEMORY CONTENTS
  function automatic logic [255:0] memory_data(input logic [33:0] granule, input logic beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = (granule[31:0] * 32'h9E3779B1) ^ (32'(word) * 32'h85EBCA6B) ^ {beat, granule[33:32], 29'h5A5A};
    end
    return data;
  endfunction

  function automatic logic memory_error(input logic [33:0] granule, input logic beat);
    logic [31:0] mix;
    mix = (granule[31:0] ^ {31'd0, beat}) * 32'h27D4EB2D;
    return mix[31:28] == 4'd9;
  endfunction

  // TRAFFIC STATE
  int errors = 0;
  int cycle = 0;
  string mode;
  int source_id [SOURCES_USED];
  int frag_count [SOURCES_USED];
  int frag_way [SOURCES_USED][MAX_FRAGS];
  logic [33:0] frag_granule [SOURCES_USED][MAX_FRAGS];
  bit frag_first [SOURCES_USED][MAX_FRAGS];     // first fragment of a burst
  bit frag_park [SOURCES_USED][MAX_FRAGS];      // next_park on this fragment
  bit frag_last_flag [SOURCES_USED][MAX_FRAGS];
  int walked [SOURCES_USED];                    // fragments walked so far
  int expect_beat [SOURCES_USED];               // beats delivered so far
  int token_at [SOURCES_USED];                  // way, PARK or IN_FLIGHT
  int token_frag [SOURCES_USED];                // fragment the token is for
  int token_ready_cycle [SOURCES_USED];         // a modelled way may deliver from this cycle
  int record [SOURCES_USED];                    // first fragment waiting for a parked token
  int credits;                                  // walker credits not yet used

  // credit rule, counted from the cycle after the way leaves reset
  int granted = 0;                              // frag_credit pulses
  int sent = 0;                                 // fragments sent to this way
  int slots_freed = 0;                          // second beats pushed
  int arrived_in_bank [2];                      // fragments taken in, by fragment table bank
  int freed_in_bank [2];
  int slot_taken [SOURCES_USED][MAX_FRAGS];     // slot that each fragment took
  int arriving [$];                             // fragments sent and not yet taken in, source index * MAX_FRAGS + fragment
  int presented = 0;                            // requests placed on AR, in AR order
  logic ar_held = 1'b0;                         // the request on AR in the last cycle stays there
  int place_of_slot [128];                      // AR place of the read that holds each slot
  bit answered [int];                           // places after the oldest whose last R beat was taken
  int place_cycle [int];                        // cycle in which each place went onto AR
  int oldest = 0;                               // oldest place still waiting for its last R beat
  int window_max = 0;                           // widest span from the oldest read to a new request
  int read_time_max = 0;                        // longest time from AR to a read's last R beat
  int overtaken_max = 0;                        // most younger reads answered before an older one
  logic reset_sampled = 1'b0;                   // frst_n at the edge before the last
  bit reset_entry_cycle = 1'b0;                 // the way's cycle 1 of reset, when the credit rule is not held
  logic credit_sampled = 1'b0;
  logic [3:0] frag_cache [SOURCES_USED][MAX_FRAGS];
  logic [2:0] frag_prot [SOURCES_USED][MAX_FRAGS];
  int r_cycle [SOURCES_USED][MAX_FRAGS][2];     // R handshake of each beat
  logic [33:0] granule_of_slot [128];
  int source_of_slot [128];
  int frag_of_slot [128];
  bit slot_busy [128];
  int last_second_cycle [SOURCES_USED];
  int forced_source = -1;
  int release_check [SOURCES_USED];
  int release_cycle = 0;                        // cycle 0 of the last reset release
  int first_r_offer = -1;                       // cycle after release of the first R beat offered
  int first_pick = -1;                          // source that the walker tries first, once

  // modelled neighbours, memory and merge
  int lane_queue [4][$];
  int request_id [$];
  int beats_returned [128];
  bit r_pending = 0;
  int head_queue_fill = 0;
  int latency_max = 0;
  int gap_checks = 0;
  int credit_waits = 0;                         // cycles in which the walker waits for a credit
  int held_max = 0;                             // most slots held at once
  int token_in_cycle [SOURCES_USED];
  int last_ar_valid = 0;
  logic [39:0] last_araddr;
  logic [6:0] last_arid;
  logic [3:0] last_arcache;
  logic [2:0] last_arprot;
  int r_gap = 0;
  int r_spacing = 0;                            // idle cycles after each R beat
  int ar_ready_percent = 70;
  int r_valid_percent = 80;
  int walk_percent = 60;
  int pop_percent = 80;
  int neighbour_delay_max = 6;
  int cache_change_percent = 2;
  bit in_order_memory = 0;
  int align_cycle = -1;                         // five_tokens: the cycle in which the neighbours pass their tokens
  int frag_offset = 0;                          // and the offset of the frag_token from it
  int five_at_once = 0;                         // cycles with four lanes and a frag_token at the pins
  bit youngest_first = 0;
  bit trace = 0;
  logic [3:0] cache_now = 4'd3;
  logic [2:0] prot_now = 3'd0;

  function automatic int index_of(input int source);
    for (int i = 0; i < SOURCES_USED; i++) begin
      if (source_id[i] == source) return i;
    end
    return -1;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d %s: %s", cycle, mode, message);
    if (errors > 10) begin
      $finish;
    end
  endtask

  // CREDIT RULE AND READ WINDOW
  // Called first in every cycle, before this cycle's frees are counted. A
  // request that is new on AR left the store in the cycle before, so the
  // store entry is free for the credit in this cycle. The way's credit is
  // high exactly while the credits granted and not yet used stay below the
  // free slots of each fragment table bank and the free store entries. A
  // fragment's bank depends on the way's own table reads in the cycle in
  // which it is taken in, so the bench reads the slot from the allocation
  // then, counts it from the next cycle and holds the AR to it. A way in
  // reset, one cycle behind frst_n, grants nothing and forgets every count.
  task automatic check_credit();
    bit expected;
    if (m_axi_arvalid && !ar_held) begin
      if (presented - oldest >= READ_WINDOW) begin
        fail($sformatf("request %0d on AR while request %0d waits for its last R beat", presented, oldest));
      end
      if (presented - oldest + 1 > window_max) window_max = presented - oldest + 1;
      place_of_slot[m_axi_arid] = presented;
      place_cycle[presented] = cycle;
      presented++;
    end
    expected = reset_sampled && (granted - arrived_in_bank[1] - freed_in_bank[0] < SLOTS / 2) && (granted - arrived_in_bank[0] - freed_in_bank[1] < SLOTS / 2)
               && (granted - presented < QUEUE_ENTRIES);
    if (frag_credit !== expected && !reset_entry_cycle) begin
      fail($sformatf("frag_credit %b, expected %b with %0d granted, %0d and %0d taken in to banks 0 and 1, %0d and %0d freed, %0d requests on AR", frag_credit, expected, granted,
                     arrived_in_bank[0], arrived_in_bank[1], freed_in_bank[0], freed_in_bank[1], presented));
    end
    if (dut.alloc_valid && arriving.size() > 0) begin
      int taken;
      taken = arriving.pop_front();
      slot_taken[taken / MAX_FRAGS][taken % MAX_FRAGS] = int'(dut.alloc_slot);
      arrived_in_bank[dut.alloc_slot[0]]++;
    end else if (dut.alloc_valid) begin
      fail("a fragment taken in that was not sent");
    end
    if (frag_credit === 1'b1) begin
      granted++;
      credits++;
    end
    if ((granted - slots_freed > SLOTS || granted - presented > QUEUE_ENTRIES) && !reset_entry_cycle && reset_sampled) begin
      fail("credits beyond the free slots or the free AR queue entries");
    end
    if (sent > granted) fail("more fragments than credits");
    if (!reset_sampled) begin
      granted = 0;
      sent = 0;
      slots_freed = 0;
      arrived_in_bank = '{0, 0};
      freed_in_bank = '{0, 0};
      arriving.delete();
      presented = 0;
      answered.delete();
      place_cycle.delete();
      oldest = 0;
      credits = 0;
    end
    reset_sampled = frst_n;
  endtask

  // The last R beat of a read closes its place in the window.
  always @(posedge fclk) begin
    ar_held = m_axi_arvalid && !m_axi_arready;
    if (m_axi_rvalid && m_axi_rready && m_axi_rlast) begin
      int place;
      int overtaken;
      place = place_of_slot[m_axi_rid];
      overtaken = 0;
      foreach (answered[later]) begin
        if (later > place) overtaken++;
      end
      if (overtaken > overtaken_max) overtaken_max = overtaken;
      if (cycle - place_cycle[place] > read_time_max) read_time_max = cycle - place_cycle[place];
      answered[place] = 1'b1;
      while (answered.exists(oldest)) begin
        answered.delete(oldest);
        place_cycle.delete(oldest);
        oldest++;
      end
    end
  end

  // A second beat on the beat_ pins frees its fragment's slot.
  task automatic count_free();
    if (beat_valid && beat_seq[0]) begin
      slots_freed++;
      freed_in_bank[slot_taken[index_of(int'(beat_source))][int'(beat_seq) / 2] % 2]++;
    end
  endtask

  // A cycle with no traffic from the environment.
  task automatic quiet_cycles(input int count);
    repeat (count) begin
      @(negedge fclk);
      check_credit();
      count_free();
    end
  endtask

  // frag_credit comes from a flop, so the inputs that change at the falling
  // edge must not move it before the next rising edge.
  always @(negedge fclk) begin
    credit_sampled = frag_credit;
    #0.3;
    if (frag_credit !== credit_sampled) fail("frag_credit moved between clock edges");
  end

  // TRAFFIC SET-UP
  task automatic build_traffic(input int fragments, input int way_pattern, input int sources);
    for (int s = 0; s < SOURCES_USED; s++) begin
      if (way_pattern == 4) begin
        frag_count[s] = (s < 4) ? 2 : (s == 4) ? 1 : 0;
      end else begin
        frag_count[s] = (s < sources) ? fragments : 0;
      end
      walked[s] = 0;
      expect_beat[s] = 0;
      token_at[s] = PARK;
      token_frag[s] = 0;
      token_ready_cycle[s] = 0;
      record[s] = -1;
      token_in_cycle[s] = -1;
      last_second_cycle[s] = -10;
      release_check[s] = -1;
      for (int i = 0; i < frag_count[s]; i++) begin
        r_cycle[s][i][0] = -1;
        r_cycle[s][i][1] = -1;
        case (way_pattern)
          0: frag_way[s][i] = OWN;
          1: frag_way[s][i] = (i % 2 == 0) ? OWN : (OWN + 1 + (i / 2) % 3) % 4;
          2: frag_way[s][i] = ((i % 5) < 2) ? OWN : (OWN + 1 + (i % 3)) % 4;
          4: frag_way[s][i] = (i == 0 && s < 4) ? (OWN + 1 + s % 3) % 4 : OWN;
          default: frag_way[s][i] = ($urandom_range(0, 99) < 45) ? OWN : (OWN + $urandom_range(1, 3)) % 4;
        endcase
        frag_granule[s][i] = {$urandom(), 2'($urandom())};
        frag_first[s][i] = (i == 0);
        frag_park[s][i] = (i == frag_count[s] - 1);
        frag_last_flag[s][i] = (i == frag_count[s] - 1);
      end
      // source 3 parks after its first fragment and records this way
      if (way_pattern == 4 && s == 3) begin
        frag_last_flag[s][0] = 1'b1;
        frag_first[s][1] = 1'b1;
        frag_park[s][0] = 1'b1;
      end
      // burst ends, some linked to the next burst and some parking the token
      if (way_pattern == 3) begin
        for (int i = 3; i < frag_count[s] - 1; i++) begin
          if ($urandom_range(0, 99) < 15) begin
            frag_last_flag[s][i] = 1'b1;
            frag_first[s][i + 1] = 1'b1;
            frag_park[s][i] = ($urandom_range(0, 1) == 1);
          end
        end
      end
    end
    for (int slot = 0; slot < 128; slot++) begin
      slot_busy[slot] = 0;
      beats_returned[slot] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
    end
    request_id.delete();
    r_pending = 0;
    last_ar_valid = 0;
    head_queue_fill = 0;
    forced_source = -1;
  endtask

  // TOKEN MOVES
  // A token released for fragment 'next' goes to that fragment's way, or
  // parks and is sent on the park lane to a first fragment already walked.
  task automatic pass_token(input int s, input int next, input bit parks, input int sender);
    int target;
    token_frag[s] = next;
    if (next >= frag_count[s]) begin
      token_at[s] = PARK;
      return;
    end
    if (parks) begin
      if (record[s] != next) begin
        token_at[s] = PARK;
        return;
      end
      record[s] = -1;
      sender = OWN;
    end
    target = frag_way[s][next];
    if (target == OWN) begin
      token_at[s] = IN_FLIGHT;
      lane_queue[sender].push_back(s);
    end else begin
      token_at[s] = target;
      token_ready_cycle[s] = cycle + ((sender == OWN) ? 3 : ((target == sender) ? 1 : 2)) + $urandom_range(0, neighbour_delay_max);
    end
  endtask

  // ONE CYCLE OF THE ENVIRONMENT
  // Runs at the falling edge: DUT outputs are those of the current cycle, and
  // the inputs set here are taken at the next rising edge.
  task automatic step();
    int s;
    int slot;
    int pick;
    bit sent_frag;
    bit ready_now;

    cycle++;
    check_credit();
    if (tok_in_valid == 4'b1111 && frag_valid && frag_token) five_at_once++;
    count_free();
    if (sent - slots_freed > held_max) held_max = sent - slots_freed;
    if (trace) begin
      $display("%0d: frag %b/%0d/%0d tok_in %b tok_out %b/%0d/%0d/%b beat %b/%0d/%0d ar %b/%b/%0d r %b/%b/%0d/%b credit %b", cycle, frag_valid, frag_source, frag_seq, tok_in_valid,
               tok_out_valid, tok_out_source, tok_out_way, tok_out_park, beat_valid, beat_source, beat_seq, m_axi_arvalid, m_axi_arready, m_axi_arid,
               m_axi_rvalid, m_axi_rready, m_axi_rid, m_axi_rlast, beat_credit);
    end

    // head queue and merge
    if (beat_valid) begin
      s = index_of(int'(beat_source));
      head_queue_fill++;
      if (head_queue_fill > 4) fail("head queue overrun");
      if (s < 0) begin
        fail($sformatf("beat of unknown source %0d", beat_source));
      end else begin
        int frag;
        logic beat;
        frag = expect_beat[s] / 2;
        beat = expect_beat[s][0];
        if (beat_seq != 12'(expect_beat[s])) begin
          fail($sformatf("source %0d seq %0d, expected %0d", beat_source, beat_seq, expect_beat[s]));
        end else if (frag_way[s][frag] != OWN) begin
          fail($sformatf("source %0d seq %0d belongs to way %0d", beat_source, beat_seq, frag_way[s][frag]));
        end else begin
          if (beat_data != memory_data(frag_granule[s][frag], beat)) fail($sformatf("data of source %0d seq %0d", beat_source, beat_seq));
          if (beat_error != memory_error(frag_granule[s][frag], beat)) fail($sformatf("error flag of source %0d seq %0d", beat_source, beat_seq));
          if (stat_error != beat_error) fail("stat_error differs from beat_error");
          if (beat_last != (beat && frag_last_flag[s][frag])) fail($sformatf("last flag of source %0d seq %0d", beat_source, beat_seq));
          if (r_cycle[s][frag][beat] < 0) fail($sformatf("source %0d seq %0d pushed before its R beat", beat_source, beat_seq));
          if (mode == "latency") begin

            if (cycle - r_cycle[s][frag][beat] > latency_max) latency_max = cycle - r_cycle[s][frag][beat];
            if (cycle - r_cycle[s][frag][beat] != 4) fail($sformatf("due beat took %0d cycles", cycle - r_cycle[s][frag][beat]));
          end
          // with the data held, a token from another way is used at once
          if (token_in_cycle[s] >= 0 && !beat) begin
            if (mode == "handoff" && r_cycle[s][frag][0] >= 0 && r_cycle[s][frag][0] < token_in_cycle[s]) begin
              gap_checks++;
              if (cycle != token_in_cycle[s] + 3) fail($sformatf("first beat %0d cycles after its token", cycle - token_in_cycle[s]));
            end
            token_in_cycle[s] = -1;
          end
          // and a fragment that follows one of its own goes out right behind it
          if (!beat && frag > 0 && frag_way[s][frag - 1] == OWN && !frag_park[s][frag - 1] && mode == "pairs" && walked[s] == frag_count[s]) begin
            if (r_cycle[s][frag][0] >= 0 && r_cycle[s][frag][0] < last_second_cycle[s] - 2) begin
              gap_checks++;
              if (cycle != last_second_cycle[s] + 1) fail($sformatf("gap of %0d cycles between fragments of one way", cycle - last_second_cycle[s] - 1));
            end
          end
          if (beat) begin
            last_second_cycle[s] = cycle;
          end
          // a first beat pushed while its second was held is followed by that second beat
          if (forced_source >= 0 && !(s == forced_source && beat)) fail($sformatf("beat of source %0d pushed between the two beats of a fragment", beat_source));
          forced_source = (!beat && r_cycle[s][frag][1] >= 0 && r_cycle[s][frag][1] <= cycle - 4) ? s : -1;
          expect_beat[s]++;
          // fragment kept by this way: the token is for the next one now
          if (beat && frag + 1 < frag_count[s] && frag_way[s][frag + 1] == OWN && !frag_park[s][frag] && token_frag[s] == frag) begin
            token_frag[s] = frag + 1;
          end
        end
      end
    end else begin
      if (stat_error) fail("stat_error without a beat");
      if (forced_source >= 0) fail("no beat in the cycle after a first beat whose second was held");
      forced_source = -1;
    end
    beat_credit <= 1'b0;
    if (head_queue_fill > 0 && $urandom_range(0, 99) < pop_percent) begin
      head_queue_fill--;
      beat_credit <= 1'b1;
    end

    // a token given up in the previous cycle went with a first beat now
    for (s = 0; s < SOURCES_USED; s++) begin
      if (release_check[s] >= 0 && expect_beat[s] < 2 * release_check[s] + 1) begin
        fail($sformatf("token of source %0d left without the first beat of fragment %0d", source_id[s], release_check[s]));
      end
      release_check[s] = -1;
    end

    // tokens given up by this way
    if (tok_out_valid) begin
      s = index_of(int'(tok_out_source));
      if (s < 0 || token_at[s] != OWN) begin
        fail($sformatf("token of source %0d given up but not held", tok_out_source));
      end else begin
        int frag;
        frag = token_frag[s];
        if (tok_out_park != frag_park[s][frag]) fail($sformatf("park flag of source %0d", tok_out_source));
        if (!tok_out_park && tok_out_way != 2'(frag_way[s][frag + 1])) fail($sformatf("token of source %0d sent to way %0d", tok_out_source, tok_out_way));
        if (!tok_out_park && frag_way[s][frag + 1] == OWN) fail("token sent out to the own way");
        release_check[s] = frag;
        pass_token(s, frag + 1, tok_out_park, OWN);
      end
    end

    // modelled neighbour ways deliver their fragments
    for (s = 0; s < SOURCES_USED; s++) begin
      if (token_at[s] < 4 && token_at[s] != OWN && cycle >= token_ready_cycle[s] && token_frag[s] < walked[s] && (mode != "five_tokens" || cycle >= align_cycle)) begin
        int frag;
        frag = token_frag[s];
        if (expect_beat[s] != 2 * frag) begin
          fail($sformatf("source %0d at beat %0d when way %0d delivers fragment %0d", source_id[s], expect_beat[s], token_at[s], frag));
        end
        expect_beat[s] = 2 * frag + 2;
        pass_token(s, frag + 1, frag_park[s][frag], token_at[s]);
      end
    end

    // token lanes into this way
    tok_in_valid <= '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_queue[lane].size() > 0) begin
        s = lane_queue[lane].pop_front();
        tok_in_valid[lane] <= 1'b1;
        tok_in_source[6*lane +: 6] <= 6'(source_id[s]);
        token_at[s] = OWN;
        token_in_cycle[s] = cycle;
      end
    end

    // register writes to AXI_ATTR, taken with fragments sent in this cycle
    if ($urandom_range(0, 99) < cache_change_percent) begin
      cache_now = 4'($urandom());
      prot_now = 3'($urandom());
    end
    cfg_arcache <= cache_now;
    cfg_arprot <= prot_now;

    // walker
    frag_valid <= 1'b0;
    frag_token <= 1'b0;
    sent_frag = 0;
    if ($urandom_range(0, 99) < walk_percent) begin
      pick = $urandom_range(0, SOURCES_USED - 1);
      if (first_pick >= 0) pick = first_pick;
      if (walked[pick] < frag_count[pick] && frag_way[pick][walked[pick]] == OWN && credits == 0) credit_waits++;
      for (int tries = 0; tries < SOURCES_USED && !sent_frag; tries++) begin
        s = (pick + tries) % SOURCES_USED;
        if (walked[s] < frag_count[s] && !(frag_first[s][walked[s]] && record[s] >= 0) && (frag_way[s][walked[s]] != OWN || credits > 0) &&
            (mode != "five_tokens" || s != 4 || cycle == align_cycle + frag_offset)) begin
          int frag;
          bit with_token;
          frag = walked[s];
          with_token = 0;
          if (frag_first[s][frag] && (frag == 0 || frag_park[s][frag - 1])) begin
            if (token_at[s] == PARK && token_frag[s] == frag) begin
              with_token = 1;
            end else begin
              record[s] = frag;
            end
          end
          if (with_token) begin
            token_at[s] = frag_way[s][frag];
            // pin register, slot allocation, list append and decision in the receiving way
            token_ready_cycle[s] = cycle + 4 + $urandom_range(0, neighbour_delay_max);
          end
          walked[s]++;
          sent_frag = 1;
          first_pick = -1;
          if (frag_way[s][frag] == OWN) begin
            credits--;
            arriving.push_back(s * MAX_FRAGS + frag);
            sent++;
            frag_valid <= 1'b1;
            frag_addr <= frag_granule[s][frag];
            frag_source <= 6'(source_id[s]);
            frag_seq <= 12'(2 * frag);
            frag_next_park <= frag_park[s][frag];
            frag_next_way <= frag_park[s][frag] ? 2'd0 : 2'(frag_way[s][frag + 1]);
            frag_last <= frag_last_flag[s][frag];
            frag_token <= with_token;
            frag_cache[s][frag] = cache_now;
            frag_prot[s][frag] = prot_now;
          end
        end
      end
    end

    // AR channel
    if (last_ar_valid != 0) begin
      if (!m_axi_arvalid) fail("arvalid fell without a handshake");
      if (m_axi_araddr != last_araddr || m_axi_arid != last_arid || m_axi_arcache != last_arcache || m_axi_arprot != last_arprot) begin
        fail("AR changed while waiting for arready");
      end
    end
    ready_now = ($urandom_range(0, 99) < ar_ready_percent);
    m_axi_arready <= ready_now;
    last_ar_valid = 0;
    if (m_axi_arvalid) begin
      if (ready_now) begin
        slot = int'(m_axi_arid);
        if (m_axi_arlen != 8'd1 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'b01 || m_axi_araddr[5:0] != 6'd0) fail("AR burst fields");
        if (slot_busy[slot]) fail($sformatf("arid %0d reused while in flight", slot));
        slot_busy[slot] = 1;
        granule_of_slot[slot] = m_axi_araddr[39:6];
        source_of_slot[slot] = -1;
        for (int t = 0; t < SOURCES_USED; t++) begin
          for (int i = 0; i < frag_count[t]; i++) begin
            if (frag_way[t][i] == OWN && i < walked[t] && frag_granule[t][i] == m_axi_araddr[39:6]) begin
              source_of_slot[slot] = t;
              frag_of_slot[slot] = i;
            end
          end
        end
        if (source_of_slot[slot] < 0) begin
          fail("AR for an address that was not sent");
        end else if (m_axi_arcache != frag_cache[source_of_slot[slot]][frag_of_slot[slot]] || m_axi_arprot != frag_prot[source_of_slot[slot]][frag_of_slot[slot]]) begin
          fail("ARCACHE or ARPROT differs from AXI_ATTR when the fragment was sent");
        end else if (slot != slot_taken[source_of_slot[slot]][frag_of_slot[slot]]) begin
          fail($sformatf("arid %0d for a fragment that took slot %0d", slot, slot_taken[source_of_slot[slot]][frag_of_slot[slot]]));
        end
        beats_returned[slot] = 0;
        request_id.push_back(slot);
      end else begin
        last_ar_valid = 1;
        last_araddr = m_axi_araddr;
        last_arid = m_axi_arid;
        last_arcache = m_axi_arcache;
        last_arprot = m_axi_arprot;
      end
    end

    // R channel: the two beats of an ID in order, IDs in any order
    if (r_pending) begin
      if (m_axi_rready) begin
        r_pending = 0;
        r_cycle[source_of_slot[m_axi_rid]][frag_of_slot[m_axi_rid]][m_axi_rlast] = cycle;
      end
    end else begin
      m_axi_rvalid <= 1'b0;
      if (r_gap > 0) begin
        r_gap--;
      end else if (request_id.size() > 0 && $urandom_range(0, 99) < r_valid_percent) begin
        int position;
        if (youngest_first) begin
          position = request_id.size() - 1;
        end else begin
          position = in_order_memory ? 0 : $urandom_range(0, request_id.size() - 1);
        end
        slot = request_id[position];
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= 7'(slot);
        m_axi_rlast <= (beats_returned[slot] == 1);
        m_axi_rdata <= memory_data(granule_of_slot[slot], beats_returned[slot][0]);
        m_axi_rresp <= memory_error(granule_of_slot[slot], beats_returned[slot][0]) ? 2'b10 : 2'b00;
        if (m_axi_rready && source_of_slot[slot] >= 0) begin
          r_cycle[source_of_slot[slot]][frag_of_slot[slot]][beats_returned[slot]] = cycle;
        end
        beats_returned[slot]++;
        if (beats_returned[slot] == 2) begin
          request_id.delete(position);
          slot_busy[slot] = 0;
        end
        if (!m_axi_rready) begin
          r_pending = 1;
        end
        if (mode == "after_reset" && first_r_offer < 0) begin
          first_r_offer = cycle - release_cycle;
          if (!m_axi_rready) fail($sformatf("first R beat after release offered in cycle %0d and not taken", first_r_offer));
        end
        r_gap = r_spacing;
      end
    end
  endtask

  // RUNS
  task automatic do_reset();
    frst_n <= 1'b0;
    quiet_cycles(10);
    frst_n <= 1'b1;
    quiet_cycles(3);
  endtask

  function automatic bit all_done();
    for (int s = 0; s < SOURCES_USED; s++) begin
      if (expect_beat[s] != 2 * frag_count[s]) return 0;
    end
    return 1;
  endfunction

  task automatic run(input int limit);
    int start;
    start = cycle;
    while (!all_done() || credits != QUEUE_ENTRIES || head_queue_fill != 0) begin
      @(negedge fclk);
      step();
      if (cycle - start > limit) begin
        fail("run did not finish");
        for (int s = 0; s < SOURCES_USED; s++) begin
          $display("  source %0d: beat %0d of %0d, walked %0d, token at %0d for fragment %0d", source_id[s], expect_beat[s], 2 * frag_count[s], walked[s], token_at[s], token_frag[s]);
        end
        return;
      end
    end
    // the merge's last credit pulse still has to reach the way
    frag_valid <= 1'b0;
    tok_in_valid <= '0;
    m_axi_rvalid <= 1'b0;
    quiet_cycles(1);
    beat_credit <= 1'b0;
    quiet_cycles(3);
    if (!stat_idle || stat_outstanding != 0) fail("not idle at the end");
  endtask

  // RESET CHECK
  // frst_n falls before rising edge 0, the way's own reset register takes
  // it there, and from cycle 2 every handshake output must be low.
  task automatic reset_in_traffic();
    int first_credit;
    int first_fragment;
    mode = "reset";
    build_traffic(60, 3, SOURCES_USED);
    for (int i = 0; i < 150; i++) begin
      @(negedge fclk);
      step();
    end
    frst_n <= 1'b0;
    // cycle i + 1 after the edge that takes frst_n low. In cycle 1 a request that left the AR store
    // in cycle 0 is dropped from AR with arvalid, so the bench cannot count its store entry, and
    // the interface gives frag_credit low only from cycle 2.
    for (int i = 0; i < 10; i++) begin
      @(negedge fclk);
      reset_entry_cycle = i == 0;
      check_credit();
      reset_entry_cycle = 1'b0;
      if (m_axi_arvalid || m_axi_rready) begin
        fail($sformatf("memory port active in cycle %0d after reset", i + 1));
      end
      if (i >= 1 && (beat_valid || tok_out_valid || frag_credit)) begin
        fail($sformatf("port active in cycle %0d after reset", i + 1));
      end
      // the memory and the spine keep driving for a while, which the way must ignore
      if (i == 6) begin
        m_axi_rvalid <= 1'b0;
        frag_valid <= 1'b0;
        tok_in_valid <= '0;
        beat_credit <= 1'b0;
      end
    end
    frst_n <= 1'b1;
    release_cycle = cycle;

    // the walker sends a fragment of its own way, with its parked token, in the
    // cycle of the first frag_credit pulse, the first that the credit allows
    mode = "after_reset";
    walk_percent = 100;
    build_traffic(50, 0, SOURCES_USED);
    first_credit = -1;
    first_fragment = -1;
    first_r_offer = -1;

    // The first fragments of sources 0 to 2 went to the other three ways, which were not
    // reset, and their tokens come back on the three sender lanes in cycle 1, ahead of the
    // fragments that they are for
    for (int s = 0; s < 3; s++) begin
      frag_way[s][0] = (OWN + 1 + s) % 4;
      walked[s] = 1;
      expect_beat[s] = 2;
      token_frag[s] = 1;
      token_at[s] = IN_FLIGHT;
      lane_queue[frag_way[s][0]].push_back(s);
    end
    first_pick = 3;
    // cycle i + 1 after the edge that takes frst_n high
    for (int i = 0; i < 8; i++) begin
      @(negedge fclk);
      step();
      if (i == 0 && m_axi_rready) fail("rready high in cycle 1 after release");
      if (i == 1 && !m_axi_rready) fail("rready low in cycle 2 after release");
      if (i == 0 && (!stat_idle || stat_outstanding != 0)) fail("state held after reset");
      if (i == 0 && tok_in_valid != 4'b1111 - 4'(1 << OWN)) fail($sformatf("tok_in_valid %b in cycle 1 after release", tok_in_valid));
      // the walker's drive in step() is seen at once, as Verilator makes it blocking
      if (first_credit < 0 && frag_credit === 1'b1) first_credit = i + 1;
      if (frag_valid && first_fragment < 0) begin
        first_fragment = i + 1;
        if (!frag_token || first_fragment != first_credit) begin
          fail($sformatf("first fragment after release in cycle %0d, token %b, first credit in cycle %0d", first_fragment,
                         frag_token, first_credit));
        end
      end
    end
    if (first_fragment < 0) fail("no fragment in the first 8 cycles after release");
    $display("after reset: first frag_credit in cycle %0d, first fragment with its token in cycle %0d", first_credit,
             first_fragment);
    run(20000);
    for (int s = 0; s < 3; s++) begin
      if (expect_beat[s] < 4) begin
        fail($sformatf("source %0d's token on lane %0d in cycle 1 after release was not used", source_id[s], frag_way[s][0]));
      end
    end
    if (first_r_offer < 0) fail("no R beat offered after release");
    $display("after reset: tokens on lanes %0d %0d %0d in cycle 1 used, first R beat offered and taken in cycle %0d",
             frag_way[0][0], frag_way[1][0], frag_way[2][0], first_r_offer);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    source_id = '{0, 5, 17, 33, 40, 63};
    mode = "start";
    do_reset();

    // due beats from an in-order memory, one source, every fragment here
    mode = "latency";
    ar_ready_percent = 100;
    r_valid_percent = 100;
    in_order_memory = 1;
    walk_percent = 100;
    pop_percent = 100;
    r_spacing = 4;
    build_traffic(24, 0, 1);
    begin
      // R beats spaced so that each one is due on arrival
      int start;
      start = cycle;
      while (!all_done() || credits != QUEUE_ENTRIES || head_queue_fill != 0) begin
        @(negedge fclk);
        step();
        if (cycle - start > 3000) begin
          fail("latency run did not finish");
          break;
        end
      end
    end
    $display("FIGURE due_beat_latency_cycles %0d", latency_max);
    mode = "idle";
    quiet_cycles(1);
    beat_credit <= 1'b0;
    quiet_cycles(3);

    // token hand-off between ways without a gap, data already held
    mode = "handoff";
    in_order_memory = 0;
    r_spacing = 0;
    neighbour_delay_max = 0;
    build_traffic(40, 1, 1);
    run(4000);
    $display("hand-off timing checks %0d", gap_checks);
    gap_checks = 0;

    // two fragments in a row in this way, then one elsewhere
    mode = "pairs";
    build_traffic(40, 2, 1);
    run(4000);
    $display("same-way timing checks %0d", gap_checks);

    // random traffic over six sources with reordering and back-pressure
    mode = "random";
    ar_ready_percent = 60;
    r_valid_percent = 70;
    walk_percent = 50;
    pop_percent = 50;
    neighbour_delay_max = 8;
    cache_change_percent = 5;
    build_traffic(MAX_FRAGS, 3, SOURCES_USED);
    run(40000);

    // fast memory, slow merge: the input buffer fills and rready falls
    mode = "backpressure";
    ar_ready_percent = 100;
    r_valid_percent = 100;
    pop_percent = 15;
    walk_percent = 90;
    build_traffic(100, 3, SOURCES_USED);
    run(40000);

    // slow merge: answered fragments pile up, the slots fill and the slot
    // count bounds the credits (a slow memory no longer fills them, because
    // the read window bounds the reads at the memory first). A credit needs
    // a free slot in each table bank, so the last slot of a bank stays free
    // once the other bank is full, and 127 slots are held at most.
    mode = "slots_full";
    r_valid_percent = 100;
    pop_percent = 2;
    walk_percent = 100;
    held_max = 0;
    build_traffic(MAX_FRAGS, 0, 2);
    run(40000);
    $display("most slots held %0d", held_max);
    if (held_max != SLOTS - 1) fail("the slots never filled");

    // a memory that answers the youngest read first: the window keeps the
    // oldest read from waiting behind more than READ_WINDOW - 1 others
    mode = "youngest_first";
    youngest_first = 1;
    ar_ready_percent = 100;
    pop_percent = 100;
    window_max = 0;
    read_time_max = 0;
    overtaken_max = 0;
    build_traffic(MAX_FRAGS, 0, 1);
    run(40000);
    youngest_first = 0;
    $display("widest read window %0d, most reads answered ahead of an older one %0d, longest read %0d cycles",
             window_max, overtaken_max, read_time_max);
    if (window_max != READ_WINDOW) fail($sformatf("the read window reached %0d, expected %0d", window_max, READ_WINDOW));
    if (overtaken_max != READ_WINDOW - 1) fail($sformatf("%0d younger reads answered ahead of an older one, expected %0d", overtaken_max, READ_WINDOW - 1));

    // slow AR channel: the queue fills and the walker runs out of credits
    mode = "ar_stall";
    ar_ready_percent = 8;
    pop_percent = 100;
    walk_percent = 100;
    credit_waits = 0;
    build_traffic(60, 3, SOURCES_USED);
    run(40000);
    $display("cycles waiting for a credit %0d", credit_waits);
    if (credit_waits == 0) fail("the walker never waited for a credit");
    ar_ready_percent = 100;
    r_valid_percent = 100;

    // Five tokens for this way in one cycle: three neighbours hand over,
    // source 3's token comes from the park to its record, and source 4's
    // first fragment brings its parked token. The frag_token is swept round
    // the cycle of the lanes.
    mode = "five_tokens";
    pop_percent = 100;
    walk_percent = 100;
    neighbour_delay_max = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      build_traffic(0, 4, 0);
      align_cycle = cycle + 30;
      frag_offset = offset;
      run(2000);
    end
    $display("cycles with four tok_in_ lanes and a frag_token %0d", five_at_once);
    if (five_at_once == 0) fail("five tokens never reached the way in one cycle");

    // reset in mid-traffic, then a new run
    pop_percent = 70;
    reset_in_traffic();
    build_traffic(50, 3, SOURCES_USED);
    run(20000);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
