Runs
====

Runs are named by their flow variant and start time. Those without a date are
on 2026-12-22; the others carry theirs. Runs since 2026-12-22 02:22 share the
build folder ``build/flow`` for both levels; the top runs before 02:43 had a
build folder of their own.

Slack is at SS with ideal clocks, in the functional mode (``scan_en`` held
low), after the setup repair that follows detailed placement, unless the
stage or a note says otherwise. Hold is the worst hold slack with ideal
clocks, so it says little before the clock tree. Overflow is the share of
overflowed tiles in global placement's routability estimate, in the snapshot
that it kept, with the last figure it printed in brackets, or the overflowed
edges of global routing where the run reached it. DRC is the detailed
router's violation count after its last round; runs that stopped before
detailed routing say "not routed". Area is the standard-cell area with taps,
and cells are placed cells without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Cells
   * - ``gather_way`` ``base`` 00:29
     - placement, repaired
     - -7.9 :sup:`1`
     - -29.6 :sup:`1`
     - -13.8
     - not kept
     - not routed
     - 7,986
     - 50,054
   * - ``gather_way`` ``flat`` 00:44
     - global placement
     - -208.0 :sup:`1`
     - -76,953 :sup:`1`
     -
     - 5.6% (6.0%)
     - not routed
     -
     - 45,493 :sup:`2`
   * - ``gather_way`` ``final`` 01:05
     - placement, repaired
     - -1.1 :sup:`1`
     - -2.4 :sup:`1`
     - -13.9
     - 4.4% (5.8%)
     - not routed
     - 8,124
     - 45,220
   * - ``gather_way`` ``final2`` 01:25
     - placement, repaired
     - -1.3 :sup:`1`
     - -7.4 :sup:`1`
     - -13.7
     - 4.7% (5.6%)
     - not routed
     - 8,205
     - 45,992
   * - ``gather_way`` ``base`` 01:42
     - placement, repaired
     - -8.8 :sup:`1`
     - -244.1 :sup:`1`
     - -4.8
     - 4.5% (5.2%)
     - not routed
     - 8,239
     - 46,256
   * - ``gather_way`` ``base`` 02:22
     - placement, repaired
     - +0.8
     - 0
     - +0.3
     - 11.5% (19.1%)
     - not routed
     - 5,199
     - 33,555
   * - ``gather_way`` ``base`` 03:54, empty build
     - global placement
     - -117.6 :sup:`1` :sup:`4`
     - -20,614 :sup:`1` :sup:`4`
     -
     - 11.4% (14.4%)
     - not routed
     - 5,170
     - 33,183
   * - ``gather_way`` ``base`` 03:45
     - placement, repaired
     - 0.0
     - 0
     - -0.6
     - 11.4% (14.4%)
     - not routed
     - 5,179
     - 33,219
   * - ``gather_splitter`` ``base`` 00:40, stub
     - placement
     -
     -
     -
     -
     - not routed
     -
     -
   * - ``gather_splitter`` ``base`` 00:50
     - floorplan, MPL-0005
     -
     -
     -
     -
     -
     -
     -
   * - ``gather_splitter`` ``base`` 01:04, stub
     - floorplan, FLW-0005
     -
     -
     -
     -
     -
     -
     -
   * - ``gather_splitter`` ``base`` 01:24, stub
     - placement, before repair
     - -157.7
     - -32,462
     -
     - 27.0% (46.4%)
     - not routed
     -
     -
   * - ``gather_splitter`` ``base`` 01:59, stub
     - placement, repaired
     - -4.1
     - -5.6
     -
     - 16.7% (54.6%)
     - not routed
     -
     - 37,115
   * - ``gather_splitter`` ``base`` 02:43
     - placement, repaired
     - 0 :sup:`3`
     - 0 :sup:`3`
     - +0.1
     - 19.1% (24.2%)
     - not routed
     - 6,967
     - 35,952
   * - ``gather_splitter`` ``base`` 03:00
     - placement, repaired
     - +10.6
     - 0
     - -0.0
     - 19.1% (41.2%)
     - not routed
     - 6,993
     - 36,162
   * - ``gather_splitter`` ``base`` 03:16
     - detailed placement, DPL-0036
     -
     -
     -
     - 5.5% (9.7%)
     -
     -
     -
   * - ``gather_splitter`` ``base`` 03:36
     - placement, repaired
     - +9.7
     - 0
     - +0.1
     - 5.5% (9.7%)
     - not routed
     - 6,940
     - 35,642
   * - ``gather_splitter`` ``base`` 04:03
     - placement, repaired
     - -29.7
     - -181.5
     - +2.0
     - 5.5% (9.6%)
     - not routed
     - 7,079
     - 36,269
   * - ``gather_way`` ``base`` 11:24
     - clock tree, repaired; global route stopped
     - -18.96 :sup:`5`
     - -1,810.6 :sup:`5`
     - +3.2 :sup:`5`
     - about 1,700 edges :sup:`6`
     - not routed
     - 6,006
     - 41,726
   * - ``gather_way`` ``base`` 17:51
     - placement, before repair
     - -95.4
     - -17,128
     -
     - 518 edges :sup:`7`
     - not routed
     -
     -
   * - ``gather_way`` ``base`` 18:46
     - global route, repaired
     - -103.4 :sup:`8`
     - -1,315 :sup:`8`
     - -88.3 :sup:`8`
     - 0 edges
     - 5,825 :sup:`10`
     - 9,336
     -
   * - ``gather_splitter`` ``base`` 20:01
     - global route, repaired
     - -65.8 :sup:`8`
     - -601 :sup:`8`
     - +2.4 :sup:`8`
     - 0 edges
     - 1 :sup:`10`
     - 69,994 :sup:`9`
     -
   * - ``gather_way`` ``base`` 2026-12-23 00:18
     - GDS, three router rounds
     - -72.2 :sup:`11`
     - -4,093 :sup:`11`
     - -43.1 :sup:`11`
     - 0 edges
     - 6,170 :sup:`12`
     - 6,197
     - 43,708
   * - ``gather_splitter`` ``base`` 2026-12-23 00:48
     - GDS, eight router rounds
     - -417.6 :sup:`11`
     - -15,540 :sup:`11`
     - -131.6 :sup:`11`
     - 0 edges
     - 249 :sup:`12`
     - 69,998 :sup:`9`
     - 47,122
   * - ``gather_splitter`` ``base`` 2026-12-23 06:06
     - GDS, 21 router rounds
     - -110.7 :sup:`11`
     - -14,990 :sup:`11`
     - -1.2 :sup:`13`
     - 0 edges
     - 4 :sup:`14`
     - 70,227 :sup:`9`
     -
   * - ``gather_way`` ``p4`` 2026-12-23 12:39
     - final database, three router rounds; netlist fails equivalence :sup:`15`
     - -54.4 :sup:`11`
     - -694 :sup:`11`
     - -2.0 :sup:`11`
     - 0 edges
     - 5,807 :sup:`12`
     - 5,890
     -
   * - ``gather_way`` ``c2`` 2026-12-23 19:32
     - global route, repaired :sup:`16`
     - -1.7 :sup:`8`
     - -1.7 :sup:`8`
     - -25.4 :sup:`8`
     - 0 edges
     - not routed
     - 5,830
     - 41,459
   * - ``gather_way`` ``c3`` 2026-12-23 20:02
     - global route, repaired :sup:`16`
     - -22.0 :sup:`8`
     - -1,531 :sup:`8`
     - +8.1 :sup:`8`
     - 0 edges
     - not routed
     - 5,726
     - 40,585
   * - ``gather_way`` ``base`` 2026-12-23 20:20
     - GDS, three router rounds :sup:`17`
     - -167.2 :sup:`11`
     - 
     - -49.0 :sup:`11`
     - 0 edges
     - 7,689 :sup:`12`
     - 5,986 :sup:`18`
     - 40,559 :sup:`18`
   * - ``gather_way`` ``base`` 2026-12-24 01:19
     - detailed route, stopped in round 3 :sup:`19`
     - -30.3 :sup:`20`
     - -103.9 :sup:`20`
     - 
     - 0 edges
     - 6,771 :sup:`21`
     - 
     - 
   * - ``gather_way`` ``pad`` 2026-12-24 02:25
     - detailed route, stopped after round 0 :sup:`22`
     - -23.4 :sup:`20`
     - -1,388.7 :sup:`20`
     - 
     - 0 edges
     - 21,063 :sup:`21`
     - 
     - 
   * - ``gather_way`` ``cl`` 2026-12-24 03:35, then ``base`` until 11:42
     - GDS, two ECO rounds :sup:`23`
     - -2.8 :sup:`24`
     - -2.8 :sup:`24`
     - +3.8 :sup:`24`
     - 0 edges
     - 0
     - 5,691 :sup:`24`
     - 38,154 :sup:`24`
   * - ``gather_splitter`` ``base`` 2026-12-24 01:28
     - global route :sup:`25`
     - -9.9 :sup:`20`
     - -11.1 :sup:`20`
     - 
     - 0 edges
     - not routed
     - 
     - 
   * - ``gather_splitter`` ``base`` 2026-12-24 03:33
     - global route failed :sup:`26`
     - 
     - 
     - 
     - 19,019 edges
     - not routed
     - 
     - 
   * - ``gather_splitter`` ``tp`` 2026-12-24 04:10, then ``base``
     - GDS, no ECO round :sup:`27`
     - met :sup:`28`
     - 0 :sup:`28`
     - -3.8 :sup:`28`
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``p2`` 2026-12-24 07:40
     - routed, ECO rounds stopped :sup:`29`
     - -35.2 :sup:`30`
     - -1,939.9 :sup:`30`
     - 
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``p3`` 2026-12-24 10:04, then ``base``
     - GDS, two ECO rounds :sup:`31`
     - -5.7 :sup:`24`
     - -31.2 :sup:`24`
     - +3.4 :sup:`24`
     - 0 edges
     - 0
     - 5,768 :sup:`24`
     - 
   * - ``gather_way`` ``p3`` 2026-12-24 14:40, then ``base``
     - GDS, third ECO round and threshold swap, SIGNOFF PASS :sup:`35`
     - +4.7 :sup:`35`
     - 0 :sup:`35`
     - +4.1 :sup:`35`
     - 0 edges
     - 0
     - 5,768 :sup:`35`
     - 
   * - ``gather_splitter`` ``base`` 2026-12-24 07:42 and 08:32
     - global route stopped :sup:`32`
     - 
     - 
     - 
     - more than 22 rounds
     - not routed
     - 
     - 
   * - ``gather_splitter`` ``base`` 2026-12-24 09:04
     - global route failed :sup:`33`
     - -29.8 :sup:`5`
     - 
     - +6.2 :sup:`5`
     - 77,481 edges
     - not routed
     - 
     - 
   * - ``gather_splitter`` ``base`` 2026-12-24 10:21
     - global route failed :sup:`34`
     - -112.3 :sup:`5`
     - 
     - +7.1 :sup:`5`
     - 36,360 edges
     - not routed
     - 
     - 
   * - ``gather_splitter`` ``t6`` 2026-12-24 14:50
     - global placement diverged, stopped :sup:`36`
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 
   * - ``gather_splitter`` ``t8`` 2026-12-24 14:58
     - placed :sup:`36`
     - 
     - 
     - 
     - (0.198)
     - not routed
     - 
     - 
   * - ``gather_splitter`` ``t7`` 2026-12-24 14:58, then ``base``
     - GDS, one ECO round and the threshold swap :sup:`37`
     - +4.9 :sup:`38`
     - 0 :sup:`38`
     - +7.6 :sup:`38`
     - 0 edges
     - 0
     - 7,700 :sup:`38`
     - 
   * - ``gather_way`` ``p3`` as ``base``, 2026-12-24 20:42
     - GDS again with the fragment table's split supply vias :sup:`39`
     - +4.7 :sup:`39`
     - 0
     - +4.1 :sup:`39`
     - 
     - 0
     - 5,768
     - 
   * - ``gather_splitter`` ``base`` (``t7``), 2026-12-24 20:16, then ``base_eco2``
     - GDS, second ECO round (far clock sinks) and the threshold swap :sup:`40`
     - +7.8 :sup:`40`
     - 0
     - +4.1 :sup:`40`
     - 
     - 0
     - 7,702 :sup:`40`
     - 
   * - ``gather_splitter`` ``e3`` 2026-12-24 21:26, then ``base``
     - GDS, a third ECO round from ``base`` with the flat clock window :sup:`41`
     - -0.5 :sup:`41`
     - 
     - +5.7 :sup:`41`
     - 
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-25 01:34, mapping trial build
     - placement, repaired :sup:`42`
     - -1.8
     - -3.5
     - -56.9
     - 14.2% (17.5%)
     - not routed
     - 5,324
     - 34,168
   * - ``gather_way`` ``c2`` 2026-12-25 01:56
     - placement, repaired :sup:`43`
     - -1.8
     - -1.8
     - -53.1
     - 17.0% (19.1%)
     - not routed
     - 5,254
     - 33,532
   * - ``gather_way`` ``c3`` 2026-12-25 01:56
     - placement, repaired :sup:`43`
     - -1.2
     - -1.2
     - -56.8
     - 16.3% (17.6%)
     - not routed
     - 5,163
     - 32,878
   * - ``gather_way`` ``c4`` 2026-12-25 02:10
     - placement, repaired :sup:`43`
     - -5.7
     - -35.7
     - -56.7
     - 17.7% (18.3%)
     - not routed
     - 5,238
     - 33,545
   * - ``gather_way`` ``area`` 2026-12-25 02:32
     - placement, repaired :sup:`44`
     - -4.1
     - -12.5
     - -49.7
     - 14.8% (15.8%)
     - not routed
     - 5,223
     - 33,216
   * - ``gather_way`` ``i1`` 2026-12-25 01:34
     - ECO round on ``p3``'s route, router stopped :sup:`45`
     - 
     - 
     - 
     - 
     - 1,344 (second iteration)
     - 
     - 
   * - ``gather_splitter`` ``e4`` 2026-12-25 01:36, then ``base``
     - GDS, a fourth ECO round with the flat input reference :sup:`46`
     - +7.6 :sup:`46`
     - 0
     - +9.6 :sup:`46`
     - 
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-25 03:14, clean checkout of ``0a78f2d``
     - detailed route, stopped by hand :sup:`47`
     - 
     - 
     - 
     - 0 edges
     - not routed
     - 
     - 
   * - ``gather_way`` ``i2`` 2026-12-25 05:03
     - ECO rounds as committed from ``p3``'s route, stopped in round 3 :sup:`49`
     - +6.3 :sup:`49`
     - 0
     - +7.4 :sup:`49`
     - 
     - 0 (rounds 1, 2)
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-25 03:56, clean checkout of ``5478cfe``
     - global route, failed :sup:`48`
     - +4.8 (tree stage)
     - 
     - +7.8 (tree stage)
     - 274 edges
     - not routed
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-25 07:36, clean checkout of ``8008ece``
     - GDS, ``make signoff``, two ECO rounds routed and the third stood :sup:`50`
     - +7.7 :sup:`50`
     - 0
     - +3.0 :sup:`50`
     - 0 edges
     - 0
     - 5,768
     - 38,615
   * - ``gather_splitter`` ``base`` 2026-12-25 07:36, the same run
     - floorplan, stopped by the make targets :sup:`50`
     - 
     - 
     - 
     - 
     - not routed
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-25 09:32, clean checkout of ``b46b1b7``
     - global route, failed :sup:`51`
     - 
     - 
     - 
     - 150 edges
     - not routed
     - 5,281 (floorplan)
     - 
   * - ``gather_splitter`` ``base`` 2026-12-25 10:11, in the build of note 50 at ``c70f74e``
     - ECO round 1 routing at the landing :sup:`52`
     - -12.4 (routed, before the ECO)
     - -191.9
     - -17.8 (routed, before the ECO)
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-25 11:06, clean checkout of ``1776951``
     - GDS, before the ECO rounds :sup:`53`
     - -60.9 (routed, before the ECO)
     - -3,657.9
     - +8.0 (global route)
     - 0 edges
     - 0
     - 5,094 (floorplan)
     - 
   * - ``gather_way`` ``base`` 2026-12-25 20:22, clean checkout of ``7405bdc``
     - detailed route, stopped :sup:`54`
     - 
     - 
     - 
     - 0 edges
     - not routed
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-25 21:03, clean checkout of ``418d8bf``
     - ECO round 2, logic broken :sup:`55`
     - -71.8 :sup:`11`
     - -459.2
     - +5.5 :sup:`11`
     - 0 edges
     - 0
     - 5,780
     - 40,027
   * - ``gather_splitter`` ``base`` 2026-12-25 22:31, the build of note 55 at ``98e80c4``
     - one ECO round by hand :sup:`56`
     - +21.3 (functional mode)
     - 
     - +8.1
     - 0 edges
     - 0
     - 7,891
     - 47,798
   * - ``gather_way`` ``eco_fix`` 2026-12-26 01:11, from the routed database of note 55
     - ECO round 1 with the far pin fix, routing :sup:`57`
     - +20.7 (estimate before the route)
     - 
     - +8.0 (the same)
     - 
     - 3 (:sup:`10`)
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-26 02:20, clean checkout of ``fe2f3c4``
     - routed, before the ECO :sup:`58`
     - -70.0 :sup:`1`
     - -4,408.2 :sup:`1`
     - -2.7 :sup:`1`
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-26, ECO rounds 1 to 3
     - ECO, signed off but for one clock leaf :sup:`59`
     - +4.2 :sup:`11`
     - 0
     - +7.1 :sup:`11`
     - 0 edges
     - 0
     - 5,778
     - 37,910
   * - ``gather_splitter`` ``base`` 2026-12-26 03:35, the same build
     - one ECO round :sup:`60`
     - +28.8 :sup:`11`
     - 
     - +9.0 :sup:`11`
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-26 08:25, the same build, ECO round 3 again
     - ECO, macro clock buffer at the macros' pins :sup:`61`
     - +5.7 :sup:`11`
     - 0
     - +2.0 :sup:`11`
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-26 10:00, ECO round 3 again
     - ECO, signed off :sup:`62`
     - +8.1 :sup:`11`
     - 0
     - +2.8 :sup:`11`
     - 0 edges
     - 0
     - 5,779
     - 37,919
   * - ``gather_splitter`` ``base`` 2026-12-26 08:25, the same build, ECO rounds 2 and 3
     - ECO, signed off :sup:`63`
     - +27.2 :sup:`11`
     - 0
     - +8.9 (FF)
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-27 18:28, clean checkout of ``1c6c42c``
     - routed, before the ECO :sup:`64`
     - -70.0 :sup:`1`
     - -4,408.2 :sup:`1`
     - -2.7 :sup:`1`
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-27 21:09, ECO round 1 at ``1c6c42c``
     - ECO, 14 threads :sup:`65`
     - +3.9
     - 
     - +2.8
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-27 22:33, ECO round 2 at ``8598366``
     - ECO, 14 threads :sup:`66`
     - -73.2
     - 
     - +6.8
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-28 00:46, ECO round 1 of ``make way-close`` at ``5caf511``
     - ECO, 14 threads :sup:`67`
     - +4.3
     - 
     - +4.5
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-28 02:20, ECO round 2
     - ECO, 14 threads :sup:`68`
     - +3.4
     - 
     - +6.4
     - 0 edges
     - 0
     - 
     - 
   * - ``gather_way`` ``base`` 2026-12-28 03:36, ECO round 3
     - ECO, signed off :sup:`69`
     - +8.7 :sup:`11`
     - 0
     - +4.35 (FF)
     - 0 edges
     - 0
     - 
     - 

