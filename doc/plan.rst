Gather splitter plan
====================

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts
them into 64-byte fragments, reads the fragments through four AXI4 memory ports
and returns the data to each master in raster order. It runs on one clock,
``fclk``, at 900 MHz (1.111 ns) on ASAP7. We build it as a spine at the top
level and four copies of one hardened partition, two on each side of the
spine. What is seen at the ports and registers is given in the Gather splitter
interface document. These notes give the design behind it, its floorplan,
clocking, power and budgets, and how we verify and sign it off. The review of
this plan, with the faults it found and their fixes, is in Gather splitter
design review.

Figures marked *(estimate)* rest on cell counts that are not yet synthesized or
on the typical-only views of the SRAM macros. They are set again at the first
synthesis and at RTL freeze.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level (spine and assembly)
     - ``gather_splitter``
   * - Hardened partition, placed four times
     - ``gather_way``
   * - Partition instances
     - ``u_way0`` (north-west), ``u_way1`` (north-east), ``u_way2``
       (south-west), ``u_way3`` (south-east)
   * - Clock
     - ``fclk``, one port at the north end of the spine
   * - Reset
     - ``frst_n``, active low, synchronous to ``fclk``
   * - Modes
     - ``func`` (1.111 ns) and ``shift`` (scan shift, 10 ns)
   * - Corners
     - SS 0.63 V 100 C for setup, FF for hold, TT for power
   * - Sign-off configurations
     - ``gather_way`` and ``gather_splitter`` under ``signoff/``

There are no other clocks. The AHB-Lite port runs on ``fclk``.

Units
-----

The spine holds these units:

- ``cmd_intake`` registers the command port at the north edge and holds a
  small command buffer.
- ``stride_walker`` holds the burst contexts, walks each burst in raster
  order, computes the way of each fragment and sends fragment descriptors to
  the ways. It keeps the bursts of one source in command order and walks
  different sources side by side.
- ``token_router`` passes each source's delivery token between the ways and
  parks it in the spine between bursts.
- ``beat_merge`` holds a head queue of four beats for each way, compares the
  queue heads with the expected sequence number of their source, picks one
  beat a cycle and increments that source's expected number.
- ``return_pipe`` carries the picked beat up the spine and ends in a skid
  buffer that drives the return port from flops at the north edge.
- ``ahb_registers`` is the AHB-Lite slave with the control and status
  registers, at the south end.
- ``reset_pipe`` registers ``frst_n`` at the north edge and carries it down the
  spine.

Each ``gather_way`` holds these units:

- ``frag_intake`` takes descriptors from the spine, allocates a slot and
  writes the fragment table.
- ``axi_read_master`` sends one AR request per fragment and takes R beats in
  any order and interleaving that AXI4 allows.
- ``frag_table`` wraps the two 64x28 banks, one entry per slot.
- ``reorder_buffer`` wraps the two 256x128 macros, two beats per slot, and
  keeps a valid bit per beat.
- ``delivery`` keeps a list of slots for each source in sequence order, holds
  the tokens that the way owns and decides which beat goes to the spine next.

SRAMs, clock gates and the reset stages sit behind the wrappers ``rob_ram``,
``frag_table_ram`` and ``clock_gate``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Reorder buffer
     - ``fakeram_256x128`` (16.72 x 84 um)
     - 2 per way, 8 in all
     - Side by side for a 256-bit beat. 256 beats are 128 slots of two beats.
       Single port.
   * - Fragment table
     - ``fakeram7_64x28`` (14.63 x 6 um)
     - 2 per way, 8 in all
     - Two banks of 64 entries, one entry per slot, banked by the slot's low
       bit.

A fragment table entry holds the source (6 bits), the sequence number of the
first beat (11 bits, because it is always even), the way of the source's next
fragment or a park flag (3 bits), the burst's last-fragment flag (1 bit) and
the link to the source's next slot in this way (7 bits), 28 bits in all. The
granule address is not kept there. It goes from ``frag_intake`` straight to
the AR request queue.

A list head that is promoted behind a released head reads its entry in the
promotion cycle, and an arriving fragment writes its entry in the cycle in
which it arrives. Each bank keeps one free slot ready. The fragment takes the
ready slot of the bank that the head does not read, or with no read the one
of the bank with more room, so the read and the write always go ahead
together however the fragments stream in. A fragment can therefore go to
either bank, and a credit stands for a free slot in each bank. A way holds at
most 127 fragments and grants no credit while either bank is full, which can
stop it at 64 when the frees fall on one bank. That still holds the 24 reads
that the read window and the AR queue let a way keep unanswered, 17 at the
memory and 7 in the store. With the window closed the AR register stays empty,
since a request moves there only in the cycle before it is presented.

The two reorder buffer macros share one address, so a read and a write cannot
happen in the same cycle. A read of a due beat wins. R beats wait in a
four-beat input buffer, and ``rready`` falls while it is full. A due beat may
bypass the macros from any input buffer entry. With fragments spread evenly
each way delivers a quarter of the port's rate, two beats in every eight
cycles. That is two writes and two reads of the single port, which is then
half used.

The kit ships only an empty stub for ``fakeram7_64x28``, so we write its
simulation model. Both macros have only a typical timing view. Timing through
them is derated by 10%, and every figure that rests on them is an estimate.
The macros need 50 ps of hold on every input at every corner.

Data flow
---------

#. A command enters ``cmd_intake`` at the north edge and waits for a free
   context in ``stride_walker``.
#. The walker steps through the burst one granule at a time, gives the
   granule two sequence numbers of its source, computes its way from the
   address hash and sends a descriptor on that way's ``frag_`` group. It walks
   one fragment ahead, so each descriptor names the way of the source's next
   fragment.
#. ``frag_intake`` takes a free slot in the table bank that no list head
   reads in that cycle, writes the fragment table entry, links the slot to
   the source's list and queues the AR request with the current
   ``AXI_ATTR`` values.
#. R beats enter the input buffer, are written to the reorder buffer unless
   they are due and bypass it, and set their valid bits.
#. ``delivery`` pushes the beats of the fragment at the head of a source's
   list into the way's head queue in the spine when it holds the source's
   token. The token then moves to the next fragment's way through
   ``token_router``.
#. ``beat_merge`` picks one due beat a cycle from the four head queues,
   ``return_pipe`` carries it up the spine, and the skid buffer presents it on
   the return port.

The way of a fragment is the XOR of the 2-bit groups of address bits 39 to 6.
Each aligned group of four granules (256 bytes) covers the four ways. Across a
carry two consecutive granules can share a way (granules 7 and 8 both go to
way 2), so a way can deliver two fragments of one source in a row.

Ordering protocol
-----------------

The protocol is stated in full in Gather splitter interface, Ordering
protocol. In summary:

- Each source has one token. It is held by one way, parked in
  ``token_router``, or in flight on a ``tok_in_`` lane.
- Only the holder may push the source's next fragment into its head queue. It
  starts a fragment only with two head-queue credits, and passes the token on
  once the first beat is pushed and the second is held, or else once the
  second beat is pushed. While a late second beat is awaited, other sources
  may push, and the way keeps the token.
