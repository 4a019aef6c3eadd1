Gather splitter ordering protocol model check
=============================================

The ordering protocol of Gather splitter interface (Ordering protocol) keeps
each source's beats in raster order while its fragments are read through four
ways. A token per source names the way that may push the source's next
fragment into its head queue, ``token_router`` carries tokens between ways and
parks them between bursts, and ``beat_merge`` compares the queue heads with
the expected sequence number of their source. We check it with two Murphi
models in ``model/protocol``, run by rumur:

- ``messages.m`` holds the messages between ``stride_walker``,
  ``token_router``, the ways and ``beat_merge``, in any interleaving.
- ``delivery.m`` holds the delivery pipeline of one way cycle by cycle, with
  its tables, and the walker, router, merge and two neighbouring ways around
  it.

``make model`` runs ``model/protocol/run.sh``, which is not part of CI. It
builds both models from a clean ``build/model/``, checks them at their sizes,
then checks each variant that drops one rule and requires it to fail with the
error recorded below. It prints one line per model and stops on any error,
any unexpected result or any run that does not finish in 300 s. With
``--slow`` it also runs the variants that are expected to pass.

Message model
-------------

Each rule of ``messages.m`` is one message or one step of one unit. A state
that receives a message it does not expect fails an assertion (a
``frag_token`` or ``tok_in_`` for a token the way already holds, a token that
parks twice, a descriptor without a free slot, a push into a full head queue).

- The walker takes a command as a burst of one to ``FRAGS`` fragments at any
  time a context is free, sends each source's fragments in raster order to any
  way (the hash is replaced by a free choice of way), walks one fragment ahead
  and sets ``next_park`` on the last fragment of a burst when the source's
  next burst has not been taken.
- The router keeps the parked flag, the flag that the last fragment sent
  carried ``next_park``, and one recorded way per source, and applies the
  rules of Gather splitter interface (Ordering protocol, Token router) as
  ``token_router`` and ``stride_walker`` build them. A fragment takes the
  token only while it is parked with no record, records its way only when it
  follows a ``next_park`` while the token is not parked, and the walker holds
  only a fragment that follows a ``next_park`` while a record is valid. A
  token on its way to the park is a state of its own, so a fragment can be
  sent while its token is parking.
- A way keeps its slot table, the token bits, the reserved second beats and
  the held second beat that must be pushed next. The memory is folded into
  the pushes: a first beat is pushed whenever the way chooses, and the push
  chooses whether the second beat is already held. A second beat that is not
  held comes back later as a message of its own.
- The merge takes any queue head that is due, and the credit goes back at once.
- A second start state lets the memory stop answering one source for good at
  any point, to check that no other source is blocked behind it.

A hand-off between ways is one step. The ``tok_in_`` lanes are left to the
delivery model, which checks that they never queue.

Delivery model
--------------

``delivery.m`` advances one ``fclk`` cycle in four steps, each of which picks
the inputs of the cycle (command and walker send, R beat and way 0's pick,
pushes of ways 1 and 2, merge pick), and the last of which computes every
register of the next cycle from the registers of this one.

- Way 0 is modelled in full: slot table with a linked list per source (head,
  tail and link), token bits, beat valid bits and data of the reorder buffer,
  the four-beat input buffer with ``rready`` from a flop, one reorder buffer
  port on which the read of a due beat wins over a write, the bypass from any
  input buffer entry, the head-queue credit counter and its ``beat_credit``
  flop, reserved credits for second beats, the held second beat that goes
  next, and the ``frag_``, ``tok_in_``, ``tok_out_``, ``beat_`` and
  ``frag_credit`` flops.
- The memory behind way 0 answers one beat a cycle for any slot, the two
  beats of one slot in order and slots in any order.
- Ways 1 and 2 keep their slot tables, lists, tokens, credits and flops, but
  no buffers. They push at any cycle that the protocol allows, which stands
  for any memory latency behind them, and use both the held and the not held
  case for the second beat.
- The router moves a token from a ``tok_out_`` flop to a ``tok_in_`` flop in
  one cycle, with one lane per sender. It keeps parking as a level and sends
  one parked token per way and cycle on the park lane, lowest source first.
