Top level on a stub partition
=============================

The top flow was brought up on 2026-12-22 between 00:31 and 02:12 (variant
``base``, in a build folder of its own at the time) before the partition had
views. A generated stub stood for ``gather_way``: a LEF of the partition's
outline with its pins, and Liberty views with the partition's budgets as arcs.
Each run went through synthesis, floorplan and placement, with one setup
repair pass after detailed placement.

Runs
----

.. list-table::
   :header-rows: 1

   * - Start
     - Partition view
     - Die (um)
     - North unit cells
     - Outcome
   * - 00:40
     - stub, 105 x 100
     - 298 x 218
     - 16,512
     - placed
   * - 00:50
     - placed ``gather_way``, 147 x 140
     - 362 x 298
     -
     - stopped in floorplan, MPL-0005 (see the record on partition pins)
   * - 01:04
     - 147 x 140
     - 364 x 298
     -
     - stopped in floorplan, FLW-0005
   * - 01:08
     - stub, 147 x 140
     - 370 x 298 (spine 64)
     - 19,189
     - placed
   * - 01:24
     - stub, 147 x 140
     - 370 x 298 (spine 64)
     - 21,125
     - placed, ``CONTEXTS = 32``, -157.7 ps before repair
   * - 01:41
     - stub, 147 x 140
     - 370 x 298 (spine 64)
     - 13,345
     - placed, no miss in the functional mode
   * - 01:59
     - stub, 147 x 140
     - 356 x 298 (spine 50, derived)
     - 13,995
     - placed, ``CONTEXTS = 16``, -48.5 ps before repair, -4.1 ps after

The run of 01:04 showed that the north units did not fit a 40 um spine::

   [ERROR FLW-0005] the north units need 76% of their region: widen the spine

The floorplan now derives the spine width from the north and centre units'
cell area after scan insertion at 65% (``SPINE_WIDTH`` in
``flow/gather_splitter/config.mk``). At ``CONTEXTS = 16`` that gave 50 um on
the 147 x 140 um stub.

Result of the last run
----------------------

All figures are at SS with ideal clocks and ``scan_en`` held low, as sign-off's
functional mode holds it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 01:24, before repair
     - 01:59, after repair
   * - WNS (ps)
     - -157.7
     - -4.1
   * - TNS (ps)
     - -32,462
     - -5.6
   * - Placed cells
     -
     - 37,115

The remaining miss was the return path into ``u_return_pipe/middle_beat``
from the merge, at -4.1 ps.

Not checked
-----------

The stub's arcs are the partition budgets, not its timing, so none of these
figures says how the top meets the real partition. With ``scan_en`` free the
flow read -157.7 ps and a hold miss of -295 ps at the same time; those are
shift paths timed at 1.111 ns and were not followed up.
