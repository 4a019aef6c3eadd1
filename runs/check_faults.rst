Own checks on their fault cases
===============================

Every check that we wrote must be seen to fail once on a bad input. The fault
cases live in ``tests/cases/faults``, and ``checks/faults.mk`` runs them: each
target fails unless every case fails with the line that names its damage.

Every own check and its failing run
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Check
     - Fault cases
     - Failing run recorded
   * - Floorplan check (CI, hand-off pin check)
     - ``rotate_macro.py``, ``swap_pins.py``, ``shrink_core.py``
     - sign-off's faults check, 2026-12-24 (below); ``make check-floorplan-fault``,
       2026-12-25 (below)
   * - Scan shift
     - ``break_scan_chain.py`` (two modes), ``scan_chain_order.py`` (two modes)
     - ``make check-faults``, 2026-12-24 and 2026-12-25
   * - Four-state
     - ``unreset_control_flop.py``
     - the same
   * - Token holders (``make unit``)
     - ``kept_token.patch``
     - the same
   * - Partition unit bench
     - ``late_token_lanes.patch``, ``rready_after_idle.patch``
     - ``make check-faults``, 2026-12-25
   * - Partition unit bench, credits for each table bank
     - ``one_bank_credit.patch``
     - its unit group on a patched copy, 2026-12-25 (below)
   * - Partition directed cases, head read and fragment write in one bank
     - ``shared_table_bank.patch``
     - the same
   * - Merge, router and walker unit benches
     - ``skipped_expect.patch``, ``token_with_record.patch``,
       ``swapped_hash.patch``
     - the same
   * - Model test
     - ``short_model_hash.patch``
     - the same
   * - Latency checker (sign-off bench)
     - ``delayed_beat.patch``
     - every whole sign-off run of ``gather_splitter`` (faults check), last
       2026-12-25 00:00
   * - Flat timing
     - ``flat_timing_faults.py``: ``boundary-spef``, ``data-delay``
     - ``make check-faults-routed``, 2026-12-25
   * - Flat clock
     - ``flat_timing_faults.py``: ``clock-delay``
     - the same
   * - Model insertion
     - ``flat_timing_faults.py``: ``sram-clock-delay``
     - the same
   * - Hold-buffer and SLVT shares
     - ``hold_share.py``, ``slvt_share.py``
     - ``make signoff-physical-faults``, 2026-12-25
   * - Own floorplan check
     - ``moved_partition.py``
     - the same
   * - IR sum
     - ``cut_straps.py``
     - the same
   * - Hand-off listing's database check
     - a copy of the partition's final database with one byte appended
     - ``make check-faults-handoff``, 2026-12-25

Left without a case: ``flat_budgets.py``, a measurement with no verdict;
``checks/ci.sh``, which runs the other checks and has no verdict of its own;
and two guards in ``make handoff`` (the top's GDS must hold a ``gather_way``
structure, and each insertion file must name the final database). The rumur
models carry fault variants of their own, each with one rule dropped, which
``make model`` requires to fail (ordering protocol notes, Counterexamples).
The sign-off bench's other checkers are held by sign-off's mutants.

The CI floorplan check's utilization, 2026-12-25
------------------------------------------------

CI reads the floorplan check with the pending list, where a failing item that a
row names prints OPEN and does not fail. ``make check-floorplan-fault`` takes a
tenth off the core of a copy of the placed partition and reads the copy as CI
does. On the placed partition of the clean-checkout run of commit 7405bdc
(2026-12-25 20:22) with an empty pending list::

    PASS utilization: 55.0% of a 124.52 x 119.88 um core (target 54.0 +- 2.0)
    fault caught by the floorplan check: shrunk_core: FAIL utilization: 61.1% of a 124.52 x 107.89 um core (target 54.0 +- 2.0)

The CI check counts every instance, macros included, on the global placement,
so its figure is not the own floorplan check's (cells and taps at the
floorplan, 53.5 to 54.5%).

Fault cases of the fix of review finding R14, 2026-12-25
--------------------------------------------------------

The fix of review finding R14 added two checks, and ``checks/faults.mk``
lists their cases. We ran the two cases as that target does (a patched copy
of ``rtl``, ``tb``, ``tests`` and ``designs``, one unit group, one seed) but
by hand with Verilator at one thread, without the rest of the target, which
needs a placed netlist. Both were caught::

    fault caught by the way unit bench: one_bank_credit: BENCH FAIL cycle 6232 slots_full: frag_credit 1, expected 0 with 894 granted, 468 and 425 taken in to banks 0 and 1, 405 and 363 freed, 888 requests on AR
    fault caught by the way_directed unit bench: shared_table_bank: DIRECTED FAIL cycle 302 table_port: head load of slot 0 and intake write of slot 12 in one table bank

