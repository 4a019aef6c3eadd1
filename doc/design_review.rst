Gather splitter design review
=============================

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it
(ordinary traffic, limits, errors and mode changes, budgets and the floorplan)
and reported only faults that they could show with a failing case.
A second review of the revised plan found four more faults (S1 to S4), and a
review of the changes made during the trial netlist found five more (R9 to
R13), a review of their fixes four more (R14 to R17), and a review of the fix
of R14 and of the reset entry change two more (R18 and R19). A review of the
fixes of R15 to R17 found none. The plan and Gather
splitter interface carry every fix below.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 28 14

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Write priority starves reorder buffer reads
     - A way holds a due beat while R beats for other slots arrive back to
       back. Each write takes the single port, so the due beat leaves in cycle
       9 or later, and one source streams at about 0.8 beats a cycle.
     - Serious
     - A read of a due beat wins over a write. R beats wait in a four-beat
       input buffer with ``rready`` low while it is full, and a due beat may
       bypass the macros from any entry.
     - ``stream``, ``workload``
   * - R2. Head queues deadlock when two sources' beats cross
     - With ``expect[A] = 10`` and ``expect[B] = 4``, B6 bypasses into queue 1
       ahead of A11 while queue 0 starts with A12. Neither head matches, and
       A11 and B4 wait behind them for good.
     - Serious
     - A way starts a fragment only with two head-queue credits, and the next
       beat that it pushes after a first beat is that fragment's second beat
       (refined by S3).
     - ``delivery`` model, ``mixed``
   * - R3. A token that parks after the next burst has started is lost
     - A one-line burst ends with ``next_park``, and the source's next burst
       sends its first fragment while the token is still out. The token parks
       later with nothing to carry it, the burst never starts, and once its
       fragments hold every slot all sources stop.
     - Serious
     - ``token_router`` keeps a parked flag and the way of a first fragment
       sent while the token was out, and sends the token there when it parks.
       A first fragment carries ``frag_token`` only if the token is parked
       (refined by S1 and S2).
     - ``messages`` model, ``short_bursts``
   * - R4. An AHB access in the first cycle after reset is lost
     - The AHB-Lite master shares ``frst_n`` and writes ``ENABLE`` in the first
       cycle after release, while ``ahb_registers`` is still three stages deep
       in reset, so the write is dropped and ``cmd_ready`` never rises. On
       assertion the ways keep issuing AR for four cycles after the fabric is
       in reset.
     - Serious
     - ``ahb_registers`` takes its reset from the first stage and captures the
       address phase in flops without reset. Each port's handshake flops share
       the reset stage of the logic behind them. The interface gives each
       port's quiet and accept cycles, and the integration notes ask for the
       fabric's port to be reset through four stages.
     - ``reset``
   * - R5. The 8-cycle rule cannot hold under contention
     - The next beats of four sources enter ways 0 to 3 in one cycle. The
       merge takes one a cycle, so the fourth leaves in cycle 10 whatever the
       design.
     - Serious for sign-off
     - The rule covers a beat that is due with no other due beat ahead of it.
       The bench checks every such beat and reports the contended maximum as a
       second figure.
     - Latency checker in every run, and its fault test
   * - R6. Tokens queue at a way that receives several in one cycle
     - Ways 0, 2 and 3 each pass a token to way 1 in one cycle. With one lane
       they arrive over three cycles and the last source gets a gap. A
       register in the router would add a gap to every hand-off.
     - Minor
     - One ``tok_in_`` lane per sender (three ways and the park), and the
       router carries a token from ``tok_out_`` flop to ``tok_in_`` flop in one
       cycle with no register of its own.
     - ``delivery`` model, ``workload``
   * - R7. Four consecutive granules do not always reach four ways
     - Granules 7 and 8 (0x1C0 and 0x200) both hash to way 2, because a
       carry changes two bit groups. 2,322 of the 4,096 windows of four
       granules miss a way.
     - Minor
     - The property is claimed only for aligned groups of four granules. Each
       head queue holds four beats so that a way can deliver two fragments in
       a row. The throughput run uses aligned lines.
     - ``workload``, ``unaligned``, hash check on every AR request
   * - R8. The top's IR share was too small for the feed
     - The SRAMs alone give 0.8 W/mm², and clock and logic take the density
       past 1.15 W/mm². With one source point per bump and VDD and VSS
       alternating at 50 um, the top reads about 4% against a 2.0% share.
     - Serious
     - The split is 0.5% per partition and 2.5% at the top. Each bump is
       modelled as points along the M9 straps under its pad, and the total
       power is estimated at the first synthesis.
     - ``ir_drop_pct`` from sign-off at each level, and our script's flat sum
       of the two
   * - S1. One recorded way per source is overwritten
     - A source sends three short bursts in a row while its token is out. The
       second burst's first fragment records its way, and the third overwrites
       the record, so the second burst never receives the token and the
       source hangs.
     - Serious
     - The router records a way only when the fragment's predecessor carried
       ``next_park``, one record per source, and the walker holds the next
       such fragment until the record is used.
     - ``messages`` model, ``short_bursts``
   * - S2. Tokens that park in one cycle collide on a park lane
     - Two tokens due to one way park in the same cycle and only one fits the
       lane. Separately, a first fragment sent in the cycle that its token
       parks sees the token neither parked nor out, so neither side passes it.
     - Serious
     - Parking is kept as a level. A token stays parked until it is sent, and
       each way's park lane sends one a cycle. A fragment sent in the parking
       cycle records its way, and the token follows a cycle later.
     - ``messages`` model, ``short_bursts``, ``mixed``
   * - S3. A late second beat blocks the way
     - After R2's fix a way that pushes a first beat must push the second next.
       If the second beat is still in memory, every other source in the way
       waits behind it and their beats break the 8-cycle limit.
     - Serious
     - The second beat follows at once only if it is held when the first is
       pushed. Otherwise other sources push meanwhile, and the way keeps the
       token until the second beat is pushed.
     - ``late_beat``, ``delivery`` model
   * - S4. ``AXI_ATTR`` can change under a waiting AR request
     - A register write lands while an AR request waits for ``arready``, so
       ARCACHE or ARPROT change while ``arvalid`` is high, which AXI4 forbids.
     - Serious
     - ``ARCACHE`` and ``ARPROT`` are captured with each request when it is
       queued and held until the handshake.
     - ``registers``
   * - R9. A way can be handed five tokens in one cycle
     - Sources 1 to 3 hand their tokens to way 0 from ways 1 to 3, source 4's
       token leaves the park for its record at way 0, and source 5 sends a
       first fragment to way 0 with its parked token, all reaching way 0's
       pins in one cycle. The interface said a way takes three lanes and a
       ``frag_token``, so a way built to it loses one token and that source
       never pushes again.
     - Serious
     - The interface states that a way takes a token on each of its four
       ``tok_in_`` lanes and a ``frag_token`` in one cycle, for five sources.
       ``delivery`` already takes them all (each lane and the intake set
       their own source's token bit), and its unit test now drives the case.
     - ``gather_way`` unit test (five_tokens), bench ``five_tokens``
   * - R10. The read allowance bounds the count of reads at the memory, not
       the age of the due one
     - The fabric answers the youngest read first, one fragment per 8 cycles.
       Each answer frees an allowance, the walker sends the streaming source's
       next fragment, and that one is answered next. The oldest, due fragment
       waits until the source's slots are full, about 1,100 cycles, and the
       return port idles. The integration notes claimed a wait behind at most
       15 others.
     - Serious
     - A read window replaces the allowance. A way puts request ``n`` on AR
       only while ``n - o < 17``, where ``o`` is its oldest request without
       its last R beat, so at most 16 younger reads can be answered ahead of a
       waiting one. Each window entry holds one request's slot, and the next
       request goes only once the entry that it takes has been answered (a
       one-hot pointer and a waiting bit per entry, all flops).
     - ``youngest_first``, the window check on every AR request, and the
       youngest-first memory of the partition's unit bench
   * - R11. Sixteen fragments covered about 120 cycles of memory latency, not
       128
     - The allowance was counted from the credit. With the credit in cycle 0
       the fragment is on AR in cycle 6, its last R beat comes in cycle
       6 + L, and the allowance is free and the credit raised again in cycle
       8 + L. Full rate needs L + 8 <= 16 x 8, so L <= 120, and at 128 cycles
       one stream gets 128/136 = 0.94 beats a cycle.
     - Serious (throughput)
     - The window is counted from the AR register and is free 3 cycles after
       the last R beat, so 17 entries cover L + 3 <= 136, or L <= 133. The
       fabric is asked for 128 cycles. The AR store's room is returned when a
       request moves to the AR register, because the window can keep that
       register empty.
     - ``latency_spread`` and ``latency_stream``, with every last R beat 128
       cycles after its AR handshake, at least 0.99 beats a cycle
   * - R12. The ``frag_token`` and ``tok_in_source`` crossings are over the
       cycle (router part)
     - With the revised partition budgets ``frag_token`` needs 918 ps outside
       the partition and ``tok_in_source`` 874 ps, both longer than the cycle
       leaves. A register in the router would give 2 beats in 3 cycles on one
       aligned stream.
     - Serious
     - No register. The router keeps "parked with no record" in a flop of
       its own, so ``frag_token`` is one multiplexer behind flops, and finds
       the park lane's lowest source with a tree instead of a carry chain.
       The sender lanes stay wires from ``tok_out_`` to ``tok_in_``. In a
       synthesis of ``token_router`` alone to ASAP7 cells the park lane's
       ``tok_in_source`` went from 20 to 9 levels behind the router's flops,
       and ``frag_token`` from 10 to 8 behind the walker's (run record
       Token router logic depth). The ``beat_source`` part is the next row.
     - ``token_router`` unit test, flat setup on these paths at the next
       top run
   * - R12. Registering the over-budget crossings breaks the latency (beat
       path)
     - With the frozen partition port budgets ``beat_source`` needs 1,093 ps
       outside the partition, through the merge's lookup of the expected
       number, against a 1,111 ps cycle, and the top's worst setup path is
       -110.7 ps from ``u_beat_merge/fresh_expect`` into
       ``u_return_pipe/middle_beat``. A register at the ``beat_`` pins would
       move head queue capture one cycle later and the next-beat latency from
       8 to 9 cycles.
     - Serious
     - The ``beat_`` pins end in the head queue registers and plain copies of
       the number and the decoded source. The expected number is read from
       those copies in the next cycle, the entry's distance is subtracted in
       the cycle after, and the pick uses due bits from flops and head data
       selected from flops. The return port register loads straight from the
       mid-spine register while the skid buffer is empty, which wins the
       cycle back. The port list and the budgets are unchanged.
     - Latency checker in every run, ``workload``, ``stream``, and the flat
       setup of the flow
   * - R13. The ``frag_token`` rule of the interface was not the one the
       models checked
     - Source 5 sends 0x080 (way 2), then 0x380, 0x3C0 and 0x400 (ways 1, 0,
       1). 0x380 records way 1, and 0x3C0 leaves in the cycle in which the
       token parks. Under the interface's rule it records way 0 over way 1,
       way 0 pushes beats 4 and 5 first, and 0x400 never gets the token.
     - Serious
     - One rule, stated once in the interface and built so: ``frag_token``
       only while the token is parked with no record, a record only from a
       fragment that follows a ``next_park`` while the token is not parked,
       and the walker holds only such a fragment while a record is valid.
       The message model applies it as built and passes, and the looser
       rules fail as variants.
     - ``messages`` model, ``token_router`` unit test, bench
       ``frag_token_race``
   * - R14. A list head's fragment table read can lose its bank to intake
       writes in every cycle
     - Source 3 gets slots 40 and 0 while source 4 streams one fragment a
       cycle into slots 2, 4, ..., 40, all in bank 0. Slot 0 becomes source
       3's list head in cycle 302, and its table read is refused in every
       cycle from 302 to 316, since a same-bank intake write always wins the
       port. Beat 2, whose R handshake is in cycle 309 and which is due then,
       is on the ``beat_`` pins in cycle 320, 11 cycles after its R handshake
       against the plan's 4, so it leaves the return port about 15 cycles
       after it entered the way.
     - Serious
     - Each table bank keeps a free slot ready, and an arriving fragment takes
       the one of the bank that a promoted head does not read in that cycle.
       The head's read then goes ahead in its promotion cycle, at least six
       cycles before a beat that the latency rule covers is marked, and the
       retry of refused reads is gone. A credit stands for a free slot in
       each bank, so a way holds 127 fragments at most. Alternate banks alone
       (the first part of an earlier fix, taken out for its area) refuse a
       retried read at most once in two cycles, but waiting heads were
       retried lowest source first. Late second beats can promote four heads
       in six cycles, one more than such retries serve, and three
       lower-numbered heads still waiting when the promotions stop make the
       due head's read a cycle late. A copy of ``load_burst`` on the earlier RTL
       with alternate banks alone, whose stream writes whenever the next
       table read falls in the bank of the next write, put the beat on the
       ``beat_`` pins 5 cycles after its R handshake with 10 and 11 heads.
       The partition's build with the fix gives 54.12% at the floorplan
       against 54.76% before it, and global route had no overflow (run
       record Fragment table bank select for review finding R14); it has
       not been through ECO or sign-off.
     - ``make unit``: ``table_port`` at R offsets 9 to 15 and 176 runs with
       ``+early``, and ``load_burst`` with 7 to 11 heads, each with the beat
       on the ``beat_`` pins 4 cycles after its R handshake, and a check
       that no head read and fragment write share a bank
   * - R15. The way's round robin lets one source pass another by more
       than the one fragment that the interface stated
     - Sources 5, 10 and 20 hold their tokens in way 0 with their beats
       buffered. Source 5's token arrives on a lane in cycle 208 and is chosen
       there, which leaves the round robin's position above 10, and the round
       robin then chooses 20 and, wrapping round, 5 again in cycle 215, while
       10 has been able to push since cycle 208. With random answer cycles a
       late second beat of a third source moves the position back, and a
       source is passed twice by the round robin alone (34 of 60 random
       seeds).
     - Minor
     - No RTL change. The interface states the bound that the RTL gives,
       with its argument: while a source waits, the round robin chooses
       another source for at most one fragment plus one for each late second
       beat that it chooses meanwhile, and the lane path once for each
       arrival of that source's token on a lane.
     - ``make unit``: ``round_robin`` at all 256 pairs of lane offsets and
       ``rr_random`` on 60 seeds, both holding every wait to that bound (a
       bound one lower fails in the first pair)
   * - R16. The interface promised a 6-cycle bypass
     - A beat read from the input buffer is selected by the same flops, set in
       the read cycle, as one read from the macros, so it is on the
       ``beat_`` pins in cycle 4 either way and on the port in cycle 8. The
       plan's latency table also put the delivery decision a cycle late.
     - Minor
     - The interface gives 8 cycles for both, and the plan's table marks the
       beat at the end of cycle 1, decides in cycle 2 and reads in cycle 3.
     - Latency checker in every bench run
   * - R17. The sequence window undercounted the return path
     - With ``ret_ready`` low, the merge's four return credits fill the
       mid-spine register and the skid buffer, and the return port register
       holds a fifth beat, where the plan allowed three.
     - Minor
     - The plan counts five picked beats, whose numbers lie below
       ``expect``, so beats still to be compared span ``expect`` to
       ``expect + 1,039`` and all 1,045 fit a window of 1,045 numbers. Twelve
       bits stay enough.
     - Reasoning in the plan (Sequence number width)
   * - R18. ``arvalid`` high while the fabric's port is in reset
     - A fragment reaches the way's pins two cycles before its ``frst_n`` is
       sampled low, so its request moves to the AR register in the way's
       cycle 0 of reset. ``arvalid`` is then high in the way's cycle 1 (the
       block's cycle 4), when the fabric's port, reset through the same four
       stages, is in reset. AXI4 wants ``arvalid`` low in reset. No data goes
       wrong, since both sides drop the request.
     - Minor
     - ``arvalid`` takes the partition's reset pin into its next value, as
       ``rready`` does, so both are low from the way's cycle 1.
     - Unit case ``way_reset``; the memory model's quiet check from cycle 4
   * - R19. The benches checked the new quiet cycles late
     - The top bench checked ``cmd_ready`` and the register port's reset
       response from cycle 2 and the memory ports from cycle 5, and the
       partition bench its memory port from the way's cycle 2, so the cycles
       of the reset entry change were held only by ``reset_entry``.
     - Minor
     - Each monitor starts at the port's first quiet cycle. On the RTL before
       the change they fail every chained bench run and two of three
       partition seeds.
     - Every bench run, ``make unit``

