# hambledon-sgs: gather splitter

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts them into 64-byte
fragments, reads them through four AXI4 memory ports and returns the data to each master in raster
order on one 256-bit port. It is built on ASAP7 at 900 MHz (`fclk`, 1.111 ns) as a spine at the top
level (`gather_splitter`) and four mirrored copies of one hardened partition (`gather_way`), each with
two 256x128 reorder buffer macros and two 64x28 fragment table macros.

![gather_splitter routed, partitions merged](runs/gather_splitter_gds.png)

**Status: not signed off.** The RTL was frozen at commit "Return pipe resets ret_last and
ret_error" (see the plan, Floorplan) and has since changed for the five review findings R9 to R13
(doc/design_review.rst) and for one failing bench test: the register port now reads 0 while it is
in reset, as the interface states.

The partition was rebuilt on this RTL on 2026-12-24 (run `base`: the placement of 01:19, then
trial `p3` from its clock tree on, with two ECO rounds). Its whole sign-off run of 12:34
with `--record` ends SIGNOFF OPEN with 27 checks passed, among them routing (0 router
violations), DRC, LVS, electrical (no pin over the slew limit; worst 0.299 ns), IR drop (0.36%),
port-register skew (14.8 ps) and the bench, coverage and mutants. Open, in `signoff/pending`:
setup misses by 5.7 ps at SS on 9 of 14,180 endpoints, and 2 clock pins are at 62.4 ps of slew at
TT against 60 ps.
Four changes of that day brought it there
([runs/eco_route_bands.rst](runs/eco_route_bands.rst)): slew repaired 30% under the limit before
routing (after the route, trial `p2` had 2 pins over the limit where trial `cl` had 202; `p3` had 51, all on one wire-bound net); an ECO that sizes drivers
and repairs setup on the extracted parasitics, where the flow's repair had judged its new nets
without wire; wire-bound nets split into clusters behind buffers; and every ECO round routing the
whole level again from its guides, since routing the changed nets alone stopped with `DRT-1231`
in every round. The partition's router now also stays inside its rows' span, which keeps the band
along its edges, beside the channel between the partition pairs, open to the top.

The latest routed top is still run `tp` of 2026-12-24 04:10 (the picture above): placed on
partition views with an ideal clock written from the partition's placed database, routed to 0
router violations and merged with the then routed partition's GDS. Its sign-off run of 06:22
without DRC, mutants, coverage and gate-level simulation found setup met at every corner, hold
-3.8 ps at SS on one scan input, one pin 5 ps over the slew limit and four LVS shorts, two of
them from the top's clock leaves into partitions (routed on the partition's tree-stage abstract).
Four rebuilds of the top on the routed partition's views that day did not pass global route: two
were stopped in its extra rounds and two failed (77,481 and 36,360 overflowed edges); the first
three on an abstract widened to the whole outline (reverted), the last with the placement repair inserting 1,740 buffers on 845 nets where `tp`'s
inserted 2 ([runs/eco_route_bands.rst](runs/eco_route_bands.rst)). Its cause in those views is
not yet found, so the top has no ECO round and no sign-off on the final partition.

