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
last). Its 19 loads lie within 24 um of the driver on 8.5 fF of wire, but two
of them are the clock pins of both fragment table macros, 25 fF each, which
the flow hangs on the nearest register leaf once the tree is built. The leaf
is therefore load-bound, and the driver's own output reads 42 ps at TT. The
macros need a leaf driver of their own; the miss stands in
``signoff/pending``.

Top
---

The top was first placed at 02:35 on the placed partition's ideal-clock views
(``make top-place CORES=2``), but ``make top-route-early`` synthesized and
placed it again at 03:35, since the routed partition's views are
prerequisites of its synthesis. It then ran at 7 threads beside the
partition's ECO, and gave the figures of the build of 418d8bf wherever the
thread count does not enter.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global placement
     - 6.1 min
     - converged with the step coefficient at 1.0
   * - Placement repair
     - 2.1 min
     - 154 slew violations, 483 buffers
   * - Tree stage
     - 12.1 min
     - setup -21.6 ps, hold +9.2 ps
   * - Global route with its repair
     - 10.8 min
     - 505,120 um, no overflow
   * - Detailed route (7 threads)
     - 59.9 min
     - 0 violations, 413,008 um

ECO round 1 ran from 05:20 at 7 threads on the views of the routed partition
from before its ECO, as the partition's rounds were still running. It found
235 pins over the slew limit, split four wire-bound nets with 58 buffers,
repaired six setup endpoints and added 57 hold buffers, and routed the whole
top again to 0 in about an hour. The final report, the threshold swap and
the GDS then read the partition's final views: the swap found nothing to
take, with setup +22.8 ps and hold +8.3 ps in the functional mode. The flow's
final report, which times ``scan_en`` free, still showed 39 pins over the slew
limit: four ``scan_out`` ports, up to 686.8 ps on ``scan_out[6]``, and 35 SE
pins of ``beat_merge`` registers of way 1 on the scan enable tree, up to
359.7 ps. The output buffer of ``scan_out[6]`` (a BUFx3) stands at y = 241.9 um,
next to its partition, while the port lies on the bottom edge, and the ECO's
slew pass looks only at cell pins, so it never saw the ports. The rounds that
``make top-eco`` would run next were not run in this build.

Top sign-off and the own scripts
--------------------------------

The whole sign-off run of the top, ``signoff run signoff/gather_splitter.toml
-j 10 --record`` from 06:40, beside ``make scan-shift four-state
signoff-timing``, then ``make signoff-physical``::

    SIGNOFF FAIL gather_splitter (not signed off): 28 passed; failed: electrical; open: levels; not applicable: frozen, antenna, rebuilt, record
        fail slew/func/SS: 35 pins over; worst u_beat_merge/g_way[1].g_entry[3].data[117]$_DFF_P_/SE 0.3597 ns (at most 0.32)

The electrical row of ``signoff/pending`` was entered after this run, and
levels is open because the partition's run is. Sign-off's 35 pins are the SE
pins; the four ``scan_out`` ports that the flow's report shows over the limit
are not among them.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, functional mode, SS
     - +28.8 ps, ``ret_ready`` to ``u_return_pipe/ret_last``
   * - Hold, FF
     - +9.0 ps, ``scan_in[33]`` to ``u_way3/scan_in[1]``
   * - Port register skew from the mean, SS
     - 27.4 ps (at most 55.6 ps)
   * - Clock pin slew, TT
     - 35.4 ps (at most 60 ps)
   * - IR drop from the steady window (516 to 3,414 ns)
     - 2.23% VDD, 2.10% VSS (at most 2.5%)
   * - Power, workload at TT, with four partitions at 33.99 mW
     - 151.75 mW
   * - Mutants, all and control
     - 96.7% and 90%
   * - Line and branch coverage
     - 100% and 100%

