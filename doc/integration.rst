Gather splitter integration notes
=================================

The gather splitter is delivered as one placed and routed block,
``gather_splitter``, which contains a spine and four copies of the hardened
partition ``gather_way``. It runs on one clock, ``fclk``, has one synchronous
reset, ``frst_n``, and one supply pair, ``VDD`` and ``VSS``. Its ports and
registers are given in Gather splitter interface, and its floorplan, clocking,
power and budgets in Gather splitter plan. These notes give what chip
integration needs beyond them.

Entries marked *to be measured* are filled from the sign-off runs of the
delivered database; the others name the run that gave them.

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
       each states the insertion delay to the partition's flops and to its
       SRAM clock pins separately, from the root buffer inputs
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
       partition's SPEF.
   * - SDC, ``func`` and ``shift``
     - both
     - The constraints that sign-off reads, by mode and corner
   * - Flat result
     - ``gather_splitter``
     - Both final netlists in one file, one SPEF of the four-copy assembly
       with each partition net under its copy's path, and the reports of the
       flat timing and clock checks at SS and FF

Clock
-----

``fclk`` enters at one port on the north edge of the die, on M5 at the spine's
centre line. It is the only clock, and there are no generated clocks inside the
block. The constraints drive it through a ``BUFx2_ASAP7_75t_R``. The block's
tree runs a trunk from the port to the die centre and four equal branches to
the partition clock pins, and delays the spine's registers so that they land
with the partitions' flops.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 15 15

   * - Figure
     - Plan
     - Limit
     - SS
     - FF
   * - ``fclk`` port to each partition clock pin
     - 150 ps
     -
     - to be measured
     - to be measured
   * - Partition clock pin to flops (Liberty)
     - 300 ps
     -
     - 271.9 to 313.9 ps, mean 288.1 ps
     - 164.3 to 195.1 ps, mean 176.8 ps
   * - Partition clock pin to SRAM clock pins (Liberty)
     - 300 ps
     -
     - 284.3 to 296.5 ps
     - 177.4 to 179.6 ps
   * - ``fclk`` port to any flop or SRAM clock pin, flat
     - 480 ps
     - 595 ps
     - to be measured
     - to be measured
   * - Skew over all flops and SRAM clock pins, flat
     - 70 ps
     - 100 ps
     - to be measured
     - to be measured
   * - Flat insertion against the Liberty figures
     -
     - 20 ps
     - to be measured
     - to be measured
   * - Mean clock arrival at the port registers
     - 480 ps
     -
     - to be measured
     - to be measured

The partition figures are those that its views state, written from the routed
partition of 2026-12-24 (run ``base``, two ECO rounds), counted from the root
buffer's input beside the clock pin. The top has not had its flat clock run on
that partition yet.

The port budgets count from the mean clock arrival at the block's port
registers, not from the ``fclk`` port. The SoC's registers that talk to the
block should be clocked near that arrival, or the difference must come out of
the SoC's side of the budget.

Reset
-----

``frst_n`` is active low and synchronous to ``fclk``. It must stay low for at
least 8 cycles. Inside the block it passes four register stages before it
reaches the partitions' logic, and the cycle in which each port goes quiet and
starts to accept transfers is given in Gather splitter interface, Reset.

The SoC must meet two conditions:

- The memory fabric's port for each way must see ``frst_n`` through the same
  number of register stages, four, so that the fabric's port and the way's port
  enter and leave reset in the same cycle. With fewer stages the fabric can
  drop AR requests that the way still counts, or answer requests that the way
  has already forgotten.
- The AHB-Lite master and the memory fabric share ``frst_n`` with the block.
  The master may start an address phase in the first cycle after ``frst_n``
  rises. ``ahb_registers`` takes it.

Port budgets
------------

The SoC's side of each port must fit the outside delays in Gather splitter
plan, Timing budgets, Top-level ports, in both modes. The block is timed with a
``BUFx2_ASAP7_75t_R`` driving every input and a 10 fF load on every output, so
a stronger load or a weaker driver on the SoC side comes out of the SoC's
share. The client port has the least room, because the block keeps only 35% of
the cycle there.

Memory latency
--------------

The fabric may answer the IDs in any order. Each way keeps its reads at the
memory within a window of 17 requests in AR order (Gather splitter interface,
Ordering protocol, Way), so a fabric that always answers the youngest read
first still answers a way's oldest read after at most 16 younger ones.

The return port carries one beat a cycle when every fragment's last R beat is
taken at most 128 cycles (142 ns) after its AR handshake. The window covers up
to 133 cycles, and the 5 cycles between are left for ``arready`` and
``rvalid`` gaps (Gather splitter plan, Latency and throughput). A fabric with a
longer latency limits the return port below one beat a cycle.

Pin orders
----------

The floorplan step of each level writes its pin order when it places the pins,
one line per pin with its name, edge, layer and position along the edge. The
files are ``build/gather_way/pin_order.txt`` and
``build/gather_splitter/pin_order.txt``, and the Makefile copies them with the
other hand-off views.

- The partition's order is written once for the master copy (R0). In the MX
  and R180 copies the order along the inner and outer edges runs the other
  way.
- The top's memory port pins sit in line with the partition's outer pins. On
  the west edge ``m2_axi_`` therefore runs in the opposite order to
  ``m0_axi_``, and on the east edge ``m3_axi_`` runs opposite to ``m1_axi_``.
- The client port, ``fclk`` and ``frst_n`` are on the north edge within the
  spine, and the AHB-Lite and scan ports on the south edge.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The partitions' supply pins
are on M6. The top joins them with M7 straps and carries a mesh of M8 and M9
over the whole die, so the block is fed only from its M9 straps.

The block's IR drop is judged against a bump model of the SoC's array:

- VDD and VSS bumps alternate at a 50 um pitch on M9, with a VDD bump at the
  die centre;
- each pad is 16 um square;
- each bump is modelled as points 4 um apart along the M9 straps of its net
  under its pad.

The bump positions and pad size are assumptions until the SoC's bump map is
known, and the IR drop must be run again on the real map. The drop is held to
0.5% of the supply in each partition and 2.5% at the top, 3% per rail in all.
The SoC's own drop above the bumps is not included.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - IR drop in ``gather_way``
     - 0.5%
     - to be measured
   * - IR drop at the top
     - 2.5%
     - to be measured
   * - IR drop, sum of the levels
     - 3.0%
     - to be measured
   * - Total power, workload run at TT
     -
     - to be measured

Not covered yet
---------------

- No figure in these notes has been measured. The hand-off views have not
  been built yet, and no sign-off run of the block has been made.
- There is no abstract or timing model of the whole block. The SoC times it
  from the top's netlist and SPEF with the partitions' Liberty, or flat from
  both levels' netlists and SPEF.
- Both SRAM macros have only a typical timing view. Timing through them uses a
  10% derate and is an estimate.
- The bump positions and pad size are assumed, as above.
- Current density is not checked (the kit states no current limits).
- Only scan shift is simulated. No test patterns are delivered.
- The reset stages of the memory fabric and the AHB-Lite master are on the SoC
  side and are not simulated with the block.