- The walker takes one command and sends at most one fragment a cycle, and
  may wait any number of cycles, which stands for its own pipeline and the
  other contexts. Its fragment credits come back one cycle after
  ``frag_credit``. The router and walker rules are those of the message
  model.
- The merge holds four beats per way and takes one due head a cycle, or none
  while ``ret_ready`` is low. A beat may be taken from the second cycle after
  it reaches its queue, because ``beat_merge`` compares it in the cycle
  between (Gather splitter interface, Merge).

Each run of the delivery model walks five scripts, each a list of fragments
per source with their ways and burst ends. The ways of the scripts are fixed,
and every timing of commands, sends, memory answers, neighbour pushes and
merge picks is explored.

==== ======================= ========================== ==========================
Name Case                    Source A                   Source B
==== ======================= ========================== ==========================
0    crossing (R2)           one burst, ways 0 then 1   one burst, ways 1 then 0
1    parking (R3, S2, R6)    burst at way 1, burst at 0 burst at way 2, burst at 0
2    short bursts (S1)       bursts at ways 0, 1, 2     one burst at way 0
3    late second beat (S3)   one burst at way 0         one burst, ways 0 then 1
4    own way                 ways 0, 0, then burst at 1 one burst at way 0
==== ======================= ========================== ==========================

Scenarios 0 and 3 also run with a late source, whose way 0 memory answers and
neighbour pushes stop for good at any cycle.

Sizes
-----

The cases above collide at these sizes. A third source in the delivery model,
or three fragments for each of two sources in the message model at the
crossing size, did not finish within five minutes. Sequence numbers count
from 0 in each run and never wrap.

=========================== ======= ==== ===== ===== ========= ======== ======
Run                         Sources Ways Slots Queue Fragments Contexts Buffer
=========================== ======= ==== ===== ===== ========= ======== ======
``messages_router``         1       3    2     4     4         3        none
``messages_crossing``       2       3    2     4     2 each    2        none
``messages_pair``           2       2    2     4     2 each    2        none
``messages_tight``          2       2    1     2     3 each    2        none
``delivery``                2       3    2     4     1 to 3    2        4
``delivery_small_inbuf``    2       3    2     4     1 to 3    2        2
=========================== ======= ==== ===== ===== ========= ======== ======

``messages_tight`` is the size at which every slot, head queue and context can
be full at once. ``delivery_small_inbuf`` runs scenarios 3 and 4 with a
two-beat input buffer, because with two slots the four-beat buffer never
fills (the port is free to write whenever every beat of the way sits in the
buffer), so ``rready`` low is reached only there.

Checks
------

Both models check these properties in every reachable state:

- Exactly one holder of each source's token: a way's token bit, a token
  parking or parked, and in the delivery model a ``frag_`` descriptor carrying
  ``frag_token``, a ``tok_out_`` flop or a ``tok_in_`` flop.
- Each head queue holds a source's beats in sequence order, none below the
  expected number, and the merge returns each beat with the data of its own
  R beat. In the delivery model the data is a tag of source and sequence
  number that travels from the memory through the input buffer, the reorder
  buffer or the bypass.
- No deadlock: from every state the run can return every beat of every burst
  (a rumur liveness property, which also catches livelock), and in the message
  model no state without a successor.
- No head-of-line blocking: with one source's memory stopped, from every
  state every other source's next due beat that is inside the block (in a
  slot, on ``beat_`` or in a head queue) can still leave it.

The delivery model also checks the credit loop (credits, ``beat_credit``, the
beat on ``beat_`` and the queue add up to four), that no head queue or input
buffer overflows, that a freed slot is the head of its list, that no two
tokens reach one ``tok_in_`` lane in one cycle, and that each source's beats
are pushed in sequence order across all ways.

Each model also carries reachability targets (rumur ``cover``), which fail the
run when not hit. They show that the runs reach the cases that the checks are
about:

- every slot, head queue and context full at once (``messages_tight``)
- the walker holding a fragment behind a record, a token parked while a
  record waits for it, and two parked tokens waiting for one park lane
