#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import shlex
import sys

CHECK = "trunk_wires"
ROOT_PORT = "clk_core"
PARTITIONS = 4
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")


class Failure(Exception):
    pass


# LEF
# Class of each macro and direction and use of each pin, which is all that
# the choice of trunk nets needs.
def read_lef(path, macros):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"LEF {path} is missing or empty")
    macro = pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros.setdefault(words[1], {"class": "", "pins": {}})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1].rstrip(";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL"})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].rstrip(";")
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in macros:
                    macro = None


def layer_widths(path):
    widths = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "END":
                layer = None
            elif words[0] == "WIDTH" and layer is not None and len(words) == 2 and layer not in widths:
                widths[layer] = float(words[1])
    return widths


# DEF
# Statements of a section as token lists, with the line that each starts on.
def tokens_of(line):
    words = line.split()
    if words and words[-1] != ";" and words[-1].endswith(";"):
        words[-1:] = [words[-1][:-1], ";"]
    return words


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"layout {path} is missing or empty")
        self.path = path
        self.design = None
        self.units = None
        self.components = {}
        self.rules = {}
        self.nets = {}
        self.special = {}
        self.tracks = {}
        self.read()

    def read(self):
        section = None
        statement = []
        start = 0
        sections = {"NONDEFAULTRULES", "COMPONENTS", "NETS", "SPECIALNETS"}
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = tokens_of(line)
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "TRACKS":
                        self.tracks.setdefault((words[-2], words[1]), int(words[6]))
                    elif words[0] in sections:
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        raise Failure(f"{self.path} line {start}: statement not closed before END {section}")
                    section = None
                    continue
                if not statement:
                    if words[0] != "-":
                        raise Failure(f"{self.path} line {number}: cannot read '{line.strip()}' in {section}")
                    start = number
                statement.extend(words)
                if statement[-1] == ";":
                    self.keep(section, statement[:-1], start)
                    statement = []
        if section is not None:
            raise Failure(f"{self.path} ends inside {section}")
        if self.design is None or self.units is None:
            raise Failure(f"{self.path} has no DESIGN or UNITS line")
        if not self.nets:
            raise Failure(f"{self.path} has no NETS section")

    def keep(self, section, words, line):
        if section == "COMPONENTS":
            self.components[words[1]] = words[2]
        elif section == "NONDEFAULTRULES":
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3])
            self.rules[words[1]] = widths
        elif section == "NETS":
            self.nets[words[1]] = Net(words, line)
        else:
            self.special[words[1]] = (words, line)


class Net:
    def __init__(self, words, line):
        self.name = words[1]
        self.line = line
        self.pins = []
        self.options = []
        self.routing = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            self.pins.append(tuple(words[index + 1:close]))
            index = close + 1
        while index < len(words):
            if words[index] != "+":
                raise Failure(f"net {self.name} (line {line}): cannot read '{words[index]}' after its pins")
            key = words[index + 1]
            following = index + 2
            while following < len(words) and words[following] != "+":
                following += 1
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.routing.append((key, words[index + 2:following]))
            else:
                self.options.append(" ".join(words[index + 1:following]))
            index = following

    def rule(self):
        for option in self.options:
            if option.startswith("NONDEFAULTRULE "):
                return option.split()[1]
        return ""


def unescape(name):
    return name.replace("\\", "")


