# Izar-DSP

Izar-DSP is the dual-MAC Harvard DSP core of a hearing-instrument SoC,
hardened flat on IHP SG13G2 as the block `izar_dsp`. It issues mixed 16- and
32-bit instructions from a 64-bit program fetch, runs two Q15 multiply-
accumulates per cycle into four 40-bit accumulators, and moves audio through
two 32-bit valid/ready sample streams. The host loads and debugs it over a
32-bit AXI4-Lite slave. Program, X and Y memories are each two 512 x 32 SRAM
banks interleaved by word. `core_clk` runs at 118 MHz and `bus_clk` at
59 MHz from the same source.

![Release 1.6: the layout, with the spare-cell groups highlighted](runs/izar_dsp_1_6.png)

**Status: release 1.6 is signed off.** `make signoff` on a clean checkout of
7536a2a in an empty build folder, beside the locked limits, gave SIGNOFF PASS
with 32 checks passed, and every own check passed (run `release_1_6`,
`runs/release_1_6.rst`). `signoff run --release` on that build gave SIGNOFF
PASS. Release 1.6 mends `LOOP` bodies whose end wraps past halfword 2047,
which ran once whatever their count (specification, *State* and *Control
flow*), and is a new layout with the same outline, pins and pin order (LEF
byte-identical to 1.5's). The idle power is 12.9% of the sustained workload's
standard-cell power (1.494 of 11.536 mW, the filterbank and a FIR phase
without host traffic weighted by their cycles, limit 15%), a typical-corner
estimate. Open items are listed in `doc/release_notes.rst`.

## Releases

`main` builds release 1.6 from `rtl/`, and `make signoff` signs it off. Each
earlier release is rebuilt and signed off by `make signoff` on a checkout of
its release commit: 98707d0 builds release 1.2 and then release 1.3 on it
from `eco/underrun.patch`.

| Release | Commit | Sources and configuration | Views | Rebuild |
|---|---|---|---|---|
| 1.0 | 5b65d58, views committed again at 36b4fd2 | `rtl/`, `signoff/izar_dsp.toml` at 6f426ff | `views/` at 6f426ff | `make signoff` at 6f426ff builds 1.0, then 1.1 on it |
| 1.1 | 6f426ff | 1.0 with `eco/overrun.patch`, `signoff/izar_dsp_eco.toml` at 6f426ff | `views/release_1_1/` at 6f426ff | the same run |
| 1.2 | ebbe247 | `rtl/`, `signoff/izar_dsp.toml` at 98707d0 | `views/` at 98707d0 | `make signoff` at 98707d0 builds 1.2, then 1.3 on it |
| 1.3 | 98707d0 | 1.2 with `eco/underrun.patch`, `signoff/izar_dsp_eco.toml` at 98707d0 | `views/release_1_3/` (also on `main`) | the same run |
| 1.4 | c85d224 | `rtl/`, `signoff/izar_dsp.toml` at c85d224 | `views/` at c85d224 | `make signoff` at c85d224 |
| 1.5 | 4d6b7ae, not signed off | `rtl/`, `signoff/izar_dsp.toml` at 450dee0 | `views/` at 450dee0 | `make signoff` at 450dee0 |
| 1.6 | 7536a2a | `rtl/`, `signoff/izar_dsp.toml` on `main` | `views/` on `main` | `make signoff` |

The 1.0 rebuilt since 4b70dfd has the release layout's cells, places and clock
tree with 571 nets routed differently, because its clock stage now takes the
bank read registers in a fixed order (`runs/rebuild_order.rst`).

## Targets and measured results

The 1.2 column comes from `make signoff` on a clean checkout of ebbe247 (run
`release_1_2` in `runs/runs.csv`), the 1.3 column from run `release_1_3`, the
1.4 column from run `release_1_4`, each a clean-checkout run. The 1.5 column
comes from run `r15_clean`: `make signoff` built every level from an empty
build folder at 98e1995, and its sign-off passed in a second `make signoff` at
062373e on that build, so it is not one clean-checkout run. The 1.6 column
comes from run `release_1_6`, a clean-checkout run of 7536a2a. The 1.0 and 1.1
figures are in `doc/release_notes.rst`. Timing is sign-off's at the slow corner
with extracted parasitics and 5% OCV unless a corner is named, and an own check
is named where it measured the figure.

| Target | Limit | 1.2 (ebbe247, run release_1_2) | 1.3 (98707d0, run release_1_3) | 1.4 (c85d224, run release_1_4) | 1.5 (98e1995 and 062373e, run r15_clean) | 1.6 (7536a2a, run release_1_6) | Measured by |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Logic cells (buffers and ties aside) | about 31,000 planned, corrected to 27,400 | 27,236, plus 396 spare gates and flops | 1.2's cells; 22 spare gates and 2 spare flops in use, 7 gates left dead | 27,757, plus 396 spare gates and flops | 27,644, plus 396 spare gates and flops | 28,089, plus 396 spare gates and flops | sign-off; spares by the floorplan check |
| FIR cycles per output sample | at most 38 | 37.62 | 37.62 | 37.62 | 37.62 | 37.62 | bench `workload` |
| Branch to target issue | at most 5 cycles | 4 | 4 | 4 | 4 | 4 | bench `branches`; traced cycle by cycle by `make latency` at a46060c |
| Dependent MAC stalls | 0 | 0 | 0 | 0 | 0 | 0 | bench `mac`; traced by `make latency` at a46060c |
| Setup, core_clk 8.474 ns and bus_clk 16.948 ns | WNS >= 0 | +0.364 ns | +0.353 ns | +0.671 ns | +0.531 ns | +0.574 ns | sign-off |
| Hold, slow and fast corners | >= 0 | +0.096 ns (fast) | +0.097 ns (fast) | +0.100 ns (fast) | +0.093 ns (fast) | +0.100 ns (fast) | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | no pin over | no pin over | no pin over | sign-off, every corner and mode |
| Port skew (registers on port paths) | within sign-off's bound | pass (0.143 ns, bound 0.5) | pass (0.144 ns, bound 0.5) | pass (0.112 ns, bound 0.5) | pass (0.098 ns, bound 0.5) | pass (0.165 ns, bound 0.5) | sign-off |
| Utilization at placement, 1.3:1 | 53% | 53.7% (56.5% routed) | placement of 1.2 | 54.0% (56.3% routed) | 53.9% (56.1% routed) | 54.2% (56.4% routed) | own check, sign-off |
| Die area | fixed at RTL freeze | the same, LEF unchanged | the same, LEF unchanged | the same, LEF unchanged | the same, LEF unchanged | the same, LEF unchanged | sign-off |
| Clock insertion delay, slow | at most 2.7 ns | core_clk 2.327 ns, bus_clk 2.175 ns | core_clk 2.326 ns, bus_clk 2.175 ns | core_clk 2.285 ns, bus_clk 2.150 ns | core_clk 2.276 ns, bus_clk 2.116 ns | core_clk 2.333 ns, bus_clk 2.141 ns | own check |
| Clock skew per domain, slow | at most 0.6 ns | core_clk 0.543 ns, bus_clk 0.071 ns | core_clk 0.542 ns, bus_clk 0.071 ns | core_clk 0.494 ns, bus_clk 0.080 ns | core_clk 0.454 ns, bus_clk 0.093 ns | core_clk 0.543 ns, bus_clk 0.113 ns | own check |
| Gated flops | at least 90% | 98.7% (4,513 of 4,574, 72 spare flops apart) | 98.6% (4,513 of 4,576, the 2 new flops on an always-on leaf) | 98.6% (4,517 of 4,580, 72 spare flops apart) | 98.6% (4,518 of 4,581, 72 spare flops apart) | 98.6% (4,518 of 4,581, 72 spare flops apart) | own check, all stopped in the idle window |
| Idle power over the sustained workload's power (cells) | at most 15% | 8.8% against the FIR window with host reads (1.792 of 20.370 mW) | 8.8% against the same window (1.802 of 20.368 mW) | 9.9% against the same window (1.650 of 16.616 mW), 14.3% against the filterbank and that window weighted by cycles (1.650 of 11.53 mW) | 14.2% (1.613 of 11.352 mW) | 12.9% (1.494 of 11.536 mW) | own check, typical corner, extracted parasitics; 1.5 and 1.6 against the filterbank and a FIR phase without host traffic, weighted by their cycles |
| Dynamic power, workload window |  | 35.5 mW | 35.5 mW | 30.40 mW (goal at most 31.98 mW) | 30.21 mW (goal at most 31.98 mW) | 30.35 mW (goal at most 31.98 mW) | sign-off, typical corner; macros from their typical-only model, an estimate |
| Filterbank window power (total, cells) | at most 90% of 1.3's |  | 17.766 mW, 11.966 mW (run breakdown_1_3) | 15.752 mW (88.7%), 10.287 mW (86.0%) | 15.59 mW (87.8%), 10.13 mW (84.6%) | 15.80 mW (88.9%), 10.34 mW (86.4%) | own script `make own-idle-power`, typical corner, extracted parasitics; an estimate |
| Output ports against 1.3, every cycle | equal |  |  | equal over 3,004,766 cycles and 6 seeds | equal over 3,004,766 cycles and 6 seeds, whose traffic holds no host halt at a waiting delay slot | equal over 3,004,766 cycles and 6 seeds, whose traffic holds no host halt at a waiting delay slot and no loop at the top of program memory | own check `make lockstep` |
| Static IR drop | at most 3% per rail | VDD 0.05% (0.57 mV), VSS 0.03% (0.39 mV) | VDD 0.05% (0.57 mV), VSS 0.03% (0.39 mV) | VDD 0.11% (1.33 mV), VSS 0.03% (0.42 mV) | VDD 0.04% (0.46 mV), VSS 0.04% (0.50 mV) | VDD 0.04% (0.44 mV), VSS 0.04% (0.48 mV) | sign-off, typical corner, 150 um TopMetal2 feed grid |
| DRC, LVS | clean | clean | clean | clean | clean | clean | sign-off |
| Scan shift, eight chains | every chain shifts | 96 and 639 to 640 flops, 0 wrong bits | 96 and 639 to 642 flops (chain 5 holds the new flops), 0 wrong bits | 96 and 640 to 641 flops, 0 wrong bits | 96 and 640 to 641 flops, 0 wrong bits | 96 and 640 to 641 flops, 0 wrong bits | own check |
| ECO size (goals) | added <= 25, removed <= 10, resized 0, moved 0, rerouted nets <= 142 |  | 0, 0, 0, 0, 112 (limits 0, 0, 0, 0 and 112 for 1.3) |  |  |  | sign-off `frozen` |
| Spare cells | about 1 to 1.5% of logic cells, groups at most about 200 um apart | 36 groups, 396 cells (1.45%), largest gap 200.3 um | 302 gates and 70 flops free, 7 dead gates added, largest gap 200.3 um | 36 groups, 396 cells (1.43%), largest gap 200.3 um | 36 groups, 396 cells (1.43%), largest gap 200.3 um | 36 groups, 396 cells (1.41%), largest gap 200.3 um | floorplan check |
| Hand-off SDC in a plain timer | within 1 ps of sign-off's WNS | 0.001 ps at most | 0.000 ps | 0.001 ps at most | 0.001 ps at most | 0.001 ps at most | own check `views-sdc` |

The design is flat, so its sign-off timing is flat timing. The RTL was frozen
at commit 6341786, and the outline is fixed from then on. The RTL changes
since are the overrun flag, added by an ECO in 1.1 and folded into the RTL for
1.2, the underrun flag with the error interrupt, made in 1.3 as a metal-only
ECO on the spare cells and folded into the RTL for 1.4, the enables and data
holds of 1.4, which keep every output port's value in every cycle, the host
halt at a waiting delay slot of 1.5, and the loop end check of 1.6, which
finds a loop end that wraps past halfword 2047. What closed timing after the freeze
is recorded in `runs/setup_closure.rst` (wire estimates scaled to the routed
loads, timing-driven placement), `runs/slew_load.rst` (a buffer at each bank
output) and `runs/clock_tree_closure.rst` (the two clock trees). Still open:
four mutants of the default draw are not caught, three survivors and one that
sign-off sets aside by rule (`runs/mutants.rst`, `runs/mutants_underrun.rst`,
`runs/power_recovery.rst`, `runs/release_1_6.rst`), and the core_clk skew leaves
0.057 ns under 0.6 ns in 1.6.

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
through placement with the constraint and layout checks, `signoff run --early`
on the placed database, the constraint and floorplan checks with their bad
inputs, and the lockstep comparison with release 1.3's RTL and its bad input.
`.ci/run` installs the Debian packages it needs and calls it.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, grid, placement with scan chains |
| `make route`, `make final` | clock tree, routing, ECO and the final database |
| `make views` | GDS, LEF, Liberty at slow and fast, scan netlist, SDC per mode and corner, SPEF and the spare-cell map in `build/izar_dsp/views/`, with a manifest |
| `make latency` | cycle-by-cycle trace of a taken branch and a dependent MAC chain, on the RTL and the netlist |
| `make own-checks` | the project's own checks on `build/izar_dsp/` |
| `make lockstep` | release 1.3's RTL (from commit 98707d0) and `rtl/` side by side under the same stimulus, failing on the first output port that differs in any cycle |
| `make output-crpr` | reconvergence credit on the output paths, in plain OpenSTA on the hand-off views |
| `make signoff` | everything from a clean checkout to the GDS of 1.6, then `signoff` and the own checks (needs `HOME` set, to any folder, since Magic crashes without it) |
| `make vectors` | regenerates the test vectors from the model |

The metal-only ECO stages of release 1.3 (`flow/eco_release.mk` with
`flow/eco_*.py`, `flow/eco_metal.tcl` and `flow/eco_check.tcl`, and
`scripts/eco_checks.mk` with the layer comparison `scripts/gds_layers.py`)
stay in the tree, outside the build and CI. They run at commit 98707d0
(`make eco-views`, `make eco-own-checks`, `make eco-image`), where `make
signoff` builds release 1.3 with them.
