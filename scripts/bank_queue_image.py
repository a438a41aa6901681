import argparse
import re
import statistics
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

QUEUE_CELL = re.compile(r"u_xbar_alloc\.gen_bank\[(\d+)\]\.gen_entry\[(\d+)\]\.u_entry\.(u_clock_gate\.u_cell|q\[\d+\]\$_DFF_PP0_)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")

ENTRY_COLORS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#9467bd", "#8c564b", "#17becf", "#bcbd22", "#f28ec8"]
GATE_COLOR = "#e41a1c"
FIRST_BUFFER_COLOR = "#000000"
LEAF_COLOR = "#606060"
OTHER_COLOR = "#d0d0d0"
MARK_COLOR = "#404040"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit(f"no MACRO sizes in {' '.join(paths)}")
    return sizes


def read_def(path):
    units = None
    declared = None
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                net = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"unplaced or unparsed component: {line.strip()}")
                name, macro, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (macro, int(x), int(y), orient)
            elif section == "NETS":
                # Only the pin list, up to the first property, names the net's cells.
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                if net is None:
                    continue
                if words[0] in ("+", "NEW"):
                    net = None
                    continue
                text = line.split(" + ")[0]
                for instance, pin in CONNECTION.findall(text):
                    instance = instance.replace("\\", "")
                    loads[net].append((instance, pin))
                    drivers[(instance, pin)] = net
                if " + " in line or line.rstrip().endswith(";"):
                    net = None
    if units is None or not cells:
        sys.exit(f"{path}: no UNITS or no COMPONENTS")
    if len(cells) != declared:
        sys.exit(f"{path}: read {len(cells)} components of {declared}")
    return units, cells, loads, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the SIZE of every placed macro")
    parser.add_argument("--bank", default="3", help="bank index, or 'compact' for the bank of smallest box")
    parser.add_argument("--margin", type=float, default=12.0, help="um around the queue's box")
    parser.add_argument("--out", required=True)
    parser.add_argument("--caption", required=True)
    parser.add_argument("--width", type=int, default=2000)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, cells, loads, drivers = read_def(args.def_file)

    def box(name):
        macro, x, y, orient = cells[name]
        if macro not in sizes:
            sys.exit(f"no LEF size for {macro} ({name})")
        width, height = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    def kind_of(names):
        macros = {cells[name][0] for name in names}
        if macros and all("_inv_" in macro for macro in macros):
            return "inverter"
        return "buffer" if not any("_inv_" in macro for macro in macros) else "buffer or inverter"

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # QUEUES
    gates = {}
    registers = defaultdict(list)
    for name in cells:
        match = QUEUE_CELL.match(name)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            if match.group(3).startswith("u_clock_gate"):
                gates[key] = name
            else:
                registers[key].append(name)
    if not gates:
        sys.exit("no bank queue clock gates in the DEF")
    for key in sorted(set(gates) | set(registers)):
        if key not in gates or not registers[key]:
            sys.exit(f"bank {key[0]} entry {key[1]}: gate or registers missing")

    banks = {}
    for bank in sorted({key[0] for key in gates}):
        entries = sorted(entry for b, entry in gates if b == bank)
        boxes = [box(name) for entry in entries for name in [gates[(bank, entry)]] + registers[(bank, entry)]]
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        distances = []
        farthest = []
        for entry in entries:
            points = [centre(name) for name in registers[(bank, entry)]]
            mean_x = sum(p[0] for p in points) / len(points)
            mean_y = sum(p[1] for p in points) / len(points)
            gate_x, gate_y = centre(gates[(bank, entry)])
            distances.append(((gate_x - mean_x) ** 2 + (gate_y - mean_y) ** 2) ** 0.5)
            farthest.append(max(((gate_x - x) ** 2 + (gate_y - y) ** 2) ** 0.5 for x, y in points))
        banks[bank] = {
            "entries": entries, "box": (x0, y0, x1, y1), "area": (x1 - x0) * (y1 - y0),
            "cell_area": sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes), "cells": len(boxes),
            "distances": distances, "farthest": farthest,
        }

    if args.bank == "compact":
        bank = min(banks, key=lambda b: banks[b]["area"])
    elif int(args.bank) in banks:
        bank = int(args.bank)
    else:
        sys.exit(f"no bank {args.bank} in the DEF")
    chosen = banks[bank]

    # CLOCK TREE BELOW THE GATES
    first_buffers = {}
    leaves = {}
    for entry in chosen["entries"]:
        net = drivers.get((gates[(bank, entry)], "GCLK"))
        if net is None:
            sys.exit(f"bank {bank} entry {entry}: no net on the gate's GCLK")
        first_buffers[entry] = [i for i, _ in loads[net] if i.startswith("clkbuf_") and i in cells]
        leaves[entry] = []
        for buffer in first_buffers[entry]:
            below = drivers.get((buffer, "Y")) or drivers.get((buffer, "X"))
            if below:
                leaves[entry] += [i for i, _ in loads[below] if i.startswith("clkbuf_") and i in cells and i != buffer]

    # LAYOUT OF BOXES
    x0, y0, x1, y1 = chosen["box"]
    window = db.DBox(x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("bank_queue")
    layers = {}

    def add_layer(key, number):
        layers[key] = layout.layer(number, 0)

    add_layer("other", 1)
    for entry in chosen["entries"]:
        add_layer(("entry", entry), 10 + entry)
    for key, number in (("gate", 30), ("first", 31), ("leaf", 32), ("mark", 40), ("frame", 41), ("text", 42)):
        add_layer(key, number)

    highlighted = {}
    for entry in chosen["entries"]:
        highlighted[gates[(bank, entry)]] = "gate"
        for name in registers[(bank, entry)]:
            highlighted[name] = ("entry", entry)
        for name in leaves[entry]:
            highlighted[name] = "leaf"
        for name in first_buffers[entry]:
            highlighted[name] = "first"

    shown = defaultdict(int)
    for name, (macro, _, _, _) in cells.items():
        if macro.startswith(PHYSICAL) and name not in highlighted:
            continue
        cell_box = db.DBox(*box(name))
        if not cell_box.overlaps(window):
            continue
        kind = highlighted.get(name, "other")
        top.shapes(layers[kind]).insert(cell_box)
        shown[kind if isinstance(kind, str) else "register"] += 1

    # gate to the mean of its registers
    text_size = window.height() / 45
    mark = text_size / 8
    half = len(chosen["entries"]) // 2
    blocking = [db.DBox(*box(name)) for name, kind in highlighted.items() if kind in ("gate", "first")]
    for position, entry in enumerate(chosen["entries"]):
        points = [centre(name) for name in registers[(bank, entry)]]
        mean = db.DPoint(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        gate = db.DPoint(*centre(gates[(bank, entry)]))
        top.shapes(layers["mark"]).insert(db.DPath([gate, mean], mark))
        for arm in (db.DVector(mark * 5, 0), db.DVector(0, mark * 5)):
            top.shapes(layers["mark"]).insert(db.DPath([mean - arm, mean + arm], mark * 1.5))
        gate_box = db.DBox(*box(gates[(bank, entry)]))

        # Gates stand in pairs, so the first half is labelled on the left and the rest on the right,
        # each label moved out past the gates and inverters beside it.
        step = -1 if position < half else 1
        label_x = gate_box.left - mark * 2 if step < 0 else gate_box.right + mark * 2
        label_y = gate_box.center().y
        moved = True
        while moved:
            moved = False
            label_box = db.DBox(label_x, label_y - text_size / 2, label_x + step * text_size * 1.4, label_y + text_size / 2)
            for other in blocking:
                if other.overlaps(label_box):
                    label_x = other.left - mark * 2 if step < 0 else other.right + mark * 2
                    moved = True
        label = db.DText(f"e{entry}", label_x, label_y)
        label.halign = db.HAlign.HAlignRight if step < 0 else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(label)
    top.shapes(layers["frame"]).insert(db.DBox(x0, y0, x1, y1))

    # legend
    legend_x = window.right + text_size
    row = window.top - text_size * 2.5
    top.shapes(layers["text"]).insert(db.DText(f"skua_ldm bank {bank} queue", legend_x, row))
    row -= text_size * 2.2
    items = [(("entry", entry), f"entry {entry} registers") for entry in chosen["entries"]]
    first_kind = kind_of([name for names in first_buffers.values() for name in names])
    leaf_kind = kind_of([name for names in leaves.values() for name in names])
    items += [("gate", "entry clock gates"), ("first", f"first {first_kind} below a gate"),
              ("leaf", f"leaf {leaf_kind}s below it"), ("other", "other cells"), ("frame", "queue's box")]
    for key, label in items:
        top.shapes(layers[key]).insert(db.DBox(legend_x, row, legend_x + text_size * 1.6, row + text_size))
        top.shapes(layers["text"]).insert(db.DText(label, legend_x + text_size * 2.4, row))
        row -= text_size * 1.7
    top.shapes(layers["mark"]).insert(db.DPath([db.DPoint(legend_x, row + text_size / 2),
                                                db.DPoint(legend_x + text_size * 1.6, row + text_size / 2)], mark))
    top.shapes(layers["text"]).insert(db.DText("gate to its registers' mean", legend_x + text_size * 2.4, row))
    row -= text_size * 2.6
    distances = chosen["distances"]
    for line in (f"box {x1 - x0:.1f} x {y1 - y0:.1f} um, {chosen['area']:.0f} um2",
                 f"gate to mean: median {statistics.median(distances):.2f} um,",
                 f"max {max(distances):.2f} um"):
        top.shapes(layers["text"]).insert(db.DText(line, legend_x, row))
        row -= text_size * 1.5
    scale = 20.0
    row -= text_size
    top.shapes(layers["mark"]).insert(db.DBox(legend_x, row, legend_x + scale, row + text_size / 3))
    top.shapes(layers["text"]).insert(db.DText(f"{scale:g} um", legend_x + scale + text_size / 2, row))
    legend_width = text_size * 30

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    # The default font is a bitmap of fixed size, too small at this width, and font 2 scales with the text.
    view.set_config("text-font", "2")
    view.set_config("default-text-size", f"{text_size}")
    view.set_config("text-color", "#000000")
    view.active_cellview_index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = {"other": (OTHER_COLOR, "#a8a8a8", 0), "gate": (GATE_COLOR, "#000000", 0),
              "first": (FIRST_BUFFER_COLOR, "#000000", 0), "leaf": (LEAF_COLOR, "#000000", 0),
              "mark": (MARK_COLOR, MARK_COLOR, 0), "frame": ("#000000", "#000000", 1),
              "text": ("#000000", "#000000", 0)}
    for entry in chosen["entries"]:
        styles[("entry", entry)] = (ENTRY_COLORS[entry % len(ENTRY_COLORS)], "#303030", 0)
    for key, index in layers.items():
        fill, frame, pattern = styles[key]
        info = layout.get_info(index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    image_box = db.DBox(window.left, window.bottom, window.right + legend_width, window.top)
    view.zoom_box(image_box)
    height = int(args.width * image_box.height() / image_box.width())
    view.save_image(args.out, args.width, height)

    # CAPTION
    all_distances = [d for b in banks.values() for d in b["distances"]]
    lines = [
        f"skua_ldm bank {bank} queue, from {args.def_file}",
        f"entries {len(chosen['entries'])}, cells {chosen['cells']} "
        f"({len(chosen['entries'])} clock gates and {chosen['cells'] - len(chosen['entries'])} registers)",
        f"box {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um, {x1 - x0:.2f} x {y1 - y0:.2f} um, "
        f"area {chosen['area']:.0f} um2, cell area {chosen['cell_area']:.0f} um2 "
        f"({100 * chosen['cell_area'] / chosen['area']:.0f}%)",
        f"picture window {window.left:.2f} {window.bottom:.2f} {window.right:.2f} {window.top:.2f} um "
        f"(margin {args.margin:g} um), {args.width} x {height} px",
        f"gate to its registers' mean: median {statistics.median(distances):.2f} um, max {max(distances):.2f} um",
        "",
        f"entry  gate (um)          gate to mean (um)  farthest register (um)  first {first_kind:10}  leaves (in window)",
    ]
    for entry, distance, far in zip(chosen["entries"], distances, chosen["farthest"]):
        gate_x, gate_y = centre(gates[(bank, entry)])
        inside = sum(1 for name in leaves[entry] if db.DBox(*box(name)).overlaps(window))
        lines.append(f"{entry:>5}  {gate_x:8.2f} {gate_y:8.2f}  {distance:17.2f}  {far:22.2f}  "
                     f"{', '.join(first_buffers[entry]) or '-':16}  {len(leaves[entry])} ({inside})")
    lines += ["", "bank  box (um)                                  area (um2)  gate to mean median / max (um)"]
    for number, figures in banks.items():
        bx0, by0, bx1, by1 = figures["box"]
        lines.append(f"{number:>4}  {bx0:8.2f} {by0:8.2f} {bx1:8.2f} {by1:8.2f}  {figures['area']:10.0f}  "
                     f"{statistics.median(figures['distances']):6.2f} / {max(figures['distances']):6.2f}")
    lines.append(f"all {len(all_distances)} entry gates: median {statistics.median(all_distances):.2f} um, "
                 f"max {max(all_distances):.2f} um")
    lines += ["", "colours: " + ", ".join(f"entry {e} {ENTRY_COLORS[e % len(ENTRY_COLORS)]}" for e in chosen["entries"])
              + f", gates {GATE_COLOR}, first {first_kind}s {FIRST_BUFFER_COLOR}, leaf {leaf_kind}s {LEAF_COLOR}, "
              f"other cells {OTHER_COLOR} (fill, decap and antenna cells left out)"]
    with open(args.caption, "w") as caption:
        caption.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    print(f"wrote {args.out} and {args.caption}, cells drawn {dict(shown)}")


if __name__ == "__main__":
    main()