# TRUNK NETS
# The same choice as the clock trunk check (clock_trunks.tcl). At the top,
# every net from the root port to the partitions' clock pins. In the
# partition, every net of the tree from the root port through repeaters and
# clock gates that drives a repeater whose output drives another load.
class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.net_of = {}
        for net in layout.nets.values():
            for instance, pin in net.pins:
                self.net_of[(instance, unescape(pin))] = net.name

    def master(self, instance):
        name = self.layout.components.get(instance)
        if name is None:
            raise Failure(f"instance {instance} of a net is not among the components")
        if name not in self.macros:
            raise Failure(f"no LEF gives the pins of {name} ({instance})")
        return name

    def direction(self, instance, pin):
        macro = self.macros[self.master(instance)]
        entry = macro["pins"].get(unescape(pin))
        if entry is None:
            raise Failure(f"{self.master(instance)} has no pin {pin} in its LEF ({instance})")
        if entry["use"] in ("POWER", "GROUND"):
            return ""
        return entry["direction"]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets[net].pins
                if instance != "PIN" and self.direction(instance, pin) in ("INPUT", "INOUT")]

    def driver(self, net):
        for instance, pin in self.layout.nets[net].pins:
            if instance != "PIN" and self.direction(instance, pin) in ("OUTPUT", "INOUT"):
                return instance
        return None

    def ports(self, net):
        return [pin for instance, pin in self.layout.nets[net].pins if instance == "PIN"]

    def output_net(self, instance):
        for pin, entry in self.macros[self.master(instance)]["pins"].items():
            if entry["direction"] in ("OUTPUT", "INOUT") and entry["use"] not in ("POWER", "GROUND"):
                net = self.net_of.get((instance, pin))
                if net is not None:
                    return net
        return None

    def is_repeater(self, instance):
        return bool(REPEATER.match(self.master(instance)))

    def is_clock_gate(self, instance):
        return "GCLK" in self.macros[self.master(instance)]["pins"]

    def driving_net(self, instance):
        pin = "CLK" if self.is_clock_gate(instance) else "A"
        net = self.net_of.get((instance, pin))
        if net is None:
            raise Failure(f"clock cell {instance} has no input net")
        return net

    def root_net(self):
        for net in self.layout.nets.values():
            if ("PIN", ROOT_PORT) in net.pins:
                return net.name
        raise Failure(f"no net on the clock port {ROOT_PORT}")

    def tree(self):
        nets = [self.root_net()]
        seen = set(nets)
        for net in nets:
            for instance, pin in self.loads(net):
                if self.is_repeater(instance) or (self.is_clock_gate(instance) and unescape(pin) == "CLK"):
                    following = self.output_net(instance)
                    if following is not None and following not in seen:
                        seen.add(following)
                        nets.append(following)
        return nets

    def trunk(self, level):
        trunk = []
        if level == "skua_ldm":
            pins = [(instance, ROOT_PORT) for instance in sorted(self.layout.components)
                    if self.macros.get(self.layout.components[instance], {}).get("class") == "BLOCK"
                    and ROOT_PORT in self.macros[self.layout.components[instance]]["pins"]]
            if len(pins) != PARTITIONS:
                raise Failure(f"{len(pins)} partition clock pins, {PARTITIONS} expected")
            for instance, pin in pins:
                net = self.net_of.get((instance, pin))
                for _ in range(100):
                    if net is None:
                        break
                    if net not in trunk:
                        trunk.append(net)
                    if self.ports(net):
                        break
                    driver = self.driver(net)
                    if driver is None:
                        raise Failure(f"{net} to {instance} has no driver")
                    if not self.is_repeater(driver) and not self.is_clock_gate(driver):
                        raise Failure(f"the clock to {instance} passes through {driver} ({self.master(driver)})")
                    net = self.driving_net(driver)
        else:
            for net in self.tree():
                for instance, _ in self.loads(net):
                    following = self.output_net(instance)
                    if self.is_repeater(instance) and following is not None and self.loads(following):
                        trunk.append(net)
                        break
        if not trunk:
            raise Failure(f"no trunk net below {ROOT_PORT}")
        return trunk


# CANONICAL LINES
# One line for each pin, option, wire segment, via, patch and virtual
# point, with every '*' resolved and patches in absolute coordinates. A
# segment runs from its lower point to its higher one, so that a path
# written in the other direction or split differently compares equal.
NUMBER = re.compile(r"^-?\d+$")


