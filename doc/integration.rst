Gather splitter integration notes
=================================

The gather splitter is delivered as one placed and routed block,
``gather_splitter``, which contains a spine and four copies of the hardened
partition ``gather_way``. It runs on one clock, ``fclk`` (1.111 ns), has one
synchronous reset, ``frst_n``, and one supply pair, ``VDD`` and ``VSS``. Its
ports and registers are specified in Gather splitter interface, and the
derivation of its floorplan, clocking, power and budgets is in Gather
splitter plan. These notes give what chip integration needs beyond them.

Release 1.0 has not been built yet. Every measured figure below comes from
the last runs that landed, and the table or sentence that gives it names the
run. Those figures are to be replaced by the release run's (a ``make
signoff`` from a clean checkout, then ``make handoff``), and the places are
marked *landed run*.

Floorplan
---------

The die is 322.368 x 262.104 um. The spine runs north to south through the
middle and is 57 um wide. The four partitions, 126.684 x 122.04 um each, sit
in mirrored pairs on its two sides with a 6.024 um channel between the north
and south pairs and a 6 um margin to the die edge, which holds the top's
buffers for the memory ports.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 26 28

   * - Instance
     - Position
     - Orientation
     - Origin (um)
     - Memory port edge
   * - ``u_way0``
     - north-west
     - R0
     - (6.000, 134.064)
     - west
   * - ``u_way1``
     - north-east
     - MY
     - (189.684, 134.064)
     - east
   * - ``u_way2``
     - south-west
     - MX
     - (6.000, 6.000)
     - west
   * - ``u_way3``
     - south-east
     - R180
     - (189.684, 6.000)
     - east

The origins are those of the top's final database (run ``base``, signed off
2026-12-25 00:00, *landed run*).

Each partition has its memory port on its outer edge and its spine pins and
clock pin on its inner edge, in the half nearest the die centre. We mirror the
copies so that every one of them turns these pins to the centre, for two
reasons:

- ``beat_merge`` and ``token_router`` sit at the die centre, where the four
  spine pin groups meet. The 256-bit beat buses and the token lanes are then
  short, and about the same length for every copy, which the one-cycle token
  hand-off and the merge's head queues depend on.
- The four partition clock pins sit at the facing corners, so the top's clock
  branches from the die centre to the four copies are the same length.

One LEF, GDS and Liberty serve all four copies. The partition routes on M1 to
M6 and the top on M1 to M7, and M8 and M9 carry only power.

Clock
-----

``fclk`` enters at one port on the north edge, on M5 at the spine's centre
line. It is the only clock, and there are no generated clocks inside the
block. The constraints drive it through a ``BUFx2_ASAP7_75t_R``. The top's tree
runs a trunk from the port to the die centre and four equal branches to the
partition clock pins. Each partition balances its flops and SRAM clock pins
together, and the spine's leaves are delayed so that its registers land with
the partitions' flops.

An integrator who times the block from its netlist and the partition's
Liberty should plan on the partition's stated insertion, below, plus the
top's branch. The flat figures are beside them for comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Figure
     - Plan
     - Limit
     - SS
     - FF
   * - ``fclk`` port to each partition clock pin, flat
     - 150 ps
     -
     - 152.0 to 152.2 ps
     - 94.5 to 94.7 ps
   * - Partition model, root buffer input to flops (min, mean, max)
     - 300 ps
     -
     - 265.7, 289.2, 310.2 ps
     - 159.2, 179.1, 193.9 ps
   * - Partition model, root buffer input to SRAM clock pins
     - 300 ps
     -
     - 276.4, 283.7, 290.0 ps
     - 169.1, 175.1, 184.3 ps
   * - Flat against the model, every copy
     -
     - 20 ps
     - 10.4 ps later
     - 5.0 ps later
   * - ``fclk`` port to any flop or SRAM clock pin, flat
     - 480 ps
     - 595 ps
     - 472.8 ps
     - 293.5 ps
   * - Skew over all flops and SRAM clock pins, flat
     - 70 ps
     - 100 ps
     - 94.6 ps
     - 73.8 ps
   * - Spine flops, flat
     -
     -
     - 378.2 to 450.7 ps
     - 219.7 to 270.9 ps
   * - Partition flops, flat, every copy
     -
     -
     - 428.1 to 472.8 ps
     - 258.7 to 293.5 ps

