# hambledon-sgs: gather splitter

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts them into 64-byte
fragments, reads them through four AXI4 memory ports and returns the data to each master in raster
order on one 256-bit port. It is built on ASAP7 at 900 MHz (`fclk`, 1.111 ns) as a spine at the top
level (`gather_splitter`) and four mirrored copies of one hardened partition (`gather_way`), each with
two 256x128 reorder buffer macros and two 64x28 fragment table macros.

![gather_splitter routed, partitions merged](runs/gather_splitter_gds.png)

**Status: not signed off.** The partition is SIGNOFF PASS; the top is not. The RTL was frozen at commit "Return pipe resets ret_last and
ret_error" (see the plan, Floorplan) and has since changed for the five review findings R9 to R13
(doc/design_review.rst) and for one failing bench test: the register port now reads 0 while it is
in reset, as the interface states.

The partition is signed off: its whole sign-off run of 2026-12-24 15:34 with `--record` ends
**SIGNOFF PASS** with 29 checks passed (run `base`: the placement of 01:19, then trial `p3` from its
clock tree on, with three ECO rounds and a threshold swap; scripts of commit 9d5710c). Setup +4.7 ps
at SS, hold +4.1 ps at FF, clock pin slew 53.1 ps at TT, port-register skew 14.4 ps, no pin over the
slew limit (worst 0.296 ns), IR drop 0.36%, 0 router violations, DRC and LVS pass
([runs/way_signoff_pass.rst](runs/way_signoff_pass.rst)). The last steps were a clock pin slew pass
in the ECO (the one leaf over the limit was load-bound: a BUFx12f with two SRAM clock pins, sized up)
and a threshold swap on the routed database, which keeps every wire: the resizer's own repair in the
ECO times each net it touches without wire (`EST-0027`) and read +20.5 ps where the routed result
was -3.6 ps. Earlier changes of that day ([runs/eco_route_bands.rst](runs/eco_route_bands.rst)):
slew repaired 30% under the limit before routing, an ECO that sizes drivers and repairs on the
extracted parasitics, wire-bound nets split into clusters behind buffers, and every ECO round routing
the whole level again from its guides, since routing the changed nets alone stopped with `DRT-1231`
in every round. The partition's router stays inside its rows' span, which keeps the band along its
edges, beside the channel between the partition pairs, open to the top.

The top was rebuilt from synthesis on the signed-off partition's views (run `base` from trial
`t7`, 2026-12-24; [runs/top_t7.rst](runs/top_t7.rst)). The rebuilds of the morning had failed
global route because global placement, at a target density of 0.45 where the spine column is about
half full, pushed cells into the rings round the partitions in its last iterations (HPWL 270k to
425k um); run `tp` had escaped that only because its placer diverged and went back to an earlier
snapshot. At 0.60 and without the timing-driven passes, placement converged at 296k um, global
route had no overflow, the router reached 0 in eight rounds, and one ECO round (scan enable tree
split, clock root driver sized, 61 hold buffers) was routed to 0 again. Its whole sign-off run of
18:09 with `--record` ended **SIGNOFF FAIL** with 27 checks passed (setup +4.9 ps, hold +7.6 ps, no
pin over the slew limit, LVS, routing, macros, IR drop, levels, bench, mutants, coverage): failed
gate-level simulation (test `reset_access` at one seed with random initial values, which had no row
in `signoff/pending` when the run read it; row added since), open the clock checks (one clock pin at
60.69 ps of slew at TT, a flop 75 um from the rest of its leaf) and DRC (202 markers of one deck
rule, M4.W.3, where the top's M4 wires meet the partitions' pins)
([runs/signoff.rst](runs/signoff.rst)).

