Beat path from the partitions to the return port
================================================

The flat timing of the first pass left two paths of the beat path over the
cycle. ``beat_source`` needed 1,093 ps outside the partition, because the
merge read ``expect`` by the pin's source in the cycle in which the beat
arrived (run record Partition port budgets from flat timing). The compare of
that number in the next cycle fed the pick and the 256-bit data select, and
missed setup by 110.7 ps into ``u_return_pipe/middle_beat`` (top sign-off of
2026-12-23 08:50). A register at the ``beat_`` pins would have moved the
next-beat latency from 8 to 9 cycles.

Change
------

- The ``beat_`` pins end in the head queue registers, in copies of the number
  and of the source (decoded as two one-hot halves) and, through the write
  enable, in the head's source register.
- In the next cycle the merge reads ``expect`` from those copies and sets the
  entry's due and near bits by compares. The entry's distance to ``expect`` is
  subtracted one cycle later again, because the first synthesis below put the
  read and the subtraction at 997 ps without wires.
- The pick takes due bits and head data that are selected from flops, so it
  chooses among four ways only.
- The return port register loads straight from the mid-spine register while
  the skid buffer is empty, which wins back the cycle of the compare.

Logic depth
-----------

We synthesized ``beat_merge`` and ``return_pipe`` together with Yosys
(``read_slang``, ``synth -flatten``, ``abc -D 1111`` on the ASAP7 RVT SS
libraries with a ``BUFx2`` drive and 2 fF loads) and timed the netlist in
OpenSTA with ideal clocks, no wires and 0 ps input delay. The figures are
only for comparison, since the flat paths add the wire across the centre
section.

.. list-table::
   :header-rows: 1

   * - Path
     - Before, cells
     - Before, ps
     - After, cells
     - After, ps
   * - ``beat_`` pins to the first flop
     - 11 (``beat_source`` to ``fresh_expect``)
     - 578
     - 8 (``beat_valid`` to ``head_source``)
     - 298
   * - Merge flops to ``middle_beat``
     - 15 (from ``fresh_expect``)
     - 877
     - 11 (from ``credit_available``)
     - 579
   * - Worst flop to flop in the two units
     - 14 (``fresh_expect`` to the ``expect`` banks)
     - 1,027
     - 15 (``fresh_source_low`` to ``head_due``)
     - 827

The same synthesis gave 18,732 cells for the two units against 17,275 before
(7,333 flops against 7,301). Most of the growth is the head data that each
queue now selects ahead of the pick, and the output register's second source
in ``return_pipe``.

The longest generic-gate path that ``ltp -noff`` found went from 24 to 25
levels. It is now the read of ``expect`` in the compare cycle, which no
longer feeds the pick in the same cycle.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``bench_before``)
     - After (``bench``)
   * - ``next_beat_latency_cycles``
     - 8
     - 8
   * - ``beats_per_cycle`` (``workload``)
     - 1
     - 1
   * - ``stream_beats_per_cycle``
     - 1
     - 1
   * - ``paired_beats_per_cycle``
     - 0.992
     - 0.992
   * - ``contended_beat_latency_cycles``
     - 26
     - 29

Both are ``signoff run --only lock,design,bench -j 2`` on this branch, in
``build/signoff``. A third run (``bench_no_straight``) put back the return
pipe without the straight path. Covered beats then missed the 8 cycles, and
the latency checker failed 10 of the 12 runs, ``workload`` and ``stream``
among them, with lines such as::

    BENCH FAIL latency checker cycle 40: source 16 beat 0 was due at its R
    handshake in cycle 32 and has not left after 8 cycles

 A beat of another source that is due meanwhile waits one
cycle longer than before, so the contended maximum rose.

Not run
-------

The flow was not run on this RTL, so the flat setup of the ``beat_`` crossings
and of the pick into the return pipe is still to be measured, along with the
cell count of the spine, whose synthesis already read 34,297 cells in the
last sign-off against the 32,000 ceiling.
