Partition route and ECO rounds
==============================

The partition with the clock gate clones (trial ``cl`` of 2026-12-24, from the
placement of run ``base`` of 01:19) was routed at 9 threads from 03:59 with
the router's normal schedule:

::

  [INFO DRT-0199]   Number of violations = 19153.
  [INFO DRT-0199]   Number of violations = 3871.
  [INFO DRT-0199]   Number of violations = 3315.
  [INFO DRT-0199]   Number of violations = 147.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

Six rounds and 30 minutes, where run ``base`` of 01:19 had 6,056 left in its
fourth round after two hours (run record "Partition routing: the clock hub at
the west tap"). Detailed route, fill, the final report and the GDS took 35
minutes in all. The ``cl`` results became the partition's ``base`` results.

ECO stage
---------

``make way-eco`` (``flow/common/eco.tcl``) reads ``6_final.odb`` with the final
report's SPEF at both corners, repairs slew, setup and hold with every
unchanged cell held in place, tears up the wires of every net whose pins
changed or moved, and routes again with the incremental global router and the
detailed router. The final report and the GDS are then written again. Figures
are the flow's final report (OpenRCX, SS for setup) unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Nets routed again
     - Router rounds
     - Setup WNS / TNS after
     - Time, with the final report and GDS
   * - routed, before any ECO
     -
     -
     -
     - -74.59 / -5,195.9 ps
     -
   * - 1
     - setup on 215 endpoints, 37 buffers and 31 cells resized; 20 hold buffers
     - 188
     - 1,249 to 0
     - -33.11 / -751.9 ps
     - 20 min
   * - 2
     - 34 buffers on 37 slew misses, 22 cells resized for setup; 3 hold buffers
     - 139
     - 2,498 to 0
     - -2.77 / -2.77 ps
     - 35 min

A third round (``eco3``, on a copy of round 2's database) repaired slew 20%
under the limit: 181 buffers in 171 nets, 380 nets routed again (router 7,359
to 0). The new routes detoured through the crowded rows (a ``BUFx3`` on the worst
path drove 55.4 fF), and the final report fell to -134.31 ps setup (TNS
-49,807 ps) with 209 slew lines. It was not kept, and the slew repair aims at the
limit itself. The partition's ``base`` is round 2's database.

The first round's legalization stopped with ``DPL-0033``: resized cells had
been held in place with the rest and overlapped their neighbours. Only cells
whose master is unchanged are held now.

Sign-off on the first round's database
--------------------------------------

``signoff run signoff/gather_way.toml`` at 04:59 on round 1's database:
routing, DRC (no class beyond a stock block's), LVS, clocks (port-register
skew and clock slew), IR, equivalence, gate-level simulation, the bench,
coverage and mutants passed. Open were setup (-33.1 ps at SS on 60 of 14,183
endpoints, ``u_delivery/listed_q[35]`` to ``u_delivery/successor_q[12]``) and
slew (181 pins over 0.32 ns at SS, worst 394 ps on a scan input). The flow's
own parasitics in the ECO had shown 37 pins over the limit, so the slew repair
was tried 20% under it in round 3 (above).

``make way-eco`` now runs two rounds, each with the slew repair at the limit.
The partition's ``base`` had its first round from the script before the slew
repair was added, so a rebuild from the committed flow differs from it there.
