// Unit testbench for token_router: a walker model and four way models pass tokens through it.
module token_router_tb;
  import gather_pkg::*;

  localparam int USED = 12;
  localparam int BURSTS = 150;     // per source
  localparam int TIMEOUT = 100000;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic frag_valid;
  logic [SOURCE_BITS-1:0] frag_source;
  logic [WAY_BITS-1:0] frag_way;
  logic frag_next_park;
  logic frag_token;
  logic [WAYS-1:0] tok_out_valid;
  logic [WAYS-1:0][SOURCE_BITS-1:0] tok_out_source;
  logic [WAYS-1:0][WAY_BITS-1:0] tok_out_way;
  logic [WAYS-1:0] tok_out_park;
  logic [WAYS-1:0][WAYS-1:0] tok_in_valid;
  logic [WAYS-1:0][WAYS*SOURCE_BITS-1:0] tok_in_source;
  logic [SOURCES-1:0] record_valid;
  logic [WAYS-1:0] release_valid;
  logic [WAYS-1:0][SOURCE_BITS-1:0] release_source;

  token_router u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .frag_valid(frag_valid),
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

  // SCENARIO
  // Short bursts of one to four fragments with random ways. A burst can be
  // walked once it has arrived, and the gaps between arrivals are often long
  // enough for the last fragment of a burst to carry next_park. Half of the
  // first fragments go to way 0, so that parked tokens queue for its park
  // lane while later fragments of their bursts are sent.
  int used_source [USED] = '{0, 1, 2, 3, 5, 17, 30, 31, 32, 33, 62, 63};
  int frag_way_of [SOURCES][$];
  bit frag_first [SOURCES][$];
  bit frag_last_of [SOURCES][$];
  int frag_arrival [SOURCES][$];
  int cycle;

  initial begin
    for (int index = 0; index < USED; index++) begin
      int source;
      int arrival;
      source = used_source[index];
      arrival = 10;
      for (int burst = 0; burst < BURSTS; burst++) begin
        int length;
        length = 1 + int'($urandom_range(3));
        arrival += int'($urandom_range(100));
        for (int fragment = 0; fragment < length; fragment++) begin
          frag_way_of[source].push_back(fragment == 0 && $urandom_range(1) == 0 ? 0 : int'($urandom_range(WAYS - 1)));
          frag_first[source].push_back(fragment == 0);
          frag_last_of[source].push_back(fragment == length - 1);
          frag_arrival[source].push_back(arrival);
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // WALKER MODEL
  // One fragment a cycle from an output register. A first fragment after a
  // next_park waits while the source's record is valid, counting the one in
  // the output register.
  int sent [SOURCES];
  bit last_parked [SOURCES];
  bit register_after_park;

  always @(posedge clk) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
      register_after_park = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        sent[source] = 0;
        last_parked[source] = 1'b1;
      end
    end else begin
      int chosen;
      int offset;
      chosen = -1;
      offset = int'($urandom_range(USED - 1));
      for (int count = 0; count < USED; count++) begin
        int source;
        int index;
        bit held;
        source = used_source[(count + offset) % USED];
        index = sent[source];
        held = last_parked[source] && (record_valid[source] || (frag_valid && register_after_park && int'(frag_source) == source));
        if (chosen < 0 && index < frag_way_of[source].size() && frag_arrival[source][index] <= cycle && !held) begin
          chosen = source;
        end
      end
      if (chosen >= 0 && $urandom_range(3) != 0) begin
        int index;
        bit park;
        index = sent[chosen];
        park = frag_last_of[chosen][index] && (index + 1 >= frag_way_of[chosen].size() || frag_arrival[chosen][index + 1] > cycle);
        frag_valid <= 1'b1;
        frag_source <= SOURCE_BITS'(chosen);
        frag_way <= WAY_BITS'(frag_way_of[chosen][index]);
        frag_next_park <= park;
        register_after_park = last_parked[chosen];
        last_parked[chosen] = park;
        sent[chosen]++;
      end else begin
        frag_valid <= 1'b0;
        register_after_park = 1'b0;
      end
    end
  end

  // WAY MODELS
  // A way holding a source's token delivers the source's next fragment once
  // its data is back, then passes the token as the fragment says. The
  // fragment's next field is kept with it.
  bit holds [WAYS][SOURCES];
  int ready_at [SOURCES][int];     // the fragment's data is back from memory
  bit next_park_of [SOURCES][int];
  int next_way_of [SOURCES][int];
  int delivered [SOURCES];
  int outgoing [WAYS][$];          // source of each token waiting for tok_out_
  bit outgoing_park [WAYS][$];
  int outgoing_way [WAYS][$];
  int received [SOURCES];

  always @(posedge clk) begin
    if (!rst_n) begin
      tok_out_valid <= '0;
      for (int way = 0; way < WAYS; way++) begin
        outgoing[way].delete();
        outgoing_park[way].delete();
        outgoing_way[way].delete();
        for (int source = 0; source < SOURCES; source++) begin
          holds[way][source] = 1'b0;
        end
      end
      for (int source = 0; source < SOURCES; source++) begin
        delivered[source] = 0;
        received[source] = 0;
        ready_at[source].delete();
        next_park_of[source].delete();
        next_way_of[source].delete();
      end
    end else begin
      // tokens and fragments captured at the pins
      for (int way = 0; way < WAYS; way++) begin
        for (int lane = 0; lane < WAYS; lane++) begin
          if (tok_in_valid[way][lane]) begin
            int source;
            source = int'(tok_in_source[way][lane*SOURCE_BITS +: SOURCE_BITS]);
            if (holds[way][source]) begin
              $fatal(1, "way %0d gets a second token of source %0d", way, source);
            end
            holds[way][source] = 1'b1;
          end
        end
      end
      if (frag_valid) begin
        int source;
        int index;
        source = int'(frag_source);
        index = received[source];
        received[source]++;
        ready_at[source][index] = cycle + 8 + int'($urandom_range(40));
        next_park_of[source][index] = frag_next_park;
        next_way_of[source][index] = index + 1 < frag_way_of[source].size() ? frag_way_of[source][index + 1] : 0;
        if (frag_token) begin
          if (holds[int'(frag_way)][source]) begin
            $fatal(1, "frag_token for a token already held");
          end
          holds[int'(frag_way)][source] = 1'b1;
        end
      end

      // deliveries
      for (int way = 0; way < WAYS; way++) begin
        for (int source = 0; source < SOURCES; source++) begin
          int index;
          index = delivered[source];
          if (holds[way][source] && ready_at[source].exists(index) && frag_way_of[source][index] == way && ready_at[source][index] <= cycle) begin
            delivered[source]++;
            if (next_park_of[source][index]) begin
              holds[way][source] = 1'b0;
              outgoing[way].push_back(source);
              outgoing_park[way].push_back(1'b1);
              outgoing_way[way].push_back(0);
            end else if (next_way_of[source][index] != way) begin
              holds[way][source] = 1'b0;
              outgoing[way].push_back(source);
              outgoing_park[way].push_back(1'b0);
              outgoing_way[way].push_back(next_way_of[source][index]);
            end
          end
        end
      end

      // one token a cycle on tok_out_
      for (int way = 0; way < WAYS; way++) begin
        if (outgoing[way].size() > 0) begin
          tok_out_valid[way] <= 1'b1;
          tok_out_source[way] <= SOURCE_BITS'(outgoing[way].pop_front());
          tok_out_park[way] <= outgoing_park[way].pop_front();
          tok_out_way[way] <= WAY_BITS'(outgoing_way[way].pop_front());
        end else begin
          tok_out_valid[way] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  // Exactly one holder of each token in every cycle: parked in the router, in
  // a way, waiting in a way's outgoing queue, or on a way's tok_out_ flops.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int index = 0; index < USED; index++) begin
        int source;
        int holders;
        source = used_source[index];
        holders = int'(u_dut.parked[source]);
        for (int way = 0; way < WAYS; way++) begin
          holders += int'(holds[way][source]);
          holders += int'(tok_out_valid[way] && int'(tok_out_source[way]) == source);
          foreach (outgoing[way][entry]) begin
            holders += int'(outgoing[way][entry] == source);
          end
        end
        if (holders != 1) begin
          $fatal(1, "source %0d has %0d token holders in cycle %0d", source, holders, cycle);
        end
      end
      for (int source = 0; source < SOURCES; source++) begin
        if (u_dut.free[source] != (u_dut.parked[source] && !record_valid[source])) begin
          $fatal(1, "free flop of source %0d disagrees with parked and record", source);
        end
      end
      for (int way = 0; way < WAYS; way++) begin
        int lowest;
        lowest = -1;
        for (int source = SOURCES - 1; source >= 0; source--) begin
          if (u_dut.parked[source] && record_valid[source] && int'(u_dut.record_way[source]) == way) begin
            lowest = source;
          end
        end
        if (tok_in_valid[way][way] != (lowest >= 0) || (lowest >= 0 && int'(tok_in_source[way][way*SOURCE_BITS +: SOURCE_BITS]) != lowest)) begin
          $fatal(1, "park lane of way %0d does not carry the lowest due source", way);
        end
      end
    end
  end

  // COVERAGE
  // Three cases that the run must reach: a later fragment of a burst sent
  // while the token waits parked for its record, a token that parks in the
  // cycle in which a fragment of its source is sent, and among those a later
  // fragment of a burst whose first fragment holds the record.
  int sent_past_record;
  int parked_while_sent;
  int later_while_parking;       // a later fragment of a recorded burst sent as the token parks

  always @(posedge clk) begin
    if (!rst_n) begin
      sent_past_record = 0;
      parked_while_sent = 0;
      later_while_parking = 0;
    end else if (frag_valid) begin
      int source;
      source = int'(frag_source);
      if (u_dut.parked[source] && record_valid[source]) begin
        sent_past_record++;
      end
      if (u_dut.after_park[source] && record_valid[source]) begin
        $fatal(1, "a fragment after a next_park is sent while the record of source %0d is valid", source);
      end
      for (int way = 0; way < WAYS; way++) begin
        if (tok_out_valid[way] && tok_out_park[way] && int'(tok_out_source[way]) == source) begin
          parked_while_sent++;
          if (!u_dut.after_park[source] && record_valid[source]) begin
            later_while_parking++;
          end
        end
      end
    end
  end

  // RUN
  initial begin
    int start;
    int total;
    cycle = 0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    total = 0;
    for (int index = 0; index < USED; index++) begin
      total += frag_way_of[used_source[index]].size();
    end
    start = cycle;
    forever begin
      int done;
      @(posedge clk);
      done = 0;
      for (int index = 0; index < USED; index++) begin
        done += delivered[used_source[index]];
      end
      if (done == total) begin
        break;
      end
      if (cycle - start > TIMEOUT) begin
        $fatal(1, "deadlock: %0d of %0d fragments delivered", done, total);
      end
    end
    repeat (20) @(posedge clk);
    for (int index = 0; index < USED; index++) begin
      if (!u_dut.parked[used_source[index]] || record_valid[used_source[index]]) begin
        $fatal(1, "token of source %0d not parked at the end", used_source[index]);
      end
    end
    $display("%0d fragments delivered in order in %0d cycles", total, cycle - start);
    $display("%0d fragments sent past a parked token's record, %0d sent as their token parks, %0d of them behind a record", sent_past_record, parked_while_sent, later_while_parking);
    if (sent_past_record == 0 || parked_while_sent == 0 || later_while_parking == 0) begin
      $fatal(1, "the run missed a case it is meant to cover");
    end
    $display("PASS token_router");
    $finish;
  end

endmodule
