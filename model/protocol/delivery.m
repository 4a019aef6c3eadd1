const
  SOURCES : 2;
  WAYS : 3;                      -- way 0 is modelled in full
  PARK : 3;                      -- target value for next_park, equal to WAYS
  SLOTS : 2;                     -- fragment slots per way
  QUEUE : 4;                     -- head queue beats per way
  INBUF : 4;                     -- way 0 input buffer beats
  FRAGS : 3;                     -- fragments per source in one scenario
  CONTEXTS : 2;
  FIRST_SCENARIO : 0;
  SCENARIOS : 5;

  -- RULE SWITCHES
  -- Each is set for the rules as specified. run.sh changes one at a time.
  SECOND_BEAT_NEXT : true;
  FIRST_NEEDS_TWO : true;
  RESERVE_SECOND : true;
  KEEP_TOKEN_UNTIL_SECOND : true;
  OTHERS_WHILE_WAITING : true;
  READ_WINS : true;
  BYPASS : true;
  LEVEL_PARK : true;             -- a parked token stays parked until its lane is free
  LANE_PER_SENDER : true;

  -- CHECKS
  TARGETS : 2;                   -- reachability targets: 2 all, 1 way 0 pipeline only, 0 none
  PUSH_ORDER : true;             -- each source's beats pushed in sequence order

type
  source_t : 0..SOURCES-1;
  way_t : 0..WAYS-1;
  target_t : 0..WAYS;            -- a way, or PARK
  slot_t : 0..SLOTS-1;
  frag_t : 0..FRAGS-1;
  frag_count_t : 0..FRAGS;
  seq_t : 0..2*FRAGS-1;
  seq_count_t : 0..2*FRAGS;
  data_t : 0..SOURCES*2*FRAGS-1; -- identity of the memory data of one beat
  credit_t : 0..QUEUE;
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  inbuf_index_t : 0..INBUF-1;
  inbuf_count_t : 0..INBUF;
  scenario_t : 0..SCENARIOS-1;
  act_t : 0..2*SOURCES+SLOTS;    -- idle, first beat held, first beat not held, second beat

  beat_t : record
    valid : boolean;
    source : source_t;
    seq : seq_t;
    data : data_t;
  end;

  token_move_t : record
    valid : boolean;
    source : source_t;
    target : target_t;
  end;

  lane_t : record
    valid : boolean;
    source : source_t;
  end;

  descriptor_t : record
    valid : boolean;
    source : source_t;
    frag : frag_t;
    next : target_t;
    token : boolean;
  end;

  slot_entry_t : record
    valid : boolean;
    source : source_t;
    frag : frag_t;
    next : target_t;
    link_valid : boolean;        -- next slot of the same source
    link : slot_t;
    first_pushed : boolean;
    token_moved : boolean;       -- defined once first_pushed
    returned : 0..2;             -- R beats back, way 0 only
    rob_valid : array[0..1] of boolean;
    rob_data : array[0..1] of data_t;
  end;

  inbuf_entry_t : record
    slot : slot_t;
    beat : 0..1;
    data : data_t;
  end;

  way_state_t : record
    slot : array[slot_t] of slot_entry_t;
    list_valid : array[source_t] of boolean;
    head : array[source_t] of slot_t;
    tail : array[source_t] of slot_t;
    token : array[source_t] of boolean;
    forced : boolean;            -- a held second beat is the next push
    forced_slot : slot_t;
    credits : credit_t;
    credit_in : boolean;         -- beat_credit flop
    push : beat_t;               -- beat_valid flop, in the head queue at the next edge
    tok_out : token_move_t;
    frag_in : descriptor_t;
    frag_credit : boolean;       -- frag_credit flop
    lane : array[way_t] of lane_t; -- tok_in_ flops, lane k from way k, own lane from the park
    inbuf : array[inbuf_index_t] of inbuf_entry_t;
    inbuf_count : inbuf_count_t;
    rready : boolean;
  end;

  walker_t : record
    arrived : frag_count_t;
    sent : frag_count_t;
  end;

  router_t : record
    parked : boolean;
    just_parked : boolean;       -- used by the edge parking variant only
    last_parks : boolean;
    recorded : boolean;
    recorded_way : way_t;
  end;

  machine_t : record
    way : array[way_t] of way_state_t;
    queue : array[way_t] of array[queue_index_t] of beat_t;
    queue_count : array[way_t] of queue_count_t;
    head_fresh : array[way_t] of boolean;  -- the head landed at the last edge, its compare is not done
    expect : array[source_t] of seq_count_t;
    pushed_next : array[source_t] of seq_count_t;
    walker : array[source_t] of walker_t;
    walker_credit : array[way_t] of 0..SLOTS;
    router : array[source_t] of router_t;
  end;

