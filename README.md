# hambledon-sgs: gather splitter

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts them into 64-byte
fragments, reads them through four AXI4 memory ports and returns the data to each master in raster
order on one 256-bit port. It is built on ASAP7 at 900 MHz (`fclk`, 1.111 ns) as a spine at the top
level (`gather_splitter`) and four mirrored copies of one hardened partition (`gather_way`), each with
two 256x128 reorder buffer macros and two 64x28 fragment table macros.

![gather_splitter routed, partitions merged](runs/gather_splitter_gds.png)

**Status: not signed off.** The current RTL differs from the signed-off databases by the fix of
review finding R14, and has been built only to detailed route in the partition. On the RTL before
that fix, both levels' databases end SIGNOFF PASS (the partition's whole sign-off run of
2026-12-24 20:52, and again on its rebuild from a clean checkout of 2026-12-25 07:36; the top's of
2026-12-25 05:02), and every one of the project's own checks passes on the assembled design but
the partition's floorplan utilization (54.76% against 53.5 to 54.5%).

A review of the R9 to R13 fixes found a serious fault (R14): a list head's fragment table read
could lose its bank to fragment writes in every cycle, so in a directed case a due beat reached
the return port about 15 cycles after its R handshake against the 8 of the specification. A first
fix did not fit the frozen outline (91.5 um2 more, global route overflowed) and was taken out
([runs/r14_fix_build.rst](runs/r14_fix_build.rst)). The RTL now gives an arriving fragment a slot
in the table bank that no list head reads in that cycle, so a head's read always goes ahead when it
is promoted, and the retry logic for refused reads is gone. Its partition build of 2026-12-25 11:06
gives 54.12% at the floorplan, within the band, and global placement and global route came out
shorter than before (319k and 505,849 um against 340k and 538,619 um) with +5.0 ps setup after
the global route repair ([runs/r14_bank_select.rst](runs/r14_bank_select.rst)). It has not been
through ECO or sign-off, and the top has not been built on it.

Release 1.0 (a `make signoff` from a clean checkout) has not been made: on 2026-12-25 the partition's
part of it ran to SIGNOFF PASS in 2 hours 5 minutes at 14 threads, and the top's placement stopped
on a fault of the make targets, since fixed ([runs/clean_checkout.rst](runs/clean_checkout.rst)).
The RTL was frozen at commit "Return pipe resets ret_last and ret_error" (see the plan, Floorplan)
and has since changed for the review findings R9 to R14 (doc/design_review.rst) and for one failing
bench test: the register port now reads 0 while it is in reset, as the interface states.

