Partition clock tree and first global route
===========================================

Run ``gather_way`` ``base`` of 2026-12-22 11:24, from the placed database of
09:00 (RTL of commit "List the same-way throughput weakness found by a
reworked stream run"), 8 threads. The run was stopped in global routing, so
there is no routed partition, no GDS and no sign-off run yet.

Tree settings
-------------

The tree is built from ``BUFx12f`` LVT buffers only, with sink clustering and
clock net repair, and its wires are estimated on M5. The four SRAM clock pins
are taken off the clock before the tree is built and hung afterwards on the
nearest ungated leaf net (6 to 20 um from its buffer). Timing is repaired once,
after the constraints are read again with the tree in place, because the port
budgets count from the mean clock arrival.

Before the run we built the tree alone on the placed database with ten sets of
options and measured the arrival at every flop and SRAM clock pin (slow
corner, estimated wires, ``fclk`` driven by the constraints' ``BUFx2``):

.. list-table::
   :header-rows: 1

   * - Options beyond the defaults
     - Min (ps)
     - Median (ps)
     - Max (ps)
     - Delay buffers
   * - none (kept)
     - 347.7
     - 428.3
     - 486.8
     - 32
   * - ``-delay_buffer_derate`` 0 or 0.5, ``-balance_levels``, ``-sink_clustering_levels 2``
     - 347.7
     - 428.3
     - 486.8
     - 32
   * - clusters of 10 within 30 um
     - 347.6
     - 425.5
     - 479.6
     - 33
   * - no clock net repair
     - 347.5
     - 413.1
     - 512.8
     - 31
   * - ``-no_insertion_delay``
     - 258.1
     - 295.4
     - 455.7
     - 0

The spread comes from the clock gates. The tree builder drives the 207 clock
gates from a tree of their own and balances it against the ungated flops with
a chain of five delay buffers (105 ps) at the root of the register tree.
Ungated flops then arrive at 410 to 487 ps, gated flops at 348 to 453 ps. A
trace of the latest flop shows the rest: its leaf hangs on a ``BUFx16f`` SLVT
buffer that clock net repair added, with 14 loads behind a long wire
(``wire8213``, 68 ps). Without the insertion delay of the gates the chain goes,
but the gated flops then land 150 ps after the ungated ones. None of the
options moved the earliest gated flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless marked
     - Value
     - Target
   * - Flop insertion from the partition clock pin, min / mean / max
     - 135.1 / 234.6 / 276.9 ps
     - 300 ps planned
   * - SRAM clock pin insertion, min / mean / max
     - 231.4 / 242.5 / 249.9 ps
     -
   * - Flop insertion at the fast corner, min / mean / max
     - 76.1 / 137.3 / 159.5 ps
     -
   * - Spread over flops and SRAMs
     - 141.8 ps
     - 40 ps planned inside a partition
   * - Setup WNS / TNS after repair (estimated wires)
     - -18.96 ps / -1,810.6 ps
     - 0
   * - Hold after repair, with the 15 ps margin
     - +3.2 ps
     - 0
   * - Hold buffers
     - 5,135 cells, 374.3 um², 6.30% of cell area
     - 10% or less
   * - SLVT share of cells
     - 11.4% (4,768 of 41,726)
     - 25% or less

The insertion figures are the view files' own statement (``views/``, from the
tree stage's database with estimated wires, a session per corner). Setup
repair started at -84.9 ps and ended with 80 endpoints failing, most in the
delivery unit's ready queues (``ready_token_q``, ``ready_first_q``)::

   final |  6 | 816 | 100 | 4 | 288 | +0.2% | -18.957 | -1810.6 | -490.5 | 80 | u_delivery/ready_token_q[20]/D
   final |  0 | 4001 |   0 | +5.9% | 15.002 | 0.000 | u_delivery/present0_q[13]/SI

Hold repair added 4,001 buffers, almost all on scan inputs between flops
whose clocks differ by the spread above.

Global route
------------

Global routing did not converge. After the first 30 extra iterations it
disabled the clock NDR on one net and started a second round; the overflow
report still held about 1,700 overflowed edges (1,593 after 5 iterations,
1,761 after 15, 1,692 after 25), so we stopped it 85 minutes into the stage.
Most of them sit in a column at x = 50 to 60 um from y = 0 to 40 um, where the
reorder buffer's data nets (``u_reorder_buffer/ram_data``) run to the SRAM
pins, and a second cluster lies at x = 100 to 120 um, y = 60 um.

Open
----

- The partition's tree spread is 142 ps against 40 ps planned, so the flat
  skew target of 100 ps cannot be met with this tree. The gated and ungated
  flops need one balanced tree: the next try clones the clock gates close to
  their flops, or builds the gates' tree with the ungated leaves.
- The 4,001 hold buffers follow from the spread and add to the congestion.
- The congestion column beside the reorder buffer SRAMs needs a look at the
  macro pin side and a placement blockage before global route is tried again.
- Routing, GDS, the partition views from a routed database and both sign-off
  runs were not reached in this run.
