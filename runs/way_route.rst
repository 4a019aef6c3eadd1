Partition to global route, with channels and a balanced tree
============================================================

Run ``gather_way`` ``base`` of 2026-12-22 18:46 (RTL of commit "Delivery
registers the R capture before the head compare"), 8 threads. Its floorplan
and placement were made again at 19:43 from unchanged inputs, with the same
database (SHA-1 ``c6be2d4f``), and the clock tree stage was run again with the
balancing script (finished 20:00; global route finished 20:24). The stages before detailed routing are recorded here.

Capture register
----------------

The first placement of the session (run ``base`` of 17:51, RTL before the change) missed setup
by 95.4 ps from ``m_axi_rid`` to ``u_delivery/ready_first_q``. The R beat's
slot went straight from the west pins through 64 compares against the list
heads to delivery's ready flops on the east side, inside the 540 ps that the
AXI input budget leaves. ``delivery`` now registers the capture. The same
floorplan placed with 0.0 ps WNS at SS. The top's next-beat latency rose from 7
to 8 cycles, which is the limit, and the bench passed (15 of 15).

Routing channels
----------------

The global route of the earlier clock tree run (11:24) had not converged in 85
minutes, with about 1,700 overflowed edges. We probed global routing on the
placed databases for five rounds at 4 threads:

.. list-table::
   :header-rows: 1

   * - Database
     - Overflow after 5 rounds
     - Where
   * - placed, 17:51, no blockages
     - 518 (330 horizontal)
     - x 40 to 60 um, y 0 to 30 um, under the reorder buffer column
   * - placed, soft blockages above and below the column
     - 134 (102 vertical)
     - x 90 to 125 um, y 60 to 80 um, at the fragment table pins
   * - placed, blockages at 30% density
     - detailed placement failed (DPL-0033)
     -
   * - tree stage, all three blockages, stock layer adjustment 0.25
     - 119 (M6 100)
     - x 20 to 60 um, y 30 to 60 um, the column's west face
   * - tree stage, M5 at 0.15 and M6 at 0.10
     - 13
     -

Delivery's cells filled the 18 um bands above and below the reorder buffer
column, where the column's data nets also cross. The soft blockages keep
global placement out of those bands and out of a 10 um strip in front of the
fragment table pins. After the tree stage 6,906 of delivery's 23,558 cells
still lie west of x = 40 um, so its nets cross the column on M6, the only free
horizontal layer over the macros. With M5 and M6 given back most of their
tracks, the flow's global route converged with no overflow in 30 rounds
(overflow in the rounds' reports 594, 2,932, 2,279, 805, 126, then 0).

Clock tree
----------

``balance_clock.tcl`` removed the tree builder's delay chains, moved 19 late
branches to earlier nets of the same gating domain and added 639 delay
buffers. Arrivals at the slow corner with estimated wires, from ``fclk``
driven by the constraints' ``BUFx2``::

   [INFO FLW-0780] Built tree: all    6564 sinks, min 336.4 mean 414.1 max 481.7 ps
   [INFO FLW-0780] Balanced tree: flop   3682 sinks, min 379.7 mean 421.5 max 437.3 ps
   [INFO FLW-0780] Balanced tree: gated  2878 sinks, min 403.9 mean 427.8 max 459.1 ps
   [INFO FLW-0780] Balanced tree: sram      4 sinks, min 418.6 mean 428.9 max 439.1 ps

The spread fell from 145.3 ps to 79.4 ps as the script logged it, and reads
96.4 ps on the saved database after the stage's repair and legalization. A trial of the same script at 4
threads on the same placement gave 44 ps; the tree builder's result differs
with the thread count, and the padding did not reach the same target. After
repair the stage ended with setup +5.04 ps and hold +0.70 ps, with 4,087 hold
buffers (5.4% of area).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure (slow for setup, fast for hold)
     - After the tree stage
     - After global route and its repair
   * - Setup WNS
     - +5.04 ps
     - +5.23 ps at the end of repair (from -154.3 ps), -103.41 ps in the stage's report
   * - Hold WNS
     - +15.0 ps in the repair table, +0.70 ps after legalization
     - -133.4 ps at the end of repair, -88.32 ps in the stage's report
   * - Overflow
     -
     - 0

The stage's report, read after legalization and the incremental route that
follows repair, has the worst setup path from ``u_delivery/need_load_q[8]`` to
``u_delivery/pick_slot_q[1]`` and the worst hold path into the scan input of
``u_delivery/successor_q[212]``. The +5.23 ps ends only the setup pass of the
repair. Its hold pass then started at -194 ps on 898 endpoints and put in
2,813 hold buffers, and five of them (145.9 ps) sit on that setup path. Of the
111 failing endpoints among the worst 300 setup paths, 71 carry such buffers.

Hold repair at global route stopped without meeting the margin::

   final |       0 |       9 |            0 |    +2.2% | -133.400 | -3490.301 | frag_granule_q[4]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold misses come from the clock. We read the arrivals at all 6,564 clock
pins on the saved databases, one corner a session:

.. list-table::
   :header-rows: 1

   * - Arrivals (ps)
     - SS, tree stage (estimated, M5)
     - SS, after global route
     - FF, tree stage
     - FF, after global route
   * - min / mean / max
     - 379.7 / 425.3 / 476.1
     - 391.3 / 439.6 / 622.9
     - 190.4 / 207.8 / 232.0
     - 190.0 / 213.7 / 376.8
   * - spread
     - 96.4
     - 231.6
     - 41.6
     - 186.8
   * - spread without the two detoured nets
     - 96.4
     - 125.4
     - 41.6
     - 66.5

The saved tree-stage database reads 476.1 ps at the latest pin, not the 459.1
ps that the balancing script logged, because repair and legalization came
after it. Two clock nets cross the reorder buffer column and were routed
around it. ``clknet_4_3__leaf_fclk_regs`` runs from its buffer east of the
column at (84, 67) to eight leaf buffers at x 20 to 34 um: 114.5 um apart,
routed as 284 um, 51.1 fF and 7.31 kohm against 21.7 fF and 3.07 kohm
estimated. Its 125 flops land 196 to 203 ps late at SS. The branch of
``u_frag_gate`` crosses the column too (``clknet_2_1_0_frag_clock``, 32.8 fF
against 9.5 fF estimated), and its 11 flops land 93 ps late. Over all routed
clock nets, resistance is 1.70 times and capacitance 1.23 times the tree
stage's estimate; no single wire estimate predicts the two detours (M3 gives a
mean error of -3.3 ps at SS but -19.1 ps at FF).

A trial on a copy of the global-route database moved late branches to nearby
nets of their gating domain using global-route parasitics (31 moves, then an
incremental route). The latest pin went from 622.9 to 520.1 ps at SS and hold
from -88.3 to -14.4 ps, but setup fell to -162.6 ps because the hold buffers
fitted to the late clock stayed. The next run should rebalance on a trial
global route before the stage's repair, and the tree stage should keep the
branch buffers of nets that cross the column on their sinks' side.

Detailed route
--------------

Detailed routing started at 20:24 on 8 threads and converges slowly. The
violation counts after the first rounds were 24,172, 6,942 and 5,825, mostly
end-of-line keep-outs, spacing and shorts on M2 and M3, and each round took
25 to 45 minutes. The stage was still running when this was written, so the
partition has no GDS yet.
