import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_([^_]+)_")
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
DECAP = "sg13g2_decap_"
FLIPPED = ("E", "W", "FE", "FW")

STYLES = {
    "die": ("#ffffff", "#000000", 1),
    "cell": ("#d4d4d4", "#b4b4b4", 0),
    "block": ("#c4cede", "#7080a0", 0),
    "decap": ("#58b058", "#58b058", 0),
    "spare": ("#e00000", "#800000", 0),
    "cluster": ("#e00000", "#e00000", 0),
    "text": ("#000000", "#000000", 0),
    "block_text": ("#404860", "#404860", 0),
}


def stop(message):
    print(f"picture-spares: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            stop(f"LEF {path} is missing")
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_components(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"layout {path} is missing or empty")
    units = design = die = None
    components = {}
    section = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             statement)
            if not match:
                stop(f"{path}: cannot read the component '{statement.strip()}'")
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
            statement = ""
    if units is None or die is None or not components:
        stop(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    return design, units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the SIZE of every placed macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000)
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    design, units, die, components = read_components(args.layout)

    def box(name):
        master, x, y, orient = components[name]
        if master not in sizes:
            stop(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in FLIPPED:
            width, height = height, width
        return db.DBox(x / units, y / units, x / units + width, y / units + height)

    # CLUSTERS
    clusters = {}
    for name in components:
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append(name)
    if not clusters:
        stop(f"no instance named spare_* in {args.layout}")
    die_box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    pixel = die_box.width() / args.width
    margin = max(6.0, 6 * pixel)
    stroke = 3 * pixel
    text_size = 16 * pixel

    # LAYOUT OF BOXES
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(design or "layout")
    layers = {key: layout.layer(number, 0) for number, key in enumerate(STYLES, 1)}
    top.shapes(layers["die"]).insert(die_box)
    spare_names = {name for names in clusters.values() for name in names}
    decaps = 0
    for name, (master, _, _, _) in components.items():
        if name in spare_names:
            continue
        if master.startswith(DECAP):
            top.shapes(layers["decap"]).insert(box(name))
            decaps += 1
            continue
        if master in blocks:
            block_box = box(name)
            top.shapes(layers["block"]).insert(block_box)
            label = db.DText(name, block_box.center().x, block_box.center().y)
            label.size = min(text_size, 1.2 * block_box.width() / len(name))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(layers["block_text"]).insert(label)
        elif not master.startswith(PHYSICAL):
            top.shapes(layers["cell"]).insert(box(name))

    # Spares go on last, so that no other cell hides them, and each cluster
    # gets a frame and its name beside its top left corner.
    lines = []
    labels = []
    for cluster in sorted(clusters):
        names = clusters[cluster]
        frame = db.DBox()
        for name in names:
            cell_box = box(name)
            top.shapes(layers["spare"]).insert(cell_box)
            frame += cell_box
        lines.append(f"{cluster}: {len(names)} cells, {frame.left:.1f} {frame.bottom:.1f} "
                     f"{frame.right:.1f} {frame.top:.1f} um")
        frame = frame.enlarged(margin, margin)
        corners = [db.DPoint(frame.left, frame.bottom), db.DPoint(frame.right, frame.bottom),
                   db.DPoint(frame.right, frame.top), db.DPoint(frame.left, frame.top),
                   db.DPoint(frame.left, frame.bottom)]
        top.shapes(layers["cluster"]).insert(db.DPath(corners, stroke))
        above = frame.top + text_size * 1.2 < die_box.top
        x = frame.left
        y = frame.top + stroke if above else frame.bottom - stroke - text_size
        width = text_size * (0.9 * len(cluster) + 0.5)
        while any(db.DBox(x, y, x + width, y + text_size).overlaps(taken) for taken in labels):
            x += width / len(cluster)
        labels.append(db.DBox(x, y, x + width, y + text_size))
        label = db.DText(cluster, x, y)
        label.valign = db.VAlign.VAlignBottom
        top.shapes(layers["text"]).insert(label)

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", f"{text_size}")
    view.active_cellview_index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key, index in layers.items():
        fill, frame_color, pattern = STYLES[key]
        info = layout.get_info(index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame_color[1:], 16)
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    window = die_box.enlarged(text_size, text_size)
    view.zoom_box(window)
    height = int(args.width * window.height() / window.width())
    view.save_image(args.out, args.width, height)
    print("\n".join(lines))
    print(f"picture-spares: {args.out}, {design}, {len(clusters)} clusters, {len(spare_names)} spare cells, "
          f"{decaps} decap cells, {args.width} x {height} px")


if __name__ == "__main__":
    main()
