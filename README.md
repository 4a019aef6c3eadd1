# hambledon-sgs: gather splitter

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts them into 64-byte
fragments, reads them through four AXI4 memory ports and returns the data to each master in raster
order on one 256-bit port. It is built on ASAP7 at 900 MHz (`fclk`, 1.111 ns) as a spine at the top
level (`gather_splitter`) and four mirrored copies of one hardened partition (`gather_way`), each with
two 256x128 reorder buffer macros and two 64x28 fragment table macros.

![gather_splitter placed](runs/gather_splitter_placed.png)

**Status: RTL frozen, both levels through global route, detailed routing under way. Not signed
off.** The RTL froze at commit "Return pipe resets ret_last and ret_error" (see the plan, Floorplan).
The partition run `base` of 2026-12-22 18:46 and the top run `base` of 20:01 reached global route
with no overflow; the partition's hold is open after global route (below). Bench and mutant figures
come from `signoff run --only lock,design,bench,mutants` on commit "Bench: the wrap run also sends
every source over 280 beats in short mixed bursts". [runs/index.rst](runs/index.rst) describes each
run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Return port throughput, even spread | 0.99 beats a cycle | 1.000 | bench `workload` |
| Single source streaming | 0.99 beats a cycle | 1.000 alone, 0.992 beside a late fragment | bench `stream` |
| Next-beat latency, R handshake to return port | 8 cycles | 8 (26 under contention) | bench, every run |
| Mutants caught, all / control | 85% / 70% | 27 of 30 / 18 of 20 | `signoff --only mutants`, CI |
| Line and branch coverage | 90% | 100% of 1,035 lines and 266 branches | `signoff --only coverage` on commit "Return pipe resets ret_last and ret_error" |
| Partition utilization | 54% | 54.19% at the floorplan | `gather_way` 18:46 |
| Channel between partitions | 12 um or less | 6.024 um | `gather_splitter` 20:01 |
| Partition setup / hold after global route | no violation | -103.41 ps / -88.32 ps (stage report; the repair itself ended at +5.23 ps setup) | `gather_way` 18:46 |
| Top setup / hold after global route | no violation | -65.83 ps / +2.41 ps (stage report; the repair ended at +5.58 ps setup) | `gather_splitter` 20:01 |
| Clock skew inside the partition | 40 ps planned | 96.4 ps at SS estimated (379.7 to 476.1 ps), 231.6 ps on global-route parasitics | `gather_way` 18:46, tree stage and global route |
| Clock insertion, flat | 595 ps or less | not measured (top estimate: partition flops 403.4 ps, spine flops up to 423.8 ps) | `gather_splitter` 20:01 tree stage |
| Clock skew, flat | 100 ps or less | not measured | |
| Hold buffers | 10% of cell area or less | partition 4,087 after its tree (5.4% of area); top 6,946 | both runs |
| SLVT share of cells | 25% or less | 11.6% partition, 14.0% top, placed | own `area_share` on `gather_way` 17:51 and the top placed from it |
| Model insertion against flat | within 20 ps | not measured | |
| Static IR drop, both levels | 3% per rail (0.5% + 2.5%) | not measured | |
| Setup and hold, both modes, SS and FF, extracted | no violation | not measured | |

Figures from the flow rest on the typical-only memory views and, at the top, on partition views
from the partition's clock tree stage, so they are estimates.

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

- Neither level is routed yet. Detailed routing of both runs above was under way when this was
  written: the partition at 5,825 violations after three rounds of 25 to 45 minutes each, the top at
  one violation after 41 rounds. So there is no GDS, no partition view from a routed database, no
  full `signoff run` and no signoff/pending list yet.
- Setup and hold are open after global route at both levels. The stage reports read -103.41 ps setup
  (`u_delivery/need_load_q` to `pick_slot_q`) and -88.32 ps hold (scan inputs of
  `u_delivery/successor_q`) in the partition, and -65.83 ps setup from a partition output to
  `u_beat_merge/fresh_expect` at the top, where each stage's repair had ended with positive setup. The tree is balanced on
  placement estimates, and some leaf wires are far slower once routed. See `runs/way_route.rst`.
- The partition's balanced tree spreads over 96.4 ps at SS on placement estimates and 231.6 ps once
  globally routed, against 40 ps planned: two clock nets that cross the reorder buffer column were
  routed around it, and their 136 flops land 93 to 203 ps late. This, not the data paths, drives the
  hold misses and the 2,813 hold buffers that then cost setup. See `runs/way_route.rst`.
- At the top, one clock gate clone lost its clock pin's net in the tree stage of run `base` 20:01, so two
  flops are unclocked in that run (see `runs/top_route.rst`). The tree stage now stops on an open clock
  pin; the run must be repeated from the tree stage or mended by an ECO.
- The project's own sign-off scripts are in the repository (`make signoff-own`) but have run only on
  placed data. Flat timing has not finished on any data.
- The partition budgets have not been revised from flat timing.
- The assembly is about 170,000 cells placed against about 112,000 planned.
- The delivery unit's credit reservation and capture register have not been run through the ordering
  protocol models again (`make model`).
- Five mutants survive (27 of 30 and 18 of 20 caught), within the bars: the token router's record read
  of a neighbouring source, `IDLE` with the intake and walker terms stuck at 1, the reset of
  `push_forced_q` in one copy, `promote` stuck at 1 in one copy, and a fragment table read refused
  during a write in one copy.
- The read allowance and the router's `frag_token` rule changed the architecture after the design
  review and have not had a review of their own.
