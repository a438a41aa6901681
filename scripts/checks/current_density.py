import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CHECK = "current_density"
LEVELS = ["skua_lane", "skua_ldm"]
NETS = ["VDD", "VSS"]
EPSILON = 1e-3           # um, for a node on the edge of a shape
BUCKET = 20.0            # um, side of the spatial index cells
SUPPLY_TOLERANCE = 0.01  # source current against power over voltage

LIFETIME = """\
The limits are the DCCURRENTDENSITY AVERAGE values of the kit's technology
LEF, used as given. The SG13G2 Process Specification (Rev. 1.2), section 2.15
Maximum Current Densities, lists the same values under the heading 11 years
at 105 C, and its Attachment A (Measurement Conditions), note A.v, says they
were estimated to give less than 0.01% failures in 11 years of operation at
105 C. The specification gives no derating to another lifetime or
temperature, so none is applied. A pass here does not by itself show 20
years at 125 C.
Section 2.15 also allows 0.36 mA on Metal1 from 0.16 to 0.36 um wide and
0.6 mA on Metal2 to Metal5 from 0.2 to 0.3 um. The LEF's rate per width is
lower for such wires and is the one applied. The kit's SG13G2 Layout Rules
(Rev. 0.4) and its EM Simulation Overview, which is about electromagnetic
field solvers, give no current limits."""


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read '{text}' as a number in {where}")


# LEF LIMITS
# DCCURRENTDENSITY AVERAGE of each layer: mA per um of width on a routing
# layer, mA per cut on a cut layer. The routing layers' order gives the
# metal above and below each cut layer.
def read_limits(path, scale):
    if not Path(path).is_file():
        fail(f"technology LEF {path} is missing")
    layers = {}
    routing = []
    name = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#")[0].strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and not line.endswith(";") and name is None:
            name = words[1]
            layers[name] = {"type": None, "limit": None}
        elif name is not None and words[0] == "END" and words[1:] == [name]:
            name = None
        elif name is not None and words[0] == "TYPE":
            layers[name]["type"] = words[1]
            if words[1] == "ROUTING":
                routing.append(name)
        elif name is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1] != "AVERAGE":
                fail(f"{path}: only a single DCCURRENTDENSITY AVERAGE value is read, not '{line}'")
            layers[name]["limit"] = number(words[2], path) * 1e-3 * scale
    limits = {layer: entry for layer, entry in layers.items() if entry["limit"] is not None}
    if not limits:
        fail(f"no DCCURRENTDENSITY in {path}")
    return limits, routing


def limit_of(limits, layer, kind):
    entry = limits.get(layer)
    if entry is None:
        fail(f"the technology LEF gives no current limit for {layer}")
    wanted = "ROUTING" if kind == "wire" else "CUT"
    if entry["type"] != wanted:
        fail(f"{layer} is a {entry['type']} layer, not {wanted}")
    return entry["limit"]


