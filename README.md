# Izar-DSP

Izar-DSP is the dual-MAC Harvard DSP core of a hearing-instrument SoC,
hardened flat on IHP SG13G2 as the block `izar_dsp`. It issues mixed 16- and
32-bit instructions from a 64-bit program fetch, runs two Q15 multiply-
accumulates per cycle into four 40-bit accumulators, and moves audio through
two 32-bit valid/ready sample streams. The host loads and debugs it over a
32-bit AXI4-Lite slave. Program, X and Y memories are each two 512 x 32 SRAM
banks interleaved by word. `core_clk` runs at 118 MHz and `bus_clk` at
59 MHz from the same source.

![Routed layout of release 1.1, with the ECO's cells and nets highlighted](runs/izar_dsp_1_1.png)

**Status: releases 1.0 and 1.1 signed off.** `make signoff` on a clean
checkout of 6f426ff gave SIGNOFF PASS for both releases, and every own check
passed on both layouts (run `release_1_1_final`, `runs/eco_overrun.rst`).
Release 1.1 adds the input overrun flag (`STATUS.OVERRUN`,
`CTRL.CLEAR_OVERRUN`) as a functional ECO on 1.0's routed database, with the
patch in `eco/`, the stage `flow/eco_functional.tcl` and its own configuration
`signoff/izar_dsp_eco.toml`. Release 1.0 is the frozen RTL 6341786 at the fixed
outline, first signed off at 5b65d58. Since commit 4b70dfd its clock stage
takes the bank read registers in a fixed order, because the old order followed
memory addresses and a clean rebuild matched the release layout only in some
environments (`runs/rebuild_order.rst`). The rebuilt 1.0 has the release
layout's cells, places and clock tree with 571 nets routed differently, and the
views of both releases were committed again from the rebuilt layouts. Open
items are listed in `doc/release_notes.rst`.

## Targets and measured results

Both columns come from `make signoff` on a clean checkout of commit 6f426ff
(run `release_1_1_final` in `runs/runs.csv`). The release 1.0 layout of 5b65d58
and the ECO on it (run `eco_dev`) are compared with these in
`runs/rebuild_order.rst`. Timing is sign-off's at the slow corner with
extracted parasitics and 5% OCV unless a corner is named, and an own check is
named where it measured the figure.

| Target | Limit | 1.0 (6f426ff, run release_1_1_final) | 1.1 (6f426ff, run release_1_1_final) | Measured by |
|---|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 planned, corrected to 27,400 | 27,392 with `SAMPLE_FIFO_DEPTH` = 32 | 27,236 resynthesized, of which the layout holds 1.0's cells less 10, plus 21 | sign-off |
| FIR cycles per output sample | at most 38 | 37.62, with host reads at the fastest allowed rate | 37.62 | bench `workload` |
| Branch to target issue | at most 5 cycles | 4 | 4 | bench `branches`; traced cycle by cycle by `make latency` at a46060c |
| Dependent MAC stalls | 0 | 0 | 0 | bench `mac`; traced by `make latency` at a46060c |
| Setup, core_clk 8.474 ns and bus_clk 16.948 ns | WNS >= 0 | +0.358 ns | +0.363 ns | sign-off |
| Hold, slow and fast corners | >= 0 | +0.032 ns (fast) | +0.033 ns (fast) | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | sign-off, every corner and mode |
| Port skew (registers on port paths) | within sign-off's bound | pass | pass | sign-off |
| Utilization at placement, 1.3:1 | 53% | 53.2% on a 1590.24 x 1224.72 um core (55.8% routed) | placement of 1.0 (55.8% routed) | own check (1.0), sign-off |
| Die area | fixed at RTL freeze | 2.009 mm2 (1610.40 x 1247.40 um) | the same, outline frozen | sign-off |
| Clock insertion delay, slow | at most 2.7 ns | core_clk 2.332 ns, bus_clk 2.258 ns | core_clk 2.330 ns, bus_clk 2.258 ns | own check |
| Clock skew per domain, slow | at most 0.6 ns | core_clk 0.555 ns, bus_clk 0.059 ns | core_clk 0.553 ns, bus_clk 0.059 ns | own check |
| Gated flops | at least 90% | 98.7% (4,513 of 4,573) | 98.7% (4,513 of 4,574) | own check, all stopped in the idle window |
| Idle power over workload power (cells) | at most 15% | 8.6% (1.746 of 20.365 mW) | 8.6% (1.756 of 20.381 mW) | own check, typical corner, extracted parasitics |
| Dynamic power, workload window | | 35.5 mW | 35.6 mW | sign-off, typical corner; macros from their typical-only model, an estimate |
| Static IR drop | at most 3% per rail | VDD 0.03%, VSS 0.23% (2.70 mV) | the same | sign-off, typical corner, 150 um TopMetal2 feed grid |
| DRC, LVS | clean | clean | clean | sign-off |
| Scan shift, eight chains | every chain shifts | 96 and 639 to 640 flops, 0 wrong bits | 96 and 639 to 640 flops (chain 5 now 640), 0 wrong bits | own check |
| ECO size (goals) | added <= 25, removed <= 10, resized 0, moved 0, rerouted nets <= 142 | | 21, 10, 0, 0, 105 | sign-off `frozen` |
| Hand-off SDC in a plain timer | within 1 ps of sign-off's WNS | 0.001 ps at most | 0.001 ps at most | own check `views-sdc` |

The design is flat, so its sign-off timing is flat timing. The RTL was frozen
at commit 6341786, and the outline is fixed from then on. What closed timing
after the freeze is recorded in `runs/setup_closure.rst` (wire estimates scaled
to the routed loads, timing-driven placement), `runs/slew_load.rst` (a buffer
at each bank output) and `runs/clock_tree_closure.rst` (the two clock trees).
Still open: two mutants on the default draw survive in each release
(`runs/mutants.rst`), and the core_clk skew leaves little margin under 0.6 ns.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and assembler |
| `tests/cases/` | test programs, generated vectors, bad inputs of the own checks |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing and ECO scripts, SDC by mode |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan, constraints, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 PDK under `$PDK_ROOT`.

The test command is `make ci`. It runs the model's checks, `signoff run
signoff/izar_dsp.toml --only lock,design,bench,coverage,mutants`, the same on
release 1.1's patched copy with `signoff/izar_dsp_eco.toml`, the flow
through placement with its own checks, `signoff run --early` on the placed
database, and the floorplan check with its bad input. `.ci/run` calls it.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, grid, placement with scan chains |
| `make route`, `make final` | clock tree, routing, ECO and the final database |
| `make views` | GDS, LEF, Liberty at slow and fast, scan netlist, SDC per mode and corner and SPEF in `build/izar_dsp/views/`, with a manifest |
| `make latency` | cycle-by-cycle trace of a taken branch and a dependent MAC chain, on the RTL and the netlist |
| `make own-checks` | the project's own checks on `build/izar_dsp/` |
| `make eco-views` | release 1.1: the patched copy, its synthesis, the ECO on 1.0's database and its views in `build/izar_dsp_eco/views/` |
| `make signoff` | everything from a clean checkout to GDS for both releases, then `signoff` and the own checks on each (needs `HOME` set, to any folder, since Magic crashes without it) |
| `make vectors` | regenerates the test vectors from the model |
