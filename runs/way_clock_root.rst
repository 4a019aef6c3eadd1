Partition clock root and tree-stage views
=========================================

Run ``gather_way`` ``base`` of 2026-12-24 01:19, from synthesis at 8 threads
(tree and global-route stages at 10), on the RTL of the review fixes. The
previous run (``base`` of 2026-12-23 20:20) had taken 162.3 ps from the clock
pin to the west tap buffer at the global-route stage, so the west side clocked
late and the stage's setup was -82.8 ps.

Root buffer
-----------

The pin sits in the south-east corner, and the west tap at the centre of the
west sinks is 170.8 um away along the net. The pin's net fed both taps, and the
repair after global routing had hung a BUFx6f on it. ``pre_cts.tcl`` now puts a
BUFx12f beside the pin that drives the taps, with a repeater half-way along the
path to any tap more than 100 um away:

::

  [INFO FLW-0766] Clock tap west at (23.0, 70.8) um drives 1417 sinks
  [INFO FLW-0766] Clock tap east at (102.3, 65.0) um drives 2519 sinks
  [INFO FLW-0773] Clock tap west 170.8 um from the root buffer, repeater at (39.2, 1.6) um
  [INFO FLW-0772] Clock tap east 85.8 um from the root buffer

Arrivals at SS on the global-route stage's database (global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival (ps)
     - Slew (ps)
   * - ``clkroot/A``
     - 10.4
     - 25.5
   * - ``clkrepeat_west/A``
     - 61.6
     - 80.5
   * - ``clktap_west/A``
     - 106.4
     - 41.4
   * - ``clktap_east/A``, after five balancing ``BUFx2``
     - 175.4
     - 19.7

The west tap now sees its clock 69 ps before the east tap. The east side is
padded because the slowest branch of the whole tree is a gated tree, and every
branch is balanced to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` 2026-12-23 20:20
     - ``base`` 2026-12-24 01:19
   * - Balanced tree, tree stage (ps)
     - 320.2 to 356.0
     - 331.6 to 363.2
   * - Trial-route tree (ps)
     - 331.7 to 396.3
     - 342.3 to 405.3
   * - Global-route stage setup (ps)
     - -82.75
     - -30.26 (TNS -103.9)
   * - Hold buffers, global-route stage
     - 906
     - 204

The worst setup path at that stage runs inside ``delivery``, from
``advance_more_q`` to ``successor_q[186]``, through 14 cells and an 85-load
buffer.

Tree-stage views
----------------

The views written from a database without parasitics estimated the wires
before the clock was propagated, and the estimate leaves clock nets without
wires until then. The tree-stage view stated 235.5 ps of mean flop insertion at
SS where the stage had built about 335 ps, and the top's trunk was balanced to
it. ``views.tcl`` now propagates the clock first and uses the flow's own wire
estimate: the same database now gives 312.9 to 347.5 ps (mean 329.1 ps). Views
from routed databases read SPEF and were not affected. The top trial ``t4`` of
2026-12-23 rested on such a view, so its clock figures were about 100 ps off.