1. With ``scan_en`` free, as the flow times it. In these runs the misses that
   remained after repair ended on SE pins, which only the shift mode times.
2. Synthesis cells; the run stopped before legalization.
3. The views of that run made the partition's outputs arrive 791 ps early, so
   its slack does not stand.
4. Before repair.
5. Propagated clock, estimated wires, after the repair that follows the
   clock tree, hold with its 15 ps margin.
6. Overflowed edges in global routing's congestion report after 25 extra
   iterations; the stage was stopped.
7. A global route probe of the placed database, five rounds.
8. The stage's own report at its end, propagated clock, global-route
   parasitics; setup at SS, hold at FF without margin.
9. The flow's design area, which counts the four partitions as macros.
10. The detailed router's own count after its last finished round when this
    was written (round 3 of the partition, round 41 of the top); the stage
    was still running.
11. Sign-off's extracted timing (runs/signoff.rst): setup at SS, hold at FF
    for the partition and at SS for the top, whose hold is worst there.
12. The detailed router's count after its last round; the router was stopped
    there to reach GDS (runs/first_pass.rst).
13. Sign-off's extracted timing at FF (runs/second_pass.rst).
14. The detailed router's count after its last round (round 21 of 21).
15. Tree stage and global route at 4 threads, detailed route at 14 from
    14:57. The scan re-walk had moved logic onto another flop on two
    chains; the figures are sign-off's for the layout, not a sign-off result
    (runs/way_second_pass.rst).
