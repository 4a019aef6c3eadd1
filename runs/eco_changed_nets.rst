ECO route of the changed nets alone
===================================

Trials ``i1`` (partition) and ``e4`` (top) of 2026-12-25, 4 threads each.
Every ECO round routes the whole level again from its guides, which costs
21 to 35 minutes at 12 threads in the partition and about 50 minutes in the
top, so three rounds a level do not fit a working session beside the rest of
``make signoff``. We tried routing only the changed nets again, in a session
of its own, with the nets of every cell within 1 um of a changed cell as well
(a new cell can take its neighbours' access points), and a retry that added the
neighbours of any pin the router stopped on.

Partition
---------

Trial ``i1`` repaired the routed database of trial ``p3`` (before its first ECO
round): 192 cells new, moved or resized, 3,324 nets routed again.

::

  [INFO FLW-0795] ECO route attempt 1: changed nets and neighbours, 1729 cells around 192 centres, wires of 3324 nets destroyed
  [INFO DRT-0199]   Number of violations = 15225.
  [INFO DRT-0267] cpu time = 01:01:37, elapsed time = 00:15:56, memory = 13002.96 (MB), peak = 14519.64 (MB)
  [INFO DRT-0199]   Number of violations = 1344.
  [INFO DRT-0267] cpu time = 00:59:04, elapsed time = 00:15:17, memory = 13507.92 (MB), peak = 14990.46 (MB)
  [ERROR DRT-1231] Pin u_delivery/g_link\[124\].link_entry_q\[4\]$_DFF_P_/D does not have access point

The router's first iteration still visits every tile and cost as much CPU time
as the first iteration of a whole route (59 minutes in trial ``p3``'s second
round), and the route stopped at its third iteration on a flop that no repair
had touched, as in trial ``p2`` on 24 December.

Top
---

Trial ``e4`` ran a fourth round on run ``base`` (28 cells changed, 56 nets;
with the neighbours 572 nets routed again).

::

  [ERROR DRT-1231] Pin u_beat_merge/g_way\[3\].g_entry\[3\].data\[119\]$_DFF_P_/SE does not have access point
  [INFO FLW-0813] Attempt 1 stopped at u_beat_merge/g_way\[3\].g_entry\[3\].data\[119\]$_DFF_P_/SE: its cell and neighbours are routed again
  [ERROR DRT-1231] Pin u_beat_merge/g_expect\[58\].value\[2\]$_DFF_P_/SE does not have access point

Each attempt stopped in the first iteration, on the scan enable pin of a flop
far from any change, after about 8 minutes of pin access and 6 to 14 minutes of
routing. The neighbours had brought in their scan enable nets, whose other pins
then lacked access points. Without the neighbours the changed nets alone had
already stopped the same way on 24 December.

Result
------

Not kept. The ECO routes the whole level from its guides as before; the
scripts of this trial are not in the flow. Instead a round that finds nothing
to repair (no cell changed by the slew and clock passes, setup met in the
functional mode and hold met with ``scan_en`` free) now leaves the routed
database as it stands, and the threshold swap follows every round, so that
the resizer's optimism is taken back before the next round judges it.