var
  m : machine_t;
  scenario : scenario_t;
  armed : boolean;
  late : boolean;                -- way 0 memory answers and neighbour pushes of late_source stop
  late_source : source_t;
  phase : 0..3;
  choice_command : 0..SOURCES;   -- SOURCES is none
  choice_send : 0..SOURCES;
  choice_r : 0..SLOTS;           -- R beat to way 0 for this slot, SLOTS is none
  choice_pick : 0..2*SLOTS;      -- way 0 push, slot * 2 + beat, 2 * SLOTS is none
  choice_act : array[way_t] of act_t;

-- SCENARIOS
-- Each source walks one script: the way of each fragment, and which fragment
-- ends a burst. The commands arrive at any cycle that a context is free.
function script_length(n : scenario_t; s : source_t) : frag_count_t;
begin
  if n = 0 then return 2; end;                       -- crossing: A 0,1  B 1,0
  if n = 1 then return 2; end;                       -- parking: A 1|0  B 2|0
  if n = 2 then return (s = 0 ? 3 : 1); end;         -- short bursts: A 0|1|2  B 0
  if n = 3 then return (s = 0 ? 1 : 2); end;         -- late beat: A 0  B 0,1
  return (s = 0 ? 3 : 1);                            -- own way: A 0,0|1  B 0
end;

function script_way(n : scenario_t; s : source_t; i : frag_t) : way_t;
begin
  if n = 0 then return (s = 0 ? i : 1 - i); end;
  if n = 1 then return (i = 1 ? 0 : s + 1); end;
  if n = 2 then return (s = 0 ? i : 0); end;
  if n = 3 then return (s = 1 & i = 1 ? 1 : 0); end;
  return (s = 0 & i = 2 ? 1 : 0);
end;

function script_end(n : scenario_t; s : source_t; i : frag_t) : boolean;
begin
  if n = 1 | n = 2 then return true; end;
  if n = 4 then return s = 1 | i >= 1; end;
  return i + 1 = script_length(n, s);
end;

-- Only the crossing and the late beat scenarios also run with a late source.
function armable(n : scenario_t) : boolean;
begin
  return n = 0 | n = 3;
end;

-- FUNCTIONS
function encode(s : source_t; q : seq_t) : data_t;
begin
  return s * 2 * FRAGS + q;
end;

