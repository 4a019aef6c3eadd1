Gather splitter release 1.0 notes (draft)
=========================================

Release 1.0 hands off the gather splitter, ``gather_splitter``, on ASAP7 at
900 MHz: a spine and four mirrored copies of the hardened partition
``gather_way``, which together take 2D read bursts from the imaging DMA
masters, read them as 64-byte fragments over four AXI4 memory ports and
return the data to each master in raster order on one 256-bit port.

This is a draft. The release run (``make signoff`` from a clean checkout, then
``make handoff``) has not been made. Each place that needs a figure of that
run is marked *release run: to fill*, and the figure beside it is the last
landed one, with the run that made it.

Contents
--------

- The RTL, one module per file, and its self-checking top-level testbench,
  unit benches, reference model and the two rumur models of the ordering
  protocol.
- Constraints for the ``func`` and ``shift`` modes of both levels, the flow
  scripts from synthesis to the ECO stage, and the sign-off configurations.
- The hand-off views that ``make handoff`` collects in ``build/handoff``:

  .. list-table::
     :header-rows: 1
     :widths: 30 70

     * - Level
       - Views
     * - ``gather_way``
       - GDS, LEF abstract, Liberty at SS, TT and FF with the insertion file
         of each, final netlist, SPEF at SS, TT and FF, SDC of each mode and
         corner, pin order
     * - ``gather_splitter``
       - GDS with the four partitions merged, final netlist, SPEF at SS and
         FF, SDC of each mode and corner, pin order
     * - Flat assembly
       - Both netlists in one file, one SPEF of the four-copy assembly, and the
         flat timing and clock reports at SS and FF

- The documents: the plan, the interface, the ordering protocol notes, the
  design review table and the integration notes, and ``runs/`` with the run
  table and a record of each run that decided something.

The RTL was frozen at commit "Return pipe resets ret_last and ret_error" and
has since changed for the review findings R9 to R14 and R18, for one failing
bench test (the register port reads 0 while it is in reset), and so that every
port is quiet from the first cycle in which the logic behind it is in reset.

Release run
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release run
     - Last landed
   * - Commit
     - *release run: to fill*
     - the databases below were built from several commits, with the ECO
       rounds run in steps (see Open items)
   * - ``gather_way`` verdict
     - *release run: to fill*
     - SIGNOFF PASS, 29 passed, whole run of 2026-12-26 11:08
   * - ``gather_splitter`` verdict
     - *release run: to fill*
     - SIGNOFF PASS, 30 passed, whole run of 2026-12-26 11:24
   * - Own scripts (``make signoff-own``)
     - *release run: to fill*
     - steps of 2026-12-26 11:24 to 12:25: scan shift, four-state, flat timing,
       flat clock, model insertion, shares, floorplan and IR sum pass
   * - ``make handoff`` listing (``views.txt``)
     - *release run: to fill*
     - not built

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Target
     - Limit
     - Release run
     - Last landed (run)
   * - Return port rate, even spread
     - 0.99 beats a cycle
     - *to fill*
     - 1.000 (bench ``workload``, whole sign-off of 2026-12-26 11:24)
   * - Next-beat latency
     - 8 cycles
     - *to fill*
     - 8, 39 under contention (the same)
   * - Setup / hold, partition
     - no violation
     - *to fill*
     - +8.1 ps SS / +2.8 ps FF (``gather_way`` 2026-12-26 11:08)
   * - Setup / hold, top
     - no violation
     - *to fill*
     - +27.2 ps SS / +8.9 ps FF (``gather_splitter`` 2026-12-26 11:24)
   * - Setup / hold, flat
     - no violation
     - *to fill*
     - +8.1 ps SS / +2.8 ps FF (own flat timing, 2026-12-26 11:24)
   * - Clock insertion, flat
     - 595 ps
     - *to fill*
     - 453.7 ps SS (own flat clock, the same)
   * - Clock skew, flat
     - 100 ps
     - *to fill*
     - 70.6 ps SS (the same)
   * - Model against flat insertion
     - 20 ps
     - *to fill*
     - 8.8 ps SS, 4.3 ps FF (own model insertion, the same)
   * - Hold buffers
     - 10% of cell area
     - *to fill*
     - 4.4% partition, 1.2% top, 3.6% flat (own shares, 2026-12-26 12:25)
   * - SLVT share
     - 25% of cells
     - *to fill*
     - 10.7% partition, 16.2% top, 11.9% flat (the same)
   * - IR drop
     - 0.5% + 2.5%, 3% added
     - *to fill*
     - 0.36% partition, 2.23% top, 2.41% added, VDD (sign-off runs and own IR
       sum, 12:25)
   * - Partition utilization
     - 54%
     - *to fill*
     - 54.03% at the floorplan (own floorplan check, 12:25)
   * - Channel between partitions
     - 12 um
     - *to fill*
     - 6.024 um (the same)
   * - Scan shift, four-state
     - every chain, no unknown
     - *to fill*
     - 48 of 48 chains, 0 unknown (``make scan-shift`` and ``four-state``,
       2026-12-26 11:37)
   * - Mutants caught, all / control
     - 85% / 70%
     - *to fill*
     - top 96.7% / 90%, partition 100% / 100%
   * - Line and branch coverage
     - 90%
     - *to fill*
     - 100% at both levels