- a fragment sent in the cycle in which its token parks, and in the message
  model a later fragment of a recorded burst sent in that cycle (the case of
  review finding R13)
- two tokens reaching way 0 in one cycle
- beats of two sources crossed at the heads of two queues
- another source's beat pushed past a late second beat
- a reorder buffer read while the input buffer waits, a beat taken by the
  bypass, a full input buffer and a full head queue

Decisions the specification leaves open
---------------------------------------

The models fix these points. The RTL must do the same or show that its own
choice keeps the checks.

- The walker holds a fragment that follows a ``next_park`` while a record
  for its source is valid, and never holds a later fragment of a burst. The
  router gives ``frag_token`` only while the token is parked with no record,
  so a later fragment sent while the token waits for its park lane takes
  nothing (see the rule as built, below). The RTL decides the hold when the
  burst's context is allocated and releases it one cycle after the park lane
  send. The models decide it when the fragment is sent.
- A second beat is held when it is in the reorder buffer or the input buffer
  in the cycle in which the first beat is decided. A beat on R in that cycle
  is not held.
- A first beat needs two credits beyond the one reserved for a held second
  beat. A second beat that is not held needs one credit.
- A held second beat is decided in the cycle after the first. This needs the
  read priority and the bypass, because the held beat may be in either store.
- A way may decide with a token in the cycle in which its ``tok_in_`` flop is
  valid, and the token joins the token bits at the end of that cycle. A way
  takes a token on each of its four lanes and a ``frag_token`` in one cycle.
- The receiving way decides a first beat at the earliest two cycles after the
  sender decided its first beat (``tok_out_`` flop, then ``tok_in_`` flop),
  while the sender's held second beat is decided one cycle after. This is
  what keeps a source's pushes in order across ways, and the path must not be
  shortened.
- A descriptor in the ``frag_`` flop is written to the slot table at the end
  of its cycle. Its AR request and R beats follow from the next cycle.
- ``rready`` is high for a cycle when the input buffer has room after the
  previous cycle's write.
- ``beat_credit`` is added to the counter one cycle after the merge pick, and
  the walker's fragment credit one cycle after ``frag_credit``, so a new
  descriptor always finds a slot that was free at the start of its cycle.
- A burst is already being walked (for ``next_way`` of the previous burst's
  last fragment) when its command was taken in an earlier cycle.
- After reset each token is parked, no record is valid and the last fragment
  is taken to have carried ``next_park``.
- A way may pick any eligible beat, and picks one whenever one is eligible. A
  second beat that was not held competes with other sources' first beats.

Results
-------

The figures below are from one run of ``make model`` (``model/protocol/run.sh``
without ``--slow``) with rumur 2025.02.02 and gcc 12.4 (``-O2 -mcx16``), two
threads per run, after the router rule was settled. It took 17 minutes. The
counts include the states between the four steps of a delivery cycle. A
failing run stops at its first error, so its counts are not those of a full
search and change from run to run.

At their sizes both models pass every check and hit every reachability
target. The message model takes 114 s over its four sizes and the delivery
model 148 s over its two, each within the five minutes allowed.

The variants that pass, which only ``--slow`` runs, were run with the
settled rule in two further runs of the same script's ``verify`` steps, the
three of the message model in one (2 minutes) and the five of the delivery
model in the other (16 minutes).