# SPATIAL INDEX
class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.cells[key, i, j].append((box, item))

    def near(self, key, x, y):
        return self.cells.get((key, int(x // BUCKET), int(y // BUCKET)), [])

    def within(self, key, span):
        found = {}
        for i in range(int(span[0] // BUCKET), int(span[2] // BUCKET) + 1):
            for j in range(int(span[1] // BUCKET), int(span[3] // BUCKET) + 1):
                for box, item in self.cells.get((key, i, j), []):
                    found[id(item)] = (box, item)
        return list(found.values())

    def at(self, key, x, y):
        found = []
        for box, item in self.cells.get((key, int(x // BUCKET), int(y // BUCKET)), []):
            if box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON:
                found.append((box, item))
        return found


# SHAPE LIST OF A GRID RUN
def read_shapes(path):
    if not Path(path).is_file():
        fail(f"shape list {path} is missing")
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        fail(f"{path} has no header")
    header = lines[0][2:].split("\t")
    if len(header) != 5:
        fail(f"unexpected header in {path}: {lines[0]}")
    grid = {"level": header[0], "net": header[1], "supply": number(header[2], path),
            "watts": number(header[3], path), "top": header[4], "sources": [], "wires": Index(),
            "vias": Index(), "pins": Index(), "via_list": []}
    counts = defaultdict(int)
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {number_of_line}"
        if fields[0] == "source" and len(fields) == 4:
            x, y, size = (number(value, where) for value in fields[1:])
            grid["sources"].append((x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        elif fields[0] == "wire" and len(fields) == 6:
            box = tuple(number(value, where) for value in fields[2:6])
            grid["wires"].add(fields[1], box, min(box[2] - box[0], box[3] - box[1]))
        elif fields[0] == "via" and len(fields) == 9:
            box = tuple(number(value, where) for value in fields[4:8])
            cuts = int(number(fields[8], where))
            via = {"cut": fields[1], "box": box, "cuts": cuts, "amperes": 0.0, "resistors": 0}
            grid["via_list"].append(via)
            grid["vias"].add((fields[2], fields[3]), box, via)
        elif fields[0] == "pin" and len(fields) == 6:
            box = tuple(number(value, where) for value in fields[2:6])
            grid["pins"].add("any", box, fields[1])
        else:
            fail(f"cannot read {where}: {line}")
        counts[fields[0]] += 1
    for kind in ("source", "wire", "via"):
        if counts[kind] == 0:
            fail(f"no {kind} in {path}")
    return grid


# GRID CURRENTS
# Each solver segment between two nodes on one layer lies on a strap or rail
# of the net, whose smaller side is its width; where several hold both ends
# the widest counts. A segment between two layers joins the nodes nearest to
# a via array on either side, so it belongs to the array of that pair of
# layers that meets the box spanned by its ends, the nearest where several
# do. An array carries the sum of its segments.
# A segment with an end off the grid's wires is a cell's or macro's own pin
# metal when both ends lie in one pin, or when each lies in a pin or on the
# grid and the segment crosses a grid wire, as a stub from a rail into the
# cells on either side does. Those are listed apart and not judged. Any
# other segment fails, and so does a via array without one.
EM_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
             "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def inside(box, x, y):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


def overlaps(box, span):
    return (box[0] - EPSILON <= span[2] and span[0] <= box[2] + EPSILON and
            box[1] - EPSILON <= span[3] and span[1] <= box[3] + EPSILON)


def distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def crosses(box, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    for start, step, lower, upper in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        if step == 0:
            if not lower - EPSILON <= start <= upper + EPSILON:
                return False
            continue
        first, second = sorted(((lower - EPSILON - start) / step, (upper + EPSILON - start) / step))
        low, high = max(low, first), min(high, second)
    return low <= high


def pin_metal(grid, layer0, x0, y0, layer1, x1, y1):
    ends = ((layer0, x0, y0), (layer1, x1, y1))
    on_grid = [bool(grid["wires"].at(layer, x, y)) for layer, x, y in ends]
    if all(on_grid):
        return False
    pins = [{box for box, name in grid["pins"].at("any", x, y)} for layer, x, y in ends]
    if pins[0] & pins[1]:
        return True
    if not all(pin or grid_end for pin, grid_end in zip(pins, on_grid)) or layer0 != layer1:
        return False
    nearby = grid["wires"].near(layer0, x0, y0) + grid["wires"].near(layer0, x1, y1)
    return any(crosses(box, x0, y0, x1, y1) for box, width in nearby)


def grid_results(em_path, grid, limits, routing, tag):
    if not Path(em_path).is_file():
        fail(f"solver output {em_path} is missing")
    results = []
    pin_segments = 0
    pin_worst = (0.0, "")
    unmatched = []
    top_segments = []
    rows = 0
    with open(em_path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != EM_HEADER:
            fail(f"unexpected header in {em_path}")
        for line_number, row in enumerate(reader, 2):
            where = f"{em_path} line {line_number}"
            if len(row) != 7 or row[0] not in routing or row[3] not in routing:
                fail(f"cannot read {where}: {','.join(row)}")
            x0, y0, x1, y1, amperes = (number(row[index], where) for index in (1, 2, 4, 5, 6))
            amperes = abs(amperes)
            rows += 1
            top_ends = [(x, y) if layer == grid["top"] else None for layer, x, y in ((row[0], x0, y0), (row[3], x1, y1))]
            if top_ends != [None, None]:
                top_segments.append((top_ends, amperes))
            if row[0] == row[3]:
                layer = row[0]
                widths = [width for box, width in grid["wires"].at(layer, x0, y0) if inside(box, x1, y1)]
                if widths:
                    width = max(widths)
                    limit = limit_of(limits, layer, "wire") * width
                    results.append((amperes / limit * 100, layer, "wire", amperes, f"{width:.2f} um",
                                    (x0 + x1) / 2, (y0 + y1) / 2, tag))
                    continue
            else:
                pair = tuple(sorted((row[0], row[3]), key=routing.index))
                span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                held = [item for box, item in grid["vias"].within(pair, span) if overlaps(box, span)]
                if held:
                    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                    via = min(held, key=lambda item: distance(item["box"], *middle))
                    via["amperes"] += amperes
                    via["resistors"] += 1
                    continue
            if pin_metal(grid, row[0], x0, y0, row[3], x1, y1):
                pin_segments += 1
                pin_worst = max(pin_worst, (amperes, row[0] if row[0] == row[3] else f"{row[0]} to {row[3]}"))
            else:
                unmatched.append(f"{','.join(row)}")
    if rows == 0:
        fail(f"no segment in {em_path}")

    # The solver is taken to feed every node of the highest layer within a
    # supply point's square, or the nearest one where the square holds none.
    # The total that leaves them is held against power over voltage.
    nodes = {end for ends, amperes in top_segments for end in ends if end}
    if not nodes:
        fail(f"no segment on {grid['top']} in {em_path}")
    fed = {}
    for index, box in enumerate(grid["sources"]):
        held = {node for node in nodes if inside(box, *node)}
        if not held:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            held = {min(nodes, key=lambda node: (node[0] - x) ** 2 + (node[1] - y) ** 2)}
        fed.update((node, index) for node in held)
    per_source = defaultdict(float)
    for ends, amperes in top_segments:
        if (ends[0] in fed) != (ends[1] in fed):
            per_source[fed.get(ends[0], fed.get(ends[1]))] += amperes
    if not per_source:
        fail(f"no current leaves the supply points in {em_path}")
    source_amperes = sum(per_source.values())
    largest = max(per_source, key=per_source.get)
    box = grid["sources"][largest]
    largest_source = (per_source[largest], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for via in grid["via_list"]:
        box = via["box"]
        if via["resistors"] == 0:
            unmatched.append(f"{via['cut']} array of {via['cuts']} cuts at ({box[0]:.2f} {box[1]:.2f}) carries no solver segment")
            continue
        limit = limit_of(limits, via["cut"], "via") * via["cuts"]
        results.append((via["amperes"] / limit * 100, via["cut"], "via", via["amperes"], f"{via['cuts']} cuts",
                        (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, tag))
    return results, pin_segments, pin_worst, unmatched, source_amperes, largest_source, rows


# NET CURRENTS
NET_HEADER = "kind,net,clock,rate_per_s,shape,layer,width_um,cuts,current_a,x_um,y_um"


def net_results(path, limits):
    if not Path(path).is_file():
        fail(f"net currents {path} is missing")
    results = defaultdict(list)
    nets = defaultdict(set)
    patches = defaultdict(int)
    clocks = {}
    with open(path) as stream:
        if stream.readline().strip() != NET_HEADER:
            fail(f"unexpected header in {path}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            where = f"{path} line {line_number}"
            if len(fields) != 11 or fields[0] not in ("clock", "signal") or fields[4] not in ("wire", "via", "patch"):
                fail(f"cannot read {where}: {line.strip()}")
            kind, net, clock, rate, shape, layer, width, cuts, amperes, x, y = fields
            amperes = number(amperes, where)
            nets[kind].add(net)
            if kind == "clock":
                clocks[clock] = (number(rate, where), clocks.get(clock, (0, set()))[1] | {net})
            if shape == "patch":
                patches[kind] += 1
                continue
            if shape == "wire":
                size = number(width, where)
                limit = limit_of(limits, layer, "wire") * size
                size_text = f"{size:.2f} um"
            else:
                size = int(number(cuts, where))
                limit = limit_of(limits, layer, "via") * size
                size_text = f"{size} cuts"
            if limit <= 0:
                fail(f"no width or cuts on {where}")
            label = net if kind == "signal" else f"{net} ({clock})"
            results[kind].append((amperes / limit * 100, layer, shape, amperes, size_text,
                                  number(x, where), number(y, where), label))
    for kind in ("clock", "signal"):
        if not results[kind]:
            fail(f"no {kind} net in {path}")
    return results, nets, patches, clocks


# INSTANCE POWER
POWER_HEADER = "instance\tcell\tpower_w"


def read_power(path):
    if not Path(path).is_file():
        fail(f"instance power {path} is missing")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != POWER_HEADER:
        fail(f"unexpected header in {path}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"cannot read line {line_number} of {path}: {line}")
        rows.append((fields[0], fields[1], number(fields[2], f"{path} line {line_number}")))
    if not rows:
        fail(f"no instance in {path}")
    return rows


def split_power(rows):
    own = sum(watts for name, cell, watts in rows if cell != "skua_lane")
    partitions = [watts for name, cell, watts in rows if cell == "skua_lane"]
    return own, partitions


def write_power(path, rows):
    lines = [POWER_HEADER] + [f"{name}\t{cell}\t{watts:.6e}" for name, cell, watts in rows]
    Path(path).write_text("\n".join(lines) + "\n")


# SIGN-OFF POWER
# The power check of a sign-off run gives the level's power with the
# workload's activity, at its own corner. At the top it counts every
# partition copy at the power of the partition's run, so the top's own cells
# draw the rest.
def signoff_power(path):
    if not Path(path).is_file():
        fail(f"sign-off report {path} is missing")
    try:
        report = json.loads(Path(path).read_text())
        check = report["checks"]["power"]
        milliwatts = float(check["figures"]["power_mw"]["value"])
        total = next(item["text"] for item in check["items"] if item["name"] == "total")
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        fail(f"cannot read the power of the sign-off report {path}: {error!r}")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not found:
        fail(f"cannot read the run and corner of the power in {path}: {total}")
    if check.get("status") != "pass" or milliwatts <= 0:
        fail(f"the power check of {path} has status {check.get('status')} and {milliwatts} mW")
    return milliwatts * 1e-3, found.group(1), found.group(2), found.group(3), report


# The top's own sign-off power is only right if its run counted the same
# partition report as the one read here, so the report's hash is held
# against the one that the top's run lists among its inputs.
def partition_input(top_report, top_path, lane_path):
    inputs = top_report.get("inputs", {})
    listed = [digest for name, digest in inputs.items() if name.endswith("skua_lane/report.json")]
    if len(listed) != 1:
        fail(f"{top_path} lists {len(listed)} partition reports among its inputs, not one")
    if hashlib.sha256(Path(lane_path).read_bytes()).hexdigest() != listed[0]:
        fail(f"{top_path} was run on another partition report than {lane_path}")


# SCALE
# Each level's supply currents take the larger of two powers with the same
# activity: the timing engine's at the slow corner, and the sign-off run's.
# The engine's power of every instance is scaled up by one factor per level
# where the sign-off figure is the larger, which keeps its spread over the
# cells. A partition copy at the top draws the partition's scaled power.
def scale(arguments):
    folder = Path(arguments.folder)
    lane_rows = read_power(folder / "skua_lane.power.tsv")
    top_rows = read_power(folder / "skua_ldm.power.tsv")
    lane_signoff, run, mode, corner, lane_report = signoff_power(arguments.lane_report)
    top_signoff, top_run, top_mode, top_corner, top_report = signoff_power(arguments.top_report)
    if (top_run, top_mode, top_corner) != (run, mode, corner):
        fail(f"the partition's sign-off power is of {run} {mode} {corner}, the top's of {top_run} {top_mode} {top_corner}")
    partition_input(top_report, arguments.top_report, arguments.lane_report)

    lane_engine, lane_partitions = split_power(lane_rows)
    top_engine, top_partitions = split_power(top_rows)
    if lane_partitions or not top_partitions:
        fail(f"{len(lane_partitions)} partitions in the partition, {len(top_partitions)} in the top")
    top_own_signoff = top_signoff - len(top_partitions) * lane_signoff
    if lane_engine <= 0 or top_engine <= 0 or top_own_signoff <= 0:
        fail(f"no power to scale: {lane_engine * 1e3:.3f} and {top_engine * 1e3:.3f} mW from the timing engine, "
             f"{top_own_signoff * 1e3:.3f} mW for the top's own cells from sign-off")

    lines = ["level\tdrawn_by\tengine_w\tsignoff_w\tused\tfactor\tsignoff_corner"]
    factors = {}
    for level, engine, signoff, drawn_by in (("skua_lane", lane_engine, lane_signoff, "cells and SRAMs"),
                                             ("skua_ldm", top_engine, top_own_signoff, "top's own cells and SRAMs")):
        used = "signoff" if signoff > engine else "engine"
        factors[level] = max(signoff, engine) / engine
        lines.append(f"{level}\t{drawn_by}\t{engine:.6e}\t{signoff:.6e}\t{used}\t{factors[level]:.6f}\t{corner}")
        print(f"{level} {drawn_by}: timing engine {engine * 1e3:.3f} mW at slow_1p08V_125C, sign-off "
              f"{signoff * 1e3:.3f} mW at {corner}; the {'sign-off' if used == 'signoff' else 'engine'} "
              f"figure feeds the grid, factor {factors[level]:.3f}")

    lane_scaled = [(name, cell, watts * factors["skua_lane"]) for name, cell, watts in lane_rows]
    lane_total = sum(watts for name, cell, watts in lane_scaled)
    top_scaled = [(name, cell, lane_total if cell == "skua_lane" else watts * factors["skua_ldm"])
                  for name, cell, watts in top_rows]
    write_power(folder / "skua_lane.grid_power.tsv", lane_scaled)
    write_power(folder / "skua_ldm.grid_power.tsv", top_scaled)
    Path(folder / "power_scale.tsv").write_text("\n".join(lines) + "\n")
    top_total = sum(watts for name, cell, watts in top_scaled)
    print(f"pass {CHECK}_power: grids fed at {lane_total * 1e3:.3f} mW a partition and {top_total * 1e3:.3f} mW "
          f"for the block ({run}, {mode}), factors {factors['skua_lane']:.3f} partition and "
          f"{factors['skua_ldm']:.3f} top own cells")


def read_scale(path):
    if not Path(path).is_file():
        fail(f"power scale {path} is missing")
    lines = Path(path).read_text().splitlines()
    entries = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[4] not in ("signoff", "engine"):
            fail(f"cannot read line {line_number} of {path}: {line}")
        where = f"{path} line {line_number}"
        entries[fields[0]] = {"drawn_by": fields[1], "engine": number(fields[2], where),
                              "signoff": number(fields[3], where), "used": fields[4],
                              "factor": number(fields[5], where), "corner": fields[6]}
    if sorted(entries) != sorted(LEVELS):
        fail(f"{path} does not hold exactly one line for each level")
    return entries


# REPORT
def power_line(path, entry):
    own, partitions = split_power(read_power(path))
    text = [f"Grid power {(own + sum(partitions)) * 1e3:.3f} mW: cells and SRAMs {own * 1e3:.3f} mW"]
    if partitions:
        text[0] += f", {len(partitions)} partition copies {partitions[0] * 1e3:.3f} mW each"
    used = "sign-off" if entry["used"] == "signoff" else "timing engine's"
    text.append(f"The {entry['drawn_by']} take the {used} figure: timing engine {entry['engine'] * 1e3:.3f} mW "
                f"at slow_1p08V_125C, sign-off {entry['signoff'] * 1e3:.3f} mW at {entry['corner']}, "
                f"factor {entry['factor']:.3f}")
    return text


def worst_by_layer(results, routing):
    worst = {}
    for entry in results:
        key = (entry[1], entry[2])
        if key not in worst or entry[0] > worst[key][0]:
            worst[key] = entry
    order = {layer: index for index, layer in enumerate(routing)}
    return sorted(worst.values(), key=lambda entry: (entry[2] == "via", order.get(entry[1], 99), entry[1]))


def table(lines, title, results, routing, counts):
    lines.append(title)
    lines.append(f"  {'layer':<10} {'kind':<5} {'pieces':>7} {'worst %':>8} {'current mA':>11} {'size':>10}  where")
    for use, layer, kind, amperes, size, x, y, tag in worst_by_layer(results, routing):
        lines.append(f"  {layer:<10} {kind:<5} {counts[layer, kind]:>7} {use:>8.2f} {amperes * 1e3:>11.4f} {size:>10}  "
                     f"({x:.2f} {y:.2f}) {tag}")


def count_pieces(results):
    counts = defaultdict(int)
    for entry in results:
        counts[entry[1], entry[2]] += 1
    return counts


def report(arguments):
    # CURRENT_DENSITY_LIMIT_SCALE scales every limit down, only to see the
    # check fail on a layout that meets them.
    scale_text = os.environ.get("CURRENT_DENSITY_LIMIT_SCALE", "1")
    scale = number(scale_text, "CURRENT_DENSITY_LIMIT_SCALE")
    limits, routing = read_limits(arguments.lef, scale)
    folder = Path(arguments.folder)
    copies_path = folder / "skua_lane.copies"
    if not copies_path.is_file():
        fail(f"{copies_path} is missing, so the partition's supply points are unknown")
    copies = copies_path.read_text().split()
    if not copies:
        fail(f"no partition copy in {copies_path}")
    scales = read_scale(folder / "power_scale.tsv")

    lines = [f"# current density at slow_1p08V_125C, limits from {arguments.lef}"]
    if scale != 1:
        lines.append(f"# every limit scaled by {scale_text} (CURRENT_DENSITY_LIMIT_SCALE)")
    lines += ["", "LIMITS"]
    for layer in routing:
        if layer in limits:
            lines.append(f"  {layer:<10} {limits[layer]['limit'] * 1e3:g} mA/um")
    for layer, entry in limits.items():
        if entry["type"] == "CUT":
            lines.append(f"  {layer:<10} {entry['limit'] * 1e3:g} mA/cut")
    lines += [""] + LIFETIME.splitlines()

    overs = []
    unmatched_all = []
    summary = []
    worst = (0.0, None)
    for level in LEVELS:
        runs = [(copy, net) for copy in copies for net in NETS] if level == "skua_lane" else [(None, net) for net in NETS]
        grid_all = []
        supplies = []
        pin_lines = []
        for copy, net in runs:
            stem = folder / (f"{level}.{copy}.{net}" if copy else f"{level}.{net}")
            grid = read_shapes(f"{stem}.shapes.tsv")
            if grid["level"] != level or grid["net"] != net:
                fail(f"{stem}.shapes.tsv is of {grid['level']} {grid['net']}")
            tag = f"{net} {copy}" if copy else net
            results, pin_segments, pin_worst, unmatched, source_amperes, largest_source, rows = grid_results(
                f"{stem}.em.csv", grid, limits, routing, tag)
            if not results:
                fail(f"no grid segment judged in {stem}.em.csv")
            expected = grid["watts"] / grid["supply"]
            if abs(source_amperes - expected) > SUPPLY_TOLERANCE * expected:
                fail(f"{level} {tag}: {source_amperes * 1e3:.3f} mA leave the supply points, "
                     f"{expected * 1e3:.3f} mA expected from {grid['watts'] * 1e3:.3f} mW")
            supplies.append(f"  {tag:<14} {source_amperes * 1e3:8.3f} mA from {len(grid['sources'])} points, "
                            f"the largest {largest_source[0] * 1e3:.3f} mA at ({largest_source[1]:.2f} {largest_source[2]:.2f}), "
                            f"{rows} segments")
            pin_lines.append(f"  {tag:<14} {pin_segments} segments inside cell and macro supply pins, "
                             f"largest {pin_worst[0] * 1e3:.4f} mA on {pin_worst[1]}")
            unmatched_all += [f"{level} {tag}: {row}" for row in unmatched]
            grid_all += results
        nets, names, patches, clocks = net_results(folder / f"{level}.nets.csv", limits)

        lines += ["", f"LEVEL {level}", ""] + power_line(folder / f"{level}.grid_power.tsv", scales[level])
        lines += ["", "Supply currents"] + supplies
        lines.append("")
        table(lines, "Power grid, worst use of the limit per layer", grid_all, routing, count_pieces(grid_all))
        lines += ["", "Not judged here, the cells' and macros' own metal (a partition's in its own grid)"] + pin_lines
        lines += ["", "Clocks, each net at its fastest clock's rate, gated or not"]
        for clock, (rate, clock_nets) in sorted(clocks.items()):
            lines.append(f"  {clock:<20} {rate * 1e-6:8.2f} MHz, {len(clock_nets)} nets")
        for kind, title in (("clock", f"Clock nets ({len(names['clock'])}), I = C V f"),
                            ("signal", f"Most active signal nets ({len(names['signal'])}), I = C V density / 2")):
            lines.append("")
            table(lines, title, nets[kind], routing, count_pieces(nets[kind]))
            lines.append(f"  {patches[kind]} patches narrower than their layer's minimum width, on wires, not judged alone")
        for group, entries in (("grid", grid_all), ("clock", nets["clock"]), ("signal", nets["signal"])):
            top = max(entries)
            summary.append(f"{level} {group} {top[0]:.1f}% ({top[1]})")
            if top[0] > worst[0]:
                worst = (top[0], f"{level} {group} {top[1]} {top[2]} at ({top[5]:.2f} {top[6]:.2f}) {top[7]}")
            overs += [(level, group, entry) for entry in entries if entry[0] > 100]

    if overs:
        lines += ["", "OVER THE LIMIT"]
        for level, group, (use, layer, kind, amperes, size, x, y, tag) in sorted(overs, key=lambda item: -item[2][0]):
            lines.append(f"  {level} {group} {layer} {kind} {use:.1f}% {amperes * 1e3:.4f} mA {size} at ({x:.2f} {y:.2f}) {tag}")
    if unmatched_all:
        lines += ["", "SEGMENTS ON NO SHAPE OF THE LAYOUT"] + [f"  {row}" for row in unmatched_all[:50]]

    times_path = folder / "times.tsv"
    if times_path.is_file():
        lines += ["", "RUN TIMES"]
        for line in times_path.read_text().splitlines():
            step, _, seconds = line.partition("\t")
            lines.append(f"  {step:<34} {seconds} s")

    Path(arguments.report).write_text("\n".join(lines) + "\n")
    text = f"worst {worst[0]:.1f}% of the limit, {worst[1]}; " + ", ".join(summary)
    text += "; grids at the " + ", ".join(
        f"{'sign-off' if scales[level]['used'] == 'signoff' else 'timing engine'} power x{scales[level]['factor']:.3f} "
        f"({'partition' if level == 'skua_lane' else 'top own cells'})" for level in LEVELS)
    if scale != 1:
        text += f"; limits scaled by {scale_text}"
    if unmatched_all:
        for row in unmatched_all[:5]:
            print(f"  {row}")
        fail(f"{len(unmatched_all)} grid segments lie on no shape of the layout; {text}")
    if overs:
        for level, group, (use, layer, kind, amperes, size, x, y, tag) in sorted(overs, key=lambda item: -item[2][0])[:10]:
            print(f"  {level} {group} {layer} {kind} {use:.1f}% at ({x:.2f} {y:.2f}) {tag}")
        fail(f"{len(overs)} pieces over the limit; {text}")
    print(f"pass {CHECK}: {text}")


# SUPPLY POINTS OF THE TOP
# The chip's ring feeds the top at the points that the sign-off command's
# configuration lists under [power] sources.
def points(arguments):
    path = Path(arguments.configuration)
    if not path.is_file():
        fail(f"configuration {path} is missing")
    try:
        settings = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path}: {error}")
    sources = settings.get("power", {}).get("sources", {}).get(arguments.net)
    if not sources:
        fail(f"no [power] sources.{arguments.net} in {path}")
    lines = []
    for source in sources:
        if len(source) != 3 or not isinstance(source[0], str):
            fail(f"cannot read the source {source} in {path}")
        layer, x, y = source
        lines.append(f"{layer},{float(x):.4f},{float(y):.4f}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"pass {CHECK}_points: {len(lines)} supply points of {arguments.net} from {path}")


parser = argparse.ArgumentParser(description="current density of the power grid, clock nets and most active signal nets")
commands = parser.add_subparsers(dest="command", required=True)
points_parser = commands.add_parser("points", help="the top's supply points of one net")
points_parser.add_argument("configuration")
points_parser.add_argument("--net", required=True)
points_parser.add_argument("--output", required=True)
scale_parser = commands.add_parser("scale", help="each level's instance power for the grids, at the larger of two figures")
scale_parser.add_argument("folder")
scale_parser.add_argument("--lane-report", required=True, help="the partition's sign-off report.json")
scale_parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
report_parser = commands.add_parser("report", help="judge every run in a folder against the LEF limits")
report_parser.add_argument("folder")
report_parser.add_argument("--lef", required=True, help="technology LEF")
report_parser.add_argument("--report", required=True)
arguments = parser.parse_args()
if arguments.command == "points":
    points(arguments)
elif arguments.command == "scale":
    scale(arguments)
else:
    report(arguments)
