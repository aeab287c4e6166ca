"""Scan shift simulation through every chain of the stitched netlist."""

import argparse
import os
import re
import sys

import spares
from simulation import HERE, SRAM_MODELS, fail, need_files, run, write_cell_models, write_netlist

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--chains", required=True, help="the flow's scan_chains.txt")
parser.add_argument("--work", required=True)
args = parser.parse_args()

need_files(args.database, args.chains)
libraries = os.environ.get("TYPICAL_LIBS", "").split()
if not libraries:
    fail("TYPICAL_LIBS is not set")
os.makedirs(args.work, exist_ok=True)

# Expected lengths
lengths = {}
for line in open(args.chains):
    match = re.match(r"chain (\d+) (\w+) length (\d+) first \S+ last \S+$", line.strip())
    if not match:
        fail(f"unparsed line in {args.chains}: {line.strip()}")
    lengths[int(match.group(1))] = int(match.group(3))
if sorted(lengths) != list(range(CHAINS)):
    fail(f"{args.chains} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")

# Scan flops of the netlist, spare flops aside
netlist = os.path.join(args.work, "netlist.v")
write_netlist(args.database, netlist)
classes = spares.listed(args.database, args.work)
names = [name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)", open(netlist).read(), re.M)]
scan_flops = [name for name in names if classes.get(name) != spares.FLOP]

# Shift
cells = os.path.join(args.work, "cells.v")
write_cell_models(libraries[0], cells)
simulation = os.path.join(args.work, "scan_shift.vvp")
run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "izar_scan_shift_bench", "-o", simulation, cells, *SRAM_MODELS,
     netlist, os.path.join(HERE, "scan_shift_bench.sv")], 300, os.path.join(args.work, "compile.log"))
transcript = run(["vvp", "-n", simulation] + [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)],
                 900, os.path.join(args.work, "scan_shift.log"))

results = dict((int(chain), (int(length), int(errors))) for chain, length, errors in
               re.findall(r"^chain (\d+) length (\d+) errors (\d+)$", transcript, re.M))
if "SCAN DONE" not in transcript.splitlines() or sorted(results) != list(range(CHAINS)):
    fail(f"the simulation ended early, see {args.work}/scan_shift.log")
print(f"database {args.database}, shift mode at 25 MHz on both clocks, 64 bits through each chain")
for line in spares.class_lines(classes, "counted with the scan flops"):
    print(line)
for line in transcript.splitlines():
    if re.match(r"chain \d+: bit", line):
        print(line)
failures = 0
if len(scan_flops) != sum(lengths.values()):
    failures += 1
    print(f"FAIL chain coverage: the netlist has {len(scan_flops)} scan flops besides the spare flops, "
          f"{args.chains} lists {sum(lengths.values())} in the chains")
else:
    print(f"PASS chain coverage: {len(scan_flops)} scan flops besides the spare flops, all in the chains")
for chain in range(CHAINS):
    length, errors = results[chain]
    good = errors == 0
    failures += not good
    print(f"{'PASS' if good else 'FAIL'} chain {chain}: {length} flops, {errors} wrong bits at scan_out[{chain}]")
sys.exit(1 if failures else 0)
