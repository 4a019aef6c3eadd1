// Burst contexts that walk each burst in raster order into 64-byte fragments.
module stride_walker
  import gather_pkg::*;
#(
  parameter int CONTEXTS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // COMMAND BUFFER HEAD
  input  logic command_valid,
  input  logic [GRANULE_BITS-1:0] command_addr,
  input  logic [9:0] command_line_len,
  input  logic [11:0] command_line_count,
  input  logic [17:0] command_pitch,
  input  logic [SOURCE_BITS-1:0] command_source,
  output logic command_pop,

  // ROUTER RECORDS, PARK LANES AND WAY CREDITS
  input  logic [SOURCES-1:0] record_valid,
  input  logic [WAYS-1:0] release_valid,
  input  logic [WAYS-1:0][SOURCE_BITS-1:0] release_source,
  input  logic [WAYS-1:0] frag_credit,

  // FRAGMENT
  output logic [WAYS-1:0] frag_valid,
  output logic [WAY_BITS-1:0] frag_way,
  output logic [GRANULE_BITS-1:0] frag_addr,
  output logic [SOURCE_BITS-1:0] frag_source,
  output logic [SEQ_BITS-1:0] frag_seq,
  output logic [WAY_BITS-1:0] frag_next_way,
  output logic frag_next_park,
  output logic frag_last,

  output logic idle
);

  localparam int INDEX_BITS = $clog2(CONTEXTS);
  localparam int CREDIT_BITS = $clog2(SLOTS + 1);  // a way never grants more credits than it has free slots
  localparam int QUIET_CYCLES = 7;                 // covers a fragment on its way into a partition
  localparam int FIELD_BITS = 2 * GRANULE_BITS + 10 + 12 + WAY_BITS + 2;   // the fields that change as a burst is walked
  localparam int BURST_BITS = 18 + 10 + SOURCE_BITS;                        // and those that hold for the whole burst
  localparam int STAGE_BITS = GRANULE_BITS + WAY_BITS + 2;                   // the part that stage A reads

  // WAY HASH
  // The same fold as way_of, written as two reduction trees so that it maps
  // as a balanced tree.
  function automatic logic [WAY_BITS-1:0] hash_of(input logic [GRANULE_BITS-1:0] granule);
    logic [GRANULE_BITS/2-1:0] low_bits;
    logic [GRANULE_BITS/2-1:0] high_bits;
    for (int group = 0; group < GRANULE_BITS / 2; group++) begin
      low_bits[group] = granule[2*group];
      high_bits[group] = granule[2*group+1];
    end
    return {^high_bits, ^low_bits};
  endfunction

  // Change of the way hash across an increment. The increment flips the
  // trailing ones and the zero above them, and the fold of those bits only
  // depends on the zero's position modulo four. At the top of the address
  // space all 34 bits flip, which folds like a zero at bit 33. The first zero is
  // found from bits 32:0 alone, so the top bit of granule is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WAY_BITS-1:0] increment_change(input logic [GRANULE_BITS-1:0] granule);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [GRANULE_BITS-1:0] ones_below;
    logic [GRANULE_BITS-1:0] first_zero;
    logic [WAY_BITS-1:0] change;
    ones_below = {granule[GRANULE_BITS-2:0], 1'b1};
    for (int span = 1; span < GRANULE_BITS; span = span * 2) begin
      ones_below = ones_below & ~(~ones_below << span);
    end
    first_zero = ones_below & ~{1'b0, granule[GRANULE_BITS-2:0]};
    change = '0;
    for (int bit_index = 0; bit_index < GRANULE_BITS; bit_index++) begin
      change[0] = change[0] | (first_zero[bit_index] & (bit_index % 4 == 0 || bit_index % 4 == 1));
      change[1] = change[1] | (first_zero[bit_index] & (bit_index % 4 == 1 || bit_index % 4 == 2));
    end
    return change;
  endfunction

  // CONTEXT STATE
  logic [CONTEXTS-1:0] context_valid;
  logic [CONTEXTS-1:0] context_waiting;     // an older burst of the source is still walking
  logic [CONTEXTS-1:0] context_after_park;  // the first fragment follows a next_park
  logic [CONTEXTS-1:0] context_held;        // after_park while the source's record is valid
  logic [CONTEXTS-1:0] context_tail;        // youngest burst of its source
  logic [CONTEXTS-1:0] context_linked;      // the source's next burst has a context
  logic [WAY_BITS-1:0] context_linked_way [CONTEXTS];
  logic [INDEX_BITS-1:0] context_leader [CONTEXTS];  // the context that a waiting one follows
  logic [GRANULE_BITS-1:0] context_addr [CONTEXTS];
  logic [GRANULE_BITS-1:0] context_next_line [CONTEXTS];  // first granule of the next line
  logic [17:0] context_pitch [CONTEXTS];
  logic [9:0] context_line_len [CONTEXTS];
  logic [9:0] context_column [CONTEXTS];    // granules left in the line after this one
  logic [11:0] context_lines_left [CONTEXTS];
  logic [CONTEXTS-1:0] context_line_end;    // the next fragment ends its line
  logic [CONTEXTS-1:0] context_burst_end;   // and the burst
  logic [WAY_BITS-1:0] context_way [CONTEXTS];
  logic [SOURCE_BITS-1:0] context_source [CONTEXTS];

  // STAGE REGISTERS
  logic alloc_stage;
  logic issue_stage;                        // a context is in stage B, if it has the credit
  logic [CONTEXTS-1:0] stage_select;
  logic [INDEX_BITS-1:0] stage_index;
  logic [GRANULE_BITS-1:0] stage_addr;
  logic stage_line_end;
  logic stage_burst_end;
  logic [WAY_BITS-1:0] stage_way;
  logic [SOURCE_BITS-1:0] stage_source;
  logic [SOURCES-1:0] stage_source_hit;    // decoded stage_source
  logic stage_after_park;
  logic [WAYS-1:0] stage_way_hit;           // decoded stage_way of a context in stage B
  logic [WAY_BITS-1:0] stage_way_next;

  // CREDITS
  // The walker starts with no credit and counts the frag_credit pulses of
  // each way. Stage B issues only while the way's count is not zero, and
  // selection asks for the credit that is left after stage B.
  logic [WAYS-1:0] credit_returned;
  logic [CREDIT_BITS-1:0] credit [WAYS];
  logic [CREDIT_BITS-1:0] credit_next [WAYS];
  logic [WAYS-1:0] credit_one;              // at least one credit
  logic [WAYS-1:0] credit_two;              // at least two
  logic [WAYS-1:0] credit_ok;
  logic [WAYS-1:0] issue_way;
  logic issue;

  assign issue = issue_stage & credit_one[stage_way];
  assign issue_way = issue ? stage_way_hit : '0;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      credit_next[way] = credit[way] + CREDIT_BITS'(credit_returned[way]) - CREDIT_BITS'(issue_way[way]);
      credit_ok[way] = credit_two[way] | credit_returned[way] | (credit_one[way] & ~stage_way_hit[way]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
      for (int way = 0; way < WAYS; way++) begin
        credit[way] <= '0;
      end
      credit_one <= '0;
      credit_two <= '0;
    end else begin
      credit_returned <= frag_credit;
      for (int way = 0; way < WAYS; way++) begin
        credit[way] <= credit_next[way];
        credit_one[way] <= credit_next[way] != '0;
        credit_two[way] <= credit_next[way] > CREDIT_BITS'(1);
      end
    end
  end

  // SELECTION (STAGE A)
  // Round robin over the contexts that may issue, and the lowest free context
  // for the command at the buffer head. Allocation and issue alternate when
  // both are waiting. The context in stage B was the last one chosen, so it
  // comes last in the round robin and is left out of it. It is chosen again
  // when it issues, its burst goes on and no other context can go. The way
  // of its next fragment is not known yet, and stage B waits for that way's
  // credit if there is none.
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] released_now;
  logic [CONTEXTS-1:0] free;
  logic [INDEX_BITS-1:0] last_issued;
  logic [CONTEXTS-1:0] after_last;
  logic [CONTEXTS-1:0] issue_choice;
  logic [INDEX_BITS-1:0] issue_index;
  logic [CONTEXTS-1:0] free_choice;
  logic [INDEX_BITS-1:0] free_index;
  logic issue_request;
  logic alloc_request;
  logic alloc_go;
  logic issue_go;
  logic prefer_alloc;
  logic repeat_issue;

  // Prefix OR in log steps, so that the round robin stays shallow.
  function automatic logic [CONTEXTS-1:0] any_below(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] below;
    below = bits << 1;
    for (int span = 1; span < CONTEXTS; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  function automatic logic [2*CONTEXTS-1:0] any_below_wide(input logic [2*CONTEXTS-1:0] bits);
    logic [2*CONTEXTS-1:0] below;
    below = bits << 1;
    for (int span = 1; span < 2 * CONTEXTS; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest(input logic [CONTEXTS-1:0] bits);
    return bits & ~any_below(bits);
  endfunction

  function automatic logic [INDEX_BITS-1:0] index_of(input logic [CONTEXTS-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int position = 0; position < CONTEXTS; position++) begin
      index = index | ({INDEX_BITS{one_hot[position]}} & INDEX_BITS'(position));
    end
    return index;
  endfunction

  // A waiting context may go in the cycle in which stage B issues the last
  // fragment of the context that it follows.
  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      released_now[index] = issue & stage_burst_end & (context_leader[index] == stage_index);
      eligible[index] = context_valid[index] & (~context_waiting[index] | released_now[index]) & ~context_held[index] & credit_ok[context_way[index]] & ~(issue_stage & stage_select[index]);
    end
  end

  // The pointer is kept as an index, so that the mask is a set of parallel
  // compares rather than a prefix chain.
  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      after_last[index] = INDEX_BITS'(index) > last_issued;
    end
  end

  // One priority search over the contexts after the pointer followed by all
  // of them, folded back to one bit per context.
  logic [2*CONTEXTS-1:0] search;
  logic [2*CONTEXTS-1:0] found;

  assign search = {eligible, eligible & after_last};
  assign found = search & ~any_below_wide(search);
  assign issue_choice = found[CONTEXTS-1:0] | found[2*CONTEXTS-1:CONTEXTS];
  assign issue_index = index_of(issue_choice);
  assign repeat_issue = issue & ~stage_burst_end & ~|eligible;
  assign issue_request = |eligible | repeat_issue;

  // A command waits one cycle while stage B sends a first fragment of its
  // source that may record, so that the router's record is visible when the
  // command takes its context.
  logic record_pending;

  assign record_pending = issue_stage & stage_after_park & (stage_source == command_source);
  assign free = ~context_valid & ~(alloc_stage ? stage_select : '0);
  assign free_choice = lowest(free);
  assign free_index = index_of(free_choice);
  assign alloc_request = command_valid & ~alloc_stage & ~record_pending & |free;

  assign alloc_go = alloc_request & (prefer_alloc | ~issue_request);
  assign issue_go = issue_request & ~alloc_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_stage <= 1'b0;
      issue_stage <= 1'b0;
      stage_select <= '0;
      stage_index <= '0;
      stage_way_hit <= '0;
      last_issued <= INDEX_BITS'(CONTEXTS - 1);
      prefer_alloc <= 1'b1;
    end else begin
      alloc_stage <= alloc_go;
      issue_stage <= issue_go;
      if (alloc_go) begin
        stage_select <= free_choice;
        stage_index <= free_index;
      end else if (!repeat_issue) begin
        stage_select <= issue_choice;
        stage_index <= issue_index;
      end
      stage_way_hit <= '0;
      if (issue_go) begin
        stage_way_hit[stage_way_next] <= 1'b1;
      end
      if (issue_go && !repeat_issue) begin
        last_issued <= issue_index;
      end
      if (alloc_go) begin
        prefer_alloc <= 1'b0;
      end else if (issue_go) begin
        prefer_alloc <= 1'b1;
      end
    end
  end

  // CONTEXT READ
  // Stage A reads what stage B needs first, so stage B starts from flops. A
  // context chosen again takes its stepped fields directly, because its own
  // registers are written in the same edge. Stage B reads the rest of the
  // context itself, which needs no such bypass.
  logic [STAGE_BITS-1:0] read_fields;
  logic [STAGE_BITS-1:0] stage_fields_next;
  logic [SOURCE_BITS-1:0] read_source;
  logic [FIELD_BITS-1:0] step_fields;
  logic stage_clock;

  always_comb begin
    read_fields = '0;
    read_source = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      read_fields = read_fields | ({STAGE_BITS{issue_choice[index]}} & {context_addr[index], context_way[index], context_line_end[index], context_burst_end[index]});
      read_source = read_source | ({SOURCE_BITS{issue_choice[index]}} & context_source[index]);
    end
  end

  assign stage_fields_next = repeat_issue ? {step_fields[FIELD_BITS-1 -: GRANULE_BITS], step_fields[WAY_BITS+1:0]} : read_fields;
  assign stage_way_next = stage_fields_next[2 +: WAY_BITS];

  clock_gate u_stage_gate (
    .clock(clk),
    .enable(issue_go),
    .scan_enable(scan_en),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    {stage_addr, stage_way, stage_line_end, stage_burst_end} <= stage_fields_next;
    if (!repeat_issue) begin
      stage_source <= read_source;
      for (int source = 0; source < SOURCES; source++) begin
        stage_source_hit[source] <= read_source == SOURCE_BITS'(source);
      end
    end
    stage_after_park <= ~repeat_issue & |(issue_choice & context_after_park);
  end

  // Stage B's own read
  logic [GRANULE_BITS-1:0] stage_next_line;
  logic [9:0] stage_column;
  logic [11:0] stage_lines_left;
  logic [17:0] stage_pitch;
  logic [9:0] stage_line_len;

  always_comb begin
    stage_next_line = '0;
    stage_column = '0;
    stage_lines_left = '0;
    stage_pitch = '0;
    stage_line_len = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      stage_next_line = stage_next_line | ({GRANULE_BITS{stage_select[index]}} & context_next_line[index]);
      stage_column = stage_column | ({10{stage_select[index]}} & context_column[index]);
      stage_lines_left = stage_lines_left | ({12{stage_select[index]}} & context_lines_left[index]);
      stage_pitch = stage_pitch | ({18{stage_select[index]}} & context_pitch[index]);
      stage_line_len = stage_line_len | ({10{stage_select[index]}} & context_line_len[index]);
    end
  end

  // STEP (STAGE B)
  // The walker works one fragment ahead: the address after the issued one
  // gives next_way, and it becomes the context's next address. The start of
  // the next line is kept ready, so that the pitch adder only feeds
  // registers. Neither way computation waits for an adder.
  logic last_fragment;
  logic [GRANULE_BITS-1:0] following;
  logic [WAY_BITS-1:0] following_way;
  logic [GRANULE_BITS-1:0] line_after;
  logic linked;
  logic [WAY_BITS-1:0] linked_way;

  assign last_fragment = stage_burst_end;
  assign following = stage_line_end ? stage_next_line : stage_addr + 1'b1;
  assign following_way = stage_line_end ? hash_of(stage_next_line) : stage_way ^ increment_change(stage_addr);
  assign line_after = stage_next_line + GRANULE_BITS'(stage_pitch);

  always_comb begin
    if (stage_line_end) begin
      step_fields = {following, line_after, stage_line_len, stage_lines_left - 1'b1, following_way, stage_line_len == '0, stage_line_len == '0 && stage_lines_left == 12'd1};
    end else begin
      step_fields = {following, stage_next_line, stage_column - 1'b1, stage_lines_left, following_way, stage_column == 10'd1, stage_column == 10'd1 && stage_lines_left == '0};
    end
  end

  // The link is read from the live state, because an allocation in the
  // cycle before may have just written it.
  always_comb begin
    linked = 1'b0;
    linked_way = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      linked = linked | (stage_select[index] & context_linked[index]);
      linked_way = linked_way | ({WAY_BITS{stage_select[index]}} & context_linked_way[index]);
    end
  end

  // SEQUENCE NUMBERS
  // Fragment numbers per source, one gated bank each. A fragment takes the
  // beat numbers 2n and 2n+1.
  logic [SEQ_BITS-2:0] fragment_number [SOURCES];
  logic [SEQ_BITS-2:0] stage_number;
  logic [SEQ_BITS-2:0] number_next;

  // The reset value goes through the write bus of all banks, so they need no
  // reset gating of their own. The source is decoded in stage A, because the
  // read, the increment and the write bus fill stage B.
  always_comb begin
    stage_number = '0;
    for (int source = 0; source < SOURCES; source++) begin
      stage_number = stage_number | ({(SEQ_BITS-1){stage_source_hit[source]}} & fragment_number[source]);
    end
  end

  assign number_next = rst_n ? stage_number + 1'b1 : '0;

  for (genvar source = 0; source < SOURCES; source++) begin : g_number
    logic number_clock;
    logic [SEQ_BITS-2:0] value;

    clock_gate u_gate (
      .clock(clk),
      .enable(~rst_n | (issue & stage_source_hit[source])),
      .scan_enable(scan_en),
      .gated_clock(number_clock)
    );

    always_ff @(posedge number_clock) begin
      value <= number_next;
    end

    assign fragment_number[source] = value;
  end

  // FRAGMENT REGISTER
  logic fragment_clock;
  logic [$clog2(QUIET_CYCLES + 1)-1:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid <= '0;
      quiet <= '0;
    end else begin
      frag_valid <= issue_way;
      if (issue) begin
        quiet <= $bits(quiet)'(QUIET_CYCLES);
      end else if (quiet != '0) begin
        quiet <= quiet - 1'b1;
      end
    end
  end

  clock_gate u_fragment_gate (
    .clock(clk),
    .enable(issue),
    .scan_enable(scan_en),
    .gated_clock(fragment_clock)
  );

  always_ff @(posedge fragment_clock) begin
    frag_way <= stage_way;
    frag_addr <= stage_addr;
    frag_source <= stage_source;
    frag_seq <= {stage_number, 1'b0};
    frag_next_way <= last_fragment ? linked_way : following_way;
    frag_next_park <= last_fragment & ~linked;
    frag_last <= last_fragment;
  end

  // COMMAND LOOK-AHEAD
  // The head of the command buffer holds still from the selection of its
  // allocation to the write, so its next line and way are registered in
  // between and the allocation writes them from flops.
  logic [WAY_BITS-1:0] command_way;
  logic [GRANULE_BITS-1:0] command_next_line;

  always_ff @(posedge clk) begin
    command_way <= hash_of(command_addr);
    command_next_line <= command_addr + GRANULE_BITS'(command_pitch);
  end

  // CONTEXT WRITE
  // One write port serves both the allocation and the step of an issue.
  logic [CONTEXTS-1:0] tail_match;
  logic tail_hit;
  logic [INDEX_BITS-1:0] tail_index;
  logic [FIELD_BITS-1:0] write_fields;

  assign command_pop = alloc_stage;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      tail_match[index] = context_valid[index] & context_tail[index] & (context_source[index] == command_source);
    end
  end

  assign tail_hit = |tail_match;
  assign tail_index = index_of(tail_match);

  // The line and burst end flags of the next fragment are worked out here,
  // so that stage B starts from them in flops.
  always_comb begin
    if (alloc_stage) begin
      write_fields = {command_addr, command_next_line, command_line_len, command_line_count, command_way, command_line_len == '0, command_line_len == '0 && command_line_count == '0};
    end else begin
      write_fields = step_fields;
    end
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic context_clock;
    logic burst_clock;
    logic [FIELD_BITS-1:0] fields;
    logic [BURST_BITS-1:0] burst;

    clock_gate u_gate (
      .clock(clk),
      .enable((alloc_stage | issue) & stage_select[index]),
      .scan_enable(scan_en),
      .gated_clock(context_clock)
    );

    always_ff @(posedge context_clock) begin
      fields <= write_fields;
    end

    clock_gate u_burst_gate (
      .clock(clk),
      .enable(alloc_stage & stage_select[index]),
      .scan_enable(scan_en),
      .gated_clock(burst_clock)
    );

    always_ff @(posedge burst_clock) begin
      burst <= {command_pitch, command_line_len, command_source};
    end

    assign {context_addr[index], context_next_line[index], context_column[index], context_lines_left[index], context_way[index], context_line_end[index], context_burst_end[index]} = fields;
    assign {context_pitch[index], context_line_len[index], context_source[index]} = burst;
  end

  // CONTEXT FLAGS
  // A context allocated behind another of its source waits for that one's
  // last fragment. One allocated alone follows a next_park. It is held if
  // the source's record is valid when it is allocated, and released when the
  // router sends that source's token on a park lane, which uses the record.
  logic [CONTEXTS-1:0] allocate;
  logic [CONTEXTS-1:0] step;
  logic [CONTEXTS-1:0] after_park_next;
  logic [CONTEXTS-1:0] record_used;
  logic record_now;
  logic [WAYS-1:0] released;
  logic [WAYS-1:0][SOURCE_BITS-1:0] released_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    released_source <= release_source;
  end

  always_comb begin
    record_now = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      record_now = record_now | (record_valid[source] & (command_source == SOURCE_BITS'(source)));
    end
  end

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      allocate[index] = alloc_stage & stage_select[index];
      step[index] = issue & stage_select[index];
      after_park_next[index] = allocate[index] ? ~tail_hit : context_after_park[index] & ~step[index];
      record_used[index] = 1'b0;
      for (int way = 0; way < WAYS; way++) begin
        record_used[index] = record_used[index] | (released[way] & (released_source[way] == context_source[index]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
      context_waiting <= '0;
      context_after_park <= '0;
      context_held <= '0;
      context_tail <= '0;
      context_linked <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        context_valid[index] <= allocate[index] | (context_valid[index] & ~(step[index] & last_fragment));
        context_waiting[index] <= allocate[index] ? tail_hit : context_waiting[index] & ~released_now[index];
        context_after_park[index] <= after_park_next[index];
        context_held[index] <= allocate[index] ? ~tail_hit & record_now : context_held[index] & ~record_used[index];
        context_tail[index] <= allocate[index] | (context_tail[index] & ~(alloc_stage & tail_match[index]));
        context_linked[index] <= ~allocate[index] & (context_linked[index] | (alloc_stage & tail_match[index]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CONTEXTS; index++) begin
      if (alloc_stage && tail_match[index]) begin
        context_linked_way[index] <= command_way;
      end
      if (allocate[index]) begin
        context_leader[index] <= tail_index;
      end
    end
  end

  assign idle = ~|context_valid & ~alloc_stage & ~issue_stage & ~|frag_valid & (quiet == '0);

endmodule
