const
  SOURCES : 2;
  WAYS : 3;
  SLOTS : 2;                     -- fragment slots per way
  QUEUE : 4;                     -- head queue beats per way
  FRAGS : 2;                     -- fragments per source in one run
  CONTEXTS : 2;                  -- burst contexts in the walker

  -- RULE SWITCHES
  -- Each is set for the rules as specified. run.sh changes one at a time.
  ROUTER_RECORD : true;          -- a fragment sent while the token is out records its way
  RECORD_AFTER_PARK : true;      -- only a fragment whose predecessor parked records
  WALKER_HOLD : 1;               -- while a record is valid: 2 every fragment, 1 one after a next_park, 0 none
  TOKEN_PAST_RECORD : false;     -- a parked token goes with a fragment while a record is valid
  RECORD_WHILE_PARKING : false;  -- a fragment sent as its token parks records whatever came before
  KEEP_TOKEN_UNTIL_SECOND : true;
  SECOND_BEAT_NEXT : true;
  FIRST_NEEDS_TWO : true;
  RESERVE_SECOND : true;
  OTHERS_WHILE_WAITING : true;

  -- CHECKS
  TARGETS : true;                -- the reachability targets at the end, off for variants

type
  source_t : scalarset(SOURCES);
  way_t : scalarset(WAYS);
  slot_t : 0..SLOTS-1;
  frag_t : 0..FRAGS-1;
  frag_count_t : 0..FRAGS;
  seq_t : 0..2*FRAGS-1;
  seq_count_t : 0..2*FRAGS;
  queue_count_t : 0..QUEUE;
  queue_index_t : 0..QUEUE-1;

  next_t : record
    park : boolean;
    way : way_t;                 -- undefined when park
  end;

  walker_t : record
    arrived : frag_count_t;      -- fragments of the bursts taken so far
    sent : frag_count_t;
    burst_end : array[frag_t] of boolean;
    named : boolean;             -- the way of fragment 'sent' is fixed
    named_way : way_t;
  end;

  router_t : record
    parked : boolean;
    parking : boolean;           -- tok_out_park on its way to the router
    last_parks : boolean;        -- the last fragment sent carried next_park
    recorded : boolean;
    recorded_way : way_t;
  end;

  -- A slot whose first beat is not pushed may have its beats anywhere
  -- between memory and the input buffer, so the push rule chooses. After the
  -- first push the second beat is either back or still out.
  slot_entry_t : record
    valid : boolean;
    source : source_t;
    frag : frag_t;
    next : next_t;
    pushed : boolean;            -- first beat pushed
    second_back : boolean;       -- defined once pushed
    token_moved : boolean;       -- defined once pushed
  end;

  beat_t : record
    source : source_t;
    seq : seq_t;
    data_source : source_t;      -- identity of the memory data carried
    data_seq : seq_t;
  end;

  way_state_t : record
    slot : array[slot_t] of slot_entry_t;
    token : array[source_t] of boolean;
    forced : boolean;            -- a held second beat must be pushed next
    forced_slot : slot_t;
    queue : array[queue_index_t] of beat_t;
    queue_count : queue_count_t; -- head queue credits are QUEUE minus this
  end;

var
  walker : array[source_t] of walker_t;
  router : array[source_t] of router_t;
  way : array[way_t] of way_state_t;
  expect : array[source_t] of seq_count_t;
  armed : boolean;               -- this run may withhold one source's memory answers
  late : boolean;
  late_source : source_t;
  later_while_parking : boolean; -- target only: a later fragment sent as its token parks behind a record

-- CONTEXTS IN USE
function contexts_used() : 0..SOURCES*FRAGS;
var n : 0..SOURCES*FRAGS;
begin
  n := 0;
  for s : source_t do
    for i : frag_t do
      if i >= walker[s].sent & i < walker[s].arrived & walker[s].burst_end[i] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- HEAD QUEUE CREDITS