- ``token_router`` carries a token from the sender's ``tok_out_`` flop to the
  receiver's ``tok_in_`` flop in one cycle with no register of its own. Each way
  has one lane per sender (the other three ways and the park), so tokens never
  queue and fragments that alternate between ways stream without a gap. A way
  takes all four lanes and a ``frag_token`` in one cycle.
- A fragment that follows a ``next_park`` and leaves while the token is not
  parked records its way in the router (one record per source), and the token
  goes there once it parks. Only a token that is parked with no record goes
  out with a fragment as ``frag_token``. The walker holds the source's next
  such fragment until the record is used, and never holds a later fragment of
  a burst. A parked token stays parked until it is sent, and each way's park
  lane carries one token a cycle.
- ``beat_merge`` compares each queue entry with ``expect[source]``, picks
  one due head a cycle (round robin over the ways) and increments
  ``expect``. A new entry is compared in the cycle after it is written, from
  flops, and may be picked from the cycle after that. Every entry keeps its
  distance to ``expect`` and a due bit, which the pick of its source counts
  down, so the pick and the increment close in one cycle on the due bits
  alone.

The ordering protocol is a main job of the block, so we model-check it with
rumur before its RTL is written (see Verification).

Sequence number width
~~~~~~~~~~~~~~~~~~~~~

The merge compares sequence numbers for equality only, so the width must
exceed the spread of a source's beats inside the block. The walker sends a
fragment only against a slot credit, so a source holds at most
4 ways x 128 slots x 2 beats = 1,024 beats in the ways. Beats whose slot is
already freed sit in the head queues (4 x 4 = 16) until the merge picks them,
and the merge increments ``expect`` at the pick. Every beat that is still to
be compared therefore has a number from ``expect`` to ``expect + 1,039``.
Picked beats stay in the return path until the port takes them: four under
the merge's return credits in the mid-spine register and the skid buffer,
and a fifth in the return port register, whose credit was returned when it
loaded. Their numbers lie just below ``expect`` and are never compared. All
1,045 beats of a source inside the block lie in a window of 1,045 numbers,
far shorter than 2^12 = 4,096, so no beat other than the expected one can
match ``expect`` modulo 4,096. We keep 12 bits, which leaves a factor of
almost four, and store 11 of them in the fragment table.

Latency and throughput
----------------------

The latency rule is stated in Gather splitter interface, Latency rule. A beat
that the rule covers goes through the block as below, with the R handshake as
cycle 0.

===== ===========================================================
Cycle Step
===== ===========================================================
0     R beat captured in the way's input buffer
1     ``rid``, ``rlast`` and ``rresp`` in the way's capture register, beat
      marked present at its list head and in the reorder buffer at the end
      of the cycle
2     Delivery decision
3     Reorder buffer read, from the macros or the input buffer
4     Beat data straight to the spine head queue register
5     ``beat_merge`` reads the expected number of the new entry's
      source and registers its due bit
6     ``beat_merge`` pick from the due bits
7     ``return_pipe`` register at mid spine
8     Return port register at the north edge, loaded straight from
      the mid-spine register while the skid buffer is empty, so the
      beat is on the return port
===== ===========================================================

This is 8 cycles, at the limit. The way takes the R beat's control fields a
cycle late because the compare of its slot against every list head ran
straight from the AXI pins across the partition and missed setup by 95 ps at
placement (partition run ``base`` of 2026-12-22 17:51). The beat marks of the
reorder buffer and the read window work from the same capture register, so
``m_axi_rlast`` and ``m_axi_rid`` end at flops next to the pins. A beat read
from the input buffer takes the same cycles as one read from the macros,
because both are selected by flops set in the read cycle.

The decision in cycle 2 needs the head's table entry by cycle 1. A fragment
that arrives to an empty list takes its fields from the descriptor. A head
promoted behind a released one reads the table in its promotion cycle, and
that read always has its bank (Memories). The released head's last beat was
decided in the cycle before the promotion, so it leaves the return port five
cycles after the promotion at the earliest, and a beat of the new head that
is due at its R handshake has that handshake five or more cycles after the
promotion. The entry is then loaded with at least six cycles to spare.
Before the fix of design review row R14, a stream of fragments could keep the
read off its bank in every cycle.

Cycles 5 and 6 were one cycle until the flat timing of the first pass. The
merge then read the expected number by ``beat_source`` straight from the
pins, which needed 1,093 ps outside the partition, and compared it in the
pick cycle, which missed setup by 110.7 ps into the mid-spine register. We
moved the read behind the head queue register and kept only due bits in the
pick. The cycle that this costs is won back in the skid buffer, whose return
port register now loads from the mid-spine register when the skid buffer
holds nothing. A register at the ``beat_`` pins instead would have made the
count 9.

The port must carry one beat a cycle when fragments spread evenly. We hold
that rate at each stage:

- The merge picks one beat a cycle, and the protocol keeps a due beat at some
  queue head whenever one exists.
- Each way needs two reads and two writes of its single-port buffer in every
  eight cycles, and reads win, so a due beat does not wait behind writes.
- A token passes in one cycle with no register, and a way passes it as soon as
  the first beat is pushed and the second is held. The next way's first beat
  then follows the second beat without a gap.
- A way holds four head-queue credits. A beat on the ``beat_`` pins in cycle
  c is compared in c + 1 and picked in c + 2. Its ``beat_credit`` flop is
  high in c + 3 and the partition's pin flop in c + 4, when ``delivery`` can
  grant a beat on it, and that beat is on the pins in c + 6. The loop is
  six cycles, one more than before the compare cycle. A way that delivers two
  fragments in a row still streams their four beats at one beat a cycle, and
  with fragments spread evenly a way pushes two beats in every eight cycles.
- Each way must read one fragment every 8 cycles. Its read window (Gather
  splitter interface, Ordering protocol, Way) lets request ``n`` onto AR only
  after the last R beat of request ``n - 17``, so it passes 17 requests in
  every L + 3 cycles, where L is the memory's latency from the AR handshake to
  the fragment's last R beat. Full rate needs L + 3 <= 17 x 8 = 136, that is
  L <= 133 cycles. We state 128 cycles to the fabric, which leaves 5 cycles
  for ``arready`` and ``rvalid`` gaps.
- The AR store must hold the next request whenever the window opens. Its
  credit loop takes 6 cycles, and its seven entries cover that at up to one
  request a cycle.

The two loops, counted from the RTL:

===== ============================================ ===========================================
Cycle Read window                                  AR store credit
===== ============================================ ===========================================
0     Last R beat of request ``n - 17`` taken      Request moves to the AR register
1     Capture register, slot compared with the     ``frag_credit`` high
      window entries, entry freed at the end
2     Request ``n`` moves to the AR register       Walker's credit register, stage A selects
3     ``arvalid`` high with request ``n``          Stage B issues the fragment
4                                                  ``frag_valid`` at the partition pin
5                                                  Pin register, slot taken, request stored
6                                                  Request can move to the AR register
===== ============================================ ===========================================

