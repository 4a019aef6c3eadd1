Partition IR drop at the fragment table
=======================================

Runs of 2026-12-23 from 18:40, on the first pass's partition (``gather_way``
``base``) and on two flow variants of our own, ``ir0`` (the flow unchanged)
and ``ir1`` (the grid below), both taken from the first pass's synthesis
through floorplan and placement.

Cause
-----

The partition's whole sign-off run of 07:38 failed its static drop on both
rails, at the lower fragment table bank:

.. code-block:: text

   drop/VSS  1.6274 % (at most 0.5), 11.4 mV at u_frag_table/g_bank[0].u_ram.u_macro (118.285, 63.792)
   drop/VDD  1.1183 % (at most 0.5), 7.83 mV at u_frag_table/g_bank[0].u_ram.u_macro (118.285, 64.176)
   note: static, with ideal supplies: VSS over its 23 pin shapes on M6; VDD over its 23 pin shapes on M6

Each bank is 14.63 x 6.0 um, with its supplies on eight M4 bars of each net
across its full width, and draws 3.75 mW in sign-off's power figures (2.55 mW
from its Liberty and the specification's 1.2 mW). The two banks are stacked
edge to edge at y = 61.056 to 73.056 um. Both had the SRAM grid, whose halo
of 1 um reaches 1 um above and below each macro, so each bank's grid overlapped
the other's over the 2 um around the joint, and pdngen laid no M5 straps
there. The lower bank's straps stopped at 65.4 um (VDD) and 65.8 um (VSS), the
upper bank's started at 68.2 and 68.6 um, and the M4 bars in between had no
vias. The M6 straps that cross the joint (VSS at 66.249 um, VDD at 66.633 um)
therefore fed neither bank. The lower bank's VSS came in only through eight
small vias where the VSS strap at 60.849 to 61.137 um overlaps its bottom edge
by 0.08 um, and every other supply of either bank through one strap.

The current map of the static analysis showed a second effect: each macro's
current is drawn at the middle of each pin bar and runs along the bar to the
nearest M5 straps, whose vias to M6 had two cuts each. With the halo overlap
removed, the via of the strap 0.485 um from the middle carried 1.05 mA of the
lower bank's 5.36 mA on VSS, and those of the next two straps 0.74 and
0.50 mA.

Hidden behind the table was a third miss on VDD. The clock buffers on the west
face of the reorder buffer column dropped 4.10 mV (0.586%) in the same run
(``clkbuf_leaf_72_fclk_regs`` at (42.822, 101.79)). The rows there end 2 um
short of the column, at x = 44.622 um, and the core grid's VDD strap at
44.712 to 44.832 um missed the rail ends, so those rows were fed from the
strap 5.4 um further west.

Fix
---

The flow's power grid (``flow/common/pdn.tcl``) changes in three places. The
floorplan, the macro positions, the outline and the port pins do not change.

- The fragment table banks get a grid of their own, with a halo of 1 um to
  the sides and none above or below, so that the two grids no longer overlap
  and every M6 strap that crosses a bank drops to its bars.
- Its M5 straps are 0.216 um wide (four cuts in each via to M6, against two)
  at the SRAM grid's pitch of 1.8 um, and a VSS and VDD pair is centred on the
  macro. The offset is derived from the macro's width.
- The core grid's M5 offset is 0.05 um instead of 0.3 um, so that a strap of
  each supply lands on the row ends west of the column.

Analysis
--------

