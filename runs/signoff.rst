Whole sign-off runs on the first pass to GDS
============================================

``signoff run`` with every check, on the databases of ``runs/first_pass.rst``,
modes ``func`` and ``shift`` at SS, TT and FF. Partition: the run of
2026-12-23 04:22 with ``--record`` (``build/signoff/gather_way_rec``), which
wrote its figures to ``runs/signoff.csv``. Top: the runs of 03:47 and 04:40, on the
routed partition's views. Each check that fails stands in ``signoff/pending``.

gather_way
----------

The ``--record`` run's verdict was FAIL: the fault check errored (the fault's
clean run had no database to read). With the fault rebuilt to turn the macro
in the project copy's placed database and ``signoff/pending`` written, the
whole run of 04:40 (``build/signoff/gather_way``) ended ``SIGNOFF OPEN
gather_way (not signed off): 22 passed; open: routing, ir, drc, lvs, slack,
clocks, electrical``, with faults and record passed and the same figures. Passed: lock, design,
bench (15 of 15), coverage (100% of lines and branches), mutants (90% of 30,
90% of 20 in control logic), gatesim, size, equiv, rtl, structure (with the
AR fields and unread inputs that the interface fixes under ``[[allow]]``),
crossings, placement, macros, grid, power (33.8 mW, on the final netlist with the activity of the
bench's ``workload`` run), corners, parasitics, sdc,
constrained, exceptions. Not applicable: frozen, rebuilt, antenna (the kit
has no antenna rules), levels, goals.

Failed::

    slack       setup/func/SS -72.2 ps, u_delivery/advance_one_hot_q[59] to
                u_reorder_buffer/held_q[1]; 243 of 13,661 endpoints
                hold/func/FF -43.1 ps, u_delivery/need_load_q[44] to
                need_load_q[10]/SI; 34 endpoints (SS -5.4 ps, TT -4.7 ps;
                shift mode the same)
    clocks      port_skew/func/SS 123.3 ps (at most 55.6), frag_granule_q[30]
                at 509.5 ps against a mean of 386.2 ps; clock slew 412.9 ps at TT
                (at most 60) on 52 of 6,560 pins
    electrical  slew 275 pins over 0.32 ns at SS, worst clkbuf_leaf_16_fclk_regs/A
                476 ps
    routing     5,205 violations read by sign-off: end-of-line keep-outs on M2
                (1,200), M3 (461), M4 (574), cut spacing on V3 to V5, cut shorts
    lvs         197 shorts
    drc         246 violations in the judged rules, on 36 of 169 windows
    ir          VSS 1.63%, VDD 1.12% (at most 0.5%), worst at the fragment
                table macro (118.3, 63.8)

Figures: clock latency 386.2 ps (SS mean), clock skew 166.7 ps, 43,708 placed
cells, 61.5% utilisation, wire 479,509 um, 563,383 vias.

gather_splitter
---------------

The run of 03:47 ended FAIL. Passed: lock, design, bench, coverage, mutants (90%
and 90%), gatesim, size, equiv, rtl, crossings, placement, grid, power
(19.9 mW for the spine, also from the workload run's activity), ir (0.97%), corners, parasitics, sdc, constrained,
exceptions, goals, faults. Structure failed on the AR fields and unread
inputs that are now allowed; record had no row yet. The rerun with
``--record`` and ``signoff/pending`` (04:40 to 05:26, ``build/signoff/gather_splitter``)
ended ``SIGNOFF OPEN gather_splitter (not signed off): 22 passed; open: macros,
routing, drc, lvs, slack, clocks, electrical, levels``, with structure
passed, record written to ``runs/signoff.csv`` and the same figures.

Failed::

    slack       setup/func/SS -417.6 ps, u_way0/beat_source[3] to
                u_beat_merge/fresh_expect[0][7]; 108 of 25,337 endpoints
                output_setup/func/SS -246.8 ps, u_way0/scan_out[7] to scan_out[15]
                hold/func/SS -131.6 ps, m2_axi_rdata[255] to u_way2; 1,083
                endpoints (FF -101.2 ps)
    clocks      clock slew 72.4 ps at TT (at most 60) on 645 of 11,242 pins
    electrical  slew 347 pins over 0.32 ns at SS, worst 652 ps on scan enable
                pins in u_return_pipe
    macros      lef/gather_way: 12 differences from the LEF the layout was
                made with (the tree-stage views)
    routing     249 router violations around u_beat_merge
    lvs         27 shorts
    drc         327 violations in the judged rules
    levels      gather_way: no run of its own had judged this GDS (03:47,
                while the partition's run was still going); gather_way's
                own run is OPEN, not PASS, so levels stays open

Figures: spine clock latency 380.5 ps, spine clock skew 45.2 ps, port skew
19.3 ps, 47,122 placed cells, 84.2% utilisation with the partitions counted
as macros.

The top's hold misses at the partitions' AXI inputs and its setup misses
from partition outputs both follow from the partition insertion: the top's
trunk was delayed so that partition flops land at 403.6 ps on views that gave
212.3 ps inside the partition, and the routed partition's views give 335.0
ps. The next top run has to be built on the routed partition's views.

The project's own scripts
-------------------------

``make -k signoff-own`` from 03:47 on the same final databases, netlists and
SPEFs (``build/logs/signoff_own.log``)::

    scan shift       48 passed, 0 failed: 8 chains of 820 flops in the partition
                     alone (884 shift cycles), 40 chains at the top (1,470 cycles)
    four-state       0 failed
    flat timing      func SS setup -387.1 ps (1,100 endpoints), hold -45.2 ps
                     (607); func FF setup +93.0 ps, hold -43.1 ps (2,122); shift
                     SS and FF hold the same as func; 2,709 boundary nets joined,
                     every net annotated
                     worst setup: u_way0/u_delivery/beat_source[3] to
                     u_beat_merge/fresh_expect[0][7]; worst hold:
                     m2_axi_rdata[255] to u_way2 reorder buffer data_q[255]
    flat clock       insertion at SS: spine flops 386.6 to 436.7 ps, partition
                     flops 484.2 to 668.9 ps, SRAMs 519.1 to 540.6 ps; max 668.9 ps
                     (limit 595), skew 282.3 ps (limit 100); at FF 445.6 ps and
                     230.4 ps
    model insertion  flat is 21.0 to 22.3 ps below the views at SS and 26.4 to
                     27.1 ps at FF, in all four copies (limit 20 ps)
    area shares      SLVT 7.9% partition, 11.6% top, 8.7% flat; hold buffers
                     8.5%, 7.0% and 8.1% of cell area (PASS)
    floorplan        utilization 54.19% at the floorplan, 61.50% final;
                     channels 6.024 um; margins 6 um (PASS)
    IR sum           partition worst 1.12% VDD, 1.63% VSS; top at the partition
                     pins 2.04% VDD, 1.93% VSS; added 3.16% VDD and 3.56% VSS
                     (limit 3%), with M8 and M9 at 0.336 and 0.356 ohm/sq

``make signoff-own`` therefore failed: flat timing, flat clock, model
insertion and IR sum, each a row in ``signoff/pending`` under ``own:``.

Runs of 2026-12-24
------------------

The partition rebuilt on the RTL with the review fixes and the register port's
reset fix (run ``base``, trial ``cl`` with two ECO rounds, see the runs table)
was run whole at 05:34 and again at 06:20 with ``--record``, which wrote the
figures in ``runs/signoff.csv``:

::

  SIGNOFF OPEN gather_way (not signed off): 27 passed; open: slack, electrical;
  not applicable: frozen, antenna, rebuilt, levels, record

  OPEN  slack  setup/func/SS: -0.002767 ns, tok_in_source_q[20]$_DFF_P_/QN to
               u_delivery/advance_next_q[3]$_DFF_P_/D; 1 of 14183 endpoints miss
  OPEN  electrical  slew/func/SS: 31 pins over; worst u_delivery/_40918__clone2/ENA 0.6096 ns

The 05:34 run gave the same figures; its verdict was SIGNOFF FAIL only because
rows for routing, DRC, LVS and clocks still stood in ``signoff/pending`` with
nothing failing under them, and they were removed.

The top routed the same day was run at 06:22 with ``--only`` (DRC, mutants,
coverage and gate-level simulation left out). Setup met at every corner; hold
missed by 3.8 ps at SS on one scan input; one pin was 5.4 ps over the slew
limit; routing and IR passed; LVS found four shorts, two of them from the top's
clock leaves into partitions, since the top was routed on the partition's
tree-stage abstract; the partition macro check found the same abstract
differing from the routed partition's in 12 layers' obstructions. Its clock,
exception, constraint and SDC checks were still running when this record was
written, so that run has no verdict here. The project's own scripts
(``make signoff-own``) were not run on these databases.

Partition of the afternoon of 2026-12-24
----------------------------------------

Run ``base`` from trial ``p3`` (``eco_route_bands.rst``), two ECO rounds that
route the whole level, scripts of commit d9d7f24. The first whole run (12:22,
``--record``) ended SIGNOFF FAIL only because the clock slew miss had no row in
``signoff/pending``; with that row added, the run of 12:34 with ``--record``
(about seven minutes, ``build/signoff/gather_way``) wrote ``runs/signoff.csv``:

::

  SIGNOFF OPEN gather_way (not signed off): 27 passed; open: slack, clocks; not
  applicable: frozen, antenna, rebuilt, levels, record

  setup/func/SS  -0.005705 ns (at least 0), u_delivery/advance_more_q$_DFF_P_/QN to
                 u_delivery/successor_q[32]$_DFF_P_/D; 9 of 14180 endpoints miss,
                 by 0.03119 ns in all
  slew/func/TT   62.387 ps (at most 60), u_delivery/next_way_q[87]$_DFF_P_/CLK;
                 2 of 6707 pins over

Passed among the rest: electrical (0 pins over; worst 0.299 ns at SS on
``u_delivery/_40927__clone1/ENA``), routing (0 violations, 0 shorts, 0 opens of
39,122 nets), DRC (258 rules), LVS, IR (0.36% on each rail, 2.5 mV at a
fragment table macro), port-register skew 14.8 ps at SS (at most 55.6), hold
+3.4 ps at FF, power 33.73 mW (the workload run's activity, TT), bench,
coverage, mutants, gate-level simulation. Figures: 29,960 cells without
buffers and ties, 5,767.5 um2 of standard cells, 458,720 um of wire, clock
insertion 282.8 ps at SS, clock skew 39.0 ps.

The top was not run against this partition: its rebuilds on the routed
partition's views did not pass global route (``eco_route_bands.rst``).

Partition signed off, 2026-12-24 15:34
--------------------------------------

The same database after a third ECO round with the clock pin slew pass and the
threshold swap (``way_signoff_pass.rst``), scripts of commit 9d5710c. The
whole run with ``--record`` (10 min 22 s) wrote ``runs/signoff.csv``:

::

  SIGNOFF PASS gather_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  setup/func/SS  0.004748 ns (at least 0), u_delivery/advance_more_q$_DFF_P_/QN to
                 u_delivery/successor_q[151]$_DFF_P_/D
  hold/func/FF   0.0041 ns (at least 0), m_axi_rvalid to
                 u_reorder_buffer/g_entry[1].u_gate.u_cell_clone21/ENA
  slew/func/TT   53.091 ps (at most 60), u_delivery/next_way_q[87]$_DFF_P_/CLK; 0 of 6707 pins over
  port_skew/func/SS/fclk  0.014438 ns (at most 0.05555); 0 of 1326 port registers over
  drop/VDD       0.36071 % (at most 0.5), 2.52 mV at u_frag_table/g_bank[1].u_ram.u_macro

Top on the signed-off partition, 2026-12-24 from 17:39
------------------------------------------------------

Run ``base`` from trial ``t7`` (``top_t7.rst``), one ECO round and the
threshold swap, read against the partition's final views and GDS.

``--only`` every check bar DRC, the clock checks, constraints, exceptions and
the bench group (17:39, 10 min 56 s, ``build/signoff/top_fast``): every check
that ran passed; the run ended SIGNOFF FAIL only on the pending rows of the
earlier top (macros, LVS, slack, electrical, levels), which had nothing left
under them and were removed.

::

  figures: synth_cells=35437 die_area_um2=84494 core_area_um2=83160 cell_area_um2=7700.3
  wire_length_um=4.2452e+05 power_mw=150.77 period_ns=1.111 setup_slack_ns=0.004865
  hold_slack_ns=0.007607

``--only drc`` (17:39, 21 min 56 s, ``build/signoff/top_drc``):

::

  fail rule/M4.W.3: 202 of 'M4 vertical width may not be an even integer multiple of its
  minimum width' at (190.92, 205.01) in gather_splitter, (191.13, 205.01) in gather_splitter,
  (194.74, 205.01) in gather_splitter and 199 more; stock blocks have none
  note: the deck ran on 179 of the die's 891 windows; --seed draws others

Read from the windows' marker files: 220 marker entries of that rule, at x
127.6 to 135.0 um and 190.0 to 194.7 um, the partitions' spine-side pin
columns. ``--only slack,electrical,clocks`` on the routed database before the
ECO (16:27) found one clock pin at 61.756 ps at TT
(``u_reset_pipe/way_rst_n``); an analysis session after the ECO read 60.7 ps
at TT on it.

The whole run with ``--record`` (18:09 to 18:52, ``build/signoff/gather_splitter``)
wrote ``runs/signoff.csv``:

::

  SIGNOFF FAIL gather_splitter (not signed off): 27 passed; failed: gatesim; open: drc,
  clocks; not applicable: frozen, antenna, rebuilt, record

  fail final/test=reset,reset_access: fails from seed3: BENCH FAIL cycle 2584: reset came with
  29 commands waiting, 174 beats owed, memories idle, after: test reset_access from cycle 1957
  fail slew/func/TT: 60.69 ps (at most 60), u_reset_pipe/way_rst_n$_DFF_P_/CLK; 1 of 11338 pins over
  OPEN  drc          3 of 4 items passed
  figures: setup_slack_ns=0.004865 hold_slack_ns=0.007607 cell_area_um2=7700.3
  power_mw=150.767 wire_length_um=424521

Gate-level simulation's seed 3 runs the final netlist with random initial
values (``+verilator+rand+reset+2 +verilator+seed+3``). The RTL bench binary of
the same run, given the same arguments, fails the same test the same way
(cycle 2513, 26 commands waiting, 182 beats owed, memories idle), and with seed
2 as well; with seed 1 it passes. The row added to ``signoff/pending`` after
the run says so; the run had no row for it, hence FAIL rather than OPEN.

The project's own scripts on the same databases (``make signoff-own`` from
17:39; the IR sum again at 18:53, since it reads the top's power table of the
whole run): scan shift 48 of 48 chains, four-state 0 failed, model insertion
10.5 ps at SS and 5.1 ps at FF (pass), hold-buffer shares 3.5 / 1.1 / 2.9%,
SLVT 9.1 / 15.3 / 10.4% (pass), IR sum 2.39% VDD and 2.29% VSS (pass); flat
setup -18.0 ps at SS on two flops fed by ``ret_ready`` (hold met), flat skew
106.3 ps at SS (insertion 473.1 ps passes), and the floorplan check's
partition utilization 54.76% against 53.5 to 54.5% fail, each with its row.

With the row in place, ``--only gatesim`` (18:55, ``build/signoff/top_gatesim``)
read ``OPEN  gatesim      23 of 24 items passed`` on the same netlist.

Both levels signed off (evening of 2026-12-24)
----------------------------------------------

The partition got the split supply vias on its fragment tables
(``table_vias.rst``) as an ECO stage on run ``base``, then its final report and
GDS again; its views came out unchanged. Its whole run with ``--record``
(20:52 to 21:09, ``build/signoff/gather_way``)::

  PASS  ir           2 of 2 items passed, 853 s
  PASS  gatesim      24 of 24 items passed, 857 s
  SIGNOFF PASS gather_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  figures: setup_slack_ns=0.004748 hold_slack_ns=0.0041 cell_area_um2=5768.2 power_mw=33.729

An earlier whole run of 20:16 on ``VIA45`` arrays over the tables failed IR
drop (0.61% VSS, 0.62% VDD) and is not kept.

The top's second ECO round (``top_eco_clock.rst``: far clock sinks, 11 hold
buffers, router to 0) on run ``base``, with its GDS merged again from the
partition's, and the bench that waits for traffic before a reset. The whole
run of 21:26 with ``--record`` failed gatesim, clocks and drc on their pending
rows alone, with nothing failing under them. With those three rows removed,
the whole run with ``--record`` (22:29 to 23:27, ``build/signoff/gather_splitter``)::

  PASS  gatesim      24 of 24 items passed, 1403 s
  PASS  clocks       10 of 10 items passed, 2559 s
  slew/func/TT pass 38.403 ps (at most 60), u_stride_walker/g_context[14].fields[25]$_DFF_P_/CLK; 0 of 11338 pins over
  deck pass ran 258 rules; 148297 markers lie in 17 rules that stock blocks break too, and are not judged
  SIGNOFF PASS gather_splitter: 30 passed; not applicable: frozen, antenna, rebuilt, record
  figures: setup_slack_ns=0.007811 hold_slack_ns=0.004071 cell_area_um2=7701.7 power_mw=150.78

Both runs' bench is the one before the test ``way_turns`` was added.

The top's third ECO round (trial ``e3``, the flat clock window of
``top_eco_clock.rst``) then became run ``base``, and its whole run with
``--record`` (2026-12-25 00:00 to 00:53, ``build/signoff/gather_splitter``, on
the bench with ``way_turns``) wrote ``runs/signoff.csv``::

  PASS  drc          3 of 3 items passed, 2976 s
  PASS  mutants      2 of 2 items passed, 3013 s
  SIGNOFF PASS gather_splitter: 30 passed; not applicable: frozen, antenna, rebuilt, record
  figures: setup_slack_ns=0.008171 hold_slack_ns=0.00902 cell_area_um2=7703.4 power_mw=150.79
  wire_length_um=4.2464e+05

The project's own scripts on that database and the partition's (the steps of
``make signoff-own`` from 00:00 and 00:47): scan shift 48 of 48 chains,
four-state 0 failed, flat clock 94.6 ps at SS (pass), model insertion 10.4 ps at
SS and 5.0 ps at FF (pass), hold-buffer shares 3.5 / 1.1 / 2.9%, SLVT 9.1 /
15.3 / 10.4% (pass), IR sum 2.39% VDD and 2.29% VSS (pass); flat setup -16.7 ps
at SS on the two flops fed by ``ret_ready`` and the partition's utilization at
the floorplan, 54.76%, fail, each with its row in ``signoff/pending``.

The power figures of these two runs (``power_mw``) are sign-off's, at TT, on
the activity of the bench's ``workload`` run on the final netlist over the
whole run (3,816 ns, 3,426 cycles), which also measures the return port's
rate over its steady window (517 to 3,406 ns). Neither configuration sets a
power window, so the start of the run and its drain are averaged in::

  total  150.8 mW on the run test=workload, mode func, corner TT
  note   each gather_way counts with the 33.73 mW of its own run

Top against the flat input reference (morning of 2026-12-25)
-----------------------------------------------------------

The top's fourth ECO round (trial ``e4``, ``top_flat_inputs.rst``) repaired
its inputs against the flat assembly's mean clock arrival as well, and became
run ``base`` at 04:25. Its first whole run with ``--record`` (04:25) failed LVS
(0 of 3 items): the trial had written the final report but not the GDS, so the
GDS was the one of ``e3``. It was stopped, the GDS merged again from the new
database, and the whole run with ``--record`` (05:02 to 05:58,
``build/signoff/gather_splitter``) wrote ``runs/signoff.csv``::

  PASS  lvs          7 of 7 items passed, 647 s
  PASS  clocks       10 of 10 items passed, 2735 s
  PASS  drc          3 of 3 items passed, 2765 s
  PASS  mutants      2 of 2 items passed, 2802 s
  SIGNOFF PASS gather_splitter: 30 passed; not applicable: frozen, antenna, rebuilt, record
  figures: setup_slack_ns=0.007598 hold_slack_ns=0.009635 cell_area_um2=7705.3 power_mw=150.79
  wire_length_um=4.2471e+05

Setup at SS is now +44.1 ps from ``ret_ready`` to ``u_return_pipe/ret_error``
and +7.6 ps on ``u_way0/scan_out[7]`` to ``scan_out[15]``; clock pin slew
38.5 ps at TT, port-register skew 40.4 ps at SS, IR drop 2.21% VDD and 2.09%
VSS, mutants 29 of 30 and 18 of 20. The deck's 148,053 markers lie in the 17
rules that stock blocks break too.

The project's own scripts on this database and the partition's: flat setup
+4.8 ps at SS (was -16.7), hold +4.4 ps at FF, flat insertion 473.5 ps and
skew 94.7 ps at SS, model insertion 10.6 ps at SS and 5.1 ps at FF (``make
signoff-timing`` on the same netlist and SPEF as trial ``e4``, 04:01, all
pass); scan shift 48 of 48 chains and four-state 0 failed (04:26);
hold-buffer shares 3.5 / 1.2 / 3.0%, SLVT 9.1 / 15.3 / 10.4% and IR sum
2.39% VDD and 2.29% VSS pass, and the partition's floorplan utilization,
54.76%, fails with its row in ``signoff/pending`` (``make signoff-physical``,
05:59).


The landing checks (``.ci/run``) from an empty build with an empty ``HOME`` on
commit ``ea764cc``, the last change to the flow and checks: 9 passed, 0 failed,
in 1,406 s (05:59 to 06:22).
