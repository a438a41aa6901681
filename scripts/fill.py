"""Adds the kit's filler shapes to a level's GDS, in its top cell, and reports each layer's density before and after."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import time

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
RULE_FILES = [os.path.join(KIT, "libs.tech", "klayout", "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
              os.path.join(KIT, "libs.tech", "klayout", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
TECH_LEF = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
LAYER_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "sg13g2.map")

# LAYERS
DRAWN, PIN, MASK, FILLER, NOFILL, SLIT = 0, 2, 20, 22, 23, 24
ACTIV, GATPOLY, CONT, NSD, TRANS, SALBLOCK, NWELL, NBULAY, PWELL = 1, 5, 6, 7, 26, 28, 31, 32, 46
BLOCK = 21                              # nSD:block and PWell:block
OUTLINE = (189, 4)
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
GDS_LAYER = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
TOPVIA2 = 133

# Fill keeps this far from the edge of every clock trunk wire, on the
# trunk's layer and on the layers above and below it. The stage prints what
# fill at this distance adds per um of trunk, from the technology LEF.
TRUNK_CLEARANCE = 1.0

GRID = 5                                # manufacturing grid, nm

# A layer that the kit's pattern spacing leaves under this density is
# filled again with the minimum filler spacing throughout.
TARGET_DENSITY = 0.40


def um(value):
    return int(round(value * 1000))


def log(message):
    print(message, flush=True)


def fail(message):
    sys.exit(f"FAIL fill: {message}")


# KIT DATA
def read_rules():
    rules = {}
    for path in RULE_FILES:
        if not os.path.isfile(path):
            fail(f"missing rule file {path}")
        with open(path) as file:
            rules.update(json.load(file).get("drc_rules", {}))
    return rules


def read_tech_lef():
    layers = {}
    name = None
    with open(TECH_LEF) as file:
        for line in file:
            words = line.split("#", 1)[0].split()
            if len(words) == 2 and words[0] == "LAYER" and name is None:
                name = words[1]
                layers[name] = {}
            elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and words:
                values = layers[name]
                if words[0] in ("WIDTH", "THICKNESS", "HEIGHT", "EDGECAPACITANCE") and words[0] not in values:
                    values[words[0]] = float(words[1])
                elif words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
                    values["CPERSQDIST"] = float(words[2])
                elif words[0] == "SPACING" and "SPACING" not in values:
                    values["SPACING"] = float(words[1])
                elif words[0] == "WIDTH" and len(words) > 2 and "SPACING" not in values:
                    values["SPACING"] = float(words[2])
                elif words[0] == "DIRECTION":
                    values["DIRECTION"] = words[1]
    missing = [layer for layer in METALS if "HEIGHT" not in layers.get(layer, {})]
    if missing:
        fail("technology LEF lacks " + " ".join(missing))
    return layers


# FILL RULES
# Each layer's tiles go from the largest filler width down to the kit's
# pattern size. The largest squares keep the kit's pattern spacing, so that
# an open area stays near the pattern's density, and the smaller tiles the
# minimum filler spacing, to reach between wires.
def ladder(large, small, steps=3):
    return [int(round((large - (large - small) * index / steps) * 1000 / 10)) * 10 for index in range(steps + 1)]


def fill_rules(rules, lef):
    specs = {"Activ": dict(layer=(ACTIV, FILLER), keep=rules["AFil_c1"], space=rules["AFil_b"], trans=rules["AFil_e"],
                           open_space=rules["AFil_space"], sizes=ladder(rules["AFil_a"], rules["AFil_size_x"]),
                           min_area=0.0, horizontal=True)}
    for name in METALS:
        if name.startswith("TopMetal"):
            prefix = "TM1Fil" if name == "TopMetal1" else "TM2Fil"
            specs[name] = dict(keep=rules[prefix + "_c"], space=rules[prefix + "_b"], trans=rules[prefix + "_d"],
                               open_space=rules[prefix + "_space"],
                               sizes=ladder(rules[prefix + "_a1"], rules[prefix + "_a"]), min_area=0.0)
        else:
            specs[name] = dict(keep=rules["MFil_c"], space=rules["MFil_b"], trans=rules["MFil_d"],
                               open_space=rules["MFil_space"],
                               sizes=ladder(rules["MFil_a2"], rules["MFil_a1"]), min_area=rules["MFil_a"])
        specs[name].update(layer=(GDS_LAYER[name], FILLER), horizontal=lef[name].get("DIRECTION") == "HORIZONTAL")
    return specs


# GEOMETRY
class Source:
    """Flat shapes of one layout, without the insides of the blocks."""

    def __init__(self, layout, cell, skip):
        self.layout = layout
        self.cell = cell
        self.skip = [layout.cell(name).cell_index() for name in skip]

    def region(self, layer, datatypes):
        result = db.Region()
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer == layer and info.datatype in datatypes:
                shapes = db.RecursiveShapeIterator(self.layout, self.cell, index)
                if self.skip:
                    shapes.unselect_cells(self.skip)
                result.insert(shapes)
        result.merge()
        return result


def instance_outlines(layout, top, outline_layer):
    """Outlines of every cell placed in the top, from their outline layer or else their extent."""
    outlines = db.Region()
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name.lower().startswith("via"):
            continue
        box = cell.bbox_per_layer(outline_layer) if outline_layer is not None else db.Box()
        if box.empty():
            box = cell.bbox()
        outlines.insert(box.transformed(inst.cplx_trans))
    outlines.merge()
    return outlines


def block_outlines(layout, top, patterns):
    blocks = db.Region()
    names = set()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            blocks.insert(inst.bbox())
            names.add(name)
    return blocks, names


# DEF
def def_layout(path, lefs, net_names=False):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = LAYER_MAP
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    if net_names:
        config.produce_net_names = True
        config.net_property_name = "net"
    layout = db.Layout()
    layout.read(path, options)
    return layout


def def_sections(path):
    """Die box, components and the clock nets that carry a non-default rule."""
    die = None
    components = []
    rule_nets = set()
    clock_nets = set()
    section = None
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match:
                    components.append((words[1], words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                if "NONDEFAULTRULE" in words:
                    rule_nets.add(net)
                if "USE" in words and "CLOCK" in words:
                    clock_nets.add(net)
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, components, rule_nets & clock_nets


ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def placement(die, x, y, orientation):
    rotation = db.Trans(ORIENTATIONS[orientation], 0, 0)
    corner = die.transformed(rotation).p1
    return db.Trans(db.Vector(x - corner.x, y - corner.y)) * rotation


def trunk_wires(def_path, rule_nets, lef):
    """Paths of the non-default-rule nets on layers where the rule widens the wire."""
    layout = def_layout(def_path, [TECH_LEF, CELL_LEF], net_names=True)
    top = layout.top_cell()
    wires = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = next((metal for metal, number in GDS_LAYER.items() if number == info.layer), None)
        if name is None or info.datatype != DRAWN:
            continue
        minimum = um(lef[name]["WIDTH"])
        found = db.Region()
        count = 0
        length = 0.0
        width = None
        for shape in top.shapes(index).each():
            if shape.is_path() and shape.property("net") in rule_nets and shape.path_width > minimum:
                found.insert(shape.polygon)
                count += 1
                length += shape.path_length() * layout.dbu
                width = min(width or shape.path_width, shape.path_width)
        if count:
            wires[name] = (found, count, length, width)
    return wires


def trunk_coupling(lef, layer, width, clearance):
    """What grounded fill at the clearance adds per um of a trunk, in fF/um, with the LEF's figures."""
    values = lef[layer]
    epsilon = values["CPERSQDIST"] * values["HEIGHT"] * 1000       # pF/um2 * um -> fF/um
    thickness = values["THICKNESS"]
    ground = (values["CPERSQDIST"] * width + 2 * values["EDGECAPACITANCE"]) * 1000
    beside = 2 * epsilon * thickness / clearance
    neighbour = epsilon * thickness / values["SPACING"]
    return epsilon, ground, beside, neighbour


