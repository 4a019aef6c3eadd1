Revised budgets, partition clock edits tried, and the top rebuilt on the routed views
=====================================================================================

Runs of 2026-12-23 from 05:51. The partition port budgets were revised from
flat timing (Partition port budgets from flat timing). The top ran again from
synthesis on the views of the routed partition, ``gather_way`` ``base`` of
the first pass, at 6 threads from 06:06. Two ways of mending the partition's
clock tree were tried and not kept, so the partition is still the one of the
first pass.

Partition clock tree
--------------------

The tree builder put the middle of the register tree (``clkbuf_0`` to
``clkbuf_4`` of ``fclk_regs``) inside the reorder buffer column, and
legalization left those buffers on the column's east face at x = 82 to 86 um.
The root buffer ``clkbuf_regs_0_fclk`` stands west of the column at
(43.5, 61.3) um. Half of the register tree therefore crosses the column twice:
eight of the sixteen level-4 nets (``clknet_4_0`` to ``clknet_4_7``) drive
only leaf buffers west of it, 7 to 18 each. The late flops of the partition
(340 to 465 ps of insertion at SS in the views, against a mean of 335 ps) sit
below ``clknet_4_0``, ``4_1`` and ``4_3``, whose routes go round the column's
ends.

The same corner holds most of the detailed router's misses. Of the 6,170
violations left in the first pass, 3,330 lie in the 20 um square at the
south-east corner, where the ``beat_data`` pins are. That square is 72.5%
full: 438 flops, 64 clock gates of ``u_delivery``, 211 ``BUFx12f`` tree
buffers (a root buffer and two leaf buffers for each gate) and 527 hold
buffers.

Three attempts, none kept:

- Detailed routing of the routed database once more, with no change, ran
  every worker again: 2,085 violations at 30% of the first round and 3,911 at
  60% after 13 minutes at 8 threads, as slow as a fresh route. Stopped.
- A scripted ECO on the routed database moved the eight level-4 buffers and
  three gated ones west, to the centre of their loads, with global-route
  estimates on the changed nets and the extraction on every other net. The
  moved branches landed early, and two rounds of delay buffers (51 in all)
  and 17 late-branch moves took the sinks from 367.7 to 546.4 ps to 378.5 to
  443.8 ps at SS (mean 416.1 to 405.8 ps). Timing repair then could not run
  on that database: on global-route estimates it stopped with RSZ-0074
  (``u_delivery/_14108_``, a route that reached one of its two pins), inside
  an incremental global route with GRT-0703, and after a full global route
  the router's first round counted 913,572 violations at 30% of its workers.
  Stopped.
- The same moves at the global-route stage, on the stage's trial route. Moved
  alone, the west branches came out 156 to 188 ps late, because the one net
  still crossing the column was routed round it. With their clock taken from
  the root net ``fclk_regs`` west of the column, the register flops spread
  from 298.2 to 480.0 ps, but the gated sinks went out to 610.3 ps (494.7 ps
  before), and the delay buffers could not be inserted on global-route
  parasitics (EST-0104). Stopped.

The next partition pass should keep the tree out of the column: split the
register tree's sinks by side of the column before the tree builder, build a
tree on each side from the root, and balance the two against each other, so
that only the root net crosses. The south-east corner needs fewer tree
buffers below the clock gates of ``u_delivery`` or more room.

Top
---

Built from synthesis on the views of the routed partition (flop insertion
335.0 ps mean at SS). The leaf delay buffers that drive a leaf's flops are
now ``BUFx4f`` (the first pass used ``BUFx2``, which gave 72.4 ps of clock
slew at TT), and the router runs twenty rounds with antenna repair after it.

Tree stage: partition pins 211.2 to 213.8 ps, partition flops taken at
547.5 ps, spine flops 536.7 to 572.4 ps after six root delay buffers and three
rounds of leaf balancing (1,331, 598 and 51 delay buffers). Setup repair
reached -51.2 ps (``scan_out[23]``). Hold repair inserted 8,171 buffers
(+1.1% area) in 26 minutes and stopped with RSZ-0064 at -17.3 ps
(``u_way0/m_axi_rlast``), where the first pass had needed 411. It stayed at
-23.3 ps on ``u_ahb_registers/word_index[0]`` for most of that time; the cause
of the larger repair was not established in this pass.