The partition (run `base`: the placement of 01:19, then trial `p3` from its clock tree on, with
three ECO rounds, a threshold swap and the fragment table's split supply vias): setup +4.7 ps at
SS, hold +4.1 ps at FF, clock pin slew 53.1 ps at TT, port-register skew 14.4 ps, no pin over the
slew limit (worst 0.296 ns), IR drop 0.36%, 0 router violations, DRC and LVS pass
([runs/way_signoff_pass.rst](runs/way_signoff_pass.rst),
[runs/table_vias.rst](runs/table_vias.rst)). The split vias came from the top's DRC: the table
grid's generated vias drew a 96 nm tall M4 pad at every crossing with the macros' supply bars
(M4.W.3), which the partition's own DRC had not drawn a window over. The resizer's own repair in the
ECO times each net it touches without wire (`EST-0027`), so the last setup misses are taken by a
threshold swap that keeps every wire ([runs/eco_route_bands.rst](runs/eco_route_bands.rst)).

The top (run `base`, trial `e4` from trial `t7`: placement at a target density of 0.60 without the
timing-driven passes, router to 0 in eight rounds, four ECO rounds and the threshold swap;
[runs/top_t7.rst](runs/top_t7.rst), [runs/top_eco_clock.rst](runs/top_eco_clock.rst),
[runs/top_flat_inputs.rst](runs/top_flat_inputs.rst)): setup
+7.6 ps at SS (`u_way0/scan_out[7]` to `scan_out[15]`), hold +9.6 ps at FF, clock pin slew 38.5 ps
at TT, port-register skew 40.4 ps against 55.6 ps, LVS and DRC pass, IR drop 2.21% VDD and 2.09% VSS
against 2.5%, and gate-level simulation passes from three random starts and from all ones. The
second ECO round gave each register more than 60 um from its leaf driver a buffer of its own (the
one failing clock pin, `u_reset_pipe/way_rst_n`, stood 81 um from its leaf), the third lifted the
spine's earliest leaves by a buffer each, which took the flat clock skew from 102.5 to 94.6 ps,
the fourth repaired the inputs against the flat assembly's mean clock arrival as well, which the
partitions' later flops put about 32 ps after the spine's (flat setup on `ret_ready` from -16.7 to
+4.8 ps), and the bench now
waits for reads in flight before it resets in mid-traffic, which had made `reset_access` depend on
its seed ([runs/signoff.rst](runs/signoff.rst)).

[runs/index.rst](runs/index.rst) lists every run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Return port throughput, even spread | 0.99 beats a cycle | 1.000 | bench `workload`, whole sign-off runs of 2026-12-23 |
| Single source streaming | 0.99 beats a cycle | 1.000 alone, 0.992 beside a late fragment | bench `stream`, the same runs |
| Next-beat latency, R handshake to return port | 8 cycles | 8 in every bench run (39 under contention); in the directed case of review finding R14 the beat is on the partition's `beat_` pins 4 cycles after its R handshake since the RTL's second fix (5 to 11 before it) | bench, whole sign-off of 2026-12-25 05:02; `make unit`, `table_port` |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90% (29 of 30, 18 of 20); partition 96.7% / 100% (29 of 30, 20 of 20) | top: whole sign-off of 2026-12-25 05:02; partition: `--only lock,design,bench,mutants` of 2026-12-24 22:40 on the bench with `way_turns` ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)) |
| Line and branch coverage | 90% | 100% of lines and branches at both levels | whole sign-off runs of 2026-12-24 20:52 (partition) and 2026-12-25 05:02 (top) |
| Partition utilization | 54% | 54.12% at the floorplan on the current RTL (5,093.8 um2 of cells and taps), inside the 53.5 to 54.5% band; 54.76% on the RTL before the fix of R14, over the band since the read window of R10 and R11; a mapping by module gave 54.28% but overflowed global route ([runs/way_utilization.rst](runs/way_utilization.rst)), and the first fix of R14 55.37% ([runs/r14_fix_build.rst](runs/r14_fix_build.rst)) | partition build of 2026-12-25 11:06 ([runs/r14_bank_select.rst](runs/r14_bank_select.rst)), not yet read by `make signoff-physical`; own floorplan check of 2026-12-25 05:59 on the RTL before |
| Channel between partitions | 12 um or less | 6.024 um | `gather_splitter` 2026-12-22 20:01 |
| Partition setup / hold, extracted | no violation | +4.7 ps at SS (`u_delivery/advance_more_q` to `successor_q[151]`) / +4.1 ps at FF, every mode and corner met | `gather_way` sign-off 2026-12-24 20:52, SIGNOFF PASS (run `base`, trial `p3` with three ECO rounds, the threshold swap and the split table vias) |
| Top setup / hold, extracted | no violation | +7.6 ps at SS (`u_way0/scan_out[7]` to `scan_out[15]`) / +9.6 ps at FF, every mode and corner met; flat: setup +4.8 ps at SS (was -16.7 ps on `ret_ready`), hold +4.4 ps at FF | `gather_splitter` sign-off 2026-12-25 05:02, SIGNOFF PASS (run `base`, trial `e4`); own flat timing on the same netlist and SPEF, `make signoff-timing` of 04:01 |
| Clock skew inside the partition | 40 ps planned | 41.4 ps clock skew as sign-off reports it, port registers 14.4 ps from the mean (limit 55.6 ps), clock pin slew 53.1 ps at TT (limit 60 ps); insertion 282.7 ps at SS | `gather_way` sign-off 2026-12-24 20:52 |
| Clock insertion, flat | 595 ps or less | 473.5 ps at SS (`u_way0/u_delivery/tail_q[9]`) | own flat clock on top run `base` (trial `e4`), `make signoff-timing` of 2026-12-25 04:01 |
| Clock skew, flat | 100 ps or less | 94.7 ps at SS (spine flops 378.8 to 450.4 ps, partition flops 428.2 to 473.5 ps) | the same |
| Hold buffers | 10% of cell area or less | 3.5% partition (2,804), 1.2% top (1,226), 3.0% flat | own `area_share` of `make signoff-physical`, 2026-12-25 05:59 |
| SLVT share of cells | 25% or less | 9.1% partition, 15.3% top, 10.4% flat | the same |
| Model insertion against flat | within 20 ps | the views state at most 10.6 ps less than flat at SS and 5.1 ps less at FF, the same in every copy (pass) | own model insertion, `make signoff-timing` of 2026-12-25 04:01 |
| Static IR drop | 0.5% in the partition (signoff limit); 3% both levels added | partition 0.36% VDD, 0.36% VSS (pass); top 2.21% VDD, 2.09% VSS against 2.5% (pass); both levels added 2.39% VDD, 2.29% VSS (pass) | `gather_way` sign-off 2026-12-24 20:52; `gather_splitter` sign-off 2026-12-25 05:02; own IR sum 05:59 |
| Scan shift through every chain, final netlists | no broken chain | 48 of 48 chains (8 in the partition alone, 40 at the top) | `make scan-shift` on run `base` (trial `e4`), 2026-12-25 04:26 |
| Control outputs known after reset, four-state | none unknown | 0 failed | `make four-state` on the same netlists, 2026-12-25 04:36 |

