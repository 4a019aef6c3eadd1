Placed partition views with a clock tree path
=============================================

The first top run on real partition views (``base``, 2026-12-22 02:43 to
02:54, build folder ``build/flow``) read the LEF and the three Liberty models
that ``flow/gather_way/views.tcl`` wrote from the partition's ``3_place.odb``.
It placed and met setup in the functional mode, but the partition's outputs
arrived before the clock edge::

   0.0    0.0    0.0 ^ u_way0/fclk (gather_way)
  19.4  129.8 -176.5 -176.5 ^ u_way0/beat_data[181] (gather_way)

Cause
-----

The model's arc from ``fclk`` to ``beat_data[181]`` is 585 ps at SS for that
load, as ``report_dcalc`` shows. ``write_timing_model`` writes the arcs with
the partition's ideal clock, but it also writes the pin ``fclk`` with a
``max_clock_tree_path`` of 791 ps rise and 604 ps fall. Before the clock tree
that is the delay of the unbuffered nets behind the clock gates (the partition
reads 830 ps of latency at ``u_reorder_buffer/g_entry[0].data_q[0]`` with
propagated clocks). Under an ideal clock the top takes the clock tree path off
every clock to output arc: 585 ps with the 5% derate, less 791 ps, is the
-176.5 ps above. A four-line netlist in OpenSTA with the slow model alone gave
the same, -244 ps at no load.

Fix
---

For a database from before the clock tree, ``views.tcl`` sets the model's
``max_clock_tree_path`` to zero, and stops with FLW-0750 if the group is not
there. The placed views then state what they assume: an ideal clock with no
insertion at any flop or SRAM clock pin. Views from ``4_cts`` or later keep the
tree path, since their arcs then include it.

Result
------

The top run of 03:00 read the corrected views.

.. list-table::
   :header-rows: 1

   * - Slack at SS, functional mode (ps)
     - 02:43, tree path in the views
     - 03:00, tree path zero
   * - ``beat_data`` to the head queues
     - +1,173.6
     - +374.6
   * - Beat control to the head queues
     - +903.8
     - +150.5
   * - Token hand-off, way to way
     - +1,355.5
     - +570.3
   * - Partition outputs, any
     - +869.5
     - +84.1
   * - Walker, register to register
     - +97.9
     - +10.6
   * - Placed cells
     - 35,952
     - 36,162

Not checked
-----------

Clocks are ideal at both levels. The views carry no derate (``write_timing_model``
leaves ``set_timing_derate`` out), so the top's 5% applies to the partition's
arcs and the 10% on the typical-only macros inside is missing. The pin ``fclk``
has 2,222 fF of input capacitance in these views, the unbuffered clock net.
