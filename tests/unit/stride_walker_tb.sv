// Unit testbench for stride_walker: commands in, fragments checked against a reference walk.
module stride_walker_tb #(
  parameter int CONTEXTS = 8
);
  import gather_pkg::*;

  localparam int TIMEOUT = 400000;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic command_valid;
  logic [GRANULE_BITS-1:0] command_addr;
  logic [9:0] command_line_len;
  logic [11:0] command_line_count;
  logic [17:0] command_pitch;
  logic [SOURCE_BITS-1:0] command_source;
  logic command_pop;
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
  logic idle;

  stride_walker #(
    .CONTEXTS(CONTEXTS)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .command_valid(command_valid),
    .command_addr(command_addr),
    .command_line_len(command_line_len),
    .command_line_count(command_line_count),
    .command_pitch(command_pitch),
    .command_source(command_source),
    .command_pop(command_pop),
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
    .idle(idle)
  );

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // COMMAND BUFFER MODEL
  typedef struct {
    int source;
    longint addr;
    int line_len;
    int line_count;
    int pitch;
  } command_t;

  command_t commands [$];

  // The head is presented from the falling edge, so that a pop or a push at
  // a rising edge never races the walker's registers.
  always @(negedge clk) begin
    command_valid = commands.size() > 0;
    if (commands.size() > 0) begin
      command_addr = GRANULE_BITS'(commands[0].addr);
      command_line_len = 10'(commands[0].line_len);
      command_line_count = 12'(commands[0].line_count);
      command_pitch = 18'(commands[0].pitch);
      command_source = SOURCE_BITS'(commands[0].source);
    end else begin
      command_addr = '0;
      command_line_len = '0;
      command_line_count = '0;
      command_pitch = '0;
      command_source = '0;
    end
  end

  // REFERENCE WALK
  // Each popped command adds its fragments to its source's expected list.
  typedef struct {
    longint addr;
    bit first;
    bit last;
  } fragment_t;

  fragment_t expected [SOURCES][$];

  always @(posedge clk) begin
    if (rst_n && command_pop) begin
      command_t command;
      if (commands.size() == 0) begin
        $fatal(1, "pop of an empty command buffer");
      end
      command = commands.pop_front();
      for (int line = 0; line <= command.line_count; line++) begin
        for (int granule = 0; granule <= command.line_len; granule++) begin
          fragment_t fragment;
          fragment.addr = (command.addr + longint'(line) * longint'(command.pitch) + longint'(granule)) & ((64'd1 << GRANULE_BITS) - 1);
          fragment.first = line == 0 && granule == 0;
          fragment.last = line == command.line_count && granule == command.line_len;
          expected[command.source].push_back(fragment);
        end
      end
    end
  end

  // ROUTER MODEL
  // A first fragment that follows a next_park records its way half of the
  // time, as when the token is still out, and the record is used on a park
  // lane some cycles later.
  bit last_parked [SOURCES];
  int release_at [SOURCES];
  int record_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      release_valid <= '0;
      for (int source = 0; source < SOURCES; source++) begin
        last_parked[source] = 1'b1;
        release_at[source] = -1;
      end
    end else begin
      logic [WAYS-1:0] lane_busy;
      lane_busy = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (release_at[source] == cycle + 1) begin
          int lane;
          lane = int'($urandom_range(WAYS - 1));
          if (!lane_busy[lane]) begin
            lane_busy[lane] = 1'b1;
            release_source[lane] <= SOURCE_BITS'(source);
            release_at[source] = -1;
          end else begin
            release_at[source]++;
          end
        end
      end
      release_valid <= lane_busy;
      for (int lane = 0; lane < WAYS; lane++) begin
        if (release_valid[lane]) begin
          record_valid[release_source[lane]] <= 1'b0;
        end
      end
      if (|frag_valid) begin
        int source;
        source = int'(frag_source);
        if (last_parked[source]) begin
          if (record_valid[source]) begin
            $fatal(1, "source %0d sends a first fragment while its record is valid (cycle %0d)", source, cycle);
          end
          if (int'($urandom_range(99)) < record_percent) begin
            record_valid[source] <= 1'b1;
            release_at[source] = cycle + 3 + int'($urandom_range(30));
          end
        end
        last_parked[source] = frag_next_park;
      end
    end
  end

  // WAY CREDIT MODEL
  // Each way grants a credit, at most one a cycle, while its granted and
  // unused credits are fewer than both its free slots and its free AR queue
  // entries. Queue entries leave at random, and slots whose request has left
  // are freed at random. The walker starts with no credit.
  int queue_depth;
  int ar_percent;
  int free_percent;
  bit grant_on;
  int granted [WAYS];
  int queued [WAYS];
  int taken [WAYS];

  always @(posedge clk) begin
    if (!rst_n) begin
      frag_credit <= '0;
      for (int way = 0; way < WAYS; way++) begin
        granted[way] = 0;
        queued[way] = 0;
        taken[way] = 0;
      end
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        int room;
        if (frag_valid[way]) begin
          if (granted[way] == 0) begin
            $fatal(1, "way %0d gets a fragment without a credit (cycle %0d)", way, cycle);
          end
          granted[way]--;
          queued[way]++;
          taken[way]++;
        end
        if (queued[way] > 0 && int'($urandom_range(99)) < ar_percent) begin
          queued[way]--;
        end
        if (taken[way] > queued[way] && int'($urandom_range(99)) < free_percent) begin
          taken[way]--;
        end
        room = SLOTS - taken[way] < queue_depth - queued[way] ? SLOTS - taken[way] : queue_depth - queued[way];
        if (grant_on && granted[way] < room) begin
          granted[way]++;
          frag_credit[way] <= 1'b1;
        end else begin
          frag_credit[way] <= 1'b0;
        end
      end
    end
  end

  // FRAGMENT CHECKER
  int number [SOURCES];
  int next_way [SOURCES];     // -1 when the last fragment parked
  int sent;
  int sent_window;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent = 0;
      for (int source = 0; source < SOURCES; source++) begin
        number[source] = 0;
        next_way[source] = -1;
      end
    end else if (|frag_valid) begin
      int source;
      fragment_t fragment;
      source = int'(frag_source);
      if (frag_valid != WAYS'(1) << frag_way) begin
        $fatal(1, "frag_valid does not match the fragment's way");
      end
      if (expected[source].size() == 0) begin
        $fatal(1, "unexpected fragment of source %0d", source);
      end
      fragment = expected[source].pop_front();
      if (longint'(frag_addr) != fragment.addr || frag_last != fragment.last) begin
        $fatal(1, "source %0d: fragment at %h, expected %h (last %0d)", source, frag_addr, fragment.addr, fragment.last);
      end
      if (frag_way != way_of(frag_addr)) begin
        $fatal(1, "fragment sent to the wrong way");
      end
      if (int'(frag_seq) != (2 * number[source]) % 4096) begin
        $fatal(1, "source %0d: sequence number %0d, expected %0d", source, frag_seq, (2 * number[source]) % 4096);
      end
      if (next_way[source] >= 0 && int'(frag_way) != next_way[source]) begin
        $fatal(1, "source %0d: previous fragment named way %0d, this one goes to %0d", source, next_way[source], frag_way);
      end
      if (next_way[source] < 0 && number[source] > 0 && !fragment.first) begin
        $fatal(1, "source %0d: next_park in the middle of a burst", source);
      end
      if (frag_next_park && !frag_last) begin
        $fatal(1, "next_park on a fragment that is not the last of its burst");
      end
      next_way[source] = frag_next_park ? -1 : int'(frag_next_way);
      number[source]++;
      sent++;
      sent_window++;
    end
  end

  // SCENARIOS
  task automatic reset_block();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic add_command(input int source, input longint addr, input int line_len, input int line_count, input int pitch);
    command_t command;
    command.source = source;
    command.addr = addr;
    command.line_len = line_len;
    command.line_count = line_count;
    command.pitch = pitch;
    commands.push_back(command);
  endtask

  task automatic run_until_done();
    int start;
    start = cycle;
    forever begin
      int left;
      @(posedge clk);
      left = commands.size();
      for (int source = 0; source < SOURCES; source++) begin
        left += expected[source].size();
      end
      if (left == 0 && idle) begin
        break;
      end
      if (cycle - start > TIMEOUT) begin
        $fatal(1, "walker stalled with %0d commands and fragments left", left);
      end
    end
  endtask

  task automatic set_credits(input int depth, input int ar, input int free);
    queue_depth = depth;
    ar_percent = ar;
    free_percent = free;
    grant_on = 1'b1;
  endtask

  task automatic measure(input string name, input int cycles, input int least);
    int start;
    sent_window = 0;
    start = cycle;
    repeat (cycles) @(posedge clk);
    $display("%s: %0d fragments in %0d cycles", name, sent_window, cycle - start);
    if (sent_window < least) begin
      $fatal(1, "%s below %0d fragments", name, least);
    end
  endtask

  initial begin
    cycle = 0;
    rst_n = 1'b0;

    // No fragment leaves before the first credit, and then only as many as
    // the ways grant.
    record_percent = 0;
    set_credits(8, 100, 100);
    grant_on = 1'b0;
    reset_block();
    add_command(2, 34'h3_0000_0000, 15, 3, 64);
    repeat (200) @(posedge clk);
    if (sent != 0) begin
      $fatal(1, "%0d fragments sent with no credit granted", sent);
    end
    set_credits(1, 100, 100);
    run_until_done();
    $display("first credit: none sent in 200 cycles without credit, then %0d on one credit a way", sent);

    // Random short bursts from a few sources, with holds, slow credits and
    // addresses that wrap at the top of the address space.
    record_percent = 50;
    set_credits(8, 30, 40);
    reset_block();
    for (int count = 0; count < 3000; count++) begin
      int source;
      longint addr;
      source = int'($urandom_range(5)) * 11 + int'($urandom_range(1));
      addr = {$urandom(), $urandom()} & ((64'd1 << GRANULE_BITS) - 1);
      if ($urandom_range(7) == 0) begin
        addr = (64'd1 << GRANULE_BITS) - 3;
      end
      add_command(source, addr, int'($urandom_range(5)), int'($urandom_range(3)), int'($urandom_range(3)) == 0 ? int'($urandom_range(8)) : int'($urandom()) & 18'h3FFFF);
    end
    run_until_done();
    $display("random run: %0d fragments in order", sent);

    // The same with one or two credits a way in hand, where selection must
    // take a way's last credit.
    for (int depth = 1; depth <= 2; depth++) begin
      set_credits(depth, 60, 60);
      reset_block();
      for (int count = 0; count < 400; count++) begin
        add_command(int'($urandom_range(3)) * 20, {$urandom(), $urandom()} & ((64'd1 << GRANULE_BITS) - 1), int'($urandom_range(7)), int'($urandom_range(2)), int'($urandom_range(300)));
      end
      run_until_done();
      $display("%0d credit a way: %0d fragments in order", depth, sent);
    end

    // Pairs of one-fragment bursts from one source. The second command takes
    // its context while the first burst's fragment is still on its way to the
    // router, and both first fragments follow a next_park.
    record_percent = 100;
    set_credits(8, 100, 100);
    reset_block();
    for (int pair = 0; pair < 40; pair++) begin
      add_command(5, 34'(64 * pair), 0, 0, 0);
      add_command(5, 34'(64 * pair + 1), 0, 0, 0);
      run_until_done();
      repeat (int'($urandom_range(40))) @(posedge clk);
    end
    $display("burst pairs: %0d fragments in order", sent);

    // One long burst: one fragment a cycle, across line ends.
    record_percent = 0;
    reset_block();
    add_command(9, 34'h1_0000_0010, 1023, 3, 4096);
    repeat (50) @(posedge clk);
    measure("one burst", 1000, 1000);
    run_until_done();

    // One line a fragment, down a column.
    reset_block();
    add_command(9, 34'h2_0000_0000, 0, 2047, 200);
    repeat (50) @(posedge clk);
    measure("one column", 1000, 1000);
    run_until_done();

    // Back-to-back bursts of one source: each allocation costs a cycle, and
    // a burst follows its predecessor's last fragment without a gap.
    reset_block();
    for (int burst = 0; burst < 60; burst++) begin
      add_command(12, 34'(4096 * burst), 7, 1, 64);
    end
    repeat (50) @(posedge clk);
    measure("bursts of one source", 500, 450);
    run_until_done();

    // Long bursts from several sources.
    reset_block();
    for (int source = 0; source < 8; source++) begin
      add_command(source, 34'(source) << 20, 255, 1, 1024);
    end
    repeat (50) @(posedge clk);
    measure("eight bursts", 1000, 1000);
    run_until_done();

    $display("PASS stride_walker");
    $finish;
  end

endmodule
