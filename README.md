# hambledon-sgs: gather splitter

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts them into 64-byte
fragments, reads them through four AXI4 memory ports and returns the data to each master in raster
order on one 256-bit port. It is built on ASAP7 at 900 MHz (`fclk`, 1.111 ns) as a spine at the top
level (`gather_splitter`) and four mirrored copies of one hardened partition (`gather_way`), each with
two 256x128 reorder buffer macros and two 64x28 fragment table macros.

![gather_splitter placed](runs/gather_splitter_placed.png)

**Status: RTL frozen; both levels reach GDS, and `signoff run` has run with every check on each.
Not signed off.** The RTL froze at commit "Return pipe resets ret_last and ret_error" (see the plan,
Floorplan). The partition is still the first pass's run `base` of 2026-12-23 00:18, whose router
was stopped after three rounds with 6,170 violations; two ways of mending its clock tree were tried
in the second pass and not kept. The top was built again from synthesis on that partition's routed
views (run `base` of 2026-12-23 06:06, 21 router rounds, 4 violations left, no antenna violation).
The partition port budgets were revised once from flat timing. The partition's whole run of 07:38
ends SIGNOFF OPEN; the top's, repeated from 12:19 once a stale pending row for its macros check was
removed, ends SIGNOFF OPEN with 23 checks passed. Every miss stands in `signoff/pending` with its
figure, and in the list below.
A second partition pass (scan chains walked again by clock leaf after the tree, the clock split by
the side of the reorder buffer column) was built from 12:39 and routed from 14:57. It measured
better on setup, hold, clock slew and port skew, but sign-off's equivalence check failed its
netlist: the scan re-walk had moved logic onto another flop on two chains. The procedure is mended and checked on the tree stage; the
pass has not been routed again, so the partition in use is still the first pass's
([runs/way_second_pass.rst](runs/way_second_pass.rst)).
[runs/first_pass.rst](runs/first_pass.rst), [runs/second_pass.rst](runs/second_pass.rst),
[runs/budgets.rst](runs/budgets.rst) and [runs/signoff.rst](runs/signoff.rst) describe the passes
and sign-off runs; [runs/index.rst](runs/index.rst) lists every run.

