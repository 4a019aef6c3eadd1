Partition after the AR queue shrink
===================================

Run ``base`` of ``gather_way``, 2026-12-22 02:22 to 02:38, is the first run on
the RTL with the eight-entry AR queue (the unit benches passed on it, 60 seeds
of the partition bench). It set the outline from this synthesis, put every
side pin on M4, and ran through detailed placement and the setup repair after
it, on 8 threads.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - um²
   * - Scan netlist after the flop swap (32,613 cells, 6,545 ``SDFH``)
     - 5,013.1
   * - Tap cells
     - 61.4
   * - Reorder buffer and fragment table macros
     - 2,984.5
   * - Core at 54%
     - 14,925

In the plan's 105:100 shape the core would be 125.2 x 119.2 um. The height is
rounded up to a die of 122.04 um: whole rows, and an odd number of half M4
pitches, so that the M4 tracks lie 0.012 um inside both the bottom and the top
edge and a copy mirrored about the x axis keeps them. The core width then
holds 54%.

**Outline 126.684 x 122.04 um, core 124.524 x 119.88 um (444 rows), 54.0% at
the floorplan, 54.8% placed.**

The memory port takes the west edge (337 pins, 0.336 um apart at the least),
and the spine pins the south half of the east edge from ``fclk`` in the
south-east corner up to 61 um (413 pins, 0.096 um or two tracks apart at the
least). All are on M4.

Result
------

Detailed placement left -88.7 ps, all in ``delivery``; the repair pass closed
it::

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS   |  StTNS  |  EnTNS   | Viol | Worst
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -88.700 | -1567.0 | -13489.4 |  315 | u_delivery/ready_first_q\[37\]$_SDFF_PN0_/D
  final |       5 |     271 |        6 |      3 |  32 | +0.0% |   0.070 |  -940.0 |      0.0 |    0 | u_delivery/head_q\[148\]$_DFF_P_/SE

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``, 01:42 (128-entry queue)
     - ``base``, 02:22 (8-entry queue)
   * - Synthesis cells
     - 45,094
     - 32,580
   * - Placed cells (taps aside)
     - 46,256
     - 33,555
   * - Outline (um)
     - 149 x 142
     - 126.684 x 122.04
   * - Utilization placed
     - 54.8%
     - 54.8%
   * - WNS before repair (ps)
     - -134.2
     - -88.7
   * - WNS after repair, ``scan_en`` free (ps)
     - -8.8
     - -2.6
   * - WNS after repair, functional mode (ps)
     - not split
     - +0.8
   * - Worst hold, ideal clocks (ps)
     - -4.8
     - +0.3
   * - Overflowed tiles at global placement, kept (last)
     - 4.5% (5.2%)
     - 11.5% (19.1%)
   * - SLVT share
     - 14.1%
     - 10.9%

Slack by group in the functional mode, at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Worst path
   * - Register to register
     - +7.7
     - ``tok_in_source_q[13]`` to ``u_delivery/advance_next_q[1]``
   * - Inputs
     - +0.8
     - ``m_axi_rid[2]`` to ``u_delivery/ready_token_q[59]``
   * - Outputs
     - +61.5
     - ``u_delivery/token_out_park`` to ``tok_out_park``
   * - Reorder buffer macros to ``beat_data``
     - +257.1
     - arrives at the pin at 620.9 ps
   * - Macros to registers
     - +172.6
     - fragment table to ``u_delivery/token_out_valid``
   * - Registers to macros
     - +200.0
     -
   * - Clock gates
     - +144.6
     -

``checks/floorplan_check.py`` passed 34 of 34 on ``3_place.odb``. The steps
took 714 s of tool time (104 s synthesis, 86 s floorplan, 524 s placement and
repair), about 12 minutes with make.

Later RTL
---------

The RTL of 03:24 adds a read allowance of 16 fragments per way. It synthesizes
to 32,777 cells (7,456 um² with the macros), and the scan netlist to 32,810
cells and 5,033.0 um², 20 um² more than above. On the same outline that is
54.1% at the floorplan, so the outline stands. A partition run of 03:45 in the
same build folder placed that RTL with these scripts, and a global route of
its ``3_place.odb`` (a scratch session with the platform's layer adjustments,
14 minutes on 4 threads) finished with nine gcells over capacity by one track
each, all just above the fragment table macros (x 107.7 to 123.1 um,
y 70.7 to 73.5 um)::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Not checked
-----------

Clocks are ideal. Global placement's routability estimate doubled against the
larger outline, since the macros now take 20% of the core instead of 15%, but
the global route above shows only the spot over the fragment tables. Detailed
routing was not run.
