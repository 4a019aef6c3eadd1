Partition routing: the clock hub at the west tap
================================================

The partition's router had left 7,689 violations after three rounds in run
``base`` of 2026-12-23 20:20. This record follows run ``base`` of 2026-12-24
01:19 ("Partition clock root and tree-stage views") into detailed routing, and the two trials
that followed from its congestion.

Router on run ``base``
----------------------

Detailed routing ran the normal schedule at 8 threads from 01:58:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time
   * - 0
     - 24,290
     - 18.6 min
   * - 1
     - 7,631
     - about 24 min
   * - 2
     - 6,771
     - about 25 min
   * - 3 (stopped at 04:00)
     - 6,056 at 50%
     - over 20 min

Round 0 by layer, from the router's own table:

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0      0    374      0    242      0    106      0
  EOL                  0      0   1192      0    468      0    185      0     64      0     13
  Metal Spacing      168      0    650      0   1932      0    438      0    308      0     81
  Recheck             16      0   2504      0   1891      0    612      0    133      0     20
  Short                0      1   2105    125   1003     27    405     30    244     11    100
  eolKeepOut           0      0   5961      0   1504      0   1043      0    282      0     51

From round 3 the load average fell to about 4 on 8 threads: a few regions
held the rounds while the rest of the block was clean.

Where
-----

The global route of the same run needed about sixty extra rounds against
overflow, thirty in its trial route and thirty in the stage's own. Its
congestion reports put the overflowed edges in two places: x 10 to 30 um,
y 60 to 80 um, around the west tap at (23.0, 70.8) um, and x 110 to 130 um,
y 60 to 80 um, in front of the fragment table pins. The cells of the
global-route database, counted in 10 um tiles:

.. list-table::
   :header-rows: 1

   * - Tile (um)
     - Cell area in the tile
     - Clock cells
   * - x 20 to 30, y 60 to 70
     - 85%
     - 140 (57 BUFx12f, 50 ICGx3 of ``delivery``, 20 dummy loads)
   * - x 10 to 20, y 60 to 70
     - 83%
     - 85
   * - x 20 to 30, y 70 to 80
     - 74%
     - 58

Most of ``delivery``'s clock gates clock flops spread over the whole west
side. The tree stage had moved each gate to the centre of its flops, and the
tree builder built a tree below each gate from there, so fifty gates and
their root buffers stood beside the tap, which also sits at the centre of
the west sinks.

Trials
------

Both trials start from run ``base``'s placement (padding trial: its
floorplan).

- ``pad``: one site of cell padding in global and detailed placement. Round 0
  of the router left 21,063 violations (24,290 on ``base``). Stopped after
  round 0.
- ``cl``: every gate split into clones of at most 16 flops within 24 um
  (``clone_gates.tcl``, as the top does), each at its flops' centre and
  driving them directly, so that the tree builder builds only the two tap
  trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``cl``
   * - Densest 10 um tile at the tree stage
     - 85%, 140 clock cells
     - 76%, 69 clock cells
   * - Balanced tree (ps, SS from the pin)
     - 331.6 to 363.2
     - 290.9 to 318.5
   * - Trial-route tree (ps)
     - 342.3 to 405.3
     - 301.3 to 335.7
   * - Clock delay buffers
     - 363
     - 221
   * - Hold buffers, tree stage and global route
     - 444 and 204
     - 181 and 162
   * - Global-route stage setup (ps)
     - -30.26 (TNS -103.9)
     - 0.00
   * - Extra global-route rounds
     - about 60
     - 8
   * - Wire (um), M2 and M3 use
     - 578,412, 58.9% and 62.8%
     - 535,697, 54.0% and 56.5%
   * - Global-route stage time
     - 21.4 min
     - 10.4 min

The clones went into the flow, and ``cl`` went on to detailed routing.
