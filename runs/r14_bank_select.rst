Fragment table bank select for review finding R14
==================================================

Review finding R14: a list head's fragment table read lost its bank to every
same-bank intake write, so a stream of fragments into one bank could hold a
due beat back. The first fix (record "Partition build with the fix of review
finding R14") added 91.5 um² and overflowed global route.

The second fix gives each table bank a candidate slot in ``frag_intake``. An
arriving fragment takes the candidate of the bank that a promoted head does
not read in that cycle, or with no read the one of the bank with more room.
The read therefore always goes ahead in the promotion cycle, and
``delivery`` no longer keeps heads that wait for the port. That removes
``need_load_q`` (64 flops), the pick register and its lowest-source search
over 64 heads. A credit stands for a free slot in each bank, which costs
``frag_intake`` two 7-bit rooms in place of one 8-bit room and a second
candidate.

Area
----

We synthesized the three changed units alone with yosys 0.69, each as its
own top, once from the RTL before the fix and once with it, with the same
script:

.. code-block:: text

   read_liberty -lib AO.lib INVBUF.lib OA.lib SIMPLE.lib SEQ_L.lib SEQ_R.lib fakeram7_64x28.lib
   read_slang rtl/gather_pkg.sv rtl/clock_gate.sv rtl/frag_table_ram.sv rtl/frag_intake.sv
     rtl/frag_table.sv rtl/delivery.sv --top UNIT --blackboxed-module ICGx1_ASAP7_75t_R
     --blackboxed-module fakeram7_64x28
   synth -flatten -top UNIT
   clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
   dfflibmap -liberty ... -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7*
   abc -liberty ... (the same cells and exclusions)
   stat -liberty ...

The libraries are the installed kit's LVT SS cells (and the RVT sequential
library for the clock gate), unpacked into the build folder. Runs of
2026-12-25:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (um²)
     - With the fix (um²)
     - Change
     - Flops and clock gates
   * - ``frag_intake``
     - 136.7
     - 141.7
     - +5.0
     - 156 to 170
   * - ``frag_table``
     - 5.8
     - 5.6
     - -0.3
     - none
   * - ``delivery``
     - 2,969.8
     - 2,853.7
     - -116.1
     - 4,500 to 4,421
   * - The three units
     - 3,112.3
     - 3,000.9
     - -111.4
     -

These are estimates. The flow maps the partition in one hierarchical run
with its own ABC script and swaps every flop for a scan flop at the
floorplan, so its unit areas differ from these (``delivery`` holds
3,556.4 um² at the floorplan of 2026-12-25 07:36). Most of the saving is
flops and their next-state logic, and the flow swaps each flop for a larger
scan flop, but the saving at the floorplan has not been measured. If it held
as estimated, the partition would come to about 54.0% at the floorplan
(111 um² is 0.75 points of the 14,928 um² core).

Alternate banks alone
---------------------

With consecutive fragments in alternate banks and nothing else (the first
part of the earlier fix), a read retried in every cycle is refused at most
once in two cycles. The heads that wait are kept in ``need_load_q`` and
retried one at a time from the pick register, lowest source first. In a case
that the latency rule covers, every head is promoted six or more cycles
before the due beat's R handshake, because each promotion follows a push
whose beat must have left the return port by then. The due head's read must go ahead by
the cycle after the R handshake, so at most two lower-numbered heads may
still be waiting when the promotions stop. Late second beats promote up to
four heads in six cycles, while the pick serves three when a write meets
each first retry.

We ran this on a copy of the RTL before the fix with the earlier fix's ``frag_intake``
and a copy of the directed case ``load_burst`` whose stream writes a fragment
whenever the next table read (from the pick register, or a promotion) falls
in the bank of the next write. With 11 heads, source 40's head was promoted
in cycle 218 with sources 8 to 11 still waiting, and its read went ahead in
cycle 226::

    backlog pool 11 s_second 14: 12 stream writes; source 40 beat 1 on the beat_ pins in cycle 219 (port 223), head promoted in 218, beat 2 R handshake in 224, on the beat_ pins in 229, 5 cycles after
    DIRECTED FAIL cycle 320 backlog: beat 2 on the beat_ pins 5 cycles after its R handshake

With 10 heads the count was 5 as well, and 4 with 7 to 9 heads. The same copy
on the RTL with the fix gave 4 with 11 heads. The committed ``load_burst`` has no such stream,
because the pick register is gone, and it passes on both RTLs.

Tests
-----

- ``make unit`` (at one thread): every group passed. ``table_port`` has the
  beat on the ``beat_`` pins 4 cycles after its R handshake in all 183 runs,
  and ``load_burst`` in all 5.
  The design review gives 5 to 11 cycles for the RTL before the fix at R offsets 9 to
  15.
- ``signoff run signoff/gather_way.toml --only lock,design,bench -j 1``:
  bench 15 of 15, next-beat latency 8, 1 beat a cycle.
- The same for ``gather_splitter``: bench 15 of 15, next-beat latency 8,
  contended 39, 1 beat a cycle.
- ``make model-test``: 8 of 8.

Partition build
---------------

We built the partition from a clean checkout of the fix (commit ``1776951``,
whose documents differ from the landed ones only) with
``make way-route CORES=8``, beside other runs, from 2026-12-25 11:06. Against
the clean-checkout build of the RTL before the fix, of 07:36:

.. list-table::
   :header-rows: 1

   * - Figure
     - Main's RTL
     - With the fix
   * - Cells and taps at the floorplan
     - 5,189.5 um²
     - 5,093.8 um²
   * - Utilization at the floorplan
     - 54.76%
     - 54.12%
   * - Global placement HPWL
     - 340k um (1,044 iterations)
     - 319k um (744 iterations)
   * - Tree stage setup / hold, as the flow reads them
     - +6.1 ps / -26.8 ps
     - +5.7 ps / +7.8 ps
   * - First global route
     - 552,689 um, 10 extra iterations
     - 504,339 um, 10 extra iterations
   * - Global route after repair
     - 538,619 um, no overflow
     - 505,849 um, no overflow
   * - Setup after the global route repair
     - +6.2 ps
     - +5.0 ps (``u_delivery/successor_q[260]``)
   * - Hold after it
     - +8.0 ps
     - +8.0 ps

Detailed route took 51 minutes at 8 threads, beside the top's build, and
ended with 0 violations. The final report of the routed partition, before any
ECO round, read setup -60.9 ps at SS (TNS -3,657.9 ps, from
``u_delivery/advance_one_hot_q[40]`` to ``u_delivery/successor_valid_q[18]``),
against -51.9 ps at the same point in the build of 07:36, whose first ECO round
took it to +8.4 ps. The ECO rounds and a sign-off run of this partition have
not been made.

Not checked
-----------

The partition has not been through its ECO rounds or a sign-off run with the
fix, and the top has not been built on it. The slot that
an arriving fragment takes now depends on ``delivery``'s promotion in the
same cycle (a 6-bit source compare and a few gates ahead of a 7-bit select),
where it came from a flop before. That path reaches the fragment table
macros, the AR queue and the reorder buffer's beat marks, and its slack has
not been measured by sign-off; the global route repair read +5.0 ps on the
worst path of the partition, which ends at ``u_delivery/successor_q[260]``.
