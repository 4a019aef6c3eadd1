Partition utilization at the floorplan
======================================

The partition's outline was fixed at RTL freeze from 54.19% utilization at
the floorplan (Gather splitter plan, Partition outline). Since the fixes of
review findings R9 to R13 our floorplan check reads 54.76%, over the 53.5 to
54.5% band::

   gather_way cells and taps at the floorplan       5189.5 um2
   gather_way macros                                2984.5 um2
   gather_way utilization at the floorplan          54.76 %
   failed: gather_way utilization at the floorplan 54.76 % outside 53.5 to 54.5 %

We changed how ABC maps the partition and left the outline, the RTL and the
check as they were. The figure came to 54.28%, but the new netlist's global
route overflowed (below), so the mapping was taken out again and the figure
stays at 54.76%.

Where the area went
-------------------

We synthesized the frozen RTL (commit "Return pipe resets ret_last and
ret_error") and the current RTL with the same flow scripts and took both to
the floorplan in a build of their own on 2026-12-25 (runs ``base`` at 01:34).
The frozen RTL gives 54.19% again, so the whole rise comes from the RTL. The
table sums the scan netlist of each floorplan database by instance name.
``axi_read_master`` is flattened into the partition's own module at
synthesis, so its gates are counted with the partition top and only its
registers under its own name.

.. list-table:: Cell area at the floorplan (um², scan netlist)
   :header-rows: 1

   * - Unit
     - Frozen RTL
     - Current RTL
     - Change
   * - ``delivery``
     - 3,557.9
     - 3,556.4
     - -1.5
   * - ``reorder_buffer``
     - 1,064.2
     - 1,063.5
     - -0.7
   * - ``frag_intake``
     - 177.8
     - 161.0
     - -16.8
   * - ``frag_table``
     - 7.5
     - 7.5
     - 0
   * - ``axi_read_master`` registers (407 and 560 flops)
     - 150.5
     - 210.7
     - +60.2
   * - Partition top, with the AXI read master's gates
     - 85.4
     - 129.1
     - +43.7
   * - Taps
     - 61.4
     - 61.4
     - 0
   * - Cells and taps
     - 5,104.5
     - 5,189.5
     - +85.0

The read window of R10 and R11 accounts for it. Each of its 17 entries holds
a 7-bit slot behind a clock gate of its own, with a waiting bit and a bit of
the one-hot pointer, which is 153 flops, and 17 slot compares against the
last R beat. A synthesis with every unit kept gave ``axi_read_master`` 163.2
um² before the window and 246.0 um² after it. The read room counter that the
window replaced had been 16.8 um² of ``frag_intake``. The R capture register
moved from ``delivery`` to the partition top with one more flop. The window
is what the review asked for, so we looked for the area in the mapping
instead.

Mapping
-------

The stock ABC speed script maps every module for its best delay, and then
restructures and maps it four more times for delay, sizing up as it goes. We
measured the placed setup slack by unit on the current RTL (run ``base``,
01:44, functional mode). Every one of the 40 worst endpoints is in
``delivery``, while the reorder buffer's registers have 142 ps of slack, its
``beat_data`` outputs 222 ps, ``frag_intake`` 160 ps and the fragment table
240 ps. Without wires the gap is wider, as the next table shows.

The partition now maps with two scripts of our own:

- ``delivery`` in a single pass at its best delay, with ABC's buffering and
  sizing after it (the stock script without its four further rounds);
- ``reorder_buffer`` and the partition top with the same pass, where the
  mapper may recover area until a path is 1.5 times its best delay
  (``&nf -R 50``);
- ``frag_intake`` and the fragment table with the stock script.
  ``frag_intake`` came out 14 um² larger from the single pass.

.. list-table:: Worst setup slack at the floorplan, no wires, functional mode (ps)
   :header-rows: 1

   * - Endpoints
     - Stock script
     - Own scripts
   * - ``delivery`` registers
     - 193.1
     - 197.9
   * - ``reorder_buffer`` registers
     - 300.8
     - 332.1
   * - ``frag_intake`` registers
     - 220.8
     - 205.7
   * - ``axi_read_master`` registers
     - 278.7
     - 293.3
   * - Outputs
     - 219.9
     - 232.3

Result
------

Run ``area`` of 2026-12-25 02:32 is the current RTL with the new scripts,
against run ``base`` of 01:34 on the same RTL with the stock script. Both
were placed on 3 threads and timed again by our placed timing script after
the setup repair that follows detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` (stock script)
     - ``area`` (own scripts)
   * - Utilization at the floorplan
     - 54.76%
     - 54.28%
   * - Cells and taps at the floorplan (um²)
     - 5,189.5
     - 5,119.1
   * - ``delivery`` (um²)
     - 3,556.4
     - 3,537.6
   * - ``reorder_buffer`` (um²)
     - 1,063.5
     - 1,018.3
   * - Partition top with the AXI read master (um²)
     - 339.8
     - 333.4
   * - ``frag_intake`` and ``frag_table`` (um²)
     - 168.5
     - 168.5
   * - Cells at the floorplan (taps aside)
     - 33,210
     - 32,790
   * - WNS and TNS after the placement resize (ps)
     - -34.1, -34.1
     - -56.1, -2,580.3
   * - WNS and TNS after repair, functional mode (ps)
     - -1.8, -3.5
     - -4.1, -12.5
   * - Placed cells (taps aside)
     - 34,168
     - 33,216
   * - Placed area with taps (um²)
     - 5,324.4
     - 5,222.6

The repair at the end of placement reported ``+3.417`` for ``base`` and
``+0.825`` for ``area`` on its own parasitics. In both runs the worst path
after repair ends in ``delivery`` and is set by wire and buffers (in
``area``, ``advance_one_hot_q[50]`` to ``successor_q[181]`` through a
``BUFx24``, a ``BUFx16f`` and a 110 ps ``BUFx2`` stage).

Placement alone moves these figures by more than the mapping does. Run
``c2`` mapped ``delivery`` exactly as ``base`` did and changed only the
reorder buffer and the partition top, yet it read -84.7 ps before repair
against -34.1 ps. The runs that we tried are listed below.

Tried
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Mapping
     - Floorplan
     - ``delivery`` slack without wires (ps)
     - After resize (ps)
     - After repair (ps)
   * - ``abca``
     - stock area script everywhere
     - 56.61%
     -
     -
     -
   * - ``s1``
     - single pass everywhere
     - 54.44%
     - 194.9
     -
     -
   * - ``c2``
     - relaxed pass on the reorder buffer, fragment table and partition top
     - 54.46%
     - 193.1
     - -84.7, -486.2
     - -1.8, -1.8
   * - ``c3``
     - relaxed pass everywhere (``&nf -R 50``)
     - 53.99%
     - 162.9
     - -3.9, -3.9
     - -1.2, -1.2
   * - ``c4``
     - relaxed pass everywhere (``&nf -R 20``)
     - 54.23%
     - 152.7
     - -110.0, -7,139.4
     - -5.7, -35.7

The stock area script came out 277 um² larger than the speed script at the
floorplan, in every unit. Relaxing
``delivery`` itself cost it 30 to 40 ps of logic delay, which placement
repair then had to find, so we kept ``delivery`` at its best delay. A
relaxed ``frag_table`` saved 0.4 um² and was left out.

Global route of the kept mapping
--------------------------------

The mapping was merged and the partition built from a clean checkout of
commit ``5478cfe`` with the committed flow on 6 threads (2026-12-25 03:56).
The floorplan check read 54.28% and every other floorplan target passed,
but global routing ended in congestion:

::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  Total          1733347        865885           49.95%             4 /  6 / 274
  [INFO GRT-0018] Total wirelength: 611391 um
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A clean checkout of the commit before it (``0a78f2d``, stock mapping) went
through the same stage on 8 threads at 03:14 and printed exactly the figures
of the signed-off trial ``p3`` (552,689 um after the extra rounds, 538,619 um
after the repair, no overflow). The thread counts differ (6 against 8), so
one sample each does not separate the mapping from the placement's spread, but
the mapping is the only change in the netlist.
It was taken out of the flow again, and the partition's utilization at the
floorplan stays at 54.76%, open. The congestion map of the failed stage
was not read.

Not checked
-----------

- The new netlist reached global route once (above) and no further; the
  signed-off partition and the top built on it were not rebuilt.
- Sign-off's equivalence checks were not run on the new netlist. A yosys
  ``equiv_simple`` run of the ``area`` netlist against the ``base`` one,
  flattened and matched by register, proved 12,480 of its 105,331 points and
  failed none before it was stopped after 37 minutes. The RTL is unchanged,
  so the bench, unit tests and lint were not run again.
- Placed timing rests on one placement of each netlist. The placement is
  deterministic: runs ``main2`` and ``area2`` placed the same two netlists
  on 2 threads and gave the same figures to the last digit, so they are no
  second sample of the placement's spread.