16. From the first pass's placement, the tree stage and global route at 4
    threads, with the partition clock tree changes of
    runs/way_clock_tree_budget.rst; cells and area are standard cells at the
    end of the stage.
17. The RTL with the review fixes, from synthesis at 10 threads, detailed
    route at 11 with three rounds set on the command line; whole sign-off
    of 23:28 (SIGNOFF FAIL, 22 passed).
18. Standard-cell area at the global-route stage; placed cells as sign-off
    counts them.
19. The RTL of the review fixes from synthesis at 8 threads, with the root
    buffer at the clock pin; stopped when trial ``cl`` took over (run records
    ``way_clock_root.rst`` and ``way_route_hub.rst``).
20. Global-route stage, after its repair, from the flow's report.
21. The router's count after its last full round.
22. One site of cell padding in both placements, from run ``base``'s floorplan.
23. From run ``base``'s placement with every clock gate split into clones; six
    router rounds to 0, then two ECO rounds (``way_eco.rst``). Its results became
    ``base``.
24. Whole sign-off runs of 2026-12-24 05:34 and 06:20 (``--record``), SIGNOFF OPEN
    with 27 passed, for ``cl``; of 12:22 and 12:34 for ``p3``: setup at SS, hold at
    FF, standard-cell area and placed cells as sign-off counts them.
