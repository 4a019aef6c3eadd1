Slew margin, ECO on extracted parasitics, edge bands and the top's clock window
================================================================================

Runs of 2026-12-24 from 07:40 on. The partition's trials ``p2`` and ``p3``
start from the placement of run ``base`` (01:19); the top was rebuilt three
times from its placement or tree stage. Figures are the flow's own reports
(OpenRCX parasitics, SS for setup) unless sign-off is named.

Slew margin before routing (partition, trial ``p2``)
----------------------------------------------------

Trial ``cl`` repaired slew at the limit before routing and came out of the
router with 202 pins over it. With ``SLEW_MARGIN = 30`` the repair at the
clock gate clones and at global route aims 30% under the limit:

::

  cl  4_1_cts  [INFO RSZ-0034] Found 9 slew violations.
  cl  5_1_grt  [INFO RSZ-0034] Found 49 slew violations.
  cl  6_finish max slew violation count 202     worst slack max -74.59
  p2  4_1_cts  [INFO RSZ-0034] Found 24 slew violations.
               [INFO RSZ-0038] Inserted 50 buffers in 22 nets.
  p2  5_1_grt  [INFO RSZ-0034] Found 303 slew violations.
               [INFO RSZ-0038] Inserted 575 buffers in 296 nets.
  p2  6_finish max slew violation count 2       worst slack max -35.24

Global route still met setup (+2.18 ps) after the 625 buffers, and the router
finished at 0 in 27.5 minutes at 8 threads.

ECO repair on the extracted parasitics
--------------------------------------

The ECO reads the final SPEF at both corners. Nets that a repair makes get no
parasitics in that session: the resizer falls back to wire load models

::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.

and estimated and extracted parasitics cannot be mixed (``EST-0104``
inconsistent parasitics state, tried in a test session). ``repair_design``
therefore judged its buffers without their wires; in run ``base`` it had put a
BUFx2 beside the driver of a 90 um clock gate enable net (``net12513``, 43.9 fF
routed), and the slew at its three gate clones rose to 0.61 ns. The ECO now
sizes up the drivers of the pins over the slew limit, and repairs setup with
sizing and threshold swaps only (``-skip_buffering -skip_gate_cloning``), all
on the extracted parasitics. Hold buffers still make short new nets.

In a test session on run ``base`` (its database after two ECO rounds):

::

  [INFO FLW-0792] Slew pass 1: 31 pins over the limit
  [INFO FLW-0792] Slew pass 4: 13 pins over the limit
  worst slack max -2.77
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  worst slack max 5.20

The enable net itself is wire-bound (483 ps with its driver four sizes up):
its cure is the margin before routing above. On trial ``p2``'s routed
database, the first round's repair read:

::

  [INFO FLW-0792] Slew pass 1: 2 pins over the limit
  [INFO FLW-0792] Slew pass 2: 0 pins over the limit
  worst slack max 5.56
  worst slack min 8.11

ECO routing
-----------

Routing only the changed nets (281 in ``p2``'s first round, 49 in its second)
stopped in both rounds with a pin without an access point, on cells that had
not moved:

::

  [ERROR DRT-1231] Pin u_delivery/successor_q\[183\]$_DFF_P_/D does not have access point
  [ERROR DRT-1231] Pin u_reorder_buffer/g_entry\[3\].data_q\[49\]$_DFF_P_/SE does not have access point

as the top's ECO had on a scan enable pin earlier that day. Giving the named
cell a free site on each side, destroying the wires of the cells that moved
and calling the router again in the same session started over from 19,402
violations and stopped at 93 shorts after 64 iterations. The ECO now destroys
every signal wire and routes the level once from the updated guides, as the
flow's own detailed route does.

Edge bands of the partition abstract
------------------------------------

The abstract obstructs each layer over the box of the partition's shapes. On
the tree-stage database that box began 1.057 um above the bottom edge; the
routed partition's router had put 156 wire segments below its first row, down
to 0.053 um. In the top the partitions' bottom edges (top edges of the
mirrored south pair) face the 6 um channel between the north and south pairs,
and run ``tp`` had routed along that band.

- On the routed partition's abstract widened to the whole outline (a change
  tried and reverted the same morning), the top's global route needed 1.63
  million units of demand against 0.69 million in ``tp``, and failed:

  ::

    Total          3235089       1633465           50.49%            32 / 29 / 77481
    [ERROR GRT-0116] Global routing finished with congestion.

- The partition's router now has routing obstructions on M2 to M6 below its
  first row and above its last (``FLW-0796``), removed again before the
  abstract is written, so its abstract keeps the band open and states only
  where its shapes are. Pins lie at 1.248 to 120.792 um.

Top clock window
----------------

The flat check on the top of 06:22 (the routed partition of run ``base``)
gave 140.2 ps of skew at SS against 100 ps: partition flops 432.4 to 474.6 ps,
spine 467.1 to 495.5 ps for 90% of its flops, and 148 ``u_return_pipe``
``ret_data`` flops up to 572.6 ps behind gates delayed for their enables.

With the routed partition's views (288.1 ps of mean flop insertion) the trunk
target followed the latest spine flop less 30 ps, one clone of 15 flops in
``u_beat_merge`` at 478.5 ps where the rest of the spine lay at 370.6 to
427.3 ps, and the leaf balancing lifted everything to within 10 ps:

