Partition second pass
=====================

Runs of 2026-12-23 from 12:19. The partition was taken again from its tree
stage on the first pass's placement, with two changes to its flow: the scan
chains are walked again by clock leaf once the tree is built, and the clock is
split by the side of the reorder buffer column. Clock gate moves and clones
and two denser grids for the fragment table macros were tried and not kept.
The trials ran as flow variants ``p2`` to ``p8`` beside ``base`` in the
shared build folder; ``p4`` (tree stage and global route at 4 threads,
detailed route on at 12) became the partition's run.

Hold buffers
------------

The first pass's routed partition held 5,567 hold buffers. Traced forward to
the pins that each chain of them ends on, 3,711 ended on a scan input (SI)
alone and 408 on a net that feeds a scan input and functional logic; 1,072
ended on the input of a buffer, the AXI read inputs' port buffers among them. In the south-east corner, which held more than half
of the router's misses, 455 of the 527 hold buffers stood on scan inputs of
``u_delivery``. The worst such path at FF after the tree stage
(``u_delivery/tail_q[123]`` into ``tail_q[274]``) launched at 217.6 ps and
captured at 254.8 ps, on the leaves of two different clock gates: the scan
chains had been stitched by location before the tree existed, so neighbours in
a chain sat on different leaves, and the skew between leaves at FF exceeded a
flop's clock to output.

``scan_restitch.tcl`` now runs after the tree is balanced and before timing
repair. Each chain keeps its flops and is walked again one clock leaf at a
time: the leaves in the same serpentine as the stitching, the flops of a leaf
nearest first. On the first pass's placement the hops between leaves fell from
4,355 to 1,259 (``p2``). Ordering a leaf's flops by clock arrival instead of
distance (``p3``) gave 10,115 um more trial-route wire than nearest first
(``p4``, 570,475 against 560,360 um).

At the tree stage the hold buffers whose chain ends on a scan input fell from
2,716 (``base``) to 736 (``p6``), and in the south-east corner from 455 to 194;
the whole count went from 3,510 to 2,958, since the AXI read inputs now take
1,300 against the revised -60 ps minimum (548 before). The top's tree
stage, run once with the same change on the placement of its run of 06:06
(variant ``t2``, 5 threads), inserted 2,901 hold buffers in 389 s, where the
run of 06:06 had inserted 8,171 in 1,583 s; its hold was -15.3 ps after repair
(-17.3 ps before) and 2,341 endpoints needed repair instead of 7,323. The top
was not rebuilt in this pass.

Clock split by the column
-------------------------

With ``CLOCK_SPLIT_MASTER`` set, ``pre_cts.tcl`` splits the clock's sinks by
the side of the reorder buffer column and drives each side from a tap buffer
at the centre of its sinks, and the tree builder gets the two tap nets and
every clock gate's output net. On the first pass's placement (``p3``, ``p4``)
this took the balanced tree from 379.7 to 459.1 ps to 346.3 to 383.6 ps on
placement estimates, with 409 delay buffers instead of 639, and the stage's
trial route from 406.0 to 601.8 ps to 342.4 to 444.5 ps (``p4``).

One gated net still crosses: the fragment intake's gate stands on the
column's east face with 29 of its 56 flops to the west, whose clock pins
reached 518 ps of slew at the global-route stage of ``p4``. With
``CLOCK_SPLIT_CLONE_FLOPS`` set, a gate moves to the side of most of its flops
and gets a clone for the other side's flops where there are that many
(``u_frag_gate`` and ``u_delivery/_40885_`` here). Tried on the first pass's
placement (``p8``), its tree was balanced at 387.9 to 427.7 ps and routed at
415.0 to 561.9 ps, with 585,570 um of trial-route wire; the partition leaves
it unset.

The late-branch moves of ``balance_clock.tcl`` went wrong on the placement of
``p7``: they moved four reorder buffer gates and 30 delivery gates onto the
first nets below the west tap, and the latest sink went from 425.9 to
472.1 ps, so that 1,010 delay buffers padded the tree to 446.7 to 506.4 ps.
Moves that make the latest sink later are now taken back; in ``p4`` the moves
took it from 419.6 to 372.6 ps and stand.

Fragment table grid
-------------------