25. The review-fixed RTL before the register port's reset fix, placed on the
    partition's placed views; the gate enable skew was judged on it
    (``top_enable_skew.rst``). Stopped for the RTL fix.
26. Placed on the partition's tree-stage views; thirty extra global-route rounds
    left 19,019 overflowed edges (``GRT-0116``).
27. Placed on views without insertion, tree on the partition's tree-stage views,
    routed in six router rounds to 0 at 6 threads (63 min); its ECO round on
    the routed partition's views stopped in the router (``DRT-1231``).
28. Sign-off run of 2026-12-24 06:22 with ``--only`` (no DRC, mutants,
    coverage or gate-level simulation): setup at every corner, hold at SS.
29. From run ``base``'s placement (01:19) with the slew repaired 30% under the
    limit from the placement resize on; routed to 0 in 27.5 minutes. Both ECO
    rounds stopped in the router (``DRT-1231``) and were abandoned
    (``eco_route_bands.rst``).
30. The flow's final report after the route, before any ECO.
31. From ``p2``'s tree stage, with the partition's router kept inside its rows'
    span; two ECO rounds, each routing the whole level again. Whole sign-off of 2026-12-24 12:34 with ``--record``: SIGNOFF OPEN, 27 passed, open slack and clocks (``signoff.rst``).