The model figures are the insertion files written beside the partition's
Liberty from its final database of 2026-12-24 20:08 (run ``base``, *landed
run*). The flat figures are from ``make signoff-own`` on the top's run
``base`` and that partition, 2026-12-25 00:00 (*landed run*). Flat timing has
no arrival at the partition pin, so both it and the model count a copy's
insertion from the inputs of its root buffers beside the clock pin.

The port budgets count from the mean clock arrival at the block's registers,
not from the ``fclk`` port. The top's sign-off reads that mean (its figure
``clock_arrival``) as 375.8 ps at SS and 221.9 ps at FF over the spine's
registers (whole run of 2026-12-25 00:00, *landed run*). Over the spine and
all four copies it is later, about 438 ps at SS, the flop means of the flat
clock table above weighted by their counts. The SoC's registers
that talk to the block should be clocked near that arrival, or the difference
comes out of the SoC's side of the budget.

Port budgets
------------

The top-level budgets are the specification's. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output carries 10 fF, so a weaker driver or a
larger load on the SoC side comes out of the SoC's share. Minimum delays are
0 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Port group
     - Edge
     - Outside, ``func``
     - Notes
   * - ``cmd_``, ``ret_``
     - north
     - 720 ps
     - 358 ps inside after uncertainty, so these ports go straight to and
       from flops at the north edge
   * - ``mN_axi_``
     - west, east
     - 500 ps
     - in line with each partition's outer pins
   * - ``ahb_``
     - south
     - 440 ps
     -
   * - ``frst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - north, south
     - 555 ps
     - every port gets 5 ns in ``shift``

The partition's port budgets were revised once, from flat timing of the
final netlists of 2026-12-23, and are frozen. One set holds in all four
placements.

.. list-table::
   :header-rows: 1
   :widths: 44 10 23 23

   * - Partition pins
     - Dir
     - Outside, max
     - Outside, min
   * - ``m_axi_``
     - in
     - 560 ps
     - -60 ps
   * - ``m_axi_``
     - out
     - 590 ps
     - 0 ps
   * - ``frag_``, ``beat_credit``, ``cfg_``, ``frst_n``
     - in
     - 420 ps
     - 0 ps
   * - ``tok_in_``
     - in
     - 800 ps
     - 0 ps
   * - ``frag_credit``, ``stat_``
     - out
     - 350 ps
     - -30 ps
   * - ``beat_`` control
     - out
     - 670 ps
     - -80 ps
   * - ``tok_out_``
     - out
     - 700 ps
     - 0 ps
   * - ``beat_data``
     - out
     - 260 ps
     - -90 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - half the period
     - 0 ps

Flat timing of the assembly (``make signoff-timing`` on the final databases
of the build of 2026-12-26, 11:24, *landed run*) meets setup by 8.1 ps at SS
and hold by 2.8 ps at FF, both on paths inside a partition, and leaves at
least 64.2 ps of setup and 17.0 ps of hold on every path that crosses a
partition pin. The input budgets count from the
mean clock arrival at the registers, which flat timing takes over every flop
and the top's own sign-off over the spine's alone, about 25 to 32 ps earlier.
The top's ECO therefore repairs its inputs against both references.

Reset
-----

``frst_n`` is active low and synchronous to ``fclk``, and must stay low for at
least 8 cycles. It passes four register stages before it reaches the
partitions' logic, and Gather splitter interface, Reset gives for every port
the cycle in which it goes quiet and the cycle from which it accepts a
transfer. In short, ``cmd_ready`` is low from cycle 1 after assertion, the
AHB-Lite port gives the reset response (``hreadyout`` high, OKAY, ``hrdata``
0) from cycle 1, and each memory port's ``arvalid`` and ``rready`` are low from
cycle 4, the cycle in which the fabric's port enters reset. After
release the AHB-Lite port takes an address phase in cycle 1, the command port a
command in cycle 5, and each memory port raises ``rready`` in cycle 5.

The SoC must meet two conditions:

- The memory fabric's port for each way must see ``frst_n`` through the same
  number of register stages, four, so that the fabric's port and the way's port
  enter and leave reset in the same cycle. With fewer stages the fabric can
  drop AR requests that the way still counts, or answer requests that the way
  has already forgotten.