function reserved(var o : machine_t; w : way_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for h : slot_t do
    if o.way[w].slot[h].valid & o.way[w].slot[h].first_pushed then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_credits_ok(var o : machine_t; w : way_t) : boolean;
var free : 0..QUEUE;
begin
  free := o.way[w].credits;
  if RESERVE_SECOND then
    if free < reserved(o, w) then
      return false;
    end;
    free := free - reserved(o, w);
  end;
  return free >= (FIRST_NEEDS_TWO ? 2 : 1);
end;

-- A token is usable in the cycle that its tok_in_ flop is valid.
function has_token(var o : machine_t; w : way_t; s : source_t) : boolean;
begin
  return o.way[w].token[s] |
         exists k : way_t do o.way[w].lane[k].valid & o.way[w].lane[k].source = s end;
end;

function is_head(var o : machine_t; w : way_t; h : slot_t) : boolean;
begin
  return o.way[w].slot[h].valid &
         o.way[w].list_valid[o.way[w].slot[h].source] &
         o.way[w].head[o.way[w].slot[h].source] = h;
end;

function in_inbuf(var o : machine_t; h : slot_t; b : 0..1) : boolean;
begin
  return exists i : inbuf_index_t do
           i < o.way[0].inbuf_count & o.way[0].inbuf[i].slot = h & o.way[0].inbuf[i].beat = b
         end;
end;

function held(var o : machine_t; h : slot_t; b : 0..1) : boolean;
begin
  return o.way[0].slot[h].rob_valid[b] | in_inbuf(o, h, b);
end;

-- The beat can leave this cycle: from the reorder buffer, whose read wins
-- over a write, or from the input buffer by the bypass.
function takeable(var o : machine_t; h : slot_t; b : 0..1) : boolean;
begin
  if o.way[0].slot[h].rob_valid[b] then
    return READ_WINS | o.way[0].inbuf_count = 0;
  end;
  return BYPASS & in_inbuf(o, h, b);
end;

function late_for(s : source_t) : boolean;
begin
  return late & s = late_source;
end;

-- WAY 0 DECISION
function way0_eligible(var o : machine_t; p : 0..2*SLOTS) : boolean;
var h : slot_t;
    b : 0..1;
begin
  if p = 2 * SLOTS then
    return false;
  end;
  h := p / 2;
  b := p % 2;
  if !o.way[0].slot[h].valid then
    return false;
  end;
  if o.way[0].forced then
    return b = 1 & h = o.way[0].forced_slot & takeable(o, h, 1) & o.way[0].credits >= 1;
  end;
  if b = 1 then
    return o.way[0].slot[h].first_pushed & takeable(o, h, 1) & o.way[0].credits >= 1;
  end;
  return is_head(o, 0, h) & has_token(o, 0, o.way[0].slot[h].source) &
         !o.way[0].slot[h].first_pushed & takeable(o, h, 0) &
         first_credits_ok(o, 0) &
         (OTHERS_WHILE_WAITING | reserved(o, 0) = 0);
end;

-- NEIGHBOUR DECISION
-- Ways 1 and 2 keep slot tables and tokens but no buffers. They push at any
-- cycle that the protocol allows, which stands for any memory latency.
function neighbour_head(var o : machine_t; w : way_t; s : source_t; var h : slot_t) : boolean;
var found : boolean;
begin
  found := false;
  for k : slot_t do
    if o.way[w].slot[k].valid & o.way[w].slot[k].source = s then
      if !found then
        h := k;
        found := true;
      elsif o.way[w].slot[k].frag < o.way[w].slot[h].frag then
        h := k;
      end;
    end;
  end;
  return found;
end;

function neighbour_eligible(var o : machine_t; w : way_t; a : act_t) : boolean;
var s : source_t;
    h : slot_t;
begin
  if a = 0 then
    -- a held second beat goes next, so the neighbour idles only without a credit
    return !o.way[w].forced | o.way[w].credits = 0;
  end;
  if o.way[w].forced then
    return a = 2 * SOURCES + 1 + o.way[w].forced_slot & o.way[w].credits >= 1;
  end;
  if a <= 2 * SOURCES then
    s := (a - 1) % SOURCES;
    if !neighbour_head(o, w, s, h) then
      return false;
    end;
    return has_token(o, w, s) & !o.way[w].slot[h].first_pushed & !late_for(s) &
           first_credits_ok(o, w);
  end;
  h := a - 2 * SOURCES - 1;
  return o.way[w].slot[h].valid & o.way[w].slot[h].first_pushed &
         !o.way[w].slot[h].token_moved & !late_for(o.way[w].slot[h].source) &
         o.way[w].credits >= 1;
end;

-- WALKER
function contexts_used(var o : machine_t) : 0..SOURCES*FRAGS;
var n : 0..SOURCES*FRAGS;
begin
  n := 0;
  for s : source_t do
    for i : frag_t do
      if i >= o.walker[s].sent & i < o.walker[s].arrived & script_end(scenario, s, i) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function command_ok(var o : machine_t; c : 0..SOURCES) : boolean;
begin
  if c = SOURCES then
    return true;
  end;
  return o.walker[c].arrived < script_length(scenario, c) & contexts_used(o) < CONTEXTS;
end;

function send_ready(var o : machine_t; s : source_t) : boolean;
begin
  if o.walker[s].sent >= o.walker[s].arrived then
    return false;
  end;
  return o.walker_credit[script_way(scenario, s, o.walker[s].sent)] > 0 & !(o.router[s].recorded & o.router[s].last_parks);
end;

-- The walker sends at most one fragment a cycle, and may wait any number of
-- cycles, which stands for its own pipeline and the other contexts.
function send_ok(var o : machine_t; c : 0..SOURCES) : boolean;
begin
  if c = SOURCES then
    return true;
  end;
  return send_ready(o, c);
end;

function next_of(var o : machine_t; s : source_t; i : frag_t) : target_t;
begin
  if i + 1 >= script_length(scenario, s) then
    return PARK;
  end;
  if script_end(scenario, s, i) & o.walker[s].arrived <= i + 1 then
    return PARK;
  end;
  return script_way(scenario, s, i + 1);
end;

-- TOKEN MOVE
procedure move_token(var n : machine_t; w : way_t; s : source_t; next : target_t);
begin
  if next = w then
    return;
  end;
  assert !n.way[w].tok_out.valid "two token moves in one cycle";
  n.way[w].token[s] := false;
  n.way[w].tok_out.valid := true;
  n.way[w].tok_out.source := s;
  n.way[w].tok_out.target := next;
end;

procedure decide(var n : machine_t; w : way_t; s : source_t; q : seq_t; d : data_t);
begin
  assert !PUSH_ORDER | q = n.pushed_next[s] "beat pushed before an earlier beat of its source";
  if q + 1 > n.pushed_next[s] then
    n.pushed_next[s] := q + 1;
  end;
  n.way[w].push.valid := true;
  n.way[w].push.source := s;
  n.way[w].push.seq := q;
  n.way[w].push.data := d;
  n.way[w].credits := n.way[w].credits - 1;
end;

procedure free_slot(var n : machine_t; w : way_t; h : slot_t);
var s : source_t;
begin
  s := n.way[w].slot[h].source;
  assert n.way[w].list_valid[s] & n.way[w].head[s] = h "freed slot not at the list head";
  if n.way[w].slot[h].link_valid then
    n.way[w].head[s] := n.way[w].slot[h].link;
  else
    n.way[w].list_valid[s] := false;
    undefine n.way[w].head[s];
    undefine n.way[w].tail[s];
  end;
  undefine n.way[w].slot[h];
  n.way[w].slot[h].valid := false;
  n.way[w].frag_credit := true;
end;

procedure take_descriptor(var o : machine_t; var n : machine_t; w : way_t);
var h : slot_t;
    found : boolean;
    s : source_t;
begin
  if !o.way[w].frag_in.valid then
    return;
  end;
  found := false;
  for k : slot_t do
    if !found & !o.way[w].slot[k].valid then
      h := k;
      found := true;
    end;
  end;
  assert found "descriptor without a free slot";
  s := o.way[w].frag_in.source;
  n.way[w].slot[h].valid := true;
  n.way[w].slot[h].source := s;
  n.way[w].slot[h].frag := o.way[w].frag_in.frag;
  n.way[w].slot[h].next := o.way[w].frag_in.next;
  n.way[w].slot[h].link_valid := false;
  n.way[w].slot[h].first_pushed := false;
  n.way[w].slot[h].returned := 0;
  n.way[w].slot[h].rob_valid[0] := false;
  n.way[w].slot[h].rob_valid[1] := false;
  if n.way[w].list_valid[s] then
    n.way[w].slot[n.way[w].tail[s]].link_valid := true;
    n.way[w].slot[n.way[w].tail[s]].link := h;
    n.way[w].tail[s] := h;
  else
    n.way[w].list_valid[s] := true;
    n.way[w].head[s] := h;
    n.way[w].tail[s] := h;
  end;
  if o.way[w].frag_in.token then
    assert !n.way[w].token[s] "frag_token for a token already held";
    n.way[w].token[s] := true;
  end;
end;

-- WAY 0 CYCLE
procedure way0_cycle(var o : machine_t; var n : machine_t);
var h : slot_t;
    b : 0..1;
    s : source_t;
    rob_busy : boolean;
    bypassed : boolean;
    written : boolean;
    k : inbuf_count_t;
    r : slot_t;
begin
  rob_busy := false;
  bypassed := false;
  for i : inbuf_index_t do
    undefine n.way[0].inbuf[i];
  end;
  n.way[0].inbuf_count := 0;

  if choice_pick < 2 * SLOTS then
    h := choice_pick / 2;
    b := choice_pick % 2;
    s := o.way[0].slot[h].source;
    if o.way[0].slot[h].rob_valid[b] then
      rob_busy := true;
      decide(n, 0, s, 2 * o.way[0].slot[h].frag + b, o.way[0].slot[h].rob_data[b]);
    else
      bypassed := true;
      for i : inbuf_index_t do
        if i < o.way[0].inbuf_count & o.way[0].inbuf[i].slot = h & o.way[0].inbuf[i].beat = b then
          decide(n, 0, s, 2 * o.way[0].slot[h].frag + b, o.way[0].inbuf[i].data);
        end;
      end;
    end;

    if b = 0 then
      n.way[0].slot[h].first_pushed := true;
      n.way[0].slot[h].token_moved := held(o, h, 1) | !KEEP_TOKEN_UNTIL_SECOND;
      if held(o, h, 1) & SECOND_BEAT_NEXT then
        n.way[0].forced := true;
        n.way[0].forced_slot := h;
      end;
      if n.way[0].slot[h].token_moved then
        move_token(n, 0, s, o.way[0].slot[h].next);
      end;
    else
      if o.way[0].forced then
        n.way[0].forced := false;
        undefine n.way[0].forced_slot;
      end;
      if !o.way[0].slot[h].token_moved then
        move_token(n, 0, s, o.way[0].slot[h].next);
      end;
      free_slot(n, 0, h);
    end;
  end;

  -- input buffer: keep the entries that neither bypassed nor were written
  written := rob_busy;
  for i : inbuf_index_t do
    if i < o.way[0].inbuf_count then
      if bypassed & o.way[0].inbuf[i].slot = choice_pick / 2 & o.way[0].inbuf[i].beat = choice_pick % 2 then
        -- left by the bypass
      elsif !written then
        written := true;
        n.way[0].slot[o.way[0].inbuf[i].slot].rob_valid[o.way[0].inbuf[i].beat] := true;
        n.way[0].slot[o.way[0].inbuf[i].slot].rob_data[o.way[0].inbuf[i].beat] := o.way[0].inbuf[i].data;
      else
        k := n.way[0].inbuf_count;
        n.way[0].inbuf[k] := o.way[0].inbuf[i];
        n.way[0].inbuf_count := k + 1;
      end;
    end;
  end;

  -- R beat
  if choice_r < SLOTS then
    r := choice_r;
    assert n.way[0].inbuf_count < INBUF "input buffer overflow";
    k := n.way[0].inbuf_count;
    n.way[0].inbuf[k].slot := r;
    n.way[0].inbuf[k].beat := o.way[0].slot[r].returned;
    n.way[0].inbuf[k].data := encode(o.way[0].slot[r].source, 2 * o.way[0].slot[r].frag + o.way[0].slot[r].returned);
    n.way[0].inbuf_count := k + 1;
    n.way[0].slot[r].returned := o.way[0].slot[r].returned + 1;
  end;
  n.way[0].rready := n.way[0].inbuf_count < INBUF;
end;

-- NEIGHBOUR CYCLE
procedure neighbour_cycle(var o : machine_t; var n : machine_t; w : way_t);
var a : act_t;
    s : source_t;
    h : slot_t;
    found : boolean;
begin
  a := choice_act[w];
  if a = 0 then
    return;
  end;
  if a <= 2 * SOURCES then
    s := (a - 1) % SOURCES;
    found := neighbour_head(o, w, s, h);
    decide(n, w, s, 2 * o.way[w].slot[h].frag, encode(s, 2 * o.way[w].slot[h].frag));
    n.way[w].slot[h].first_pushed := true;
    n.way[w].slot[h].token_moved := a <= SOURCES;
    if a <= SOURCES then
      n.way[w].forced := true;
      n.way[w].forced_slot := h;
      move_token(n, w, s, o.way[w].slot[h].next);
    end;
    return;
  end;
  h := a - 2 * SOURCES - 1;
  s := o.way[w].slot[h].source;
  decide(n, w, s, 2 * o.way[w].slot[h].frag + 1, encode(s, 2 * o.way[w].slot[h].frag + 1));
  if o.way[w].forced then
    n.way[w].forced := false;
    undefine n.way[w].forced_slot;
  end;
  if !o.way[w].slot[h].token_moved then
    move_token(n, w, s, o.way[w].slot[h].next);
  end;
  free_slot(n, w, h);
end;

-- TOKEN ROUTER
procedure router_cycle(var o : machine_t; var n : machine_t);
var s : source_t;
    t : target_t;
    sent : boolean;
    arrivals : 0..WAYS+SOURCES;
begin
  for w : way_t do
    if o.way[w].tok_out.valid then
      s := o.way[w].tok_out.source;
      t := o.way[w].tok_out.target;
      if t = PARK then
        assert !o.router[s].parked "token parks twice";
        n.router[s].parked := true;
        n.router[s].just_parked := !LEVEL_PARK;
      else
        assert !n.way[t].lane[w].valid "tok_in_ lane already busy";
        n.way[t].lane[w].valid := true;
        n.way[t].lane[w].source := s;
      end;
    end;
  end;

  -- park lanes, lowest source first
  for w : way_t do
    sent := false;
    for p : source_t do
      if !sent & o.router[p].parked & o.router[p].recorded & o.router[p].recorded_way = w &
         (LEVEL_PARK | o.router[p].just_parked) then
        sent := true;
        assert !n.way[w].lane[w].valid "park lane already busy";
        n.way[w].lane[w].valid := true;
        n.way[w].lane[w].source := p;
        n.router[p].parked := false;
        n.router[p].recorded := false;
        undefine n.router[p].recorded_way;
      end;
    end;
  end;
  for p : source_t do
    if !LEVEL_PARK & o.router[p].just_parked then
      n.router[p].just_parked := false;
    end;
  end;

  if !LANE_PER_SENDER then
    for w : way_t do
      arrivals := 0;
      for k : way_t do
        if n.way[w].lane[k].valid then
          arrivals := arrivals + 1;
        end;
      end;
      assert arrivals <= 1 "two tokens for one tok_in_ lane in one cycle";
    end;
  end;
end;

-- WALKER CYCLE
procedure walker_cycle(var o : machine_t; var n : machine_t);
var s : source_t;
    i : frag_t;
    w : way_t;
    next : target_t;
    length : frag_count_t;
begin
  for v : way_t do
    if o.way[v].frag_credit then
      n.walker_credit[v] := n.walker_credit[v] + 1;
    end;
  end;

  if choice_command < SOURCES then
    s := choice_command;
    length := 0;
    for j : frag_t do
      if length = 0 & j >= o.walker[s].arrived & script_end(scenario, s, j) then
        length := j + 1 - o.walker[s].arrived;
      end;
    end;
    n.walker[s].arrived := o.walker[s].arrived + length;
  end;

  if choice_send < SOURCES then
    s := choice_send;
    i := o.walker[s].sent;
    w := script_way(scenario, s, i);
    next := next_of(o, s, i);
    n.walker[s].sent := i + 1;
    n.walker_credit[w] := n.walker_credit[w] - 1;
    n.way[w].frag_in.valid := true;
    n.way[w].frag_in.source := s;
    n.way[w].frag_in.frag := i;
    n.way[w].frag_in.next := next;
    n.way[w].frag_in.token := false;
    if o.router[s].parked & !o.router[s].recorded then
      n.way[w].frag_in.token := true;
      n.router[s].parked := false;
      n.router[s].just_parked := false;
    elsif !o.router[s].parked & o.router[s].last_parks then
      n.router[s].recorded := true;
      n.router[s].recorded_way := w;
    end;
    n.router[s].last_parks := (next = PARK);
  end;
end;

-- MERGE CYCLE
procedure merge_cycle(var o : machine_t; var n : machine_t; pick : 0..WAYS);
var s : source_t;
    c : queue_count_t;
begin
  if pick < WAYS then
    s := o.queue[pick][0].source;
    assert o.queue[pick][0].data = encode(s, o.expect[s]) "wrong data on the return port";
    n.expect[s] := o.expect[s] + 1;
    for q : queue_index_t do
      if q + 1 < o.queue_count[pick] then
        n.queue[pick][q] := o.queue[pick][q + 1];
      end;
    end;
    undefine n.queue[pick][o.queue_count[pick] - 1];
    n.queue_count[pick] := o.queue_count[pick] - 1;
    n.way[pick].credit_in := true;
  end;
  for w : way_t do
    n.head_fresh[w] := false;
    if o.way[w].push.valid then
      c := n.queue_count[w];
      assert c < QUEUE "head queue overflow";
      n.queue[w][c] := o.way[w].push;
      n.queue_count[w] := c + 1;
      n.head_fresh[w] := (c = 0);
    end;
  end;
end;

function merge_ok(var o : machine_t; pick : 0..WAYS) : boolean;
begin
  if pick = WAYS then
    return true;
  end;
  return o.queue_count[pick] > 0 & !o.head_fresh[pick] &
         o.queue[pick][0].seq = o.expect[o.queue[pick][0].source];
end;

-- CLOCK EDGE
procedure clock(pick : 0..WAYS);
var o : machine_t;
begin
  o := m;

  -- one-cycle flops
  for w : way_t do
    undefine m.way[w].push;
    m.way[w].push.valid := false;
    undefine m.way[w].tok_out;
    m.way[w].tok_out.valid := false;
    undefine m.way[w].frag_in;
    m.way[w].frag_in.valid := false;
    m.way[w].frag_credit := false;
    m.way[w].credit_in := false;
    for k : way_t do
      undefine m.way[w].lane[k];
      m.way[w].lane[k].valid := false;
    end;
    if o.way[w].credit_in then
      m.way[w].credits := o.way[w].credits + 1;
    end;
    -- tokens on tok_in_ join the token bits before any move of this cycle
    for k : way_t do
      if o.way[w].lane[k].valid then
        assert !o.way[w].token[o.way[w].lane[k].source] "tok_in for a token already held";
        m.way[w].token[o.way[w].lane[k].source] := true;
      end;
    end;
  end;

  merge_cycle(o, m, pick);
  way0_cycle(o, m);
  for w : way_t do
    if w > 0 then
      neighbour_cycle(o, m, w);
    end;
  end;
  for w : way_t do
    take_descriptor(o, m, w);
  end;
  router_cycle(o, m);
  walker_cycle(o, m);
end;

-- PROPERTIES
function token_holders(s : source_t) : 0..4*WAYS+WAYS*WAYS+1;
var n : 0..4*WAYS+WAYS*WAYS+1;
begin
  n := 0;
  if m.router[s].parked then
    n := n + 1;
  end;
  for w : way_t do
    if m.way[w].token[s] then
      n := n + 1;
    end;
    if m.way[w].tok_out.valid & m.way[w].tok_out.source = s then
      n := n + 1;
    end;
    if m.way[w].frag_in.valid & m.way[w].frag_in.token & m.way[w].frag_in.source = s then
      n := n + 1;
    end;
    for k : way_t do
      if m.way[w].lane[k].valid & m.way[w].lane[k].source = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function all_done() : boolean;
begin
  return forall s : source_t do m.expect[s] = 2 * script_length(scenario, s) end;
end;

-- The next due beat of s is somewhere between a slot and the merge.
function due_beat_inside(s : source_t) : boolean;
begin
  return exists w : way_t do
           (exists h : slot_t do
              m.way[w].slot[h].valid & m.way[w].slot[h].source = s &
              m.way[w].slot[h].frag = m.expect[s] / 2
            end) |
           (m.way[w].push.valid & m.way[w].push.source = s) |
           (exists q : queue_index_t do
              q < m.queue_count[w] & m.queue[w][q].source = s & m.queue[w][q].seq = m.expect[s]
            end)
         end;
end;

ruleset n : FIRST_SCENARIO..SCENARIOS-1; run_armed : boolean do
  startstate "reset"
  begin
    scenario := n;
    armed := run_armed;
    late := false;
    undefine late_source;
    phase := 0;
    undefine choice_command;
    undefine choice_send;
    undefine choice_r;
    undefine choice_pick;
    undefine choice_act;
    undefine m;
    for w : way_t do
      for h : slot_t do
        m.way[w].slot[h].valid := false;
      end;
      for s : source_t do
        m.way[w].list_valid[s] := false;
        m.way[w].token[s] := false;
      end;
      m.way[w].forced := false;
      m.way[w].credits := QUEUE;
      m.way[w].credit_in := false;
      m.way[w].push.valid := false;
      m.way[w].tok_out.valid := false;
      m.way[w].frag_in.valid := false;
      m.way[w].frag_credit := false;
      for k : way_t do
        m.way[w].lane[k].valid := false;
      end;
      m.way[w].inbuf_count := 0;
      m.way[w].rready := (w = 0);
      m.queue_count[w] := 0;
      m.head_fresh[w] := false;
      m.walker_credit[w] := SLOTS;
    end;
    for s : source_t do
      m.expect[s] := 0;
      m.pushed_next[s] := 0;
      m.walker[s].arrived := 0;
      m.walker[s].sent := 0;
      m.router[s].parked := true;
      m.router[s].just_parked := false;
      m.router[s].last_parks := true;
      m.router[s].recorded := false;
    end;
  end;
end;

-- CYCLE, IN FOUR CHOICES
ruleset c : 0..SOURCES; d : 0..SOURCES do
  rule "command and fragment send"
    phase = 0 & !all_done() & command_ok(m, c) & send_ok(m, d)
  ==>
  begin
    choice_command := c;
    choice_send := d;
    phase := 1;
  end;
end;

ruleset r : 0..SLOTS; p : 0..2*SLOTS do
  rule "R beat and way 0 pick"
    phase = 1 &
    (r = SLOTS | (m.way[0].rready & m.way[0].slot[r].valid & m.way[0].slot[r].returned < 2 &
                  !late_for(m.way[0].slot[r].source))) &
    (way0_eligible(m, p) | (p = 2 * SLOTS & !exists e : 0..2*SLOTS-1 do way0_eligible(m, e) end))
  ==>
  begin
    choice_r := r;
    choice_pick := p;
    phase := 2;
  end;
end;

ruleset a1 : act_t; a2 : act_t do
  rule "neighbour pushes"
    phase = 2 & neighbour_eligible(m, 1, a1) & neighbour_eligible(m, 2, a2)
  ==>
  begin
    choice_act[0] := 0;
    choice_act[1] := a1;
    choice_act[2] := a2;
    phase := 3;
  end;
end;

ruleset pick : 0..WAYS do
  rule "merge pick and clock edge"
    phase = 3 & merge_ok(m, pick)
  ==>
  begin
    clock(pick);
    undefine choice_command;
    undefine choice_send;
    undefine choice_r;
    undefine choice_pick;
    undefine choice_act;
    phase := 0;
  end;
end;

ruleset s : source_t do
  rule "memory late for one source"
    armed & !late & phase = 0 & script_length(scenario, s) > 0
  ==>
  begin
    late := true;
    late_source := s;
  end;
end;

assume "late source only in some scenarios"
  !armed | armable(scenario);

invariant "one token holder per source"
  forall s : source_t do token_holders(s) = 1 end;

invariant "credits match the head queue"
  forall w : way_t do
    m.way[w].credits + (m.way[w].credit_in ? 1 : 0) + (m.way[w].push.valid ? 1 : 0) +
      m.queue_count[w] = QUEUE
  end;

liveness "every burst returned"
  armed | all_done();

liveness "no source blocked by a late source"
  !late | forall s : source_t do s = late_source | !due_beat_inside(s) end;

-- REACHABILITY TARGETS
cover "fragment sent in the cycle that its token parks"
  TARGETS < 2 | (
    phase > 0 & choice_send < SOURCES &
    exists w : way_t do
      m.way[w].tok_out.valid & m.way[w].tok_out.source = choice_send & m.way[w].tok_out.target = PARK
    end);

cover "two parked tokens wait for one park lane"
  TARGETS < 2 | (
    exists s : source_t do exists t : source_t do
      s != t & m.router[s].parked & m.router[s].recorded & m.router[t].parked & m.router[t].recorded &
      m.router[s].recorded_way = m.router[t].recorded_way
    end end);

cover "two tokens reach way 0 in one cycle"
  TARGETS < 2 | (
    exists j : way_t do exists k : way_t do
      j != k & m.way[0].lane[j].valid & m.way[0].lane[k].valid
    end end);

cover "the walker holds a fragment behind a record"
  TARGETS < 2 | (
    exists s : source_t do m.router[s].recorded & m.walker[s].sent < m.walker[s].arrived end);

cover "another source pushed past a late second beat"
  TARGETS < 1 | (
    m.way[0].push.valid &
    exists h : slot_t do
      m.way[0].slot[h].valid & m.way[0].slot[h].first_pushed & m.way[0].slot[h].returned < 2 &
      m.way[0].slot[h].source != m.way[0].push.source
    end);

cover "beats of two sources crossed at the heads of two queues"
  TARGETS < 2 | (
    exists v : way_t do exists w : way_t do
      v != w & m.queue_count[v] >= 2 & m.queue_count[w] >= 2 &
      m.queue[v][0].source = m.queue[w][1].source &
      m.queue[v][1].source = m.queue[w][0].source &
      m.queue[v][0].source != m.queue[v][1].source
    end end);

cover "reorder buffer read while the input buffer waits"
  TARGETS < 1 | (
    phase = 3 & choice_pick < 2 * SLOTS & m.way[0].inbuf_count > 0 &
    m.way[0].slot[choice_pick / 2].rob_valid[choice_pick % 2]);

cover "beat taken by the bypass"
  TARGETS < 1 | (
    phase = 3 & choice_pick < 2 * SLOTS & !m.way[0].slot[choice_pick / 2].rob_valid[choice_pick % 2]);

-- With every beat of way 0 in the input buffer the port is free to write, so
-- the buffer fills only when it is smaller than the beats that a way holds.
cover "input buffer full"
  TARGETS < 1 | (
    INBUF >= 2 * SLOTS | !m.way[0].rready);

cover "way 0 head queue full"
  TARGETS < 1 | (
    m.queue_count[0] = QUEUE);
