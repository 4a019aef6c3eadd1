Partition views against flat clock insertion
============================================

The model insertion check compares the flop and SRAM insertion that the
partition's views state with the same arrivals in flat timing of the four
copies. On the views written from the first pass's ``6_final.odb`` it failed
in every copy, with the same offset for every flop and SRAM pin::

    u_way0  flop   6560   265.0 (-21.9)   313.3 (-21.7)   443.6 (-21.9)
    u_way0  flop   6560   152.9 (-27.0)   185.9 (-26.8)   299.8 (-27.0)

Cause
-----

The views were already written without ``set_driving_cell`` (``timing_views``
in the partition SDC), so the driving cell was not the cause. The derates and
the SPEF are the same in both sessions, and a real input slew at the clock pin
would make the view later, not earlier. An offset that is equal at every sink
points at the common part of the tree, and there the two figures count from
different places:

- The view counts from the partition port ``fclk`` at 0 ps.
- Flat timing has no arrival at a hierarchical pin, so it counts from the
  earliest input on the net behind it, the root buffers.

The port sits at (127, 2) um and the root buffers at (44, 61) and (44, 38) um,
so the wire between them is counted by the view alone. Driven by an ideal
source in the partition session it takes 27.1 to 28.8 ps at SS and 28.0 to
29.9 ps at FF::

    LOAD clock_delay9509/A BUFx2_ASAP7_75t_L arr 27.116989 slew 81.865540
    LOAD clkbuf_regs_0_fclk/A BUFx12f_ASAP7_75t_L arr 28.768295 slew 86.850792

Less that wire, the views lie 5 to 6 ps under flat at SS and about 1 ps at FF,
which is the root buffers' own delay with the slower slew that the top's tree
gives them.

Fix
---

``views.tcl`` now states the flop and SRAM insertion from the earliest root
buffer input, as flat timing counts it, and writes the arrivals at the root
buffers from the pin on a line of their own (``root``). The Liberty models are
unchanged, byte for byte, and their clock tree path still counts from the
pin. The three views were written again from the first pass's
``6_final.odb``, one session a corner.

Result
------

The model insertion check on the rebuilt views, with flat timing from the
first pass's final netlists and SPEFs of both levels (``build/own_signoff/timing``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Views before
     - Views after
   * - SS
     - 20.9 to 22.5 ps above flat
     - 4.6 to 6.2 ps below flat
   * - FF
     - 26.4 to 27.2 ps above flat
     - 0.8 to 1.6 ps below flat

The check passes at both corners. The root wire itself is still long, with
82 to 87 ps of slew at the root buffer inputs at SS even from an ideal source,
so the root buffers would sit better near the port.
