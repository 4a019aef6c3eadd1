Partition on the first RTL
==========================

Run ``base`` of ``gather_way``, 2026-12-22, synthesis at 00:29, placement and
the setup repair after detailed placement until 01:05. It was the first run of
the full partition RTL through placement, in a 147 x 140 um outline
(core 19,942.8 um²), with hierarchical synthesis and scan flops swapped in
after the floorplan.

Result
------

Synthesis gave 48,671 cells. Detailed placement left the design 107 ps short,
all in ``delivery`` and the reorder buffer's read select::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |    WNS   |  StTNS  |   EnTNS  | Viol | Worst
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -107.212 | -4885.6 | -28695.8 |  610 | u_delivery/error1_q\[31\]$_DFF_P_/D
  final |       9 |     894 |       45 |      5 |  67 | +0.1% |    0.115 |  -940.0 |      0.0 |    0 | u_reorder_buffer/ram_selected_q$_SDFF_PN0_/D

One ``repair_timing -setup`` pass on placement parasitics took it to -7.9 ps
in our own placed timing report, with 50,054 cells placed (55.0%, 16.3% SLVT).
That repair pass became the flow's ``POST_DETAIL_PLACE_TCL``
(``flow/common/post_detail_place.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - WNS at SS (ps)
     - -107.2
     - -7.9
   * - TNS (ps)
     - -4,885.6
     - -29.6
   * - Cells
     - 48,671 (synthesis)
     - 50,054 (placed)

Not checked
-----------

Clocks are ideal. The run's own logs and reports were overwritten by later
runs of the same variant; the figures above come from the repair log and the
placed timing report that were kept (``base_repair.log``,
``base_placed_timing_repaired.rpt`` in the build folder).