32. On the routed partition's views with the abstract widened to the whole
    outline: leaf balancing put 4,007 and then 2,437 delay buffers into the
    spine's tree; both stopped in global route's extra rounds.
33. The same abstract, leaf balancing to a 30 ps window (361 delay buffers);
    ``GRT-0116`` after 30 extra rounds.
34. From synthesis on the tree-stage abstract (band open) and ideal models
    from the routed partition; the placement repair inserted 1,740 buffers;
    ``GRT-0116`` after 30 extra rounds (``eco_route_bands.rst``).
35. The same database: a third ECO round with the clock pin slew pass and a
    20 ps setup margin (router to 0), then the threshold swap of three cells
    without routing. Whole sign-off of 2026-12-24 15:34 with ``--record``:
    SIGNOFF PASS, 29 passed (``way_signoff_pass.rst``).
36. Synthesis and floorplan of ``t6``, on the ideal-clock views of the
    partition's second ECO round. ``t6``: target density 0.60 with the
    timing-driven passes, diverged after iteration 860 (HPWL 1.9 M um).
    ``t8``: density 0.45 with the passes, stopped at overflow 0.2; placement
    repair 963 buffers (``top_t7.rst``).
37. Density 0.60 without the timing-driven passes (overflow 0.098 at the end
    of global placement); tree and global route at 3 and 6 threads on the
    partition's second-round views, router to 0 in 8 rounds (34 min at 12
    threads), then the ECO round (router to 0) and the threshold swap
    (``top_t7.rst``).
38. Sign-off run of 2026-12-24 17:39 with ``--only`` on every check bar DRC,
    clocks, constraints, exceptions and the bench group: setup at SS, hold at
    SS, standard-cell area as sign-off counts it; the whole run with
    ``--record`` is in ``signoff.rst``.
39. The same routed database with the split supply vias over the fragment
    tables as an ECO stage (``table_vias.rst``), then the final report and GDS.
    Whole sign-off of 2026-12-24 20:52 with ``--record``: SIGNOFF PASS, 29
    passed; setup at SS, hold at FF.
