The landing checks from an empty build
======================================

CI starts from an empty ``build/``, takes the partition through global
placement (``make way-gp``), checks its floorplan and constraints there, and
then synthesizes the top (``make top-synth``). Run ``base`` of 2026-12-22
03:54 went that way in the build folder ``build/flow/ci_check``
(``make way-gp WORK=...`` then ``make top-synth WORK=...``) on the RTL of
03:24, with 8 threads.

The top's synthesis needs the partition's LEF for the die and its Liberty for
the black box. ``make top-synth`` now depends on ``way-views``, which writes
the views from ``3_place.odb``, or from ``3_3_place_gp.odb`` when there is no
placed database yet. From global placement the three corners took 20 s in
parallel sessions. ``make way-gp`` took 6.6 minutes and ``make top-synth``
with the views 1.7 minutes.

Floorplan check on the global placement
---------------------------------------

On the partition's ``3_3_place_gp.odb`` of 02:22 the check failed where the
placed database passed::

   FAIL macro u_reorder_buffer/u_ram/u_low keep-out: 2.0 x 1.08 um halo holds 45 cells and 0 rows
   FAIL supply connections: 8188 supply pins off VDD and VSS ['u_delivery/place6564/VDD', ...]

Global placement leaves cells off the rows, some across a halo, and the
buffers that its timing-driven repair adds had no supply connection until the
hook after detailed placement. The fixes:

- The partition runs ``global_connect`` after global placement too
  (``POST_GLOBAL_PLACE_TCL``, ``flow/common/connect_supplies.tcl``).
- The check takes a database with 1% or more of its cells off the rows as not
  legalized. There the halos are held by their rows alone, since legalization
  puts every cell on a row. In a legalized database every cell must sit on a
  row and no cell may lie in a halo. A placed database with one buffer moved
  into the reorder buffer's halo fails both::

     FAIL cells on rows: 1 of 35661 cells off the rows
     FAIL macro u_reorder_buffer/u_ram/u_high keep-out: 2.0 x 1.08 um halo holds 1 cells and 0 rows

On this run's global placement the check passed 34 of 34 (54.6%, 33,059 of
35,289 cells off the rows).

Constraints of the top
----------------------

``signoff run --early`` on the partition's global placement passed (SIGNOFF
PARTIAL, 5 of 5). On the top's netlist it failed::

   FAIL  constrained  17 of 19 items passed, 38 s
           fail endpoints/func: 76 endpoints are unconstrained: m0_axi_araddr[0], m0_axi_araddr[1], ...

Nineteen outputs of each partition are tie cells (``araddr[5:0]``, ``arlen``,
``arsize``, ``arburst``), and ``write_timing_model`` gives them no arc, so the
top's output ports behind them had no arrival. ``views.tcl`` now gives each
such pin the tie cell's value as its Liberty function. OpenSTA's
``check_setup`` on the same netlist went from 76 unconstrained endpoints to
none, and the early run on the top passed (SIGNOFF PARTIAL, 4 of 4, with
placement not applicable).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Floorplan check on ``3_3_place_gp.odb``
     - 29 passed, 5 failed
     - 34 passed
   * - Early sign-off of the top, constrained
     - 17 of 19
     - 19 of 19

Not checked
-----------

The CI script itself was not run end to end here. Global placement read
-117.6 ps before any repair with ``scan_en`` free and 11.4% overflowed tiles
(14.4% last); neither is a CI criterion.
