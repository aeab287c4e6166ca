"""Four-state simulation in which no control output of izar_dsp may stay unknown after reset."""

import argparse
import os
import re
import sys

import spares
from simulation import HERE, SRAM_MODELS, fail, need_files, run, write_cell_models, write_netlist

parser = argparse.ArgumentParser()
parser.add_argument("database", help="placed or routed database of izar_dsp")
parser.add_argument("--work", required=True)
args = parser.parse_args()

need_files(args.database)
libraries = os.environ.get("TYPICAL_LIBS", "").split()
if not libraries:
    fail("TYPICAL_LIBS is not set")
os.makedirs(args.work, exist_ok=True)
cells = os.path.join(args.work, "cells.v")
write_cell_models(libraries[0], cells)

# The layout's netlist holds the scan stitching, clock tree, repairs and spare cells that
# the synthesized one lacks.
netlist = os.path.join(args.work, "netlist.v")
write_netlist(args.database, netlist)
classes = spares.listed(args.database, args.work)

# Simulation
simulation = os.path.join(args.work, "reset_x.vvp")
run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "izar_reset_x_bench", "-o", simulation, cells, *SRAM_MODELS,
     netlist, os.path.join(HERE, "reset_x_bench.sv")], 300, os.path.join(args.work, "compile.log"))
transcript = run(["vvp", "-n", simulation], 600, os.path.join(args.work, "reset_x.log"))

print(f"database {args.database}, its netlist in Icarus with every flop, latch and memory word unknown at start")
for line in spares.class_lines(classes, "simulated like the other flops", "stay unknown with open outputs"):
    print(line)
for line in transcript.splitlines():
    if line.startswith("FAIL") or re.match(r"\d+ (cycles unknown|reads)", line):
        print(line)
if "RESET X PASS" in transcript.splitlines():
    print("PASS reset x: every control output known from the end of the minimum reset on")
    sys.exit(0)
if "RESET X FAIL" in transcript.splitlines():
    print("FAIL reset x: see the lines above")
    sys.exit(1)
fail(f"the simulation gave no verdict, see {args.work}/reset_x.log")