- The AHB-Lite master shares ``frst_n`` with the block and may start an
  address phase in the first cycle after release.

The bench resets the block five times in mid-traffic, and the partition's
unit bench resets one way alone. Gather splitter plan, Verification lists
which test covers each reset and port.

Memory fabric
-------------

Each memory port is an AXI4 read master that issues one 64-byte INCR burst of
two 32-byte beats per fragment, with ``arid`` the slot (0 to 127). The fabric
may answer the IDs in any order and interleave their beats, and may stall
``arready`` and ``rvalid``. No answer-order bound is needed: each way keeps its
reads at the memory within a window of 17 in AR order, so a fabric that always
answers the youngest read first still answers a way's oldest read after at
most 16 younger ones.

The return port carries one beat a cycle when every fragment's last R beat
comes at most 128 cycles (142 ns) after its AR handshake. The window covers
133 cycles, and the 5 cycles between are left for ``arready`` and ``rvalid``
gaps. A fabric with a longer latency limits the return port below one beat a
cycle, in proportion.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Bench run
     - Measured
     - Run
   * - Even spread, memory latency 16 to 48 cycles (``workload``)
     - 1.000 beats a cycle
     - whole sign-off of 2026-12-25 00:00, *landed run*
   * - One source, every read 128 cycles (``latency_stream``)
     - 1.000 beats a cycle
     - the same
   * - Even spread, every read 128 cycles (``latency_spread``)
     - 1.000 beats a cycle
     - the same
   * - Youngest-first memory, longest wait of the oldest read
     - 141 cycles
     - the same

Power
-----

The partition's supply pins, ``VDD`` and ``VSS``, are on M6, over M1 and M2
rails and M5 and M6 straps. The top joins them with M7 straps and carries a
mesh of M8 and M9 over the whole die, so the block is fed only from its M9
straps. The levels' IR drops add, so the 3% per rail is shared out as 0.5%
for the partition and 2.5% for the top.

The drop is judged against a model of the SoC's bump array, which is an
assumption until the SoC's bump map is known:

- VDD and VSS bumps alternate at a 50 um pitch on M9, with a VDD bump at the
  die centre;
- each pad is 16 um square;
- each bump is modelled as points 4 um apart along the M9 straps of its net
  under its pad.

.. list-table::
   :header-rows: 1
   :widths: 34 12 26 28

   * - Figure
     - Limit
     - Measured
     - Run (*landed run*)
   * - IR drop in ``gather_way``
     - 0.5%
     - 0.36% VDD, 0.36% VSS
     - ``gather_way`` sign-off, 2026-12-26 11:08
   * - IR drop at the top
     - 2.5%
     - 2.23% VDD, 2.10% VSS
     - ``gather_splitter`` sign-off, 2026-12-26 11:24
   * - IR drop, both levels added
     - 3.0%
     - 2.41% VDD, 2.30% VSS
     - own IR sum, 2026-12-26 12:25
   * - Power at TT, whole block *(estimate)*
     -
     - 151.77 mW
     - ``gather_splitter`` sign-off, 2026-12-26 11:24
   * - Power at TT, one partition *(estimate)*
     -
     - 33.99 mW
     - ``gather_way`` sign-off, 2026-12-26 11:08

