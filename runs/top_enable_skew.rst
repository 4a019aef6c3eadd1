Top return port: gate enable skew
=================================

Run ``gather_splitter`` ``base`` of 2026-12-24 01:28, from synthesis at 4
threads, on the partition's views from its tree stage (run ``base`` of 01:19,
views written after the fix recorded in "Partition clock root and tree-stage views": 329.1 ps of mean flop
insertion at SS). Figures are OpenSTA at SS in the functional mode with
placement parasitics at the tree stage and global-route parasitics after it.

Clock
-----

::

  [INFO FLW-0772] Partition flop insertion taken as 329.1 ps
  [INFO FLW-0775] Spine flops 477.7 to 520.6 ps, partition pins 158.8 to 159.3 ps, partition flops at 488.2 ps

The trunk reaches the partition pins in 159 ps, so the spine's own tree was
delayed at its root to meet the partition flops.

Worst path
----------

The tree stage ended at -36.8 ps on the enables of the return port's output
clock gate clones, as in trial ``t4``:

::

                      490.5  490.5   clock network delay (propagated)
                      720.0 1210.5 v input external delay
     1    4.6   32.0   15.5 1226.1 v ret_ready (in)
     ...
     5    7.8   13.1   28.1 1459.0 v clone6932/Y (BUFx12f_ASAP7_75t_SL)
                14.1    1.9 1460.9 v u_return_pipe/u_output_gate/u_cell_clone25/ENA (ICGx4_ASAP7_75t_L)
                     1111.0 1111.0   clock fclk (rise edge)
                      384.1 1495.1   clock network delay (propagated)
                      -36.5 1425.7   library setup time
                             -35.3   slack (VIOLATED)

The input budget counts from the flops' mean clock (490.5 ps), while the
gate's early clock with the derate is 384.1 ps: the gate delay and the 5%
derate on a 450 ps insertion, with no common path to remove, since the path
starts at a port. The gate's flops launch ``ret_data``, which had 26.6 ps of
setup to spare at the output.

Fix
---

``post_clock_tree.tcl`` now delays the clock of each gate whose enable misses
setup by one ``BUFx2`` a round, for up to four rounds, while every path from the
gate's flops keeps 10 ps. Timing repair follows and can size up the cells on
the output paths, which had had no reason to be repaired before.

::

  [INFO FLW-0776] Enable skew round 0: 25 clock gates delayed, 2 held by their flops' slack
  [INFO FLW-0776] Enable skew round 1: 22 clock gates delayed, 3 held by their flops' slack
  [INFO FLW-0776] Enable skew round 2: 15 clock gates delayed, 6 held by their flops' slack
  [INFO FLW-0776] Enable skew round 3: 15 clock gates delayed, 6 held by their flops' slack

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Tree stage, worst setup
     - -36.8 ps (28 endpoints)
     - -9.0 ps (7 endpoints)
   * - Global-route stage, worst setup
     - not run
     - -9.9 ps (4 endpoints, TNS -11.1 ps)
   * - Hold buffers, tree stage
     - 1,029
     - 643

The last misses are the gates held by their flops' output slack. Global
routing of this top converged with no overflow after one extra round
(``t4`` had taken all thirty).
