# Izar-DSP

Izar-DSP is the dual-MAC Harvard DSP core of a hearing-instrument SoC,
hardened flat on IHP SG13G2 as the block `izar_dsp`. It issues mixed 16- and
32-bit instructions from a 64-bit program fetch, runs two Q15 multiply-
accumulates per cycle into four 40-bit accumulators, and moves audio through
two 32-bit valid/ready sample streams. The host loads and debugs it over a
32-bit AXI4-Lite slave. Program, X and Y memories are each two 512 x 32 SRAM
banks interleaved by word. `core_clk` runs at 118 MHz and `bus_clk` at
59 MHz from the same source.

![Routed layout](runs/izar_dsp_final.png)

**Status: not signed off.** The frozen RTL (commit 6341786) has been taken
through the clock tree, routing and GDS at the fixed outline, and a full
sign-off run has reported on every check. It passes DRC, LVS, routing,
antenna, grid, static IR drop, equivalence, gate-level simulation, power,
crossings, coverage and mutants. Setup at the slow corner, slew and
capacitance, and one bus_clk port skew are still open, and are listed with
their figures in `signoff/pending`.

## Targets and measured results

The run named `first full pass` is the sign-off run on the layout of the
frozen RTL 6341786, recorded in `runs/signoff_first_full.rst`. The back-end
scripts were being revised while that run went through its stages, and
commit 532b38f is the nearest committed state of them, so a rebuild may not
repeat its figures exactly.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 planned, corrected to 27,400 | 27,392 with `SAMPLE_FIFO_DEPTH` = 32 | 6341786, first full pass |
| FIR cycles per output sample | at most 38 | 37.62, with host reads at the fastest allowed rate | 6341786, first full pass (bench `workload`) |
| Branch to target issue | at most 5 cycles | 4 | 6341786, first full pass (bench `branches`) |
| Dependent MAC stalls | 0 | 0 | 6341786, first full pass (bench `mac`) |
| Setup at placement, slow corner, 5% OCV | within 5% of the period (-0.42 ns) | WNS -0.187 ns, TNS -2.62 ns | 6341786, `make place` (`runs/rtl_timing_closure.rst`) |
| Setup, routed, slow corner, core_clk 8.474 ns | WNS >= 0 | **-1.149 ns**, 291 endpoints (open) | first full pass |
| Hold, slow and fast corners | >= 0 | +0.003 ns worst | first full pass |
| Utilization at placement, 1.3:1 | 53% | 53.0% on a 1590.24 x 1224.72 um core | 6341786, own check |
| Die area | | 2.009 mm2 (1610.40 x 1247.40 um) | 5335433 |
| Clock insertion delay | at most 2.7 ns | core_clk 2.48 ns; **bus_clk 2.89 ns** at slow (open) | first full pass, own check |
| Clock skew per domain | at most 0.6 ns | core_clk 0.58 ns; **bus_clk 0.81 ns** at slow (open) | first full pass, own check |
| Gated flops | at least 90% | 98.7% | first full pass, own check |
| Idle power over workload power (cells) | at most 15% | 9.9% (typical corner, extracted parasitics) | first full pass, own check |
| Dynamic power, workload window | | 36.3 mW (cells and macros, typical corner) | first full pass |
| Static IR drop | at most 3% per rail | VDD 0.04%, VSS 0.24% (typical corner, workload power, 150 um TopMetal2 feed grid) | first full pass |
| DRC, LVS | clean | clean | first full pass |
| Slew and capacitance | Liberty and SDC limits | **39 pins over slew, 4 over capacitance** (open) | first full pass |

The design is flat, so its sign-off timing is flat timing. The RTL was frozen
at commit 6341786, and the outline is fixed from then on.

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
| `make route`, `make final` | clock tree, routing, ECO, GDS and hand-off views |
| `make own-checks` | the project's own checks on `build/izar_dsp/` |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` and the own checks |
| `make vectors` | regenerates the test vectors from the model |
