"""Spare cells whose output pin the routed layout's wires shut in.

A metal-only change routes new nets with every other wire held, so a spare
whose output pin lies under other nets' Metal2 (and Metal1) has no access
point. A pin counts as open when one Metal2 track over its Metal1 shapes has
a free stretch as long as a via's landing, clear of other nets' Metal1,
Via1 and Metal2 by the spacing. The list of shut-in spares is written one a
line for the ECO's edit stage, which passes over them.
"""

import argparse
import re
import sys

SPACING = 300          # nm around another net's shape
LANDING = 500          # nm of free track that a via needs
ORIENT_FLIPS = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}


def read_lef(path):
    sizes, pins = {}, {}
    macro = pin = layer = None
    output = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            pins[macro] = []
        elif words[0] == "SIZE" and macro and pin is None:
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN" and macro:
            pin, output, layer = words[1], False, None
        elif words[0] == "DIRECTION" and pin:
            output = words[1] == "OUTPUT"
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and output and layer == "Metal1":
            pins[macro].append(tuple(round(float(value) * 1000) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return sizes, pins


def read_def(path):
    components, shapes = {}, []
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and match.group(1).startswith("spare_c"):
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                for layer, rest, _ in re.findall(r"(Metal[12])\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(\S*)", line):
                    points, previous = [], (None, None)
                    for a, b in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", rest):
                        previous = (previous[0] if a == "*" else int(a), previous[1] if b == "*" else int(b))
                        points.append(previous)
                    for (ax, ay), (bx, by) in zip(points, points[1:]):
                        shapes.append((net, layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
                for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*Via1", line):
                    shapes.append((net, "Via1", int(x), int(y), int(x), int(y)))
    return components, shapes


def placed_rects(rects, size, x, y, orient):
    flip_x, flip_y = ORIENT_FLIPS.get(orient, (False, False))
    width, height = size
    for x0, y0, x1, y1 in rects:
        if flip_x:
            x0, x1 = width - x1, width - x0
        if flip_y:
            y0, y1 = height - y1, height - y0
        yield x + x0, y + y0, x + x1, y + y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--track-offset", type=int, default=480)
    parser.add_argument("--track-step", type=int, default=480)
    args = parser.parse_args()

    sizes, pins = read_lef(args.lef)
    components, shapes = read_def(args.def_path)
    if not components:
        sys.exit(f"FAIL spare access: no spare cell in {args.def_path}")
    if not shapes:
        sys.exit(f"FAIL spare access: no routed wire in {args.def_path}")

    # bins of 10 um for the shapes
    bins = {}
    for shape in shapes:
        for bx in range(shape[2] // 10000, shape[4] // 10000 + 1):
            for by in range(shape[3] // 10000, shape[5] // 10000 + 1):
                bins.setdefault((bx, by), []).append(shape)

    shut, open_count = [], 0
    for name, (master, x, y, orient) in sorted(components.items()):
        if master not in pins or not pins[master] or master.startswith("sg13g2_tie"):
            continue
        cluster = name.split("_")[1]
        free = False
        for px0, py0, px1, py1 in placed_rects(pins[master], sizes[master], x, y, orient):
            near = set()
            for bx in range((px0 - SPACING) // 10000, (px1 + SPACING) // 10000 + 1):
                for by in range((py0 - SPACING) // 10000, (py1 + SPACING) // 10000 + 1):
                    near.update(bins.get((bx, by), []))
            near = [shape for shape in near if not shape[0].startswith(f"spare_{cluster}_tie")]
            first = args.track_offset + -(-(px0 - args.track_offset) // args.track_step) * args.track_step
            for track in range(first, px1 + 1, args.track_step):
                covered = []
                for net, layer, x0, y0, x1, y1 in near:
                    if x0 - SPACING < track < x1 + SPACING:
                        covered.append((y0 - SPACING, y1 + SPACING))
                gaps, low = [], py0
                for start, end in sorted(covered):
                    if start > low:
                        gaps.append(min(start, py1) - low)
                    low = max(low, end)
                gaps.append(py1 - low)
                if max(gaps) >= LANDING:
                    free = True
        if free:
            open_count += 1
        else:
            shut.append(name)

    with open(args.out, "w") as stream:
        for name in shut:
            stream.write(name + "\n")
    print(f"spare access: {len(shut)} spares shut in, {open_count} open, written to {args.out}")


if __name__ == "__main__":
    main()
