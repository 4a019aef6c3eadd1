# hambledon-sgs: gather splitter

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts them into 64-byte
fragments, reads them through four AXI4 memory ports and returns the data to each master in raster
order on one 256-bit port. It is built on ASAP7 at 900 MHz (`fclk`, 1.111 ns) as a spine at the top
level (`gather_splitter`) and four mirrored copies of one hardened partition (`gather_way`), each with
two 256x128 reorder buffer macros and two 64x28 fragment table macros.

![gather_splitter routed, partitions merged](runs/gather_splitter_gds.png)

**Status: not signed off, and release 1.0 has not been made.** No single `make signoff` run has
produced the current results. The last whole sign-off runs of both levels, SIGNOFF PASS each, are those
of the build of 2026-12-26, whose ECO rounds came from three commits
([runs/build_2026_12_26.rst](runs/build_2026_12_26.rst)). The current RTL carries the fix of review
finding R14 (a list head's fragment table read keeps its bank) and the reset entry change (each port
quiet from the first cycle in which the logic behind it is in reset,
[runs/reset_entry.rst](runs/reset_entry.rst)).

The partition was built again from a clean checkout on 2026-12-27, placed and routed as `make
signoff` does it ([runs/build_2026_12_27.rst](runs/build_2026_12_27.rst)). On 2026-12-28 `make
way-close`, the part of `make signoff` that takes the routed partition through its three ECO rounds,
its final views and its `signoff run`, ran on that route at the current commit's code and at 14
threads, the count at which `make signoff` now runs it ([runs/build_2026_12_28.rst](runs/build_2026_12_28.rst)).
It ended SIGNOFF PASS (29 passed, 04:59): no pin over the 320 ps slew limit in any mode or corner
(worst 302.5 ps at SS), setup +8.70 ps at SS, hold +4.35 ps at FF, clock pin slew 53.9 ps at TT
against 60 ps, IR drop 0.361% against 0.5%, mutants 100% / 100%. The top was not built at the
current commit, so no `make signoff` at it has been seen to pass.

- The 2026-12-26 runs: the partition's (11:08, `--record`) ended SIGNOFF PASS with 29 checks passed,
  setup +8.1 ps at SS and hold +2.8 ps at FF, clock pin slew 45.4 ps at TT against 60 ps; the top's
  (11:24, `--record`) SIGNOFF PASS with 30 passed, setup +27.2 ps at SS and hold +8.9 ps at FF, IR
  drop 2.23% VDD and 2.10% VSS against 2.5%; the project's own sign-off scripts all passed on the
  same final databases (scan shift 48 of 48 chains, four-state, flat timing, flat clock, model
  insertion, area shares, floorplan, and the IR sum of both levels, 2.41% VDD and 2.30% VSS against
  3%).

[runs/index.rst](runs/index.rst) lists every run, and [runs/signoff.rst](runs/signoff.rst) the
signed-off databases of the RTL before R14.

## Targets

The current RTL's figures come from the build of 2026-12-26 ([runs/build_2026_12_26.rst](runs/build_2026_12_26.rst)):
the whole sign-off runs of the partition (11:08) and the top (11:24), and the project's own scripts
on the same final databases (11:24 to 12:25). The last column gives the signed-off databases of the
RTL before R14 and the reset entry change, with their runs.

