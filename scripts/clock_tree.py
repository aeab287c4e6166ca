"""Clock insertion delay and skew of each domain, at every corner and mode."""

import argparse
import concurrent.futures
import os
import re
import sys

import spares
from simulation import HERE, fail, need_files, run

INSERTION_LIMIT = 2.7
SKEW_LIMIT = 0.6

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, repeated for more files")
parser.add_argument("--corner", action="append", required=True, help="NAME, with its Liberty files in NAME_LIBS")
parser.add_argument("--spef", action="append", default=[], help="CORNER=SPEF, for the corners that have one")
parser.add_argument("--work", required=True, help="folder for the arrival at every sink")
args = parser.parse_args()

failures = []


def check(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
    if not good:
        failures.append(name)


# Inputs
modes = {}
for entry in args.mode:
    name, _, path = entry.partition("=")
    modes.setdefault(name, []).append(path)
libraries = {corner: os.environ.get(f"{corner.upper()}_LIBS", "").split() for corner in args.corner}
if not all(libraries.values()):
    fail(f"no Liberty files for {[corner for corner, files in libraries.items() if not files]}")
spefs = dict.fromkeys(libraries, "")
spefs.update(entry.split("=", 1) for entry in args.spef)
need_files(args.database, *[path for files in list(modes.values()) + list(libraries.values()) for path in files],
           *[path for path in spefs.values() if path])
os.makedirs(args.work, exist_ok=True)

# Clock-path slew limit
# Sign-off reads no such limit, so we measure it here whenever an SDC sets one.
slew_limits = {}
for mode, files in modes.items():
    for path in files:
        for line in open(path):
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                values = re.findall(r"\s(\d+\.?\d*|\.\d+)(?=\s|$)", line)
                if len(values) != 1:
                    fail(f"cannot read the limit in {path}: {line.strip()}")
                slew_limits[mode] = min(float(values[0]), slew_limits.get(mode, float("inf")))


# One session for each corner and mode, four at a time
def session(key):
    corner, mode = key
    settings = dict(os.environ, CLOCK_DB=args.database, CLOCK_LIBS=" ".join(libraries[corner]),
                    CLOCK_SDC=" ".join(modes[mode]), CLOCK_SPEF=spefs[corner],
                    CLOCK_SLEW="1" if mode in slew_limits else "")
    output = run(["openroad", "-no_init", "-exit", os.path.join(HERE, "clock_tree.tcl")], 900,
                 os.path.join(args.work, f"{corner}_{mode}.log"), env=settings)
    errors = [line for line in output.splitlines() if line.startswith("[ERROR")]
    if errors:
        fail(f"{corner} {mode}: {errors[0]}")
    return output


sessions = [(corner, mode) for corner in libraries for mode in modes]
with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
    outputs = dict(zip(sessions, pool.map(session, sessions)))

# Spare flops have their clock pin tied off, so they are no sinks. Once an ECO clocks one,
# it is a sink like any other.
classes = spares.listed(args.database, args.work)
for line in spares.class_lines(classes, "counted with the sinks"):
    print(line)

print(f"database {args.database}")
print(f"limits: insertion {INSERTION_LIMIT} ns, skew {SKEW_LIMIT} ns, late rising arrival with the SDC's derate")
for (corner, mode), output in outputs.items():
    where = f"{corner} {mode}"
    sinks = {}
    tree = {}
    unclocked = []
    parasitics = None
    done = None
    for line in output.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("sink", "tree", "unclocked", "parasitics", "done"):
            continue
        try:
            if fields[0] == "sink":
                sinks.setdefault(fields[1], []).append((float(fields[3]), fields[2], fields[4] == "1"))
            elif fields[0] == "tree":
                tree.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
            elif fields[0] == "unclocked":
                if classes.get(fields[1].rpartition("/")[0]) != spares.FLOP:
                    unclocked.append(fields[1])
            elif fields[0] == "parasitics":
                parasitics = " ".join(fields[1:])
            else:
                done = (int(fields[2]), int(fields[4]))
        except (IndexError, ValueError):
            fail(f"{where}: unparsed line: {line}")
    if done is None or parasitics is None:
        fail(f"{where}: the session ended early, see {args.work}/{corner}_{mode}.log")
    print(f"{where}: parasitics {parasitics}{', so the figures are estimates' if parasitics == 'estimated' else ''}")

    for clock in sorted(sinks):
        arrivals = sorted(sinks[clock])
        earliest, latest = arrivals[0], arrivals[-1]
        macros = sum(1 for arrival in arrivals if arrival[2])
        check(f"{where} {clock} insertion", latest[0] <= INSERTION_LIMIT,
              f"{latest[0]:.3f} ns at {latest[1]}, {len(arrivals)} sinks, {macros} macros")
        check(f"{where} {clock} skew", latest[0] - earliest[0] <= SKEW_LIMIT,
              f"{latest[0] - earliest[0]:.3f} ns, earliest {earliest[0]:.3f} ns at {earliest[1]}")
    macro_sinks, macro_count = done
    check(f"{where} sinks", not unclocked and macro_sinks == macro_count and sinks,
          f"{macro_sinks} of {macro_count} macro clock pins clocked, {len(unclocked)} sinks without a clock "
          f"{unclocked[:3]}")
    if mode in slew_limits:
        check(f"{where} clock-tree pins", bool(tree), f"{sum(len(pins) for pins in tree.values())} found")
        for clock in sorted(tree):
            worst = max(tree[clock])
            check(f"{where} {clock} clock-path slew", worst[0] <= slew_limits[mode],
                  f"{worst[0]:.3f} ns at {worst[1]}, {len(tree[clock])} pins, limit {slew_limits[mode]:g} ns")

print(f"clock_tree: {len(failures)} failed" if failures else "clock_tree: all passed")
sys.exit(1 if failures else 0)
