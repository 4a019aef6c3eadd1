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

Counting both sides from the root buffers would pass the check, and the first
change to ``views.tcl`` did only that. A top timed on those views still puts the
partition's flops late, because the wire is counted twice there. The Liberty
gives ``fclk`` the whole capacitance of that net (23.45 fF at SS), so the top
already times the wire up to the pin with it. The model's clock tree path then
adds the same wire again from an ideal source. In a top session on the views
the pin arrives at 193.5 to 206.3 ps at SS and 120.2 to 132.6 ps at FF, about
where flat timing reaches the root buffers (185.0 to 191.8 and 122.8 to
129.3 ps).

``views.tcl`` now reads the clock pin's net again after the SPEF, with every
resistance at 0.001 ohm and the capacitance kept, and gives the pin the slew
that the wire gave the root buffers (86.9 ps at SS, 90.1 ps at FF) as its
input transition. The model's clock paths then start at the root buffers, and
its ``max_clock_tree_path`` at SS falls from 443.4 to 416.0 ps. The pin
capacitance is unchanged. The insertion statement counts from the root buffer
inputs, as flat timing does, and lists their arrival from the pin (now 0 ps)
on its own line. The three views were written again from the first pass's
``6_final.odb``, one session a corner.

Result
------

The model insertion check on the rebuilt views, with flat timing from the
first pass's final netlists and SPEFs of both levels (``build/own_signoff/timing``),
and the earliest flop of each copy as a top on the views sees it (pin arrival
plus the view's insertion) against flat timing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Views before
     - Views after
   * - Model insertion check, SS
     - views 20.9 to 22.5 ps above flat
     - views 6.5 to 7.7 ps below flat
   * - Model insertion check, FF
     - views 26.4 to 27.2 ps above flat
     - views 2.5 to 3.3 ps below flat
   * - Top on the views against flat, earliest flop, SS
     - +30.9 to +35.6 ps
     - +2.2 to +6.9 ps
   * - Top on the views against flat, earliest flop, FF
     - +24.5 to +29.8 ps
     - -5.3 to -0.1 ps

The check passes at both corners. The top's own timing on the new views was
not run, only its arrival at the partition pins. The top was built and
balanced on the old views, so its next build will see the partition flops
about 28 ps earlier. The root wire itself is still long, with 87 to 90 ps of
slew at the root buffers even from an ideal source, so the root buffers would
sit better near the port.