[runs/index.rst](runs/index.rst) lists every run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Return port throughput, even spread | 0.99 beats a cycle | 1.000 | bench `workload`, whole sign-off runs of 2026-12-23 |
| Single source streaming | 0.99 beats a cycle | 1.000 alone, 0.992 beside a late fragment | bench `stream`, the same runs |
| Next-beat latency, R handshake to return port | 8 cycles | 8 (26 under contention) | bench, every run |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90% (29 of 30, 18 of 20); partition 93.3% / 100% (28 of 30, 20 of 20) | `--only lock,design,bench,mutants` on the bench of commit 77ca5b7, 2026-12-24 02:15 (top) and 02:12 (partition) |
| Line and branch coverage | 90% | 100% of lines and branches at both levels | `--only coverage` on the bench of commit 77ca5b7, 2026-12-24 02:30 |
| Partition utilization | 54% | 54.76% at the floorplan, over the 53.5 to 54.5% band since the RTL fixes of R9 to R13 (54.19% before them); 5,768.2 um2 of standard cells routed with repair and tree cells | own floorplan check of `make signoff-own`, 2026-12-24 17:39; `gather_way` sign-off 15:34 |
| Channel between partitions | 12 um or less | 6.024 um | `gather_splitter` 2026-12-22 20:01 |
| Partition setup / hold, extracted | no violation | +4.7 ps at SS (`u_delivery/advance_more_q` to `successor_q[151]`) / +4.1 ps at FF, every mode and corner met | `gather_way` sign-off 2026-12-24 15:34, SIGNOFF PASS (run `base`, trial `p3` with three ECO rounds and the threshold swap; scripts of commit 9d5710c) |
| Top setup / hold, extracted | no violation | +4.9 ps at SS / +7.6 ps at SS, every mode and corner met; flat: setup -18.0 ps at SS on 2 endpoints (the input `ret_ready` to `u_return_pipe/ret_error` and `ret_last`), hold met (+0.6 ps at FF) | `gather_splitter` `--only` run of 2026-12-24 17:39 on run `base` (trial `t7`, one ECO round); own flat timing of `make signoff-own` 17:39 on the same databases |
| Clock skew inside the partition | 40 ps planned | 41.4 ps clock skew as sign-off reports it, port registers 14.4 ps from the mean (limit 55.6 ps), clock pin slew 53.1 ps at TT (limit 60 ps); insertion 282.7 ps at SS | `gather_way` sign-off 2026-12-24 15:34 |
| Clock insertion, flat | 595 ps or less | 473.1 ps at SS (`u_way0/u_delivery/tail_q[9]`), 293.8 ps at FF | own flat clock of `make signoff-own`, 2026-12-24 17:39 |
| Clock skew, flat | 100 ps or less | 106.3 ps at SS (spine flops 366.8 to 447.0 ps, partition flops 428.0 to 473.1 ps in every copy), 81.2 ps at FF | the same |
| Hold buffers | 10% of cell area or less | 3.5% partition (2,804), 1.1% top (1,178), 2.9% flat | own `area_share` of `make signoff-own`, 2026-12-24 17:39 |
| SLVT share of cells | 25% or less | 9.1% partition, 15.3% top, 10.4% flat | the same |
| Model insertion against flat | within 20 ps | the views state 10.3 to 10.5 ps less than flat at SS and 4.9 to 5.1 ps less at FF, the same in every copy (pass) | own model insertion of `make signoff-own`, 2026-12-24 17:39, on the views from the partition's final database |
| Static IR drop | 0.5% in the partition (signoff limit); 3% both levels added | partition 0.36% VDD, 0.36% VSS (pass); top pass; both levels added 2.39% VDD, 2.29% VSS (pass) | `gather_way` sign-off 2026-12-24 15:34; `gather_splitter` whole run of 18:09; own IR sum 18:53 |
| Scan shift through every chain, final netlists | no broken chain | 48 of 48 chains (8 in the partition alone, 40 at the top) | `make signoff-own`, 2026-12-24 17:39 |
| Control outputs known after reset, four-state | none unknown | 0 failed | `make signoff-own`, 2026-12-24 17:39 |

Flow figures rest on the typical-only memory views. The top was placed on the partition's
ideal-clock views and built from its tree stage on the propagated-clock views, all written from the
routed partition's final database; its sign-off read the final ones.

## Layout

- `rtl/`: the RTL, one module per file. `tb/`: the self-checking top-level bench and the macro
  models. `model/`: the Python reference model and the rumur models of the ordering protocol.
- `doc/`: the specification (the plan, the interface and the ordering protocol notes), the design
  review table and the integration notes.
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
| `make way-eco`, `make top-eco` | The ECO stage on a routed level: slew repaired by sizing drivers and splitting wire-bound nets, the drivers of clock pins over 75 ps at SS sized up, setup by sizing and threshold swaps 20 ps above zero, hold by buffers, all on the final report's parasitics; then every signal wire destroyed and the whole level routed again from the updated guides. The partition takes two such rounds. After the last, a threshold swap on the failing paths (`flow/common/vt_swap.tcl`), which keeps every wire, and the final report and GDS written again. `make signoff` runs both. |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` with every check on each, and the project's own sign-off scripts. It takes hours and runs outside CI. |
| `make signoff-own` | The project's own sign-off scripts on the final databases: scan shift, four-state, flat timing and clock, model insertion, hold-buffer and SLVT shares, floorplan, and the IR drop of both levels. `make signoff` runs them after the two `signoff run`s. |
| `make handoff` | The hand-off views in `build/handoff/` from the final databases, the partition views and the sign-off runs that `make signoff` leaves, with a listing `views.txt` (size, checksum, commit). The pin order of each level is checked against its final database first. Nothing in the flow runs again. |
| `make images`, `make images-routed`, `make images-gds` | Layout pictures of both levels, placed or routed, for `runs/`, and the assembled top from its merged GDS. |
| `make coverage` | Signoff's line and branch coverage over every bench run. |
| `make model` | The ordering protocol models (outside CI). |
| `make unit` | Unit tests of the merge, router, walker and partition (with a reset of the partition alone in mid-traffic and a fragment in the first cycle that its credit allows), and the top-level bench's token tests with a checker of one holder per token bound inside the design (built at -O0, about a minute on one thread). |
| `make check-faults` | Each own check that needs no routed database, run on its fault cases in `tests/cases/faults/`: scan shift and four-state on the partition's placed netlist, the token-holder check on a patched copy. Every case must fail with its message ([runs/check_faults.rst](runs/check_faults.rst)). |
| `make check-faults-routed`, `make signoff-physical-faults` | The same for the flat timing, clock and model checks and for the physical checks, on the final netlists, SPEFs and databases. |