40. From the final database of 18:09: far clock sinks (5 BUFx4f), 11 hold
    buffers, the whole level routed again to 0 in nine router rounds at 8
    threads, the swap found nothing (``top_eco_clock.rst``). Whole sign-off of
    2026-12-24 22:29 with ``--record``: SIGNOFF PASS, 30 passed; setup and hold
    at SS, standard-cell area as sign-off counts it.
41. A copy of ``base`` after note 40: 11 spine leaves lifted by a BUFx2 each,
    router to 0 in eight rounds; the flow's final report in the functional mode (setup at SS on
    ``scan_out[15]``, hold the swap's reading at FF). Flat skew 94.6 ps at SS
    (``top_eco_clock.rst``). Became run ``base`` at 2026-12-25 00:00; whole
    sign-off of 00:00 with ``--record``: SIGNOFF PASS, 30 passed, setup +8.2 ps
    at SS, hold +9.0 ps at FF.
42. The current RTL with the stock ABC script, synthesized and placed on 3
    threads in a build of its own, as the reference of the mapping trials
    (``way_utilization.rst``). Floorplan utilization 54.76%.
43. Mapping trials in the same build: ``c2`` relaxed the reorder buffer, the
    fragment table and the partition top (54.46% at the floorplan), ``c3``
    and ``c4`` every module (53.99% and 54.23%).
44. The mapping that was chosen: ``delivery`` in a single pass, the reorder
    buffer and the partition top relaxed (54.28% at the floorplan). Placed
    again on 2 threads as ``area2``, with the same figures. Taken out again
    after note 48.
45. The changed nets and the nets of the cells within 1 um of each changed
    cell routed again in a session of their own, 4 threads; ``DRT-1231`` in
    the router's third iteration after 37 minutes (``eco_changed_nets.rst``).
46. A copy of ``base`` (``e3``): the same route of the changed nets stopped
    twice with ``DRT-1231``, then the whole level was routed again to 0 at 8
    threads; the swap found nothing. Setup and hold from ``signoff run --only
    slack,clocks,electrical`` (all passed); flat setup +4.8 ps at SS
    (``top_flat_inputs.rst``). Became run ``base`` at 04:25.
47. ``make signoff`` from a clean checkout of the commit with three ECO rounds
    a level, 8 threads, in a build of its own. Its global route printed the
    same figures as ``p3``'s (552,689 and 538,619 um). Stopped in detailed
    routing to free the cores for note 48 and the top's sign-off.
48. The partition alone from a clean checkout with the mapping of note 44, 6
    threads: floorplan check 42 passed (54.28%), tree stage setup +4.8 ps,
    then ``GRT-0116`` with 274 overflowed edges and 611,391 um of wire
    (``way_utilization.rst``).
49. ``make way-eco`` as committed at ``ea764cc`` (three rounds, each with the
    threshold swap), 8 threads, on the final report of ``p3``'s route, which
    the clean checkout of note 47 reproduced up to global route. Round 1: 461
    nets changed, whole level routed to 0, 54 minutes with the report; the
    swap then took 5 cells, and the flow read setup +5.2 ps and hold +7.6 ps.
    Round 2 routed the whole level again, since one pin stayed over the slew
    limit behind a wire-bound net (``net8429``) with too little slack to split
    and its driver was sized up: 44 minutes, then setup +6.3 ps and hold
    +7.4 ps, the swap taking nothing. Round 3 found the same pin and 20
    changed nets and routed again; stopped at the landing of 2026-12-25. The
    rule that lets a round stand did not apply in any round.

50. ``make signoff CORES=14`` from a clean checkout, in a build of its own. The
    partition took 2 hours 5 minutes to its views, with a second ECO round
    for one far pin that the first round's pass had read without the slack;
    its whole sign-off run (3 threads) passed, 29 checks. Slack and hold are
    that run's. The top's placement then stopped on the flow's make run under
    a parallel jobserver (``clean_checkout.rst``).
51. The partition with the fix of review finding R14, clean checkout, to
    global route: 91.5 um² more cells (55.37% at the floorplan), global
    placement 9% longer, global route overflowed with 641,241 um of wire. The
    fix was taken out (``r14_fix_build.rst``).

52. The top alone, ``make top-layout CORES=14``, on the partition of note 50
    in the same build, after that checkout was moved to ``c70f74e`` (the same
    RTL; the ECO changes of ``eco_far_pin.rst`` and ``-j1``). Synthesis to the
    final report took 75 minutes, from 11:06 at a lower priority beside the
    build of note 53: clock tree 14 minutes, global route 8.5 (516,240 um),
    detailed route 33 to 0 violations. Its first ECO round split two
    wire-bound nets (24 buffers) and gave seven far clock sinks a buffer each,
    73 hold buffers, and was still routing when the session landed.
53. The partition with the second fix of review finding R14 (bank select),
    ``make way-route CORES=8`` beside note 52: 54.12% at the floorplan, global
    placement HPWL 319k um, global route 505,849 um with no overflow, setup
    +5.0 ps and hold +8.0 ps after the global route repair
    (``r14_bank_select.rst``). Detailed route took 51 minutes at 8 threads
    beside note 52 and ended with 0 violations. The routed partition's final
    report, before any ECO round, read setup -60.9 ps (TNS -3,657.9 ps,
    ``u_delivery/advance_one_hot_q[40]`` to ``successor_valid_q[18]``),
    where the build of note 50 read -51.9 ps at the same point.
