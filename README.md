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

The partition was rebuilt from synthesis on this RTL on 2026-12-24 (run `base` from 01:19, its
clock tree and routing as trial `cl`, then two ECO rounds). Its whole sign-off run of 06:20 with
`--record` ends SIGNOFF OPEN with 27 checks passed: routing (0 router violations), DRC (no class
beyond a stock block's), LVS, clocks (port-register skew 21.8 ps, clock slew 56.3 ps at TT), IR
drop (0.36%), equivalence, gate-level simulation, the bench, coverage (100%) and mutants (93.3%)
pass. Open, in `signoff/pending`: setup misses by 2.8 ps at SS on one endpoint, and 31 pins are
over the slew limit. (The run of 05:34 on the same database gave the same figures.)
Three changes brought it there ([runs/way_clock_root.rst](runs/way_clock_root.rst),
[runs/way_route_hub.rst](runs/way_route_hub.rst), [runs/way_eco.rst](runs/way_eco.rst)): a root
buffer at the clock pin, clock gates split into clones that drive their flops directly (the gates
and their trees had stacked 140 clock cells beside the west tap, where the router spent its
rounds), and an ECO stage that repairs the routed database on its extracted parasitics.

The top was rebuilt on this RTL and routed (run `tp` of 2026-12-24, which became `base`): placed
on partition views with an ideal clock, since the tree-stage views had doubled its global-route
demand, with the return port's gate enables clocked later where their flops have slack
([runs/top_enable_skew.rst](runs/top_enable_skew.rst)), routed in six router rounds to 0 and merged
with the routed partition's GDS (the picture above). A sign-off run of 06:22 without DRC, mutants,
coverage and gate-level simulation (`--only`; its clock, exception and constraint checks had not
finished when this was written) found setup met at every corner,
hold -3.8 ps at SS on one scan input, one pin 5 ps over the slew limit, routing and IR passing, and
four LVS shorts, two of them where the top's clock leaves reach into partitions: the top was routed
on the partition's tree-stage abstract and the routed partition's layout differs from it. It has
no ECO round yet (`make top-eco` stopped in the router).

[runs/index.rst](runs/index.rst) lists every run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Return port throughput, even spread | 0.99 beats a cycle | 1.000 | bench `workload`, whole sign-off runs of 2026-12-23 |
| Single source streaming | 0.99 beats a cycle | 1.000 alone, 0.992 beside a late fragment | bench `stream`, the same runs |
| Next-beat latency, R handshake to return port | 8 cycles | 8 (26 under contention) | bench, every run |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90% (29 of 30, 18 of 20); partition 93.3% / 100% (28 of 30, 20 of 20) | `--only lock,design,bench,mutants` on the bench of commit 77ca5b7, 2026-12-24 02:15 (top) and 02:12 (partition) |
| Line and branch coverage | 90% | 100% of lines and branches at both levels | `--only coverage` on the bench of commit 77ca5b7, 2026-12-24 02:30 |
| Partition utilization | 54% | 54.19% at the floorplan; 58.5% routed with repair and tree cells | `gather_way` 2026-12-22 18:46; sign-off 2026-12-24 06:20 |
| Channel between partitions | 12 um or less | 6.024 um | `gather_splitter` 2026-12-22 20:01 |
| Partition setup / hold, extracted | no violation | -2.8 ps at SS on one endpoint (`tok_in_source_q[20]` to `u_delivery/advance_next_q[3]`) / +3.8 ps at FF, every mode and corner met | `gather_way` sign-off 2026-12-24 06:20 (run `base`, trial `cl` with two ECO rounds; database built from the scripts of commit e9e4d78 and before) |
| Top setup / hold, extracted | no violation | setup met at every corner / -3.8 ps at SS on one scan input, on the routed partition's views; flat timing not run on this RTL (flat -110.7 ps setup, -21.1 ps and -43.1 ps hold on the RTL before the review fixes) | `gather_splitter` run of 2026-12-24 06:22 with `--only` on run `tp`; own flat timing of 2026-12-23 |
| Clock skew inside the partition | 40 ps planned | 36.5 ps clock skew as sign-off reports it, port registers 21.8 ps from the mean (limit 55.6 ps), clock slew 56.3 ps at TT (limit 60 ps); insertion 281.6 ps at SS | `gather_way` sign-off 2026-12-24 06:20 |
| Clock insertion, flat | 595 ps or less | 636.2 ps at SS (u_way2 frag_granule_q[30]), 429.5 ps at FF | own flat clock on the final netlists and SPEFs, 2026-12-23 09:00 |
| Clock skew, flat | 100 ps or less | 186.7 ps at SS (spine flops 533.1 to 585.2 ps, partition flops 449.5 to 636.2 ps), 154.0 ps at FF | the same |
| Hold buffers | 10% of cell area or less | 8.5% partition, 9.6% top, 8.8% flat; the top's tree stage inserted 8,171 and its global route 328 (2,901 at the tree stage with the scan re-walk, trial `t2`) | own `area_share` on the final databases, 2026-12-23 09:20 |
| SLVT share of cells | 25% or less | 7.9% partition, 11.1% top, 8.6% flat | the same |
| Model insertion against flat | within 20 ps | the views state 6.5 to 7.7 ps less than flat at SS and 2.5 to 3.3 ps less at FF (20.9 to 27.2 ps more before, when the model also counted the wire from the clock pin to the root buffers) | own model insertion on the views rebuilt from `6_final`, 2026-12-23 ([runs/model_insertion.rst](runs/model_insertion.rst)) |
| Static IR drop | 0.5% in the partition (signoff limit); 3% both levels added | partition 0.36% (pass); top and the sum are from the RTL before the review fixes: top pass, added 3.56% VSS, 3.16% VDD | `gather_way` sign-off 2026-12-24 06:20; top and own IR sum, 2026-12-23 morning |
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
| `make way-eco`, `make top-eco` | The ECO stage on a routed level: slew, setup and hold repaired on the final report's parasitics, touched nets routed again, the final report and GDS written again. `make signoff` runs both. |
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

- Partition (sign-off of 2026-12-24 06:20 on run `base`): setup -2.8 ps at SS on one endpoint
  and 31 pins over the slew limit at SS, the worst on the ENA pins of one `delivery` gate's clones,
  whose enable net the ECO's own parasitics passed. A third ECO round that aimed the slew repair
  20% under the limit made setup worse (-134.3 ps), so the next step is a repair of those enable
  nets at the tree stage, where the clones are made ([runs/way_eco.rst](runs/way_eco.rst)).
- `make way-eco` now runs two rounds with the slew repair in both; the partition's `base` had its
  first round without it, so a rebuild differs there. `make signoff` from a clean checkout has not
  been run on this commit.
- Top (run `tp` of 2026-12-24, then `base`): routed to 0 router violations and merged with the
  partition's GDS; the flow's final report has setup met at SS and its ECO round read hold
  -10.2 ps at FF on the routed partition's views. `make top-eco` stopped in the router with
  `DRT-1231` (a scan enable pin without an access point after the repair's legalization), so the
  top has no ECO round and `make signoff` stops there until the ECO tears up such nets and routes
  again.
- Flat timing, flat clock, model insertion, the IR sum and the shares have not been run on this
  RTL; the pending rows for them are from the RTL before the review fixes.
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
