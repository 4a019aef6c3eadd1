// Unit testbench for beat_merge: four ways push beats under the token rules and the picks are checked.
module beat_merge_tb;
  import gather_pkg::*;

  localparam int RETURN_SLOTS = 4;
  localparam int ACTIVE_SOURCES = 8;
  localparam int RANDOM_FRAGMENTS = 2200;   // per source, so the busiest sources wrap the 12-bit numbers
  localparam int STREAM_FRAGMENTS = 400;
  localparam int TIMEOUT = 200000;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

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
  logic idle;

  beat_merge #(
    .RETURN_SLOTS(RETURN_SLOTS)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .idle(idle)
  );

  // BEAT CONTENTS
  function automatic logic [DATA_BITS-1:0] data_of(input int source, input int number);
    logic [31:0] word;
    logic [DATA_BITS-1:0] data;
    word = 32'(source) * 32'h9E37_79B9 ^ 32'(number) * 32'h85EB_CA6B;
    for (int index = 0; index < DATA_BITS / 32; index++) begin
      data[32*index +: 32] = word ^ 32'(index);
    end
    return data;
  endfunction

  function automatic logic last_of(input int number);
    return number % 6 == 5;
  endfunction

  function automatic logic error_of(input int source, input int number);
    return (source + number) % 7 == 3;
  endfunction

  // WAY MODEL
  // Each source's fragments are spread over the ways. Only the way that
  // holds a source's token starts its next fragment, with two credits, and
  // the token moves on once the first beat is out and the second is held,
  // or after the second beat when it comes late.
  int fragments;
  int pushed_at [SOURCES][int];
  int fragment_way [SOURCES][$];
  int next_fragment [SOURCES];
  int token_ready [SOURCES];
  int token_delay_min;
  int token_delay_max;
  int late_percent;
  int credit [WAYS];
  int reserved [WAYS];
  int second_source [WAYS];      // -1 when no second beat is owed
  int second_number [WAYS];
  int second_ready [WAYS];
  bit second_late [WAYS];
  int cycle;

  function automatic int token_delay();
    return token_delay_min + int'($urandom_range(token_delay_max - token_delay_min));
  endfunction

  task automatic pass_token(input int source);
    next_fragment[source]++;
    token_ready[source] = cycle + token_delay();
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      for (int way = 0; way < WAYS; way++) begin
        credit[way] = HEAD_QUEUE_DEPTH;
        reserved[way] = 0;
        second_source[way] = -1;
      end
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        int pushed_source;
        int pushed_number;
        credit[way] += int'(beat_credit[way]);
        pushed_source = -1;
        pushed_number = 0;
        if (second_source[way] >= 0 && cycle >= second_ready[way]) begin
          pushed_source = second_source[way];
          pushed_number = second_number[way];
          reserved[way]--;
          second_source[way] = -1;
          if (second_late[way]) begin
            pass_token(pushed_source);
          end
        end else if (second_source[way] < 0 || second_late[way]) begin
          int first_source;
          int offset;
          first_source = -1;
          offset = int'($urandom_range(SOURCES - 1));
          for (int count = 0; count < SOURCES; count++) begin
            int source;
            source = (count + offset) % SOURCES;
            if (first_source < 0 && next_fragment[source] < fragment_way[source].size() && fragment_way[source][next_fragment[source]] == way && cycle >= token_ready[source] && credit[way] - reserved[way] >= 2 && second_source[way] < 0) begin
              first_source = source;
            end
          end
          if (first_source >= 0) begin
            pushed_source = first_source;
            pushed_number = 2 * next_fragment[first_source];
            reserved[way]++;
            second_source[way] = first_source;
            second_number[way] = pushed_number + 1;
            second_late[way] = int'($urandom_range(99)) < late_percent;
            second_ready[way] = second_late[way] ? cycle + 1 + int'($urandom_range(12)) : cycle + 1;
            if (!second_late[way]) begin
              pass_token(first_source);
            end
          end
        end
        if (pushed_source >= 0) begin
          pushed_at[pushed_source][pushed_number] = cycle;
          credit[way]--;
          beat_valid[way] <= 1'b1;
          beat_source[way] <= SOURCE_BITS'(pushed_source);
          beat_seq[way] <= SEQ_BITS'(pushed_number);
          beat_last[way] <= last_of(pushed_number);
          beat_error[way] <= error_of(pushed_source, pushed_number);
          beat_data[way] <= data_of(pushed_source, pushed_number);
        end else begin
          beat_valid[way] <= 1'b0;
        end
      end
    end
  end

  // RETURN PATH MODEL
  // Credits come back after a random wait, in order, as from the skid buffer.
  int in_flight;
  int return_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight = 0;
      return_credit <= 1'b0;
    end else begin
      in_flight += int'(pick_valid);
      if (in_flight > RETURN_SLOTS) begin
        $fatal(1, "pick with no return slot free");
      end
      if (in_flight > 0 && int'($urandom_range(99)) < return_percent) begin
        in_flight--;
        return_credit <= 1'b1;
      end else begin
        return_credit <= 1'b0;
      end
    end
  end

  // CHECKER
  // The stream run also checks that a due beat is picked two cycles after
  // the one in which its way presents it: one to write the entry and one to
  // compare it.
  int expected [SOURCES];
  int picked;
  int picked_window;
  bit check_latency;

  always @(posedge clk) begin
    if (!rst_n) begin
      picked = 0;
      for (int source = 0; source < SOURCES; source++) begin
        expected[source] = 0;
      end
    end else if (pick_valid) begin
      int source;
      source = int'(pick_source);
      if (pick_data !== data_of(source, expected[source]) || pick_last !== last_of(expected[source]) || pick_error !== error_of(source, expected[source])) begin
        $fatal(1, "source %0d beat %0d out of order or wrong (cycle %0d)", source, expected[source], cycle);
      end
      if (check_latency && cycle - pushed_at[source][expected[source]] != 3) begin
        $fatal(1, "source %0d beat %0d picked %0d cycles after it was presented", source, expected[source], cycle - pushed_at[source][expected[source]] - 1);
      end
      expected[source]++;
      picked++;
      picked_window++;
    end
  end

  // SCENARIOS
  task automatic reset_block();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic run_until_done(input int total);
    int start;
    start = cycle;
    while (picked < total) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT) begin
        $fatal(1, "deadlock: %0d of %0d beats returned", picked, total);
      end
    end
    repeat (20) @(posedge clk);
    if (!idle) begin
      $fatal(1, "queues not empty at the end");
    end
  endtask

  initial begin
    int total;
    int start;
    cycle = 0;
    rst_n = 1'b0;

    // Random sources, ways, late second beats and slow return credits.
    for (int source = 0; source < SOURCES; source++) begin
      next_fragment[source] = 0;
      token_ready[source] = 0;
      fragment_way[source].delete();
    end
    total = 0;
    for (int count = 0; count < ACTIVE_SOURCES; count++) begin
      int source;
      source = count < 4 ? count : 2 * count + 25;  // neighbours and both ends of the range
      source = count == ACTIVE_SOURCES - 1 ? SOURCES - 1 : source;
      fragments = count < 2 ? RANDOM_FRAGMENTS : RANDOM_FRAGMENTS / 8;
      for (int fragment = 0; fragment < fragments; fragment++) begin
        fragment_way[source].push_back(int'($urandom_range(WAYS - 1)));
      end
      total += 2 * fragments;
    end
    token_delay_min = 1;
    token_delay_max = 5;
    late_percent = 20;
    return_percent = 70;
    check_latency = 1'b0;
    reset_block();
    run_until_done(total);
    $display("random run: %0d beats in order", total);

    // One source streaming over the ways in turn: one beat a cycle expected.
    for (int source = 0; source < SOURCES; source++) begin
      next_fragment[source] = 0;
      token_ready[source] = 0;
      fragment_way[source].delete();
    end
    for (int fragment = 0; fragment < STREAM_FRAGMENTS; fragment++) begin
      fragment_way[9].push_back(fragment % WAYS);
    end
    token_delay_min = 2;
    token_delay_max = 2;
    late_percent = 0;
    return_percent = 100;
    check_latency = 1'b1;
    reset_block();
    repeat (100) @(posedge clk);
    picked_window = 0;
    start = cycle;
    repeat (500) @(posedge clk);
    $display("stream run: %0d beats in %0d cycles", picked_window, cycle - start);
    if (picked_window < 495) begin
      $fatal(1, "stream run below one beat a cycle");
    end
    run_until_done(2 * STREAM_FRAGMENTS);

    $display("PASS beat_merge");
    $finish;
  end

endmodule