====================================== ==================== ========= ========= =====
Run                                    Result               States    Rules     Time
====================================== ==================== ========= ========= =====
``messages_router``                    pass                 253,635   912,422   8 s
``messages_crossing``                  pass                 797,108   3,808,156 59 s
``messages_pair``                      pass                 502,490   2,278,433 22 s
``messages_tight``                     pass                 802,144   3,536,860 25 s
``messages_no_record``                 deadlock             55,348    137,093   1 s
``messages_record_any_first``          deadlock             165,125   501,591   2 s
``messages_hold_as_written``           deadlock             179,573   560,596   2 s
``messages_record_while_parking``      deadlock             147,961   453,583   2 s
``messages_no_hold``                   deadlock             155,901   477,620   2 s
``messages_token_at_first``            deadlock             1,017,955 4,273,415 16 s
``messages_second_not_next``           deadlock             431,384   1,677,296 6 s
``messages_strict_second``             source blocked       291,092   1,365,120 13 s
``messages_hold_every``                pass                 162,381   596,378   6 s
``messages_first_one_credit``          pass                 544,498   2,447,055 26 s
``messages_no_reserve``                pass                 524,138   2,367,859 24 s
``delivery``                           pass                 2,769,466 4,663,365 137 s
``delivery_small_inbuf``               pass                 295,249   441,131   11 s
``delivery_first_one_credit``          push order           2,574,746 4,143,547 36 s
``delivery_token_at_first``            push order           95,520    107,597   1 s
``delivery_strict_second``             source blocked       2,454,626 4,143,829 126 s
``delivery_no_bypass``                 push order           1,146,360 1,596,779 14 s
``delivery_edge_park``                 bursts not returned  3,020,770 5,076,372 154 s
``delivery_one_lane``                  two tokens on a lane 198,181   248,387   2 s
``delivery_second_not_next``           pass                 2,809,114 4,731,656 145 s
``delivery_write_wins``                pass                 2,753,645 4,630,575 146 s
``delivery_no_reserve``                pass                 2,798,412 4,709,513 143 s
``delivery_first_one_credit_in_order`` pass                 2,815,404 4,734,678 150 s
``delivery_no_bypass_in_order``        pass                 3,256,726 5,387,392 169 s
====================================== ==================== ========= ========= =====

The ``_in_order`` runs repeat a variant with the push order check off.

After the merge moved a new entry's compare a cycle ahead of its pick
(Gather splitter interface, Merge), the delivery model lets a beat be taken
only from the second cycle after it reaches its queue, and ``make model``
ran again without ``--slow``. Every run gave the result in the table, and
the passing message runs gave the same counts. The delivery runs read as
below.
The passing variants of ``--slow`` were not run again.

================================ ==================== ========= ========= =====
Run                              Result               States    Rules     Time
================================ ==================== ========= ========= =====
``delivery``                     pass                 3,501,255 5,606,934 185 s
``delivery_small_inbuf``         pass                 355,337   515,352   14 s
``delivery_first_one_credit``    push order           3,072,155 4,627,034 44 s
``delivery_token_at_first``      push order           86,668    95,033    1 s
``delivery_strict_second``       source blocked       3,125,838 5,004,438 181 s
``delivery_no_bypass``           push order           1,059,291 1,325,357 13 s
``delivery_edge_park``           bursts not returned  3,702,905 5,931,850 205 s
``delivery_one_lane``            two tokens on a lane 174,337   207,003   2 s
================================ ==================== ========= ========= =====

The traces below are from the run before this change and were not compared
with the new ones.

Counterexamples
---------------

Each variant drops one rule, and ``run.sh`` requires it to fail with the
error given. Source A and source B are the model's first and second source.
The message model traces are the ones that rumur printed in the run above
(the files ``build/model/NAME.trace`` hold them in full). The delivery traces
were printed by the run before the router rule was settled, and the run above
fails each variant with the same error. A trace of the message model has no
time, and a delivery trace counts cycles from reset.

On the router rules of earlier plans
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``messages_no_record`` (no record at all, R3): deadlock. A sends one
  granule to way 2 with the token and ``next_park``. A's next burst of three is
  taken and its first two fragments go to way 1 while the token is out. Way 2
  pushes both beats and the token parks with nothing to carry it, so way 1
  holds the two fragments for good.
- ``messages_record_any_first`` (the plan's rule: every first fragment of a
  burst sent while the token is out records its way): deadlock. A sends one
  granule to way 2 with ``next_park``. Its next two bursts (two fragments at
  way 0, then one at way 1) are taken while the token is out. The first
  fragment of each records its way, so way 1 replaces way 0. The token parks
  and goes to way 1, which pushes beats 6 and 7 and parks it again, while
  beats 2 to 5 wait in way 0 for good.
- ``messages_no_hold`` (one record, overwritten, S1): deadlock. A's first burst
  goes to way 2 with ``next_park``. Its second burst (two fragments at way 1)
  records way 1 and its third burst (one fragment at way 0) overwrites the
  record with way 0. The token parks, goes to way 0, and way 0 pushes beats 6
  and 7 while beats 2 to 5 wait in way 1. The token parks again and way 1
  never receives it.

