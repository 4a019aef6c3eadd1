Clean-checkout make signoff of 2026-12-25 07:36
================================================

We ran ``make signoff CORES=14`` on a clean checkout of commit ``8008ece`` in a
build folder of its own, the way release 1.0 is to be made, to see how long
each part takes and whether the committed ECO stage ends as it should. The
partition went through to a whole sign-off run that passed. The top stopped
in its floorplan on a fault of the make targets, and was then built on its own
from a newer commit of the same RTL.

Partition
---------

Stage times at 14 threads, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Note
   * - Synthesis to the clock tree
     - 13
     - 07:36 to 07:49
   * - Global route
     - 10.4
     - 552,689 and 538,619 um, the figures of trial ``p3``
   * - Detailed route and first report
     - 22
     - 0 violations
   * - ECO round 1 (repair, whole route, report, swap, report)
     - 36
     - setup -51.9 ps to +8.4 ps, hold +7.8 ps
   * - ECO round 2
     - 33
     - one far pin buffered, whole route
   * - ECO round 3
     - 1
     - stood: ``FLW-0814`` setup 7.7 ps, hold 7.2 ps
   * - Table vias, report, GDS, views
     - 9
     - to 09:41
   * - ``signoff run`` (3 threads, beside the top)
     - 28
     - SIGNOFF PASS

The first round's passes found the wire-bound ``net8429`` again, but the far
pin pass of that commit ran before the setup repair and read too little slack
there, so the second round buffered the pin and routed the whole partition
again::

  round 1  [INFO FLW-0798] Wire-bound nets: 1 split, 0 far pins buffered, 6 buffers; 1 left with too little slack: net8429
  round 2  [INFO FLW-0815] Far pins buffered halfway from their driver: u_delivery/_21780_/B1
  round 3  [INFO FLW-0814] ECO: setup 7.7 ps, hold 7.2 ps, no cell changed: the routed database stands

The far pin pass now runs after the setup repair (``eco_far_pin.rst``), which
would have saved the second round here. That has not been run to a route.

The whole sign-off run of the new database::

  SIGNOFF PASS gather_way: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``base`` (trial ``p3``, 2026-12-24 20:52)
     - Clean checkout
   * - Setup, SS
     - +4.7 ps
     - +7.7 ps
   * - Hold, FF
     - +4.1 ps
     - +3.0 ps
   * - Clock pin slew, TT
     - 53.1 ps
     - 53.0 ps
   * - Port-register skew
     - 14.4 ps
     - 16.4 ps
   * - IR drop
     - 0.36%
     - 0.36%
   * - Standard-cell area
     - 5,768.2 um²
     - 5,768.1 um²
   * - Wire
     - 458,740 um
     - 458,945 um
   * - Power
     - 33.73 mW
     - 33.74 mW

The lock check reads N/A there, because that build folder has no copy of the
locked limits beside it. The run compared the configuration's own copy of
them, as CI does.

Top
---

The top's placement stopped at 09:42, two minutes into the parallel part of
``make signoff``::

  make[3]: *** No rule to make target '.../gather_splitter/base/2_1_floorplan.sdc', needed by '.../gather_splitter/base/2_floorplan.sdc'.
  make[1]: *** [Makefile:205: top-layout] Error 2

``make -j2 signoff-way top-layout`` handed its jobserver to the flow's own
make, which then built the floorplan's targets in parallel and asked for a
file before the step that writes it. The flow is now run with ``-j1`` in every
target (commit ``7e34273``). The rest of that ``make signoff`` ran without a
top and failed, as it should, on every step that reads the top.

We then built the top alone in the same checkout, moved to commit ``c70f74e``
(the same RTL, with the ECO changes of ``eco_far_pin.rst`` and ``-j1``), with
``make top-layout CORES=14`` from 10:11. Its figures are in the runs table.

What this gives for release 1.0
-------------------------------

- The partition's part of ``make signoff`` took 2 hours 5 minutes at 14
  threads, 33 minutes of it in a second ECO round that the current far pin
  pass should make unnecessary.
- ``make signoff`` now starts the top's layout on views of the routed
  partition, beside the partition's ECO rounds and sign-off (commit
  ``108a344``). That order has not yet run from a clean checkout.
- A whole ``make signoff`` from one clean checkout has still not run to its
  end.
