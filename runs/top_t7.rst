Top rebuilt on the signed-off partition: placement density, ECO and threshold swap
=================================================================================

Runs of 2026-12-24 from 14:50 on. The top's trials ``t6``, ``t7`` and ``t8``
share synthesis and floorplan (trial ``t6``, on the ideal-clock views of the
partition's second ECO round; the LEF is the same file as the final one).
``t7`` became run ``base``. Figures are the flow's own reports unless sign-off
is named.

Why the rebuilds of the morning failed
--------------------------------------

The run of 10:21 (placed on the routed partition's ideal-clock views) and run
``tp`` (placed on views from the partition's placed database, routed at 04:10)
run the same global placement on the same netlist. Their iterations are alike
until about iteration 800; then ``tp`` diverged and the placer went back to an
earlier snapshot, while the run of 10:21 went on spreading:

::

  tp    [WARNING GPL-0999] Revert to iter:  804 overflow: 0.194 HPWL: 279613406
  10:21  790 | 0.2801 | 2.704581e+05 | ...   830 | 0.2411 | 3.403282e+05
         850 | 0.1463 | 3.744124e+05 | ...   896 | 0.0986 | 4.254580e+05

The standard cells may stand only in the spine column (about 54 x 260 um) and
the thin rings round the partitions. 7,021 um² of cells fill about half of the
column, and ``PLACE_DENSITY`` was 0.45: to reach it, the last hundred
iterations pushed cells into the rings and the channel between the partition
pairs (about 800 cells outside the column against 250 in ``tp``'s snapshot),
and HPWL rose from 270k to 425k um. Placement repair then buffered 845 nets
(1,740 buffers) along the partitions' pin rows, and global route overflowed
there. The routed partition's models were not the cause: their LEF is the same
file, and on ``tp``'s global placement the slew violators counted with either
set of models were 206 and 213.

A probe of the models on the way found that a routed partition's views give
each output pin the capacitance of the wire between its output buffer and the
pin (up to 35 fF, 20 pins over 10 fF; ``scan_out[7]`` and ``beat_data[187]``
among them). The arcs leave that wire out, so the top's load is right as it
stands; the wire is the partition's own (``beat_data[187]``: 213 ps of slew at
the pin at SS in the partition's own timing).

Placement trials
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Global placement
     - Placement repair
   * - ``t6``
     - density 0.60, timing-driven passes on
     - diverged after the second timing-driven pass (HPWL 1.9 M um from
       iteration 900), stopped
     -
   * - ``t7``
     - density 0.60, timing-driven passes off
     - converged: overflow 0.098, HPWL 296k um; 304k um legalized
     - 175 slew violations, 569 buffers in 159 nets; 143 setup endpoints after
       placement (1,211 on the run of 10:21)
   * - ``t8``
     - density 0.45, passes on, ``-overflow 0.2``
     - stopped at overflow 0.198, HPWL 290k um; the passes inserted 1,915
       buffers in 262 nets
     - 451 slew violations, 963 buffers in 435 nets

``t7``'s settings went into the top's configuration.

Tree, global route and route (``t7``, then run ``base``)
--------------------------------------------------------

The tree stage and global route read the partition's propagated-clock views
of its second ECO round (its third round and threshold swap changed the LEF
in nothing and the models by three cells); detailed routing on read the final
views.

::

  4_1_cts  [INFO FLW-0775] Spine flops 417.4 to 489.7 ps, partition pins 158.5 to 159.0 ps, partition flops at 448.0 ps
           [INFO RSZ-0032] Inserted 1060 hold buffers.        (8,171 on the top of 2026-12-23)
  5_1_grt  Total  3409500  721902  21.17%  0 / 0 / 0          (run of 10:21: 36,360 overflowed edges)
           setup repair to +8.1 ps, 57 hold buffers
  5_2_route  23,712 -> 4,860 -> ... -> 0 violations in 8 rounds, 34 min at 12 threads

The final report after the route (scan_en free, as the flow times it) read
-36.9 ps into a clock gate's SE pin from ``scan_en``, which sign-off does not
time at speed. Sign-off's ``--only slack,electrical,clocks`` on that database
(16:27): output setup -15.4 ps in the functional mode (``u_way0/scan_out[7]``
to ``scan_out[15]``), hold -3.9 ps on three scan inputs, 32 pins over the slew
limit at SS on the scan enable tree (worst 0.370 ns), clock pin slew 61.8 ps at
TT on one pin.

ECO round and threshold swap
----------------------------

The ECO now reads setup, and the slack of the nets it would split, in the
functional mode; hold with ``scan_en`` free:

::

  ECO start  worst slack max -28.21   worst slack min -6.85
  [INFO FLW-0792] Slew pass 1: 53 pins over the limit
  [INFO FLW-0793] Slew: 0 drivers sized up; no larger cell for 1: load_slew2353
  [INFO FLW-0789] Clock pin slew 241.9 ps at the slow corner on clock_root_delay_net_0: BUFx2_ASAP7_75t_R -> BUFx3_ASAP7_75t_R
  [INFO FLW-0798] Wire-bound nets: 1 split with 15 buffers; 0 left with too little slack:
  setup repair: 26 cells resized, -6.9 ps left on scan_out[15]; 61 hold buffers
  [INFO FLW-0795] ECO: wires of 43682 nets destroyed for the route
  router 23,571 -> 5,085 -> ... -> 0 violations
  VT swap start: worst setup 1.19 ps, worst hold 7.61 ps
  [INFO FLW-0781] VT swap: 0 cells swapped, 0 trials taken back

The threshold swap had nothing under 0 to take (1.19 ps is under its 3 ps
margin, and no cell on that path has a faster flavour to give).