## Open items

`signoff/pending` holds a row for each check that fails in the whole runs. In short:

- Top (run `base` from trial `t7`): one clock pin at 60.69 ps of slew at TT against 60 ps
  (`u_reset_pipe/way_rst_n`, a flop at the die's north edge 75 um from the rest of its leaf; the
  ECO's clock pass sizes drivers only above 75 ps at SS, and sizing would not shorten that wire),
  and 202 markers of the deck rule M4.W.3 (an M4 shape whose width is an even multiple of the
  minimum), all at the partitions' spine-side pin columns, where the top's M4 wires meet the
  partitions' M4 pins; the shapes there have not been read yet.
- Top gate-level simulation (whole run of 18:09): test `reset_access` failed at seed 3, where the
  bench's precondition for a reset in full flow (reads at the memories) found the memories idle
  with 174 beats owed. The cause was the bench's choice of reset moment, not the design: the RTL
  bench fails the same way at seeds 2 and 3 whatever the random initial values, and passes at
  seeds 1 to 3 since the bench waits for a cycle with reads outstanding. The gate-level run has not
  been repeated since.
- Own scripts (`make signoff-own`, 17:39): flat setup -18.0 ps at SS on two flops fed by the input
  `ret_ready` (the input budget is set from the clock's mean arrival, which the flat assembly takes
  over every flop; the two flops are clocked 69 ps before the spine's mean), flat skew 106.3 ps
  against 100 ps (spine flops from 366.8 ps, partition flops to 473.1 ps), and the partition's
  utilization at the floorplan, 54.76% against 54% since the RTL fixes of R9 to R13. Scan shift
  (48 of 48 chains), four-state, model insertion, the hold-buffer and SLVT shares and the IR sum
  (2.39% VDD, 2.29% VSS, run at 18:53 after the top's whole run) pass.
- A probe of the partition's views found that 20 of its outputs reach their pins through 10 to
  35 fF of wire from their output buffers (`scan_out[7]` 35 fF; `beat_data[187]` 27 fF, 213 ps of
  slew at the pin at SS). The views carry that wire as the pins' capacitance, correctly; the top's
  functional output setup on `scan_out[15]`, fed by `u_way0/scan_out[7]`, is met by 1.2 ps only.
- `make way-eco` now runs two whole-route rounds with the clock pin slew pass and then the threshold
  swap; the signed-off partition had two rounds before that pass existed and a third with it. `make
  signoff` from a clean checkout has not been run on this commit, and release 1.0 has not been made.
- `flow/gather_splitter/pre_clock_tree.tcl` still carries its own copy of the clock gate clone
  code that `flow/common/clone_gates.tcl` holds for the partition (the two differ in the clone
  nets' signal type and the slew limit), found by `duplicates`.
- Mutants (runs of 2026-12-24 on the bench of commit 77ca5b7,
  [runs/mutant_survivors.rst](runs/mutant_survivors.rst)): the tests `ar_queue` and `same_way`
  catch three of the partition's five survivors (the AR queue room's reset, a head loaded with its
  own way as `next_way`, `loaded` left set at a token release), and `idle_lag` and `head_load` catch
  two of the top's five (`IDLE` blind to the intake and walker, a table read blocked by any write).
  Five survive, and none changes an output that the interface specifies: in the partition,
  `present0` set for a source whose list has emptied (read only with `loaded`, which an intake or
  promotion sets while writing `present0` again) and sources 3 to 7 always first in the way's round
  robin (the order between sources is free, and every beat it delays has another source's due beat
  inside the block); at the top, way 3's `push_forced_q` without reset (a copy of the reset
  `forced_q`, so 0 from reset cycle 2 while the way's valid outputs are held in reset), way 2's
  `head` written for a source no longer listed (not read before the next intake writes it) and way
  2's `cfg_way_q[1]` stuck at 1 (its own value from the first clock edge).
- The fixes of R9 to R13 change the architecture and have not had a review of their own.