Flow figures rest on the typical-only memory views. The top was placed on the partition's
ideal-clock views and built from its tree stage on the propagated-clock views, all written from the
routed partition's final database; its sign-off read the final ones.

## Layout

- `rtl/`: the RTL, one module per file. `tb/`: the self-checking top-level bench and the macro
  models. `model/`: the Python reference model and the rumur models of the ordering protocol.
- `doc/`: the specification (the plan, the interface and the ordering protocol notes), the design
  review table, the integration notes and the draft release notes for 1.0.
- `constraints/`: SDC by level and mode. `flow/`: OpenROAD-flow-scripts configuration and hooks for
  both levels. `signoff/`: sign-off configurations and the locked limits. `checks/`: the project's
  own checks. `runs/`: run records, the runs table and layout pictures.
- `tests/`: the unit benches, the model test and, in `tests/cases/faults/`, the fault cases on
  which each of the project's own checks must fail. No test input is taken from elsewhere, so there
  is no `tests/fixtures/`.

## Tools

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator and, for `make model`, rumur (installed by
that target). `build/` holds every result and is not committed.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: unit tests, the model test, `signoff run --only lock,design,bench,mutants` on the top, coverage, the partition flow through global placement with the floorplan check, top synthesis, and `signoff run --early` on both levels. `.ci/run` calls it. |
| `make bench` | The top-level bench through `signoff`. |
| `make way-place`, `make way-views`, `make top-place` | The partition through placement, its abstract and Liberty, and the top through placement. |
| `make way-route`, `make top-route` | Each level to GDS. The top is synthesized and placed on partition views written with an ideal clock, and reads the propagated-clock views from its tree stage on. |
| `make way-eco`, `make top-eco` | The ECO stage on a routed level, three rounds at each level. A round repairs slew by sizing drivers and splitting wire-bound nets, sizes up the drivers of register, gate and macro clock pins over 75 ps at SS, at the top gives each register over 60 um from its leaf driver a buffer of its own and puts a delay buffer ahead of each spine leaf that starts over 63 ps before the partitions' flops, repairs setup by sizing and threshold swaps 20 ps above zero (at the top with each input budget counted from the flat assembly's mean clock arrival as well, `flow/common/flat_inputs.tcl`) and hold by buffers, all on the final report's parasitics, and then routes the whole level again from the updated guides. A driver step that takes less than 5% off its net's worst pin is taken back, and a pin over the limit on a net too tight to split gets a buffer halfway from its driver where its own path has the slack, read after the setup repair. A threshold swap on the failing paths follows (`flow/common/vt_swap.tcl`), which keeps every wire. A round whose passes change nothing on a level that meets setup and hold leaves the database as it stands, and its reports, its swap and the later rounds are skipped. The partition then gets the fragment table's split supply vias where its database predates them, and the GDS is written again. `make signoff` runs both. |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` with every check on each, and the project's own sign-off scripts. Once the partition is routed, its ECO rounds, final views and `signoff run` (`WAY_CLOSE_CORES`, default 6) go beside the top's placement, tree and route on views of the routed partition (`TOP_EARLY_CORES`, default 9); the top's ECO rounds then read the final views (`TOP_ECO_CORES`, default 14), and the top's `signoff run` goes beside the own timing and scan scripts. It takes hours and runs outside CI. |
| `make signoff-own` | The project's own sign-off scripts on the final databases: scan shift, four-state, flat timing and clock, model insertion, hold-buffer and SLVT shares, floorplan, and the IR drop of both levels. `make signoff` runs them after the two `signoff run`s. |
| `make handoff` | The hand-off views in `build/handoff/` from the final databases, the partition views and the sign-off runs that `make signoff` leaves, with a listing `views.txt` (size, checksum, commit). The pin order of each level is checked against its final database first. Nothing in the flow runs again. |
| `make images`, `make images-routed`, `make images-gds` | Layout pictures of both levels, placed or routed, for `runs/`, and the assembled top from its merged GDS. |
| `make coverage` | Signoff's line and branch coverage over every bench run. |
| `make model` | The ordering protocol models (outside CI). |
| `make unit` | Unit tests of the merge, router, walker and partition (with a reset of the partition alone in mid-traffic, then tokens on its three sender lanes in cycle 1, a fragment in the first cycle that its credit allows and the first R beat taken when offered), the partition's directed cases (the round robin at 256 lane offset pairs and on 60 random seeds, held to the interface's fairness bound, and `table_port`, review finding R14, at R offsets 9 to 15 and in 176 runs with an early R beat, and `load_burst`, heads promoted four in six cycles beside a stream, each held to 4 cycles from the R handshake to the `beat_` pins), and the top-level bench's token tests with a checker of one holder per token bound inside the design (built at -O0, about a minute on one thread). |
| `make check-faults` | Each own check that needs no routed database, run on its fault cases in `tests/cases/faults/`: scan shift and four-state on the partition's netlist, every unit bench (the token-holder check among them) and the model test on patched copies. Every case must fail with its message ([runs/check_faults.rst](runs/check_faults.rst)). |
| `make check-faults-routed`, `make signoff-physical-faults`, `make check-faults-handoff` | The same for the flat timing, clock and model checks, for the physical checks and for the hand-off listing's database check, on the final netlists, SPEFs and databases. |

