First pass to GDS at both levels, and the first whole sign-off runs
==================================================================

Partition run ``gather_way`` ``base`` and top run ``gather_splitter`` ``base``
of 2026-12-23, both restarted from their placed databases of 2026-12-22 (RTL
of commit "Return pipe resets ret_last and ret_error"): the partition at
8 threads (tree stage 00:18, global route 00:53), the top at 6 threads (tree
stage 00:48). Detailed routing ran at 9 threads (partition) and 6 (top) from
01:50. Both levels reached GDS; neither is clean. The top was built on the
partition views of the tree-stage database of 2026-12-22 (insertion 212.3 ps
at SS); its sign-off reads the views of this pass's routed partition.

Partition
---------

Tree stage. The hold margin went from 15 to 8 ps. Hold repair inserted 2,112
buffers against 4,087 in run 18:46; three in four of the earlier ones sat
ahead of scan inputs on the AXI side, which they had packed to 80% of its
area (10 um bins, against 50 to 60% after placement). The HB delay cells
were freed for this stage, but repair chose BUFx2 for every buffer. Stage
result: setup +5.05 ps, hold -0.65 ps.

Global route. The stage first routes a trial, times the tree on it and moves
late branches to earlier nets of their own gating domain. On the trial route
the sinks spread from 406.0 to 601.8 ps (SS); after the five moves the script
read 407.4 to 513.6 ps. Its first form, with an incremental route after the
moves, stopped the stage's repair with EST-0104; the moves are now left to the
stage's full route. Two buffers left without a load stopped detailed routing
(DRT-0222) and were removed by ``drop_unloaded_buffers.tcl``, run once on the
saved database. Stage report: setup -17.84 ps, hold -81.71 ps (hold repair
ended with RSZ-0064 after 68 buffers), 45,820 instances, against -103.41 ps,
-88.32 ps and 47,847 in run 18:46. One leaf net still crosses the reorder
buffer column: ``clknet_4_1__leaf_fclk_regs`` drives
``clkbuf_leaf_9_fclk_regs`` with a 547 ps slew at FF on global-route
parasitics, and the stage's worst hold path ends below it.

Detailed route, three rounds at 9 threads (01:50 to 03:32): 23,664, 7,272 and
6,170 violations. The router was stopped there on purpose (below). Final
report: setup -72.18 ps, hold -34.66 ps.

Top
---

Tree stage. The tree builder again left clone 24 of
``u_beat_merge/g_way[1].g_entry[3].u_gate`` with its CLK on no net; the script
now joins such a pin to the nearest leaf that drives clock gates (FLW-0779,
0.7 um away). Trunk: partition pins 191.3 ps, partition flops taken at
403.6 ps, spine flops 393.1 to 431.1 ps after leaf balancing (1,890 delay
buffers in three rounds). Hold repair inserted 411 buffers, against 6,727 in
run 20:01 where the trunk's root buffer had been made by ``insert_buffer``;
setup +5.49 ps, hold +7.89 ps.

Global route: 313 hold buffers, setup -41.27 ps, hold +9.45 ps. Detailed
route, eight rounds at 6 threads (01:50 to 02:56): 29,293, 9,334, 8,408,
1,551, 817, 507, 321 and 249 violations. The final report on the tree-stage
partition views read setup -174.45 ps, hold +1.36 ps; with this pass's routed
partition views, setup -414.29 ps and hold -123.90 ps.

Net names
---------

The tree stages named the nets of their delay buffers after the buffers.
Yosys refused the partition's ``6_final.v`` ("Cannot add cell
clock_delay10000 because a signal with the same name was already created"),
which stopped sign-off's rtl, structure, crossings, equiv, power and ir, and
sign-off found 407 (partition) and 1,836 (top) nets without parasitics, all
of them these. ``flow/common/unique_net_names.tcl`` renamed 438 and 1,897 nets
on the two ``6_1_fill`` databases, and the final report, GDS and views were
written again from them (03:40 to 03:45). Sign-off's parasitics check then
passed at both levels. The flow now names those nets apart.

Why the router was stopped early
--------------------------------

Run 20:24 of 2026-12-22 took 25 to 45 minutes a round in the partition and
still had 2,205 violations after four rounds; the top held one violation from
round 31 to round 49. To have GDS and whole sign-off runs at both levels in
this pass, detailed routing stopped after three rounds in the partition and
eight at the top, without the antenna repair that follows it (each repair
reruns the router).

Partition views
---------------

Written from ``6_final.odb``, one corner a session, without a driving cell on
the clock port. Flop insertion (min, mean, max): SS 286.9, 335.0, 465.5 ps;
TT 222.7, 257.2, 375.4 ps; FF 179.9, 212.7, 326.8 ps. SRAM clock pins: SS
321.8 to 337.2 ps. The top was balanced to 212.3 ps at SS, so the partition
flops now land about 123 ps later than the top planned.
