#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

UNITS = ["u_xbar_alloc", "u_drain_engine", "u_command_fifo", "u_drain_fifo", "u_response_fifo",
         "u_core_regs", "u_config_decoder", "u_readout_framer", "u_stream_out", "u_reset_control"]
BOUNDARY = "boundary"
CLOCK_TREE = "clock tree"
REPAIR = "repair and port buffers"
ANTENNA = "antenna diodes"
UNIT_ORDER = UNITS + [BOUNDARY, CLOCK_TREE, REPAIR, ANTENNA]

KIND_ORDER = ["registers", "clock gates", "clock tree", "repair buffers", "antenna diodes", "combinational"]
CLOCKS = ["clk_core", "clk_link"]

# Register groups, by unit and name. Each pattern also takes the gated form,
# in which the register sits in a gated_register instance.
REGISTER_GROUPS = [
    ("queue entries", {"u_xbar_alloc"}, r"\bentry_(address|charge)\b|\bu_entry\b"),
    ("frame buffers", {"u_drain_engine"}, r"\bbin_(sum|count)\b|\bu_bin\b"),
    ("FIFO storage", {"u_command_fifo", "u_drain_fifo", "u_response_fifo"}, r"\bstorage\b|\bu_word\b"),
    ("drained words", {BOUNDARY}, r"^(rd_sum|rd_count)\b|\bu_rd_word\b"),
    ("configuration buses", {BOUNDARY}, r"^(lane_cfg_wdata|lane_cfg_addr|cfg_rdata)\b|\bu_cfg_(request|response)\b"),
]
GROUP_ORDER = [group for group, _, _ in REGISTER_GROUPS] + ["other"]

REPAIR_FAMILIES = [
    ("rebuffer", r"rebuffer\d+"),
    ("fanout", r"fanout\d+"),
    ("load_slew", r"load_slew\d+"),
    ("eco_hold", r"eco_hold\d+"),
    ("hold", r"hold\d+"),
    ("input", r"input\d+"),
    ("output", r"output\d+|\w+_buffer"),
    ("remap", r"remap\d+"),
]

REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
TIE_CELL = re.compile(r"sg13g2_tie")
ANTENNA_CELL = re.compile(r"sg13g2_antenna")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|tap)|filler|tapcell|decap", re.I)
STANDARD_CELL = re.compile(r"sg13g2_")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_PCT = 0.5


class Failure(Exception):
    pass


# INSTANCE POWER

def read_power(path):
    if not path.is_file():
        raise Failure(f"no power table {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}:1: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, 2):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: the line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields instead of {len(COLUMNS)}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power is not a number")
            if not all(math.isfinite(value) for value in watts):
                raise Failure(f"{path}:{number}: a power is not finite")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_report(path):
    if not path.is_file():
        raise Failure(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        block = power["figures"]["power_mw"]["value"]
        macros = power["figures"]["macro_power_mw"]["value"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} has no power_mw and macro_power_mw of the power check")
    run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    run = run.split(" on the ", 1)[-1] if " on the " in run else ""
    return block, macros, run


# NETLIST

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Netlist:
    def __init__(self):
        self.instances = {}  # name: (cell, [(pin, net)])
        self.inputs = []
        self.outputs = []


def read_netlist(path, top):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text = COMMENT.sub(lambda match: "\n" * match[0].count("\n"), path.read_text())
    tokens = []
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped, line))
        elif word is not None:
            tokens.append(("name", word, line))
        elif number is not None:
            tokens.append(("number", number, line))
        else:
            tokens.append(("mark", mark, line))
    tokens.append(("end", "", line))
    modules = _parse(tokens, path)
    if top not in modules:
        raise Failure(f"{path} has no module {top}")
    return modules[top]