function reserved(w : way_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for h : slot_t do
    if way[w].slot[h].valid & way[w].slot[h].pushed then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_credits(w : way_t) : 0..QUEUE;
var credits : 0..QUEUE;
begin
  credits := QUEUE - way[w].queue_count;
  if !RESERVE_SECOND then
    return credits;
  end;
  if credits >= reserved(w) then
    return credits - reserved(w);
  end;
  return 0;
end;

-- LIST HEAD OF A SOURCE
-- Fragments of one source reach a way in sequence order, so the lowest
-- fragment number held is the head of that source's list.
function is_head(w : way_t; h : slot_t) : boolean;
begin
  if !way[w].slot[h].valid then
    return false;
  end;
  for k : slot_t do
    if way[w].slot[k].valid & way[w].slot[k].source = way[w].slot[h].source &
       way[w].slot[k].frag < way[w].slot[h].frag then
      return false;
    end;
  end;
  return true;
end;

function token_holders(s : source_t) : 0..WAYS+2;
var n : 0..WAYS+2;
begin
  n := 0;
  for w : way_t do
    if way[w].token[s] then
      n := n + 1;
    end;
  end;
  if router[s].parked then
    n := n + 1;
  end;
  if router[s].parking then
    n := n + 1;
  end;
  return n;
end;

-- TOKEN MOVE
-- A hand-off between ways is one step. The tok_in_ lanes never queue
-- (delivery.m checks that), and a way may use a token late in any case.
procedure move_token(w : way_t; s : source_t; next : next_t);
begin
  if !next.park & next.way = w then
    return;
  end;
  way[w].token[s] := false;
  if next.park then
    router[s].parking := true;
  else
    assert !way[next.way].token[s] "tok_in for a token already held";
    way[next.way].token[s] := true;
  end;
end;

procedure push_beat(w : way_t; h : slot_t; b : 0..1);
var q : queue_count_t;
    s : source_t;
begin
  assert way[w].queue_count < QUEUE "head queue overflow";
  s := way[w].slot[h].source;
  q := way[w].queue_count;
  way[w].queue[q].source := s;
  way[w].queue[q].seq := 2 * way[w].slot[h].frag + b;
  way[w].queue[q].data_source := s;
  way[w].queue[q].data_seq := 2 * way[w].slot[h].frag + b;
  way[w].queue_count := q + 1;
end;

procedure free_slot(w : way_t; h : slot_t);
begin
  undefine way[w].slot[h];
  way[w].slot[h].valid := false;
end;

-- HOLD RULE OF THE WALKER
-- As built, the walker holds a burst that follows a next_park while the
-- source's record is valid, and sends later fragments of a burst freely.
function walker_holds(s : source_t) : boolean;
begin
  if !ROUTER_RECORD | !router[s].recorded then
    return false;
  end;
  if WALKER_HOLD = 2 then
    return true;
  end;
  return WALKER_HOLD = 1 & router[s].last_parks;
end;

function free_slot_of(w : way_t) : boolean;
begin
  return exists h : slot_t do !way[w].slot[h].valid end;
end;

function can_send(s : source_t; w : way_t) : boolean;
begin
  if walker[s].sent >= walker[s].arrived then
    return false;
  end;
  return (!walker[s].named | walker[s].named_way = w) &
         free_slot_of(w) &
         !walker_holds(s);
end;

-- The fragment after 'sent' is known when it is in the same burst or when
-- the next burst has been taken.
function next_known(s : source_t) : boolean;
begin
  if walker[s].sent >= walker[s].arrived then
    return false;
  end;
  return !walker[s].burst_end[walker[s].sent] | walker[s].arrived > walker[s].sent + 1;
end;

-- WALKER SEND
-- Sends fragment 'sent' of source s to way w. The router decides frag_token
-- and the record in the same step, and the way takes the descriptor.
procedure send(s : source_t; w : way_t; next : next_t);
var i : frag_t;
    h : slot_t;
    found : boolean;
    first_of_burst : boolean;
    token : boolean;
begin
  i := walker[s].sent;
  first_of_burst := (i = 0);
  if i > 0 then
    first_of_burst := walker[s].burst_end[i - 1];
  end;

  if TARGETS & FRAGS >= 3 & router[s].parking & router[s].recorded & !router[s].last_parks then
    later_while_parking := true;
  end;

  -- The parked flag is the router's flop, so a token that is parking is
  -- not yet parked for this fragment.
  token := false;
  if router[s].parked & (!router[s].recorded | TOKEN_PAST_RECORD | !ROUTER_RECORD) then
    token := true;
    router[s].parked := false;
  elsif ROUTER_RECORD & !router[s].parked then
    if RECORD_AFTER_PARK then
      if router[s].last_parks | (RECORD_WHILE_PARKING & router[s].parking) then
        router[s].recorded := true;
        router[s].recorded_way := w;
      end;
    elsif first_of_burst then
      router[s].recorded := true;
      router[s].recorded_way := w;
    end;
  end;
  router[s].last_parks := next.park;

  walker[s].sent := i + 1;
  if next.park then
    walker[s].named := false;
    undefine walker[s].named_way;
  else
    walker[s].named := true;
    walker[s].named_way := next.way;
  end;

  found := false;
  for k : slot_t do
    if !found & !way[w].slot[k].valid then
      h := k;
      found := true;
    end;
  end;
  assert found "descriptor without a free slot";
  way[w].slot[h].valid := true;
  way[w].slot[h].source := s;
  way[w].slot[h].frag := i;
  way[w].slot[h].next := next;
  way[w].slot[h].pushed := false;
  if token then
    assert !way[w].token[s] "frag_token for a token already held";
    way[w].token[s] := true;
  end;
end;

function all_done() : boolean;
begin
  return forall s : source_t do expect[s] = 2 * FRAGS end;
end;

-- The next due beat of s is in a way or a head queue.
function due_beat_inside(s : source_t) : boolean;
begin
  return exists w : way_t do
           (exists h : slot_t do
              way[w].slot[h].valid & way[w].slot[h].source = s &
              (way[w].slot[h].frag * 2 = expect[s] | way[w].slot[h].frag * 2 + 1 = expect[s])
            end) |
           (exists q : queue_index_t do
              q < way[w].queue_count & way[w].queue[q].source = s &
              way[w].queue[q].seq = expect[s]
            end)
         end;
end;

ruleset run_armed : boolean do
  startstate "reset"
  begin
    armed := run_armed;
    for s : source_t do
      walker[s].arrived := 0;
      walker[s].sent := 0;
      undefine walker[s].burst_end;
      walker[s].named := false;
      undefine walker[s].named_way;
      router[s].parked := true;
      router[s].parking := false;
      router[s].last_parks := true;
      router[s].recorded := false;
      undefine router[s].recorded_way;
      expect[s] := 0;
    end;
    for w : way_t do
      undefine way[w];
      for h : slot_t do
        way[w].slot[h].valid := false;
      end;
      for s : source_t do
        way[w].token[s] := false;
      end;
      way[w].forced := false;
      way[w].queue_count := 0;
    end;
    late := false;
    undefine late_source;
    later_while_parking := false;
  end;
end;

-- COMMAND
ruleset s : source_t; length : 1..FRAGS do
  rule "command taken"
    walker[s].arrived + length <= FRAGS & contexts_used() < CONTEXTS
  ==>
  begin
    for i : frag_t do
      if i >= walker[s].arrived & i < walker[s].arrived + length then
        walker[s].burst_end[i] := (i = walker[s].arrived + length - 1);
      end;
    end;
    walker[s].arrived := walker[s].arrived + length;
  end;
end;

-- FRAGMENT SENDS
ruleset s : source_t; w : way_t; n : way_t do
  rule "fragment sent, next way named"
    can_send(s, w) & next_known(s)
  ==>
  var next : next_t;
  begin
    next.park := false;
    next.way := n;
    send(s, w, next);
  end;
end;

ruleset s : source_t; w : way_t do
  rule "fragment sent, next_park"
    can_send(s, w) & !next_known(s)
  ==>
  var next : next_t;
  begin
    next.park := true;
    undefine next.way;
    send(s, w, next);
  end;
end;

-- TOKEN ROUTER
ruleset s : source_t do
  rule "token parks"
    router[s].parking
  ==>
  begin
    assert !router[s].parked "token parks twice";
    router[s].parking := false;
    router[s].parked := true;
  end;
end;

ruleset s : source_t do
  rule "parked token sent to recorded way"
    ROUTER_RECORD & router[s].parked & router[s].recorded
  ==>
  begin
    assert !way[router[s].recorded_way].token[s] "park lane token already held";
    router[s].parked := false;
    router[s].recorded := false;
    way[router[s].recorded_way].token[s] := true;
    undefine router[s].recorded_way;
  end;
end;

-- FIRST BEAT
-- held: the second beat is also back when the first is pushed
ruleset w : way_t; h : slot_t; held : boolean do
  rule "first beat pushed"
    is_head(w, h) & way[w].token[way[w].slot[h].source] &
    !way[w].slot[h].pushed &
    !(late & way[w].slot[h].source = late_source) &
    !way[w].forced &
    free_credits(w) >= (FIRST_NEEDS_TWO ? 2 : 1) &
    (OTHERS_WHILE_WAITING | reserved(w) = 0)
  ==>
  var s : source_t;
  begin
    s := way[w].slot[h].source;
    push_beat(w, h, 0);
    way[w].slot[h].pushed := true;
    way[w].slot[h].second_back := held;
    way[w].slot[h].token_moved := held | !KEEP_TOKEN_UNTIL_SECOND;
    if held & SECOND_BEAT_NEXT then
      way[w].forced := true;
      way[w].forced_slot := h;
    end;
    if way[w].slot[h].token_moved then
      move_token(w, s, way[w].slot[h].next);
    end;
  end;
end;

-- SECOND BEAT BACK
ruleset w : way_t; h : slot_t do
  rule "second R beat"
    way[w].slot[h].valid & way[w].slot[h].pushed & !way[w].slot[h].second_back &
    !(late & way[w].slot[h].source = late_source)
  ==>
  begin
    way[w].slot[h].second_back := true;
  end;
end;

-- SECOND BEAT
ruleset w : way_t; h : slot_t do
  rule "second beat pushed"
    way[w].slot[h].valid & way[w].slot[h].pushed & way[w].slot[h].second_back &
    (!way[w].forced | way[w].forced_slot = h) &
    way[w].queue_count < QUEUE
  ==>
  begin
    push_beat(w, h, 1);
    if way[w].forced then
      way[w].forced := false;
      undefine way[w].forced_slot;
    end;
    if !way[w].slot[h].token_moved then
      move_token(w, way[w].slot[h].source, way[w].slot[h].next);
    end;
    free_slot(w, h);
  end;
end;

-- MERGE
ruleset w : way_t do
  rule "merge pick"
    way[w].queue_count > 0 & way[w].queue[0].seq = expect[way[w].queue[0].source]
  ==>
  var s : source_t;
  begin
    s := way[w].queue[0].source;
    assert way[w].queue[0].data_source = s & way[w].queue[0].data_seq = expect[s] "wrong data";
    expect[s] := expect[s] + 1;
    for q : queue_index_t do
      if q + 1 < way[w].queue_count then
        way[w].queue[q] := way[w].queue[q + 1];
      end;
    end;
    undefine way[w].queue[way[w].queue_count - 1];
    way[w].queue_count := way[w].queue_count - 1;
  end;
end;

-- LATE MEMORY
ruleset s : source_t do
  rule "memory late for one source"
    armed & !late
  ==>
  begin
    late := true;
    late_source := s;
  end;
end;

rule "finished"
  all_done() | late
==>
begin
end;

-- PROPERTIES
invariant "one token holder per source"
  forall s : source_t do token_holders(s) = 1 end;

invariant "each queue in sequence order per source"
  forall w : way_t do
    forall q : queue_index_t do
      q < way[w].queue_count ->
        (way[w].queue[q].seq >= expect[way[w].queue[q].source] &
         forall r : queue_index_t do
           (r < q & way[w].queue[r].source = way[w].queue[q].source) ->
             way[w].queue[r].seq < way[w].queue[q].seq
         end)
    end
  end;

liveness "every burst returned"
  armed | all_done();

liveness "no source blocked by a late source"
  !late | forall s : source_t do s = late_source | !due_beat_inside(s) end;

-- REACHABILITY TARGETS
-- A target that the sizes can't reach is written as hit.
cover "every slot, head queue and context full"
  !TARGETS | (
    SOURCES * FRAGS < WAYS * (SLOTS + QUEUE / 2) + CONTEXTS |
    (contexts_used() = CONTEXTS &
     forall w : way_t do
       way[w].queue_count = QUEUE & forall h : slot_t do way[w].slot[h].valid end
     end));

cover "the walker holds a fragment behind a record"
  !TARGETS | (
    FRAGS < 3 |
    exists s : source_t do router[s].recorded & walker[s].sent < walker[s].arrived end);

cover "token parked while a record waits for it"
  !TARGETS | (
    exists s : source_t do router[s].parked & router[s].recorded end);

cover "a later fragment sent as its token parks behind a record"
  !TARGETS | FRAGS < 3 | later_while_parking;

cover "beats of two sources crossed at the heads of two queues"
  !TARGETS | (
    SOURCES < 2 | QUEUE < 3 |
    exists v : way_t do exists w : way_t do
      v != w & way[v].queue_count >= 2 & way[w].queue_count >= 2 &
      way[v].queue[0].source = way[w].queue[1].source &
      way[v].queue[1].source = way[w].queue[0].source &
      way[v].queue[0].source != way[v].queue[1].source
    end end);

cover "another source pushed past a late second beat"
  !TARGETS | (
    SOURCES < 2 | QUEUE < 3 |
    exists w : way_t do exists h : slot_t do
      way[w].slot[h].valid & way[w].slot[h].pushed & !way[w].slot[h].second_back &
      way[w].queue_count > 0 &
      way[w].queue[way[w].queue_count - 1].source != way[w].slot[h].source
    end end);
