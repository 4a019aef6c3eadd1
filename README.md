# hambledon-sgs: gather splitter

The gather splitter takes 2D read bursts from the imaging DMA masters, cuts them into 64-byte
fragments, reads them through four AXI4 memory ports and returns the data to each master in raster
order on one 256-bit port. It is built on ASAP7 at 900 MHz (`fclk`, 1.111 ns) as a spine at the top
level (`gather_splitter`) and four mirrored copies of one hardened partition (`gather_way`), each with
two 256x128 reorder buffer macros and two 64x28 fragment table macros.

![gather_splitter placed](runs/gather_splitter_placed.png)

**Status: trial netlist, placed at both levels. Not signed off.** The clock trees, routing, GDS and
the sign-off runs are still to come, so the clock, IR-drop and routed-timing targets below are not
measured yet. The figures come from commit-time runs named in the last column, described in
[runs/index.rst](runs/index.rst).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Return port throughput, even spread | 1 beat a cycle (0.99) | FILL | FILL |
| Single source streaming | 0.99 beats a cycle | FILL | FILL |
| Next-beat latency, R handshake to return port | 8 cycles | FILL | FILL |
| Partition placed WNS at SS, func | -55 ps (trial) / 0 ps (sign-off) | FILL | FILL |
| Top placed WNS at SS, func | -55 ps (trial) / 0 ps (sign-off) | FILL | FILL |
| Partition utilization | 54% | FILL | FILL |
| Channel between partitions | 12 um or less | FILL | FILL |
| SLVT share of cells | 25% or less | FILL | FILL |
| Cells placed, whole assembly | about 112,000 | FILL | FILL |
| Clock insertion, flat | 595 ps or less | not measured (no clock tree yet) | |
| Clock skew, flat | 100 ps or less | not measured | |
| Hold buffers | 10% of cell area or less | not measured | |
| Model insertion against flat | within 20 ps | not measured | |
| Static IR drop, both levels | 3% per rail (0.5% + 2.5%) | not measured | |
| Setup and hold, both modes, SS and FF, extracted | no violation | not measured | |

## Layout

- `rtl/`: the RTL, one module per file. `tb/`: the self-checking top-level bench and the macro
  models. `model/`: the Python reference model and the rumur models of the ordering protocol.
- `doc/`: the specification (`plan.rst`, `interface.rst`, `protocol.rst`), the review table and the
  integration notes.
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
| `make model` | The ordering protocol models (outside CI). |
| `make unit` | Unit tests of the merge, router, walker and partition. |

## Open items

See `signoff/pending` and the closing lines of [runs/index.rst](runs/index.rst).