Global route: 328 hold buffers, no overflow (24.6% usage), setup -34.5 ps at
``u_way1/scan_en`` (held by case analysis in both sign-off modes), hold
-0.8 ps.

Detailed route, 21 rounds at 6 threads (89 minutes): 27,519, 8,341, 8,111,
1,776, 848, 626, 448, 315, 296, 272, 181, 150, 80, 69, 69, 66, 28, 28, 8, 4
and 4 violations. The antenna check after it found no net or pin violation,
so no repair round ran. Final report (flow constraints with ``scan_en`` free,
one extraction for both corners): setup -110.65 ps at SS (468 endpoints),
hold -5.37 ps, 217 slew violations. The whole top run took 2 hours 43
minutes.

Sign-off
--------

Partition, whole run with ``--record`` from 07:38 on the first pass's
database and the revised budgets: ``SIGNOFF OPEN gather_way (not signed off):
21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical``. Setup is
-72.2 ps at SS as before (261 endpoints). Hold now misses by 51.0 ps at SS
and 49.5 ps at FF on the AXI read inputs (830 and 1,364 endpoints), because
this layout was never repaired against the new -60 ps minimum; flat timing
of the rebuilt top holds these inputs by 18.9 ps at FF, so that minimum is
conservative here. Clocks, electrical, routing, LVS, DRC and IR are the first
pass's figures.

Top, whole run with ``--record`` from 08:50 (46 minutes): ``SIGNOFF FAIL
gather_splitter (not signed off): 22 passed; failed: macros; open: routing,
drc, lvs, slack, clocks, electrical, levels``. The macros check itself now
agrees with the routed partition's LEF; its one failed item is the stale
pending row for it, which has been removed, and the run has not been repeated
since. Against the first pass:

.. list-table::
   :header-rows: 1

   * - Item
     - First pass
     - This run
   * - Setup, SS
     - -417.6 ps
     - -110.7 ps (``u_beat_merge/fresh_expect`` into ``u_return_pipe``)
   * - Hold
     - -131.6 ps at SS, 1,083 endpoints
     - -1.2 ps at FF, 1 endpoint
   * - Clock pin slew, TT
     - 72.4 ps, 645 pins
     - 69.6 ps, 369 pins
   * - Slew over 0.32 ns, SS
     - 347 pins, worst 652 ps
     - 217 pins, worst 471 ps
   * - Router violations read by sign-off
     - 249
     - 4
   * - LVS shorts
     - 27
     - 1 (VDD to VSS, not yet located)
   * - Macros
     - 12 LEF differences
     - none

The top's whole run with ``--record`` was repeated from 12:19 (60 minutes, beside
partition runs): ``SIGNOFF OPEN gather_splitter (not signed off): 23 passed;
open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable:
frozen, antenna, rebuilt, record``. Its figures equal those above (setup
-110.65 ps, hold -1.232 ps, clock slew 69.637 ps at TT on 369 of 11,242 pins).
The one LVS short joins VDD and VSS. The top's trace reads through the
partition's GDS, and the partition's own run lists among its 197 shorts one
that joins ``VDD``, ``VSS``, ``clknet_0_u_delivery/_21410_`` and
``clknet_0_u_delivery/_21411_``; that the two are the same short was not
shown. A sweep of the top's own VDD and VSS special wires and the
partitions' supply pins found no overlap between the two nets on any metal
layer; cut shapes were not read.

Own scripts
-----------

``make signoff-own`` on these databases (08:50 to 09:20): scan shift 48 of 48
chains and four-state 0 failed; area shares and floorplan passed (hold
buffers 8.5% partition, 9.6% top, 8.8% flat; SLVT 7.9%, 11.1%, 8.6%). Flat
timing failed: setup -110.7 ps at SS, hold -21.1 ps at SS and -43.1 ps at FF;
every partition crossing now meets hold (worst +3.9 ps). Flat clock failed:
insertion 636.2 ps at SS (668.9 ps before), skew 186.7 ps at SS and 154.0 ps at
FF (282.3 and 230.4 ps before); the spine lands at 533.1 to 585.2 ps and the
partitions spread from 449.5 to 636.2 ps, so the partition tree is what is
left. Model insertion (views 20.9 to 27.2 ps above flat) and IR sum (3.16%
VDD, 3.56% VSS) failed as before.

Not done in this pass: the partition's clock tree, routing, hold against the
revised budgets and IR; the top's VDD to VSS short, the merge path into the
return pipe and the clock slew.
