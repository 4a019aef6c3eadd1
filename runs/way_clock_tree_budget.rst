Partition clock tree to the flat budget
=======================================

Trials of 2026-12-23 from 18:50, as flow variants ``c1`` to ``c3`` beside the
partition's runs, each from the first pass's placement (``c2``, ``c3``) or from
its floorplan (``c1``), to the tree stage and global route at 4 threads. The
goal was a partition tree that fits the flat window of the plan (Clocking):
every sink within about 40 ps, and an insertion near 300 ps so that the flat
figure stays under 595 ps.

Where the insertion went
------------------------

On the second pass's tree (``p9``) the latest sink at the trial route was a
``tail_q`` flop of ``delivery`` in the south-east corner, 414.0 ps from the
partition pin at SS. Its clock path, from the global-route stage's database:

::

     3   13.0   20.6   25.0  175.7 ^ clktap_east/Y (BUFx12f_ASAP7_75t_L)
     ...
     4   24.9   34.4   24.8  284.5 ^ clkbuf_leaf_11_fclk_east/Y (BUFx12f_ASAP7_75t_L)
     1    3.4   56.2   71.5  356.0 ^ u_delivery/_40823_/GCLK (ICGx1_ASAP7_75t_R)
     2    7.9   16.3   29.8  385.9 ^ clkbuf_0_u_delivery/_21411_/Y (BUFx12f_ASAP7_75t_L)
     4   10.2   17.9   24.0  409.9 ^ clkbuf_1_1__f_u_delivery/_21411_/Y (BUFx12f_ASAP7_75t_L)
                21.0    4.1  414.0 ^ u_delivery/tail_q[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The RVT ``ICGx1`` took 71.5 ps, and the tree builder had put two levels of
``BUFx12f`` below a gate that clocks six flops. Of the partition's 207 gates,
192 clock 4 to 7 flops (median span 11 um), and each had three ``BUFx12f``
below it. Every other branch was padded up to this one. The south-east corner
tile (100 to 126 um by 1 to 13 um) held 181 ``BUFx12f`` and 58 gates among 305
flops, at 78% cell utilization, and 2,851 of the 5,807 router violations of the
second pass's routed layout (``p4``) lay in that corner and the tile north of
it.

Changes and figures
-------------------

``pre_cts.tcl`` now swaps every gate to the LVT ``ICGx3`` (same pins, 0.03
um² more) and hands the tree builder only the gated nets of more than 12 flops
or more than 25 um of span; 140 gates drive their flops themselves. With
``CLOCK_SPLIT_CLONE_FLOPS`` at 8, a gate with 8 or more flops on the far side of
the column is cloned there (two gates: ``u_frag_gate``, 27 of 56 flops east,
and one ``delivery`` gate with 12).

.. list-table::
   :header-rows: 1

   * - Variant
     - Balanced tree (ps)
     - Trial-route tree (ps)
     - Hold buffers, tree stage
     - Trial-route wire (um)
     - Global-route stage setup (ps)
   * - ``p9`` split by the column
     - 346.3 to 383.6
     - 361.8 to 417.2
     - 31 :sup:`1`
     - 557,791
     - +3.83
   * - ``c2`` small gates direct, ``ICGx3``
     - 267.0 to 301.6
     - 280.0 to 399.4
     - 129
     - 579,359
     - -1.68
   * - ``c3`` as ``c2``, gates cloned across the column
     - 272.9 to 307.8
     - 284.6 to 322.8
     - 711
     - 556,303
     - -21.97

:sup:`1` The tree stage's own repair; the stage inserted more before it.

In ``c2`` the latest sinks were the fragment port registers, whose gate's net
still crossed the column. ``c3`` closes that, and its spread on the trial
route is 38.2 ps against 55.4 ps for ``p9``. The ``c3`` setup at the global-route
stage is worse than ``c2``'s and was not traced before the full run was
started; the stage's repair log ended at 5.2 ps on its own margin with 708
endpoints repaired. The settings of ``c3`` went into the flow.

Fragment port registers at placement (not kept)
-----------------------------------------------

The fragment port's pin registers were first to be kept beside their pins at
placement, as the cause of the crossing gated net, before the clone was tried.

- As an inclusive region during global placement, the group never converged:
  its overflow stayed at 1.09 until ``[ERROR GPL-0305] RePlAce diverged during
  gradient descent calculation``.
- Moved into a region after global placement and legalized there, the
  displaced logic packed into a block below the fragment table and global
  routing overflowed after 30 extra rounds (``[ERROR GRT-0116]``, 644,761 um
  of wire against 557,791 um).
- Placed in columns beside their pins and fixed through global placement, the
  rest of the placement changed (the fragment intake moved north-east), and
  the trial global route was still in its 17th extra round against overflow
  when it was stopped.

Neither was kept, and the gated net is split at the tree stage instead.