def _parse(tokens, path):
    position = 0

    def peek():
        return tokens[position]

    def take(kind=None, value=None):
        nonlocal position
        token = tokens[position]
        if token[0] == "end":
            raise Failure(f"{path}:{token[2]}: the netlist ends early")
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise Failure(f"{path}:{token[2]}: expected {value or kind}, found '{token[1]}'")
        position += 1
        return token[1]

    def bit_range():
        take("mark", "[")
        high = int(take("number"))
        take("mark", ":")
        low = int(take("number"))
        take("mark", "]")
        return high, low

    def bits_of(name, ranges):
        if name not in ranges:
            return [name]
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(ranges):
        kind, value, _ = peek()
        if kind == "mark" and value == "{":
            take()
            bits = expression(ranges)
            while peek()[1] == ",":
                take()
                bits += expression(ranges)
            take("mark", "}")
            return bits
        if kind == "number":
            take()
            width = int(value.split("'")[0] or 32) if "'" in value else 32
            return [None] * width
        name = take("name")
        if peek()[1] != "[":
            return bits_of(name, ranges)
        take("mark", "[")
        high = int(take("number"))
        if peek()[1] == ":":
            take()
            low = int(take("number"))
            take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        take("mark", "]")
        return [f"{name}[{high}]"]

    modules = {}
    while peek()[0] != "end":
        take("name", "module")
        module = Netlist()
        modules[take("name")] = module
        while take() != ";":
            pass
        ranges = {}
        aliases = {}
        while peek()[1] != "endmodule":
            if peek()[0] == "end":
                raise Failure(f"{path}: the netlist ends inside a module")
            keyword = take("name")
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = bit_range() if peek()[1] == "[" else None
                while True:
                    name = take("name")
                    if span:
                        ranges[name] = span
                    if keyword in ("input", "inout"):
                        module.inputs += bits_of(name, ranges)
                    if keyword in ("output", "inout"):
                        module.outputs += bits_of(name, ranges)
                    if take("mark") == ";":
                        break
            elif keyword == "assign":
                left = expression(ranges)
                take("mark", "=")
                right = expression(ranges)
                take("mark", ";")
                if len(left) != len(right):
                    raise Failure(f"{path}:{peek()[2]}: an assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        aliases[target] = source
            else:
                cell = keyword
                if peek()[1] == "#":
                    raise Failure(f"{path}:{peek()[2]}: parameters on an instance of {cell}")
                name = take("name")
                take("mark", "(")
                pins = []
                while peek()[1] != ")":
                    take("mark", ".")
                    pin = take("name")
                    take("mark", "(")
                    bits = expression(ranges) if peek()[1] != ")" else []
                    take("mark", ")")
                    if len(bits) == 1:
                        pins.append((pin, bits[0]))
                    else:
                        pins += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                    if peek()[1] == ",":
                        take()
                take("mark", ")")
                take("mark", ";")
                if name in module.instances:
                    raise Failure(f"{path}: {name} is placed twice")
                module.instances[name] = (cell, [(pin, net) for pin, net in pins if net is not None])
        take("name", "endmodule")
        if aliases:
            _join(module, aliases)
    return modules


def _join(module, aliases):
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net
    for name, (cell, pins) in module.instances.items():
        module.instances[name] = (cell, [(pin, root(net)) for pin, net in pins])
    module.inputs = [root(net) for net in module.inputs]
    module.outputs = [root(net) for net in module.outputs]


# CONNECTIVITY

class Graph:
    def __init__(self, netlist):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for port in netlist.inputs:
            self.drivers[port].append((None, port))
        for port in netlist.outputs:
            self.loads[port].append((None, port))
        undecided = []
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins:
                if not STANDARD_CELL.match(cell):
                    undecided.append((name, pin, net))
                elif pin in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)

        # A partition pin drives its net when no port or cell does.
        driven = set(self.drivers)
        for name, pin, net in undecided:
            if net in driven:
                self.loads[net].append((name, pin))
                self.inputs[name].append(net)
            else:
                self.drivers[net].append((name, pin))
                self.outputs[name].append(net)


