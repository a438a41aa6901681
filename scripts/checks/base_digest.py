import argparse
import hashlib
import math
import os
import re
import signal
import sys
import time
from pathlib import Path

import klayout.db as db

# BASE LAYERS
# Mask layers below Metal1 in the kit's layer table (SG13G2 Layout Rules,
# section 2): drawing, mask, filler and block datatypes. Pin, text, OPC and
# nofill datatypes make no mask and are left out.
BASE_LAYERS = [
    ("Activ", 1, 0),
    ("Activ.mask", 1, 20),
    ("Activ.filler", 1, 22),
    ("GatPoly", 5, 0),
    ("GatPoly.filler", 5, 22),
    ("Cont", 6, 0),
    ("nSD", 7, 0),
    ("nSD.block", 7, 21),
    ("pSD", 14, 0),
    ("SalBlock", 28, 0),
    ("NWell", 31, 0),
    ("nBuLay", 32, 0),
    ("nBuLay.block", 32, 21),
    ("ThickGateOx", 44, 0),
    ("PWell", 46, 0),
    ("PWell.block", 46, 21),
]
REQUIRED = ["Activ", "GatPoly", "Cont"]     # empty in no real layout
TILE = 50                                   # um, the grid at which merged shapes are cut
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FILL_MASTER = re.compile(r"_fill_|_decap_")     # listed after the logic cells


class Unusable(Exception):
    pass


def fail(message):
    print(f"FAIL base_digest: {message}")
    sys.exit(1)


def layer_key(name, layer, datatype):
    return f"{name} {layer}/{datatype}"