54. ``make signoff CORES=14`` from a clean checkout of the reset entry change,
    on a machine whose build folder was new. Global route: 523,910 um with no
    overflow. Stopped during detailed route, when a review of the change
    found R18 (``arvalid`` in the fabric's reset).
55. ``make signoff CORES=14`` from a clean checkout of 418d8bf
    (``rebuild_418d8bf.rst``): routed to 0 violations in 1 hour 12 minutes
    (setup -70.0 ps before the ECO), then two ECO rounds at 6 threads. The
    far pin pass of round 1 broke the logic of seven gates, found by the
    sign-off run of the round 2 database (equiv, rtl and gatesim fail);
    slack, hold and area are that run's. Stopped at 01:11 in round 3.
56. The top's global placement diverged in the run of note 55 (GPL-0307,
    ``top_gp_step.rst``); placed again by hand at 4 threads with the step
    coefficient at 1.0, then ``make top-route-early CORES=9``: global route
    505,120 um with no overflow, detailed route 36.6 minutes to 0. One ECO
    round by hand at 9 threads on the routed partition's views; slack and
    hold are the threshold swap's functional-mode timing of its routed
    database.
57. Round 1 of the partition's ECO, run again from the routed database of note
    55 with the far pin fix at 10 threads. It left the seven swapped pins
    alone, and its logic before the route passed sign-off's equivalence check.
    Its route was at 3 violations after 40 minutes when the session landed;
    its routed timing is unread.
58. ``make way-place way-route way-route-views CORES=14`` from a clean
    checkout of fe2f3c4, on a new build folder (``build_2026_12_26.rst``). Every
    figure equalled the build of note 55: global route 523,910 um, detailed
    route to 0 in 34.7 minutes, setup -70.0 ps before the ECO.
59. Round 1 of the ECO with the split of critical wire-bound nets of commit
    5b9c033 (8 threads, beside the top's layout), then rounds 2 and 3 by hand
    with the split of commit 74290a1; round 3 found nothing to change and the
    database stood. Slack and hold are those of the whole sign-off run of
    2026-12-26 06:09 with ``--record``: SIGNOFF OPEN, 28 passed, open clocks.
60. ``make top-route-early CORES=7`` beside the partition's ECO, then ECO round
    1 by hand on the routed partition's views from before its ECO (7
    threads), and the threshold swap, final report and GDS on the final
    views. Slack and hold are those of the whole sign-off run of 2026-12-26
    06:40 with ``--record``: SIGNOFF FAIL, 28 passed, failed electrical (35 SE pins
    over the slew limit), open levels.
61. Round 3 of the partition's ECO run again on the database of round 2 with
    an earlier state of commit 60efb0c's macro clock pin rule, the buffer at
    the macros' clock pins and the clock pin pass from 75 ps (7 threads). Slack and hold
    are those of its sign-off run of 09:39 (not recorded): SIGNOFF FAIL on IR
    drop, 0.88% on VSS at the new buffer (``build_2026_12_26.rst``).
62. The same round from the same database at commit 60efb0c, the buffer
    beside the leaf driver and the clock pin pass from 65 ps (8 threads).
    Slack and hold are those of the whole sign-off run of 11:08 with
    ``--record``: SIGNOFF PASS, 29 passed.
63. Round 2 of the top's ECO at 8 threads on the views of the partition's
    rounds 1 and 2, beside note 61; round 3 on each new set of partition views
    found nothing to change and stood. Slack and hold are those of the whole
    sign-off run of 11:24 with ``--record``: SIGNOFF PASS, 30 passed.
64. ``make way-place`` and ``make way-route`` at 8 threads from a clean
    checkout of 1c6c42c on a new build folder, then ``make way-route-views``
    (``build_2026_12_27.rst``). Global route 523,910 um with no overflow and
    setup -70.0 ps before the ECO, as in the builds of notes 55 and 58;
    detailed route 90.7 minutes to 0 violations.
65. Round 1 of ``make way-eco``'s commands at 14 threads, at 1c6c42c: 11
    split buffers, 172 cells sized, 58 hold buffers, route to 0. Slack and
    hold are the threshold swap's functional-mode timing; three pins stayed
    over the slew limit, up to 352.8 ps on ``eco_split_1/A``.
66. Round 2 at 8598366, the far pin pass by wire delay and off the macros: two
    far pin buffers, two clock leaves sized to BUFx24, 36 cells sized, 70
    hold buffers. Slack and hold are the routed database's functional-mode
    timing before the threshold swap, which had not ended at the landing; no
    pin over the slew limit at SS.
67. ``make way-close`` at 14 threads (``build_2026_12_28.rst``) on the routed
    partition of note 64, from a clean clone of b9c0220 brought to 5caf511
    before the round's threshold swap. Round 1: 9 split buffers, 1 far pin
    buffer, 172 cells sized, 58 hold buffers; routed -3.8 ps, +4.3 ps after
    the swap. Three pins over the slew limit in the final report, up to
    365.7 ps on ``eco_split_8/A``.
68. Round 2: the far pin buffer of ``eco_split_8/A``, 44 cells sized, 21 hold
    buffers; routed -2.2 ps, +3.4 ps after the swap, no pin over the slew
    limit in the final report.