Sign-off takes the power from the activity of the bench's ``workload`` run on
the final netlist, counted over its steady traffic only, between the figures
``steady_start_ns`` and ``steady_end_ns`` that the run prints (516 to 3,414 ns
of the top's gate-level run). The same window gives the return port's rate.
The SoC's own drop above the bumps is not included.

Scan
----

Every flop is a scan flop, and there are 40 chains, shifted at 100 MHz
(``shift`` mode, 10 ns, 5 ns on every port). ``scan_en`` is held low in
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 24 22 20 34

   * - Chains
     - Through
     - Flops each
     - Ports
   * - 0 to 7
     - spine
     - 1,417 or 1,418
     - south edge
   * - 8 to 15, 16 to 23
     - ``u_way0``, ``u_way1``
     - 838 or 839
     - north edge
   * - 24 to 31, 32 to 39
     - ``u_way2``, ``u_way3``
     - 838 or 839
     - south edge

The spine's chain lengths are from the top's scan report (run ``base``,
*landed run*), and the partition's, 6,707 flops in 8 chains, from the scan
shift check. ``scan_en`` is on
the south edge. The kit's scan flop has only a QN output, so
each flop inverts on the scan path and a chain of odd length inverts. A shift
simulation of the final netlists passed 48 of 48 chains, the 8 of the
partition alone and the 40 of the block (``make signoff-own``, 2026-12-25
00:00, *landed run*). No test patterns are delivered.

Figures that are estimates
--------------------------

Both SRAM macros, ``fakeram_256x128`` and ``fakeram7_64x28``, have only a
typical timing and power view, which sign-off reads at every corner. These
figures rest on them and are estimates:

- setup and hold of every path into or out of a macro, at SS and FF, with a
  10% derate on the macros in place of 5% (the ``beat_data`` paths to the
  spine and the macros' 50 ps input hold among them);
- the macros' clock pin load in the partition's clock tree and model;
- the power figures above and the IR drops, which are computed from them.

The bump positions and pad size are assumed, as above, and the IR drop must
be run again on the SoC's bump map.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, and ``make handoff``
collects them in ``build/handoff`` with a listing of each file's size, checksum
and commit. The partition's views are written from its routed database, one
corner per session, from constraints without ``set_driving_cell``. ASAP7 has
one set of extraction rules, so the SPEF of every corner holds the same
parasitics. The SDC of each mode is the one that sign-off read at each corner,
because the port budgets count from a register picked at that corner.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - View
     - Level
     - Notes
   * - GDS
     - ``gather_way``
     - Routed partition with its four SRAM macros
   * - LEF abstract
     - ``gather_way``
     - Pins on M4 and M6, supply pins on M6, obstructions on M1 to M6
   * - Liberty, SS, TT and FF
     - ``gather_way``
     - One file per corner. The clock pin's capacitance holds the wire to the
       root buffers, whose delay the model leaves to the top. A file beside
       each states the insertion to the partition's flops and to its SRAM
       clock pins separately, from the root buffer inputs
   * - Pin order
     - both
     - Edge, layer and rank of every pin that the floorplan places, and the
       edge and range of those left to the pin placer
   * - GDS
     - ``gather_splitter``
     - The assembled block, with the four partitions merged in
   * - Netlists
     - both
     - Final netlists after scan insertion and repair
   * - SPEF, SS and FF (TT for ``gather_way`` too)
     - both
     - Extracted parasitics of each level. The top's SPEF holds the spine and
       the top-level wiring only, and each partition copy is read with the
       partition's SPEF
   * - SDC, ``func`` and ``shift``
     - both
     - The constraints that sign-off reads, by mode and corner
   * - Flat result
     - ``gather_splitter``
     - Both final netlists in one file, one SPEF of the four-copy assembly
       with each partition net under its copy's path, and the reports of the
       flat timing and clock checks at SS and FF

Pin orders
----------

The floorplan step of each level writes its pin order when it places the
pins, one line per pin with its name, edge, layer and position along the
edge, and ``make handoff`` checks it against the final database before it
copies it.

- The partition's order is written once for the master copy (R0). In the MX
  and R180 copies the order along the inner and outer edges runs the other
  way.
- The top's memory port pins sit in line with the partition's outer pins. On
  the west edge ``m2_axi_`` therefore runs in the opposite order to
  ``m0_axi_``, and on the east edge ``m3_axi_`` runs opposite to ``m1_axi_``.
- The client port, ``fclk``, ``frst_n`` and the scan ports of the north pair
  are on the north edge within the spine, and the AHB-Lite port, ``scan_en``
  and the other scan ports on the south edge.

Not covered
-----------

- The release run has not been made, so the hand-off views have not been
  built from one clean checkout. The figures above are from the landed runs
  named with them.
- There is no abstract or timing model of the whole block. The SoC times it
  from the top's netlist and SPEF with the partition's Liberty, or flat from
  both levels' netlists and SPEFs.
- Current density is not checked, because the kit states no current limits.
- The reset stages of the memory fabric and the AHB-Lite master are on the SoC
  side and are not simulated with the block.
