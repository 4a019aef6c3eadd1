# hambledon-sgs: gather splitter

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts them into 64-byte
fragments, reads them through four AXI4 memory ports and returns the data to each master in raster
order on one 256-bit port. It is built on ASAP7 at 900 MHz (`fclk`, 1.111 ns) as a spine at the top
level (`gather_splitter`) and four mirrored copies of one hardened partition (`gather_way`), each with
two 256x128 reorder buffer macros and two 64x28 fragment table macros.

![gather_splitter placed](runs/gather_splitter_placed.png)

**Status: RTL frozen; both levels reach GDS in a first, dirty pass, and `signoff run` has run with
every check on each. Not signed off.** The RTL froze at commit "Return pipe resets ret_last and
ret_error" (see the plan, Floorplan). The partition run `base` and the top run `base` of 2026-12-23
restarted from the placed databases of 2026-12-22 and stopped detailed routing early (three rounds
in the partition, eight at the top) to reach GDS: the partition has 6,170 router violations and
the top 249. Both whole `signoff run`s end SIGNOFF OPEN: every miss stands in `signoff/pending`
with its figure, and in the list below.
[runs/first_pass.rst](runs/first_pass.rst) and [runs/signoff.rst](runs/signoff.rst) describe the pass
and the two sign-off runs; [runs/index.rst](runs/index.rst) lists every run.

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
| Partition setup / hold, extracted | no violation | -72.2 ps at SS / -43.1 ps at FF, both modes | `gather_way` sign-off 2026-12-23 04:22 |
| Top setup / hold, extracted | no violation | -417.6 ps at SS / -131.6 ps at SS on the views; flat -387.1 ps setup, -45.2 ps hold at SS, -43.1 ps hold at FF | `gather_splitter` sign-off 2026-12-23 03:47; own flat timing |
| Clock skew inside the partition | 40 ps planned | 178.6 ps at SS over flop clock pins (286.9 to 465.5 ps from the partition pin) | partition views from `6_final`, 2026-12-23 |
| Clock insertion, flat | 595 ps or less | 668.9 ps at SS (u_way2 frag_granule_q[30]), 445.6 ps at FF | own flat clock on the final netlists and SPEFs, 2026-12-23 |
| Clock skew, flat | 100 ps or less | 282.3 ps at SS (spine flops from 386.6 ps, partition flops to 668.9 ps), 230.4 ps at FF | the same |
| Hold buffers | 10% of cell area or less | 8.5% partition (7,138 cells named as hold buffers), 7.0% top, 8.1% flat; repair reported 2,112 + 68 in the partition and 411 + 313 at the top in this pass | own `area_share` on the final databases, 2026-12-23 |
| SLVT share of cells | 25% or less | 7.9% partition, 11.6% top, 8.7% flat | own `area_share` on the final databases, 2026-12-23 |
| Model insertion against flat | within 20 ps | the views state 21.0 to 22.3 ps more than flat at SS and 26.4 to 27.1 ps at FF, in every copy | own model insertion, 2026-12-23 |
| Static IR drop | 0.5% in the partition (signoff limit); 3% both levels added | partition 1.63% VSS, 1.12% VDD; top 0.97%; added 3.56% VSS, 3.16% VDD | whole sign-off runs and own IR sum, 2026-12-23 |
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
| `make images`, `make images-routed` | Layout pictures of both levels, placed or routed, for `runs/`. |
| `make coverage` | Signoff's line and branch coverage over every bench run. |
| `make model` | The ordering protocol models (outside CI). |
| `make unit` | Unit tests of the merge, router, walker and partition. |

## Open items

`signoff/pending` holds a row for each check that fails in the whole runs; `runs/signoff.rst` has the
report lines. In short:

- Detailed routing was stopped early at both levels to reach GDS in this pass: 6,170 router
  violations in the partition after three rounds and 249 at the top after eight, with 197 and 27
  shorts in sign-off's LVS and 246 and 327 deck violations. The antenna repair after detailed routing
  was skipped. The partition's router took 23 to 30 minutes a round at 9 threads.
- The partition's tree still has a leaf net that crosses the reorder buffer column
  (`clknet_4_1__leaf_fclk_regs`): its leaf buffers see 476 ps of slew, port registers spread
  123.3 ps from the mean at SS, and the flop clock pins spread 178.6 ps. Setup misses by 72.2 ps and
  hold by 43.1 ps (FF, mostly scan inputs).
- The top was balanced to the partition insertion of the tree-stage views (212.3 ps); the routed
  partition gives 335.0 ps. Its setup misses by 417.6 ps from partition outputs and hold by
  131.6 ps at the partitions' AXI inputs, and its LEF check fails against the routed partition's
  LEF. The top has to be rebuilt on the routed partition's views.
- Slew: scan enable in `u_return_pipe` at the top reaches 652 ps (limit 0.32 ns).
- Partition IR drop is 1.63% (VSS) against its 0.5%, worst at the fragment table, which is fed from
  the M6 pin shapes only.
- The project's own scripts on the final data (`make signoff-own`, 2026-12-23): scan shift passed
  (48 of 48 chains) and four-state passed (0 failed); area shares and floorplan passed; flat timing
  failed (setup -387.1 ps at SS from partition outputs into `u_beat_merge`, hold -45.2 ps at SS on
  AXI inputs and -43.1 ps at FF), flat clock failed (668.9 ps insertion, 282.3 ps skew at SS), and
  model insertion failed (views 21 to 27 ps above flat), and the IR sum failed (3.16% VDD, 3.56% VSS
  against 3%). Each stands in `signoff/pending` under `own:`.
- The partition budgets have not been revised from flat timing.
- The assembly is about 165,000 cells placed (43,708 per partition and 47,122 in the spine, as
  sign-off counts them) against about 112,000 planned.
- `make model` reran the ordering protocol models on 2026-12-23 (messages: pass, 2,131,075 states);
  the models were not changed for the delivery unit's capture register.
- Five mutants survive at each level, within the bars (listed in the sign-off reports).
- The read allowance and the router's `frag_token` rule changed the architecture after the design
  review and have not had a review of their own.
