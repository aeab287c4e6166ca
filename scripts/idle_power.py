"""Standard-cell power in the idle window of the workload run against its active window."""

import argparse
import concurrent.futures
import json
import os
import re
import sys

from simulation import HERE, SRAM_MODELS, fail, need_files, run, write_cell_models, write_netlist

IDLE_LIMIT_PCT = 15.0
WINDOWS = ("active", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--work", required=True, help="folder for the netlist, build and dumps")
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--design", default="design.json")
args = parser.parse_args()

need_files(args.database, args.sdc, args.design, *([args.spef] if args.spef else []))
libraries = os.environ.get("TYPICAL_LIBS", "").split()
if not libraries:
    fail("TYPICAL_LIBS is not set")
need_files(*libraries)
os.makedirs(args.work, exist_ok=True)
work = os.path.abspath(args.work)
bench = json.load(open(args.design))["bench"]

# Netlist and cell models
netlist = os.path.join(work, "netlist.v")
write_netlist(args.database, netlist)
cells = os.path.join(work, "cells.v")
write_cell_models(libraries[0], cells)

# Bench on the netlist
# Tracing below the bench's own files would be cheaper, but the simulator then drops the
# whole design under the bench's instance, so everything is traced.
binary = os.path.join(work, "obj", "bench")
command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--trace-max-width", "1",
           "-DFUNCTIONAL", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "--top-module", "izar_power_dump", "--Mdir", os.path.join(work, "obj"), "-o", "bench", "-j", "4",
           "--output-split", "20000", "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000",
           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
command += [f"-I{folder}" for folder in bench["inc"]]
command += [cells] + SRAM_MODELS + [netlist]
command += bench["files"] + [os.path.join(HERE, "power_dump.sv")]
run(command, 1800, os.path.join(work, "build.log"))

# Windows
transcript = run([binary, "+test=workload"], 600, os.path.join(work, "workload.log"))
if "BENCH PASS" not in transcript.splitlines():
    fail(f"the workload run fails on the netlist, see {work}/workload.log")
figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)$", transcript, re.M))
windows = {}
for window in WINDOWS:
    try:
        windows[window] = (float(figures[f"{window}_start_ns"]), float(figures[f"{window}_end_ns"]))
    except KeyError:
        fail(f"the workload run prints no FIGURE {window}_start_ns and {window}_end_ns")
    if windows[window][1] <= windows[window][0]:
        fail(f"the {window} window is empty: {windows[window]}")


def dump(window):
    start, end = windows[window]
    return run([binary, "+test=workload", f"+dump_file={work}/{window}.vcd",
                f"+dump_from_ns={start}", f"+dump_to_ns={end}"], 600, os.path.join(work, f"{window}_dump.log"))


def scalar_dump(window):
    """The dump without vector and real values. The timer's reader takes an identifier that
    starts with '#' after such a value for a time stamp and stops. The cell pins that it
    annotates are all scalars."""
    with open(f"{work}/{window}.vcd") as source, open(f"{work}/{window}_scalar.vcd", "w") as target:
        for line in source:
            if line.lstrip().startswith("$enddefinitions"):
                target.write(line)
                break
            fields = line.split()
            if fields[:1] == ["$var"] and (fields[1] == "real" or fields[2] != "1"):
                continue
            target.write(line)
        for line in source:
            if line[:1] not in ("b", "r"):
                target.write(line)


def power(window):
    settings = dict(os.environ, POWER_DB=args.database, POWER_LIBS=" ".join(libraries), POWER_SDC=args.sdc,
                    POWER_SPEF=args.spef, POWER_VCD=f"{work}/{window}_scalar.vcd",
                    POWER_SCOPE="izar_power_dump/bench/dut")
    return run(["openroad", "-no_init", "-exit", os.path.join(HERE, "idle_power.tcl")], 900,
               os.path.join(work, f"{window}_power.log"), env=settings)


with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    list(pool.map(dump, WINDOWS))
    list(pool.map(scalar_dump, WINDOWS))
    reports = dict(zip(WINDOWS, pool.map(power, WINDOWS)))

# Power by group
results = {}
for window, report in reports.items():
    groups = {}
    for name, total in re.findall(r"^(\w+)\s+\S+\s+\S+\s+\S+\s+(\S+)\s+\S+%$", report, re.M):
        if name in GROUPS:
            groups[name] = float(total) * 1000.0
    annotated = re.search(r"^vcd\s+(\d+)$", report, re.M)
    parasitics = re.search(r"^parasitics (.*)$", report, re.M)
    if len(groups) != len(GROUPS) or not annotated or not parasitics or "done" not in report:
        fail(f"cannot read the power report in {work}/{window}_power.log")

    # Ports and macro pins carry vectors, which the dump leaves out. Every cell pin must
    # have its activity from the dump.
    macros = re.findall(r"^macro (\S+)$", report, re.M)
    listed = report.partition("Unannotated pins:")[2].partition("end of annotation")[0].split()
    missing = [pin for pin in listed if "/" in pin and pin.rsplit("/", 1)[0] not in macros]
    if missing:
        fail(f"the {window} dump has no activity for {len(missing)} cell pins, such as {missing[:3]}")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + len(listed))
    standard = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    results[window] = (standard, groups, share, parasitics.group(1))

# Result
estimate = results["active"][3] == "estimated"
print(f"database {args.database}, typical corner, parasitics {results['active'][3]}"
      f"{', so the figures are estimates' if estimate else ''}")
print(f"{'window':8} {'from ns':>10} {'to ns':>10} {'cells mW':>9} {'clock mW':>9} {'macros mW':>10} "
      f"{'annotated':>9}")
for window in WINDOWS:
    standard, groups, share, _ = results[window]
    print(f"{window:8} {windows[window][0]:10.1f} {windows[window][1]:10.1f} {standard:9.3f} "
          f"{groups['Clock']:9.3f} {groups['Macro']:10.3f} {share:8.1f}%")
ratio = 100.0 * results["idle"][0] / results["active"][0]
good = ratio <= IDLE_LIMIT_PCT
print(f"{'PASS' if good else 'FAIL'} idle power: {results['idle'][0]:.3f} mW is {ratio:.1f}% of "
      f"{results['active'][0]:.3f} mW, at most {IDLE_LIMIT_PCT:g}%{' (estimate)' if estimate else ''}")
sys.exit(0 if good else 1)
