Partition close of 2026-12-28
=============================

``make way-close`` (the partition's three ECO rounds, its final views and its
``signoff run``, the part of ``make signoff`` that follows the partition's
route) was run at 14 threads on the routed partition of the build of
2026-12-27 (``build_2026_12_27.rst``). The top was not built.

What ran
--------

- The checkout was a clean clone of commit b9c0220, brought to 5caf511 before
  round 1's threshold swap began; 5caf511 changes the threshold swap's hold
  readings only (below).
- The build folder was a copy of the build of 2026-12-27, whose partition was
  placed and routed at commit 1c6c42c with ``make way-place`` and ``make
  way-route`` at 8 threads, the count that ``make signoff`` gives them. No
  commit since 1c6c42c changes a file that those stages read. The results of
  that build's ECO rounds were set aside, and the routed database before the
  ECO (setup -70.02 ps, TNS -4,408 ps) was put back as ``6_final``.
- ``make way-close`` from 00:46, at 14 threads (``WAY_CLOSE_CORES``, whose
  default is now 14). The router's output follows its thread count, so these
  rounds are the rounds that ``make signoff`` runs on a machine that
  routes as this one does.

Threshold swap (commit 5caf511)
-------------------------------

The swap read the level's worst hold slack before and after each trial, and
each reading times the whole level twice, since the mode changes (``scan_en``
free for hold, held low for setup). On the database of round 2 of 2026-12-27
(setup -73.17 ps, 500 endpoints under the 3 ps target) its first round had not
ended after 100 minutes at one thread. It now reads hold once at the start,
and again only after a swap that raises the path's slack; a swap that is
taken back leaves the database, and so the figure, as it was. Each reading
is therefore taken on the same database as before, and the same swaps should
be kept; that was reasoned, not tested. The earlier and the new swap were both started on that database at
one thread; neither ended its first round (the earlier one was stopped after
about 100 minutes, the new one after about 165), so the two lists of swaps
were not compared.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Passes
     - Repair
     - Route (14 threads)
     - Routed, then after the threshold swap
   * - 1
     - 9 split buffers on 5 wire-bound nets; 1 far pin buffer
       (``u_delivery/_34949_/B``, 204.1 ps of wire); 5 clock drivers sized
     - 172 cells sized (137 threshold swaps), 58 hold buffers; 604 nets
       changed
     - 71.9 min, 0 violations
     - setup -3.82 ps, hold +4.48 ps; 2 cells swapped, setup +4.25 ps
   * - 2
     - 1 far pin buffer (``eco_split_8/A``, 122.3 ps of wire); 2 drivers
       sized for slew; 2 clock drivers sized (``clknet_leaf_59_fclk_east_regs``
       to BUFx24)
     - 44 cells sized (24 threshold swaps), 21 hold buffers; 171 nets changed
     - 57.4 min, 0 violations
     - setup -2.16 ps, hold +6.38 ps; 6 cells swapped, setup +3.42 ps
   * - 3
     - no pin over the slew limit; 2 clock drivers sized; the fragment table
       macros' clock pins moved to a macro clock buffer of their own
     - 18 cells sized (10 threshold swaps), 32 hold buffers; 120 nets changed
     - 56.7 min, 0 violations
     - setup +8.69 ps, hold +4.35 ps; no endpoint under the swap's 3 ps target

After round 1's route the flow's final report had three pins over the 320 ps
slew limit at SS: ``eco_split_8/A`` 365.7 ps, ``eco_split_6/A`` 350.4 ps and
``output613/A`` 328.0 ps. The first two are inputs of round 1's split buffers
west of the reorder buffer column, fed from drivers east of it. Round 2 gave
``eco_split_8/A`` its far pin buffer and sized two drivers, and after its route
the report had no pin over the limit.

Final views and sign-off
------------------------

``make way-eco`` ended with the final report and GDS at 04:56; ``make
way-views`` wrote both sets of views by 04:59, and ``make signoff-way`` (14
threads) ran from 04:59 to 05:14. Its summary, as printed:

::

    PASS  electrical   13 of 13 items passed, 190 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  clocks       10 of 10 items passed, 663 s
    PASS  drc          3 of 3 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 836 s
    PASS  ir           2 of 2 items passed, 909 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS gather_way: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The build folder's checkout had no locked limits beside it, so ``lock`` was
not applicable in that run; ``signoff run --only lock`` on the same checkout
with the locked limits beside it passed at 05:17 (2 of 2).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (sign-off run of 04:59)
     - Limit
   * - Slew, every mode and corner
     - worst 302.5 ps at SS (``eco_split_0/A``), 292.6 ps at TT, 297.6 ps at FF;
       no pin over
     - 320 ps
   * - Setup, SS
     - +8.70 ps, ``u_delivery/advance_more_q`` to ``u_delivery/successor_q[123]``
     - 0
   * - Hold, FF
     - +4.35 ps, ``u_reorder_buffer/g_entry[0].data_q[22]`` to the reorder
       buffer macro's ``wd_in[22]``
     - 0
   * - Clock pin slew, TT
     - 53.9 ps
     - 60 ps
   * - Port register skew from the mean, SS
     - 25.3 ps
     - 55.6 ps
   * - IR drop
     - 0.361% VDD, 0.359% VSS, at the fragment table macro
     - 0.5%
   * - Power, workload's steady traffic, TT
     - 34.0 mW
     -
   * - Mutants, all / control
     - 100% / 100% (30 of 30, 20 of 20)
     - 85% / 70%
   * - Lines and branches
     - 100% (494 of 494, 123 of 123)
     - 90%

``runs/gather_way_routed.png`` is drawn from this run's final database.

The worst slew pin, ``eco_split_0/A`` (302.5 ps at SS, 17.5 ps under the
limit), is again the input of a split buffer west of the column, at (37.4,
51.6) um, fed across the column by ``u_delivery/place6319`` (BUFx6f) at
(88.2, 51.3); ``eco_split_6/A`` is fed the same way from (97.4, 44.8). The
far pin buffer of round 2, ``eco_split_10``, stands at the column's west edge,
(44.1, 41.0), in front of ``eco_split_8``.

What this run does not show
---------------------------

- The top: ``make top-route-early``, the top's ECO rounds on these final
  views, its ``signoff run`` and the project's own scripts were not run at
  this commit, so no ``make signoff`` run at this commit has been seen to
  pass.
- That another machine routes as this one does at 14 threads.
- That the pins fed across the column stay under the slew limit on another
  route: the worst is 17.5 ps under it.
- That a route of the whole level keeps the slack of the repair before it.
  In rounds 1 and 2 above it came out 3.8 and 2.2 ps under zero, and in
  round 3 at +8.7 ps;
  in round 2 of 2026-12-27 it came out 73.2 ps under, where a net across the
  reorder buffer column had been rerouted on M2 and M3 around the column
  (144 um against 99.8 um before, ``place8416`` to ``u_delivery/_20107_``).