# PATTERN
def split(length, large, small, space):
    """Cuts a span into the fewest equal tiles of at most large, spaced by space; an empty list if too short."""
    count = max(1, math.ceil((length + space) / (large + space)))
    size = (length - (count - 1) * space) // count // GRID * GRID
    if size < small:
        count -= 1
        size = large
        if count < 1:
            return []
    used = count * size + (count - 1) * space
    start = (length - used) // 2 // GRID * GRID
    return [(start + index * (size + space), size) for index in range(count)]


def tile_boxes(box, spec):
    large, small = spec["sizes"][0], spec["sizes"][-1]
    across = min(box.width(), box.height())
    space = um(spec["space"]) if across <= large else um(spec["open_space"])
    tiles = db.Region()
    for x, width in split(box.width(), large, small, space):
        for y, height in split(box.height(), large, small, space):
            tiles.insert(db.Box(box.left + x, box.bottom + y, box.left + x + width, box.bottom + y + height))
    return tiles


def fill_layer(layout, free, spec):
    """Tiles for one layer: boxes of the free area are cut exactly, the rest filled in passes of falling size."""
    boxes = db.Region()
    shapes = db.Region()
    rest = db.Region()
    for polygon in free.each():
        if polygon.is_box():
            boxes.insert(polygon.bbox())
        else:
            rest.insert(polygon)
    for polygon in boxes.each():
        shapes.insert(tile_boxes(polygon.bbox(), spec))

    sizes = spec["sizes"]
    large = sizes[0]
    passes = [(large, size) for size in sizes] + [(size, large) for size in sizes[1:]] \
        + [(size, size) for size in sizes[1:]]
    tile_cell = layout.create_cell("FILL_TILE")
    container = layout.create_cell("FILL_PASS")
    target = layout.layer(*spec["layer"])
    for index, (along, across) in enumerate(passes):
        width, height = (along, across) if spec["horizontal"] else (across, along)
        if width * height < spec["min_area"] * 1e6:
            continue
        space = um(spec["open_space"] if index == 0 else spec["space"])
        tile_cell.clear()
        tile_cell.shapes(target).insert(db.Box(0, 0, width, height))
        remaining = db.Region()
        untouched = db.Region()
        container.clear()
        container.fill_region(rest, tile_cell.cell_index(), db.Box(0, 0, width, height), db.Vector(width + space, 0),
                        db.Vector(0, height + space), None, remaining, db.Vector(um(spec["space"]), um(spec["space"])),
                        untouched)
        shapes.insert(db.RecursiveShapeIterator(layout, container, target))
        rest = remaining + untouched
        if rest.is_empty():
            break
    layout.delete_cell(container.cell_index())
    layout.delete_cell(tile_cell.cell_index())
    return shapes


