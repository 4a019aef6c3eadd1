`timescale 1ns / 1ps
module latency_checker
  import gather_tb_pkg::*;
#(
  parameter int LIMIT = 8
) (
  input  logic           clk,
  input  logic           frst_n,
  input  int unsigned    cycle,

  input  logic           cmd_valid,
  input  logic           cmd_ready,
  input  command_t       cmd,

  input  logic           ret_valid,
  input  logic           ret_ready,
  input  logic [5:0]     ret_source,

  input  logic [3:0]     arvalid,
  input  logic [3:0]     arready,
  input  logic [6:0]     arid [4],
  input  logic [39:0]    araddr [4],
  input  logic [3:0]     rvalid,
  input  logic [3:0]     rready,
  input  logic [6:0]     rid [4],
  input  logic [3:0]     rlast
);

  // A beat that is due at its R handshake, watched until it leaves
  typedef struct {
    int          source;
    int unsigned index;
    int unsigned arrival;
    logic        alone;          // no other due beat inside and ret_ready high so far
    logic        ready_high;     // ret_ready high so far
  } watched_t;

  typedef struct {
    int          source;
    int unsigned index;          // beat index of the granule's first beat
  } owner_t;

  logic [2:1] stage = '0;

  owner_t      owners [logic [39:0]];
  logic [39:0] granule_order [SOURCES][$];
  int unsigned issued [SOURCES];
  int unsigned departed [SOURCES];
  logic [39:0] request_addr [4][int];
  int unsigned arrivals [longint];              // beats inside the block, by source and index
  watched_t    watched [$];

  int unsigned covered_beats = 0;
  int unsigned covered_max = 0;
  int unsigned contended_beats = 0;
  int unsigned contended_max = 0;

  function automatic longint beat_key(int source, int unsigned index);
    return (longint'(source) << 32) | longint'(index);
  endfunction

  function automatic void flush();
    owners.delete();
    arrivals.delete();
    watched.delete();
    foreach (issued[source]) begin
      issued[source] = 0;
      departed[source] = 0;
      granule_order[source].delete();
    end
    for (int way = 0; way < 4; way++) request_addr[way].delete();
  endfunction

  function automatic void take_command();
    int source;
    source = int'(cmd.source);
    for (int unsigned line = 0; line <= cmd.line_count; line++) begin
      for (int unsigned granule = 0; granule <= cmd.line_len; granule++) begin
        owner_t owner;
        logic [39:0] address;
        address = granule_address(cmd, line, granule);
        owner.source = source;
        owner.index = issued[source];
        owners[address] = owner;
        granule_order[source].push_back(address);
        issued[source] += 2;
      end
    end
  endfunction

  // A beat is due once every earlier beat of its source has left, this cycle's departure included.
  function automatic void take_answer(int way, logic leaving, int leaving_source);
    logic [39:0] granule;
    owner_t owner;
    int unsigned index;
    int unsigned gone;
    granule = request_addr[way][int'(rid[way])];
    if (!owners.exists(granule))
      bench_fail($sformatf("latency checker cycle %0d: m%0d_axi R beat for unknown granule 0x%010h", cycle, way,
                           granule));
    owner = owners[granule];
    index = owner.index + (rlast[way] ? 1 : 0);
    arrivals[beat_key(owner.source, index)] = cycle;
    gone = departed[owner.source] + ((leaving && leaving_source == owner.source) ? 1 : 0);
    if (gone == index) begin
      watched_t beat;
      beat.source = owner.source;
      beat.index = index;
      beat.arrival = cycle;
      beat.alone = 1'b1;
      beat.ready_high = 1'b1;
      watched.push_back(beat);
    end
    if (rlast[way]) request_addr[way].delete(int'(rid[way]));
  endfunction

  function automatic logic due_inside(int source);
    return arrivals.exists(beat_key(source, departed[source]));
  endfunction

  function automatic void watch_contention();
    int due_sources;
    due_sources = 0;
    for (int source = 0; source < SOURCES; source++) begin
      if (due_inside(source)) due_sources++;
    end
    foreach (watched[index]) begin
      int others;
      others = due_sources - (due_inside(watched[index].source) ? 1 : 0);
      if (!ret_ready) begin
        watched[index].ready_high = 1'b0;
        watched[index].alone = 1'b0;
      end
      if (others != 0) watched[index].alone = 1'b0;
    end
  endfunction

  function automatic void take_departure();
    int source;
    int unsigned index;
    source = int'(ret_source);
    index = departed[source];
    foreach (watched[position]) begin
      if (watched[position].source == source && watched[position].index == index) begin
        int unsigned latency;
        latency = cycle - watched[position].arrival;
        if (watched[position].alone) begin
          covered_beats++;
          if (latency > covered_max) covered_max = latency;
        end
        if (watched[position].ready_high) begin
          contended_beats++;
          if (latency > contended_max) contended_max = latency;
        end
        watched.delete(position);
        break;
      end
    end
    arrivals.delete(beat_key(source, index));
    if (index % 2 == 1 && granule_order[source].size() != 0)
      owners.delete(granule_order[source].pop_front());
    departed[source]++;
  endfunction

  function automatic void check_limit();
    foreach (watched[position]) begin
      if (watched[position].alone && cycle - watched[position].arrival >= LIMIT)
        bench_fail($sformatf("latency checker cycle %0d: source %0d beat %0d was due at its R handshake in cycle %0d and has not left after %0d cycles",
                             cycle, watched[position].source, watched[position].index, watched[position].arrival,
                             LIMIT));
    end
  endfunction

  always @(posedge clk) begin
    logic leaving;
    leaving = ret_valid && ret_ready;
    stage <= {stage[1], frst_n};
    if (!stage[2]) begin
      flush();
    end else begin
      if (cmd_valid && cmd_ready) take_command();
      for (int way = 0; way < 4; way++) begin
        if (arvalid[way] && arready[way]) request_addr[way][int'(arid[way])] = araddr[way];
      end
      for (int way = 0; way < 4; way++) begin
        if (rvalid[way] && rready[way] && request_addr[way].exists(int'(rid[way])))
          take_answer(way, leaving, int'(ret_source));
      end
      if (watched.size() != 0) watch_contention();
      if (leaving) take_departure();
      check_limit();
    end
  end

  function automatic void report(logic required);
    if (covered_beats != 0)
      $display("FIGURE next_beat_latency_cycles %0d", covered_max);
    if (contended_beats != 0)
      $display("FIGURE contended_beat_latency_cycles %0d", contended_max);
    $display("latency: %0d beats under the rule, %0d due at their R handshake with ret_ready high",
             covered_beats, contended_beats);
    if (required && covered_beats == 0)
      bench_fail("latency checker: no beat fell under the 8-cycle rule in this run");
  endfunction

endmodule
