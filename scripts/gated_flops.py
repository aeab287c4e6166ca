"""Share of flops whose clock passes a clock gate, traced on a database's netlist."""

import os
import re
import sys

import odb

MINIMUM_SHARE = 90.0
FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp_")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")

database_path = sys.argv[1]
if not os.path.isfile(database_path):
    sys.exit(f"gated_flops: no database {database_path}")
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
if db.getChip() is None:
    sys.exit(f"gated_flops: {database_path} holds no design")
block = db.getChip().getBlock()


def clock_source(iterm):
    """The clock gate or port that a clock pin hangs on, through repeaters."""
    net = iterm.getNet()
    for _ in range(100):
        if net is None:
            return "unknown", "an unconnected clock net"
        if net.getBTerms():
            return "port", net.getBTerms()[0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return "unknown", f"{len(drivers)} drivers on {net.getName()}"
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if GATE.match(master):
            return "gate", driver.getName()
        if not REPEATER.match(master):
            return "unknown", f"{master} {driver.getName()} in the clock path"
        inputs = [pin for pin in driver.getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet()
    return "unknown", "more than 100 repeaters"


# Trace every flop
total = {}
problems = []
for inst in block.getInsts():
    if not FLOP.match(inst.getMaster().getName()):
        continue
    kind, source = clock_source(inst.findITerm("CLK"))
    if kind == "unknown":
        problems.append(f"{inst.getName()}: {source}")
        continue
    root = source if kind == "port" else "gated"
    total[root] = total.get(root, 0) + 1

flops = sum(total.values()) + len(problems)
if flops == 0:
    sys.exit(f"gated_flops: no flops in {database_path}")
for problem in problems[:10]:
    print(f"FAIL trace {problem}")

# Result
behind_gates = total.pop("gated", 0)
share = 100.0 * behind_gates / flops
ungated = ", ".join(f"{count} on {port}" for port, count in sorted(total.items())) or "none"
print(f"database {database_path}")
print(f"flops {flops}, behind a clock gate {behind_gates}, ungated {ungated}")
good = share >= MINIMUM_SHARE and not problems
print(f"{'PASS' if good else 'FAIL'} gated share: {share:.1f}%, at least {MINIMUM_SHARE:g}%"
      f"{f', {len(problems)} clock pins not traced' if problems else ''}")
sys.exit(0 if good else 1)