On the router rules as the interface had them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``messages_hold_as_written`` (a parked token goes with any fragment, also
  while a record is valid): deadlock. A sends one granule to way 2 with
  ``next_park``, then a burst of three at ways 1, 0 and 1. Its first fragment
  records way 1. Way 2 pushes beat 0 with beat 1 held and the token parks,
  and the burst's second fragment finds it parked and takes it. Way 0 pushes
  beats 4 and 5 and passes the token to way 1, which pushes beats 2 and 3 and
  passes it back to way 0, where nothing waits. Beats 6 and 7 stay in way 1.
- ``messages_record_while_parking`` (a fragment sent in the cycle in which its
  token parks records its way whatever its predecessor carried, R13):
  deadlock. A sends one granule to way 2 with ``next_park``, then a burst of
  three at ways 1, 1 and 0. The first fragment records way 1. Way 2 pushes
  beat 0 with beat 1 held, and while the token is parking the third fragment
  is sent and records way 0 over way 1. The token parks, goes to way 0, and
  way 0 pushes beats 6 and 7 and parks it again, while beats 2 to 5 wait in
  way 1 for good.
- ``messages_hold_every`` (the walker holds every fragment of a source while
  a record is valid, the rule that the models used before): passes. It is a
  stricter form of the rule as built and is run only with ``--slow``.

On variants of the way rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``messages_second_not_next`` (a held second beat need not go next, R2):
  deadlock. A's fragments are at ways 0 then 1, B's at ways 1 then 0. Way 1
  pushes B0 with B1 held and passes B's token to way 0. Way 0 pushes B2 (B's
  token parks), then A0 with A1 held, and passes A's token to way 1, which
  pushes A2 before B1. The queues end as way 0: B2, A0, A1, B3 and way 1: B0,
  A2, B1, A3. After B0 leaves, B2 waits for B1 behind A2 and A2 waits for A0
  behind B2.
- ``messages_token_at_first`` (the token moves at the first beat even when the
  second is not held): deadlock. Way 1 pushes B0 while B1 is still in memory
  and passes B's token on at once. Way 0 pushes B2 and B3, then A0 and A1, and
  way 1 pushes A2 and A3 ahead of B1. The queues end as way 0: B2, B3,
  A0, A1 and way 1: B0, A2, A3, B1, and after B0 leaves neither head is due.
- ``delivery_token_at_first``: the same rule in the delivery model breaks the
  push order in scenario 0. A0 returns in cycle 3 and is bypassed in cycle 4
  while A1 is still in memory. The token reaches way 1 in cycle 6, which pushes
  A2 in the cycle in which A1 returns to way 0.
- ``messages_strict_second`` and ``delivery_strict_second`` (after a first
  beat the way pushes nothing else until its second beat, S3): a late source
  blocks another. In the delivery trace way 0 holds B's second fragment and
  A's first. A0 returns in cycle 5 and is bypassed in cycle 6, and A1 has not
  returned. Way 1 pushes B0 and B1 and passes B's token to way 0, whose B2 and
  B3 are back. A's memory then stops, and way 0 never pushes B2.
- ``delivery_first_one_credit`` (a first beat on one credit): the push order
  breaks in scenario 4 while the merge is stalled. Way 0 decides A2, the first
  beat of A's second fragment, on its last credit in cycle 13 with A3 held,
  and passes A's token to way 1. A3 waits for a credit, and way 1 decides A4
  in cycle 15 before it. The beats are still returned in order
  (``delivery_first_one_credit_in_order``).
- ``delivery_no_bypass`` (no bypass from the input buffer): the push order
  breaks in scenario 3. Way 0 decides B0 from the reorder buffer in cycle 7
  with B1 in the input buffer behind A1, and passes B's token to way 1. Without
  the bypass B1 must be written first, after A1, so it could not leave before
  cycle 10, and way 1 decides B2 in cycle 9. The beats are still returned in
  order (``delivery_no_bypass_in_order``).