def wiring_lines(net, layout, widths):
    lines = [f"{net.name} pin {unescape(instance)} {unescape(pin)}" for instance, pin in net.pins]
    lines += [f"{net.name} option {option}" for option in net.options]
    if not net.routing:
        lines.append(f"{net.name} unrouted")
    rule = net.rule()
    if rule and rule not in layout.rules:
        raise Failure(f"net {net.name} names the rule {rule}, which the layout does not define")
    for kind, words in net.routing:
        for statement in split_new(words):
            lines += statement_lines(net.name, kind, statement, rule, layout, widths)
    return lines


def split_new(words):
    statements = [[]]
    for word in words:
        if word == "NEW":
            statements.append([])
        else:
            statements[-1].append(word)
    if not statements[0]:
        raise Failure("routing without a layer")
    return statements


def statement_lines(name, kind, words, rule, layout, widths):
    def problem(text):
        return Failure(f"net {name}: {text} in '{' '.join(words)}'")

    layer = words[0]
    index = 1
    width_rule = rule or "default"
    if index < len(words) and words[index] == "TAPER":
        width_rule = "default"
        index += 1
    elif index < len(words) and words[index] == "TAPERRULE":
        width_rule = words[index + 1]
        index += 2
    style = ""
    if index < len(words) and words[index] == "STYLE":
        style = f" style {words[index + 1]}"
        index += 2
    if width_rule == "default":
        if layer not in widths:
            raise problem(f"no default width of {layer} in the technology LEF")
        width = round(widths[layer] * layout.units)
    else:
        width = layout.rules.get(width_rule, {}).get(layer)
        if width is None:
            raise problem(f"rule {width_rule} gives no width on {layer}")
    prefix = f"{name} {kind.lower()}"
    lines = []
    point = None
    mask = ""
    wired = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = index + 3 if index + 3 < len(words) and words[index + 3] == ")" else index + 4
            if close >= len(words) or words[close] != ")":
                raise problem("a point that is not closed")
            values = words[index + 1:close]
            if point is None and "*" in values[:2]:
                raise problem("'*' in the first point")
            if not all(NUMBER.match(value) or value == "*" for value in values):
                raise problem("a point that is not a number")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = ""
            if len(values) == 3:
                extension = point[2] if values[2] == "*" and point else f" ext {values[2]}"
            following = (x, y, extension)
            if point is not None:
                low, high = sorted([point, following])
                lines.append(f"{prefix} wire {layer} {width} {width_rule}{style}{mask} "
                             f"{low[0]} {low[1]}{low[2]} {high[0]} {high[1]}{high[2]}")
                wired = True
            point = following
            mask = ""
            index = close + 1
        elif word == "MASK":
            mask = f" mask {words[index + 1]}"
            index += 2
        elif word == "VIRTUAL":
            if index + 4 >= len(words) or words[index + 1] != "(" or words[index + 4] != ")":
                raise problem("a virtual point that is not closed")
            if not all(NUMBER.match(value) or value == "*" for value in words[index + 2:index + 4]):
                raise problem("a virtual point that is not a number")
            x = point[0] if words[index + 2] == "*" else int(words[index + 2])
            y = point[1] if words[index + 3] == "*" else int(words[index + 3])
            lines.append(f"{prefix} virtual {layer} {x} {y}")
            point = (x, y, "")
            index += 5
        elif word == "RECT":
            if point is None or index + 6 >= len(words) or words[index + 1] != "(" or words[index + 6] != ")":
                raise problem("a patch that is not closed or has no point")
            deltas = words[index + 2:index + 6]
            if not all(NUMBER.match(value) for value in deltas):
                raise problem("a patch that is not a number")
            dx1, dy1, dx2, dy2 = (int(value) for value in deltas)
            lines.append(f"{prefix} patch {layer} {width_rule}{mask} "
                         f"{point[0] + dx1} {point[1] + dy1} {point[0] + dx2} {point[1] + dy2}")
            wired = True
            mask = ""
            index += 7
        elif re.match(r"^[A-Za-z_][\w\[\]\.\-\$]*$", word) and point is not None:
            orient = ""
            if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = f" {words[index + 1]}"
                index += 1
            lines.append(f"{prefix} via {word}{orient}{mask} {point[0]} {point[1]}")
            wired = True
            mask = ""
            index += 1
        else:
            raise problem(f"cannot read '{word}'")
    if point is not None and not wired:
        lines.append(f"{prefix} point {layer} {point[0]} {point[1]}{point[2]}")
    return lines