Runs of 2026-12-25 on branch ``release-docs``
---------------------------------------------

These read the landed databases of both levels (the partition's run ``base``
of 2026-12-24 20:40, signed off at 20:52, and the top's run ``base`` signed
off on 2026-12-25 00:00) from the main build folder, with every output in
this branch's own build folder.

``make check-faults`` on the partition's final netlist
(``FAULT_WAY_NETLIST`` set to its ``6_final.v``) caught all 12 cases in
10 min 4 s::

    fault caught by scan_shift: broken_chain: FAIL gather_way chain 7: the scan path from u_delivery/seq_q[385]$_DFF_P_ reaches nothing
    fault caught by scan_shift: inverted_chain: FAIL gather_way chain 7 has an odd number of inverters on its scan path, so it is not inverting as 839 flops make it
    fault caught by scan_shift: unbalanced_chains: FAIL gather_way chains of 829 to 849 flops differ by more than 2
    fault caught by scan_shift: joined_chains: FAIL gather_way 6 of 8 chains traced from scan_in to scan_out
    fault caught by four_state: unreset_flop: FAIL gather_way beat_valid is x in release cycle 0, unknown in 100 of 100 cycles from release cycle 0
    fault caught by the token_holders unit bench: kept_token: BENCH FAIL token holders cycle 68: source 1 has 2 holders
    fault caught by the way unit bench: late_token_lanes: BENCH FAIL cycle 63038 after_reset: source 0's token on lane 3 in cycle 1 after release was not used
    fault caught by the way unit bench: rready_after_idle: BENCH FAIL cycle 43108 after_reset: first R beat after release offered in cycle 5 and not taken
    fault caught by the merge unit bench: skipped_expect: [265] %Fatal: beat_merge_tb.sv:213: ... source 0 beat 3 out of order or wrong (cycle 26)
    fault caught by the router unit bench: token_with_record: [3955] %Fatal: token_router_tb.sv:194: ... frag_token for a token already held
    fault caught by the walker unit bench: swapped_hash: [2315] %Fatal: stride_walker_tb.sv:261: ... fragment sent to the wrong way
    fault caught by the model test: short_model_hash: FAILED tests/test_model.py::test_way_hash_worked_examples - assert 0 == 3

On clean sources ``make unit`` passed every group (4 min 50 s): the merge,
router and both walker builds, the partition on 60 seeds, and the four token
holder runs. The model test passed 8 of 8. The scan shift and four-state
checks passed on the same netlists in ``make signoff-own`` of 00:00.

``make signoff-physical-faults`` caught all four cases in 1 min 45 s. The
figures that the damage moved::

    failed: flat hold share 12.3 % over 10 %          (hold_share, 5,404 cells renamed as hold buffers)
    failed: gather_way SLVT share 30.0 % over 25 %     (slvt_share, 8,083 cells swapped to SLVT)
    failed: channel west pair 12.024 um outside 0 to 12 um   (moved_partition, u_way0 6 um north)
    failed: VDD sum of the levels 125.076 % over 3 %   (cut_straps, 11 M7 and 13 M8 straps cut over u_way0)

The floorplan case also printed the partition's utilization miss, which the
clean databases have, and that the north pair's bottom edges are 6 um apart.

``make check-faults-handoff`` refused the changed database::

    fault caught by the hand-off listing: changed database: .../signoff/gather_way did not read .../faults/handoff/gather_way/changed/6_final.odb

The same listing given the two databases that the sign-off runs read passed
(``listed 1 views``).

``make check-faults-routed``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its first run on these databases showed that the target proved nothing:

::

    fault caught by flat_timing: boundary-spef:   failed: func slow: setup WNS -16.7 ps, TNS -33.3 ps, 2 violating endpoints
    fault case data-delay could not be built, see .../data-delay.inputs
    fault case clock-delay could not be built, see .../clock-delay.inputs
    fault case sram-clock-delay could not be built, see .../sram-clock-delay.inputs