| Target | Limit | Current RTL, build of 2026-12-26 | RTL before R14, signed off |
|---|---|---|---|
| Return port throughput, even spread | 0.99 beats a cycle | 1.000 (bench `workload`, top sign-off of 11:24) | 1.000, whole sign-off runs of 2026-12-23 |
| Single source streaming | 0.99 beats a cycle | 1.000 alone, 0.992 beside a late fragment (bench `stream`, the same run) | the same |
| Next-beat latency, R handshake to return port, client ready, no contention | 8 cycles | 8 in every bench run of the same run; in the directed cases of review finding R14 the beat is on the partition's `beat_` pins 4 cycles after its R handshake (`make unit`, `table_port` and `load_burst`) | 8, whole sign-off of 2026-12-25 05:02 |
| Latency under contention | no bound stated | largest seen 235 cycles (`contexts,ar_queue`, bench run of 2026-12-25 20:55), 39 in the workload of the top sign-off of 11:24 | |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90% (29 of 30, 18 of 20, top sign-off of 11:24); partition 100% / 100% (partition sign-off of 11:08) | the same at the top (2026-12-25 05:02); partition 96.7% / 100% (2026-12-24 22:40) |
| Line and branch coverage | 90% | 100% of lines and branches at both levels (the same runs) | 100% of lines and branches at both levels |
| Partition utilization | 54% (53.5 to 54.5%) | 54.03% at the floorplan, 58.71% final (own floorplan check, `make signoff-physical` of 12:25) | 54.76%, over the band (own floorplan check of 2026-12-25 05:59) |
| Channel between partitions | 12 um or less | 6.024 um (the floorplan is unchanged) | 6.024 um, `gather_splitter` 2026-12-22 20:01 |
| Partition setup / hold, extracted | no violation | +8.1 ps at SS / +2.8 ps at FF, every mode and corner met (partition sign-off of 11:08) | +4.7 ps at SS / +4.1 ps at FF (`gather_way` sign-off 2026-12-24 20:52) |
| Top setup / hold, extracted | no violation | +27.2 ps at SS / +8.9 ps at FF (top sign-off of 11:24); flat setup +8.1 ps at SS, hold +2.8 ps at FF (`make signoff-timing`) | +7.6 ps at SS / +9.6 ps at FF; flat setup +4.8 ps at SS, hold +4.4 ps at FF (`gather_splitter` sign-off 2026-12-25 05:02, `make signoff-timing` of 04:01) |
| Clock skew inside the partition | 40 ps planned | port registers 27.1 ps from the mean at SS (limit 55.6 ps), clock pin slew 45.4 ps at TT (limit 60 ps) (partition sign-off of 11:08) | 41.4 ps, port registers 14.4 ps from the mean (limit 55.6 ps), clock pin slew 53.1 ps at TT (limit 60 ps) |
| Clock insertion, flat | 595 ps or less | 453.7 ps at SS (`make signoff-timing`) | 473.5 ps at SS (`make signoff-timing` of 2026-12-25 04:01) |
| Clock skew, flat | 100 ps or less | 70.6 ps at SS, 77.6 ps at FF (the same) | 94.7 ps at SS (the same) |
| Hold buffers | 10% of cell area or less | 4.4% partition, 1.2% top, 3.6% flat (`make signoff-physical`) | 3.5% partition, 1.2% top, 3.0% flat (`make signoff-physical` of 2026-12-25 05:59) |
| SLVT share of cells | 25% or less | 10.7% partition, 16.2% top, 11.9% flat (the same) | 9.1% partition, 15.3% top, 10.4% flat (the same) |
| Model insertion against flat | within 20 ps | 8.8 ps at SS, 4.3 ps at FF (`make signoff-timing`) | 10.6 ps at SS, 5.1 ps at FF (`make signoff-timing` of 2026-12-25 04:01) |
| Static IR drop | 0.5% in the partition (signoff limit); 3% both levels added | partition 0.36% VDD and 0.36% VSS (partition sign-off of 11:08), top 2.23% VDD and 2.10% VSS against 2.5% (top sign-off of 11:24), both added 2.41% VDD and 2.30% VSS (`make signoff-physical`), all from the power of the workload's steady traffic (516 to 3,414 ns of the top's gate-level run; 33.99 mW a partition, 151.77 mW the top with its partitions) | partition 0.36%, top 2.21% VDD and 2.09% VSS against 2.5%, both added 2.39% VDD and 2.29% VSS, each from power averaged over the whole workload run |
| Scan shift through every chain, final netlists | no broken chain | 48 of 48 chains (`make scan-shift`) | 48 of 48 chains (2026-12-25 04:26) |
| Control outputs known after reset, four-state | none unknown | 0 failed (`make four-state`) | 0 failed (2026-12-25 04:36) |

Flow figures rest on the typical-only memory views. In the build of 2026-12-26 the top was placed
on the partition's ideal-clock views and built from its tree stage on the propagated-clock views,
both written from the routed partition before its ECO; its ECO rounds and its sign-off read the
views of the partition's final database.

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

ECO scripts that the current layout no longer needs stay in the tree, outside the build and CI:

| Script | What it did | Run by |
|---|---|---|
| `flow/gather_way/table_vias_eco.tcl` | Gave a routed partition whose power grid predates the fragment table's split supply vias (`flow/gather_way/table_vias.tcl`, now in the grid stage) those vias. On the build of 2026-12-26 it replaced none. | `make way-eco` at commit 9b1a97c |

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
| `make way-eco`, `make top-eco` | The ECO stage on a routed level, three rounds at each level. A round repairs slew by sizing drivers and splitting wire-bound nets, sizes up the drivers of register, gate and macro clock pins over 65 ps at SS in the partition and 75 ps at the top, gives the SRAM clock pins of a partition leaf still over that at the largest buffer a tree buffer of their own beside the leaf driver, at the top gives each register over 60 um from its leaf driver a buffer of its own and puts a delay buffer ahead of each spine leaf that starts over 63 ps before the partitions' flops, repairs setup by sizing and threshold swaps 20 ps above zero (at the top with each input budget counted from the flat assembly's mean clock arrival as well, `flow/common/flat_inputs.tcl`) and hold by buffers, all on the final report's parasitics, and then routes the whole level again from the updated guides. A driver step that takes less than 5% off its net's worst pin is taken back. A wire-bound net with three or more pins over the limit has those pins split off whatever its slack, each cluster behind a buffer at the point of its bounding box nearest the driver, and a pin over the limit on any other net too tight to split gets a buffer halfway from its driver (moved along the line to the pin until it is clear of any macro there) where its own path has the slack, read after the setup repair, or, in the partition, where its wire delay, read before any pass, is 100 ps or more, unless that repair moved the pin to another net. A split cluster of one load gets no buffer; its load stays on the net. A threshold swap on the failing paths follows (`flow/common/vt_swap.tcl`), which keeps every wire. A round whose passes change nothing on a level that meets setup and hold leaves the database as it stands, and its reports, its swap and the later rounds are skipped. The GDS is then written again. `make signoff` runs both. |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` with every check on each, and the project's own sign-off scripts. Once the partition is routed, its ECO rounds, final views and `signoff run` (`WAY_CLOSE_CORES`, default 14, the thread count at which they were measured, since the router's output depends on it) go beside the top's placement, tree and route on views of the routed partition (`TOP_EARLY_CORES`, default 9); the top's ECO rounds then read the final views (`TOP_ECO_CORES`, default 14), and the top's `signoff run` goes beside the own timing and scan scripts. It takes hours and runs outside CI. |
| `make signoff-own` | The project's own sign-off scripts on the final databases: scan shift, four-state, flat timing and clock, model insertion, hold-buffer and SLVT shares, floorplan, and the IR drop of both levels. `make signoff` runs them after the two `signoff run`s. |
| `make handoff` | The hand-off views in `build/handoff/` from the final databases, the partition views and the sign-off runs that `make signoff` leaves, with a listing `views.txt` (size, checksum, commit). The pin order of each level is checked against its final database first. Nothing in the flow runs again. |
| `make images`, `make images-routed`, `make images-gds` | Layout pictures of both levels, placed or routed, for `runs/`, and the assembled top from its merged GDS. |
| `make coverage` | Signoff's line and branch coverage over every bench run. |
| `make model` | The ordering protocol models (outside CI). |
| `make unit` | Unit tests of the merge, router, walker and partition (with a reset of the partition alone in mid-traffic, then tokens on its three sender lanes in cycle 1, a fragment in the first cycle that its credit allows and the first R beat taken when offered), `way_reset` (`arvalid` and `rready` low from the way's cycle 1 of reset, with a request reaching the AR register in cycle 0), the partition's directed cases (the round robin at 256 lane offset pairs and on 60 random seeds, held to the interface's fairness bound, and `table_port`, review finding R14, at R offsets 9 to 15 and in 176 runs with an early R beat, and `load_burst`, heads promoted four in six cycles beside a stream, each held to 4 cycles from the R handshake to the `beat_` pins), and the top-level bench's token tests with a checker of one holder per token bound inside the design (built at -O0, about a minute on one thread). |
| `make check-faults` | Each own check that needs no routed database, run on its fault cases in `tests/cases/faults/`: scan shift and four-state on the partition's netlist, every unit bench (the token-holder check among them) and the model test on patched copies, and the CI floorplan check on a placed partition with a tenth of its core taken off (`make check-floorplan-fault`). Every case must fail with its message ([runs/check_faults.rst](runs/check_faults.rst)). |
| `make check-faults-routed`, `make signoff-physical-faults`, `make check-faults-handoff` | The same for the flat timing, clock and model checks, for the physical checks and for the hand-off listing's database check, on the final netlists, SPEFs and databases. |

## Open items

`signoff/pending` holds a row for each check that a sign-off run at the current commit has shown to fail. The partition's run at it (2026-12-28 04:59) passed every check, the top's was not made, and the file has no rows. In short:

- The design is not signed off until one `make signoff` from a clean checkout gives SIGNOFF PASS at
  both levels and the own scripts pass, and release 1.0 waits for that run. No such run has been
  made at the current commit. Its partition part was run in two pieces: place and route on
  2026-12-27 at 1c6c42c (no commit since changes a file that those stages read), and `make
  way-close` on 2026-12-28, which passed ([runs/build_2026_12_28.rst](runs/build_2026_12_28.rst)).
  The top's layout, ECO and sign-off and the own scripts were not run on these partition views. By
  the stage times of these builds a clean `make signoff` needs about eight hours.
- Every ECO round routes the whole level again from its guides, and the slack it keeps varies: in
  the rounds of 2026-12-28 the route came out 3.8 and 2.2 ps under zero and then +8.7 ps, and in
  round 2 of 2026-12-27 73.2 ps under, where the incremental global route had taken a net across
  the reorder buffer column (`place8416` to `u_delivery/_20107_`) onto M2 and M3 around the
  column (144 um against 99.8 um). The threshold swap then has to recover the loss. `delivery`
  stands on both sides of that column. A route at another thread count, or on a machine that
  routes otherwise, can end elsewhere.
- The partition's worst slew pin in that sign-off run is 17.5 ps under the limit: `eco_split_0/A`,
  302.5 ps at SS, a split buffer's input west of the reorder buffer column fed across it from
  `u_delivery/place6319`. A route that lengthens such a net can take it over.
- The threshold swap reads the level's worst hold after each swap that it would keep, and each
  reading times the whole level twice: on a database 73 ps short with 500 endpoints under its target
  its first round had not ended after 165 minutes at one thread.
- The partition's hold margin is thin: +4.35 ps at FF in its sign-off run of 2026-12-28 04:59, from
  `u_reorder_buffer/g_entry[0].data_q[22]` to the reorder buffer macro's `wd_in[22]` (+2.8 ps in
  the build of 2026-12-26, on a scan path inside `delivery`, in its own sign-off and in flat timing;
  flat timing was not run on the new database).
- The flow's final report of the top shows four `scan_out` ports over the slew limit, up to 686.2 ps
  on `scan_out[6]` at its 10 fF load. The output buffers of `scan_out[0]` to `scan_out[7]` stand 107
  to 243 um from their ports, which lie on the bottom edge. The flow's report holds ports to the
  320 ps design limit that the top's tree stage sets (`flow/gather_splitter/pre_clock_tree.tcl`),
  while the ECO and sign-off's electrical check read no limit on a port, so neither lists them.
- On the routed partition of 2026-12-26, before its ECO, 24 of its 375 outputs reach their pins
  through 10 fF or more of wire from their output buffers, up to 32.9 fF (`beat_data[170]`; `frag_credit` 29.3 fF, `scan_out[6]`
  28.7 fF). The views carry that wire as the pins' capacitance.
- `flow/gather_splitter/pre_clock_tree.tcl` still carries its own copy of the clock gate clone
  code that `flow/common/clone_gates.tcl` holds for the partition (the two differ in the clone
  nets' signal type and the slew limit), found by `duplicates`.
- Mutants ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)): none survives in the
  partition (sign-off run of 2026-12-26 11:08). One of 30 and two of 20 control mutants survive at
  the top (sign-off run of 11:24), the same three as in the CI dry run of 418d8bf, and none changes
  an output: way 3's `push_forced_q` without reset
  (differs only inside reset, while the outputs are held), way 2's `head` written for a source no
  longer listed (rewritten before it is read) and way 2's `cfg_way_q[1]` stuck at 1 (the value that
  its tie sets).
- The latency rule gives no bound under contention. The largest wait seen in the bench runs is 235
  cycles, in `contexts,ar_queue`.
- A review of the fixes of R15 to R17 found no fault. It did not drive the park lane or a later
  `frag_token` in its random runs, nor four ways in contention at the top (design review).