- ``delivery_edge_park`` (a parked token is offered to its park lane only in
  the cycle after it parks, S2): deadlock in scenario 1. A's and B's tokens
  park in one cycle, both recorded toward way 0. The park lane takes A, and B's
  token stays parked and is never offered again.
- ``delivery_one_lane`` (one ``tok_in_`` lane per way, R6): two tokens for way 0
  in one cycle in scenario 1. A parks at way 1 and goes out on the park lane
  in the cycle in which B arrives from way 2 by hand-off.

``messages_first_one_credit``, ``messages_no_reserve`` and
``delivery_no_reserve`` pass. The two-credit rule and the reserved credit
keep the push order and bound the wait of a second beat, and without them
the message model still returns every beat in order. ``delivery_second_not_next``
and ``delivery_write_wins`` pass for the reason given under what the models
leave out.

The router rule as built (review finding R13)
---------------------------------------------

The interface and the models had different rules for ``frag_token``. The
models held every fragment of a source while a record was valid. The
interface held only a fragment that would record, let any fragment take a
parked token, and let a fragment sent in the cycle in which its token parks
record its way whatever its predecessor carried. ``token_router`` did
neither: it gave ``frag_token`` only while no record was valid and recorded
only after a ``next_park``. We kept the RTL's rule and wrote it once into
Gather splitter interface (Ordering protocol, Token router). Both models now
apply it exactly, they pass, and each looser rule fails as a variant above.

The failing case of the review is worked through the rule below, at the
router, with source 5's flops at the end of each cycle. Cycle P is the cycle
in which way 2's ``tok_out_`` flops carry source 5's token with
``tok_out_park``. The case needs only that 0x380 leaves before P and 0x3C0
in P.

========= ========================================================== ====== ==== ========== ======
Cycle     Event                                                      parked free after_park record
========= ========================================================== ====== ==== ========== ======
reset                                                                1      1    1          none
A         0x080 leaves for way 2 with ``next_park``. It finds        0      0    1          none
          ``free`` set, so it carries ``frag_token``.
B         0x380 leaves for way 1 and names way 0. It finds           0      0    0          way 1
          ``after_park`` set and ``parked`` clear, so it records.
P         0x3C0 leaves for way 0 and names way 1. It finds ``free``  1      0    0          way 1
          and ``after_park`` clear, so it takes nothing and records
          nothing. The token parks at the end of the cycle.
P+1       Way 1's park lane carries source 5, the lowest source due  0      0    0          none
          to way 1. 0x400 may leave here or later and takes nothing.
P+2       Way 1's own ``tok_in_`` lane flop is valid, and way 1 may  0      0    0          none
          decide beat 2 in this cycle.
========= ========================================================== ====== ==== ========== ======

Way 1 then pushes beats 2 and 3 and passes the token to way 0, named by 0x380.
Way 0 pushes beats 4 and 5 and passes it to way 1, named by 0x3C0, and way 1
pushes beats 6 and 7. 0x400 carried ``next_park``, so the token parks with no
record and ``free`` is set again. If 0x3C0 leaves in P+1 instead, it finds
the token parked with a record and again takes nothing. Under the
interface's old rule 0x3C0 recorded way 0 in cycle P, the park lane sent the
token to way 0, which pushed beats 4 and 5 before beats 2 and 3, and 0x400
never received the token. ``messages_record_while_parking`` is that case,
and the ``token_router`` unit test reaches cycle P (a later fragment of a
recorded burst sent as its token parks) and fails on the old rule.

What the models leave out
-------------------------

- Sequence numbers start at 0 and never wrap, and the 12-bit window is not
  modelled. The window rests on the 1,024-beat limit per source, which is
  arithmetic.
- Throughput, the 8-cycle latency rule and the round robin of the merge are not
  checked. The liveness properties say that every burst can finish, not that a
  fair arbiter finishes it, so starvation by an unfair pick is left to the
  bench (run ``way_turns`` for the turns inside a way).
- The address hash is not modelled. The message model lets each fragment go
  to any way, which covers every hash, and the delivery model fixes five
  scripts.
