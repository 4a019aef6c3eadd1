Read window in place of the read allowance
==========================================

Runs of 2026-12-23 on the RTL before and after the read window (review findings
R10 and R11), each in its own ``--out`` folder under ``build/signoff``.

Cause
-----

The read allowance let a way hold 16 fragments from the credit to the last R
beat. It bounded how many reads the memory held, but not how far the oldest
read could fall behind, so a memory that keeps answering the youngest read can
hold the due fragment back for as long as younger reads keep coming. It was
also counted from the credit, and the loop from a credit through the walker,
the AR channel and the R channel back to the next credit is L + 8 cycles
(L from the AR handshake to the last R beat). Sixteen fragments therefore
covered L <= 120 cycles, not the 128 that the integration notes gave.

Fix
---

A request goes onto AR only while it is fewer than 17 places behind the oldest
read still without its last R beat. Each of the 17 window entries keeps the
slot of one request, and the next request waits while the entry that it takes
still waits for its answer. The loop from a last R beat to the request 17
places later is 3 cycles, so the window covers L <= 133 cycles. The AR store's
room is returned when a request moves to the AR register.

``rid``, ``rlast`` and ``rresp`` go straight into a capture register at the
pin, and the reorder buffer's beat marks, the list head compare and the window
work from it. In a generic Yosys synthesis of ``gather_way`` (``synth
-flatten``, then ``abc`` to simple gates, macros and clock gate cells as black
boxes), counting gate levels from each pin to flop inputs:

.. list-table::
   :header-rows: 1

   * - Pin
     - Before: levels, flop inputs
     - After: levels, flop inputs
   * - ``m_axi_rlast``
     - 5, 518 (256 beat marks, 256 error flag enables, 6 flops)
     - 0, 5 (four input buffer tags, the capture register)
   * - ``m_axi_rid``
     - 6, 1,303
     - 0, 35
   * - ``m_axi_rresp``
     - 0, 256
     - 0, 1
   * - ``m_axi_rvalid``
     - 8, 525
     - 8, 11

``m_axi_rvalid`` still sets the input buffer's entry enables through 8 levels.
The same synthesis gives 6,701 flops and clock gates before and 6,865 after,
and 37,941 generic cells before and 39,007 after. These are structural counts,
and no placed timing has been run on the new RTL.

Bench
-----

``make unit`` passed on 60 seeds of the partition's unit bench, which now
checks the credit rule with the store's room, the window at every new AR
request, and a memory that answers the youngest read first (widest window 17,
at most 16 younger reads answered ahead of an older one, longest read 64
cycles). With the window set to 18 in a copy of the RTL the unit bench failed
at once::

   BENCH FAIL cycle 23 latency: request 19 on AR while request 2 waits for its last R beat

The whole bench passed before (``bench_before``) and after
(``bench_window``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``beats_per_cycle``
     - 1.000
     - 1.000
   * - ``stream_beats_per_cycle``
     - 1.000
     - 1.000
   * - ``paired_beats_per_cycle``
     - 0.992
     - 0.992
   * - ``next_beat_latency_cycles``
     - 8
     - 8
   * - ``contended_beat_latency_cycles`` (workload)
     - 26
     - 37

The bench does not yet have the runs at the stated latency or the
youngest-first run. We tried both on an uncommitted copy of the bench, with
the memories' latency fixed, ``arready`` and ``rvalid`` always high, and a
check of the window at every AR handshake (``trial`` and ``trial_old`` in
that copy's build folder). A latency setting of 126 puts a fragment's last R
beat 128 cycles after its AR handshake while ``rready`` stays high, and reads
of up to 140 cycles were seen where it fell:

.. list-table::
   :header-rows: 1

   * - Run
     - Allowance of 16
     - Window of 17
   * - ``workload``, latency 126
     - 0.934
     - 1.000
   * - ``stream``, latency 126
     - 0.926
     - 1.000
   * - ``workload``, latency 131
     - not run
     - 0.998

The copy's youngest-first memory answers the youngest read whose latency has
passed. It starves the oldest read only when the memory is slower than the
reads that arrive, so the ``stream`` run was given latencies of 4 to 8 cycles
and ``rvalid`` in 30% of the cycles (``trial_slow30``), which is R10's case.
Way 0 also holds a read 400 cycles late on purpose, so its longest read is
left out below:

.. list-table::
   :header-rows: 1

   * - ``stream``, youngest read first, slow memory
     - Allowance of 16
     - Window of 17
   * - Widest span from the oldest waiting read to a new request
     - 128 places
     - 17 places
   * - Most younger reads answered ahead of an older one
     - 127
     - 16
   * - Longest read, ways 1 to 3
     - 857 cycles
     - 198 cycles

With ``rvalid`` in 25% of the cycles the allowance gave reads of up to 1,104
cycles, and the copy's window check failed on it::

   BENCH FAIL m1_axi cycle 641: window: place 41, oldest 24

Not run
-------

- Placed timing of the new RTL, so the 631 ps of ``m_axi_rlast`` is not yet
  replaced by a measured figure.
- Coverage and mutants on the new RTL.