A window of 16 would cover 125 cycles. The 17th entry costs a 7-bit slot
register behind its own clock gate, a waiting flop, a pointer flop and a
7-bit compare. The fragment table and the AR queue do not change with the
window's size.

The workload run measures the rate and must reach 0.99 beats a cycle, also
with the memory latency at 128 cycles.

Floorplan
---------

The die is a rectangle. The spine runs north to south through the middle. The
four partitions sit in mirrored pairs on its two sides, with the memory port on
each partition's outer edge and its spine pins on the inner edge, in the half
nearest the die centre.

Partition outline
~~~~~~~~~~~~~~~~~

The outline follows from 54% utilization (cells and macros over the core):

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Item
     - Arithmetic
     - um²
   * - Standard cells *(estimate)*
     - 24,000 x 0.12 um²
     - 2,880.0
   * - Reorder buffer macros
     - 2 x 16.72 x 84
     - 2,808.96
   * - Fragment table macros
     - 2 x 14.63 x 6
     - 175.56
   * - Total
     -
     - 5,864.52
   * - Core at 54%
     - 5,864.52 / 0.54
     - 10,860.2

The average of 0.12 um² a cell is our figure for synthesized ASAP7 logic in
which about one cell in eight is a scan flop (``SDFHx1`` at 0.3645 um²) and
the rest are mostly gates and buffers of 0.044 to 0.131 um², at about
0.085 um² on average. We count about 3,000 flops in a partition, which fits
that mix.

The core sits 1.08 um (four rows) inside the outline on every side, which
keeps cells clear of the boundary pins.

**Trial synthesis.** The first complete partition came to 32,777 cells at
synthesis, well above the 24,000 estimate, because ``delivery`` keeps the
per-source list heads and head fields in flops (about 4,300 flops). We set the
outline from it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um²
   * - Scan netlist after the flop swap (6,551 ``SDFH``)
     - 5,013
   * - Tap cells
     - 61
   * - Reorder buffer and fragment table macros
     - 2,984.5
   * - Core at 54%
     - 14,925

In the 105:100 shape the core would be 125.2 x 119.2 um. Every side pin is on
M4, because a copy turned about the x axis cannot keep pins of both M4 and M6
on the top's tracks (M4 at 0.012 + 0.048k um, M6 at 0.016 + 0.064k um: no
origin serves both). The height is then whole rows and an odd number of half
M4 pitches, so that the M4 tracks lie 0.012 um inside both edges and an MX
copy keeps the track phase of an R0 copy.

**Partition outline: 126.684 x 122.04 um, core 124.524 x 119.88 um (444
rows), 54.0% at the floorplan and 54.6% placed** (run of the final trial RTL,
2026-12-22 03:45). The outline is set again at RTL freeze.

**RTL freeze.** The RTL is frozen at commit "Return pipe resets ret_last and
ret_error", after the first runs to global route at both levels called for the
capture register in ``delivery`` and a reset on ``ret_last`` and
``ret_error``. The frozen partition holds 8,089.0 um² of cells, taps and
macros after the flop swap, 54.19% of the core, so the outline stays at
**126.684 x 122.04 um** (core 124.524 x 119.88 um), measured on the floorplan
of partition run ``base`` of 2026-12-22 18:46. The die that follows is
**322.368 x 262.104 um, 84,494 um²** (top run ``base`` of 2026-12-22 20:01).
Later RTL changes need a reason from a report, a review or a failing test.

The read window of review findings R10 and R11 added 153 flops to
``axi_read_master`` and took the partition to 54.76% at the floorplan,
against 54% with a rounding band of 0.5 points. A mapping by module (``delivery``
in one pass at its best delay, the reorder buffer and the partition's own
logic with area recovery) gave 54.28%, but its global route overflowed, so the
partition keeps the stock mapping and this figure stays open (run record
Partition utilization at the floorplan). The fix of design review row R14
removes more logic than it adds. A synthesis of the changed units alone
gives 111.4 um² less (run record Fragment table bank select for review
finding R14), which would bring the partition to about 54.0%, but this has
not been measured at the floorplan.

Inside the master partition the two reorder buffer macros stand side by side
as a column across the middle, between the AXI side (west) and the spine side
(east). The fragment table macros sit on the spine side near ``delivery``. The
256-bit paths cross the macro column on M5 and M6, above the macros'
obstructions (M1 to M4).

Spine
~~~~~

The spine width is set by its north edge, which carries the client port: 94
command signals, 266 return signals, ``fclk`` and ``frst_n``, 362 pins in all.
At one pin on every second M5 track (0.096 um) they take 362 x 0.096 =
34.8 um. We make the spine 40 um wide, which keeps all of them on M5 with
1 um clear at each side.

We check two other needs against that width:

- The centre section, between the spine pin groups of the north and south
  pairs, is 51.84 + 6 + 51.84 = 109.68 um tall and 4,387 um² in area. The head
  queues alone are 4 x 4 x 276 = 4,416 flops, 1,610 um², which is 37% of it.
  The pick logic, the ``expect`` table and the token router take it to about
  the partitions' density *(estimate)*.
- In the north half about 540 signals run along the spine (the return path,
  four ``frag_`` groups and the credits). M5 and M7 give 833 + 625 = 1,458
  tracks across 40 um, so they are 37% used.

Channels, margins and die
~~~~~~~~~~~~~~~~~~~~~~~~~

- **Channel between the north and south partitions: 6 um** (limit 12 um). It
  carries no signals, because every spine connection enters on an inner edge.
  6 um keeps the two outlines' edge shapes apart and puts the clock pins at
  the facing corners 3 um from the die's east-west centre line.
- **Margin between the partitions and the die edge: 6 um**. It holds the top's
  port buffers for the memory ports. The 337 AXI pins on an outer edge are
  0.31 um apart, about one per 0.27 um row, and a ``BUFx2`` with its tap needs
  under 0.5 um of a row. The rest leaves room to line the buffers up with
  their pins and clear pin access from the die edge. The margins cost 9.5% of
  the die area.

The die follows *(estimate)*:

- width 6 + 109.19 + 40 + 109.19 + 6 = 270.38 um
- height 6 + 103.68 + 6 + 103.68 + 6 = 225.36 um
- area 60,932 um² (0.0609 mm²), centre at (135.19, 112.68)

**Trial floorplan.** With the trial partition (126.684 x 122.04 um) the spine
is set by its units' area rather than by its pins. After scan insertion the
north units take 2,683 um² and the merge and token router 3,738 um². The merge
is centred on the die, so half of it and all of the north units must fit in
the rows above the centre at 65%, which gives 57 um with the row halos. The
channel is 6.024 um (6 um and half an M4 pitch, so that the north pair's
origin is on an M4 track as well). The die is 6 + 126.684 + 57 + 126.684 + 6 =
322.368 um wide and 6 + 122.04 + 6.024 + 122.04 + 6 = 262.104 um tall (run
``base`` of ``gather_splitter``, 2026-12-22 04:03). The top's flow derives both
from the partition's abstract and the unit areas, and stops when a unit region
would pass 80%.

