"""Share of flops behind clock gates, traced on a database and seen closed in the workload run."""

import argparse
import hashlib
import json
import os
import re
import sys

import odb

import spares

MINIMUM_SHARE = 90.0
FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp_")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_")

# Clock branches, in the order in which a cell fed from several of them is counted. In the idle
# window the gated branches hold still, so such a cell changes with its most active input.
BRANCHES = ("always on", "bus side", "memory gate", "pipeline gate", "no clock")
BRANCH_GATES = {"u_core.u_memory_gate.u_cell": "memory gate", "u_core.u_pipe_gate.u_cell": "pipeline gate"}
CLOCK_PORTS = {"core_clk": "always on", "bus_clk": "bus side"}
DATA_PORTS = ((re.compile(r"s_axi_|bus_rst_n$"), "bus side"), (re.compile(r"sample_|core_rst_n$"), "always on"))

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--activity", help="workload.json of the idle-power run on this database")
parser.add_argument("--branches", help="write the clock branch of every instance to this file and stop")
args = parser.parse_args()

if not os.path.isfile(args.database):
    sys.exit(f"gated_flops: no database {args.database}")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
if db.getChip() is None:
    sys.exit(f"gated_flops: {args.database} holds no design")
block = db.getChip().getBlock()


# Clock tracing
# A clock net's branch is found by walking up through repeaters and gates to its port.
net_branches = {}


def net_branch(net):
    """(branch, port, gates on the way, problem) of a clock net."""
    key = net.getId() if net is not None else None
    if key in net_branches:
        return net_branches[key]
    if net is None:
        result = (None, None, (), "an unconnected clock net")
    elif net.getBTerms():
        port = net.getBTerms()[0].getName()
        result = (CLOCK_PORTS.get(port), port, (), None if port in CLOCK_PORTS else f"data port {port}")
    else:
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            result = (None, None, (), f"{len(drivers)} drivers on {net.getName()}")
        else:
            driver = drivers[0].getInst()
            master = driver.getMaster().getName()
            if GATE.match(master):
                branch, port, gates, problem = net_branch(driver.findITerm("CLK").getNet())
                result = (BRANCH_GATES.get(driver.getName(), branch), port, gates + (driver.getName(),), problem)
            elif REPEATER.match(master):
                inputs = [pin for pin in driver.getITerms() if pin.isInputSignal()]
                result = net_branch(inputs[0].getNet())
            else:
                result = (None, None, (), f"{master} {driver.getName()} in the clock path")
    net_branches[key] = result
    return result


instances = list(block.getInsts())
spare_classes = spares.classes_of(spares.find_groups(block))
flops = [inst for inst in instances
         if FLOP.match(inst.getMaster().getName()) and spare_classes.get(inst.getName()) != spares.FLOP]
macros = [inst for inst in instances if inst.getMaster().isBlock()]
branch_of = {}
traced = {}
for inst in flops + macros:
    pin = inst.findITerm("CLK") or inst.findITerm("A_CLK")
    traced[inst.getName()] = net_branch(pin.getNet() if pin else None)
    branch_of[inst.getName()] = traced[inst.getName()][0]