The reviewers also worked these cases and found no fault: the 12-bit sequence
window, the partition area at 54%, the pin counts on the spine edge and the
north edge, the macro-to-head-queue path (about 620 ps of 1,111 ps) and the
client port's 358 ps inside the block. The hold-buffer share came out near the
10% limit on a rough count, so it is counted at the first synthesis.

Later work that changes the architecture gets the same review, and its
findings are added to this table.

The review of the trial netlist changes worked the two changes made after the
first reviews: ``frag_token`` given only while no record of the source is
valid (row R13), and the read allowance that replaced 128 fragments at the
memory (rows R10 and R11, now the read window).

A review of the fixes of R9 to R13 found R14 to R17. It worked these cases
without a fault: five tokens in one cycle and a park-lane token before or
with its fragment (R9), the read window at 16 and 17 requests behind the
oldest read and a memory that answers the youngest read first (R10), the
window's loop of L + 3 cycles (R11), the merge's fresh, settling and normal
entries, the straight path under back-pressure and the router's free flop
(R12), the ``frag_token`` rule (R13), the token hand-off with a held second
beat, the head queues' deadlock argument, and the reset tables of the way and
the top cycle by cycle. A second review, of the fixes of R14 to R17, found
that the round robin's first restated bound did not hold either, which the
R15 row now gives as the RTL builds it. Its other findings were about the
fix of R14, which was taken out. R14 has since been fixed as its row gives.