69. Round 3: the fragment table macros' clock buffer, 18 cells sized, 32 hold
    buffers; routed +8.7 ps, and the swap found nothing to do. Slack and hold
    are those of ``make signoff-way`` at 04:59: SIGNOFF PASS, 29 passed, every
    electrical item passed (worst slew 302.5 ps at SS).

Records
-------

- Partition on the first RTL: ``way_first_rtl.rst``
- Flat against hierarchical synthesis of the partition: ``way_flat_synthesis.rst``
- Partition before the AR queue shrink: ``way_before_queue_shrink.rst``
- Partition after the AR queue shrink: ``way_queue_shrink.rst``
- Top level on a stub partition: ``top_stub.rst``
- Fragment table supply vias and M4.W.3: ``table_vias.rst``
- Top's far clock sinks, flat clock window and the last sign-off misses: ``top_eco_clock.rst``
- Partition pins off the top's tracks: ``top_pin_layers.rst``
- Placed partition views with a clock tree path: ``top_views_clock_path.rst``
- Top level on the placed partition views: ``top_placed.rst``
- The landing checks from an empty build: ``ci_path.rst``
- Partition clock tree and first global route: ``way_clock_tree.rst``
- Top clock tree on the partition's tree-stage views: ``top_clock_tree.rst``
- Partition to global route, with channels and a balanced tree: ``way_route.rst``
- Top with a clock trunk and cloned clock gates: ``top_route.rst``
- First pass to GDS at both levels: ``first_pass.rst``
- Whole sign-off runs and the project's own scripts on it: ``signoff.rst``
- Partition port budgets from flat timing: ``budgets.rst``
- Revised budgets, partition clock edits tried, top rebuilt: ``second_pass.rst``
- Partition second pass: scan re-walk by clock leaf, clock split by the column,
  fragment table grids tried: ``way_second_pass.rst``
- Beat path behind the head queue registers, with the skid buffer's straight
  path: ``beat_path.rst``
- Partition views against flat clock insertion: ``model_insertion.rst``
- Hand-off views from the first pass's final databases: ``handoff.rst``
- Partition IR drop at the fragment table: ``way_ir.rst``
- Partition clock tree to the flat budget: ``way_clock_tree_budget.rst``
- Top tree stage on the RTL with the review fixes: ``top_tree_stage_t4.rst``
- Top tree-stage fixes for slew, clock slew and scan outputs, router band
  tried: ``top_tree_fixes.rst``
- Partition clock root buffer and tree-stage views: ``way_clock_root.rst``
- Partition routing and the clock hub at the west tap, trials ``pad`` and ``cl``:
  ``way_route_hub.rst``
- Partition route and ECO rounds: ``way_eco.rst``
- Top return port gate enable skew: ``top_enable_skew.rst``
- Slew margin, ECO on extracted parasitics, edge bands, the top's clock window
  and its global route on the routed partition's views: ``eco_route_bands.rst``
- Partition to SIGNOFF PASS, clock pin slew pass and threshold swap:
  ``way_signoff_pass.rst``
- Top rebuilt on the signed-off partition, its placement density and ECO:
  ``top_t7.rst``
- Partition utilization at the floorplan and the partition's ABC mapping:
  ``way_utilization.rst``
- ECO far pin and the rounds that could not stand: ``eco_far_pin.rst``
- Clean-checkout ``make signoff`` of 2026-12-25 07:36: ``clean_checkout.rst``
- Partition build with the fix of review finding R14: ``r14_fix_build.rst``
- Reset entry change, its tests and their failing runs: ``reset_entry.rst``
- Top global placement divergence and the step coefficient: ``top_gp_step.rst``
- Clean-checkout ``make signoff`` of 418d8bf and the far pin fault: ``rebuild_418d8bf.rst``
- Clean-checkout build of 2026-12-26, the split of critical wire-bound nets, the closing rounds and both sign-offs: ``build_2026_12_26.rst``
- Partition build of 2026-12-27, the far pin pass by wire delay and ECO round 2: ``build_2026_12_27.rst``
- Partition close of 2026-12-28, ``make way-close`` at 14 threads to SIGNOFF PASS: ``build_2026_12_28.rst``

The pictures ``gather_way_placed.png`` and ``gather_splitter_placed.png`` are
written by ``make images`` from the latest placed databases. The routed
pictures ``gather_way_routed.png`` and ``gather_splitter_routed.png`` were drawn
by ``make images-routed``, and ``gather_splitter_gds.png`` by ``make
images-gds`` from the top's merged GDS, all from the final databases of the
build of 2026-12-26 (notes 62 and 63), at 11:37.

Trial figures
-------------

- Counts, ``CONTEXTS``, power and hold-buffer estimates: ``trial_size.rst``
- Bench, stream throughput and mutants: ``bench_stream.rst``
- Token router logic depth, alone before and after the free flop: ``token_router_depth.rst``
- Read window in place of the read allowance: ``read_window.rst``
- Tests for the surviving mutants of both levels: ``mutant_survivors.rst``
- The project's own checks on their fault cases: ``check_faults.rst``
- ECO route of the changed nets alone: ``eco_changed_nets.rst``
- Top input budgets against the flat mean clock arrival: ``top_flat_inputs.rst``
- Fragment table bank select for review finding R14, area of the changed units: ``r14_bank_select.rst``
