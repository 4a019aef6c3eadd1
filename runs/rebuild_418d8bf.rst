Clean-checkout make signoff of 418d8bf, 2026-12-25 21:03
========================================================

The build folder of the earlier runs went with the machine that held it, so
every layout result here comes from committed files. ``make signoff
CORES=14 SIGNOFF_CORES=6`` ran from a clean clone of commit 418d8bf (the
reset entry change and the fix of review finding R14), in a build folder of
its own, from 21:03. Its first start, at 20:22 on 7405bdc, was stopped at
detailed route when the review of the reset entry change found R18.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage (14 threads to the route, 6 for the ECO)
     - Time
     - Result
   * - Synthesis to the tree stage
     - 16 min
     - 54% design area at the floorplan, 56% after the tree
   * - Global route with its repair
     - 20.5 min
     - 523,910 um, no overflow; setup +5.9 ps after the repair (585 s)
   * - Detailed route
     - 32.9 min
     - 0 violations, 438,754 um
   * - Routed final report, before the ECO
     - 3.1 min
     - setup -70.0 ps (TNS -4,408 ps), hold -2.7 ps
   * - ECO round 1, routed, then the threshold swap
     - about 70 min
     - setup -169.2 ps (TNS -1,175.8 ps) after the route; -69.2 ps (TNS
       -432.8 ps), hold +4.5 ps after the swap

Round 1 sized 174 cells (137 of them threshold swaps), gave 22 far pins a
buffer halfway from their driver and added 58 hold buffers. Its own estimate
before the route was setup +20.7 ps and hold +8.0 ps. The route then read
-169.2 ps on ``u_delivery/advance_one_hot_q[56]`` to ``u_delivery/head_q[392]``,
and the swap brought it to -69.2 ps on the same path::

     29   88.26   24.40   34.56  935.97 v u_delivery/place6387/Y (BUFx24_ASAP7_75t_SL)
                                         u_delivery/net6378 (net)
                637.01  212.02 1147.99 v u_delivery/_30988_/C (OA211x2_ASAP7_75t_SL)
      1    1.33   53.46  199.36 1347.35 v u_delivery/_30988_/Y (OA211x2_ASAP7_75t_SL)

``u_delivery/net6378`` is a placement repair buffer's net with 29 loads
spread over the partition (x from 22 to 117 um, y from 37 to 93 um) and 363 um
of wire. Seven of its loads are round 1's halfway buffers, all placed near
(44, 45) um, each for one far pin; the pins left on the net still include
``_30988_/C`` at (35.6, 40.0), 637 ps of slew against the 320 ps limit. The far
pin pass gives each pin a buffer of its own, so a net of many far pins keeps
its length, and the resizer's estimate, which times the nets it touches
without wire, did not see it. Round 2 buffered seven of round 1's halfway
buffers again (``eco_split_22`` to ``_28``) and left 14 pins with too little
slack. Its route read -117.4 ps (TNS -1,034.1 ps) and its threshold swap
-71.8 ps. Round 3 was still in its setup repair after 45 minutes when the run
was stopped.

Equivalence broken by the far pin pass
--------------------------------------

A sign-off run of the round 2 database (by hand, at 4 threads, from 00:59,
with a GDS written from that database) failed equivalence::

    FAIL  equiv        5 of 6 items passed, 172 s
            fail registers: 7 of 6641 registers' next states differ from the synthesised netlist: u_delivery.head_q[392], u_delivery.head_q[393], u_delivery.head_q[394], u_delivery.head_q[395], u_delivery.head_q[396] and 2 more

Tracing the inputs of ``u_delivery/_30988_`` (OA211x2) back through buffers
in the three databases::

    routed, before the ECO  B: u_delivery/_08089_  C: u_delivery/_12002_
    after round 1           B: u_delivery/_08089_  C: u_delivery/_08089_
    after round 2           B: u_delivery/_08089_  C: u_delivery/_08089_

Round 1 listed ``_30988_/B`` as a far pin of ``u_delivery/net6378`` (driven
from ``_08089_``). Its setup repair then swapped the gate's B and C inputs,
which are commutative, so B carried ``_12002_``. The far pin pass, which runs
after the repair, connected B to a buffer driven from ``net6378``, the net it
had been listed on, and ``_12002_`` was lost. The seven halfway buffers of
``net6378`` did the same to seven gates. The pass now leaves a pin alone when
its net is no longer the one it was listed on (commit 74e44ac). The routed
timing of rounds 1 and 2 above is of those broken databases, and the run was
stopped at 01:11, with a trial that had taken the round 2 database to a split
of every wire-bound net. The top's early ECO round buffered no far pin, so its
logic was not touched by the fault.

With the fix, round 1 run again from the routed database (by hand, 01:11)
listed the seven pins and left them alone::

    [INFO FLW-0815] Far pins: 15 buffered halfway from their driver: ... 7 left with too little slack: ... 7 moved to another net by the setup repair: u_delivery/_26739_/B u_delivery/_26743_/C u_delivery/_30528_/B u_delivery/_30979_/B u_delivery/_30988_/B u_delivery/_37262_/B u_delivery/_37603_/B

and its database, written before the route by a copy of the script that
stops there, passed sign-off's equivalence check (``--only equiv``, 6 of 6
items). Its whole route, at 10 threads from 01:16, was at 3 violations at
01:56, when the session landed, so its routed timing is unread.

The same sign-off run also failed slew (19 pins, worst ``eco_split_17/A``
0.729 ns at SS against 0.32) and setup (-71.8 ps at SS, 8 endpoints).

Top
---

The top's global placement diverged at 22:21 (``top_gp_step.rst``); with the
step coefficient at 1.0 (commit 98e80c4) it was placed again by hand at 4
threads from 22:31, and ``make top-route-early CORES=9`` went on from there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global placement (4 threads)
     - 6.0 min
     - overflow 0.10, HPWL 279k um
   * - Placement repair and detailed placement
     - 3.7 min
     - 154 slew violations, 483 buffers; setup -83.2 ps, 52 endpoints
   * - Tree stage (9 threads from here)
     - 9.4 min
     - 943 hold buffers; setup -21.6 ps, hold +9.2 ps
   * - Global route with its repair
     - 7.2 min
     - 505,120 um, no overflow; setup -18.4 ps after the repair
   * - Detailed route
     - 36.6 min
     - 0 violations, 413,008 um
   * - Routed final report
     - 
     - setup -64.7 ps (``scan_en`` to ``u_beat_merge/settle_seq[2][5]``, which
       the flow times with ``scan_en`` free), hold -12.0 ps (``scan_in[1]``),
       worst slew 367 ps over the limit

From 23:42 one ECO round of the top ran by hand at 9 threads on the views of
the routed partition before its ECO, while the partition's rounds went on
(``top_eco_early.sh`` in the run folder, the commands of ``make top-eco``'s
first round with ``WAY_VIEWS`` set to those views). It found 235 pins over
the slew limit and split four wire-bound nets with 58 buffers, repaired six
setup endpoints and added 57 hold buffers, and routed the whole top again to
0 violations by 00:32. The threshold swap then read setup +21.3 ps and hold
+8.1 ps in the functional mode and found nothing to swap. The flow's own final
report, which times ``scan_en`` free, read -50.7 ps (``scan_en`` to
``u_beat_merge/settle_seq[2][5]``, a path that neither sign-off mode times at
speed) and a worst slew 1.1 ps over the limit. The top was not signed off:
its sign-off reads the partition's final views, which this run never wrote.
