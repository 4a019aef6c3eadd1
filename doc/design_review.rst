Gather splitter design review
=============================

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it
(ordinary traffic, limits, errors and mode changes, budgets and the floorplan)
and reported only faults that they could show with a failing case.
A second review of the revised plan found four more faults (S1 to S4). The plan
and Gather splitter interface carry every fix below.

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

The reviewers also worked these cases and found no fault: the 12-bit sequence
window, the partition area at 54%, the pin counts on the spine edge and the
north edge, the macro-to-head-queue path (about 620 ps of 1,111 ps) and the
client port's 358 ps inside the block. The hold-buffer share came out near the
10% limit on a rough count, so it is counted at the first synthesis.

Later work that changes the architecture gets the same review, and its
findings are added to this table.

Two changes since the review have not had it yet. The protocol models found
that a token parked with a valid record could be taken by a later fragment of
the recorded burst, so ``frag_token`` is now given only while no record of the
source is valid (covered by the ``messages`` model and ``short_bursts``). The
bench's ``stream`` run showed that 128 fragments at a memory that answers in
any order starve one source, so each way now keeps at most 16 fragments at the
memory (the read allowance in Gather splitter interface, Ordering protocol;
covered by ``stream`` and ``workload``). The fix of R12 moves the merge's
compare a cycle ahead of the pick and adds the skid buffer's straight path,
which is an architecture change that has not had the review either.
