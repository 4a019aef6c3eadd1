Top tree stage on the RTL with the review fixes
===============================================

Run ``t4`` of 2026-12-23 21:02, from synthesis to the tree stage at 4 threads,
on the partition views written from the tree stage of the partition's run
``base`` of 20:20 (the RTL with the fixes of review findings R9 to R13 and the
partition clock tree of runs/way_clock_tree_budget.rst). The top's flow had
the fixes of runs/top_tree_fixes.rst. Its global route was stopped in its
second route's extra rounds against overflow (the stage's trial route had
taken all 30 and dropped the non-default rule of ``fclk_regs``,
``[WARNING GRT-0273]``), so the figures below are the tree stage's, with
placement parasitics and propagated clocks at SS. They rest on a partition
view from its tree stage, which the sign-off tool's notes on closing say can differ from
the routed partition's by tens of ps.

Clock
-----

The views now count the partition's insertion from its root buffer inputs
(232.5 ps mean at SS), and the top's trunk balanced to that:

::

  [INFO FLW-0775] Spine flops 408.4 to 448.8 ps, partition pins 186.8 to 187.2 ps, partition flops at 419.5 ps
  [INFO RSZ-0032] Inserted 1517 hold buffers.

The top of 06:06, on the first pass's views, had spine flops at 536.7 to
572.4 ps, partition flops at 547.5 ps and 8,171 hold buffers at this stage.

Crossings of review finding R12
-------------------------------

Worst setup slack at SS into or through each path that the flat run of the
first pass found over the cycle:

.. list-table::
   :header-rows: 1

   * - Path
     - First pass, sign-off (extracted)
     - ``t4`` tree stage
   * - Merge into ``u_return_pipe/middle_beat``
     - -110.7 ps
     - +16.5 ps
   * - Through ``beat_source`` into ``u_beat_merge``
     - -70.9 ps (flat)
     - +437.4 ps
   * - Through ``frag_token``
     - -76.6 ps (flat)
     - +38.4 ps
   * - Through ``tok_in_source``
     - over the budget
     - +18.3 ps
   * - Into the router's ``free`` flops
     -
     - +63.6 ps

The first pass's figures are extracted and these are placement estimates, so
the comparison shows the structure, not the final slack; flat extracted setup
on these paths has not been run on this RTL.

Worst path
----------

The stage ends at -52.5 ps on the enables of the return port's output clock
gate clones, from ``ret_ready``:

::

  720.0 1142.5 v input external delay
   23.9 1166.4 v ret_ready (in)
  ...
    6.5 1419.0 v u_return_pipe/u_output_gate/u_cell_clone25/ENA (ICGx4_ASAP7_75t_L)
  329.0 1440.0   clock network delay (propagated)
  -40.5 1366.5   library setup time

The input delay is taken from the flops' clock (422.5 ps), while the gate
clones clock at 329.0 ps, so the gate loses 93 ps against a flop on the same
input. Delaying the clones' clock to the flops' or shortening the six cells
between ``ret_ready`` and the enables is open.
