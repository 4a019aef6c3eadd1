# hambledon-sgs: gather splitter

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts them into 64-byte
fragments, reads them through four AXI4 memory ports and returns the data to each master in raster
order on one 256-bit port. It is built on ASAP7 at 900 MHz (`fclk`, 1.111 ns) as a spine at the top
level (`gather_splitter`) and four mirrored copies of one hardened partition (`gather_way`), each with
two 256x128 reorder buffer macros and two 64x28 fragment table macros.

![gather_splitter placed](runs/gather_splitter_placed.png)

**Status: trial netlist, placed at both levels, partition clock tree built. Not signed off.** The
partition's clock tree was built in run `base` of 2026-12-22 11:24 and its global route stopped
without converging, so nothing is routed yet and the routed-timing, IR-drop and flat clock targets
below are not measured. Bench figures come from `signoff run --only bench` on commit "Top ties the
AR burst shape at its own ports"; placement figures from the partition run `base` of 2026-12-22 03:45
(RTL of commit "Walker at one fragment a cycle, zero initial credits, and a read allowance per way")
and the top run `base` of 04:03 (the same RTL, before the top's AR ties). [runs/index.rst](runs/index.rst)
describes each run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Return port throughput, even spread | 0.99 beats a cycle | 1.000 | bench `workload` |
| Single source streaming | 0.99 beats a cycle | 1.000 alone, 0.992 beside a late fragment | bench `stream`, commit "Delivery reserves a credit only for a held second beat" |
| Next-beat latency, R handshake to return port | 8 cycles | 7 (25 under contention) | bench, every run |
| Mutants caught, all / control | 85% / 70% | 26 of 30 / 16 of 20 | `signoff --only mutants`, CI |
| Partition placed WNS at SS, func, trial bar | -55 ps | 0.0 ps | `gather_way` 03:45 |
| Top placed WNS at SS, func, trial bar | -55 ps | -29.7 ps (return pipe, walker) | `gather_splitter` 04:03 |
| Partition utilization | 54% | 54.0% floorplan, 54.6% placed | `gather_way` 03:45 |
| Channel between partitions | 12 um or less | 6.024 um | `gather_splitter` 04:03 |
| SLVT share of cells | 25% or less | 12.2% partition, 14.3% top | both runs |
| Cells placed, whole assembly | about 112,000 | 169,145 (4 x 33,219 + 36,269) | both runs |
| Client port paths, 35% of the cycle inside | met | +146.8 ps in, +12.3 ps out | `gather_splitter` 04:03 |
| Merge pick loop, one cycle | met | +42.3 ps | `gather_splitter` 04:03 |
| Reorder buffer data to head queues | met | +388.6 ps (placed views) | `gather_splitter` 04:03 |
| Clock insertion, flat | 595 ps or less | not measured (partition alone: 277 ps from its pin) | `gather_way` 11:24 |
| Clock skew, flat | 100 ps or less | not measured (partition alone: 142 ps spread) | `gather_way` 11:24 |
| Hold buffers | 10% of cell area or less | 6.3% partition, after its tree | `gather_way` 11:24 |
| Model insertion against flat | within 20 ps | not measured | |
| Static IR drop, both levels | 3% per rail (0.5% + 2.5%) | not measured | |
| Setup and hold, both modes, SS and FF, extracted | no violation | not measured | |

The assembly is 1.5 times the planned size, and the top's timing at placement rests on partition
views with an ideal clock and without the 10% derate of the typical-only memories. Both are open.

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
| `make ci` | The test command: unit tests, the model test, `signoff run --only lock,design,bench,mutants` on the top, the partition flow through global placement with the floorplan check, top synthesis, and `signoff run --early` on both levels. `.ci/run` calls it. |
| `make bench` | The top-level bench through `signoff`. |
| `make way-place`, `make way-views`, `make top-place` | The partition through placement, its abstract and Liberty, and the top through placement. |
| `make way-route`, `make top-route` | Each level to GDS. |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` with every check on each, and the project's own sign-off scripts. It takes hours and runs outside CI. |
| `make coverage` | Signoff's line and branch coverage over every bench run. |
| `make model` | The ordering protocol models (outside CI). |
| `make unit` | Unit tests of the merge, router, walker and partition. |

## Open items

- No routing, GDS or full `signoff run` at either level yet, so nothing is signed off. The partition's
  global route did not converge (about 1,700 overflowed edges beside the reorder buffer SRAMs), and
  the top's clock tree stage stopped in hold repair at the buffer limit (setup -227.7 ps, flat
  arrivals about 356 to 568 ps). See `runs/way_clock_tree.rst` and `runs/top_clock_tree.rst`.
- The partition's clock tree spreads its flops over 142 ps against 40 ps planned, because the tree
  builder balances the clock gates apart from the ungated flops. The flat skew target of 100 ps
  cannot be met with this tree, and its 4,001 hold buffers add to the congestion.
- The project's own sign-off scripts (scan shift, four-state, flat timing and clock, hold-buffer and
  SLVT share, floorplan, IR sum) are not in the repository yet, so `make signoff` stops at them.
- The partition budgets have not been revised from flat timing, and RTL is not frozen.
- The assembly is 169,145 cells placed against about 112,000 planned.
- The top misses setup by 29.7 ps at placement on the return pipe's mid-spine register and by 6 ps
  in the walker, against partition views with an ideal clock.
- The delivery unit's narrower credit reservation (see `runs/bench_stream.rst`) has not been run
  through the ordering protocol models again, and the physical runs above were made on the RTL before it.
- Eight mutants survive (26 of 30 and 16 of 20 caught), within the bars.
- The read allowance and the router's `frag_token` rule changed the architecture after the design
  review and have not had a review of their own.
