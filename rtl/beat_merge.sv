// Head queues of the four ways and the pick of one due beat a cycle.
module beat_merge
  import gather_pkg::*;
#(
  parameter int RETURN_SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // BEATS FROM THE WAYS
  input  logic [WAYS-1:0] beat_valid,
  input  logic [WAYS-1:0][SOURCE_BITS-1:0] beat_source,
  input  logic [WAYS-1:0][SEQ_BITS-1:0] beat_seq,
  input  logic [WAYS-1:0] beat_last,
  input  logic [WAYS-1:0] beat_error,
  input  logic [WAYS-1:0][DATA_BITS-1:0] beat_data,
  output logic [WAYS-1:0] beat_credit,

  // BEAT TO THE RETURN PATH
  output logic pick_valid,
  output logic [DATA_BITS-1:0] pick_data,
  output logic [SOURCE_BITS-1:0] pick_source,
  output logic pick_last,
  output logic pick_error,
  input  logic return_credit,

  output logic idle
);

  localparam int DEPTH = HEAD_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(RETURN_SLOTS + 1);

  // QUEUE STORAGE
  // Each entry keeps its distance to its source's expected number, and its
  // due bit says that the distance is zero. Every entry of the picked source
  // counts down with the pick. The pick only sets a pending bit, and the
  // subtraction follows a cycle later, so no carry chain hangs on the pick.
  logic [DEPTH-1:0] entry_valid [WAYS];
  logic [DEPTH-1:0] entry_due [WAYS];
  logic [DEPTH-1:0] entry_pending [WAYS];
  logic [SEQ_BITS-1:0] entry_distance [WAYS][DEPTH];
  logic [SOURCE_BITS-1:0] entry_source [WAYS][DEPTH];
  logic [SEQ_BITS-1:0] entry_seq [WAYS][DEPTH];
  logic entry_last [WAYS][DEPTH];
  logic entry_error [WAYS][DEPTH];
  logic [DATA_BITS-1:0] entry_data [WAYS][DEPTH];
  logic [POINTER_BITS-1:0] write_pointer [WAYS];
  logic [DEPTH-1:0] read_select [WAYS];  // one-hot head
  logic [WAYS-1:0] head_due;             // the head is valid and due, kept in flops
  logic [WAYS-1:0] fresh;                // an entry was written last cycle
  logic [WAYS-1:0] fresh_due;            // and it is due

  logic [SEQ_BITS-1:0] expect_seq [SOURCES];

  // HEADS
  // The head's source is kept in flops of its own, because the source
  // compares below start the loop. The head's data is selected from flops
  // alone, so the pick only chooses among four ways.
  logic [SOURCE_BITS-1:0] head_source [WAYS];
  logic [SEQ_BITS-1:0] head_seq [WAYS];
  logic [SEQ_BITS-1:0] head_following [WAYS];
  logic [WAYS-1:0] head_last;
  logic [WAYS-1:0] head_error;
  logic [DATA_BITS-1:0] head_data [WAYS];
  logic [SOURCES-1:0] head_decoded [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      head_seq[way] = '0;
      head_last[way] = 1'b0;
      head_error[way] = 1'b0;
      head_data[way] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        head_seq[way] = head_seq[way] | ({SEQ_BITS{read_select[way][entry]}} & entry_seq[way][entry]);
        head_last[way] = head_last[way] | (read_select[way][entry] & entry_last[way][entry]);
        head_error[way] = head_error[way] | (read_select[way][entry] & entry_error[way][entry]);
        head_data[way] = head_data[way] | ({DATA_BITS{read_select[way][entry]}} & entry_data[way][entry]);
      end
      head_following[way] = head_seq[way] + 1'b1;
      for (int source = 0; source < SOURCES; source++) begin
        head_decoded[way][source] = head_source[way] == SOURCE_BITS'(source);
      end
    end
  end

  // SOURCE MATCHES
  // Every entry is compared with the four heads before the pick is known.
  // After the pick only an AND-OR remains, which keeps the compare out of
  // the one-cycle loop.
  logic [WAYS-1:0] entry_match [WAYS][DEPTH];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int head = 0; head < WAYS; head++) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          entry_match[way][entry][head] = entry_source[way][entry] == head_source[head];
        end
      end
    end
  end

  // PICK
  // Round robin over the ways, starting after the way picked last. The order
  // is decoded from the flops ahead of the requests. A beat written last
  // cycle is not requested yet, because its due bit is still being worked
  // out.
  logic [CREDIT_BITS-1:0] return_credits;
  logic [CREDIT_BITS-1:0] return_credits_next;
  logic credit_available;                     // kept in a flop
  logic [WAYS-1:0] request;
  logic [WAYS-1:0] last_pick;
  logic [WAYS-1:0][WAYS-1:0] ahead;  // ahead[other][way]: other comes first
  logic [WAYS-1:0] pick;

  assign request = head_due & {WAYS{credit_available}};

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int other = 0; other < WAYS; other++) begin
        ahead[other][way] = 1'b0;
        for (int start = 0; start < WAYS; start++) begin
          if ((other - start + WAYS) % WAYS < (way - start + WAYS) % WAYS) begin
            ahead[other][way] = ahead[other][way] | last_pick[(start + WAYS - 1) % WAYS];
          end
        end
      end
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      pick[way] = request[way];
      for (int other = 0; other < WAYS; other++) begin
        pick[way] = pick[way] & ~(request[other] & ahead[other][way]);
      end
    end
  end

  assign pick_valid = |request;
  assign return_credits_next = return_credits - CREDIT_BITS'(pick_valid) + CREDIT_BITS'(return_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= WAYS'(1) << (WAYS - 1);
      beat_credit <= '0;
      return_credits <= CREDIT_BITS'(RETURN_SLOTS);
      credit_available <= 1'b1;
    end else begin
      if (pick_valid) begin
        last_pick <= pick;
      end
      beat_credit <= pick;
      return_credits <= return_credits_next;
      credit_available <= return_credits_next != '0;
    end
  end

  // PICKED BEAT
  always_comb begin
    pick_source = '0;
    pick_last = 1'b0;
    pick_error = 1'b0;
    pick_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      pick_source = pick_source | ({SOURCE_BITS{pick[way]}} & head_source[way]);
      pick_last = pick_last | (pick[way] & head_last[way]);
      pick_error = pick_error | (pick[way] & head_error[way]);
      pick_data = pick_data | ({DATA_BITS{pick[way]}} & head_data[way]);
    end
  end

  // EXPECTED NUMBERS
  // One gated bank per source, written with the picked head's number plus
  // one. The reset value goes through the write bus of all banks.
  logic [SEQ_BITS-1:0] expect_write;

  always_comb begin
    expect_write = '0;
    for (int way = 0; way < WAYS; way++) begin
      expect_write = expect_write | ({SEQ_BITS{pick[way] & rst_n}} & head_following[way]);
    end
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_expect
    logic expect_clock;
    logic expect_enable;
    logic [SEQ_BITS-1:0] value;

    always_comb begin
      expect_enable = ~rst_n;
      for (int way = 0; way < WAYS; way++) begin
        expect_enable = expect_enable | (pick[way] & head_decoded[way][source]);
      end
    end

    clock_gate u_gate (
      .clock(clk),
      .enable(expect_enable),
      .scan_enable(scan_en),
      .gated_clock(expect_clock)
    );

    always_ff @(posedge expect_clock) begin
      value <= expect_write;
    end

    assign expect_seq[source] = value;
  end

  // NEW ENTRIES
  // The beat_ pins end in the queue registers and in copies of the number
  // and of the source, the source decoded in two halves. The expected number
  // of the new entry's source is read from those copies in the next cycle,
  // so no lookup hangs on a partition pin. A pick in the write cycle is
  // already in expect by then.
  localparam int HALF_BITS = SOURCE_BITS / 2;
  localparam int HALF_CODES = 1 << HALF_BITS;

  logic [DEPTH-1:0] fresh_select [WAYS];
  logic [HALF_CODES-1:0] fresh_source_high [WAYS];  // one-hot of the upper source bits
  logic [HALF_CODES-1:0] fresh_source_low [WAYS];   // one-hot of the lower source bits
  logic [SEQ_BITS-1:0] fresh_seq [WAYS];
  logic [SEQ_BITS-1:0] fresh_expect [WAYS];
  logic [SEQ_BITS-1:0] fresh_seq_less [WAYS];   // number minus one
  logic [WAYS-1:0] fresh_near;

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      fresh_source_high[way] <= HALF_CODES'(1) << beat_source[way][SOURCE_BITS-1:HALF_BITS];
      fresh_source_low[way] <= HALF_CODES'(1) << beat_source[way][HALF_BITS-1:0];
      fresh_seq[way] <= beat_seq[way];
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      fresh_expect[way] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        fresh_expect[way] = fresh_expect[way] | ({SEQ_BITS{fresh_source_high[way][source / HALF_CODES] & fresh_source_low[way][source % HALF_CODES]}} & expect_seq[source]);
      end
      fresh_seq_less[way] = fresh_seq[way] - SEQ_BITS'(1);
      fresh_due[way] = fresh_seq[way] == fresh_expect[way];
      fresh_near[way] = fresh_seq_less[way] == fresh_expect[way];
    end
  end

  // SETTLING ENTRIES
  // The new entry's distance is subtracted one cycle later from the number
  // read above, because the read and a subtraction do not fit in one cycle.
  // Until then its near bit comes from compares against that number.
  logic [WAYS-1:0] settle;                       // the entry was fresh last cycle
  logic [DEPTH-1:0] settle_select [WAYS];
  logic [SEQ_BITS-1:0] settle_seq [WAYS];
  logic [SEQ_BITS-1:0] settle_expect [WAYS];
  logic [SEQ_BITS-1:0] settle_seq_less [WAYS];   // number minus one
  logic [SEQ_BITS-1:0] settle_seq_least [WAYS];  // number minus two
  logic [WAYS-1:0] settle_pending;               // its source was picked while it was fresh
  logic [WAYS-1:0] settle_near;
  logic [SEQ_BITS-1:0] settle_distance [WAYS];

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      settle_select[way] <= fresh_select[way];
      settle_seq[way] <= fresh_seq[way];
      settle_expect[way] <= fresh_expect[way];
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      settle_pending[way] = |(settle_select[way] & entry_pending[way]);
      settle_seq_less[way] = settle_seq[way] - SEQ_BITS'(1);
      settle_seq_least[way] = settle_seq[way] - SEQ_BITS'(2);
      settle_near[way] = settle_pending[way] ? settle_seq_least[way] == settle_expect[way] : settle_seq_less[way] == settle_expect[way];
      settle_distance[way] = settle_seq[way] - settle_expect[way] - SEQ_BITS'(settle_pending[way]);
    end
  end

  // QUEUES
  // A fresh entry takes its due and near bits from the compares above and a
  // settling entry its distance, and the pick only sets a pending count-down.
  logic [DEPTH-1:0] write_select [WAYS];
  logic [DEPTH-1:0] is_fresh [WAYS];
  logic [DEPTH-1:0] is_settle [WAYS];
  logic [DEPTH-1:0] count_down [WAYS];
  logic [DEPTH-1:0] valid_next [WAYS];
  logic [DEPTH-1:0] due_now [WAYS];
  logic [DEPTH-1:0] near_now [WAYS];      // one count-down away from due
  logic [SEQ_BITS-1:0] distance_next [WAYS][DEPTH];
  logic [DEPTH-1:0] due_next [WAYS];
  logic [DEPTH-1:0] read_next [WAYS];
  logic [DEPTH-1:0] read_after [WAYS];      // the entry behind the head
  logic [SOURCE_BITS-1:0] stay_source [WAYS];
  logic [SOURCE_BITS-1:0] move_source [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      write_select[way] = '0;
      write_select[way][write_pointer[way]] = beat_valid[way];
      is_fresh[way] = fresh[way] ? fresh_select[way] : '0;
      is_settle[way] = settle[way] ? settle_select[way] : '0;
      read_after[way] = {read_select[way][DEPTH-2:0], read_select[way][DEPTH-1]};
      read_next[way] = pick[way] ? read_after[way] : read_select[way];
      valid_next[way] = (entry_valid[way] & ~(pick[way] ? read_select[way] : '0)) | write_select[way];
      stay_source[way] = '0;
      move_source[way] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        stay_source[way] = stay_source[way] | ({SOURCE_BITS{read_select[way][entry]}} & (write_select[way][entry] ? beat_source[way] : entry_source[way][entry]));
        move_source[way] = move_source[way] | ({SOURCE_BITS{read_after[way][entry]}} & (write_select[way][entry] ? beat_source[way] : entry_source[way][entry]));
        count_down[way][entry] = |(pick & entry_match[way][entry]);
        if (is_fresh[way][entry]) begin
          due_now[way][entry] = fresh_due[way];
          near_now[way][entry] = fresh_near[way];
          distance_next[way][entry] = entry_distance[way][entry];
        end else if (is_settle[way][entry]) begin
          due_now[way][entry] = entry_due[way][entry];
          near_now[way][entry] = settle_near[way];
          distance_next[way][entry] = settle_distance[way];
        end else begin
          due_now[way][entry] = entry_due[way][entry];
          near_now[way][entry] = entry_pending[way][entry] ? entry_distance[way][entry] == SEQ_BITS'(2) : entry_distance[way][entry] == SEQ_BITS'(1);
          distance_next[way][entry] = entry_distance[way][entry] - SEQ_BITS'(entry_pending[way][entry]);
        end
        due_next[way][entry] = count_down[way][entry] ? near_now[way][entry] : due_now[way][entry];
      end
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_clock;
      logic [SOURCE_BITS-1:0] source;
      logic [SEQ_BITS-1:0] seq;
      logic last;
      logic error;
      logic [DATA_BITS-1:0] data;
      logic [SEQ_BITS-1:0] distance;

      clock_gate u_gate (
        .clock(clk),
        .enable(write_select[way][entry]),
        .scan_enable(scan_en),
        .gated_clock(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        source <= beat_source[way];
        seq <= beat_seq[way];
        last <= beat_last[way];
        error <= beat_error[way];
        data <= beat_data[way];
      end

      always_ff @(posedge clk) begin
        distance <= distance_next[way][entry];
      end

      assign entry_source[way][entry] = source;
      assign entry_seq[way][entry] = seq;
      assign entry_last[way][entry] = last;
      assign entry_error[way][entry] = error;
      assign entry_data[way][entry] = data;
      assign entry_distance[way][entry] = distance;
    end

    // The due, pending and fresh select bits and the head's source need no reset,
    // because every use is qualified by a valid bit or the pick.
    always_ff @(posedge clk) begin
      entry_due[way] <= due_next[way];
      entry_pending[way] <= count_down[way];
      head_source[way] <= pick[way] ? move_source[way] : stay_source[way];
      fresh_select[way] <= write_select[way];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[way] <= '0;
        head_due[way] <= 1'b0;
        fresh[way] <= 1'b0;
        settle[way] <= 1'b0;
        write_pointer[way] <= '0;
        read_select[way] <= DEPTH'(1);
      end else begin
        entry_valid[way] <= valid_next[way];
        head_due[way] <= |(read_next[way] & valid_next[way] & due_next[way] & ~write_select[way]);
        fresh[way] <= beat_valid[way];
        settle[way] <= fresh[way];
        write_pointer[way] <= write_pointer[way] + POINTER_BITS'(beat_valid[way]);
        read_select[way] <= read_next[way];
      end
    end
  end

  always_comb begin
    idle = 1'b1;
    for (int way = 0; way < WAYS; way++) begin
      idle = idle & ~|entry_valid[way];
    end
  end

endmodule