# Repeaters and gates of the clock tree take the branch of the clock that they drive
clock_cells = set()
for inst in instances:
    master = inst.getMaster().getName()
    if not (GATE.match(master) or REPEATER.match(master)):
        continue
    outputs = [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
    if outputs and outputs[0].getId() in net_branches:
        branch_of[inst.getName()] = net_branches[outputs[0].getId()][0] or "no clock"
        clock_cells.add(inst.getName())

# Data cells
# Each data cell takes the branches of the registers and ports in its fan-in, spread forward
# from the flop and macro outputs and the input ports.
if args.branches:
    masks = {}
    work = []

    def reach(net, mask):
        if net is None or net.isSpecial():
            return
        if masks.get(net.getId(), 0) | mask != masks.get(net.getId(), 0):
            masks[net.getId()] = masks.get(net.getId(), 0) | mask
            work.append(net)

    for inst in flops + macros:
        branch = branch_of[inst.getName()] or "no clock"
        for pin in inst.getITerms():
            if pin.isOutputSignal():
                reach(pin.getNet(), 1 << BRANCHES.index(branch))
    for port in block.getBTerms():
        if port.getIoType() == "INPUT" and port.getName() not in CLOCK_PORTS:
            branch = next((name for pattern, name in DATA_PORTS if pattern.match(port.getName())), "no clock")
            reach(port.getNet(), 1 << BRANCHES.index(branch))

    cell_masks = {}
    while work:
        net = work.pop()
        for pin in net.getITerms():
            inst = pin.getInst()
            name = inst.getName()
            if not pin.isInputSignal() or name in branch_of:
                continue
            mask = cell_masks.get(name, 0) | masks[net.getId()]
            if mask == cell_masks.get(name, 0):
                continue
            cell_masks[name] = mask
            for output in inst.getITerms():
                if output.isOutputSignal():
                    reach(output.getNet(), mask)

    for inst in instances:
        name = inst.getName()
        if name not in branch_of:
            mask = cell_masks.get(name, 0)
            branch_of[name] = next((branch for bit, branch in enumerate(BRANCHES) if mask >> bit & 1), "no clock")
    flop_names = {inst.getName() for inst in flops}

    # Spare cells hold still on their ties, so they get a row of their own.
    with open(args.branches, "w") as file:
        for inst in instances:
            name = inst.getName()
            spare = spare_classes.get(name) in spares.SPARE
            kind = ("spare flop" if spare_classes.get(name) == spares.FLOP else "spare" if spare
                    else "flop" if name in flop_names else "macro" if inst.getMaster().isBlock()
                    else "clock" if name in clock_cells else "physical" if PHYSICAL.match(inst.getMaster().getName())
                    else "data")
            file.write(f"{name}\t{'spare' if spare else branch_of[name] or 'no clock'}\t{kind}\n")
    print(f"gated_flops: branches of {len(instances)} instances in {args.branches}")
    sys.exit(0)

# Structure
problems = []
ungated = {}
behind_gates = 0
for inst in flops:
    branch, port, gates, problem = traced[inst.getName()]
    if problem:
        problems.append(f"{inst.getName()}: {problem}")
    elif gates:
        behind_gates += 1
    else:
        ungated[port] = ungated.get(port, 0) + 1
if not flops:
    sys.exit(f"gated_flops: no flops in {args.database}")
for problem in problems[:10]:
    print(f"FAIL trace {problem}")

print(f"database {args.database}")
for line in spares.class_lines(spare_classes):
    print(line)
counts = {branch: sum(1 for inst in flops if branch_of[inst.getName()] == branch) for branch in BRANCHES[:4]}
print("flops by branch: " + ", ".join(f"{branch} {count}" for branch, count in counts.items()))
share = 100.0 * behind_gates / len(flops)
good = share >= MINIMUM_SHARE and not problems
print(f"flops {len(flops)}, behind a clock gate {behind_gates}, ungated "
      + (", ".join(f"{count} on {port}" for port, count in sorted(ungated.items())) or "none"))
print(f"{'PASS' if good else 'FAIL'} gated share: {share:.1f}%, at least {MINIMUM_SHARE:g}%"
      f"{f', {len(problems)} clock pins not traced' if problems else ''}")

# Workload run
# A flop counts as gated in the run when its clock pin toggled more slowly than its clock port
# in the idle window, that is when a gate in front of it was seen to close.
def workload():
    if not args.activity or not os.path.isfile(args.activity):
        return "FAIL gated in the workload: no workload run given (--activity), so it is not measured"
    run = json.load(open(args.activity))
    digest = hashlib.sha256()
    with open(args.database, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    if run.get("database_sha256") != digest.hexdigest():
        return f"FAIL gated in the workload: {args.activity} is a run of another database ({run.get('database')})"
    window = run["windows"]["idle"]
    rates = run["flops"]
    missing = [inst.getName() for inst in flops if inst.getName() not in rates]
    if missing:
        return f"FAIL gated in the workload: no clock activity for {len(missing)} flops, such as {missing[:3]}"
    print(f"workload run: {run['run']}, idle window {window['from_ns']:.1f} to {window['to_ns']:.1f} ns, "
          f"clock activity from {run['tool']}")
    gated = stopped = 0
    for inst in flops:
        port = traced[inst.getName()][1]
        rate = rates[inst.getName()]["idle_hz"]
        if port in run["port_hz"] and rate < 0.99 * run["port_hz"][port]:
            gated += 1
            stopped += rate == 0
    measured = 100.0 * gated / len(flops)
    return (f"{'PASS' if measured >= MINIMUM_SHARE else 'FAIL'} gated in the workload: {gated} of {len(flops)} "
            f"flops ({measured:.1f}%) clocked below their port's rate in the idle window, {stopped} stopped "
            f"throughout, at least {MINIMUM_SHARE:g}%")


verdict = workload()
print(verdict)
sys.exit(0 if good and verdict.startswith("PASS") else 1)
