Trial size, CONTEXTS and first estimates
========================================

The trial netlist is the RTL of 2026-12-22 04:26 (commit "Top ties the AR
burst shape at its own ports"). The partition figures come from run ``base`` of
``gather_way`` started at 03:45, the top figures from run ``base`` of
``gather_splitter`` started at 04:03, both in ``build/flow`` on 7 and 8
threads.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells (taps aside)
     - Flops
     - SLVT share placed
     - Standard-cell area placed (um²)
   * - ``gather_way``, each copy
     - 32,777
     - 33,219
     - 6,551
     - 12.2%
     - 5,171 (with taps)
   * - ``gather_splitter`` spine
     - 34,663 (four partition instances included)
     - 36,269
     - 11,242 (Yosys estimate)
     - 14.3%
     - 7,079 (with taps)
   * - Assembly
     -
     - 169,145
     - about 37,450
     -
     - 27,763

The plan expected about 24,000 cells in a partition and 16,000 in the spine,
112,000 placed. We are at 1.5 times that. In the partition, ``delivery`` keeps
the per-source list heads, successors and head fields in flops (about 4,300
flops, 20,500 cells in the Yosys estimate), because the fragment table's single
port cannot serve the decision in the same cycle. In the spine, the head queues
are 4,096 data flops and the walker's contexts about 144 flops each. Both
counts stay under the sign-off ceilings (48,000 and 32,000 planned, 1.5 times
that in the synthesized netlist).

``CONTEXTS``
------------

The spine's Yosys estimate (RVT, SS, partitions as black boxes) was 27,463
cells at 16 contexts, 32,702 at 32 and 37,598 at 48, about 317 cells a context.
We set ``CONTEXTS = 16``, the value nearest the plan's 16,000. The workload
run still reaches one beat a cycle with 16 contexts, and the contexts run fills
them all.

Power estimate
--------------

The plan's estimate, recounted with the trial flop and cell counts, at TT,
0.7 V, 900 MHz *(estimate; the SRAM figures are the specification's and rest on
typical-only views)*:

.. list-table::
   :header-rows: 1

   * - Part
     - Arithmetic
     - mW
   * - SRAMs
     - 8 x 4.5 + 8 x 1.2
     - 45.6
   * - Clock
     - 37,450 flops x 2 fF x 0.49 V² x 0.9 GHz, no gating credit
     - 33.0
   * - Logic
     - 169,145 cells x 1 fF x 0.1 x 0.49 V² x 0.9 GHz
     - 7.5
   * - 256-bit beat path
     - as in the plan
     - 2.9
   * - Total
     -
     - 89.0

On the trial die of 322.368 x 262.104 um (0.0845 mm²) that is 1.05 W/mm²,
below the 1.22 W/mm² that the plan's IR split assumed. Sign-off's power check
replaces this figure. It simulates the bench's ``workload`` run on the final
netlist and takes the activity from the whole of that run.

Hold-buffer estimate
--------------------

- Partition: 348 SRAM inputs x 5 buffers x 0.07 um² = 122 um², 2.4% of its
  5,171 um².
- Spine to partition paths: about 400 pins a partition x 4 x 2 buffers x
  0.07 um² = 224 um², 3.2% of the spine's 7,079 um².
- Assembly: (4 x 122 + 224) / 27,763 = 2.6%, against the limit of 10%
  *(estimate; measured after the clock tree)*.
