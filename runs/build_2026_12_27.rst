Partition build of 2026-12-27
=============================

The build folder of the earlier runs went with the machine, so the partition
was built again from a clean clone of commit 1c6c42c in a new build folder.
The top was not built in this run.

What ran
--------

- ``make way-place`` and ``make way-route`` from 18:28, at 8 threads, the
  default that ``make signoff`` gives them, then ``make way-route-views``.
- The commands of ``make way-eco``, taken from ``make -n way-eco`` and run in
  steps from a script, at 14 threads. ``make signoff`` ran them at 6 threads
  (``WAY_CLOSE_CORES``) at that commit, beside the top's layout; at 8 threads the detailed
  route alone had taken 91 minutes, and three rounds at 6 would not have ended
  in the session. The router's result follows the thread count, so these
  rounds are not the rounds of a ``make signoff`` run.
- Round 1 ran at commit 1c6c42c, round 2 at commit 8598366, whose changes to
  ``flow/common/eco.tcl`` are below. Round 3 was not run: it would have
  ended after the session's landing. The whole sign-off run then read the
  database of round 2.

Partition to its route
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Synthesis to the tree stage
     - 23 min
     - setup +5.1 ps, hold +7.5 ps after the tree stage's repair
   * - Global route with its repair
     - 34.5 min
     - 523,910 um before the repair, no overflow
   * - Detailed route
     - 90.7 min (the landing checks ran beside its last 20 minutes)
     - 0 violations
   * - Routed final report
     - 3.7 min
     - setup -70.02 ps (TNS -4,408 ps), 32 pins over the slew limit

The global route's wire length and the routed setup slack equal those of the
build of 2026-12-26 at 14 threads (``build_2026_12_26.rst``).

ECO round 1 (commit 1c6c42c)
----------------------------

::

    [INFO FLW-0793] Slew: 1 drivers sized up; 4 set back, their nets wire-bound: u_delivery/place6319 u_delivery/place6326 u_delivery/place7355 u_delivery/place8208; no larger cell for 1: u_delivery/place6387
    [INFO FLW-0788] Clock pin slew: 5 drivers sized up; no larger cell for 0:
    [INFO FLW-0798] Wire-bound nets: 5 split with 11 buffers, 4 of them for their far pins without the slack: u_delivery/net6378 u_delivery/net6317 u_delivery/net6310 u_delivery/net8199; 0 left to the far pin pass: ; 0 without a driver:
    [INFO FLW-0815] Far pins: 0 buffered halfway from their driver: ; 0 left with too little slack: ; 0 moved to another net by the setup repair:

The setup repair sized 172 cells (137 threshold swaps) and 58 hold buffers
went in; the repair read +20.06 ps setup and +8.02 ps hold. The whole level
routed to 0 violations by 22:14 (64 minutes for the round), and read setup
-6.15 ps and hold +2.76 ps; the threshold swap (5 cells) took setup to
+3.92 ps.

Three pins were over the 320 ps limit at SS on the routed database, read in
a session of their own with the functional constraints. The wire delay is the
arrival at the pin less the arrival at its driver's output:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew (ps)
     - Wire delay (ps)
     - Slack (ps)
     - Driver, and where the pin stands
   * - ``eco_split_1/A``
     - 352.8
     - 117.8
     - -6.1
     - ``u_delivery/place6326`` (BUFx10) at (86.3, 40.1) um; the pin at
       (35.2, 41.2), 14 loads, 55.5 fF of wire
   * - ``eco_split_3/A``
     - 343.8
     - 112.5
     - +309.6
     - ``u_delivery/place7355`` (BUFx6f) at (83.2, 41.2); the pin at (36.5,
       44.4), the only load west of the column, 43.9 fF of wire
   * - ``output613/A``
     - 324.5
     - 102.4
     - +189.9
     - ``place7137`` (BUFx3) at (33.1, 82.5); the output buffer at (124.2,
       33.9)

The reorder buffer macros stand side by side from x = 46.6 to 80.1 um and y =
18.9 to 102.9 um. ``eco_split_1`` and ``eco_split_3`` are split buffers of
round 1 west of that column, and their drivers stand east of it, so each
input net crosses the column. ``eco_split_3`` drives a single load: the
split gave a cluster of one load a buffer of its own, on that load.