The partition's IR miss was local. In the whole run of 07:38 the two fragment
table macros dropped 11.4 mV and 6.4 mV on VSS (1.63% and 0.91%), and no
other cell more than 2.6 mV (0.37%). Sign-off's power figures give each
macro 3.75 mW, and its current map shows the current leaving each macro
through the one M6 strap of each supply that crosses it. Own PSM runs
(``analyze_power_grid`` on the first pass's routed database, its grid
rebuilt for each variant, the macros' power only, the M6 pins as sources)
compared grids by the lower macro's drop; their absolute values are far from
sign-off's, so only the ratios are used:

.. list-table::
   :header-rows: 1

   * - Grid
     - Lower macro, against the first pass
   * - First pass (M6 at 5.4 um; M5 0.12 um at 1.8 um over all macros)
     - 1.00
   * - M6 at 2.7 um
     - 0.44
   * - M5 0.216 um at 1.2 um over the table macros only
     - 0.56
   * - M6 at 2.7 um and that M5
     - 0.24
   * - M6 0.576 um wide at 5.4 um and that M5
     - 0.40
   * - M5 0.312 um at 0.9 um over the table macros only
     - 0.40
   * - M5 straps reaching 4 um beyond the macros
     - cells under them cut off

Both candidate grids were built, and the partition placed again on each.
With M6 at 2.7 um and the 0.216 um M5 (``p6``) M6 lost 15% of its tracks,
the trial route needed 30 rounds to clear overflow and laid 615,624 um of
wire; with the first pass's M6 and M5 of 0.312 um at 0.9 um over the table
macros (``p7``) it laid 593,584 um, and hold repair at the tree stage stopped
at -79.0 ps (``u_reorder_buffer/g_entry[2].tag_q[3]``). On the first pass's
placement the same flow laid 560,360 um (``p4``). Neither grid was kept: the
partition keeps the first pass's grid and placement, and its IR miss stays
open.

Route and sign-off of ``p4``
----------------------------

``p4`` went on to detailed routing from 14:19 at 12 threads with eight rounds
set; at 18.6 minutes for the first round (22,690 violations) and more than 16
minutes for half of the second, eight rounds would not have ended within the
session, so it was stopped and run again from 14:57 at 14 threads with three
rounds, as in the first pass, and no antenna repair after them: 22,690, 6,404
and 5,807 violations (first pass: 23,664, 7,272 and 6,170), 18 to 31 minutes a
round. The finishing stage's report, on the flow's own extraction: setup
-54.41 ps (TNS -693.9 ps; first pass -72.18 ps and -4,093 ps), 3 hold
violations (38), 9 slew violations listed. The views written from it state
381.9 ps for the clock tree path at SS, against 443.4 ps in the first pass.
The finishing stage wrote no ``6_final.gds``.

Whole sign-off run from 16:29 on that database (``--record``):
``SIGNOFF FAIL gather_way (not signed off): 17 passed; failed: gatesim,
equiv, rtl, power; open: routing, ir, drc, lvs, slack, clocks, electrical``.
The equivalence check found 66 of 6,560 registers whose next state differs
from the synthesised netlist (``u_delivery.successor_q[102]`` and others),
and every gate-level bench test stalled (``m0_axi sent 0 requests``). drc and
lvs could not run for want of the GDS, and ir for want of a passing workload.
Its figures were not kept in runs/signoff.csv.

The cause was in ``scan_restitch.tcl``. To move a chain's scan-out port onto
the new last flop, it moved the first load on the old last flop's output that
led to the port, and on two chains that load was a placement buffer that also
drove logic (``place7835`` on chain 0 and ``place8234`` on chain 4 in the
final netlist), so that logic moved to another flop. The project's own scan
shift test passed all eight chains of that netlist, since it shifts with the
chains alone. The procedure now moves only the part of the path that serves
the port alone and stops on an inverter. The equivalence check, run alone on
the tree-stage databases: ``p4`` fails with the same 66 registers, and ``p9``
(the same placement and flow with the mended procedure, 14 threads) passes,
6 of 6 items. ``p9``'s tree is the same as ``p4``'s (346.3 to 383.6 ps, 1,220
hops between leaves); its global-route stage (8 threads) ended with setup
+3.83 ps and no TNS, its trial route's tree at 361.8 to 417.2 ps. The top's
tree stage with the mended procedure (``t3``, 6 threads, on the placement of
06:06) inserted 3,026 hold buffers and ended at -46.2 ps setup and -15.3 ps
hold. The equivalence check alone on the top's tree-stage databases fails
for ``t2`` (the first procedure: 4 registers, ``u_cmd_intake``,
``u_return_pipe`` and ``u_stride_walker``) and passes for ``t3``.

The figures of the ``p4`` layout that do not rest on its logic, against the
first pass's run of 07:38: setup -54.4 ps at SS on 61 endpoints (-72.2 ps,
261); hold -2.0 ps at FF on 2 scan inputs (-51.0 ps at SS and -49.5 ps at FF
on 830 and 1,364 endpoints); clock pin slew 392.2 ps at TT on 49 pins, all on
the fragment intake's gated net that crosses the column (412.9 ps); port
register spread 56.8 ps at FF on 4 of 1,804 registers against 55.6 ps (123.3
ps at SS); 298 pins over the slew limit at SS, worst 409 ps (275, worst
476 ps).

The partition in the build folder is again the first pass's run ``base``, on
which the whole run of 07:38 and the top rest. The second pass has to be
routed again from the tree stage with the mended procedure (about two hours:
10 minutes for the tree, 10 for global routing, 75 for three router rounds),
then its GDS, views and whole sign-off run, and the top rebuilt on its views.