- Error responses, reset, the registers, the ``ENABLE`` drain and ``arready``
  back-pressure are left out.
- Ways 1 and 2 of the delivery model have no buffers and always keep the
  rules, so a variant breaks only way 0.
- Three or more tokens for one way in one cycle need a third source, whose
  state space did not finish in five minutes. Two tokens in one cycle, from
  two lanes or from a lane and the park, are reached. The five tokens of
  review finding R9 (three sender lanes, the park lane and a ``frag_token``)
  are left to the ``gather_way`` unit test and the bench run ``five_tokens``.
- The walker's hold is decided when a fragment is sent, not when its burst's
  context is allocated as in ``stride_walker``. A context is allocated alone
  only when no other burst of its source is walking, so no other fragment of
  the source can record between the allocation and the send, and the two
  give the same holds.
- At the delivery model's sizes, dropping the rule that a held second beat goes
  next (``delivery_second_not_next``) or giving writes priority over reads
  (``delivery_write_wins``) breaks nothing. Both need way 0 to keep a held
  second beat back for several cycles while other beats win the pick or the
  port, which two sources with two slots at way 0 cannot supply. The message model, which
  allows any delay, shows the R2 deadlock (``messages_second_not_next``).
- A burst that holds the last free context blocks commands of other sources at
  the command port. The protocol does not claim otherwise, and the head-of-line
  check covers beats that are inside the block.

Bench tests to add
------------------

Each counterexample becomes a run of the top-level testbench, with the memory
model's delays set to reach it. Addresses are byte addresses of one-line
bursts. The way of a granule follows the hash (0x000 way 0, 0x040 way 1,
0x080 way 2, 0x100 way 1, 0x140 way 0, 0x280 way 0, 0x380 way 1, 0x3C0 way 0,
0x400 way 1, 0x4C0 way 2, 0x500 way 0). Every run checks raster order, data,
the end of every burst within a time limit, and ``IDLE`` at the end. A sweep
means one run per delay value, so that the internal window is hit at one of
them without the bench knowing the pipeline.

#. **Parked token with a record**, bench run ``frag_token_race`` (R13,
   ``messages_hold_as_written``, ``messages_record_while_parking``). Source 5
   sends one granule at 0x080, then at once one line of three granules at
   0x380 (ways 1, 0, 1). Way 2 holds both R beats of the first burst for D
   cycles, D swept from 0 to 24, and the other ways answer at once. The run
   has the token holder check below, and the sweep must reach, at least once,
   a cycle in which ``dut.u_token_router.frag_valid`` is high with
   ``frag_source`` 5 while ``dut.tok_out_valid[2]``, ``dut.tok_out_park[2]``
   and ``dut.tok_out_source[2]`` = 5 show the token parking (cycle P of the
   worked case). Either old rule fails it by a hang.
#. **Token parks after the next burst started** (R3, ``messages_no_record``).
   Source 5 sends one granule at 0x080, then one line of two granules at
   0x400 (ways 1, 0), with way 2 slow by D from 0 to 24.
#. **Three short bursts** (S1, ``messages_no_hold``). Source 5 sends one
   granule each at 0x080, 0x040 and 0x000 back to back, then one more at
   0x140. Way 2 holds its answer for D cycles, D from 0 to 24.
#. **Stale record** (the plan's first router rule,
   ``messages_record_any_first``). Source 5 sends one granule at 0x000 and at
   once one line of three granules at 0x140, 0x180 and 0x1C0, the second
   command taken before the first fragment leaves.
#. **Crossing** (R2, ``messages_second_not_next``,
   ``messages_token_at_first``). Source 1 sends one line of two granules at
   0x000 (ways 0, 1) and source 2 one line of two at 0x100 (ways 1, 0), in the
   same cycle or one apart. Way 0 answers source 2 before source 1, way 1
   answers source 1 before source 2, and the second R beat of each first
   granule lags its first beat by L cycles, L from 0 to 6.
#. **Late second beat** (S3, ``messages_strict_second``,
   ``delivery_strict_second``). Source 1 sends one granule at 0x000. Source 2
   sends one granule at 0x140 and one at 0x280, both at way 0. Way 0 returns
   the first R beat of source 1 at once and its second beat 200 cycles later.
   Every beat of source 2 must leave the return port before that second beat
   enters the way.