The variants were judged with ``analyze_power_grid`` on the first pass's
routed database with its grid rebuilt by pdngen, the instance powers of the
07:38 run's power figures (with 1.2 mW added to each fragment table bank and
4.5 mW to each reorder buffer macro), the kit's layer resistances and the M6
pins as the sources. On the unchanged grid this gives sign-off's figures
exactly (1.63% on VSS, 1.12% on VDD). Drops in mV:

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS lower bank
     - VSS upper bank
     - VDD lower bank
     - VDD upper bank
     - Worst other cell (VSS / VDD)
   * - First pass
     - 11.39
     - 6.40
     - 7.83
     - 6.25
     - 2.56 / 4.10
   * - No halo above and below the banks
     - 5.12
     - 5.96
     - 4.42
     - 6.07
     - 2.56 / 4.10
   * - and 0.216 um straps at offset 0.6
     - 3.40
     - 3.78
     - not run
     - not run
     - 2.56 / not run
   * - and the pair centred on the macro
     - 2.29
     - 2.52
     - 1.60
     - 2.52
     - 2.56 / 4.10
   * - and the core M5 offset at 0.05 (kept)
     - 2.29
     - 2.52
     - 1.60
     - 2.52
     - 2.60 / 2.20

With the kept grid the worst drop is 0.371% on VSS (``clkbuf_4_12__f_fclk_regs``
at (89.856, 90.18), 2.60 mV) and 0.361% on VDD (the upper bank, 2.52 mV). On
the placed database of ``ir1`` (no clock tree, 656 instances without a power
figure) both rails are 0.36%, the upper bank being the worst on each.

Moving the upper bank 4.8 um north, so that M6 straps of both supplies cross
each bank at both edges, gave 3.40 mV on VSS with the 0.216 um straps at
offset 0.6 and 2.78 mV at a pitch of 1.2 um. It was not kept, since the centred straps did
better without a change to the floorplan; on the routed database the move
also left cells under the macro, so only the macros' own figures were read.

Wire
----

Trial global route of each placed database, with the flow's layer settings
and 30 congestion rounds, no clock tree:

.. list-table::
   :header-rows: 1

   * - Placement and grid
     - Wire (um)
     - Overflow
   * - First pass (``base``), and ``ir0`` placed again with the same flow
     - 521,575
     - 0
   * - ``ir1``: placed again with the kept grid
     - 521,637
     - 0
   * - First pass placement with the kept grid put in its place
     - 524,165
     - 0

The placed ``ir1`` keeps the floorplan targets (``checks/floorplan_check.py``:
35 passed, 0 failed) and its utilization (55.27% with macros against 55.28%).

Sign-off
--------

Sign-off's ir check alone (``--only ir``, run ``ir_fix`` from 19:35), with a
scratch copy of the partition's configuration whose database is the first
pass's routed database with the kept grid rebuilt in it. Its signal wires are
the first pass's and were not checked against the new straps, so this stands
for the grid only:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 675 s
   drop/VSS  0.37086 % (at most 0.5), 2.6 mV at clkbuf_4_12__f_fclk_regs (89.856, 90.18)
   drop/VDD  0.36071 % (at most 0.5), 2.52 mV at u_frag_table/g_bank[1].u_ram.u_macro (118.285, 70.176)
   SIGNOFF PARTIAL gather_way_ir (not signed off): 1 passed

.. list-table::
   :header-rows: 1

   * - Rail
     - Run of 07:38, first pass's grid
     - Same database, kept grid
   * - VSS
     - 1.627% (11.4 mV, lower bank)
     - 0.371% (2.60 mV, ``clkbuf_4_12__f_fclk_regs``)
   * - VDD
     - 1.118% (7.83 mV, lower bank)
     - 0.361% (2.52 mV, upper bank)

Not checked
-----------

- No routed database was built with this grid, and the whole sign-off run of
  the partition still stands on the first pass's grid. The router's checker
  (``drt::check_drc``) found no marker on the grid and the placed cells in the
  table's region or at the column's west face of ``ir1``'s placed database, nor
  of ``ir0``'s, but the DRC deck was not run on the new straps and vias.
- The centred pair helps because the static analysis draws each macro's
  current at the middle of its pin bars. The current of the real macro is not
  known, since the kit ships only an abstract and a typical Liberty view.
  With the straps at the SRAM grid's offset the upper bank dropped 3.78 mV
  (0.54%) on VSS.
- The top's own drop and the two levels' sum were not run again.
- Current density was not judged.
