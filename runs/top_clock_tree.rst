Top clock tree on the partition's tree-stage views
==================================================

Run ``gather_splitter`` ``base`` of 2026-12-22 11:38, 7 threads, placed again
from the floorplan of 09:55 and taken into the clock tree stage at 13:03. The
partition views came from the partition's tree-stage database of 11:24
(estimated wires, one corner a session), which states 263.7 to 276.4 ps as the
partition's clock tree path at SS. The RTL is that of commit "List the
same-way throughput weakness found by a reworked stream run", before the
delivery change.

The stage stopped in hold repair::

   [ERROR RSZ-0060] Max buffer count reached.

Arrivals at SS, estimated wires, before repair, from the snapshot that the
stage wrote before timing repair:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Min (ps)
     - Median (ps)
     - Max (ps)
   * - Spine flops
     - 11,242
     - 465.6
     - 525.4
     - 567.7
   * - Spine clock gates
     - 204
     - 275.8
     - 436.9
     - 470.6
   * - Partition clock pins
     - 4
     - 221.3
     -
     - 231.0

With the partition's own 135.1 to 276.9 ps behind its pin, the flat arrivals
run from about 356 to 568 ps, a spread of about 210 ps against 100 ps. The
spine's flops land about 60 ps after the partitions' latest flops, because the
tree builder delays them by the partition's full clock tree path (the latest
flop) rather than its mean.

Setup repair started at -505.1 ps and ended at -227.7 ps with 9,960 failing
endpoints, the worst on clock gate enables (``u_stride_walker/u_stage_gate``,
``u_return_pipe/u_output_gate``), whose gates are clocked 50 to 290 ps before
the flops that drive their enables. Hold repair then inserted 9,048 buffers
and stopped at the buffer limit with -28.6 ps.

Open
----

- The spine's clock gates need to be clocked with its flops, and the
  partitions' clock pins need their delay to follow the mean of the
  partition's flops, not its latest flop.
- The partitions' flop spread (142 ps, see ``way_clock_tree.rst``) alone is
  over the flat skew target.
- Routing, GDS and sign-off of the top were not reached.
