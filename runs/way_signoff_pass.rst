Partition to SIGNOFF PASS: clock pin slew pass, ECO margin and threshold swap
=============================================================================

Runs of 2026-12-24 from 14:40 on, on run ``base`` of the partition (trial
``p3``: placement of 01:19, tree of trial ``p2``, two whole-route ECO rounds
that had left setup at -5.7 ps on 9 endpoints and clock pin slew at 62.4 ps
at TT on 2 pins, sign-off of 12:34). Figures are the flow's own reports unless
sign-off is named.

Clock pin slew
--------------

The one leaf over the limit was load-bound, not wire-bound: a BUFx12f with two
SRAM clock pins (25 fF each), a dummy clock load and ten flops on 5 fF of
wire. The ECO session loads SS and FF, not TT, where the limit applies; on the
12:34 sign-off, clock pins over 50 ps at TT had 1.30 to 1.45 times that slew at
SS, so the ECO sizes up the driver of any clock sink over 75 ps at SS:

::

  [INFO FLW-0789] Clock pin slew 86.1 ps at the slow corner on clknet_leaf_75_fclk_east_regs: BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L
  [INFO FLW-0788] Clock pin slew: 1 drivers sized up; no larger cell for 0:

Sign-off of 15:18 (``--out build/signoff/gather_way_r3``, after that round):
clock pin slew within 60 ps at TT (the pending row had nothing under it).

Setup: what the ECO's repair reads
----------------------------------

The third round (``make``'s ECO stage, ``ECO_SETUP_MARGIN_PS = 20``):

::

  ECO start                worst slack max -5.70
  ECO repaired             worst slack max 20.49   (19 cells resized, 3 pin swaps, 7 hold fixes)
  [INFO FLW-0795] ECO: wires of 39014 nets destroyed for the route
  [INFO DRT-0199]   Number of violations = 0.
  6_finish                 worst slack max -3.63   tns max -11.62   setup violation count 7

The whole route was not what lost the 24 ps. The same path, read from the
databases before and after the round with their own SPEF (an analysis session
at the slow corner):

::

  before the round   u_delivery/place7492/Y  85 loads 60.10 fF  75.34 ps   successor_q[57]  +1.28 ps
  after the round    u_delivery/place7492/Y  85 loads 60.44 fF  76.16 ps   successor_q[57]  -3.63 ps

The repair itself reads too much: once the resizer changes a cell it drops the
extracted parasitics of the cell's nets and times them with wire load models,
which this kit does not have (``EST-0027``), that is, with no wire. The
85-load net's 18 fF of wire vanished from the repair's view.

Threshold swap
--------------

The flavours of an ASAP7 cell share outline and pins, so a swap keeps every
wire and the extracted parasitics stay valid. ``flow/common/vt_swap.tcl`` swaps
cells on the paths under 3 ps to SLVT, keeping a swap only if the endpoint
gains and the worst hold slack at FF stays at 2 ps or above:

::

  VT swap start: worst setup -3.63 ps, worst hold 7.63 ps
  [INFO FLW-0780] VT swap round 1: 31 endpoints under 3 ps
  [INFO FLW-0780] VT swap round 2: 0 endpoints under 3 ps
  [INFO FLW-0781] VT swap: 3 cells swapped, 0 trials taken back
    swapped u_delivery/place7492 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
    swapped u_delivery/_21893_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_SL
    swapped u_delivery/place7503 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
  VT swap end: worst setup 4.75 ps, worst hold 7.63 ps

The final report, extracted again from the swapped database, read the same:
``worst slack max 4.75``, ``tns max 0.00``, no slew, capacitance, setup or hold
violation.

Sign-off
--------

``signoff run signoff/gather_way.toml --record`` from 15:34 (10 min 22 s):

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       11 of 11 items passed
  PASS  electrical   13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS gather_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 12:34 (two rounds)
     - 15:34 (third round and swap)
     - Limit
   * - Setup, func SS
     - -5.7 ps, 9 endpoints
     - +4.7 ps
     - 0
   * - Hold, func FF
     - +3.4 ps
     - +4.1 ps
     - 0
   * - Clock pin slew, TT
     - 62.4 ps, 2 pins
     - 53.1 ps
     - 60 ps
   * - Port register skew, SS
     - 14.8 ps
     - 14.4 ps
     - 55.6 ps
   * - Clock skew
     - 39.0 ps
     - 41.4 ps
     -
   * - Worst slew, SS
     - 0.299 ns
     - 0.296 ns
     - 0.32 ns
   * - IR drop
     - 0.36%
     - 0.36%
     - 0.5%
   * - Power
     - 33.73 mW
     - 33.73 mW
     -

Power is sign-off's at TT, on the activity of ``u_way0`` in the bench's
``workload`` run over the whole run, and rests on the SRAMs' typical-only views.

``make way-eco`` now runs two whole-route rounds, each with the clock pin slew
pass and the 20 ps margin, and the threshold swap after them. This database
had its first two rounds before the clock pass and margin existed, hence its
third; a ``make signoff`` from a clean checkout has not been run with the new
stage.
