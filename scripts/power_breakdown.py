"""Power of a layout by cell kind, unit, register group, clock gate and SRAM bank."""

import argparse
import collections
import json
import os
import re
import sys

import spares

TOLERANCE_MW = 0.001
FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp_")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
FILL = re.compile(r"sg13g2_(fill|decap)_|^FILLER")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
DIODE = re.compile(r"sg13g2_antenna")
CLOCK_TREE_NAME = re.compile(r"^(core|bus)_clk_(root|trunk|buffer)_\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(place|rebuffer|split|fanout|wire|load_slew|max_length|max_cap|clone|repair)\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
READ_DATA_BUFFER_NAME = re.compile(r"\.u_macro_A_DOUT_\d+_buffer\d+$")
BANKS = (("u_core.u_xmem0", "X"), ("u_core.u_xmem1", "X"), ("u_core.u_ymem0", "Y"), ("u_core.u_ymem1", "Y"),
         ("u_core.u_pmem0", "program"), ("u_core.u_pmem1", "program"))
CLOCK_PORTS = ("core_clk", "bus_clk")
TOP_UNIT = "top level"
NO_UNIT = "no load (fill, diodes, unused)"
SPARE_UNIT = "spare flops"
PIN_SLEW_NS = 0.1
LISTED_MW = 0.02
CLOCKED_EDGES = 0.5
STILL_TOGGLES = 0.05
GATED_EDGES = 0.1
BUSY_TOGGLES = 0.2
# A write from pins held at 0 raises and drops each of its 32 data and 32 mask pins at most once.
WRITE_TRANSITIONS = 128
AGU_SET_REGISTERS = ("base_register", "modifier_register", "length_register", "last_register", "mode_register")

GROUPS = ("flops", "clock tree buffers", "clock gates", "placement and repair buffers", "port buffers",
          "other buffers and inverters", "logic", "X banks", "Y banks", "program banks", "hold buffers",
          "spare cells", "ties", "fill", "diodes")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need_files(*paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail(f"missing {' '.join(missing)}")


def plain(name):
    return name.replace("\\", "")


# Inputs
def read_signoff(folder):
    """Instance power and pin activity of sign-off's power check."""
    table = os.path.join(folder, "power", "instances.tsv")
    activity = os.path.join(folder, "activity", "activity.tcl")
    report = os.path.join(folder, "report.json")
    need_files(table, activity, report)

    power = {}
    with open(table) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table} line 1: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{table} line {number}: unparsed line {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                fail(f"{table} line {number}: the parts do not add up to total_w")
            power[fields[0]] = (fields[1], internal, switching, leakage, total)

    pins = {}
    ports = {}
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(activity) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            match = setting.match(line)
            if not match:
                if line.startswith("set "):
                    fail(f"{activity} line {number}: unparsed line {line!r}")
                continue
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                values = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{activity} line {number}: unparsed line {line!r}")
            if "." in name:
                instance, pin = name.rsplit(".", 1)
                pins[(instance, pin)] = values
            else:
                ports[name] = values
    if "core_clk" not in ports:
        fail(f"{activity} gives no activity for the port core_clk")

    figures = json.load(open(report)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} holds no power_mw")
    return power, pins, ports["core_clk"][0] / 2.0, figures


def read_window(detail, pin_file):
    """Instance power and pin activity of one window of the own power script."""
    need_files(detail, pin_file)
    power = {}
    core_hz = None
    with open(detail) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                if fields[0] == "instance" and len(fields) == 5:
                    internal, switching, leakage = (float(value) for value in fields[2:5])
                    power[plain(fields[1])] = (None, internal, switching, leakage, internal + switching + leakage)
                elif fields[0] == "port" and len(fields) == 3:
                    if fields[1] == "core_clk":
                        core_hz = float(fields[2]) / 2.0
                elif fields[0] != "clock" or len(fields) != 4:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{detail} line {number}: unparsed line {line.rstrip()!r}")
    if core_hz is None:
        fail(f"{detail} gives no rate for core_clk")
    pins = {}
    with open(pin_file) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                if fields[0] != "pin" or len(fields) != 6:
                    raise ValueError
                pins[(plain(fields[1]), fields[2])] = (float(fields[3]), float(fields[4]))
            except (ValueError, IndexError):
                fail(f"{pin_file} line {number}: unparsed line {line.rstrip()!r}")
    return power, pins, core_hz, None


# Liberty
def parse_liberty(path):
    """Groups of a Liberty file as (kind, name, attributes, children)."""
    need_files(path)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:([\w.]+)\s*\(([^)]*)\)\s*\{|(\})|([\w.]+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?'
                       r'|([\w.]+)\s*\(((?:"[^"]*"|[^)])*)\)\s*;?)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"{path}: cannot read Liberty near {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1][2][match.group(6)] = match.group(7)
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def table_value(group, slew, templates):
    """Energy of a passive or scalar power table at an input slew."""
    values = [float(value) for value in re.findall(r"[-\d.eE+]+", group[2].get("values", ""))]
    if not values:
        fail(f"power table without values in {group[1]}")
    if len(values) == 1:
        return values[0]
    index = group[2].get("index_1") or templates.get(group[1], {}).get("index_1")
    if index is None:
        fail(f"power table {group[1]} without index_1")
    points = [float(value) for value in re.findall(r"[-\d.eE+]+", index)]
    if len(points) != len(values):
        fail(f"power table {group[1]} is not one-dimensional")
    for left in range(len(points) - 1):
        if slew <= points[left + 1] or left == len(points) - 2:
            fraction = (slew - points[left]) / (points[left + 1] - points[left])
            return values[left] + fraction * (values[left + 1] - values[left])
    return values[0]


class Library:
    """Input-pin internal power of the cells in use, as (when, energy per transition in pJ)."""

    def __init__(self, paths, cells):
        self.pins = {}
        self.arcs = {}
        for path in paths:
            root = parse_liberty(path)
            library = root[3][0]
            templates = {group[1]: group[2] for group in library[3] if group[0].endswith("template")}
            for cell in library[3]:
                if cell[0] != "cell" or cell[1] not in cells:
                    continue
                for child in cell[3]:
                    if child[0] in ("pin", "bus"):
                        self.collect(cell[1], child, child[1], templates)

    def collect(self, cell, group, name, templates):
        base = re.sub(r"\[.*$", "", name)
        for child in group[3]:
            if child[0] == "pin":
                self.collect(cell, child, base, templates)
            elif child[0] == "internal_power" and "related_pin" not in child[2]:
                energies = [table_value(table, PIN_SLEW_NS, templates) for table in child[3]
                            if table[0] in ("rise_power", "fall_power")]
                if energies:
                    entry = (child[2].get("when"), sum(energies) / len(energies))
                    self.pins.setdefault((cell, base), []).append(entry)
            elif child[0] == "internal_power":
                values = [float(value) for table in child[3] if table[0] in ("rise_power", "fall_power")
                          for value in re.findall(r"[-\d.eE+]+", table[2].get("values", ""))]
                if values:
                    self.arcs.setdefault(cell, []).append(sum(values) / len(values))

    def pin_power(self, cell, pin, rate, duty_of, select=None):
        """Internal power in W of one input pin, as the timer takes it: energy times the
        probability of the when condition from independent pin duties times the rate."""
        total = 0.0
        for when, energy in self.pins.get((cell, re.sub(r"\[.*$", "", pin)), []):
            if select is not None and not select(when):
                continue
            total += energy * 1e-12 * (condition(when, duty_of) if when else 1.0) * rate
        return total


def condition(expression, duty_of):
    """Probability of a Liberty boolean expression with independent pin duties."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&|+^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1.0 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                fail(f"cannot read the condition {expression!r}")
        else:
            value = duty_of(token)
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value *= primary()
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = both()
            value = value + other - value * other if operator != "^" else value * (1 - other) + other * (1 - value)
        return value

    result = either()
    if position != len(tokens):
        fail(f"cannot read the condition {expression!r}")
    return result


# Tables
def rst_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines.append("  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1000.0:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def tables():
    import odb

    if args.signoff:
        power, pins, cycle_hz, figures = read_signoff(args.signoff)
        source = f"run {args.run}, sign-off's power check"
    else:
        power, pins, cycle_hz, figures = read_window(f"{args.window}_detail.txt", f"{args.window}_pins.txt")
        source = f"run {args.run}, own power script, window {os.path.basename(args.window)}"
    need_files(args.database, args.liberty, args.macro_liberty)
    os.makedirs(args.out, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    if db.getChip() is None:
        fail(f"{args.database} holds no design")
    block = db.getChip().getBlock()
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        fail(f"{len(missing)} database instances have no power row (such as {missing[:3]}), "
             f"{len(extra)} rows name no database instance (such as {extra[:3]})")
    cell_of = {name: inst.getMaster().getName() for name, inst in instances.items()}
    for name, row in power.items():
        if row[0] is not None and row[0] != cell_of[name]:
            fail(f"{name} is {row[0]} in the power rows and {cell_of[name]} in the database")
    total = {name: row[4] for name, row in power.items()}
    total_w = sum(total.values())
    if figures is not None and abs(total_w * 1000.0 - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the instances add up to {total_w * 1000.0:.4f} mW, report.json gives {figures['power_mw']:.4f} mW")

    def rate(name, pin):
        return pins.get((name, pin), (0.0, 0.0))[0]

    def duty(name, pin):
        return pins.get((name, pin), (0.0, 0.0))[1]

    # Connectivity
    output_nets = {}
    input_nets = {}
    for name, inst in instances.items():
        for pin in inst.getITerms():
            net = pin.getNet()
            if net is None or pin.getMTerm().getSigType() in spares.SUPPLY or net.isSpecial():
                continue
            if pin.isOutputSignal():
                output_nets.setdefault(name, []).append(net)
            elif pin.isInputSignal():
                input_nets.setdefault(name, {})[pin.getMTerm().getName()] = net

    def net_loads(net):
        return [(plain(pin.getInst().getName()), pin.getMTerm().getName()) for pin in net.getITerms()
                if pin.isInputSignal()] + [("port", port.getName()) for port in net.getBTerms()]

    def net_driver(net):
        found = [plain(pin.getInst().getName()) for pin in net.getITerms() if pin.isOutputSignal()]
        return found[0] if len(found) == 1 else None

    bank_of = {f"{prefix}.u_macro": (prefix, memory) for prefix, memory in BANKS}
    spare_classes = spares.classes_of(spares.find_groups(block))

    # Clock trees
    tree = {}
    sinks_below = collections.defaultdict(list)
    buffers_below = collections.defaultdict(list)
    gates_below = collections.defaultdict(list)
    other_clock_loads = []

    def walk(net, root, gate, level):
        for name, pin in net_loads(net):
            if name == "port":
                continue
            cell = cell_of[name]
            if REPEATER.match(cell) and pin == "A":
                tree[name] = (root, gate, level + 1)
                buffers_below[gate].append(name)
                for out in output_nets.get(name, []):
                    walk(out, root, gate, level + 1)
            elif GATE.match(cell) and pin == "CLK":
                tree[name] = (root, gate, level + 1)
                gates_below[gate].append(name)
                for out in output_nets.get(name, []):
                    walk(out, root, name, level + 1)
            elif (FLOP.match(cell) and pin == "CLK") or (name in bank_of and pin == "A_CLK"):
                sinks_below[gate].append(name)
            elif spare_classes.get(name) is None and not DIODE.match(cell):
                other_clock_loads.append(f"{name}/{pin}")

    for port in CLOCK_PORTS:
        term = block.findBTerm(port)
        if term is None or term.getNet() is None:
            fail(f"no clock port {port}")
        walk(term.getNet(), port, port, 0)
    if other_clock_loads:
        fail(f"clock nets reach cells other than repeaters, gates, flops and banks: {other_clock_loads[:5]}")

    # Groups by cell kind
    group_of = {}
    repair_patterns = set()
    for name, cell in cell_of.items():
        if name in bank_of:
            group = f"{bank_of[name][1]} banks"
        elif spares.GROUP_NAME.match(name):
            group = "spare cells"
        elif FILL.search(cell):
            group = "fill"
        elif DIODE.match(cell):
            group = "diodes"
        elif TIE.match(cell):
            group = "ties"
        elif FLOP.match(cell):
            group = "flops"
        elif GATE.match(cell):
            group = "clock gates"
        elif name in tree:
            if not CLOCK_TREE_NAME.match(name):
                fail(f"{name} ({cell}) is a repeater on a clock net without a clock tree name")
            group = "clock tree buffers"
        elif HOLD_NAME.match(name):
            group = "hold buffers"
        elif REPAIR_NAME.match(name) and REPEATER.match(cell):
            group = "placement and repair buffers"
            repair_patterns.add(re.sub(r"\d+$", "*", name))
        elif PORT_BUFFER_NAME.match(name) and REPEATER.match(cell):
            group = "port buffers"
        elif BUFFER.match(cell):
            group = "other buffers and inverters"
        else:
            group = "logic"
        group_of[name] = group
    for name in tree:
        if group_of[name] not in ("clock tree buffers", "clock gates"):
            fail(f"{name} on the clock tree falls in the group {group_of[name]}")

    group_power = collections.defaultdict(float)
    group_cells = collections.Counter()
    for name, group in group_of.items():
        group_power[group] += total[name]
        group_cells[group] += 1
    if abs(sum(group_power.values()) - total_w) * 1000.0 > TOLERANCE_MW:
        fail(f"the groups add up to {sum(group_power.values()) * 1000:.4f} mW, the instances to {total_w * 1000:.4f} mW")

    detail = collections.defaultdict(lambda: [0, 0.0])
    for name, group in group_of.items():
        key = None
        if group == "clock tree buffers":
            key = f"clock tree buffers, {cell_of[name]}"
        elif group == "other buffers and inverters" and READ_DATA_BUFFER_NAME.search(name):
            key = "other buffers and inverters, on bank read data"
        elif group == "spare cells" and spare_classes.get(name) in (spares.IN_USE, spares.FLOP_IN_USE):
            key = "spare cells, in use"
        if key:
            detail[key][0] += 1
            detail[key][1] += total[name]

    rows = []
    for group in GROUPS:
        rows.append((group, group_cells[group], mw(group_power[group]), share(group_power[group], total_w)))
        for key in sorted(detail):
            if key.startswith(group + ","):
                rows.append((f"  {key[len(group) + 2:]}", detail[key][0], mw(detail[key][1]),
                             share(detail[key][1], total_w)))
    rows.append(("total", len(cell_of), f"{total_w * 1000.0:.4f}", "100.0%"))
    outputs = {"groups.rst": rst_table(("group", "cells", "mW", "share"), rows)}
    summary = {"source": source, "total_mw": total_w * 1000.0, "cycle_hz": cycle_hz,
               "groups_mw": {group: group_power[group] * 1000.0 for group in GROUPS},
               "repair_patterns": sorted(repair_patterns)}

    if figures is not None:
        parts = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                 ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"),
                 ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
                 ("macro", "macro_power_mw"), ("pad", "pad_power_mw")]
        rows = [(label, f"{figures[key]:.3f}", share(figures[key], figures["power_mw"])) for label, key in parts]
        rows.append(("total (power_mw)", f"{figures['power_mw']:.3f}", "100.0%"))
        outputs["signoff_groups.rst"] = rst_table(("group", "mW", "share"), rows)

    # Units
    def unit_by_name(name):
        if name in bank_of:
            return bank_of[name][0]
        parts = name.split(".")
        if len(parts) == 1:
            return TOP_UNIT
        if parts[0] == "u_core" and len(parts) > 2:
            return ".".join(parts[:2])
        return parts[0]

    unit_of = {}
    for name, cell in cell_of.items():
        if FLOP.match(cell) and spares.GROUP_NAME.match(name):
            unit_of[name] = SPARE_UNIT
        elif FLOP.match(cell) or name in bank_of:
            unit_of[name] = unit_by_name(name)

    state = {}
    order = sorted(name for name in cell_of if name not in unit_of)
    for start in order:
        if start in unit_of:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in unit_of:
                continue
            if expanded:
                votes = collections.Counter()
                for net in output_nets.get(name, []):
                    for load, pin in net_loads(net):
                        votes[TOP_UNIT if load == "port" else unit_of[load]] += 1
                votes.pop(NO_UNIT, None)
                unit_of[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else NO_UNIT
                continue
            if state.get(name) == "open":
                fail(f"a loop of cells through {name}")
            state[name] = "open"
            stack.append((name, True))
            for net in output_nets.get(name, []):
                for load, pin in net_loads(net):
                    if load != "port" and load not in unit_of:
                        if state.get(load) == "open":
                            fail(f"a loop of cells through {load}")
                        stack.append((load, False))

    columns = ("flops", "clock", "logic", "banks")
    unit_power = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    unit_flops = collections.Counter()
    for name, unit in unit_of.items():
        group = group_of[name]
        if group == "flops" or spare_classes.get(name) == spares.FLOP_IN_USE:
            column = "flops"
            unit_flops[unit] += 1
        elif group in ("clock tree buffers", "clock gates"):
            column = "clock"
        elif name in bank_of:
            column = "banks"
        else:
            column = "logic"
        unit_power[unit][column] += total[name]
    rows = []
    for unit in sorted(unit_power, key=lambda unit: -sum(unit_power[unit].values())):
        figures_unit = unit_power[unit]
        unit_total = sum(figures_unit.values())
        rows.append((unit, unit_flops[unit], *(mw(figures_unit[column]) for column in columns), mw(unit_total),
                     share(unit_total, total_w)))
    unit_sum = sum(sum(figures_unit.values()) for figures_unit in unit_power.values())
    if abs(unit_sum - total_w) * 1000.0 > TOLERANCE_MW:
        fail(f"the units add up to {unit_sum * 1000:.4f} mW, the instances to {total_w * 1000:.4f} mW")
    rows.append(("total", sum(unit_flops.values()), *(mw(sum(unit_power[unit][column] for unit in unit_power))
                                                      for column in columns), f"{total_w * 1000:.4f}", "100.0%"))
    outputs["units.rst"] = rst_table(("unit", "flops", "flops mW", "clock tree mW", "logic mW", "banks mW",
                                      "total mW", "share"), rows)
    summary["units_mw"] = {unit: sum(figures_unit.values()) * 1000.0 for unit, figures_unit in unit_power.items()}

    # Register groups
    library = Library([args.liberty, args.macro_liberty], set(cell_of.values()))

    def register_group(name):
        return re.sub(r"_reg$", "", re.sub(r"\[\d+\]", "", name))

    def flop_pin_power(name, pin):
        return library.pin_power(cell_of[name], pin, rate(name, pin), lambda other: duty(name, other))

    flops = sorted(name for name, group in group_of.items() if group == "flops")
    registers = collections.defaultdict(list)
    for name in flops:
        registers[register_group(name)].append(name)
    rows = []
    register_summary = {}
    flop_total = sum(total[name] for name in flops)
    rest = collections.Counter()
    noted = collections.defaultdict(collections.Counter)
    for group_name in sorted(registers, key=lambda group_name: -sum(total[name] for name in registers[group_name])):
        members = registers[group_name]
        watts = sum(total[name] for name in members)
        edges = sum(rate(name, "CLK") for name in members) / len(members) / (2.0 * cycle_hz)
        d_toggles = sum(rate(name, "D") for name in members) / len(members) / cycle_hz
        q_toggles = sum(rate(name, "Q") for name in members) / len(members) / cycle_hz
        d_power = sum(flop_pin_power(name, "D") for name in members)
        clock_power = sum(flop_pin_power(name, "CLK") for name in members)
        note = ""
        if edges >= CLOCKED_EDGES and q_toggles < STILL_TOGGLES:
            note = "clocked, Q still"
        elif edges < GATED_EDGES and d_toggles >= BUSY_TOGGLES:
            note = "gated, D busy"
        if note:
            noted[note].update({"groups": 1, "flops": len(members), "uw": 1e6 * watts, "clock_uw": 1e6 * clock_power,
                                "d_uw": 1e6 * d_power})
        register_summary[group_name] = {"flops": len(members), "mw": watts * 1000.0, "edges": edges,
                                        "d_toggles": d_toggles, "q_toggles": q_toggles,
                                        "d_pin_mw": d_power * 1000.0, "clock_pin_mw": clock_power * 1000.0,
                                        "note": note}
        if watts * 1000.0 >= LISTED_MW:
            rows.append((group_name, len(members), mw(watts), f"{1e6 * watts / len(members):.2f}", f"{edges:.3f}",
                         f"{d_toggles:.3f}", f"{q_toggles:.3f}", mw(clock_power), mw(d_power), note))
        else:
            rest.update({"groups": 1, "flops": len(members), "uw": 1e6 * watts, "clock_uw": 1e6 * clock_power,
                         "d_uw": 1e6 * d_power, note: 1})
    rows.append((f"{rest['groups']} groups under {LISTED_MW} mW", rest["flops"], f"{rest['uw'] / 1000.0:.3f}",
                 f"{rest['uw'] / max(1, rest['flops']):.2f}", "", "", "", f"{rest['clock_uw'] / 1000.0:.3f}",
                 f"{rest['d_uw'] / 1000.0:.3f}", ", ".join(f"{rest[note]} {note}" for note in noted if rest[note])))
    rows.append(("total", len(flops), mw(flop_total), f"{1e6 * flop_total / len(flops):.2f}", "", "", "",
                 mw(sum(flop_pin_power(name, "CLK") for name in flops)),
                 mw(sum(flop_pin_power(name, "D") for name in flops)), ""))
    summary["notes"] = {note: dict(figures_note) for note, figures_note in noted.items()}
    outputs["registers.rst"] = rst_table(("register group", "flops", "mW", "uW per flop", "clock edges per cycle",
                                          "D toggles per cycle", "Q toggles per cycle", "CLK pin mW", "D pin mW",
                                          "note"), rows)
    summary["registers"] = register_summary

    # Pin model check
    # The flop's CLK and D pin energies are taken at one slew, so they are held against the
    # flops whose internal power is all on one of those pins.
    deviation = {}
    for pin, quiet in (("D", ("CLK", "Q", "SCD", "SCE", "RESET_B")), ("CLK", ("D", "Q", "SCD", "SCE", "RESET_B"))):
        measured = modelled = 0.0
        for name in flops:
            if rate(name, pin) > 0.0 and all(rate(name, other) == 0.0 for other in quiet):
                measured += power[name][1]
                modelled += flop_pin_power(name, pin)
        deviation[pin] = 100.0 * (modelled - measured) / measured if measured else None
    summary["pin_model_deviation_pct"] = deviation

    # Clock gates
    flop_group = {name: register_group(name) for name in flops}
    rows = []
    gate_summary = {}
    gates = sorted(name for name in cell_of if GATE.match(cell_of[name]))
    if len(gates) != sum(len(below) for below in gates_below.values()):
        fail(f"{len(gates)} clock gates in the database, {sum(len(below) for below in gates_below.values())} "
             f"on the clock trees")
    for gate in gates:
        below = sinks_below[gate]
        members = [name for name in below if name in flop_group]
        names = collections.Counter(flop_group[name] for name in members)
        names.update(bank_of[name][0] for name in below if name in bank_of)
        flops_w = sum(total[name] for name in members)
        buffers_w = sum(total[name] for name in buffers_below[gate])
        open_share = rate(gate, "GCLK") / (2.0 * cycle_hz)
        listed = ", ".join(f"{group_name} ({count})" for group_name, count in names.most_common(2))
        if len(names) > 2:
            listed += f" and {len(names) - 2} more"
        gate_summary[gate] = {"parent": tree[gate][1], "flops": len(members), "groups": dict(names),
                              "open": open_share, "flops_mw": flops_w * 1000.0, "buffers_mw": buffers_w * 1000.0,
                              "gate_mw": total[gate] * 1000.0, "gates_below": len(gates_below[gate]),
                              "buffers": len(buffers_below[gate])}
        rows.append((gate, tree[gate][1], listed or "-", len(members), len(gates_below[gate]), f"{open_share:.3f}",
                     mw(flops_w), len(buffers_below[gate]), mw(buffers_w), mw(total[gate])))
    rows.sort(key=lambda row: (-sum(float(row[column]) for column in (6, 8, 9)), row[0]))
    outputs["gates.rst"] = rst_table(("gate", "fed from", "register groups below", "flops", "gates below",
                                      "open share", "flops mW", "buffers", "buffers mW", "gate mW"), rows)
    summary["gates"] = gate_summary

    # Clock tree buffers by level and size
    # The level counts the repeaters and gates from the clock port, the cell itself included.
    # A size's energy is the mean of its output arc's internal power table, so the estimate
    # for one size smaller scales each buffer's internal power by the ratio of those means.
    sizes = sorted({cell_of[name] for name in tree if group_of[name] == "clock tree buffers"},
                   key=lambda cell: int(cell.rsplit("_", 1)[1]))

    def arc_energy(cell):
        if not library.arcs.get(cell):
            fail(f"{args.liberty} has no output internal power for {cell}")
        return sum(library.arcs[cell]) / len(library.arcs[cell])

    smaller = {}
    for cell in sizes:
        size = int(cell.rsplit("_", 1)[1])
        candidate = f"{cell.rsplit('_', 1)[0]}_{size // 2}"
        smaller[cell] = arc_energy(candidate) / arc_energy(cell) if size > 1 and candidate in library.arcs else 1.0
    levels = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0]))
    for name, (root, gate, level) in tree.items():
        if group_of[name] != "clock tree buffers":
            continue
        entry = levels[(root, level)][cell_of[name]]
        entry[0] += 1
        entry[1] += power[name][1]
        entry[2] += power[name][2] + power[name][3]
    rows = []
    clock_internal = clock_rest = clock_smaller = 0.0
    for key in sorted(levels):
        entries = levels[key]
        internal = sum(entry[1] for entry in entries.values())
        rest = sum(entry[2] for entry in entries.values())
        saved = sum(entry[1] * (1.0 - smaller[cell]) for cell, entry in entries.items())
        clock_internal += internal
        clock_rest += rest
        clock_smaller += saved
        rows.append((*key, *(f"{entries[cell][0]} / {mw(entries[cell][1])}" if cell in entries else "-"
                             for cell in sizes), mw(internal), mw(rest), mw(saved)))
    rows.append(("total", "", *(f"{sum(levels[key][cell][0] for key in levels if cell in levels[key])} / "
                                f"{mw(sum(levels[key][cell][1] for key in levels if cell in levels[key]))}"
                                for cell in sizes), mw(clock_internal), mw(clock_rest), mw(clock_smaller)))
    outputs["clock_levels.rst"] = rst_table(("clock", "level", *(f"{cell} buffers / internal mW" for cell in sizes),
                                             "internal mW", "switching and leakage mW",
                                             "one size smaller saves mW"), rows)
    summary["clock_levels"] = {f"{root} {level}": {cell: entry[:] for cell, entry in entries.items()}
                               for (root, level), entries in levels.items()}
    summary["clock_smaller_ratio"] = smaller

    # Banks
    macro_cell = cell_of[next(iter(bank_of))]
    pin_groups = ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN")
    energy_rows = []
    for label, when in (("read", "A_MEN & !A_WEN & A_REN"), ("write", "A_MEN & A_WEN & !A_REN"),
                        ("clock edge, bank disabled", "!A_MEN & !A_WEN & A_REN")):
        found = [energy for condition_text, energy in library.pins.get((macro_cell, "A_CLK"), [])
                 if condition_text and re.sub(r"\s+", "", condition_text) == re.sub(r"\s+", "", when)]
        if len(found) != 1:
            fail(f"{args.macro_liberty} has no single A_CLK energy when {when}")
        energy_rows.append((label, f"A_CLK rise, {when}", f"{2.0 * found[0]:.4f}"))
    for group in pin_groups:
        for enabled in ("A_MEN", "!A_MEN"):
            found = [energy for condition_text, energy in library.pins.get((macro_cell, group), [])
                     if (condition_text or "").replace(" ", "") == enabled]
            if group == "A_MEN":
                found = [energy for condition_text, energy in library.pins.get((macro_cell, group), [])]
                enabled = "any"
            if len(found) != 1:
                fail(f"{args.macro_liberty} has no single {group} energy when {enabled}")
            energy_rows.append((f"{group} toggle, one bit", enabled, f"{found[0]:.4f}"))
            if group == "A_MEN":
                break
    outputs["bank_energy.rst"] = rst_table(("event", "condition", "pJ"), energy_rows)

    bank_rows = []
    split_rows = []
    bank_summary = {}
    for name, (prefix, memory) in sorted(bank_of.items(), key=lambda item: item[1]):
        def duty_of(pin, name=name):
            return duty(name, pin)

        bits = collections.defaultdict(list)
        for inst_name, pin in pins:
            if inst_name == name:
                bits[re.sub(r"\[.*$", "", pin)].append(pin)
        toggles = {group: sum(rate(name, pin) for pin in bits[group]) / cycle_hz for group in pin_groups}
        accesses = duty(name, "A_MEN")
        writes = duty(name, "A_WEN")
        clock_rate = rate(name, "A_CLK")
        cell = cell_of[name]

        def clock_part(select):
            return library.pin_power(cell, "A_CLK", clock_rate, duty_of, select)

        accessed = clock_part(lambda when: bool(when) and not re.search(r"!\s*A_MEN", when))
        disabled = clock_part(lambda when: bool(when) and bool(re.search(r"!\s*A_MEN", when)))
        pin_parts = {group: sum(library.pin_power(cell, pin, rate(name, pin), duty_of) for pin in bits[group])
                     for group in pin_groups}
        internal, switching, leakage = power[name][1:4]
        modelled = accessed + disabled + sum(pin_parts.values())
        bank_summary[prefix] = {"memory": memory, "accesses": accesses, "writes": writes, "toggles": toggles,
                                "mw": total[name] * 1000.0, "accessed_mw": accessed * 1000.0,
                                "disabled_mw": disabled * 1000.0,
                                "pins_mw": {group: value * 1000.0 for group, value in pin_parts.items()},
                                "switching_mw": switching * 1000.0, "leakage_mw": leakage * 1000.0,
                                "internal_mw": internal * 1000.0, "unexplained_mw": (internal - modelled) * 1000.0}
        bank_rows.append((prefix, f"{accesses:.3f}", f"{writes:.4f}",
                          *(f"{toggles[group]:.3f}" for group in ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN")),
                          mw(total[name])))
        split_rows.append((prefix, mw(accessed), mw(disabled), *(mw(pin_parts[group]) for group in pin_groups),
                           mw(switching), mw(leakage), mw(internal - modelled), mw(total[name])))
    outputs["banks.rst"] = rst_table(("bank", "accesses per cycle (A_MEN duty)", "writes per cycle (A_WEN duty)",
                                      "A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "mW"), bank_rows)
    outputs["bank_split.rst"] = rst_table(("bank", "reads and writes mW", "disabled edges mW", "A_ADDR mW",
                                           "A_DIN mW", "A_BM mW", "A_MEN mW", "A_WEN mW", "A_REN mW",
                                           "A_DOUT switching mW", "leakage mW", "not explained mW", "total mW"),
                                          split_rows)
    summary["banks"] = bank_summary

    # Predicted savings
    def net_switching(targets):
        """Switching power of the nets at the target pins, a net that also feeds other pins
        counted by its share of loads."""
        nets = {}
        for name, pin in targets:
            net = input_nets.get(name, {}).get(pin)
            if net is not None:
                nets[net.getId()] = net
        watts = 0.0
        for net in nets.values():
            driver = net_driver(net)
            if driver is None:
                continue
            fed = net_loads(net)
            watts += power[driver][2] * sum(1 for load in fed if load in targets) / len(fed) / len(output_nets[driver])
        return watts

    def cone(targets):
        """Cells whose every load is one of the target pins or an input of a cell in the cone."""
        members = set()
        inside = set(targets)
        frontier = {target[0] for target in targets}
        while frontier:
            candidates = set()
            for name in frontier:
                for pin, net in input_nets.get(name, {}).items():
                    driver = net_driver(net) if (name, pin) in inside else None
                    if driver and driver not in members and group_of[driver] not in ("flops", "X banks", "Y banks",
                                                                                      "program banks"):
                        candidates.add(driver)
            frontier = set()
            for candidate in candidates:
                if all(load in inside for net in output_nets.get(candidate, []) for load in net_loads(net)):
                    members.add(candidate)
                    inside.update((candidate, pin) for pin in input_nets.get(candidate, {}))
                    frontier.add(candidate)
        return members

    def further(targets):
        """Power of the logic that feeds only the target pins, less the switching of the
        target nets themselves."""
        members = cone(targets)
        target_set = set(targets)
        watts = 0.0
        for name in members:
            feeds_targets = all(load in target_set for net in output_nets[name] for load in net_loads(net))
            watts += power[name][1] + (0.0 if feeds_targets else power[name][2])
        return len(members), watts

    savings = {}
    data_pins = {(name, pin) for name, (prefix, memory) in bank_of.items() if memory in ("X", "Y")
                 for pin in input_nets.get(name, {}) if re.match(r"A_(DIN|BM)\[", pin)}
    pin_watts = sum(bank_summary[bank_of[name][0]]["pins_mw"][group] / 1000.0 for name, (prefix, memory)
                    in bank_of.items() if memory in ("X", "Y") for group in ("A_DIN", "A_BM"))
    nets_watts = net_switching(data_pins)
    writes = sum(bank_summary[prefix]["writes"] for prefix, memory in BANKS if memory in ("X", "Y"))
    toggle_energy = max(energy for group in ("A_DIN", "A_BM") for when, energy in library.pins[(macro_cell, group)])
    kept = writes * WRITE_TRANSITIONS * toggle_energy * 1e-12 * cycle_hz
    cells, cone_watts = further(data_pins)
    savings["M1"] = {"pins_mw": pin_watts * 1000.0, "nets_mw": nets_watts * 1000.0, "kept_mw": kept * 1000.0,
                     "further_cells": cells, "further_mw": cone_watts * 1000.0,
                     "mw": (pin_watts + nets_watts - kept) * 1000.0}

    agu_flops = [name for name in flops if re.match(r"u_core\.u_[xy]_agu\.", name)]
    set_flops = [name for name in agu_flops if any(f".{register}" in name for register in AGU_SET_REGISTERS)]
    index_flops = [name for name in agu_flops if ".index_register" in name]
    set_d = sum(flop_pin_power(name, "D") * (1.0 - min(1.0, rate(name, "CLK") / (2.0 * cycle_hz)))
                for name in set_flops)
    set_pins = {(name, "D") for name in set_flops}
    nets_watts = net_switching(set_pins)
    cells, cone_watts = further(set_pins)
    savings["M2"] = {"d_pin_mw": set_d * 1000.0, "nets_mw": nets_watts * 1000.0, "further_cells": cells,
                     "further_mw": cone_watts * 1000.0, "flops": len(set_flops),
                     "mw": (set_d + nets_watts) * 1000.0}

    read_rows = []
    m3 = 0.0
    for port in ("x", "y"):
        for bank in (0, 1):
            members_bank = [name for name in flops
                            if re.match(rf"u_core\.u_{port}_port\.read_register\[{bank}\]\[\d+\]_reg$", name)]
            if not members_bank:
                fail(f"no read registers of u_core.u_{port}_port bank {bank}")
            macro = f"u_core.u_{port}mem{bank}.u_macro"
            edges = sum(rate(name, "CLK") for name in members_bank) / len(members_bank) / (2.0 * cycle_hz)
            reads = duty(macro, "A_MEN") - duty(macro, "A_WEN")
            idle_share = max(0.0, (edges - reads) / edges) if edges else 0.0
            clock_pins = sum(flop_pin_power(name, "CLK") for name in members_bank)
            feeding = {gate for gate in gates if set(members_bank) & set(sinks_below[gate])}
            tree_watts = 0.0
            for gate in feeding:
                fraction = len(set(members_bank) & set(sinks_below[gate])) / max(1, len(sinks_below[gate]))
                tree_watts += fraction * (sum(total[name] for name in buffers_below[gate]) + power[gate][2])
            saved = idle_share * (clock_pins + tree_watts)
            m3 += saved
            read_rows.append({"registers": f"u_core.u_{port}_port.read_register[{bank}]", "edges": edges,
                              "reads": reads, "idle_share": idle_share, "clock_pins_mw": clock_pins * 1000.0,
                              "tree_mw": tree_watts * 1000.0, "gates": sorted(feeding), "mw": saved * 1000.0})
    savings["M3"] = {"banks": read_rows, "mw": m3 * 1000.0}

    index_d = sum(flop_pin_power(name, "D") * (1.0 - min(1.0, rate(name, "CLK") / (2.0 * cycle_hz)))
                  for name in index_flops)
    savings["M4"] = {"flops": len(index_flops), "mw": index_d * 1000.0}
    savings["M5"] = {"internal_mw": clock_internal * 1000.0, "smaller_mw": clock_smaller * 1000.0,
                     "by_size_mw": {cell: 1000.0 * sum(levels[key][cell][1] for key in levels if cell in levels[key])
                                    for cell in sizes}, "mw": clock_smaller * 1000.0}
    summary["savings"] = savings

    rows = [("M1", "X and Y bank A_DIN and A_BM toggles and the switching of their nets, less the toggles "
                   "that writes keep", f"{savings['M1']['mw']:.3f}"),
            ("M2", f"D toggles of the {len(set_flops)} AGU base, modifier, length, last and mode flops while "
                   "unclocked, and the switching of the nets at those D pins", f"{savings['M2']['mw']:.3f}"),
            ("M3", "clock edges of the X and Y read registers without a read of their own bank, with their "
                   "share of the gated clock tree", f"{savings['M3']['mw']:.3f}"),
            ("M4", f"D toggles of the {len(index_flops)} AGU index flops while unclocked",
             f"{savings['M4']['mw']:.3f}"),
            ("M5", f"clock tree buffers each one size smaller, of {savings['M5']['internal_mw']:.3f} mW internal "
                   "power", f"{savings['M5']['mw']:.3f}")]
    outputs["savings.rst"] = rst_table(("measure", "what is counted", "mW"), rows)

    for file_name, text in outputs.items():
        with open(os.path.join(args.out, file_name), "w") as file:
            file.write(f".. Generated by scripts/power_breakdown.py from {source}\n\n" + text)
    with open(os.path.join(args.out, "summary.json"), "w") as file:
        json.dump(summary, file, indent=1)
    for file_name in outputs:
        print(f"--- {file_name}")
        print(outputs[file_name])
    print(f"pin model against the flops with one active pin: {deviation}")
    print(f"power_breakdown: {len(cell_of)} instances, {total_w * 1000.0:.4f} mW, tables in {args.out}")


parser = argparse.ArgumentParser()
parser.add_argument("database")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--signoff", help="folder of sign-off's power check")
source.add_argument("--window", help="WORK/NAME of a window of the own power script")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty of the power corner")
parser.add_argument("--macro-liberty", required=True, help="SRAM Liberty of the power corner")
parser.add_argument("--out", required=True, help="folder for the tables")
parser.add_argument("--run", required=True, help="name of the run that the tables come from")
args = parser.parse_args()
tables()
