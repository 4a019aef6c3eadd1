Own checks on their fault cases
===============================

Every check that we wrote must be seen to fail once on a bad input. The fault
cases live in ``tests/cases/faults``. Before this record four of them had no
target that ran them (the scan, four-state and flat timing cases), and the
token-holder check of ``make unit`` had no case at all. We added
``kept_token.patch`` for it, and ``make check-faults`` and
``make check-faults-routed`` in ``checks/faults.mk``, which fail unless every
case fails with the line that names its damage.

Runs of 2026-12-24 on branch ``wt-tests``. This machine has no routed database
of either level, so the partition's placed database of 01:27 (run ``base``)
was copied into the build folder, and the scan and four-state checks read the
netlist written from it (``build/scan/gather_way_placed.v``).

Clean inputs
------------

On that netlist, undamaged, both checks pass::

    scan shift: 8 passed, 0 failed, 39 s       (8 chains of 838 to 839 flops)
    four-state: 0 failed, 16 s

``make check-faults``
---------------------

Each case below failed with a non-zero exit and the quoted line. The target
took 4 min 20 s.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Check
     - Case
     - Failing line
   * - scan shift
     - ``break_scan_chain.py --mode break``
     - ``FAIL gather_way chain 6: the scan path from u_delivery/seq_q[286]$_DFF_P_ reaches nothing``
   * - scan shift
     - ``break_scan_chain.py --mode invert``
     - ``FAIL gather_way chain 6 has an odd number of inverters on its scan path, so it is not non-inverting as 838 flops make it``
   * - scan shift
     - ``scan_chain_order.py --mode balance``
     - ``FAIL gather_way chains of 828 to 848 flops differ by more than 2``
   * - scan shift
     - ``scan_chain_order.py --mode count``
     - ``FAIL gather_way 6 of 8 chains traced from scan_in to scan_out``
   * - four-state
     - ``unreset_control_flop.py`` (``beat_valid``)
     - ``FAIL gather_way beat_valid is x in release cycle 0, unknown in 100 of 100 cycles from release cycle 0``
   * - token holders (``make unit``)
     - ``kept_token.patch``
     - ``BENCH FAIL token holders cycle 68: source 1 has 2 holders`` (all four token runs fail the same way)

Floorplan check
---------------

Its two cases are sign-off fault entries of ``signoff/gather_way.toml``. On the
same placed database, ``signoff run signoff/gather_way.toml --only faults``
passed 2 of 2 items in 6 s. On the clean copy the check printed
``35 passed, 0 failed`` with the configuration and ``8 passed, 0 failed`` with
the pin list, and on the damaged copies::

    FAIL pin rank right: 413 pins in rank order along the edge, 1 out of order [('beat_data[204]', 'beat_data[205]')]
    FAIL reorder buffer orientation: u_reorder_buffer/u_ram/u_high R0 (west), u_reorder_buffer/u_ram/u_low R0 (east)

Bench checkers
--------------

The latency checker's case, ``delayed_beat.patch``, is a sign-off fault entry
of ``signoff/gather_splitter.toml`` and was seen to fail in
``bench_stream.rst``. It was not run again here. The reset checks added to the
bench in this branch fail on the RTL itself (``run/test=reset,reset_access``,
``build/signoff/bench``)::

    BENCH FAIL hrdata was not 0 in 8 cycles of reset, first in cycle 2071 (cycle 2 after assertion): hrdata 0x00000003

Not run on this machine
-----------------------

These cases need the final netlists, SPEFs and databases of both levels and
have not been run here yet:

- ``make check-faults-routed``: ``flat_timing_faults.py`` with
  ``boundary-spef`` and ``data-delay`` (flat timing), ``clock-delay`` (flat
  clock) and ``sram-clock-delay`` (model insertion). The target expects a
  failure other than "cannot run", not a given line, because no failing line
  has been seen yet.
- ``make signoff-physical-faults``: ``hold_share.py`` and ``slvt_share.py``
  (area shares), ``moved_partition.py`` (floorplan), ``cut_straps.py``
  (IR sum). No run of this target is recorded either.

``checks/ci.sh`` runs the other checks and has no verdict of its own, and
``flat_budgets.py`` is a measurement, so neither has a case.
