# Izar-DSP

Izar-DSP is the dual-MAC Harvard DSP core of a hearing-instrument SoC,
hardened flat on IHP SG13G2 as the block `izar_dsp`. It issues mixed 16- and
32-bit instructions from a 64-bit program fetch, runs two Q15 multiply-
accumulates per cycle into four 40-bit accumulators, and moves audio through
two 32-bit valid/ready sample streams. The host loads and debugs it over a
32-bit AXI4-Lite slave. Program, X and Y memories are each two 512 x 32 SRAM
banks interleaved by word. `core_clk` runs at 118 MHz and `bus_clk` at
59 MHz from the same source.

![Placed layout](runs/izar_dsp_place.png)

**Status: not signed off.** The design is placed at full size on its designed
floorplan. Placed setup timing is still negative (see below), and the clock
tree, routing and full sign-off run are in progress.

## Targets and measured results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 planned | 28,675 with `SAMPLE_FIFO_DEPTH` = 32 | e841bcf, synthesis |
| FIR cycles per output sample | at most 38 | 37.62, with host reads at the fastest allowed rate | e841bcf, bench `workload` |
| Branch to target issue | at most 5 cycles | 4 | e841bcf, bench `branches` |
| Dependent MAC stalls | 0 | 0 | e841bcf, bench `mac` |
| Setup at slow corner, 5% OCV, core_clk 8.474 ns | WNS >= 0 | -1.336 ns, TNS -168.5 ns at placement | 818a9f0, `make place` |
| Setup, bus_clk 16.948 ns | WNS >= 0 | 0 violations at placement | 818a9f0, `make place` |
| Utilization at placement, 1.3:1 outline | 53% | 53.4%, aspect 1.296 | 818a9f0, `make place` |
| Gated flops | at least 90% | 98.7% | 818a9f0, own check on placement |
| Idle power over workload power (cells) | at most 15% | 2.8% (estimate, placement parasitics, typical corner) | 818a9f0, own check on placement |
| Clock insertion delay, skew | 2.7 ns, 0.6 ns | not measured on a built tree yet | |
| Static IR drop | at most 3% per rail | not measured yet | |
| Hold at slow and fast | met | not measured on a built tree yet | |
| DRC, LVS | clean | not run yet | |

The design is flat, so its sign-off timing is flat timing.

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
signoff/izar_dsp.toml --only lock,design,bench,coverage,mutants`, the flow
through placement with its own checks, `signoff run --early` on the placed
database, and the floorplan check with its bad input. `.ci/run` calls it.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, grid, placement with scan chains |
| `make own-checks` | the project's own checks on `build/izar_dsp/` |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` and the own checks |
| `make vectors` | regenerates the test vectors from the model |
