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
``tests/faults/delayed_beat.patch`` (two extra return-path stages)::

   fail run/test=workload: BENCH FAIL latency checker cycle 83: source 16 beat 0 was due at its R handshake in cycle 75 and has not left after 8 cycles

Open weakness: two fragments in a row from one way
---------------------------------------------------

A reworked ``stream`` run, written after this record and not yet in the bench,
holds all 128 beats of one burst whose lines are granules 4 to 11 of a 1 KB
block (granules 7 and 8 from one way), while a second source has 64 fragments
held in all four ways and none of them due. With ``ret_ready`` high the return
port then carries 0.969 beats a cycle (0.92 to 0.98 over other seeds) against
0.99. In cycles 2910 to 2912 ``ret_valid`` is low although the next beat, the
first beat of granule 8, had been in the block for over 100 cycles. Without
the second source's fragments the same burst gives 1.000. The cause is not yet
found; the head-queue credit loop and the delivery of a second fragment of the
same source in the same way are the first suspects. The run goes into the
bench as a listed miss once it is there.
