Top level on the placed partition views
=======================================

Runs ``base`` of ``gather_splitter`` on 2026-12-22 at 03:00, 03:16 and 03:36
placed the top against the views of the partition run of 02:22 (placed,
126.684 x 122.04 um, ideal clock inside), in the build folder ``build/flow``.
The spine units' areas after scan insertion are 2,683 um² in the north units
and 3,738 um² in the merge and token router, which gives a 57 um spine and a
322.368 x 262.104 um die. All four copies were placed where the floorplan
asked, at (6, 134.064) R0, (189.684, 134.064) MY, (6, 6) MX and
(189.684, 6) R180.

Unit regions
------------

The run of 03:00 met setup, but the units were not where the floorplan put
them. Global placement initialized only the top-level region::

   [INFO GPL-0032] ---- Initialize Region: Top-level

and half of the merge's cells lay below its region (77.8 to 184.3 um):

.. list-table::
   :header-rows: 1

   * - Unit cells, y in um (10%, median, 90%)
     - 03:00, regions ignored
     - 03:36, regions in global placement
   * - ``u_beat_merge`` (region 77.8 to 184.3)
     - 15.7, 61.0, 139.1
     - 84.5, 119.6, 169.3
   * - ``u_stride_walker`` (region 184.4 to 260.8)
     - 78.3, 220.9, 256.0
     - 190.6, 213.8, 247.6
   * - ``u_ahb_registers`` (region 1.1 to 11.1)
     - 1.6, 2.4, 57.2
     - 2.4, 6.5, 10.3

The global placer takes a region only through a group of its own. With a group
for each region, the run of 03:16 placed the units in their regions, but
detailed placement then failed::

   [INFO DPL-0034] Detailed placement failed on the following 803 instances:
   [INFO DPL-0035]  u_return_pipe/middle_beat\[104\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The detailed placer treats every region as a fence, so free cells that global
placement had put inside one (the mid-spine return register and buffers) had
nowhere to go. The regions now guide global placement and are released in its
post hook (``flow/gather_splitter/release_units.tcl``), which the run of 03:36
used. Its routability estimate improved too: 5.5% overflowed tiles kept, 9.7%
last, against 19.1% and 41.2% at 03:00.

Result
------

Figures of the run of 03:36, at SS with ideal clocks, in the functional mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ps)
     - Worst path
   * - Client inputs
     - +147.6
     - ``ret_ready`` to ``u_return_pipe/slot_valid[3]``
   * - Client outputs
     - +17.9
     - ``u_return_pipe/ret_data[251]`` to ``ret_data[251]``
   * - Merge pick loop
     - +176.4
     - ``u_beat_merge/fresh_seq[3][4]`` to ``u_beat_merge/head_due[3]``
   * - Reorder buffer data to the head queues
     - +374.7
     - ``u_way2/beat_data`` (584 ps at the pin) to ``g_way[2].g_entry[1].data[192]``
   * - Beat control to the head queues
     - +85.4
     - ``u_way1/beat_source[5]`` (206 ps at the pin) to ``fresh_expect[1][5]``
   * - Walker
     - +138.2
     - ``last_fragment`` to ``stage_addr[29]``
   * - Walker to the partitions
     - +156.1
     - ``frag_source[2]`` to ``u_way3``
   * - Token hand-off
     - +592.2
     - ``u_way3`` to ``u_way0``
   * - Memory ports
     - +44.6
     - ``m3_axi_rid[2]`` into ``u_way3``
   * - Register port
     - +188.0
     - ``word_index[3]`` to ``ahb_hrdata[4]``
   * - Worst endpoint
     - +9.7
     - merge to ``u_return_pipe/middle_beat[96]``

.. list-table::
   :header-rows: 1

   * - Figure
     - 03:00
     - 03:36
   * - Worst setup slack (ps)
     - +10.6
     - +9.7
   * - Worst hold slack, ideal clocks (ps)
     - -0.0
     - +0.1
   * - With ``scan_en`` free, WNS (ps)
     - -326.5
     - -200.7
   * - Placed cells (taps aside)
     - 36,162
     - 35,642
   * - Cell area with taps (um²)
     - 6,993
     - 6,940
   * - SLVT share
     - 13.8%
     - 14.0%
   * - Overflowed tiles, kept (last)
     - 19.1% (41.2%)
     - 5.5% (9.7%)

The run took 16.6 minutes, most of it in global placement with regions
(445 s).

Later RTL
---------

A run of 04:03 in the same build folder, with these scripts, took the spine
RTL as it stood then and the views of the partition run of 03:45. It left
-477.2 ps before repair and -29.7 ps after, and the margins shrank across the
spine:

.. list-table::
   :header-rows: 1

   * - Slack at SS, functional mode (ps)
     - 03:36
     - 04:03
   * - Worst endpoint (``u_return_pipe/middle_beat``)
     - +9.7
     - -29.7
   * - Walker
     - +138.2
     - -6.1
   * - Merge pick loop
     - +176.4
     - +42.3
   * - Beat control to the head queues
     - +85.4
     - +34.7
   * - Walker to the partitions
     - +156.1
     - +1.2

Not checked
-----------

Clocks are ideal in both levels, and the partition views state zero insertion,
so these figures leave out the tree, its skew and all hold repair. With
``scan_en`` free the worst path runs from ``scan_en`` at the south edge
(555 ps input delay) through seven buffers to SE pins in ``u_cmd_intake`` at
the north edge, a shift path that sign-off times at 10 ns. The spine holds 35,642 placed cells against the 32,000 that
the specification allows for ``gather_splitter``. Nothing is routed.
