Top with a clock trunk and cloned clock gates
============================================

Run ``gather_splitter`` ``base`` of 2026-12-22 20:01 (spine RTL of commit
"Return pipe resets ret_last and ret_error"), 6 threads. Its partition views
were written from the partition's clock tree database (run ``base`` of 18:46,
tree stage finished at 20:00), so the partition's
figures in this run are estimates until the views come from the routed
partition.

Placement
---------

The earlier placement of the session, with ``scan_en`` timed against its
555 ps functional budget, missed setup by 365.3 ps on clock gate enables
(``scan_en`` through ten buffers to ``u_stride_walker/g_number[46].u_gate``).
``scan_en`` is constant in both sign-off modes, so the flow now times it from
the clock edge (``flow_scan_enable.sdc``). The next placements' worst paths,
with ideal clocks and before the tree stage's repair, ran from
``u_return_pipe/ret_data[112]`` to its port (-32.0 ps, views from the placed
partition) and, in this run, from ``u_beat_merge/fresh_counted[2]`` to
``u_return_pipe/middle_beat[164]`` (-277.4 ps). The tree stage's repair
closed them.

Clock tree
----------

The stock tree in the earlier run (11:38) clocked the spine's 204 clock gates
up to 200 ps before the flops that launch their enables, and hold repair
stopped at the buffer limit. This run:

- splits each clock gate into clones of at most 16 flops within 24 um,
  placed among their flops (204 gates, 1,173 clones, ``ICGx2`` LVT);
- builds the spine's tree from ``fclk`` alone (``-clk_nets fclk``), with the
  four partition clock pins taken off;
- hangs the partition pins on a trunk of five ``BUFx12f`` buffers down the
  spine centre line to the die centre, delayed until the partition flops (pin
  arrival plus the view's stated 212.3 ps) land on the spine flops' 90th
  percentile;
- delays early spine leaves to meet them (1,858 delay buffers in six rounds).

::

   [INFO FLW-0773] Trunk round 2: spine flops 403.8 ps (percentile), partition pins 191.1 ps, partition flops 403.4 ps
   [INFO FLW-0775] Spine flops -inf to 423.8 ps, partition pins 190.9 to 191.4 ps, partition flops at 403.4 ps

The ``-inf`` is the flops of one clone (``u_beat_merge/g_way[1].g_entry[3]
.u_gate/u_cell_clone24``) whose clock pin the timer in the flow's session does
not see through the hierarchy (RSZ-3014 when a buffer was put ahead of it).
Their loads were delayed on the clone's output instead. The database after
global route shows that clone's ``CLK`` pin on no net at all, so the two flops
behind it are unclocked in this run, and the bench on its final netlist cannot
pass. It is the only clock gate so left. The tree stage now stops (FLW-0777)
when any clock gate or flop has an open clock pin, ahead of timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree stage
     - After global route and its repair
   * - Setup WNS at SS
     - +5.94 ps (208 endpoints before repair)
     - +5.58 ps at the end of repair (130 endpoints before it), -65.83 ps in the stage's report
   * - Hold WNS at FF
     - +8.38 ps
     - +2.41 ps in the stage's report (312 endpoints before repair)
   * - Hold buffers inserted
     - 6,727
     - 219 more
   * - Overflow
     -
     - 0

The stage's worst setup path runs from a partition output of ``u_way2`` to
``u_beat_merge/fresh_expect[2][8]``, timed against the partition's tree-stage
view.

Detailed route
--------------

Detailed routing started at 21:11 on 6 threads. The violation counts fell
from 30,117 to 139 in seven rounds, and one violation was left from the 31st
round on. The stage was still running its remaining rounds when this was
written. The top's GDS also needs the routed partition's GDS, which does not
exist yet.