A third review read the fix of R14 and the reset entry change. It found R18
and R19, and worked these cases without a fault: a table read and an intake
write in one bank (never, since the only read is a promotion and the write
then takes the other bank), a slot given twice or leaked, and a credit
granted beyond a bank's room, each by reasoning and by a random test of
``frag_intake`` alone (1,000 seeds of 20,000 cycles, not kept); a promotion
and a free of one slot in the same cycle; both banks nearly full; the reset
state of ``frag_intake``; and the reset tables of the block and the way after
assertion and release, for full and 8-cycle resets, traced by hand. It found
the plan's margin for a promoted head's table read one cycle too high, now
corrected (five cycles to the R handshake, six to spare). It did not time the
path from a promotion to the slot choice, run the gate-level netlists or look
at scan.

A review of the fixes of R15 to R17 found no fault. It held the round robin
to the bound of R15 in 3,000 random runs of the partition with tokens leaving
and returning on the sender lanes and late second beats (not kept), and saw
the same runs fail in 235 of 300 seeds on a copy of the RTL that moves the
position a cycle later. It showed that a beat covered by the latency rule of
R16 is always read from the macros, since a read from the input buffer needs
a push in a cycle that the rule keeps free, and timed such a read at 4 cycles
to the ``beat_`` pins in a partition case of its own. It counted at most five
picked beats in the return path under back-pressure, as R17's window
assumes. It did not drive the park lane or a later ``frag_token`` in the
random runs, nor four ways in contention at the top.