The routed SPEFs write instance names through a ``*NAME_MAP``, so
``flat_timing_faults.py`` found no net at ``u_way0:frag_valid`` and dropped
0 nets for ``boundary-spef``, and the one "catch" was the clean assembly's
own flat setup miss on ``ret_ready``. The case builder now looks instances up
in the name map, and keeps a space after an escaped net name in the delay
cells it adds (without it the netlist did not parse). The target now expects
a line that only the damage gives:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Case
     - Check
     - Expected line
   * - ``boundary-spef``
     - flat timing
     - nets without parasitics (730 of the top's nets to ``u_way2`` dropped)
   * - ``data-delay``
     - flat timing
     - a failing path into ``u_way0/frag_valid_q`` (20 delay cells)
   * - ``clock-delay``
     - flat clock
     - clock skew over its limit (4 delay cells before ``u_way1``'s clock pin)
   * - ``sram-clock-delay``
     - model insertion
     - an SRAM insertion more than 20 ps off the view's (3 delay cells before
       one reorder buffer macro's clock pin)

A run with the name map read stopped in the netlist parser on the first
delay cell (``.A(\frag_valid[0])``, an escaped name that took the parenthesis
into itself), and a run after that fix showed that the added nets carried
0.5 pF each, in a SPEF whose unit is the picofarad, which put 148 ns on the
damaged path. That run was stopped. The nets now carry 0.5 fF in the file's
own unit. With both fixes, two targets side by side (one session and one
thread each) and then the model case again with three threads caught every
case, all on inputs with the 0.5 fF nets::

    fault caught by flat_timing: boundary-spef:   failed: func slow: 374 loaded nets without parasitics and 1 with loads missing from them (first drivers: hold4000/Y, hold4005/Y, input1000/Y, input1001/Y, input1002/Y, clock_trunk_4/Y)
    fault caught by flat_timing: data-delay:     spine to u_way0         -1840.1  func slow  u_stride_walker/frag_valid[0]$_SDFF_PN0_/QN -> u_way0/frag_valid_q$_SDFF_PN0_/D
    fault caught by flat_clock: clock-delay:   failed: clock skew (max - min arrival), slow 508.4 ps over 100 ps
    fault caught by model_insertion: sram-clock-delay:   failed: slow u_way0 sram mean insertion is +139.7 ps off the view's, over 20 ps

The delay cells are ``HB4xp67_ASAP7_75t_R``, about 100 ps each at SS, so the
damage is far above each limit: ``u_way1``'s clock pin moved from 152.2 to
559.9 ps, and the SRAM case read +528.1 ps at SS on the delayed macro. In the
model case the first run's expected line named a figure that the check
prints but does not judge. The check failed all the same, on the SRAM
insertion of every copy, and the target now expects that line. Each
``flat_timing`` case took about 35 min with one thread.

Runs of 2026-12-24
------------------

Runs of 2026-12-24 on branch ``wt-tests``. This machine has no routed database
of either level, so the partition's placed database of 01:27 (run ``base``)
was copied into the build folder, and the scan and four-state checks read the
netlist written from it (``build/scan/gather_way_placed.v``).

Clean inputs
~~~~~~~~~~~~

On that netlist, undamaged, both checks pass::

    scan shift: 8 passed, 0 failed, 39 s       (8 chains of 838 to 839 flops)
    four-state: 0 failed, 16 s

``make check-faults``
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~

Its two cases are sign-off fault entries of ``signoff/gather_way.toml``. On the
same placed database, ``signoff run signoff/gather_way.toml --only faults``
passed 2 of 2 items in 6 s. On the clean copy the check printed
``35 passed, 0 failed`` with the configuration and ``8 passed, 0 failed`` with
the pin list, and on the damaged copies::

    FAIL pin rank right: 413 pins in rank order along the edge, 1 out of order [('beat_data[204]', 'beat_data[205]')]
    FAIL reorder buffer orientation: u_reorder_buffer/u_ram/u_high R0 (west), u_reorder_buffer/u_ram/u_low R0 (east)

Bench checkers
~~~~~~~~~~~~~~

The latency checker's case, ``delayed_beat.patch``, is a sign-off fault entry
of ``signoff/gather_splitter.toml`` and was seen to fail in
``bench_stream.rst``. It was not run again here. The reset checks added to the
bench in this branch fail on the RTL itself (``run/test=reset,reset_access``,
``build/signoff/bench``)::

    BENCH FAIL hrdata was not 0 in 8 cycles of reset, first in cycle 2071 (cycle 2 after assertion): hrdata 0x00000003

The routed cases
~~~~~~~~~~~~~~~~

``make check-faults-routed`` and ``make signoff-physical-faults`` needed the
final databases, which this machine did not have then. They were first run on
2026-12-25, above.

