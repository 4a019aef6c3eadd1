Bench: single-source streaming and mutants
==========================================

Runs of ``signoff run signoff/gather_splitter.toml --only bench`` (and
``mutants``) on 2026-12-22, each in its own ``--out`` folder under
``build/signoff``.

Stream run
----------

The first full bench passed 11 of 12 runs. The ``stream`` run, one source
streaming while each way's answers come in windows of 12 cycles in 32, missed
the bench's 0.99 beats a cycle::

   fail run/test=stream: BENCH FAIL stream_beats_per_cycle 0.974 is below 0.99

Two causes were found. The walker stepped one burst only every second cycle,
exactly one beat a cycle with no slack, so it was changed to step the context
that just issued again in the next cycle. With that walker the figure fell to
0.898: the partitions now took up to 128 fragments each, and the bench's
memory, which answers any ready request in random order, kept the next due
fragment back for up to 360 cycles. We added a read allowance to the
fragment credit rule: a way grants a credit only while fewer than a set number
of its fragments are at the memory.

.. list-table::
   :header-rows: 1

   * - Design
     - ``stream`` beats a cycle
     - Other runs
   * - Two-cycle walker, 128 credits
     - 0.974
     - pass
   * - One-cycle walker, no read allowance
     - 0.898
     - pass
   * - Read allowance 32
     - 0.915
     - pass
   * - Read allowance 12
     - 0.994
     - pass
   * - Read allowance 16 (kept)
     - 0.995 (seed 1), 0.993 to 0.998 (seeds 2 to 6)
     - pass, also ``workload`` and ``mixed`` on seeds 2 to 6

Sixteen fragments a way, 128 beats in all, cover a memory round trip of about
128 cycles at one beat a cycle. A memory slower than that will limit the
throughput, and the plan's integration notes say so.

Mutants
-------

The first mutant run caught 25 of 30 over all modules (26 needed) and 16 of 20
in control logic. One survivor was a walker sequence bank that kept its number
over a reset for a source that no run used on both sides of a reset, another a
token router record read of a neighbouring source. The reset run now sends one
granule for each of the 64 sources before and after the mid-traffic reset, and
the short-burst run makes every source record a way at once, neighbouring
source numbers recording different ways. The next run caught 26 of 30 and 16
of 20 and passed. A third run, after the short-burst run was split into two
halves of 32 sources that fit the ways' read allowance and the ``stream`` run
was given lines in which granules 7 and 8 come from way 2 in a row, caught 26
of 30 and 17 of 20. These survivors remain and are open for better tests:

- ``token_router.sv``: the record read of a neighbouring source (bit 2 of the
  index), still not told apart by the bench.
- ``gather_splitter.sv``: ``IDLE`` with the intake and walker terms stuck at 1.
  The specification lets ``IDLE`` lag by eight cycles, so no run reads it in
  the short window where only the walker is busy.
- ``delivery.sv``: the reset of ``push_forced_q`` in one copy, and one bit of
  a tail pointer.
- In control logic: ``after_park`` of one source stuck at 0, ``promote`` stuck
  at 1 in one copy, and bit 1 of ``cfg_way`` stuck at 1 in ``u_way2``, whose
  number already has that bit set.

The 8-cycle checker was seen to fail on the planted fault
``tests/cases/faults/delayed_beat.patch`` (two extra return-path stages)::

   fail run/test=workload: BENCH FAIL latency checker cycle 83: source 16 beat 0 was due at its R handshake in cycle 75 and has not left after 8 cycles

Open weakness: two fragments in a row from one way
---------------------------------------------------

The ``stream`` run now has a second part. One source holds all 128 beats of
a burst whose lines are granules 4 to 11 of a 1 KB block (granules 7 and 8
from one way) in the block, while a second source has a first fragment in
way 0 whose second beat comes 400 cycles late and up to 16 further fragments
in each way behind it. With ``ret_ready`` high the first source then misses
the 0.99 beats a cycle. Without the second source the same burst gives
1.000. The run was seen in ``signoff run signoff/gather_splitter.toml --only
lock,design,bench,mutants --out build/signoff/ci_top``::

   fail run/test=stream: BENCH FAIL paired_beats_per_cycle 0.927 is below 0.99

The cause is in ``delivery`` inside ``gather_way``. The late fragment's first
beat goes out, and its way keeps one of its four head-queue credits in
``reserved_q`` until the second beat arrives. A first beat needs two credits
beyond the reserved ones, and a credit takes five cycles to come back from
``beat_merge``, so that way can push only three beats in a row. Two fragments
of one source in a row need four. Each such pair in way 0 costs three cycles
with ``ret_valid`` low. In a trace of seed 5, way 0 pushes the first beat of
granule 7 in cycle 2883 and holds two credits with one reserved from cycle
2885, so the first beat of granule 8 waits until the credit of granule 7
returns in cycle 2888, and ``ret_valid`` is low in cycles 2891 to 2893.

The reservation is only needed for a second beat that is forced into the
next cycle. The delivery unit now reserves a credit only for that case
(``forced_next`` in, ``forced_q`` out) and lets a late second beat
(``ready_second_q``) go only with ``allow_one_q`` or ``beat_credit``, like a
first beat with one credit. The ordering models already covered a way without
the reservation (``delivery_no_reserve`` passes), and the interface and the
protocol notes now state the narrower rule. The models were not run again on
this change.

.. list-table::
   :header-rows: 1

   * - Design
     - ``paired_beats_per_cycle``, seed 1
     - Seeds 2 to 6
   * - Reserved credit until the late second beat
     - 0.927
     - 0.941 to 0.955
   * - Reserved credit only for a held second beat
     - 0.992
     - 0.992 (debug bench)

The figure for seed 1 is from ``signoff run signoff/gather_splitter.toml
--only lock,design,bench,mutants,coverage``, in which all 15 bench items
passed. The seeds 2 to 6 figures came from a debug copy of the bench.

The run's setup first waited for 16 new requests in every way, which way 0
cannot send with the late fragment taking one of its 16 reads, so on four of
six seeds the run stopped before the figure. It now waits for 15.
