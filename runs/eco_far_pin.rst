Partition ECO rounds that could not stand: one far pin
======================================================

Trial ``i2`` of 2026-12-25 (``make way-eco`` as committed at ``ea764cc``, on
the final report of trial ``p3``'s route, 8 threads) routed the whole
partition again in each of its three rounds, about 45 to 54 minutes each. The
rule that lets a round stand asks that the slew and clock passes change no
cell, and every round's slew pass sized up one driver.

What the rounds printed
-----------------------

::

  round 1  [INFO FLW-0792] Slew pass 1: 51 pins over the limit
           [INFO FLW-0798] Wire-bound nets: 1 split with 6 buffers; 1 left with too little slack: net8429
  round 2  [INFO FLW-0792] Slew pass 1: 1 pins over the limit
           [INFO FLW-0793] Slew: 1 drivers sized up; no larger cell for 0:
           [INFO FLW-0798] Wire-bound nets: 0 split with 0 buffers; 1 left with too little slack: net8429
  round 3  the same three lines

The net, read on round 2's final database (``probe_net`` session, slow corner,
extracted parasitics, functional mode)
-----------------------------------------------------------------------------

::

  u_delivery/_21780_/B1                 320.00  344.39  -24.39 (VIOLATED)
  Net net8429
   Wire capacitance: 39.60
   Number of loads: 11
   place8438/Y output (BUFx8_ASAP7_75t_SL) (98, 44)
   u_delivery/_21780_/B1 input (OA22x2_ASAP7_75t_SL) 0.45-0.51 (44, 67)
  far pin slack max 65.589760

The driver (``place8438``, fed by ``u_delivery/advance_one_hot_q[8]``) stands
beside ten of its loads; the eleventh, ``u_delivery/_21780_/B1``, is 77 um
away, and the wire's resistance sets its slew, so a larger driver did not bring
it under 320 ps. The split of wire-bound nets needs 60 ps
(``ECO_SPLIT_SLACK_PS``) at the driver, which has 36.9 ps through its worst
load (to ``u_delivery/beat_error``), so the net was left alone. The path
through the far pin itself has 65.6 ps.

Second fault found on the way
-----------------------------

A first run of the new code on the same database stopped with
``invalid command name "NULL"``: the split's buffers were named from a count
that starts at zero in every round, and ``eco_split_0`` already stood from
round 1, so ``odb::dbInst_create`` returned NULL. Any second round that split a
net, or that gave a far clock sink or an early leaf its buffer, would have
stopped the same way.

Fix
---

- A pin over the limit on a net that cannot be split as a whole (one load, or
  too little slack at the driver) gets a buffer of its own (``ECO_SPLIT_CELL``)
  halfway between the driver and the pin, where the path through that pin has
  ``ECO_SPLIT_SLACK_PS`` to spare. Halving the wire on each side quarters its
  RC. The pass runs after the setup repair, so that it reads the slack that the
  route will see, and its log lists the pins (``FLW-0815``).
- The slew pass sizes a driver up one step at a time while each step takes at
  least 5% (``ECO_SLEW_STEP_GAIN``) off its net's worst pin. A step that takes
  less is taken back, and the net is left to the wire-bound passes.
- A round stands only if no far pin has the slack for its buffer.
- New ECO buffers take the first name that no earlier round used.
- A round that stands writes ``eco_stands`` in the results folder. The make
  targets then skip that round's two reports, its threshold swap and the rounds
  after it: on trial ``i2`` these cost about 15 minutes a round.

Commit ``09237be`` had the far pin pass before the setup repair. In the first
round of the clean-checkout run of 2026-12-25 07:36 (from the same route as
``p3``) it found the pin without the slack there::

  [INFO FLW-0798] Wire-bound nets: 1 split, 0 far pins buffered, 6 buffers; 1 left with too little slack: net8429

The passes as they now stand, run on trial ``i2``'s round 2 database up to the
hold repair (a copy of ``eco.tcl`` that stops there, 2 threads)::

  [INFO FLW-0792] Slew pass 1: 1 pins over the limit
  [INFO FLW-0792] Slew pass 2: 1 pins over the limit
  [INFO FLW-0793] Slew: 0 drivers sized up; 1 set back, their nets wire-bound: place8438; no larger cell for 0:
  [INFO FLW-0798] Wire-bound nets: 0 split with 0 buffers; 1 left to the far pin pass: net8429; 0 without a driver:
  [INFO FLW-0815] Far pins: 1 buffered halfway from their driver: u_delivery/_21780_/B1; 0 left with too little slack:

The new net has no parasitics in that session, so the pin's routed slew is read
only after the next route, which has not been run on this code.