## Open items

`signoff/pending` holds a row for each check that fails. In short:

- Review finding R14 (serious) is fixed in the RTL: an arriving fragment takes a slot in the
  table bank that no list head reads in that cycle, and `table_port` passes in `make unit`. The
  partition has been built with it to detailed route only (54.12% at the floorplan, no global
  route overflow, +5.0 ps after the global route repair, 0 router violations, setup -60.9 ps on
  the routed database before any ECO round; [runs/r14_bank_select.rst](runs/r14_bank_select.rst)). Its ECO rounds, its sign-off, the top
  on it and the own scripts have not run, and the fix has had no review. The path from a head's
  promotion to the slot that an arriving fragment takes is new and its routed slack unread. The
  first fix (91.5 um2 more, global route overflowed) was taken out
  ([runs/r14_fix_build.rst](runs/r14_fix_build.rst)).
- Partition utilization at the floorplan: 54.12% on the current RTL (partition build of
  2026-12-25 11:06), inside the 53.5 to 54.5% band; `make signoff-physical` has not read it, so its
  row stays in `signoff/pending` until it does. On the RTL before the fix of R14 it was 54.76%. The
  earlier attempts: ABC mapping by module reached 54.28% but overflowed global route (274 edges,
  [runs/way_utilization.rst](runs/way_utilization.rst)); the first fix of R14 would have added 0.61
  points.
- Release 1.0 has not been made, and `make signoff` has not run to its end from one clean
  checkout. Its partition part did (2 hours 5 minutes at 14 threads, SIGNOFF PASS), and the top
  stopped on the flow's make run under a parallel jobserver, now run with `-j1`
  ([runs/clean_checkout.rst](runs/clean_checkout.rst)). The order in which the top's layout starts
  on the routed partition's views beside the partition's ECO has not run from a clean checkout, and
  neither has the far pin pass after the setup repair. The top's databases that passed sign-off
  were made by ECO rounds run by hand, not by `make top-eco`.
- The fixes of R14 to R17 have had no review of their own.
- A probe of the partition's views found that 20 of its outputs reach their pins through 10 to
  35 fF of wire from their output buffers (`scan_out[7]` 35 fF; `beat_data[187]` 27 fF, 213 ps of
  slew at the pin at SS). The views carry that wire as the pins' capacitance, correctly; the top's
  worst setup path (`u_way0/scan_out[7]` to `scan_out[15]`, +7.6 ps) runs through one of them.
- `flow/gather_splitter/pre_clock_tree.tcl` still carries its own copy of the clock gate clone
  code that `flow/common/clone_gates.tcl` holds for the partition (the two differ in the clone
  nets' signal type and the slew limit), found by `duplicates`.
- Mutants ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)): the test `way_turns` catches
  the partition's survivor 22 (source 7 always first in the way's round robin) against a rule that
  the interface now states, that sources holding their tokens in one way take turns. Four survive,
  and none changes an output: in the partition, `present0` set for a source whose list has emptied
  (read only with `loaded`, which is rewritten with it); at the top, way 3's `push_forced_q`
  without reset (differs only inside reset, while the outputs are held), way 2's `head` written for
  a source no longer listed (rewritten before it is read) and way 2's `cfg_way_q[1]` stuck at 1
  (the value that its tie sets).
- Power (150.8 mW at TT, top sign-off of 2026-12-25 05:02) comes from the bench's `workload` run,
  which also measures the return port's rate, but is averaged over the whole run (3,816 ns) and not
  over its steady window (517 to 3,406 ns): neither sign-off configuration sets a power window.