.. list-table::
   :header-rows: 1

   * - Own script
     - Result
   * - ``make scan-shift``
     - 48 of 48 chains, 814 s
   * - ``make four-state``
     - 0 failed
   * - ``make signoff-timing``
     - flat setup +4.2 ps at SS, hold +7.2 ps at FF; clock insertion
       453.4 ps and skew 69.2 ps at SS; model insertion within 8.8 ps of flat
   * - ``make signoff-physical``
     - hold buffers 4.4%, 1.2% and 3.6% of cell area, SLVT 10.7%, 16.2% and
       11.9% (partition, top, flat); utilization 54.03% at the floorplan;
       IR sum 2.41% VDD and 2.32% VSS against 3%

``make handoff`` then wrote and listed 45 views from the final databases and
both sign-off runs (07:31, ``views.txt`` names commit 74290a1, the clone's
commit from the partition's round 2 on). Not run in this build: the top's
rounds 2 and 3 of ``make top-eco`` and the release. The IR figures rise little over those of the
whole-run average on the RTL before R14 (2.21% and 2.09% at the top): the
steady window is 2,898 ns of the 3,818 ns run.

The landing checks (``.ci/run``) passed on commit 53c0410 from an empty build
folder with an empty HOME, 9 of 9 steps in 25 minutes; the commits after it
change only the README and this record.

Closing rounds
--------------

From 08:25 the same clone and build folder went on from the final databases
above, with the ECO of commit 60efb0c, which gives a load-bound clock leaf's
SRAM clock pins a tree buffer of their own (its first attempt below ran an
earlier state of that change). The partition's round 3, which had stood, ran
again on the round-2 database, and the top's rounds 2 and 3 of ``make
top-eco`` ran by hand. Each command was the make target's own.

The first attempt at the partition's round 3 (7 threads) put the new buffer at
the two macros' clock pins, on the west edge of the fragment table, and sized
no other clock driver, as the pass still started at 75 ps at SS::

    [INFO FLW-0817] Macro clock pins: 1 load-bound leaves gave theirs a buffer: {clknet_leaf_59_fclk_east_regs (2 pins)}

Its sign-off run (09:39, not recorded) passed clocks at 59.5 ps on
``clknet_leaf_31_fclk_east_regs`` and failed IR drop with 0.88% on VSS at the
new buffer, ``eco_clock_macro_0`` at (108.3, 69.7) um, against 0.5%. That
leaf had read 66.8 ps at SS before the round and 71.3 ps after its route,
1.2 times its TT figure. The cause of the drop at that spot was not traced.
The round was run again from the same database (8 threads) with the buffer
beside the leaf driver, where the BUFx24 stands, and the pass starting at
65 ps at SS::

    [INFO FLW-0789] Clock pin slew 66.1 ps at the slow corner on u_axi_read_master.g_queue\[4\].entry_clock_clone2: ICGx3_ASAP7_75t_L -> ICGx4_ASAP7_75t_L
    [INFO FLW-0789] Clock pin slew 68.8 ps at the slow corner on u_reorder_buffer/g_entry\[1\].entry_clock_clone2: ICGx3_ASAP7_75t_L -> ICGx4_ASAP7_75t_L
    [INFO FLW-0789] Clock pin slew 66.8 ps at the slow corner on clknet_leaf_31_fclk_east_regs: BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L
    [INFO FLW-0817] Macro clock pins: 1 load-bound leaves gave theirs a buffer: {clknet_leaf_59_fclk_east_regs (2 pins)}

The top's round 2 (8 threads) read the partition's final views of rounds 1 and
2, beside the partition's round. Its round 3 read the views of the partition's
final database and stood each time, so the top kept the database of its round
2 and took only a new GDS with the partition's.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Route
     - After the threshold swap (flow, functional mode)
   * - Partition 3, first attempt
     - macro clock buffer at the pins, 5 cells sized for setup, 7 hold
       buffers
     - 0 violations, 55.9 min
     - setup +5.7 ps, hold +2.0 ps
   * - Partition 3
     - macro clock buffer beside the leaf driver, 3 clock drivers sized,
       5 cells sized for setup, 8 hold buffers
     - 0 violations, 49.9 min
     - setup +8.1 ps, hold +2.8 ps
   * - Top 2
     - 42 pins over the slew limit: ``clone2637`` (the scan enable of way 1's
       merge) and ``wire2372`` split with 24 buffers, 16 hold buffers
     - 0 violations, 40.4 min
     - setup +20.2 ps, hold +8.9 ps
   * - Top 3, on each of the partition's new views
     - none
     - the round stood: ``ECO: setup 20.7 ps, hold 8.9 ps, no cell changed``
     -

The flow's final report of the top still shows the four ``scan_out`` ports over
the slew limit (686.2 ps on ``scan_out[6]``) and nothing else.

The partition's whole sign-off run, ``signoff run signoff/gather_way.toml -j 6
--record`` from 11:08::

    SIGNOFF PASS gather_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, functional mode, SS
     - +8.1 ps, ``u_delivery/forced_q`` to ``u_delivery/advance_next_q[2]``
   * - Hold, FF
     - +2.8 ps, ``u_delivery/beat_source[2]`` to ``u_delivery/next_way_q[10]/SI``
   * - Port register skew from the mean, SS
     - 27.1 ps (at most 55.6 ps)
   * - Clock pin slew, TT
     - 45.4 ps (at most 60 ps)
   * - Slew, every mode and corner
     - no pin over; worst 318.1 ps at ``eco_split_18/A``
   * - IR drop from the steady window
     - 0.36% VDD, 0.36% VSS (at most 0.5%), at the fragment table
   * - Power, workload at TT
     - 33.99 mW
   * - Mutants, all and control
     - 100% and 100%
   * - Cell area as sign-off counts it
     - 5,717.6 um²

The top's whole sign-off run, ``signoff run signoff/gather_splitter.toml -j 6
--record`` from 11:24 on the top's round-2 database with the new partition
GDS merged, beside ``make scan-shift four-state signoff-timing``, then ``make
signoff-physical``::

    SIGNOFF PASS gather_splitter: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, functional mode, SS
     - +27.2 ps, ``ret_ready`` to ``u_return_pipe/ret_last``
   * - Hold, FF
     - +8.9 ps, ``u_beat_merge/head_source[3][4]`` to a merge register's SI
   * - Port register skew from the mean, SS
     - 27.7 ps (at most 55.6 ps)
   * - Clock pin slew, TT
     - 36.9 ps (at most 60 ps)
   * - Slew, every mode and corner
     - no pin over; worst 308.7 ps at SS on a merge clock gate's ENA
   * - IR drop from the steady window (516 to 3,414 ns)
     - 2.23% VDD, 2.10% VSS (at most 2.5%)
   * - Power, workload at TT, with four partitions at 33.99 mW
     - 151.77 mW
   * - Mutants, all and control
     - 96.7% and 90%, the same three survivors
   * - DRC and LVS
     - pass; the deck ran on 179 of the die's 891 windows

.. list-table::
   :header-rows: 1

   * - Own script
     - Result
   * - ``make scan-shift``
     - 48 of 48 chains, 705 s
   * - ``make four-state``
     - 0 failed
   * - ``make signoff-timing``
     - flat setup +8.1 ps at SS, hold +2.8 ps at FF; clock insertion
       453.7 ps and skew 70.6 ps at SS; model insertion within 8.8 ps of flat
   * - ``make signoff-physical``
     - hold buffers 4.4%, 1.2% and 3.6% of cell area, SLVT 10.7%, 16.2% and
       11.9% (partition, top, flat); utilization 54.03% at the floorplan and
       58.71% final; IR sum 2.41% VDD and 2.30% VSS against 3%

The flat hold figure is the partition's own path, so flat timing found
nothing worse than the partition alone. ``make handoff``, run again at commit
c54de37, listed 45 views from these databases and runs. The landing checks (``.ci/run``) passed on
commits 60efb0c and b2a42d7 from an empty build folder with an empty HOME, 9
of 9 steps each (25 minutes).
Not run: one ``make signoff`` from a clean checkout, and the release.