[runs/index.rst](runs/index.rst) lists every run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Return port throughput, even spread | 0.99 beats a cycle | 1.000 | bench `workload`, whole sign-off runs of 2026-12-23 |
| Single source streaming | 0.99 beats a cycle | 1.000 alone, 0.992 beside a late fragment | bench `stream`, the same runs |
| Next-beat latency, R handshake to return port | 8 cycles | 8 (26 under contention) | bench, every run |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90% (29 of 30, 18 of 20); partition 93.3% / 100% (28 of 30, 20 of 20) | `--only lock,design,bench,mutants` on the bench of commit 77ca5b7, 2026-12-24 02:15 (top) and 02:12 (partition) |
| Line and branch coverage | 90% | 100% of lines and branches at both levels | `--only coverage` on the bench of commit 77ca5b7, 2026-12-24 02:30 |
| Partition utilization | 54% | 54.19% at the floorplan; 5,767.5 um2 of standard cells routed with repair and tree cells | `gather_way` 2026-12-22 18:46; sign-off 2026-12-24 12:34 |
| Channel between partitions | 12 um or less | 6.024 um | `gather_splitter` 2026-12-22 20:01 |
| Partition setup / hold, extracted | no violation | -5.7 ps at SS on 9 of 14,180 endpoints (`u_delivery/advance_more_q` to `successor_q[32]`), -31.2 ps in all / +3.4 ps at FF, every mode and corner met | `gather_way` sign-off 2026-12-24 12:34 (run `base`, trial `p3` with two ECO rounds; scripts of commit d9d7f24) |
| Top setup / hold, extracted | no violation | setup met at every corner / -3.8 ps at SS on one scan input, on the routed partition's views; flat: setup -2.8 ps at SS (6 endpoints, among them the partition's own -2.8 ps miss in each of the four copies and the output ret_data[61] at -1.2 ps), hold -24.4 ps at SS (4 endpoints, spine scan inputs), met at FF in both modes | `gather_splitter` run of 2026-12-24 06:22 with `--only` on run `tp`; own flat timing of 2026-12-24 07:45 on run `tp` and the partition database of 06:20 (before the runs of `p3`) |
| Clock skew inside the partition | 40 ps planned | 39.0 ps clock skew as sign-off reports it, port registers 14.8 ps from the mean (limit 55.6 ps), clock slew 62.4 ps at TT on 2 pins (limit 60 ps); insertion 282.8 ps at SS | `gather_way` sign-off 2026-12-24 12:34 |
| Clock insertion, flat | 595 ps or less | 572.6 ps at SS (u_return_pipe ret_data[61], behind a gate delayed for its enable), 310.7 ps at FF | own flat clock of 2026-12-24 07:45, the same assembly |
| Clock skew, flat | 100 ps or less | 140.2 ps at SS (partition flops 432.4 to 474.6 ps; spine 467.1 to 495.5 ps for 90% of its flops, 148 return port flops up to 572.6 ps), 58.5 ps at FF | the same; the top's tree now bounds those gate delays ([runs/eco_route_bands.rst](runs/eco_route_bands.rst)), not yet on a routed top |
| Hold buffers | 10% of cell area or less | 8.5% partition, 9.6% top, 8.8% flat; the top's tree stage inserted 8,171 and its global route 328 (2,901 at the tree stage with the scan re-walk, trial `t2`) | own `area_share` on the final databases, 2026-12-23 09:20 |
| SLVT share of cells | 25% or less | 7.9% partition, 11.1% top, 8.6% flat | the same |
| Model insertion against flat | within 20 ps | the views state up to 9.9 ps less than flat at SS and 4.7 ps less at FF, the same in every copy (pass) | own model insertion of 2026-12-24 07:45 on the partition's views from its database of 06:20 |
| Static IR drop | 0.5% in the partition (signoff limit); 3% both levels added | partition 0.36% VDD, 0.36% VSS (pass); top and the sum are from the RTL before the review fixes: top pass, added 3.56% VSS, 3.16% VDD | `gather_way` sign-off 2026-12-24 12:34; top and own IR sum, 2026-12-23 morning |
| Scan shift through every chain, final netlists | no broken chain | 48 of 48 chains (8 in the partition alone, 40 at the top) | `make signoff-own`, 2026-12-23 |
| Control outputs known after reset, four-state | none unknown | 0 failed | `make signoff-own`, 2026-12-23 |

Flow figures rest on the typical-only memory views. The top was built on partition views from the
partition's tree stage, and its sign-off read the routed partition's views.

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
| `make way-eco`, `make top-eco` | The ECO stage on a routed level: slew repaired by sizing drivers and splitting wire-bound nets, setup by sizing and threshold swaps, hold by buffers, all on the final report's parasitics; then every signal wire destroyed and the whole level routed again from the updated guides, and the final report and GDS written again. The partition takes two rounds. `make signoff` runs both. |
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

- Partition: setup -5.7 ps at SS on 9 endpoints and clock slew 62.4 ps at TT on
  2 pins (sign-off of 2026-12-24 12:34 on run `base`, trial `p3`). The second ECO round's sizing
  repair read +5.2 ps and its whole route lost 11 ps of it; the route also re-routed the clock
  nets. The next steps are a setup margin in the ECO's repair for what its route loses, and the
  clock nets kept as routed.
- Top: no routed top on the final partition yet. Three rebuilds on the routed partition's views
  overflowed global route; on the last, the placement repair inserted 1,740 buffers on 845 nets
  (2 in run `tp`, placed on models from the partition's placed database), and the overflow sits at
  the partitions' spine-side pin rows, where `u_beat_merge`'s gates also took 732 enable delay
  buffers. Which figures of the routed partition's models drive that repair is the next thing to
  find ([runs/eco_route_bands.rst](runs/eco_route_bands.rst)). Until then the top's rows are from
  its run of 06:22 on `tp`.
- The ECO now routes the whole level again (about 35 minutes a round for the partition at 8 to 12
  threads), so `make signoff` from a clean checkout takes longer than before; it has not been run
  from a clean checkout on this commit, and release 1.0 has not been made.
- Flat (own scripts, 2026-12-24 07:45 on run `tp` and the partition database of 06:20): setup
  -2.8 ps and hold -24.4 ps at SS, skew 140.2 ps at SS; insertion and model insertion pass. The IR
  sum, the shares, scan shift and four-state have not been run since 2026-12-23.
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