![gather_way routed](runs/gather_way_routed.png)

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Return port throughput, even spread | 0.99 beats a cycle | 1.000 | bench `workload`, whole sign-off runs of 2026-12-23 |
| Single source streaming | 0.99 beats a cycle | 1.000 alone, 0.992 beside a late fragment | bench `stream`, the same runs |
| Next-beat latency, R handshake to return port | 8 cycles | 8 (26 under contention) | bench, every run |
| Mutants caught, all / control | 85% / 70% | 90% / 90% at both levels | whole sign-off runs of 2026-12-23 |
| Line and branch coverage | 90% | 100% of lines and branches | the same runs |
| Partition utilization | 54% | 54.19% at the floorplan; 61.5% routed with repair and tree cells | `gather_way` 2026-12-22 18:46; sign-off 2026-12-23 |
| Channel between partitions | 12 um or less | 6.024 um | `gather_splitter` 2026-12-22 20:01 |
| Partition setup / hold, extracted | no violation | -72.2 ps at SS / -51.0 ps at SS, -49.5 ps at FF on the AXI read inputs against the revised -60 ps minimum (not repaired for it); -43.1 ps at FF in shift | `gather_way` sign-off 2026-12-23 07:38 |
| Top setup / hold, extracted | no violation | -110.7 ps at SS / -1.2 ps at FF on the views; flat -110.7 ps setup, -21.1 ps hold at SS, -43.1 ps hold at FF | `gather_splitter` sign-off 2026-12-23 08:50, the same at 12:19; own flat timing after the first |
| Clock skew inside the partition | 40 ps planned | 178.6 ps at SS over flop clock pins (286.9 to 465.5 ps from the partition pin) | partition views from `6_final`, 2026-12-23 |
| Clock insertion, flat | 595 ps or less | 636.2 ps at SS (u_way2 frag_granule_q[30]), 429.5 ps at FF | own flat clock on the final netlists and SPEFs, 2026-12-23 09:00 |
| Clock skew, flat | 100 ps or less | 186.7 ps at SS (spine flops 533.1 to 585.2 ps, partition flops 449.5 to 636.2 ps), 154.0 ps at FF | the same |
| Hold buffers | 10% of cell area or less | 8.5% partition, 9.6% top, 8.8% flat; the top's tree stage inserted 8,171 and its global route 328 (2,901 at the tree stage with the scan re-walk, trial `t2`) | own `area_share` on the final databases, 2026-12-23 09:20 |
| SLVT share of cells | 25% or less | 7.9% partition, 11.1% top, 8.6% flat | the same |
| Model insertion against flat | within 20 ps | the views state 6.5 to 7.7 ps less than flat at SS and 2.5 to 3.3 ps less at FF (20.9 to 27.2 ps more before, when the model also counted the wire from the clock pin to the root buffers) | own model insertion on the views rebuilt from `6_final`, 2026-12-23 ([runs/model_insertion.rst](runs/model_insertion.rst)) |
| Static IR drop | 0.5% in the partition (signoff limit); 3% both levels added | partition 1.63% VSS, 1.12% VDD; top pass; added 3.56% VSS, 3.16% VDD | whole sign-off runs and own IR sum, 2026-12-23 |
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
| `make way-route`, `make top-route` | Each level to GDS. |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` with every check on each, and the project's own sign-off scripts. It takes hours and runs outside CI. |
| `make signoff-own` | The project's own sign-off scripts on the final databases: scan shift, four-state, flat timing and clock, model insertion, hold-buffer and SLVT shares, floorplan, and the IR drop of both levels. `make signoff` runs them after the two `signoff run`s. |
| `make handoff` | The hand-off views in `build/handoff/` from the final databases, the partition views and the sign-off runs that `make signoff` leaves, with a listing `views.txt` (size, checksum, commit). The pin order of each level is checked against its final database first. Nothing in the flow runs again. |
| `make images`, `make images-routed` | Layout pictures of both levels, placed or routed, for `runs/`. |
| `make coverage` | Signoff's line and branch coverage over every bench run. |
| `make model` | The ordering protocol models (outside CI). |
| `make unit` | Unit tests of the merge, router, walker and partition, and the top-level bench's token tests with a checker of one holder per token bound inside the design (built at -O0, about a minute on one thread). |

## Open items

`signoff/pending` holds a row for each check that fails in the whole runs; runs/second_pass.rst has
the figures. In short:

- Partition: the middle of its register tree sits in the reorder buffer column, so half the tree
  crosses it twice (flops 286.9 to 465.5 ps from the pin at SS, port skew 123.3 ps, 476 ps of slew
  at leaf buffer inputs). Its router was stopped after three rounds (6,170 violations, 197 LVS
  shorts, 246 deck violations), more than half of them in the crowded south-east corner. Setup
  misses by 72.2 ps, hold by 51.0 ps at the AXI inputs against the revised budgets, IR drop is
  1.63% against 0.5%, all of it at the two fragment table macros. The second pass's flow (split
  tree, scan re-walk) has to be routed again and signed off; on its layout of 12:39 setup was
  -54.4 ps, hold -2.0 ps and port skew 56.8 ps, but the router still left 5,807 violations after
  three rounds, one gated net (the fragment intake's) still crosses the column with 392 ps of clock
  slew, and two denser grids that lowered the table macros' drop cost 6 to 10% more wire, so IR
  stays open.
- Top: setup -110.7 ps on the merge into the return pipe, clock slew 69.6 ps at TT, 217 slew misses,
  one VDD to VSS short, deck violations near u_beat_merge. The top's trace reads the partition's GDS,
  and the partition's own run lists a short that joins VDD, VSS and two u_delivery clock nets; that
  this is the same short has not been shown.
- Flat: insertion 636.2 ps and skew 186.7 ps, set by the partition's tree; model insertion 21 to 27
  ps off; IR sum 3.16% and 3.56%.
- The revised budgets leave frag_token, tok_in_source, beat_source and m_axi_rlast longer than the
  cycle (runs/budgets.rst).
- Five mutants survive at each level, within the bars.
- The router's `frag_token` rule changed the architecture after the design review and has not had
  a review of its own. The read allowance did (R10, R11) and is now a read window.