def special_lines(name, words):
    text = " ".join(words)
    return [f"{name} special {part.strip()}" for part in re.split(r"\+ (?=ROUTED|FIXED|COVER|SHIELD)", text)[1:]]


def trunk_lines(layout, macros, widths, level):
    if layout.design != level:
        raise Failure(f"{layout.path} holds the design {layout.design}, not {level}")
    trunk = Netlist(layout, macros).trunk(level)
    lines = []
    for name in trunk:
        lines += wiring_lines(layout.nets[name], layout, widths)
        if name in layout.special:
            lines += special_lines(name, layout.special[name][0])
    return trunk, sorted(lines)


def load(arguments):
    macros = {}
    for path in arguments.lef:
        read_lef(path, macros)
    widths = layer_widths(arguments.lef[0])
    if not widths:
        raise Failure(f"the first LEF {arguments.lef[0]} gives no layer widths, the technology LEF must come first")
    layout = Layout(arguments.layout)
    return layout, macros, widths


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


# COMMANDS
def dump(arguments):
    layout, macros, widths = load(arguments)
    trunk, lines = trunk_lines(layout, macros, widths, arguments.level)
    ruled = sum(1 for name in trunk if layout.nets[name].rule())
    command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
    header = [f"# scripts/checks/trunk_wires.py: {command}",
              f"# {arguments.level} from {arguments.layout} sha256 {digest(arguments.layout)}",
              f"# {len(trunk)} trunk nets, {ruled} with a non-default rule, {len(lines)} lines"]
    text = "\n".join(header + lines) + "\n"
    if arguments.output:
        with open(arguments.output + ".part", "w") as stream:
            stream.write(text)
        os.replace(arguments.output + ".part", arguments.output)
    else:
        sys.stdout.write(text)
    print(f"pass {CHECK}: {arguments.level} {len(trunk)} trunk nets, {len(lines)} lines", file=sys.stderr)


def by_net(lines):
    nets = collections.defaultdict(list)
    for line in lines:
        nets[line.split(" ", 1)[0]].append(line)
    return nets


def compare(arguments):
    if not os.path.isfile(arguments.reference) or os.path.getsize(arguments.reference) == 0:
        raise Failure(f"reference {arguments.reference} is missing or empty")
    with open(arguments.reference) as stream:
        text = stream.read().splitlines()
    header = [line for line in text if line.startswith("#")]
    reference = [line for line in text if line.strip() and not line.startswith("#")]
    if len(header) < 2 or not header[0].startswith("# scripts/checks/trunk_wires.py: "):
        raise Failure(f"reference {arguments.reference} does not begin with the line of its generator")
    if not header[1].startswith(f"# {arguments.level} from "):
        raise Failure(f"reference {arguments.reference} is not one of {arguments.level}")
    if not reference:
        raise Failure(f"reference {arguments.reference} holds no line")
    layout, macros, widths = load(arguments)
    trunk, lines = trunk_lines(layout, macros, widths, arguments.level)
    old = by_net(reference)
    new = by_net(lines)
    report = []
    differing = []
    for name in sorted(set(old) | set(new)):
        before = collections.Counter(old.get(name, []))
        after = collections.Counter(new.get(name, []))
        if before == after:
            continue
        differing.append(name)
        gone = sorted((before - after).elements())
        added = sorted((after - before).elements())
        if name not in new:
            report.append(f"{name}: a trunk net of the reference, not of the layout")
        elif name not in old:
            report.append(f"{name}: a trunk net of the layout, not of the reference")
        else:
            report.append(f"{name}: {len(gone)} of its lines only in the reference, {len(added)} only in the layout")
        report += [f"  - {line}" for line in gone[:arguments.lines]]
        report += [f"  + {line}" for line in added[:arguments.lines]]
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(report) + "\n" if report else "")
    summary = (f"{arguments.level}: {len(trunk)} trunk nets and {len(lines)} lines of {arguments.layout} "
               f"against {len(old)} nets and {len(reference)} lines of {arguments.reference}")
    if differing:
        print("\n".join(report[:40]))
        raise Failure(f"{summary}, {len(differing)} of {len(set(old) | set(new))} nets differ: "
                      f"{', '.join(differing[:10])}")
    print(f"pass {CHECK}: {summary}, every line equal")