The floorplan script snaps each partition origin to the 0.192 um track grid in
y and the 0.054 um site grid in x. That moves each origin and the die edges by
less than 0.5 um.

Placement and pin sides
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Instance
     - Position
     - Orientation
     - Lower-left corner before snapping (um)
   * - ``u_way0``
     - north-west
     - R0
     - (6, 115.68)
   * - ``u_way1``
     - north-east
     - MY
     - (155.19, 115.68)
   * - ``u_way2``
     - south-west
     - MX
     - (6, 6)
   * - ``u_way3``
     - south-east
     - R180
     - (155.19, 6)

``u_way1`` is mirrored about the vertical axis, ``u_way2`` about the
horizontal axis and ``u_way3`` about both, so every partition's spine pins and
clock pin face the die centre.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Level
     - Pins
     - Edge and layer
   * - ``gather_splitter``
     - ``cmd_``, ``ret_``, ``frst_n``
     - North edge within the spine, M5
   * - ``gather_splitter``
     - ``fclk``
     - North edge at the spine's centre line, M5
   * - ``gather_splitter``
     - ``scan_in``, ``scan_out`` of the chains through ``u_way0`` and ``u_way1``
     - North edge within the spine, M5
   * - ``gather_splitter``
     - ``ahb_``, ``scan_en``, the other ``scan_in`` and ``scan_out``
     - South edge within the spine, M5
   * - ``gather_splitter``
     - ``m0_axi_``, ``m2_axi_`` (``m1_axi_``, ``m3_axi_``)
     - West (east) edge, in line with the partition's outer pins, M4
   * - ``gather_way`` (as R0)
     - ``m_axi_``
     - West (outer) edge, full height, M4
   * - ``gather_way`` (as R0)
     - ``frag_``, ``tok_in_``, ``tok_out_``, ``beat_``, ``cfg_``, ``stat_``,
       ``frst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - East (inner) edge, south half, M4
   * - ``gather_way`` (as R0)
     - ``fclk``
     - East edge at the south-east corner

The inner edge carries 413 pins from the south-east corner up to 61 um, at
least two M4 tracks (0.096 um) apart. The outer edge carries 337 pins over the
full height.

Inside the spine, ``cmd_intake``, ``stride_walker`` and the skid buffer sit at
the north end, ``beat_merge`` and ``token_router`` in the centre section, and
``ahb_registers`` at the south end.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power.

Clocking
--------

``fclk`` enters on M5 at the north end of the spine. The top's trunk runs down
the spine centre line to the die centre (112.7 um) and branches there to the
four partition clock pins. The pins sit at the facing corners, 20 um east or
west and 3 um north or south of the centre, so the four branches are the same
length (23 um) and differ only in the mirrored wiring near the pins. Each
partition's tree balances its flops and its SRAM clock pins together. The SRAM
clock pins are taken off the tree builder's macro tree before CTS and hung on
the register tree after it, because the tree builder otherwise clocks SRAMs
apart from the flops.

Every flop and SRAM clock pin of the die must land inside one window of
100 ps that ends at 595 ps from the ``fclk`` port at SS. We budget the window
from the partition's tree, which is the larger part and the harder to move,
and land the spine's registers inside it. The spine's registers near the
root would otherwise clock some 250 ps early, so their leaf nets get delay.
The merge, walker and skid buffer flops then see the same clock as the
partition registers they talk to.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Segment (SS)
     - Budget
     - Limit
   * - ``fclk`` port to each partition clock pin (136 um of trunk and
       branch), the same for all four within 10 ps
     - 190 to 210 ps
     -
   * - Partition clock pin to its flops and SRAM clock pins
     - 280 to 330 ps
     -
   * - Partition flops and SRAM pins, flat
     - 470 to 540 ps
     -
   * - Spine flops and clock gate outputs, flat
     - 480 to 540 ps
     -
   * - Port to any flop or SRAM clock pin, flat
     - 540 ps
     - 595 ps
   * - Skew over all flops and SRAM clock pins, flat
     - 70 ps
     - 100 ps
   * - SRAM clock pins against the flops of their own partition
     - within the partition's window
     -
   * - Leaf clock slew at TT
     - 60 ps
     - 60 ps
   * - Flat extracted insertion against the partition's model
     -
     - 20 ps
   * - Hold buffers
     -
     - 10% of cell area

The port-to-pin figure is what the top's tree reached on its trunk and the
four branches (193.5 to 206.3 ps at SS on the partition views, top run
``base`` of 2026-12-23 06:06). The partition's figure is its trial-route
tree after the changes below (284.6 to 322.8 ps at SS, variant ``c3`` of
2026-12-23 on the first-pass placement). The 55 ps left under the insertion
limit covers the 5% late derate on about 540 ps (27 ps) and the difference
between trial route and extraction.

The reorder buffer macros get no offset from the flops. Their read data reach
the spine's head-queue registers through the bypass or the macro in about
620 ps of the 1,111 ps cycle, so a late macro clock costs setup only at the
edge of the window. The return buses from those macros run into spine flops
clocked inside the same window, so hold on them rests on the macros'
clock-to-output (218 ps in the typical-only view, which stands for every
corner, *estimate*) and not on a clock offset. A macro clock pin anywhere in
the partition's window serves both.

Inside the partition the tree is built to that window as follows. The reorder
buffer column stands in the middle, so the register tree is split by its side:
one tap buffer on each side at the centre of that side's sinks, and the clock
net into the taps is the only register net that crosses the column. A root
buffer beside the clock pin drives the taps, with a repeater half-way to the
west tap, which is 170 um from the pin. Every clock gate is split into clones of
at most 16 flops within 24 um, each an LVT ``ICGx3`` at its flops' centre that
drives them with no buffer below it, so the tree builder builds only the two
tap trees. The tree is then balanced on placement estimates, timed again on a
trial global route, and its late branches moved to earlier nets. The table
shows what each step gave (SS, from the partition pin); the first four rows are
on the first-pass placement, the last two on the placement of run ``base`` of
2026-12-24 01:19.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partition tree
     - Balanced tree
     - Trial route
   * - One tree, stock gates (first pass)
     - 379.7 to 459.1 ps
     - 406.0 to 601.8 ps
   * - Split by the column (``p9``)
     - 346.3 to 383.6 ps
     - 361.8 to 417.2 ps
   * - Small gates drive their flops, ``ICGx3`` (``c2``)
     - 267.0 to 301.6 ps
     - 280.0 to 399.4 ps
   * - Gates cloned across the column (``c3``)
     - 272.9 to 307.8 ps
     - 284.6 to 322.8 ps
   * - Root buffer and repeater, trees below large gates (``base`` 01:19)
     - 331.6 to 363.2 ps
     - 342.3 to 405.3 ps
   * - Every gate in clones of 16 flops or fewer (``cl``)
     - 290.9 to 318.5 ps
     - 301.3 to 335.7 ps

With trees below the large gates, the gates stood at the centres of flops
spread over a whole side, next to the tap, and that corner of the block held
140 clock cells in 100 um² (run record "Partition routing: the clock hub at the west tap").

