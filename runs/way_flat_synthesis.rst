Flat against hierarchical synthesis of the partition
====================================================

Run ``flat`` of ``gather_way``, 2026-12-22 00:44 to 00:54, synthesized the
partition with ``SYNTH_HIERARCHICAL = 0`` and was taken to global placement in
the same 147 x 140 um outline as the hierarchical run ``base`` of 00:29. Both
runs time at SS with ideal clocks before any repair.

Result
------

The flat netlist was 100 ps slower at global placement. Its report reads::

   global place report_wns
   wns max -208.04
   global place report_clock_min_period
   fclk period_min = 1319.04 fmax = 758.13

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - WNS at global placement (ps)
     - TNS (ps)
     - Cells
   * - ``base``, 00:29
     - hierarchical, ``SYNTH_MINIMUM_KEEP_SIZE = 2000``
     - -108
     - not kept
     - 48,671
   * - ``flat``, 00:44
     - flat
     - -208.0
     - -76,953
     - 45,493

The flat run's worst path runs from ``m_axi_rvalid`` (540 ps input delay)
through nine gates and four buffers into ``u_delivery.ready_first_q[39]``,
arriving at 1,257 ps. We kept hierarchical synthesis, which also keeps each
unit's cells under its own name for the floorplan and the layout picture.

Not checked
-----------

The flat run stopped at global placement and was not repaired, so only the
unrepaired figures compare. The hierarchical run's global placement report was
overwritten by later runs of ``base``; its -108 ps was read at the time. The
hierarchical run ``final`` of 01:05, on a later RTL, read -115.7 ps at global
placement.
