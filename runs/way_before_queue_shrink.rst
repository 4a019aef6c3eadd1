Partition before the AR queue shrink
====================================

Runs ``final`` (2026-12-22 01:05 to 01:25), ``final2`` (01:25 to 01:42) and
``base`` (01:42 to 01:59) placed the partition RTL with its 128-entry AR queue.
The first two used the 147 x 140 um outline, and ``base`` the 149 x 142 um
outline derived from its synthesis (7,978 um² of scan netlist, 80 um² of taps
and 2,985 um² of macros at 54%). Each ran through detailed placement and the
setup repair after it.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis cells
     - Placed cells
     - Utilization
     - WNS before repair (ps)
     - WNS after repair (ps)
     - SLVT
   * - ``final``
     - 44,444
     - 45,220
     - 55.7%
     - -109.2
     - -1.1
     - 15.2%
   * - ``final2``
     - 44,831
     - 45,992
     - 56.1%
     - -168.5
     - -1.3
     - 13.2%
   * - ``base``
     - 45,094
     - 46,256
     - 54.8%
     - -134.2
     - -8.8
     - 14.1%

In ``base`` every path that still failed started at ``scan_en`` and ended on
an SE pin, of a clock gate or of a scan flop::

   u_delivery/_43005_/SE (ICGx1_ASAP7_75t_R) 1003.3 1012.1   -8.8 (VIOLATED)
   u_reorder_buffer/g_entry[3].data_q[249]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1009.2 1016.6   -7.4 (VIOLATED)

The flow leaves ``scan_en`` free so that hold repair covers the shift paths,
but sign-off's functional mode holds it low and its shift mode runs at 10 ns.
These misses are therefore not sign-off misses, and the placed timing report
(``flow/common/placed_timing.tcl``) now also gives the slack with ``scan_en``
held low, and reports the groups in that mode.

Global placement's routability estimate for ``base`` ended at 5.2% overflowed
tiles (4.5% in the snapshot it kept)::

   [INFO GPL-0042] Number of overflowed tiles: 3361 (5.17%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Not checked
-----------

Clocks are ideal and nothing was routed. The slack after repair of ``final``
and ``final2`` was read with ``scan_en`` free, and we did not split it by mode.