Each partition's Liberty states its insertion to flops and to SRAM clock pins
separately, and the flat extracted values must land within 20 ps of them. Two
things in the flow move the model away from flat timing. The view writer
counts the clock port's driving cell into every arc (25 ps), so we write the
views from constraints without ``set_driving_cell``. Views written with several
corners loaded get the slow clock-to-output, so we write each corner in a
session of its own, from the routed partition. The top times the wire
from the clock pin to the partition's root buffers with the pin's capacitance,
so the views read that net without resistance, and the root buffers get the
slew that the wire would give them. Flat timing has no arrival at the
partition pin, so both it and the views count a copy's insertion from the
root buffer inputs.

The hold buffers must stay within 10% of the standard-cell area. The 348 SRAM
inputs of a partition need about five buffers each for their 50 ps hold,
1,740 x 0.07 = 122 um², or 4.2% of the partition's 2,880 um² *(estimate)*. The
rest of the share is for the spine to partition paths.

Power
-----

Grid
~~~~

- Each partition has M1 and M2 rails, M5 and M6 straps, M5 straps across the
  SRAMs' M4 supply pins, and its supply pins (``VDD``, ``VSS``) on M6.
- The top has M7 straps that join the partitions' M6 pins and a mesh of M8
  and M9 over the whole die. The M8 and M9 straps are 1.6 um wide, in VDD and
  VSS pairs every 10 um.
- The feed is the SoC's bump array, VDD and VSS alternating at a 50 um pitch
  on M9, centred on the die. Each bump is modelled as points 4 um apart along
  the M9 straps of its net under its pad, which we take as 16 um square until
  the SoC's bump map is known. With a pair of straps every 10 um a pad covers
  at least one strap of its net. Those points are sign-off's power sources.

IR drop split
~~~~~~~~~~~~~

The levels' drops add, so we split the 3% per rail between them. Sign-off
reads the drop at the typical corner (0.7 V).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Level
     - Share
     - At 0.7 V
     - Expected *(estimate)*
   * - ``gather_way``
     - 0.5%
     - 3.5 mV
     - 0.2%
   * - ``gather_splitter``
     - 2.5%
     - 17.5 mV
     - 2.0%
   * - Sum (flat)
     - 3.0%
     - 21 mV
     - 2.2%

The expected values come from the sign-off tool's notes on closing. A block's
own drop read about 0.2%, and a mesh fed by points along the straps under
16 um pads read 1.3% at 1.6 W/mm² with each rail's bumps 50 um apart. Our
density is 1.22 W/mm² (below). With VDD and VSS alternating, each rail's bumps
serve twice the area, so we scale 1.3% x 1.22 / 1.6 x 2 = 2.0%. That leaves
0.5% to the top's share, which is thin, and the first synthesis power is
checked against it.

Power estimate
~~~~~~~~~~~~~~

At TT, 0.7 V and 900 MHz *(estimate)*:

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Part
     - Arithmetic
     - mW
   * - Reorder buffer SRAMs
     - 8 x 4.5 mW
     - 36.0
   * - Fragment table SRAMs
     - 8 x 1.2 mW
     - 9.6
   * - Clock
     - 23,600 flops x 2 fF (clock pin, internal and tree share) x 0.49 V² x
       0.9 GHz
     - 20.8
   * - Logic
     - 112,000 cells x 1 fF x 0.1 activity x 0.49 V² x 0.9 GHz
     - 4.9
   * - 256-bit beat path
     - 265 wires x 250 um x 0.2 fF/um x 0.5 activity x 0.49 V² x 0.9 GHz
     - 2.9
   * - Total
     -
     - 74.2

The SRAMs alone give 45.6 mW, 0.75 W/mm² on the die. The total gives
74.2 / 0.0609 = 1.22 W/mm². The flop count is 3,000 in each partition and
11,600 in the spine (see Size). Leakage at TT is small against these. The total
is estimated again at the first synthesis and measured on the workload run.