def unit_of_name(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    first = re.sub(r"\[\d+\]$", "", first)
    return first if first in UNITS and first != name else None


def owner_of_register(name):
    """The unit of a register or clock gate, the boundary for the top's own, None if neither."""
    parts = re.split(r"[./]", name, maxsplit=1)
    if len(parts) == 1:
        return BOUNDARY
    first = re.sub(r"\[\d+\]$", "", parts[0])
    if first in UNITS:
        return first
    return BOUNDARY if first.startswith("gen_") else None


def register_group(unit, name):
    for group, units, pattern in REGISTER_GROUPS:
        if unit in units and re.search(pattern, name):
            return group
    return "other"


def repair_family(name):
    for family, pattern in REPAIR_FAMILIES:
        if re.fullmatch(pattern, name):
            return family
    return None


def majority(names, order=UNIT_ORDER):
    if not names:
        return None
    counts = collections.Counter(names)
    return min(counts, key=lambda name: (-counts[name], order.index(name)))


def trace_clocks(netlist, graph, cells):
    """The cells each clock passes from its port to the register clock pins."""
    tree = {}
    clocked = {}
    pins = collections.Counter()
    for clock in CLOCKS:
        if clock not in netlist.inputs:
            raise Failure(f"the netlist has no clock port {clock}")
        nets = [clock]
        seen = {clock}
        while nets:
            net = nets.pop()
            for name, pin in graph.loads.get(net, []):
                if name is None:
                    continue
                cell = cells[name]
                if REGISTER_CELL.match(cell) and pin in CLOCK_PINS:
                    clocked[name] = clock
                    continue
                if BUFFER_CELL.match(cell) and pin == "A":
                    tree.setdefault(name, clock)
                elif not (CLOCK_GATE_CELL.match(cell) and pin == "CLK"):
                    pins[clock, cell] += 1
                    continue
                for output in graph.outputs[name]:
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
    return tree, clocked, pins


def gated_registers(graph, cells, gate):
    found = []
    nets = list(graph.outputs[gate])
    seen = set(nets)
    while nets:
        for name, pin in graph.loads.get(nets.pop(), []):
            if name is None:
                continue
            if REGISTER_CELL.match(cells[name]) and pin in CLOCK_PINS:
                found.append(name)
            elif BUFFER_CELL.match(cells[name]) and pin == "A":
                for output in graph.outputs[name]:
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
    return found


def cones(graph, through, ends, forward):
    """For each cell passed through, the registers and gates that its cone reaches."""
    memo = {}
    for start in through:
        stack = [(start, False)]
        busy = set()
        while stack:
            name, ready = stack.pop()
            if name in memo:
                continue
            neighbours = _neighbours(graph, name, forward)
            if not ready:
                busy.add(name)
                stack.append((name, True))
                stack += [(other, False) for other, _ in neighbours
                          if other in through and other not in memo and other not in busy]
                continue
            busy.discard(name)
            reached = set()
            parts = []
            for other, pin in neighbours:
                if other in through:
                    parts.append(memo.get(other, frozenset()))
                elif other in ends and (not forward or pin == ends[other]):
                    reached.add(other)
            if not reached and len(parts) == 1:
                memo[name] = parts[0]
            else:
                memo[name] = frozenset(reached.union(*parts))
    return memo


def _neighbours(graph, name, forward):
    found = []
    if forward:
        for net in graph.outputs[name]:
            found += graph.loads.get(net, [])
    else:
        for net in graph.inputs[name]:
            found += graph.drivers.get(net, [])
    return found


# CLASSIFICATION

def classify(netlist, power):
    cells = {name: cell for name, (cell, _) in netlist.instances.items()}
    missing = [name for name, (cell, _) in power.items() if name not in cells and not PHYSICAL_CELL.search(cell)]
    if missing:
        raise Failure(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    unpowered = [name for name in cells if name not in power]
    if unpowered:
        raise Failure(f"{len(unpowered)} instances of the netlist have no power, such as {unpowered[0]}")
    differ = [name for name, cell in cells.items() if power[name][0] != cell]
    if differ:
        raise Failure(f"{len(differ)} instances have another cell in the power table, such as {differ[0]}")

    graph = Graph(netlist)
    tree, clocked, clock_pins = trace_clocks(netlist, graph, cells)

    place = {}  # name: (unit, kind, group)
    excluded = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, watts) in power.items():
        if PHYSICAL_CELL.search(cell) or not STANDARD_CELL.match(cell):
            excluded[cell][0] += 1
            excluded[cell][1] += watts[3]
        elif ANTENNA_CELL.match(cell):
            place[name] = (ANTENNA, "antenna diodes", "")
        elif name in tree:
            place[name] = (CLOCK_TREE, "clock tree", tree[name])
        elif REGISTER_CELL.match(cell):
            unit = owner_of_register(name)
            if unit is None:
                raise Failure(f"the register {name} is in no known unit")
            place[name] = (unit, "registers", register_group(unit, name))
        elif repair_family(name):
            place[name] = (REPAIR, "repair buffers", repair_family(name))

    for gate in [name for name in cells if CLOCK_GATE_CELL.match(cells[name])]:
        registers = gated_registers(graph, cells, gate)
        unit = owner_of_register(gate)
        if re.fullmatch(r"[^./]+", gate):
            unit = majority([place[name][0] for name in registers]) or BOUNDARY
        if unit is None:
            raise Failure(f"the clock gate {gate} is in no known unit")
        group = majority([place[name][2] for name in registers if place[name][0] == unit], GROUP_ORDER)
        place[gate] = (unit, "clock gates", group or "other")

    # Unnamed logic goes by its cones, as the rule printed with the table says.
    logic = {name for name in cells if name not in place and STANDARD_CELL.match(cells[name])
             and not PHYSICAL_CELL.search(cells[name])}
    through = logic | {name for name, where in place.items() if where[1] == "repair buffers"}
    enables = {name: "D" if where[1] == "registers" else "GATE" for name, where in place.items()
               if where[1] in ("registers", "clock gates")}
    fanout = cones(graph, through, enables, forward=True)
    sources = {name: None for name, where in place.items() if where[1] == "registers"}
    fanin = None
    partitions = {name for name, cell in cells.items() if not STANDARD_CELL.match(cell)}
    unplaced = []
    for name in sorted(logic):
        unit = unit_of_name(name) or majority([place[other][0] for other in fanout[name]])
        if unit is None:
            if fanin is None:
                fanin = cones(graph, through, sources, forward=False)
            unit = majority([place[other][0] for other in fanin[name]])
        if unit is None and (_reaches(graph, name, through, partitions) or TIE_CELL.match(cells[name])):
            unit = BOUNDARY
        if unit is None:
            unplaced.append(name)
        else:
            place[name] = (unit, "combinational", "")

    # The rest go with the logic they drive or, failing that, the logic that drives them.
    while unplaced:
        found = {}
        for name in unplaced:
            loads = [place[other][0] for other, _ in _neighbours(graph, name, True) if other in logic and other in place]
            drivers = [place[other][0] for other, _ in _neighbours(graph, name, False) if other in logic and other in place]
            if loads or drivers:
                found[name] = majority(loads or drivers)
        if not found:
            break
        for name, unit in found.items():
            place[name] = (unit, "combinational", "")
        unplaced = [name for name in unplaced if name not in found]
    if unplaced:
        raise Failure(f"{len(unplaced)} cells of the top's own logic have no unit, such as {unplaced[0]} ({cells[unplaced[0]]})")

    # Repair buffers by the same cones, for information only
    if fanin is None:
        fanin = cones(graph, through, sources, forward=False)
    served = {}
    for name, where in place.items():
        if where[1] == "repair buffers":
            served[name] = (majority([place[other][0] for other in fanout[name]])
                            or majority([place[other][0] for other in fanin[name]]) or "partitions and ports only")
    return place, excluded, clocked, clock_pins, served


def _reaches(graph, start, through, targets):
    nets = list(graph.outputs[start])
    seen = set(nets)
    while nets:
        for name, _ in graph.loads.get(nets.pop(), []):
            if name in targets:
                return True
            if name in through:
                for net in graph.outputs[name]:
                    if net not in seen:
                        seen.add(net)
                        nets.append(net)
    return False


# TABLES

RULE = ("Cells named without a unit take the unit owning most of the register data inputs and clock gate enables "
        "in their fan-out cone, through logic and buffers. Where that cone reaches none (reset, scan enable, "
        "partition inputs), they take the unit owning most registers of their fan-in cone. With no register on "
        "either side, a cell that drives a partition and a tie cell go to the boundary, and any other takes the "
        "unit of the logic it drives or else of the logic driving it. An even split goes to the unit listed first.")


def key_of(row):
    unit, kind, group = row
    groups = GROUP_ORDER + CLOCKS + [family for family, _ in REPAIR_FAMILIES] + [""]
    return UNIT_ORDER.index(unit), KIND_ORDER.index(kind), groups.index(group) if group in groups else len(groups)


def summarize(place, power):
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, where in place.items():
        row = rows[where]
        row[0] += 1
        row[1] += where[1] == "registers"
        for index, value in enumerate(power[name][1]):
            row[2 + index] += value * 1e3
    return {key: rows[key] for key in sorted(rows, key=key_of)}


def collapse(rows, pick):
    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for key, row in rows.items():
        total = totals[pick(key)]
        for index, value in enumerate(row):
            total[index] += value
    return totals


def print_tables(rows, total, block, run):
    print(f"Top's own power: {total:.3f} mW of the block's {block:.3f} mW" + (f" ({run})" if run else ""))
    print()
    line = "{:<24} {:<16} {:<20} {:>7} {:>9} {:>9} {:>6}"
    print(line.format("unit", "kind", "group", "cells", "registers", "mW", "%"))
    print(line.format(*["-" * width for width in (24, 16, 20, 7, 9, 9, 6)]))
    units = collapse(rows, lambda key: key[0])
    previous = None
    for (unit, kind, group), row in rows.items():
        if previous is not None and unit != previous:
            _total_line(line, previous, units[previous], total)
        print(line.format(unit if unit != previous else "", kind, group, row[0], row[1] or "", f"{row[5]:.3f}",
                          f"{100 * row[5] / total:.1f}"))
        previous = unit
    _total_line(line, previous, units[previous], total)

    print()
    print("By kind")
    kinds = collapse(rows, lambda key: (KIND_ORDER.index(key[1]), key[1],
                                        key[2] if key[1] in ("registers", "clock gates", "clock tree") else ""))
    line = "{:<16} {:<20} {:>7} {:>9} {:>9} {:>6}"
    print(line.format("kind", "group", "cells", "registers", "mW", "%"))
    for (_, kind, group), row in sorted(kinds.items(), key=lambda item: (item[0][0], _group_index(item[0][2]))):
        print(line.format(kind, group, row[0], row[1] or "", f"{row[5]:.3f}", f"{100 * row[5] / total:.1f}"))
    registers = sum(row[1] for row in rows.values())
    register_mw = sum(row[5] for key, row in rows.items() if key[1] == "registers")
    print(line.format("all registers", "", registers, registers, f"{register_mw:.3f}", f"{100 * register_mw / total:.1f}"))

    print()
    print(RULE)


def print_served(served, power, total):
    print("Repair buffers by the unit they serve, by the same rule (not added to the units above)")
    watts = collections.Counter()
    counts = collections.Counter()
    for name, unit in served.items():
        watts[unit] += power[name][1][3] * 1e3
        counts[unit] += 1
    line = "{:<26} {:>7} {:>9} {:>6}"
    print(line.format("unit", "cells", "mW", "%"))
    for unit in sorted(watts, key=lambda unit: UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER)):
        print(line.format(unit, counts[unit], f"{watts[unit]:.3f}", f"{100 * watts[unit] / total:.1f}"))