::

  [INFO FLW-0774] Leaf round 0: 1536 delay buffers for 1538 leaf groups, 1 groups late
  [INFO FLW-0774] Leaf round 1: 1421 delay buffers for 1538 leaf groups, 4 groups late
  [INFO FLW-0774] Leaf round 2: 932 delay buffers for 1538 leaf groups, 4 groups late
  [INFO FLW-0774] Leaf round 3: 118 delay buffers for 1538 leaf groups, 4 groups late

The trunk now aims at the spine's 90th percentile alone, leaf groups are
lifted to within 30 ps below the partition flops' mean (``CLOCK_LEAF_EARLY_PS``)
and a gate delayed for its enable stops once its flops land 25 ps after that
mean (``CLOCK_GATE_SKEW_LATE_PS``):

::

  [INFO FLW-0773] Trunk round 4: spine flops 448.5 ps (percentile), partition pins 158.6 ps, partition flops 446.7 ps
  [INFO FLW-0774] Leaf round 0: 339 delay buffers for 1538 leaf groups, 16 groups late
  [INFO FLW-0774] Leaf round 1: 21 delay buffers for 1538 leaf groups, 16 groups late
  [INFO FLW-0775] Spine flops 416.6 to 510.0 ps, partition pins 158.4 to 158.9 ps, partition flops at 446.7 ps
  [INFO FLW-0776] Enable skew round 3: 0 clock gates delayed, 163 held by their flops' slack

That tree stage ended at -29.8 ps setup and +6.2 ps hold after repair. Its
global route also overflowed: it was the first run on the whole-outline
abstract above.

Top on the routed partition's views: global route still overflows
-----------------------------------------------------------------

With the band open again (the abstract of the partition's tree stage, whose
pins and obstructions equal those that run ``tp`` was built on, and the
ideal-clock Liberty models of run ``base``'s final database), the top was
built again from synthesis at 10:21. Its global route failed as well:

::

  Total          3209310       1657582           51.65%            25 / 22 / 36360
  [ERROR GRT-0116] Global routing finished with congestion.

against 0.69 million units of demand and no overflow in run ``tp``. The
resources were now those of ``tp`` (596,312 against 596,481 on M2), so the
whole-outline abstract had cost 6% of them. The difference is already in the
placement stage's repair, before any clock tree:

::

  tp    3_4  [INFO RSZ-0034] Found 20 slew violations.
             [INFO RSZ-0038] Inserted 2 buffers in 20 nets.
             legalized HPWL         299301.6 u
  base  3_4  [INFO RSZ-0034] Found 864 slew violations.
             [INFO RSZ-0038] Inserted 1740 buffers in 845 nets.
             legalized HPWL         440574.2 u

and the repair after detailed placement then found 1,211 endpoints over
setup where ``tp`` found none. ``tp`` was placed on ideal-clock models written
from the partition's placed database; these came from its routed database
with its extracted parasitics. Which arcs or pin figures of those models
drive the repair is not yet found. The overflow sits at the partitions'
spine-side pin rows (x 100 to 140 um and 180 to 220 um, y 100 to 140 um and
240 to 260 um), where the gates of ``u_beat_merge`` also took 732 delay
buffers for their enables (64 in ``tp``). A first try on ideal models
written from the partition's tree stage stopped in global placement
(``GPL-0305``, the step length diverged).

Partition trial ``p3``: the route and two whole-route ECO rounds
----------------------------------------------------------------

From ``p2``'s tree stage, with the routing obstructions of the edge bands
(``FLW-0796``); global route met setup (+4.92 ps) with no overflow. Router
counts per round and the flow's final report after each step (SS):

.. list-table::
   :header-rows: 1

   * - Step
     - Router rounds
     - Router time
     - Setup WNS / TNS
     - Slew pins over
     - Hold
   * - route (8 threads)
     - 19,853 / 4,074 / 3,291 / 150 / 7 / 0
     - 33.0 min
     - -51.96 / -3,304.0 ps
     - 51
     - met
   * - ECO round 1 (8 threads)
     - 20,008 / 4,141 / 3,403 / 131 / 35 / 4 / 1 / 1 / 0
     - 35.5 min
     - -15.49 / -98.8 ps
     - 49
     - met
   * - ECO round 2 (12 threads)
     - 19,763 / 4,060 / 3,496 / 136 / 19 / 1 / 1 / 0
     - 21.3 min
     - -5.70 / -31.2 ps
     - 0
     - met

Round 1's repair read +5.56 ps after sizing and threshold swaps; its whole
route lost 21 ps of that. Round 1 ran before the split of wire-bound nets
existed and left the 50-load net over the limit; round 2 split it into six
clusters:

::

  [INFO FLW-0792] Slew pass 1: 50 pins over the limit
  [INFO FLW-0793] Slew: 0 drivers sized up; no larger cell for 1: u_delivery/place7754
  [INFO FLW-0798] Wire-bound nets: 1 split with 6 buffers; 0 left with too little slack:
  worst slack max 5.20

Round 1 also stopped after its fill step (``invalid command name "]"``):
its script had been edited while it ran, and OpenROAD reads a script as it
runs it. Its database had been written; the final report was run on it by
hand and round 2 ran from a copy of the script. The results of ``p3``
became the partition's ``base``.