Sign-off measured 150.8 mW at TT for the whole block, 33.73 mW for each
partition copy with 21.78 mW of it in its four SRAMs (``gather_splitter``
sign-off of 2026-12-25 00:00 and ``gather_way`` sign-off of 2026-12-24 20:52,
to be replaced by the release run's). The activity is that of the bench's
``workload`` run on the final netlist, averaged over the whole run (3,816 ns),
not over the steady window of 517 to 3,406 ns in which the run measures the
return port's rate, so it includes the run's start and drain. The partition's
figure is ``u_way0``'s activity, and the top counts every copy at it. The
SRAM part rests on their typical-only views and is an estimate.

Timing budgets
--------------

Top-level ports
~~~~~~~~~~~~~~~

The delays count from the mean clock arrival at the port registers. Ports are
driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 10 fF. The time inside is
1,111 ps less the outside delay, and less 33 ps of setup uncertainty.

================== ===== ============= ============ ===================
Port group         Mode  Outside (max) Inside       Inside after 33 ps
================== ===== ============= ============ ===================
``cmd_``, ``ret_`` func  720 ps        391 ps       358 ps
``mN_axi_``        func  500 ps        611 ps       578 ps
``ahb_``           func  440 ps        671 ps       638 ps
Other ports        func  555 ps        556 ps       523 ps
Every port         shift 5,000 ps      5,000 ps     4,967 ps
================== ===== ============= ============ ===================

Minimum delays are 0 ps. The client port keeps 391 / 1,111 = 35% of the
cycle inside the block, 358 ps after uncertainty, so its inputs go straight
into flops at the north edge and its outputs come straight from flops there.
The port registers of each interface hang on one leaf group so that their
clock arrivals stay together.

Partition ports
~~~~~~~~~~~~~~~

One set of budgets holds in all four placements. Every spine to partition
path starts or ends at a flop next to the partition pin, except ``beat_data``,
which comes from the reorder buffer macros through at most a bypass mux and a
buffer. We derive the first set from the flat paths, each with 70 ps for the
skew between the two ends *(estimate)*:

- ``frag_`` and the other spine inputs come at worst from the walker at the
  north end, 170 um from a south copy's pins: 50 ps from clock to output,
  140 ps of repeated wire, 70 ps of skew and 140 ps for the top's buffers,
  400 ps in all.
- A token leaves one way's ``tok_out_`` flop and reaches another way's
  ``tok_in_`` flop through the router. The sending way keeps 250 ps to its pin,
  so ``tok_out_`` gets 1,111 - 33 - 250 = 828 ps outside. At the receiver that
  is 250 ps, then 210 ps of router gates and 150 um of wire between opposite
  copies, 70 ps of skew and 20 ps of margin, 550 ps in all.
- The spine outputs go to spine flops up to 180 um away (``stat_`` to the
  registers at the south end): 145 ps of wire, 20 ps of setup and 70 ps of
  skew, with the rest for the top's buffers, 400 ps in all.
- ``beat_data`` goes to the head queue register near the pins: 75 um of wire
  (60 ps), 25 ps of setup, 70 ps of skew and 45 ps of margin, 200 ps in all.
  Inside, the macro gives its data 218 ps after its clock, 240 ps with the
  10% derate, which leaves over 600 ps of the 878 ps for the bypass mux, the
  buffer and up to about 90 um of wire to the pin.
- ``m_axi_`` gets the top's 500 ps and 40 ps for the port buffer and the 6 um
  of wire in the margin.
- The scan ports get half the period in each mode.

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 8 12 24

   * - Group
     - Dir
     - Outside
     - Min
     - Inside
     - Revised
   * - ``frag_``, ``beat_credit``, ``cfg_``, ``frst_n``
     - in
     - 400 ps
     - 0 ps
     - 678 ps
     - 420 ps, min 0 ps
   * - ``tok_in_``
     - in
     - 550 ps
     - 0 ps
     - 528 ps
     - 800 ps, min 0 ps
   * - ``frag_credit``, ``beat_`` control, ``stat_``
     - out
     - 400 ps
     - 0 ps
     - 678 ps
     - 350 ps, min -30 ps; ``beat_`` control 670 ps (was 700 ps), min -80 ps
   * - ``tok_out_``
     - out
     - 828 ps
     - 0 ps
     - 250 ps
     - 700 ps, min 0 ps
   * - ``beat_data``
     - out
     - 200 ps
     - 0 ps
     - 878 ps
     - 260 ps, min -90 ps
   * - ``m_axi_``
     - both
     - 540 ps
     - 0 ps
     - 538 ps
     - 560 ps in, 590 ps out; min -60 ps in, 0 ps out
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - half the period
     - 0 ps
     - 522.5 ps in ``func``
     - not measured, unchanged

Inside is 1,111 ps less the outside delay and 33 ps of uncertainty.

The set was revised once, from flat timing on the final netlists of
2026-12-23, and is now frozen. For each group we took the delay outside the
partition with the clock offset of the spine register at the other end taken
out, because the first pass's top landed the spine's flops about 120 ps
before the partitions' at SS. The worst of the four copies, plus the 70 ps of skew and
rounded up to 10 ps, gives the revised maximum. Where that would leave a pin
less inside time than it meets now, the budget stops at what the partition
meets. These paths are then longer than the cycle with their inside part as
it is, and have to be shortened outside the partition or registered at the
pin:

- ``frag_token`` needs 918 ps outside, 130 ps more than the cycle leaves;
- ``tok_in_source`` needs 874 ps, 67 ps more;
- ``beat_source`` needed 1,093 ps in the merge's expect lookup, about 420 ps
  more;
- ``m_axi_rlast`` needs 631 ps, 71 ps more, so it closes only without skew.
  The logic behind it was the 256-way decode of the beat marks. ``rid``,
  ``rlast`` and ``rresp`` now go straight into a capture register at the pin,
  and the marks work from that register (see Latency and throughput). The
  path has not been timed on a placed netlist since.

We shorten the router's part of the first two rather than register them,
because a register on the token path gives 2 beats in 3 cycles on one aligned
stream. ``token_router`` keeps "parked with no record" for each source in a
flop of its own, so ``frag_token`` is a multiplexer on the walker's
``frag_source`` flops, and the park lane's lowest source is found by a tree.
The sender lanes are wires from the ``tok_out_`` flops to the ``tok_in_``
flops.

The ``beat_source`` path was shortened outside the partition and its budget
stays at 670 ps. The ``beat_`` pins now end in the head queue registers, in
copies of the number and of the source (decoded as two one-hot halves of
three bits) and, through the write enable, in the head's source register.
The expected number is read a cycle later from those copies (see Latency and
throughput).

The minimum delays, 0 ps before, are now the earliest outside delay at SS or
FF less 35 ps, rounded down to 10 ps and never above 0 ps, so the partition
repairs hold against the spine's real paths. We take half the setup skew for
hold because the full 70 ps asked for up to 102 ps of delay on 2,112 AXI
input pin-corners, which the partition's hold-buffer share could not carry.
Flat timing checks what the partitions' clock spread leaves. The figures are
in the run record Partition port budgets from flat timing.

The top repairs hold with 10 ps of margin and the partition with 8 ps,
because hold inside a block reads 4 to 6 ps worse in flat timing than alone. Flat timing then checks the spine
to partition paths, where the clocks may differ from the model by up to 20 ps.

We expect these paths to bind: the ``beat_merge`` pick loop (the round robin
over the due bits, the increment and the count-down of the due bits), the reorder buffer data from the macros to the head queue
registers, the hold side of spine to partition paths, whose wire lengths
differ between the north and south copies, and the client port.

Modes, Vt, scan and clock gating
--------------------------------

- ``func`` runs ``fclk`` at 1.111 ns with ``scan_en`` held at 0. ``shift`` runs
  it at 10 ns with ``scan_en`` at 1. Both use 33 ps of setup and 8 ps of hold
  uncertainty.
- SLVT is held to 25% of the cells or less at each level. SLVT comes last in
  each flow's Vt order, so it is used only where repair needs it. The first
  flavour named gives the flops and the clock buffers. Both levels must name
  the same one, because the spine's delayed leaves have to track the
  partitions' trees across corners.
- Every flop is a scan flop after insertion. There are eight chains in each
  partition and eight in the spine, 40 in all (numbered as in Gather splitter
  interface, Clock, reset and scan). ASAP7's scan flop has no reset and only a
  QN output, so the reset is synchronous and the chains invert.
- Every register bank with an enable is clocked through ``clock_gate``, an
  ``ICGx1_ASAP7_75t_R`` or larger with its SE pin on ``scan_en``.

Reset
-----

``frst_n`` is registered at the north edge, carried down the spine in two
stages and registered again at each partition's pin, four stages to the
partition logic. A flop that accepts or answers a transfer on a port must be
quiet from the first cycle in which the logic behind it is in reset, so it
takes the stage ahead of that logic's into its next value as well as its own:
``cmd_ready``, the AHB-Lite slave's response and capture flops and each way's
``rready`` read the pin ``frst_n`` of their level. So does each way's
``arvalid``, because the memory fabric's port enters reset with the way's
logic and AXI4 wants ``arvalid`` low in reset. Flops that only offer a
transfer to a side that is not yet in reset (``ret_valid`` to the client, and
the partition's ``frag_credit``, ``beat_valid`` and ``tok_out_valid`` to the
spine, which is in reset before it) go quiet one cycle after their logic, as
the reset tables give. On release they follow their logic's stage,
so an access in the first cycle after release completes. No port therefore
accepts a transfer while the logic behind it is in reset. The cycles for each
port are in Gather splitter interface, Reset. Registers and control state are
reset, and wide datapath registers are not.

Size
----

The planned size is about 38,600 placed cells in each partition and 41,200
in the spine, some 195,600 placed in all, with 16 burst contexts. These are
the counts of the signed-off databases below. They are the landed runs'
counts and are to be replaced by those of the release run.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 12 13 12 15

   * - Level
     - Placed cells
     - Logic cells
     - Registers
     - Synthesized
     - Cell area (um²)
     - Run
   * - ``gather_way``, each copy
     - 38,615
     - 29,960
     - 6,707
     - 33,173
     - 5,768.2
     - sign-off of 2026-12-24 20:52, run ``base``
   * - ``gather_splitter``, spine
     - 41,162
     - 32,828
     - 11,338
     - 35,437
     - 7,703.4
     - sign-off of 2026-12-25 00:00, run ``base`` (trial ``e3``)
   * - Whole block
     - 195,622
     - 152,668
     - 38,166
     -
     -
     - the two runs, four copies

Logic cells are sign-off's count without buffers and ties. Placed cells
include the buffers of placement and timing repair, the hold buffers and the
clock tree, which is why they exceed the synthesized count.

The first estimate was about 24,000 cells in each partition and 16,000 in the
spine, 112,000 placed. It counted about 3,000 flops in a partition and 7,800
in the spine outside the contexts. Both levels came out larger for the same
kind of reason, state that the first count did not hold in flops:

- The partition has 6,707 registers. ``delivery`` keeps, for each of the 64
  sources, its list head and tail and its token bit in flops, about 4,300 of
  them, because every source's head must be compared with each arriving beat
  in one cycle. The read window and the R capture register add about 200
  more.
- The spine has 11,338 registers. The merge's head queues alone are 4 ways x 4
  beats x 276 bits = 4,416 flops, and each entry also keeps its distance to
  its source's expected number and a due bit, so that the pick closes in one
  cycle. The walker's 16 contexts take about 120 flops each.

Sign-off's size check counts logic cells against the planned figures in the
locked limits, 48,000 for ``gather_way`` and 32,000 for ``gather_splitter``,
and passes up to 1.5 times them (72,000 and 48,000). The partition is well
under its figure. The spine's 32,828 is 2.6% over its 32,000 and passes.

The sizing parameter is ``CONTEXTS``, the number of concurrent burst contexts
in ``stride_walker``. It was planned at 32 and allowed from 16 to 48, to be
set after the first synthesis to the value that comes nearest the spine's
estimate. At the first synthesis the spine came to 27,463 cells at 16
contexts, 32,702 at 32 and 37,598 at 48 (Yosys, RVT, SS, partitions as black
boxes), already above the estimate at every setting, so we set
``CONTEXTS = 16`` in ``gather_splitter``. The trial then placed 33,219 cells
in each partition and 36,269 at the top, 169,145 in all, and the trial size
record under ``runs/`` gives the power and hold-buffer estimates recounted
from those counts.

Verification
------------

The specification and a reference model come before the RTL. The reference
model computes, for each command and the memory model's contents, the beats
that each source must receive, in raster order with their ``last`` and
``error`` flags. The self-checking top-level testbench is written from the
specification by someone other than the RTL's author. It has an AXI memory
model per way with random latency, reordering across IDs, read interleaving,
backpressure and error responses, and it checks:

- each source's beats on the return port against the reference model, with
  the order between sources free;
- the way of every AR request against the address hash;
- each way's read window at every cycle in which ``arvalid`` is high;
- the 8-cycle rule on every beat that Gather splitter interface, Latency rule
  covers, printing ``FIGURE next_beat_latency_cycles N``, and the maximum under
  contention as a second figure;
- the AXI and AHB-Lite handshake rules at every port.

The bench has twelve runs. A run names one test or several, and each test
after the first starts from a reset of its own, so that chained tests also
check the reset table's quiet and accept cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it covers
   * - ``workload``
     - Several sources with lines aligned to 256 bytes. It measures beats per
       cycle over its steady-state window and prints
       ``FIGURE beats_per_cycle X`` (at least 0.99), and gives the activity
       for power.
   * - ``stream,latency_stream``
     - One source streaming while R beats arrive back to back behind a due
       beat (at least 0.99), then the same source with every read's last R
       beat 128 cycles after its AR handshake (at least 0.99).
   * - ``unaligned,same_way,way_turns``
     - Lines that start and end off the 256-byte groups, so that two
       consecutive granules share a way. Then every source sends three
       fragments in a row to each way in turn, the first with a late second
       beat, so that the way pushes the other two back to back while it keeps
       the token. Then every source streams 24 granules through one way while
       another source's fragment joins it there, and the way must take that
       fragment in turn (Gather splitter interface, Ordering protocol, Way).
   * - ``short_bursts,frag_token_race``
     - Three or more back-to-back one-line bursts from one source, so that
       tokens park and first fragments leave while the token is out, then a
       fragment sent in each cycle around the one in which its token parks.
   * - ``mixed,five_tokens``
     - Random sources and burst shapes, with beats of two sources crossing in
       the head queues and tokens parking in the same cycle, then way 0
       handed tokens on all four ``tok_in_`` lanes and ``frag_token`` in
       one cycle.
   * - ``backpressure``
     - ``ret_ready`` low in random patterns, with ``arready`` and ``rvalid``
       stalls.
   * - ``errors``
     - SLVERR and DECERR responses, ``ret_error``, ``MEM_ERROR`` and
       ``ERROR_COUNT``.
   * - ``registers,idle_lag``
     - Every register's reset value and access type, unmapped and non-word
       accesses, ``ENABLE`` cleared during a burst, and ``AXI_ATTR`` written
       while AR requests wait. Then a ``STATUS`` read whose data phase ends 9
       cycles after a command's handshake, which must see ``IDLE`` clear
       while the burst waits for slow memories.
   * - ``contexts,ar_queue``
     - Every burst context in use, with ``cmd_ready`` low while none is free.
       Then ``arready`` held low on every way, until each ``OUTSTANDINGn``
       reads 8 (seven requests in the store and one in the AR register).
   * - ``wrap``
     - Sequence numbers wrapping past 4,095 within and across bursts.
   * - ``reset,reset_access,reset_entry``
     - Reset in mid-traffic, each port's quiet and accept cycles, and an AHB
       access and a command in the first cycle that each port allows. Then
       three more resets in mid-traffic, the shortest of 8 cycles among them.
       After each, a register access has its address phase in cycle 1 (a
       read of ``AXI_ATTR`` or ``STATUS`` that must give its reset value, or a
       write of ``AXI_ATTR`` that the first AR requests must carry), the
       ``ENABLE`` write follows in cycle 2, the waiting command is taken in
       cycle 5, ``ret_ready`` is high from cycle 0 and each way's first R beat
       is taken in the cycle it is offered. The register port's response in
       reset (``hreadyout`` high, OKAY, ``hrdata`` 0) is checked in every run,
       ``hrdata`` by this test alone. ``reset_entry`` then resets the block
       twice in traffic with ``ENABLE`` set, a command waiting and R beats
       held back until each way can offer one in cycle 4: ``cmd_ready`` must
       be low in cycle 1, a read of an unmapped word and one of ``ID`` with
       address phases in cycle 0 must see the reset response in cycle 1, and
       every ``rready`` must be low in cycle 4.
   * - ``late_beat,youngest_first,latency_spread``
     - A fragment whose second beat arrives late while other sources wait in
       the same way. Then memories that always answer the youngest read that
       they hold, so that each way's read window fills and 16 younger reads
       finish while the oldest waits, never more. Then several sources
       spread evenly with every read's last R beat 128 cycles after its AR
       handshake (at least 0.99). Then a source reads granules in ways
       ``w``, ``w + 1`` and ``w`` again, while another source's burst sends
       way ``w`` a fragment in nearly every cycle and none of its beats is
       due. The answer to the third granule is swept around the cycle in
       which it becomes due, so that its beats fall under the 8-cycle rule
       while the way is still taking the other source's fragments.

There are two reset inputs: the block's ``frst_n`` and the partition's own
``frst_n``, which the spine drives from its third reset stage. The sign-off
bench cannot reset a partition alone, so the partition's reset is tested in
its unit bench (``make unit``). Each reset is asserted in mid-traffic, and
every port that takes transfers then gets one in the first cycle that the
reset tables of Gather splitter interface allow. Every port's quiet cycles
after assertion are checked in every run, from cycle 1 for ``cmd_`` and
``ahb_``, from cycle 4 for ``arvalid`` and ``rready``, and from the way's cycle
1 for the partition's ``m_axi_`` port. ``reset_entry`` and the unit case
``way_reset`` (a request that reaches the AR register in the way's cycle 0 of
reset) offer a transfer in the first quiet cycle of each of these ports.

.. list-table::
   :header-rows: 1
   :widths: 18 22 24 36

   * - Reset
     - Port
     - First transfer after release
     - Test
   * - ``frst_n`` of ``gather_splitter``
     - ``cmd_``
     - command taken in cycle 5
     - ``reset`` (two resets) and ``reset_access`` (three), each in
       mid-traffic with a command waiting
   * - ``frst_n`` of ``gather_splitter``
     - ``ahb_``
     - address phase in cycle 1
     - ``reset_access``: a read or write of ``AXI_ATTR`` or ``STATUS`` in
       cycle 1 after each of its three resets; ``reset``: writes in cycle 2 of
       reset and in cycle 0 after release are ignored
   * - ``frst_n`` of ``gather_splitter``
     - ``mN_axi_`` R, all four
     - ``rready`` high from cycle 5, first R beat taken when offered
     - ``reset_access``, after each of its three resets (two of them with
       memories at zero latency); the memory model fails any run in which
       ``rready`` is low in cycle 5
   * - ``frst_n`` of ``gather_way``
     - ``frag_``
     - first ``frag_credit`` in cycle 2, fragment with its token in that cycle
     - unit bench, ``after_reset``
   * - ``frst_n`` of ``gather_way``
     - ``tok_in_``, sender lanes
     - cycle 1
     - unit bench, ``after_reset``: three tokens on the three sender lanes in
       cycle 1, ahead of their fragments, which must be pushed
   * - ``frst_n`` of ``gather_way``
     - ``m_axi_`` R
     - ``rready`` high from cycle 2, first R beat taken when offered
     - unit bench, ``after_reset``

The partition's park lane and ``beat_credit`` cannot carry a transfer in the
first cycles after its reset: a park-lane token needs a record made by a
fragment sent after the reset, and a credit needs a beat pushed after it. Both
are used later in the same unit bench run, whose credit and token checks
cover them.

``make unit`` also runs directed cases of the partition. In ``round_robin``
two tokens arrive on lanes at every pair of offsets from 0 to 15 cycles while
a third source streams. In ``rr_random`` five sources hold their tokens with
three fragments each, and every beat is answered at a random cycle, so some
second beats are late. It runs 60 seeds. Both check in every cycle that no
source that may push is passed by more fragments than the fairness bound of
Gather splitter interface, Way allows, counting the late second beats and lane
arrivals of each wait. In ``table_port`` a fragment stream writes the table
while a list head is promoted, and the head's beat must reach the ``beat_``
pins 4 cycles after its R handshake. It runs at R offsets 9 to 15, where the
beat is due at its R handshake, and with ``+early`` at R offsets 1 to 16 and
stream offsets -8 to 2, where the handshake may come before the source's
previous beat has left. An R handshake two or more cycles before the
promotion is not run. The head is not loaded then, and the previous beat is
still inside the block, so the latency rule does not cover the case. In
``load_burst`` late second beats release 7 to 11 heads at the head queue's
credit rate (four in six cycles) while a stream writes in every promotion
cycle, and the last head's beat, due at its R handshake, must reach the
``beat_`` pins 4 cycles later. The bench also fails any cycle in which a
head's table read and a fragment write use one bank.

The bench runs on the RTL and on the netlists. The 8-cycle checker has a fault
test of its own, a delayed beat that it must report. Every other check that we
wrote has a fault case in ``tests/cases/faults`` on which it must fail:
``make check-faults`` runs those that need no routed database (the scan
shift and four-state checks, every unit bench and the model test), and
``make check-faults-routed``, ``make signoff-physical-faults`` and
``make check-faults-handoff`` the rest. The run record "Own checks on their
fault cases" lists each check with its failing line.

Two rumur models check the ordering protocol at the smallest size at which
requests collide. ``messages`` models the messages between walker, token
router, ways and merge, and treats a message that a state does not expect as an
error. ``delivery`` models the way's delivery pipeline cycle by cycle with its
tables, and only the stalls and bypasses stated here. Both check token
ownership, data, order and deadlock. ``make model`` runs them outside CI. Each
counterexample becomes a bench case. Their sizes, and what each leaves out to
finish within five minutes, are to be recorded here when they first run.

Sign-off holds the two bench figures as goals: ``beats_per_cycle`` at least
0.99 and ``next_beat_latency_cycles`` at most 8.

CI runs on every landing:

- ``signoff run --only lock,design,bench`` with mutants from the first landing
  whose bench passes, and coverage from RTL freeze on;
- the flow through global placement of ``gather_way``, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply;
- ``signoff run --early`` on each level;
- a script that holds the placed design and the flow's settings to this plan
  (utilization, keep-outs, pin sides, macro orientation, scan chains, routing
  layers).

The coverage and mutant bars are those of the sign-off limits: 90% of lines,
90% of branches, 85% of toggles, 85% of 30 mutants and 70% of 20 more in
control logic.

Sign-off
--------

Each level has a sign-off configuration that includes its limits:

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 20 20

   * - Level
     - Planned cells
     - IR share
     - Signal layers
     - Supply layers
   * - ``gather_way``
     - 48,000
     - 0.5%
     - M1 to M6
     - up to M6
   * - ``gather_splitter``
     - 32,000
     - 2.5%
     - M1 to M7
     - up to M9

``gather_way`` is run whole first. The top then takes it as a hardened block
with its LEF, GDS and Liberty, and both levels list the SRAM macros. Sign-off
times the top against the partition's Liberty, so our own scripts cover what
it does not:

- flat setup and hold at the slow and fast corners with extracted parasitics,
  from both levels' netlists and each copy's SPEF;
- flat insertion delay, skew and the 20 ps match against the partition's
  model;
- the hold-buffer share, the SLVT share and the sum of the two IR drops;
- a scan shift simulation through all 40 chains;
- a short four-state simulation in which no control output is unknown after
  reset.

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs
sign-off and these scripts. The design is signed off when one such run gives
SIGNOFF PASS at both levels and the scripts pass. Until then each miss is
listed in ``signoff/pending`` with its figure.