In round 2 at commit 1c6c42c these pins would have stayed: ``eco_split_1/A``
has too little slack for a buffer, and the split of ``net7346`` would have put
a new buffer on ``eco_split_3/A`` again.

ECO changes (commit 8598366)
----------------------------

``flow/common/eco.tcl``, partition settings in ``flow/gather_way/config.mk``:

- A far pin's wire delay is read on the extracted parasitics before any pass
  changes a net.
- A far pin over the limit whose wire delay is ``ECO_FAR_WIRE_PS`` (100 ps) or
  more gets its halfway buffer whatever its slack. The BUFx4f takes 44 to
  51 ps at SS from 80 to 160 ps in, driving 12 fF (its Liberty table), and
  halving the wire takes about half of its delay off.
- A halfway point on a macro moves along the line to the pin until it is 1 um
  clear of every macro, so that the driver keeps the wire over the macro.
  For ``eco_split_1/A`` the point (60.8, 40.7) became (45.4, 41.0).
- A split cluster of one load gets no buffer; the load stays on the net, and
  a far pin among such loads goes to the far pin pass.

The top does not set ``ECO_FAR_WIRE_PS``, so its far pin pass keeps the slack
rule alone. The split rule for a cluster of one load applies at both levels.

ECO round 2 (commit 8598366)
----------------------------

::

    [INFO FLW-0793] Slew: 1 drivers sized up; 2 set back, their nets wire-bound: u_delivery/place6326 u_delivery/place7355; no larger cell for 0:
    [INFO FLW-0789] Clock pin slew 67.1 ps at the slow corner on clknet_leaf_31_fclk_east_regs: BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L
    [INFO FLW-0789] Clock pin slew 95.3 ps at the slow corner on clknet_leaf_59_fclk_east_regs: BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L
    [INFO FLW-0798] Wire-bound nets: 1 split with 2 buffers, 0 of them for their far pins without the slack: ; 2 left to the far pin pass: u_delivery/net7346 u_delivery/net6317; 0 without a driver:
    [INFO FLW-0815] Far pins: 2 buffered halfway from their driver: {eco_split_3/A (112.5 ps of wire)} {eco_split_1/A (117.8 ps of wire)}; 0 left with too little slack: ; 0 moved to another net by the setup repair:

The repair read +21.53 ps setup and +8.02 ps hold; 36 cells were sized (25
threshold swaps), 70 hold buffers went in, and 248 nets changed. The whole
level routed to 0 violations by 23:38, 65 minutes for the round.

Read in the same session as round 1's pins, the routed database has no pin
over the slew limit at SS in the functional mode. The two far pin buffers
stand at the west edge of the column: ``eco_split_14`` at (44.1, 41.0) um,
139.9 ps at its input, in front of ``eco_split_1``, and ``eco_split_13`` at
(44.1, 44.0) um, 158.1 ps, in front of ``eco_split_3``.

Setup, however, read -73.17 ps (TNS -19,264 ps) before the threshold swap,
and hold +6.80 ps. The worst path, ``u_delivery/advance_more_q`` to
``u_delivery/successor_q[350]``, has 74.0 ps of wire delay from ``place8416``
(a BUFx6f at (82.8, 44.8) um) to ``u_delivery/_20107_/A`` at (35.5, 71.4),
another net across the column. On the routed database before the ECO that net
had 20.3 fF, 24.8 ps to that pin and the path +26.5 ps; after round 2's route
it has 30.6 fF. The threshold swap started at 23:45 with 500 endpoints under
its 3 ps target and had not ended at the landing, so its result was not read.

What this build does not show
-----------------------------

- Round 3 of ``make way-eco``, the partition's final views, its sign-off run
  and the top, at the current commit. The sign-off's electrical items on
  round 2's database were not run; the slew figures above are the flow's own
  reading.
- That ``make signoff``'s rounds at 6 threads, as it ran them at that commit,
  route as these did (it now runs them at 14, ``build_2026_12_28.rst``).
- That the setup lost in round 2's route comes back. Each round routes the
  whole level again, and a net across the reorder buffer column can come out
  longer; the next round's setup repair sizes cells and swaps thresholds on
  the extracted parasitics, aiming 20 ps above zero.
- The clock leaf of both fragment table macros (``clknet_leaf_59_fclk_east_regs``)
  read 95.3 ps at SS at the start of round 2 and was sized to BUFx24; the
  macro clock pin pass acts on it only in the round after, round 3.