#. **Two tokens for one way in one cycle** (R6, ``delivery_one_lane``). Source
   1 sends one line of two granules at 0x100 (ways 1, 0) and source 2 one line
   at 0x4C0 (ways 2, 0). Ways 1 and 2 answer in the same cycle, then with
   offsets of one and two cycles either way.
#. **Two tokens park toward one way** (S2, ``delivery_edge_park``). Sources 1
   and 2 each send one granule (0x040 for source 1, 0x080 for source 2) and,
   before those are answered, one granule at way 0 (0x000 and 0x140). Ways 1
   and 2 answer in the same cycle, and the same run is repeated with the
   second commands one cycle after the first fragments leave.
#. **Five tokens for one way in one cycle**, bench run ``five_tokens`` (R9).
   Sources 1, 2 and 3 each send one line of two granules whose second granule
   is at way 0: 0x100 (ways 1, 0), 0x4C0 (ways 2, 0) and 0x240 (ways 3, 0).
   Source 4 sends one granule at 0x080 (way 2) and, before it is answered,
   one granule at 0x000 (way 0), which records way 0. Source 5 sends one
   granule at 0x6C0 (way 0) as its first command, so its token is parked with
   no record. Ways 1 to 3 answer after delays that are swept independently
   from 0 to 6 cycles, and source 5's command is swept from 0 to 8 cycles
   after source 4's second command. The run has the token holder check below,
   and the sweep must reach, at least once, a cycle in which
   ``dut.u_way0.tok_in_valid_q`` is 4'b1111 while ``dut.u_way0.frag_valid_q``
   and ``dut.u_way0.frag_token_q`` are high. A way that drops one of the five
   fails by a hang.
#. **Push order at the ways** (``delivery_first_one_credit``,
   ``delivery_no_bypass``). A monitor on the four partitions' ``beat_`` ports
   checks that each source's sequence numbers are pushed in order across all
   ways, in every run. It is seen to fail once by holding one way's
   ``beat_credit`` low for a cycle in a bench fault test, or on a one-credit
   RTL variant. Scenario 4 of the delivery model is the stimulus: source 1
   sends one line of two granules at 0x9C0 (ways 0, 0) and one granule at
   0x040, source 2 one granule at 0x000, with the merge stalled by
   ``ret_ready`` low for 1 to 4 cycles.

Token holder check
~~~~~~~~~~~~~~~~~~

In every cycle in which the router and the four ways are out of reset
(``dut.centre_rst_n`` and every ``dut.u_wayN.reset_n`` high), each source
``s`` has exactly one holder among the places below, read as the flop values
of that cycle. ``dut`` is the testbench's instance of ``gather_splitter``, N
is 0 to 3 and k is 0 to 3. The names are those of the RTL, so the check runs
on RTL simulation only.

=========================== ================================================================================
Place                       Holds the token of source ``s`` when
=========================== ================================================================================
Parked in the router        ``dut.u_token_router.parked[s]``
Way N's token bit           ``dut.u_wayN.u_delivery.token_q[s]``
Way N's ``tok_out_`` flops  ``dut.tok_out_valid[N]`` and ``dut.tok_out_source[N] == s`` (hand-off or parking)
Way N's ``tok_in_`` lane k  ``dut.u_wayN.tok_in_valid_q[k]`` and ``dut.u_wayN.tok_in_source_q[6k+5:6k] == s``
Way N's ``frag_`` flops     ``dut.u_wayN.frag_valid_q``, ``dut.u_wayN.frag_token_q`` and ``dut.u_wayN.frag_source_q == s``
Way N's intake stage        ``dut.u_wayN.u_delivery.intake_q``, ``intake_token_q`` and ``intake_source_q == s``
=========================== ================================================================================

A token in a ``tok_in_`` flop is used in that cycle or goes to the token bit
at its end. A token in the ``frag_`` flops goes to the intake stage and then
to the token bit. ``frag_token`` itself is combinational at the top and is
not a place, so in its cycle the token is still counted as parked.