Power is sign-off's at TT, 151.77 mW for the whole block (*release run: to
fill*), taken from the activity of the bench's ``workload`` run over its
steady window (516 to 3,414 ns of the top's gate-level run). The SRAM part rests on typical-only views and is an estimate.

What was run for this draft
---------------------------

On branch ``release-docs``, on the landed databases of the runs above:

- ``make unit`` on clean sources, every group passing, with the partition's
  new reset tests (tokens on the three sender lanes in cycle 1 after its
  reset, the first R beat taken when offered) on 60 seeds;
- the model test, 8 of 8;
- every own check on its fault cases: ``make check-faults`` (12 cases),
  ``make signoff-physical-faults`` (4), ``make check-faults-handoff`` (1) and
  ``make check-faults-routed`` (4), as the run record "Own checks on their
  fault cases" gives.

The sign-off bench was not run again, because no test of it changed. No flow
step and no ``signoff run`` was made.

Open items
----------

These stand in ``signoff/pending`` or in the README, and are open at this
draft:

- The databases above were not built by one ``make signoff``. The build of
  2026-12-26 ran the make targets' commands in steps, its partition ECO
  rounds came from commits 5b9c033, 74290a1 and 60efb0c, and the top's rounds
  read partition views from before the partition's last round (run record of
  the clean-checkout build of 2026-12-26).
- The partition's hold margin is +2.8 ps at FF, on a scan path inside
  ``delivery``.
- The flow's final report of the top shows four ``scan_out`` ports over the
  slew limit, up to 686.2 ps, which sign-off's electrical check does not read.
- Twenty partition outputs reach their pins through 10 to 35 fF of wire from
  their output buffers. The views carry it correctly, and the top's worst
  setup path runs through one of them.
- ``flow/gather_splitter/pre_clock_tree.tcl`` keeps its own copy of the clock
  gate clone code that ``flow/common/clone_gates.tcl`` holds.
- Three mutants survive at the top in the CI run of 418d8bf, and one in the
  partition on the RTL before R14, none of which changes an output (the run
  record of the mutant survivors gives each).
- A review of the fixes of R9 to R13 found R14 to R17. R14 was serious: a
  list head's fragment table read lost its bank to every same-bank fragment
  write, so a stream of fragments into one bank could hold a due beat back
  past the 8-cycle rule. A first fix did not fit the frozen outline and was
  taken out. The second gives an arriving fragment the bank that no head
  reads in that cycle, and the partition's utilization at the floorplan is
  54.03%, inside 54% (53.5 to 54.5%). A review of that fix and of the reset
  entry change found R18 and R19, both fixed. R15 to R17 were fixed in the
  interface and the plan, with tests, and a review of those fixes found no
  fault.
- The SoC's bump map is not known, so the IR drop rests on an assumed bump
  array and must be run again. Current density is not checked, and no scan
  test patterns are delivered.

The design is not signed off until one ``make signoff`` from a clean
checkout gives SIGNOFF PASS at both levels and the project's own scripts
pass.