# BAD LAYOUTS
# A copy of a layout with one change to a trunk net: a segment moved by one
# track, a via left out, a point that cannot be read, or the root port
# taken off its net, so that no trunk can be found.
def spoil(arguments):
    layout, macros, widths = load(arguments)
    trunk = Netlist(layout, macros).trunk(arguments.level)
    name = arguments.net or trunk[0]
    if name not in trunk:
        raise Failure(f"{name} is not a trunk net of {arguments.layout}")
    start = layout.nets[name].line
    root = layout.nets[Netlist(layout, macros).root_net()].line
    changed = None
    with open(arguments.layout) as source, open(arguments.output, "w") as target:
        for number, line in enumerate(source, 1):
            if changed is None and arguments.change == "root" and number == root:
                new = line.replace(f"( PIN {ROOT_PORT} )", f"( PIN {ROOT_PORT}_spoiled )")
                changed = f"line {number}: port {ROOT_PORT} taken off its net"
                line = new
            elif changed is None and number > start and arguments.change != "root":
                if line.lstrip().startswith("- "):
                    raise Failure(f"no {arguments.change} to change in net {name}")
                match = re.match(r"^(\s+NEW (Metal\d) \( )(\d+) (\d+)( \) \( )(\d+) \*( \)\s*)$", line)
                if arguments.change == "move" and match:
                    step = layout.tracks.get((match.group(2), "Y"))
                    if step is None:
                        raise Failure(f"no Y tracks of {match.group(2)} in {arguments.layout}")
                    new = (f"{match.group(1)}{match.group(3)} {int(match.group(4)) + step}{match.group(5)}"
                           f"{match.group(6)} *{match.group(7)}")
                    changed = f"line {number} of net {name}: '{line.strip()}' moved by {step} to '{new.strip()}'"
                    line = new
                elif arguments.change == "garble" and match:
                    new = line.replace(f" {match.group(4)} ", f" {match.group(4)[:-1]}O ", 1)
                    changed = f"line {number} of net {name}: '{line.strip()}' written as '{new.strip()}'"
                    line = new
                elif arguments.change == "via" and re.match(r"^\s+NEW \w+ (TAPER )?\( \d+ \d+ \) Via\w+\s*$", line):
                    changed = f"line {number} of net {name}: '{line.strip()}' left out"
                    continue
            target.write(line)
    if changed is None:
        raise Failure(f"no {arguments.change} to change in net {name}")
    print(f"{arguments.output}: {changed}")


def main():
    parser = argparse.ArgumentParser(description="Clock trunk wiring of a level, line for line.")
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("dump", "compare", "spoil"):
        sub = commands.add_parser(command)
        sub.add_argument("layout")
        sub.add_argument("--level", required=True, choices=["skua_lane", "skua_ldm"])
        sub.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and blocks")
        if command == "dump":
            sub.add_argument("--output")
        elif command == "compare":
            sub.add_argument("--reference", required=True)
            sub.add_argument("--report")
            sub.add_argument("--lines", type=int, default=4)
        else:
            sub.add_argument("--output", required=True)
            sub.add_argument("--change", required=True, choices=["move", "via", "garble", "root"])
            sub.add_argument("--net")
    arguments = parser.parse_args()
    try:
        {"dump": dump, "compare": compare, "spoil": spoil}[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL {CHECK}: {failure}")
        sys.exit(1)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {CHECK}: {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
