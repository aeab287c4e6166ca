"""Standard-cell power in the idle window of the workload run against the sustained workload's."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import sys

import spares
from simulation import HERE, SRAM_MODELS, fail, need_files, run, write_cell_models, write_netlist

IDLE_LIMIT_PCT = 15.0
WINDOWS = ("filterbank", "active", "fir", "idle")
WORKLOAD = ("filterbank", "fir")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
BRANCHES = ("always on", "memory gate", "pipeline gate", "bus side", "no clock", "spare")
BRANCH_LABELS = {"always on": "always on (core_clk)", "memory gate": "memory gate", "pipeline gate": "pipeline gate",
                 "bus side": "bus side (bus_clk)", "no clock": "no clock (test pins, ties)",
                 "spare": "spare cells (tied off)"}
WINDOW_NAMES = {"filterbank": "filterbank", "active": "host reads", "fir": "fir64", "idle": "idle"}

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
measure_command = commands.add_parser("measure", help="run the workload on a database and write workload.json")
measure_command.add_argument("database")
measure_command.add_argument("--work", required=True, help="folder for the netlist, build, dumps and result")
measure_command.add_argument("--sdc", required=True)
measure_command.add_argument("--spef", default="")
measure_command.add_argument("--design", default="design.json")
check_command = commands.add_parser("check", help="judge the idle power of a workload.json")
check_command.add_argument("result")
args = parser.parse_args()


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_windows(windows):
    """Every window must be there, hold time and share none with another."""
    missing = [window for window in WINDOWS if window not in windows]
    if missing:
        fail(f"no {' and no '.join(missing)} window")
    try:
        spans = sorted((float(windows[window]["from_ns"]), float(windows[window]["to_ns"]), window)
                       for window in WINDOWS)
    except (KeyError, TypeError, ValueError):
        fail("a window has no readable from_ns and to_ns")
    for start, end, window in spans:
        if end <= start:
            fail(f"the {window} window is empty: {start} to {end} ns")
    for (_, end, window), (start, _, later) in zip(spans, spans[1:]):
        if start <= end:
            fail(f"the {window} window overlaps the {later} window")


def check_traffic(traffic):
    """The workload's windows and the idle one see no bus traffic, and both FIR windows hold
    the same blocks."""
    for window in WORKLOAD + ("idle",):
        if traffic[window][0]:
            fail(f"the {window} window holds {traffic[window][0]} cycles of bus traffic")
    if traffic["idle"][1] or traffic["idle"][2]:
        fail(f"the idle window holds {traffic['idle'][1]} inputs and {traffic['idle'][2]} outputs")
    if traffic["fir"][2] == 0 or traffic["fir"][2] != traffic["active"][2]:
        fail(f"the FIR windows hold {traffic['fir'][2]} and {traffic['active'][2]} outputs")


def measure():
    need_files(args.database, args.sdc, args.design, *([args.spef] if args.spef else []))
    libraries = os.environ.get("TYPICAL_LIBS", "").split()
    if not libraries:
        fail("TYPICAL_LIBS is not set")
    need_files(*libraries)
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    bench = json.load(open(args.design))["bench"]
    result_path = os.path.join(work, "workload.json")
    if os.path.exists(result_path):
        os.remove(result_path)

    # Netlist, cell models and clock branches
    netlist = os.path.join(work, "netlist.v")
    write_netlist(args.database, netlist)
    cells = os.path.join(work, "cells.v")
    write_cell_models(libraries[0], cells)
    branch_file = os.path.join(work, "branches.txt")
    run(["openroad", "-python", "-exit", os.path.join(HERE, "gated_flops.py"), args.database,
         "--branches", branch_file], 600, branch_file + ".log")
    branches = {}
    for line in open(branch_file):
        name, branch, kind = line.rstrip("\n").split("\t")
        branches[name] = (branch, kind)

    # Bench on the netlist
    # Tracing below the bench's own files would be cheaper, but the simulator then drops the
    # whole design under the bench's instance, so everything is traced.
    binary = os.path.join(work, "obj", "bench")
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--trace-max-width", "1",
               "-DFUNCTIONAL", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "izar_power_dump", "--Mdir", os.path.join(work, "obj"), "-o", "bench", "-j", "2",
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
    figures = {}
    for line in transcript.splitlines():
        if line.startswith("FIGURE"):
            parsed = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)", line)
            if not parsed or parsed.group(1) in figures:
                fail(f"cannot read the line {line!r} of {work}/workload.log")
            figures[parsed.group(1)] = float(parsed.group(2))
    windows = {}
    for window in ("active", "fir", "idle"):
        try:
            windows[window] = (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"])
        except KeyError:
            fail(f"the workload run prints no FIGURE {window}_start_ns and {window}_end_ns")

    # The filterbank window comes from the stream ports (power_dump.sv), and it must hold every
    # output that the bench announced for the program.
    marks = re.findall(r"^WINDOW filterbank ([-\d.]+) ([-\d.]+) (\d+)$", transcript, re.M)
    announced = re.search(r"^program filterbank: \d+ words, \d+ in, (\d+) out$", transcript, re.M)
    if len(marks) != 1 or not announced:
        fail(f"the workload run marks no filterbank window, see {work}/workload.log")
    windows["filterbank"] = (float(marks[0][0]), float(marks[0][1]))
    if int(marks[0][2]) != int(announced.group(1)):
        fail(f"the filterbank window holds {marks[0][2]} output handshakes, the program {announced.group(1)}")
    check_windows({window: {"from_ns": start, "to_ns": end} for window, (start, end) in windows.items()})

    def dump(window):
        start, end = windows[window]
        log = run([binary, "+test=workload", f"+dump_file={work}/{window}.vcd",
                   f"+dump_from_ns={start}", f"+dump_to_ns={end}"], 600, os.path.join(work, f"{window}_dump.log"))
        traffic = re.findall(r"^DUMP END [\d.]+ ns, (\d+) bus cycles, (\d+) inputs, (\d+) outputs$", log, re.M)
        if len(traffic) != 1:
            fail(f"the dump of the {window} window does not end, see {work}/{window}_dump.log")
        return tuple(int(count) for count in traffic[0])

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
                        POWER_SCOPE="izar_power_dump/bench/dut", POWER_DETAIL=f"{work}/{window}_detail.txt",
                        POWER_PINS=f"{work}/{window}_pins.txt")
        return run(["openroad", "-no_init", "-exit", os.path.join(HERE, "idle_power.tcl")], 900,
                   os.path.join(work, f"{window}_power.log"), env=settings)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        traffic = dict(zip(WINDOWS, pool.map(dump, WINDOWS)))
        check_traffic(traffic)
        list(pool.map(scalar_dump, WINDOWS))
        reports = dict(zip(WINDOWS, pool.map(power, WINDOWS)))

    # Power by group and by clock branch
    result = {"database": args.database, "database_sha256": file_sha256(args.database),
              "run": f"bench {bench['top']} +test=workload (filterbank, fir64 with host reads, fir64 alone, "
                     f"then its WAIT) on the database's netlist, "
                     f"{run(['verilator', '--version'], 60, os.path.join(work, 'verilator.version')).split(' rev')[0]}",
              "tool": f"OpenROAD {run(['openroad', '-version'], 60, os.path.join(work, 'openroad.version')).strip()} "
                      "report_power",
              "corner": f"typical corner ({', '.join(os.path.basename(library) for library in libraries)})",
              "windows": {}, "flops": {}, "port_hz": {}}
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

        table = {branch: {"cells": 0, "flops": 0, "clock_mw": 0.0, "dynamic_mw": 0.0, "leakage_mw": 0.0}
                 for branch in BRANCHES}
        macro_mw = 0.0
        for line in open(f"{work}/{window}_detail.txt"):
            fields = line.split()
            if fields[0] == "instance":
                name = fields[1]
                if name not in branches:
                    fail(f"{name} of the {window} power session is missing from {branch_file}")
                branch, kind = branches[name]
                internal, switching, leakage = (float(value) * 1000.0 for value in fields[2:5])
                if kind == "macro":
                    macro_mw += internal + switching + leakage
                    continue
                row = table[branch]
                row["cells"] += kind != "physical"
                row["flops"] += kind in ("flop", "spare flop")
                row["dynamic_mw"] += internal + switching
                row["leakage_mw"] += leakage
                if kind == "clock":
                    row["clock_mw"] += internal + switching + leakage
            elif fields[0] == "clock" and branches.get(fields[1], ("", ""))[1] == "flop":
                result["flops"].setdefault(fields[1], {})[f"{window}_hz"] = float(fields[2])
            elif fields[0] == "port":
                result["port_hz"][fields[1]] = float(fields[2])

        standard = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
        summed = sum(row["dynamic_mw"] + row["leakage_mw"] for row in table.values())
        if abs(summed - standard) > 0.01 * standard + 1e-6:
            fail(f"the {window} instances add up to {summed:.4f} mW, the report to {standard:.4f} mW")
        bus_cycles, inputs, outputs = traffic[window]
        result["windows"][window] = {
            "from_ns": windows[window][0], "to_ns": windows[window][1], "bus_cycles": bus_cycles,
            "inputs": inputs, "outputs": outputs, "groups_mw": groups,
            "standard_mw": standard, "macro_mw": macro_mw, "branches": table, "parasitics": parasitics.group(1),
            "annotated_pct": 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + len(listed))}

    for name, (branch, kind) in branches.items():
        if kind == "flop":
            if name not in result["flops"]:
                fail(f"no clock activity for the flop {name}")
            result["flops"][name]["branch"] = branch
    result["spare_flops"] = sorted(name for name, (branch, kind) in branches.items() if kind == "spare flop")
    result["spare_flops_in_use"] = sorted(name for name, (branch, kind) in branches.items()
                                          if kind == "flop" and spares.GROUP_NAME.match(name))
    with open(result_path, "w") as file:
        json.dump(result, file, indent=1)
    print(f"idle_power: workload run written to {result_path}")


def check():
    need_files(args.result)
    result = json.load(open(args.result))
    windows = result.get("windows", {})
    check_windows(windows)
    if "spare_flops" not in result:
        fail(f"{args.result} lists no spare flops, so it is older than this check and must be measured again")
    try:
        period_ns = 2.0e9 / result["port_hz"]["core_clk"]
        check_traffic({window: (windows[window]["bus_cycles"], windows[window]["inputs"], windows[window]["outputs"])
                       for window in WINDOWS})
        cycles = {window: (windows[window]["to_ns"] - windows[window]["from_ns"]) / period_ns for window in WINDOWS}
        power = {window: windows[window]["standard_mw"] for window in WINDOWS}
        estimate = "estimated" in (windows[window]["parasitics"] for window in WINDOWS)
        for window in WINDOWS:
            for name in GROUPS:
                float(windows[window]["groups_mw"][name])
            for branch in BRANCHES:
                float(windows[window]["branches"][branch]["dynamic_mw"])
                float(windows[window]["branches"][branch]["leakage_mw"])
    except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        fail(f"cannot read {error} of {args.result}, so it must be measured again")
    idle = windows["idle"]

    # Sustained workload, each program weighted by its cycles
    workload_cycles = sum(cycles[window] for window in WORKLOAD)
    workload_mw = sum(power[window] * cycles[window] for window in WORKLOAD) / workload_cycles

    def weighted(figure):
        return sum(figure(windows[window]) * cycles[window] for window in WORKLOAD) / workload_cycles

    print(f"database {result['database']}")
    print(f"run: {result['run']}")
    print(f"power: {result['tool']}, {result['corner']}, parasitics {windows['active']['parasitics']}"
          f"{', so the figures are estimates' if estimate else ''}")
    print("windows: filterbank is the first program from its first input to its last output handshake, "
          "host reads is fir64 from its first to its last output with the host reading X and Y back to back, "
          "fir64 is the same program run again without bus traffic, idle is the WAIT that follows with both "
          "clocks running and no stream or bus traffic")
    print(f"{'window':10} {'from ns':>10} {'to ns':>10} {'cycles':>7} {'bus':>5} {'outputs':>7} {'cells mW':>9} "
          f"{'clock mW':>9} {'macros mW':>10} {'annotated':>9}")
    for window in WINDOWS:
        figures = windows[window]
        print(f"{WINDOW_NAMES[window]:10} {figures['from_ns']:10.1f} {figures['to_ns']:10.1f} {cycles[window]:7.0f} "
              f"{figures['bus_cycles']:5d} {figures['outputs']:7d} {figures['standard_mw']:9.3f} "
              f"{figures['groups_mw']['Clock']:9.3f} {figures['groups_mw']['Macro']:10.3f} "
              f"{figures['annotated_pct']:8.1f}%")
    print()
    print("sustained workload, standard cells: filterbank and fir64 weighted by their cycles, the host reads "
          "left out")
    print(f"  ({power['filterbank']:.3f} mW x {cycles['filterbank']:.0f} + {power['fir']:.3f} mW x "
          f"{cycles['fir']:.0f}) / ({cycles['filterbank']:.0f} + {cycles['fir']:.0f}) = {workload_mw:.3f} mW")
    print(f"  for reference, fir64 with host reads: {power['active']:.3f} mW, so idle would be "
          f"{100.0 * power['idle'] / power['active']:.1f}% of it")

    # Power by group
    print()
    print("power by group (report_power), mW")
    print(f"{'window':10} {'sequential':>10} {'combinational':>13} {'clock':>8} {'cells':>8} {'macros':>8} "
          f"{'total':>8}")
    for window in WINDOWS:
        groups = windows[window]["groups_mw"]
        print(f"{WINDOW_NAMES[window]:10} {groups['Sequential']:10.3f} {groups['Combinational']:13.3f} "
              f"{groups['Clock']:8.3f} {windows[window]['standard_mw']:8.3f} {groups['Macro']:8.3f} "
              f"{groups['Total']:8.3f}")

    # Idle power by clock branch
    print()
    print("idle power by clock branch, standard cells (clock tree: the branch's buffers and gates; a cell fed "
          "from several branches counts in the first of always on, bus side, memory gate, pipeline gate; "
          "workload: weighted as above)")
    print(f"{'branch':28} {'cells':>6} {'flops':>6} {'clock tree mW':>13} {'other mW':>9} {'idle mW':>8} "
          f"{'share':>6} {'workload mW':>11}")
    for branch in BRANCHES:
        row = idle["branches"][branch]
        busy = weighted(lambda figures: figures["branches"][branch]["dynamic_mw"]
                        + figures["branches"][branch]["leakage_mw"])
        total = row["dynamic_mw"] + row["leakage_mw"]
        print(f"{BRANCH_LABELS[branch]:28} {row['cells']:6d} {row['flops']:6d} {row['clock_mw']:13.3f} "
              f"{total - row['clock_mw']:9.3f} {total:8.3f} {100.0 * total / idle['standard_mw']:5.1f}% "
              f"{busy:11.3f}")
    print(f"{'standard cells':28} {'':6} {'':6} {'':13} {'':9} {idle['standard_mw']:8.3f} {100.0:5.1f}% "
          f"{workload_mw:11.3f}")
    print(f"{'SRAM macros (memory gate)':28} {'':6} {'':6} {'':13} {'':9} {idle['macro_mw']:8.3f} {'':6} "
          f"{weighted(lambda figures: figures['macro_mw']):11.3f}")
    print()
    classes = dict.fromkeys(result["spare_flops"], spares.FLOP)
    classes.update(dict.fromkeys(result["spare_flops_in_use"], spares.FLOP_IN_USE))
    for line in spares.class_lines(classes, "counted in their clock branch"):
        print(line)
    print()

    ratio = 100.0 * idle["standard_mw"] / workload_mw
    good = ratio <= IDLE_LIMIT_PCT
    print(f"{'PASS' if good else 'FAIL'} idle power: {idle['standard_mw']:.3f} mW is {ratio:.1f}% of the sustained "
          f"workload's {workload_mw:.3f} mW, at most {IDLE_LIMIT_PCT:g}%{' (estimate)' if estimate else ''}")
    sys.exit(0 if good else 1)


if args.command == "measure":
    measure()
else:
    check()