# DEF COMPONENTS
def read_components(path):
    """{name: (master, x, y, orient)} of the COMPONENTS section, and the DEF's units."""
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    components = {}
    units = None
    declared = None
    statement = []
    start = 0
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4 and words[3].isdigit():
                    units = int(words[3])
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise Unusable(f"{path}:{number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise Unusable(f"{path}:{start}: component statement without its ';'")
                break
            for word in words:
                if not statement:
                    start = number
                statement.append(word)
                if word == ";":
                    name, entry = parse_component(statement, path, start)
                    if name in components:
                        raise Unusable(f"{path}:{start}: component {name} given twice")
                    components[name] = entry
                    statement = []
        else:
            if declared is None:
                raise Unusable(f"{path} has no COMPONENTS section")
            raise Unusable(f"{path} ends inside its COMPONENTS section")
    if len(components) != declared:
        raise Unusable(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    if not components:
        raise Unusable(f"{path} has no component")
    return components, units


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise Unusable(f"{path}:{number}: cannot read component '{' '.join(words)}'")
    name, master = words[1], words[2]
    for index, word in enumerate(words[3:-1], 3):
        if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            place = words[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                raise Unusable(f"{path}:{number}: cannot read the place of {name}")
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                raise Unusable(f"{path}:{number}: cannot read the place of {name}") from None
            return name, (master, str(x), str(y), place[4])
        if word == "+" and words[index + 1] == "UNPLACED":
            return name, (master, "-", "-", "-")
    raise Unusable(f"{path}:{number}: component {name} has no place")


# GDS LAYERS
def read_layout(path, top_name):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Unusable(f"cannot read {path}: {error}") from None
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unusable(f"{path} has {len(tops)} top cells, name one")
        top_name = tops[0].name
    if not layout.has_cell(top_name):
        raise Unusable(f"no cell {top_name} in {path}")
    return layout, layout.cell(top_name)


def tile_frame(boxes, dbu):
    """Tile origin (um) and counts of a field on the fixed grid that covers every box."""
    step = round(TILE / dbu)
    left = min(box.left for box in boxes)
    bottom = min(box.bottom for box in boxes)
    right = max(box.right for box in boxes)
    top = max(box.top for box in boxes)
    origin_x = math.floor(left / step) * step
    origin_y = math.floor(bottom / step) * step
    columns = max(1, math.ceil((right - origin_x) / step))
    rows = max(1, math.ceil((top - origin_y) / step))
    return origin_x * dbu, origin_y * dbu, columns, rows


def run_tiles(inputs, script, boxes, dbu, threads, receiver):
    """Runs SCRIPT over the fixed tile grid with INPUTS {name: iterator or Region}."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    origin_x, origin_y, columns, rows = tile_frame(boxes, dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(origin_x, origin_y)
    processor.tiles(columns, rows)
    for name, source in inputs.items():
        processor.input(name, source)
    processor.output("result", receiver)
    processor.queue(script)
    processor.execute("base layers")
    if receiver.tiles != columns * rows:
        raise Unusable(f"{receiver.tiles} of {columns * rows} tiles came back")


class Pieces(db.TileOutputReceiver):
    """Each tile's count of pieces and their text, by the tile's lower left corner."""

    def __init__(self):
        self.texts = {}
        self.tiles = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.tiles += 1
        if value[0]:
            self.texts[(tile.bottom, tile.left)] = value


def tile_pieces(count, text):
    pieces = text[1:-1].split(");(")
    if len(pieces) != count or not text.startswith("(") or not text.endswith(")"):
        raise Unusable(f"a tile of {count} pieces was written as {len(pieces)}")
    pieces.sort()
    return pieces


# The region is written as text inside the tiles' threads, which is half
# the time on the top, and not in the receiver, which holds the interpreter.
MERGE_SCRIPT = "var r = shapes.merged & _tile; _output(result, [r.count, r.to_s(r.count + 1)], false)"


def layer_digests(layout, top, threads):
    """(key, shapes, pieces, sha256) of every base layer, from the flattened, merged geometry."""
    rows = []
    for name, layer, datatype in BASE_LAYERS:
        index = layout.find_layer(layer, datatype)
        shapes = 0
        pieces = 0
        digest = hashlib.sha256()
        if index is not None:
            shapes = db.Region(top.begin_shapes_rec(index)).count()
        if shapes:
            receiver = Pieces()
            run_tiles({"shapes": top.begin_shapes_rec(index)}, MERGE_SCRIPT, [top.bbox_per_layer(index)],
                      layout.dbu, threads, receiver)
            for corner in sorted(receiver.texts):
                text = tile_pieces(*receiver.texts[corner])
                pieces += len(text)
                digest.update(("\n".join(text) + "\n").encode())
        rows.append((layer_key(name, layer, datatype), shapes, pieces, digest.hexdigest()))
    return rows


# DIGEST TEXT
def digest_lines(components, layers, dbu):
    lines = [f"grid {TILE} um, units {dbu:g} um"]
    for key, shapes, pieces, digest in layers:
        lines.append(f"layer {key} shapes {shapes} pieces {pieces} sha256 {digest}")
    for name in sorted(components):
        master, x, y, orient = components[name]
        lines.append(f"component {name} {master} {x} {y} {orient}")
    return lines


def parse_digest(path):
    path = Path(path)
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    grid = None
    layers = {}
    components = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["grid"] and grid is None:
            grid = line
        elif words[:1] == ["layer"] and len(words) == 9 and words[3::2] == ["shapes", "pieces", "sha256"]:
            layers[f"{words[1]} {words[2]}"] = (words[4], words[6], words[8])
        elif words[:1] == ["component"] and len(words) == 6 and words[1] not in components:
            components[words[1]] = tuple(words[2:])
        else:
            raise Unusable(f"{path}:{number}: cannot read '{line}'")
    if grid is None:
        raise Unusable(f"{path} has no grid line")
    if not layers:
        raise Unusable(f"{path} holds no base layer")
    if not components:
        raise Unusable(f"{path} holds no component")
    return grid, layers, components


def compute(arguments):
    start = time.time()
    components, units = read_components(arguments.def_file)
    print(f"{arguments.def_file}: {len(components)} components ({time.time() - start:.0f} s)")
    layout, top = read_layout(arguments.gds, arguments.top)
    layers = layer_digests(layout, top, arguments.threads)
    for key, shapes, pieces, digest in layers:
        print(f"  {key:<20} {shapes:>10} shapes {pieces:>10} pieces  {digest[:16]}")
    empty = [name for name in REQUIRED
             if not any(key.split()[0] == name and shapes for key, shapes, _, _ in layers)]
    if empty:
        raise Unusable(f"{arguments.gds}: no shape on {', '.join(empty)} under {top.name}")
    print(f"{arguments.gds}: {len(layers)} base layers ({time.time() - start:.0f} s)")
    return digest_lines(components, layers, layout.dbu), units


def write_text(path, lines):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".partial")
    partial.write_text("".join(line + "\n" for line in lines))
    os.replace(partial, path)


# COMPARE
def place_text(entry):
    return f"{entry[0]} at ({entry[1]} {entry[2]}) {entry[3]}"


def offset_text(old, new, units):
    if "-" in (old[1], new[1]):
        return ""
    dx, dy = int(new[1]) - int(old[1]), int(new[2]) - int(old[2])
    if units:
        return f", moved by ({dx / units:g} {dy / units:g}) um"
    return f", moved by ({dx} {dy})"


def compare(committed_path, lines, units, show, label):
    grid, committed_layers, committed_components = parse_digest(committed_path)
    new_grid = lines[0]
    new_layers = {}
    new_components = {}
    for line in lines[1:]:
        words = line.split()
        if words[0] == "layer":
            new_layers[f"{words[1]} {words[2]}"] = (words[4], words[6], words[8])
        else:
            new_components[words[1]] = tuple(words[2:])

    problems = []
    if grid != new_grid:
        problems.append(f"the digest was written with '{grid}', this script uses '{new_grid}'")

    # layers
    for key in sorted(set(committed_layers) | set(new_layers)):
        old, new = committed_layers.get(key), new_layers.get(key)
        if old is None:
            problems.append(f"layer {key} is not in the committed digest")
        elif new is None:
            problems.append(f"layer {key} of the committed digest is no longer a base layer")
        elif old != new:
            what = "geometry differs" if old[2] != new[2] else "shape count differs"
            problems.append(f"layer {key} {what}: shapes {old[0]} -> {new[0]}, pieces {old[1]} -> {new[1]}")

    # components
    moved, changed, added, removed = [], [], [], []
    for name in sorted(set(committed_components) | set(new_components)):
        old, new = committed_components.get(name), new_components.get(name)
        if old == new:
            continue
        if old is None:
            added.append(f"{name} {place_text(new)}")
        elif new is None:
            removed.append(f"{name} {place_text(old)}")
        elif old[0] != new[0]:
            changed.append(f"{name} {place_text(old)} -> {place_text(new)}")
        else:
            moved.append(f"{name} {place_text(old)} -> ({new[1]} {new[2]}) {new[3]}{offset_text(old, new, units)}")
    for kind, entries in (("moved", moved), ("with another master", changed), ("added", added),
                          ("removed", removed)):
        if entries:
            fill = [entry for entry in entries if FILL_MASTER.search(entry.split()[1])]
            logic = [entry for entry in entries if not FILL_MASTER.search(entry.split()[1])]
            entries = logic + fill
            problems.append(f"components {kind}: {len(entries)}, of which {len(fill)} fill or decap")
            for entry in entries[:show]:
                problems.append(f"  {entry}")
            if len(entries) > show:
                problems.append(f"  ... {len(entries) - show} more")

    if problems:
        for problem in problems:
            print(problem)
        layers_off = [key for key in sorted(set(committed_layers) | set(new_layers))
                      if committed_layers.get(key) != new_layers.get(key)]
        summary = (f"{label} differs from {committed_path}: components moved {len(moved)}, with another master "
                   f"{len(changed)}, added {len(added)}, removed {len(removed)}; layers differing: "
                   f"{', '.join(layers_off) if layers_off else 'none'}")
        fail(summary)
    print(f"pass base_digest: {label} equal to {committed_path}: {len(new_components)} components, "
          f"{len(new_layers)} base layers")


# SPOIL
def spoil(arguments):
    """A copy of the DEF with one cell moved by one site and of the GDS with one Activ shape moved by 5 nm."""
    source = Path(arguments.def_file)
    if not source.is_file():
        raise Unusable(f"{source} is missing")
    text = source.read_text()
    row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;$", text, re.M)
    if row is None:
        raise Unusable(f"{source} has no ROW with a step")
    site = int(row.group(1))
    placed = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)$", re.M)
    for match in placed.finditer(text, text.find("\nCOMPONENTS ")):
        if not re.search(r"fill|decap|tap|antenna", match.group(3)):
            break
    else:
        raise Unusable(f"{source} has no placed logic cell")
    x = int(match.group(4))
    moved = f"{match.group(1)}{x + site}{match.group(5)}"
    Path(arguments.out_def).write_text(text[:match.start()] + moved + text[match.end():])
    print(f"moved {match.group(2)} ({match.group(3)}) by one site, {site} units in x, into {arguments.out_def}")

    layout, top = read_layout(arguments.gds, arguments.top)
    index = layout.find_layer(1, 0)
    if index is None:
        raise Unusable(f"{arguments.gds} has no Activ")
    candidates = []
    for instance in top.each_inst():
        cell = instance.cell
        if not instance.is_regular_array() and cell.child_cells() == 0 and not cell.shapes(index).is_empty():
            candidates.append((instance.trans.disp.y, instance.trans.disp.x, cell.name, instance))
    if not candidates:
        raise Unusable(f"{arguments.gds}: no cell of {top.name} draws Activ")
    y, x, name, instance = min(candidates, key=lambda entry: entry[:3])
    copy = layout.create_cell(f"{name}_moved_activ")
    copy.copy_shapes(layout.cell(name))
    shape = next(iter(copy.shapes(index).each()))
    before = str(shape)
    shape.transform(db.Trans(round(0.005 / layout.dbu), 0))
    instance.cell_index = copy.cell_index()
    layout.write(arguments.out_gds)
    print(f"moved Activ shape {before} of the {name} at ({x} {y}) by 5 nm in x, into {arguments.out_gds}")


def main():
    parser = argparse.ArgumentParser(description="Digest of a level's base layers: placement and base-layer geometry")
    parser.add_argument("mode", choices=["write", "compare", "spoil"])
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--gds", required=True, help="the level's filled GDS")
    parser.add_argument("--top", help="top cell of the GDS (default: its only top cell)")
    parser.add_argument("--output", help="digest to write (write), or the fresh digest (compare)")
    parser.add_argument("--digest", help="committed digest (compare)")
    parser.add_argument("--show", type=int, default=10, help="components listed of each kind of difference")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--out-def", help="spoiled DEF (spoil)")
    parser.add_argument("--out-gds", help="spoiled GDS (spoil)")
    arguments = parser.parse_args()

    # The alarm's default action ends the process even inside the layout
    # library, where a Python handler would wait for the call to return.
    signal.signal(signal.SIGALRM, signal.SIG_DFL)
    signal.alarm(arguments.timeout)

    label = arguments.top or Path(arguments.def_file).stem
    try:
        if arguments.mode == "spoil":
            if not (arguments.out_def and arguments.out_gds):
                raise Unusable("spoil needs --out-def and --out-gds")
            spoil(arguments)
            return
        if arguments.mode == "write" and not arguments.output:
            raise Unusable("write needs --output")
        if arguments.mode == "compare":
            if not arguments.digest:
                raise Unusable("compare needs --digest")
            parse_digest(arguments.digest)
        lines, units = compute(arguments)
        if arguments.output:
            write_text(arguments.output, lines)
        if arguments.mode == "write":
            print(f"pass base_digest: {label} written to {arguments.output}, "
                  f"{sum(line.startswith('component ') for line in lines)} components, "
                  f"{sum(line.startswith('layer ') for line in lines)} base layers")
        else:
            compare(arguments.digest, lines, units, arguments.show, label)
    except Unusable as error:
        fail(str(error))
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
