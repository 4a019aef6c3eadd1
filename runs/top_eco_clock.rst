Top: far clock sinks and the last sign-off misses
================================================

The top's whole sign-off run of 2026-12-24 18:09 (run ``base`` from trial
``t7``) ended SIGNOFF FAIL with three misses: one clock pin over the slew limit,
DRC M4.W.3 at the partitions' spine-side edge, and the gate-level simulation of
``reset_access`` at one seed. Each had its own cause.

Clock pin slew
--------------

``u_reset_pipe/way_rst_n`` had 60.69 ps at TT against 60. Ungated flops at the
top are few in the north of the spine, and the tree builder had hung this one on
``clknet_leaf_43_fclk_regs``, whose BUFx12f and twenty other flops sat 81 um
away. The ECO's clock pass sizes drivers above 75 ps at SS and left it, since
on a wire-bound net the slew rises less from TT to SS than on a load-bound one.
A probe of the routed database found four more registers over 60 um from their
leaf driver (``u_ahb_registers/outstanding_seen[24]``, ``[30]`` at 93 to 95 um,
``u_beat_merge/settle_expect[3][2]``, ``settle_select[3][0]`` at 80 to 82 um),
under the limit but on the same kind of wire.

The ECO (``flow/common/eco.tcl``, FAR CLOCK SINKS) now gives a register over
``ECO_CLOCK_FAR_UM`` (60 um on the top) from its leaf driver a BUFx4f of its
own beside it. The same pass also stopped sizing drivers for the slew at the
input of a clock buffer: it had sized the root delay buffer of the register
tree twice (BUFx2 to BUFx3 to BUFx4, for 241.9 and then 185.4 ps at the input
of the buffer that it drives), which only made the spine's clock earlier.

DRC
---

The M4.W.3 markers were the fragment table's supply vias inside the
partitions, not top wiring (``table_vias.rst``). The partition got its split
vias and its GDS again; the top's GDS was merged again from it.

Gate-level simulation
---------------------

The bench chose its reset moment at a fixed event and then required reads
outstanding at the memories; with three memories left at zero latency by the
case before, whether a read was outstanding at that cycle depended on the seed.
The bench now waits for a cycle with commands waiting, beats owed and reads
outstanding, and fails if none comes within 400 cycles. The RTL bench passes
``reset,reset_access`` at seeds 1 to 3 with random, zero and one initial
values.

Second ECO round (``6_eco_2``)
------------------------------

From the final database of 18:09, at 8 threads::

   [INFO FLW-0803] Far clock sinks: 5 given their own buffer: {u_reset_pipe/way_rst_n$_DFF_P_ on clknet_leaf_43_fclk_regs} ...
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0790] ECO: 34 nets changed

The router went from 23,542 violations to 0 in nine rounds, and the threshold
swap found nothing under 3 ps (worst setup 4.83 ps, hold 4.07 ps on the
extracted parasitics).

The whole sign-off run of 21:26 with ``--record`` on it passed every check
except three that failed on their pending rows alone, which had nothing left
under them::

   FAIL  gatesim      24 of 25 items passed, 1792 s
           fail pending/*: nothing fails under the pending row gather_splitter:gatesim: remove the row
   FAIL  clocks       10 of 11 items passed, 2779 s
   slew/func/TT pass 38.403 ps (at most 60), u_stride_walker/g_context[14].fields[25]$_DFF_P_/CLK; 0 of 11338 pins over
   FAIL  drc          3 of 4 items passed, 3578 s
           note: 148297 markers lie in 17 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - 18:09
     - 21:26
   * - Setup, worst (SS)
     - +4.9 ps
     - +7.8 ps (``u_way0/scan_out[7]`` to ``scan_out[15]``)
   * - Hold, worst
     - +7.6 ps
     - +4.1 ps
   * - Clock pin slew at TT
     - 60.69 ps, 1 pin over
     - 38.4 ps, none over
   * - DRC rules beyond a stock block's
     - M4.W.3, 202 markers
     - none
   * - Gate-level simulation
     - ``reset_access`` fails at seed 3
     - 24 of 24 tests pass
   * - Standard-cell area
     - 7,700 um²
     - 7,701.7 um²

Flat clock window (trial ``e3``)
--------------------------------

The flat clock skew was 106.3 ps at SS against 100: spine flops from 366.8 ps,
partition flops to 473.1 ps. The tree stage lands the partitions' flop mean on
a high percentile of the spine and lifts only leaf groups whose mean lies over
30 ps early, so after routing 80 spine flops (53 in ``u_ahb_registers``, 25 in
``u_beat_merge``) still lay under 373.1 ps. The ECO's new pass (FLAT CLOCK
WINDOW) puts a BUFx2 ahead of the driver of each leaf whose earliest flop lies
over ``ECO_CLOCK_EARLY_PS`` (63 ps) before the partitions' flop mean, read as the
partition clock pins' arrival plus the view's mean insertion.

Trial ``e3`` ran it as a third ECO round on a copy of ``base`` after the second
(21:26, 8 threads)::

   [INFO FLW-0805] Flat clock window, round 0: target 440.7 ps, floor 377.7 ps, 9 leaves lifted
   [INFO FLW-0805] Flat clock window, round 1: target 440.7 ps, floor 377.7 ps, 2 leaves lifted

The router reached 0 in eight rounds. The flow's functional-mode timing read
-0.5 ps on ``scan_out[15]`` (``u_way0/scan_out[7]`` through one BUFx6f_SL to the
port), which the swap could not take. The own flat checks on it
(``build/own_signoff/timing_e3``, the partition's final database as in
``base``)::

   clock skew (max - min arrival), slow             94.6 ps
   flops min / max, slow                            378.2 / 472.8 ps
   func   slow        -16.7      -33.3      2
   largest flat to view difference, fast            5.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``e3``
   * - Flat skew at SS
     - 106.3 ps :sup:`1`
     - 94.6 ps
   * - Spine flops at SS
     - 366.8 to 447.0 ps :sup:`1`
     - 378.2 to 450.7 ps
   * - Flat setup at SS
     - -18.0 ps :sup:`1`
     - -16.7 ps
   * - Top setup, flow's reading
     - +4.8 ps
     - -0.5 ps
   * - Top setup, sign-off
     - +7.8 ps
     - +8.2 ps

1. ``make signoff-own`` of 17:39 on the database before the second ECO round;
   after it (23:28) the flat skew was 102.5 ps and flat setup -13.3 ps.

The flat setup miss is not a question of skew. The input budget of
``ret_ready`` counts from the clock's mean arrival, which the flat assembly
takes over 38,166 flops (436 ps) and the top's own sign-off over the spine's
11,338 (about 400 ps); the two capturing flops in ``u_return_pipe`` are clocked
near the spine's mean. The spine as a whole lands about 46 ps before the
partitions' flops, where the plan's clock budget puts every sink in one window.
Delaying the spine's root by that much would bring the two means together; it
was not tried.

A whole sign-off run of ``e3`` under a copy of the configuration that named its
files (22:53 to 23:59, not recorded) passed every check: setup +8.2 ps at SS
(``scan_out[15]``), hold +9.0 ps at FF, clock pin slew 38.0 ps at TT, DRC with
no rule beyond a stock block's. Trial ``e3`` then became run ``base`` (the
second round's result is kept as ``base_eco2``) and had its whole run with the
project's configuration and ``--record`` from 2026-12-25 00:00
(``signoff.rst``).