def _group_index(group):
    order = GROUP_ORDER + CLOCKS
    return order.index(group) if group in order else len(order)


def _total_line(line, unit, row, total):
    print(line.format("", "unit total", "", row[0], row[1] or "", f"{row[5]:.3f}", f"{100 * row[5] / total:.1f}"))


def write_csv(path, rows, note):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as output:
        output.write(f"# {note}\n")
        table = csv.writer(output)
        table.writerow(["unit", "kind", "group", "cells", "registers", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for key, row in rows.items():
            table.writerow([*key, row[0], row[1], *(_milliwatts(value) for value in row[2:])])
        sums = [sum(row[index] for row in rows.values()) for index in range(6)]
        table.writerow(["total", "", "", sums[0], sums[1], *(_milliwatts(value) for value in sums[2:])])


def _milliwatts(value):
    # A diode's small negative internal power would otherwise print as -0.0000.
    return f"{round(value, 4) + 0.0:.4f}"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="The top's own power by unit and by kind of cell.")
    parser.add_argument("power", type=pathlib.Path, help="instances.tsv of the sign-off run's power check")
    parser.add_argument("netlist", type=pathlib.Path, help="final netlist of the top")
    parser.add_argument("--report", type=pathlib.Path, help="report.json of the same run (default: two levels above the table)")
    parser.add_argument("--top", default="skua_ldm")
    parser.add_argument("--csv", type=pathlib.Path)
    parser.add_argument("--note", help="comment line at the head of the CSV")
    arguments = parser.parse_args()
    report = arguments.report or arguments.power.parent.parent / "report.json"

    try:
        power = read_power(arguments.power)
        netlist = read_netlist(arguments.netlist, arguments.top)
        block, macros, run = read_report(report)
        place, excluded, clocked, clock_pins, served = classify(netlist, power)
    except Failure as failure:
        print(f"FAIL power_by_unit: {failure}")
        return 1

    rows = summarize(place, power)
    total = sum(row[5] for row in rows.values())
    print_tables(rows, total, block, run)
    print()
    print_served(served, power, total)
    print()
    for clock in CLOCKS:
        count = sum(1 for value in clocked.values() if value == clock)
        others = ", ".join(f"{number} {cell}" for (name, cell), number in sorted(clock_pins.items()) if name == clock)
        print(f"{clock} reaches {count} registers" + (f", and pins of {others}" if others else ""))
    for cell, (count, watts) in sorted(excluded.items()):
        print(f"left out: {count} {cell}, {watts * 1e3:.4f} mW in the table")

    if arguments.csv:
        note = arguments.note or f"generated by scripts/power_by_unit.py from {arguments.power} and {arguments.netlist}"
        write_csv(arguments.csv, rows, note)
        print(f"table: {arguments.csv}")

    expected = block - macros
    off = 100 * abs(total - expected) / expected if expected else math.inf
    text = f"{total:.3f} mW in {len(place)} instances against the report's {block:.3f} - {macros:.3f} = {expected:.3f} mW ({off:.3f}% off, at most {TOLERANCE_PCT}%)"
    if off > TOLERANCE_PCT:
        print(f"FAIL power_by_unit: {text}")
        return 1
    print(f"pass power_by_unit: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