def clear_spacing(tiles, space):
    """Drops one tile of each pair closer than the filler spacing, where two free areas came close."""
    dropped = 0
    while True:
        pairs = tiles.space_check(space)
        if pairs.is_empty():
            return tiles, dropped
        near = tiles.interacting(pairs.first_edges())
        dropped += near.count()
        tiles = tiles - near


def bands(region, die):
    """Merged y spans of a region across the die, as (bottom, top) in um."""
    spans = db.Region()
    for polygon in region.each():
        box = polygon.bbox()
        spans.insert(db.Box(die.left, box.bottom, die.right, box.top))
    spans.merge()
    return sorted((box.bottom / 1000, box.top / 1000) for box in (polygon.bbox() for polygon in spans.each()))


# DENSITY
def densities(layout, cell, area):
    """Each layer's density as the kit's density deck counts it."""
    store = db.DeepShapeStore()
    result = {}
    counted = {"Activ": (ACTIV, (DRAWN, MASK, FILLER)), "GatPoly": (GATPOLY, (DRAWN, FILLER))}
    counted.update({name: (GDS_LAYER[name], (DRAWN, FILLER)) for name in METALS})
    for name, (layer, datatypes) in counted.items():
        parts = []
        slits = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == layer and info.datatype in datatypes:
                parts.append(db.Region(db.RecursiveShapeIterator(layout, cell, index), store))
            elif info.layer == layer and info.datatype == SLIT and name in METALS:
                slits.append(db.Region(db.RecursiveShapeIterator(layout, cell, index), store))
        if not parts:
            result[name] = 0.0
            continue
        region = parts[0]
        for part in parts[1:]:
            region = region + part
        for slit in slits:
            region = region - slit
        result[name] = region.area() / area
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's merged GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its clock trunks")
    parser.add_argument("--top-def", help="for a partition: the top's DEF, whose shapes over the partition's "
                                          "instances the fill keeps free")
    parser.add_argument("--blocks", nargs="*", default=[],
                        help="cell names or patterns whose outlines no fill enters, on any layer")
    parser.add_argument("--over-blocks", nargs="*", default=[], choices=["Metal5", "TopMetal1", "TopMetal2"],
                        help="layers on which fill may pass over the blocks, which must hold none of them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.time()

    for path in [args.gds, args.def_file, TECH_LEF, CELL_LEF, LAYER_MAP] + ([args.top_def] if args.top_def else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    rules = read_rules()
    lef = read_tech_lef()
    specs = fill_rules(rules, lef)

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail("the GDS must hold exactly one top cell")
    top = layout.top_cell()
    die, _, rule_nets = def_sections(args.def_file)
    die_area = die.area() / 1e6
    lines = [f"level {top.name}, die {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um"]

    # KEEP-OUTS
    # Blocks are taken by their outline alone, on every layer.
    blocks, block_names = block_outlines(layout, top, args.blocks)
    if args.blocks and not block_names:
        fail("no instance of " + " ".join(args.blocks))
    skip = sorted(block_names)
    source = Source(layout, top, skip)
    outline_index = layout.find_layer(*OUTLINE)
    cells = instance_outlines(layout, top, outline_index)

    # A block that draws none of a layer takes that layer's fill over it,
    # since fill there lies a full layer above the block's own metal.
    for name in args.over_blocks:
        for block in block_names:
            cell = layout.cell(block)
            for index in layout.layer_indexes():
                if layout.get_info(index).layer == GDS_LAYER[name] and not cell.bbox_per_layer(index).empty():
                    fail(f"{block} draws {name}, so fill on {name} cannot pass over it")
    if args.over_blocks:
        lines.append(f"fill passes over the blocks on {' '.join(args.over_blocks)}, which they do not draw")
    lines.append(f"blocks: {' '.join(skip) or 'none'}, {blocks.count()} instances, "
                 f"cells cover {cells.area() / 1e6 / die_area * 100:.1f}% of the die")

    # Clock trunks
    trunks = trunk_wires(args.def_file, rule_nets, lef)
    if not trunks:
        fail(f"no clock trunk wire in {args.def_file} ({len(rule_nets)} clock nets with a non-default rule)")
    trunk_keep = {name: db.Region() for name in METALS}
    for layer, (wires, count, length, width) in sorted(trunks.items(), key=lambda item: METALS.index(item[0])):
        position = METALS.index(layer)
        neighbours = METALS[max(0, position - 1):position + 2]
        epsilon, ground, beside, neighbour_cap = trunk_coupling(lef, layer, width / 1000, TRUNK_CLEARANCE)
        lines.append(f"trunk {layer}: {count} wires, {length / 1000:.2f} mm, fill kept {TRUNK_CLEARANCE:.2f} um "
                     f"away on {' '.join(neighbours)}")
        lines.append(f"trunk {layer}: eps = CPERSQDIST x HEIGHT = {epsilon * 1000:.1f} aF/um, "
                     f"fill at {TRUNK_CLEARANCE:.2f} um adds at most 2 eps t / d = {beside:.4f} fF/um, "
                     f"against {ground:.4f} fF/um to ground (w {width / 1000:.2f} um: w CPERSQDIST + "
                     f"2 EDGECAPACITANCE) and {neighbour_cap:.4f} fF/um for one wire at {lef[layer]['SPACING']:.2f} um")
        for neighbour in neighbours:
            # A band narrower than the filler spacing is widened, so that
            # fill on its two sides keeps that spacing.
            space = um(specs[neighbour]["space"])
            clearance = max(um(TRUNK_CLEARANCE), -(-(space - width) // (2 * GRID)) * GRID)
            trunk_keep[neighbour] += wires.sized(clearance)
            if clearance > um(TRUNK_CLEARANCE):
                lines.append(f"trunk {layer}: on {neighbour} fill kept {clearance / 1000:.2f} um away, "
                             f"for its {space / 1000:.2f} um filler spacing across the band")

    # The top's shapes over this partition's instances
    top_keep = {name: db.Region() for name in METALS}
    if args.top_def:
        _, top_components, _ = def_sections(args.top_def)
        places = [placement(die, x, y, orientation)
                  for _, master, x, y, orientation in top_components if master == top.name]
        if not places:
            fail(f"{args.top_def} places no instance of {top.name}")
        top_layout = def_layout(args.top_def, [TECH_LEF, CELL_LEF])
        top_cell = top_layout.top_cell()
        for name in METALS:
            spec = specs[name]
            shapes = db.Region()
            layers = [GDS_LAYER[name]] + ([TOPVIA2] if name in ("TopMetal1", "TopMetal2") else [])
            for index in top_layout.layer_indexes():
                info = top_layout.get_info(index)
                if info.layer in layers and info.datatype in (DRAWN, PIN):
                    shapes.insert(db.RecursiveShapeIterator(top_layout, top_cell, index))
            for trans in places:
                window = db.Region(die.transformed(trans)).sized(um(spec["keep"]))
                top_keep[name] += (shapes & window).transformed(trans.inverted())
            top_keep[name].merge()
        lines.append(f"top {top_cell.name}: {len(places)} instances of {top.name}")
        tm2 = bands(top_keep["TopMetal2"], die)
        lines.append(f"TopMetal2 bands from the top, partition coordinates (um): {len(tm2)} bands, "
                     f"width {min(b - a for a, b in tm2):.2f} to {max(b - a for a, b in tm2):.2f}, "
                     f"kept {specs['TopMetal2']['keep']:.2f} um further")
        for bottom, top_edge in tm2:
            lines.append(f"  TopMetal2 band y {bottom:9.3f} {top_edge:9.3f}")
        if not tm2:
            fail("the top places no TopMetal2 over the partition")

    log("\n".join(lines))
    before = densities(layout, top, die.area())
    log("densities before: " + " ".join(f"{name} {value * 100:.1f}%" for name, value in before.items())
        + f" ({time.time() - start:.0f} s)")

    # A level with no TopMetal2 of its own is a partition, whose TopMetal2
    # fill must leave the top's straps free.
    if before["TopMetal2"] == 0 and not args.top_def:
        fail("the level holds no TopMetal2, so it is a partition and needs the top's DEF (--top-def)")

    # GatPoly is not filled: the cells' own gates and the fill cells' poly
    # must already hold it well over the kit's minimum.
    if before["GatPoly"] < 1.2 * rules["GFil_g"]:
        fail(f"GatPoly density {before['GatPoly'] * 100:.1f}% is not clear of the minimum "
             f"{rules['GFil_g'] * 100:.0f}%, and this stage draws no GatPoly fill")
    lines.append(f"GatPoly: no fill, {before['GatPoly'] * 100:.1f}% against the kit's minimum "
                 f"{rules['GFil_g'] * 100:.0f}%")

    # FILL
    inner = db.Region(die)
    results = {}
    for name, spec in specs.items():
        keep = um(spec["keep"])
        margin = max(keep, um(spec["space"]))
        if name == "Activ":
            drawn = source.region(ACTIV, (DRAWN, PIN, MASK)).sized(keep)
            drawn += source.region(CONT, (DRAWN,)).sized(um(rules["AFil_c"]))
            drawn += source.region(GATPOLY, (DRAWN, PIN, FILLER)).sized(um(rules["AFil_c"]))
            drawn += (source.region(NWELL, (DRAWN,)) + source.region(NBULAY, (DRAWN,))).sized(um(rules["AFil_d"]))
            drawn += source.region(TRANS, (DRAWN,)).sized(um(spec["trans"]))
            drawn += source.region(PWELL, (BLOCK,)).sized(um(rules["AFil_i"]))
            drawn += source.region(NSD, (BLOCK,)) + source.region(SALBLOCK, (DRAWN,))
            drawn += source.region(ACTIV, (FILLER,)).sized(um(spec["space"]))
            drawn += source.region(ACTIV, (NOFILL,))
            drawn += cells.sized(keep)
        else:
            layer = GDS_LAYER[name]
            drawn = source.region(layer, (DRAWN, PIN)).sized(keep)
            drawn += source.region(layer, (FILLER,)).sized(um(spec["space"]))
            drawn += source.region(layer, (NOFILL,))
            drawn += source.region(TRANS, (DRAWN,)).sized(um(spec["trans"]))
            drawn += trunk_keep[name] + top_keep[name].sized(keep)
        if name not in args.over_blocks:
            drawn += blocks.sized(margin)
        free = inner.sized(-margin) - drawn
        free = free.sized(-spec["sizes"][-1] // 2).sized(spec["sizes"][-1] // 2) & free
        tiles = fill_layer(layout, free, spec)
        spacing = spec["open_space"]
        if before[name] + tiles.area() / 1e6 / die_area < TARGET_DENSITY and spec["open_space"] > spec["space"]:
            spacing = spec["space"]
            tiles = fill_layer(layout, free, dict(spec, open_space=spacing))
        tiles.merge()
        tiles, dropped = clear_spacing(tiles, um(spec["space"]))
        off_grid = sum(1 for polygon in tiles.each() for point in polygon.each_point_hull()
                       if point.x % GRID or point.y % GRID)
        if off_grid:
            fail(f"{name}: {off_grid} fill corners off the {GRID} nm grid")
        clash = tiles & drawn
        if not clash.is_empty():
            fail(f"{name}: fill overlaps its keep-out in {clash.count()} places")
        top.shapes(layout.layer(*spec["layer"])).insert(tiles)
        results[name] = (tiles.count(), tiles.area() / 1e6)
        lines.append(f"{name}: {tiles.count()} fill shapes, {tiles.area() / 1e6:.0f} um2, kept {spec['keep']:.2f} um "
                     f"from drawn shapes and {margin / 1000:.2f} um from blocks and the die edge, tiles "
                     f"{spec['sizes'][-1] / 1000:.2f} to {spec['sizes'][0] / 1000:.2f} um, spaced "
                     f"{spec['space']:.2f} um, {spacing:.2f} um in open areas, {dropped} dropped for spacing")
        log(f"{lines[-1]} ({time.time() - start:.0f} s)")

    after = densities(layout, top, die.area())

    # REPORT
    lines.append(f"{'layer':10s} {'shapes':>8s} {'fill um2':>12s} {'before':>7s} {'after':>7s}")
    for name in ["Activ", "GatPoly"] + METALS:
        count, area = results.get(name, (0, 0.0))
        lines.append(f"{name:10s} {count:8d} {area:12.0f} {before[name] * 100:6.1f}% {after[name] * 100:6.1f}%")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    log("\n".join(lines[-(len(METALS) + 3):]))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    log(f"wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
