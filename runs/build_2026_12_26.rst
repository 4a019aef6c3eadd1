Clean-checkout build of 2026-12-26
==================================

The build folder of the earlier runs went with the machine again, so both
levels were built from a clean clone in a build folder of their own. The
partition was placed and routed at commit fe2f3c4 (``make way-place
way-route way-route-views``, 14 threads, from 02:20), the same RTL and flow as
the build of 418d8bf, and gave the same figures to the last digit. The clone
was then moved forward to take the ECO changes below, which touch only
``flow/common/eco.tcl`` and the ECO settings, so no earlier stage ran again.

Partition to its route
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to the tree stage
     - 15 min
     - setup +5.1 ps, hold +7.5 ps after the tree stage's repair
   * - Global route with its repair
     - 18.9 min
     - 523,910 um, no overflow
   * - Detailed route
     - 34.7 min
     - 0 violations, 438,754 um
   * - Routed final report
     - 3.6 min
     - setup -70.0 ps (TNS -4,408 ps), 32 pins over the slew limit

The global route stage's own repair ends with its timing repair, which left
30 pins over the 320 ps slew limit, all in ``delivery``. Timed in the
functional mode on the global route's parasitics, the worst of them was
already at 677 ps (``u_delivery/_27505_/B1``, a BUFx3 with 8 loads and 224 ps
of wire delay to that pin), and the worst setup path at -3.0 ps. After the
route the worst path, ``u_delivery/advance_one_hot_q[56]`` to
``u_delivery/seq_q[297]``, had 221 ps of wire delay on its nets.

Partition ECO
-------------

Round 1 (commit 5b9c033) split every wire-bound net with three or more pins
over the limit, whatever its slack, into clusters of up to 12 loads within
30 um, each behind a BUFx4f at its centre, and left the clusters near the
driver on its net::

    [INFO FLW-0798] Wire-bound nets: 5 split with 31 buffers, 4 of them for their far pins without the slack: u_delivery/net6378 u_delivery/net6317 u_delivery/net6310 u_delivery/net8199; 0 left to the far pin pass

Its setup repair (172 cells, 137 of them threshold swaps) and 58 hold
buffers estimated +20.1 ps and +8.0 ps. The whole level routed to 0 in about
50 minutes at 8 threads, beside the top's layout, and read -27.5 ps; the
threshold swap (5 cells) took it to +4.2 ps and hold +5.5 ps. Eleven pins were
still over the slew limit, ten of them the new buffers' inputs on the west
side of the reorder buffer column::

    eco_split_10/A                        320.00  494.07 -174.07 (VIOLATED)
    eco_split_13/A                        320.00  493.95 -173.95 (VIOLATED)

The drivers of those nets stand east of the column (``place6326`` at
85.7, 40.0 um), and the buffers at the clusters' centres each took a wire of
their own across it, 50 to 87 um long: ``u_delivery/net6317`` kept 61.6 fF and
9.25 kOhm on eight buffer inputs.

The make run was stopped at the start of round 2, and the split changed
(commit 74290a1): only the pins over the limit move, in clusters within
60 um, each behind a buffer at the point of its bounding box nearest the
driver, so that a single wire crosses to each cluster. Rounds 2 and 3 then ran
the commands of ``make way-eco`` by hand from the database of round 1.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Routed
     - After the threshold swap
   * - 1
     - 31 split buffers, 172 cells sized, 58 hold buffers
     - setup -27.5 ps, 11 slew pins
     - setup +4.2 ps, hold +5.5 ps
   * - 2
     - 2 split buffers (``net6378``, ``net6317``), 1 far pin buffer
       (``eco_split_30``), 19 cells sized, 14 hold buffers; one clock leaf
       sized up to BUFx24
     - setup +4.2 ps, no slew, capacitance, setup or hold violation
     - nothing to swap; setup +4.2 ps, hold +7.2 ps
   * - 3
     - none
     - the round stood: ``ECO: setup 4.2 ps, hold 7.2 ps, no cell changed``
     -

Round 2 routed to 0 in about 60 minutes at 8 threads. The figures in this
section are the flow's own, in the functional mode.

Partition sign-off
------------------

The whole sign-off run of the final database, ``signoff run
signoff/gather_way.toml -j 8 --record`` from 06:09 (the make run's own
sign-off step had been started at 06:00 with pending rows that no longer
failed, and was stopped)::

    SIGNOFF OPEN gather_way (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, functional mode, SS
     - +4.2 ps, ``u_delivery/advance_more_q`` to ``u_delivery/successor_q[72]``
   * - Hold, FF
     - +7.1 ps, ``m_axi_rdata[133]`` to a reorder buffer data register
   * - Port register skew from the mean, SS
     - 20.8 ps (at most 55.6 ps)
   * - Clock pin slew, TT
     - 73.9 ps on ``u_delivery/intake_last_q`` (at most 60 ps), 5 pins over: open
   * - Slew, every mode and corner
     - no pin over; worst 308.6 ps at ``eco_split_18/A``
   * - IR drop from the steady window (514 to 3,402 ns)
     - 0.38% VSS, 0.36% VDD (at most 0.5%)
   * - Power, workload at TT
     - 33.99 mW
   * - Mutants, all and control
     - 100% and 100%
   * - Line and branch coverage
     - 100% and 100%
   * - Cell area as sign-off counts it
     - 5,716.6 um²

The five slow clock pins hang on one leaf, ``clknet_leaf_59_fclk_east_regs``,
whose driver the ECO's clock pin pass sized from BUFx12f to BUFx24 over two
rounds (121.3 ps and then 92.4 ps at SS before each step, 84.1 ps after the
last). Its 19 loads lie within 24 um of the driver, and its extracted wire is
8.5 fF and 2.4 kOhm, yet the driver's own output reads 42 ps at TT. The cause
was not found in this run, and the miss stands in ``signoff/pending``.
