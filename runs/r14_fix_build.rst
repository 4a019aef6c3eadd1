Partition build with the fix of review finding R14
===================================================

Review finding R14: a list head's fragment table read loses its bank to every
same-bank intake write, so a fragment stream into one bank can hold a due
beat back. The directed case ``table_port`` has the beat on the ``beat_`` pins
11 cycles after its R handshake at R offset 9, against the plan's 4.

The fix (commit ``4a6315a``) gave consecutive fragments slots in alternate
table banks, let a waiting head that holds its token and whose first beat is
captured read at once and win its bank, and wrote the losing fragment a cycle
later from the intake register. It added six flops and passed ``make unit``
(428 of 428 directed runs, 60 partition seeds), both sign-off benches
(``--only lock,design,bench``, 15 of 15 each, latency 8, throughput 1.000)
and the model test. We built the partition from a clean checkout of commit
``b46b1b7`` to see whether it fits: ``make way-route`` at 4 threads to the
clock tree, then, in the same checkout moved to ``7e34273`` (a change of the
Makefile alone), ``make signoff`` at 14 threads from global route on.

Area
----

Cells and taps at the floorplan, by unit, against the clean-checkout build of
``8008ece`` (runs of 2026-12-25 07:36 and 09:32):

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (um²)
     - With the fix (um²)
     - Change
   * - ``delivery``
     - 3,556.4
     - 3,613.7
     - +57.4
   * - ``frag_intake``
     - 161.0
     - 173.3
     - +12.3
   * - ``frag_table``
     - 7.5
     - 19.6
     - +12.2
   * - ``reorder_buffer``
     - 1,063.5
     - 1,073.0
     - +9.6
   * - Cells and taps
     - 5,189.5
     - 5,281.0
     - +91.5
   * - Utilization at the floorplan
     - 54.76%
     - 55.37%
     -

Most of the cost is in ``delivery``: the urgent read compares the captured
slot with every source's list head and selects the table address and the
write data from it. The landing checks' floorplan step read 56.9% at global
placement against 54 +- 2%.

Global route
------------

::

  [INFO GRT-0102] Start extra iteration 30/30
  M3              424294        289917           68.33%             0 /  1 / 40
  M5              378252        146580           38.75%             0 /  2 / 80
  Total          1733332        929405           53.62%             2 /  4 / 150
  [INFO GRT-0018] Total wirelength: 641241 um
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The build before the fix routed with no overflow after 10 extra iterations,
with 552,689 um of wire. Global placement had already come out 9% longer
(HPWL 372k against 340k um, finished at iteration 823 against 1,044), so the
new netlist's placement, not the router, is where the wire went. We did not
read the congestion map or try a placement change in this session.

Result
------

The fix was taken out (commit ``c70f74e``), and R14 stays open in the design
review with ``table_port`` as a listed miss of ``make unit``. A fix of R14 has
to fit the frozen outline: it needs less logic than this one, or area won back
elsewhere in the partition, and a placement that routes.
