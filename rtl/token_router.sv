// Carries delivery tokens between the ways and parks them between bursts.
module token_router
  import gather_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // FRAGMENT FROM THE WALKER
  input  logic frag_valid,
  input  logic [SOURCE_BITS-1:0] frag_source,
  input  logic [WAY_BITS-1:0] frag_way,
  input  logic frag_next_park,
  output logic frag_token,

  // TOKENS FROM THE WAYS
  input  logic [WAYS-1:0] tok_out_valid,
  input  logic [WAYS-1:0][SOURCE_BITS-1:0] tok_out_source,
  input  logic [WAYS-1:0][WAY_BITS-1:0] tok_out_way,
  input  logic [WAYS-1:0] tok_out_park,

  // TOKENS TO THE WAYS, ONE LANE PER SENDER
  output logic [WAYS-1:0][WAYS-1:0] tok_in_valid,
  output logic [WAYS-1:0][WAYS*SOURCE_BITS-1:0] tok_in_source,

  output logic [SOURCES-1:0] record_valid,
  output logic [WAYS-1:0] release_valid,
  output logic [WAYS-1:0][SOURCE_BITS-1:0] release_source
);

  // SOURCE STATE
  logic [SOURCES-1:0] parked;
  logic [SOURCES-1:0] free;        // parked with no record
  logic [SOURCES-1:0] after_park;  // the last fragment sent carried next_park
  logic [WAY_BITS-1:0] record_way [SOURCES];

  // LOWEST REQUEST
  // A tree of two-way choices, so that the depth grows with the log of the
  // source count.
  function automatic logic [SOURCE_BITS-1:0] lowest_index(input logic [SOURCES-1:0] request);
    logic [SOURCES-1:0] valid;
    logic [SOURCE_BITS-1:0] index [SOURCES];
    valid = request;
    for (int node = 0; node < SOURCES; node++) begin
      index[node] = '0;
    end
    for (int level = 0; level < SOURCE_BITS; level++) begin
      for (int node = 0; node < (SOURCES >> (level + 1)); node++) begin
        index[node] = valid[2*node] ? index[2*node] : index[2*node+1];
        index[node][level] = ~valid[2*node];
        valid[node] = valid[2*node] | valid[2*node+1];
      end
    end
    return index[0];
  endfunction

  // FRAGMENT
  // A fragment takes the token only when it is parked with no record. With a
  // record the token is already promised to an earlier first fragment, and
  // the fragment sent now is a later one of the same burst. The free flop
  // keeps frag_token to one multiplexer behind the walker's flops.
  logic frag_records;
  logic [SOURCES-1:0] frag_select;

  always_comb begin
    frag_select = '0;
    frag_select[frag_source] = frag_valid;
  end

  assign frag_token = frag_valid & free[frag_source];
  assign frag_records = |(frag_select & ~parked & after_park);

  // PARKING
  logic [SOURCES-1:0] parking;

  always_comb begin
    parking = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (tok_out_valid[way] && tok_out_park[way]) begin
        parking[tok_out_source[way]] = 1'b1;
      end
    end
  end

  // PARK LANES
  // Each way's park lane carries the lowest parked source whose record names
  // that way. The others stay parked and go in later cycles.
  logic [WAYS-1:0][SOURCES-1:0] due;
  logic [WAYS-1:0] lane_valid;
  logic [WAYS-1:0][SOURCE_BITS-1:0] lane_source;
  logic [SOURCES-1:0] released;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int source = 0; source < SOURCES; source++) begin
        due[way][source] = parked[source] & record_valid[source] & (record_way[source] == WAY_BITS'(way));
      end
    end
  end

  always_comb begin
    released = '0;
    for (int way = 0; way < WAYS; way++) begin
      lane_valid[way] = |due[way];
      lane_source[way] = lowest_index(due[way]);
      if (lane_valid[way]) begin
        released[lane_source[way]] = 1'b1;
      end
    end
  end

  assign release_valid = lane_valid;
  assign release_source = lane_source;

  // LANES
  // Lane k of a way carries tokens from way k, and the way's own lane carries
  // its park lane. No register sits between tok_out_ and tok_in_.
  always_comb begin
    for (int receiver = 0; receiver < WAYS; receiver++) begin
      for (int sender = 0; sender < WAYS; sender++) begin
        if (sender == receiver) begin
          tok_in_valid[receiver][sender] = lane_valid[receiver];
          tok_in_source[receiver][sender*SOURCE_BITS +: SOURCE_BITS] = lane_source[receiver];
        end else begin
          tok_in_valid[receiver][sender] = tok_out_valid[sender] & ~tok_out_park[sender] & (tok_out_way[sender] == WAY_BITS'(receiver));
          tok_in_source[receiver][sender*SOURCE_BITS +: SOURCE_BITS] = tok_out_source[sender];
        end
      end
    end
  end

  // STATE UPDATE
  // After reset every token is parked and counts as following a next_park.
  logic [SOURCES-1:0] parked_next;
  logic [SOURCES-1:0] record_next;

  assign parked_next = (parked & ~released & ~(frag_token ? frag_select : '0)) | parking;
  assign record_next = (record_valid & ~released) | (frag_records ? frag_select : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= '1;
      free <= '1;
      after_park <= '1;
      record_valid <= '0;
    end else begin
      parked <= parked_next;
      free <= parked_next & ~record_next;
      record_valid <= record_next;
      if (frag_valid) begin
        after_park[frag_source] <= frag_next_park;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frag_records) begin
      record_way[frag_source] <= frag_way;
    end
  end

endmodule
