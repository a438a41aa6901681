"""Streams the top's routed DEF to GDS with the layouts of the kit's cells and of the hardened partitions."""

import argparse
import os
import sys

import klayout.db as db


def kit_files():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    lefs = [os.path.join(kit, "lef", "sg13g2_tech.lef"), os.path.join(kit, "lef", "sg13g2_stdcell.lef")]
    gds = os.path.join(kit, "gds", "sg13g2_stdcell.gds")
    return lefs, gds


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                        help="abstract and layout of a hardened partition")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2", "sg13g2.map"))
    args = parser.parse_args()

    lefs, cell_gds = kit_files()
    # The reader takes relative LEF paths from the DEF's folder.
    lefs += [os.path.abspath(lef) for lef, _ in args.block]
    block_gds = [gds for _, gds in args.block]
    missing = [path for path in lefs + [cell_gds, args.map, args.def_file] + block_gds if not os.path.isfile(path)]
    if missing:
        sys.exit("missing files: " + " ".join(missing))

    # READ
    # The DEF brings the wires, vias and pins on the layers of the kit's map,
    # and leaves every cell and partition empty.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # PARTITIONS, THEN CELLS
    # A partition's GDS holds its own copies of the kit's cells. The kit's GDS
    # is read after it and fills only the cells still empty, so that no cell
    # holds its shapes twice.
    for path in block_gds:
        layout.read(path)
    kit = db.LoadLayoutOptions()
    kit.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(cell_gds, kit)

    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    if empty:
        sys.exit("cells without layout: " + " ".join(empty))
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    # The kit's layout of one cell, to show that it was read once.
    reference = db.Layout()
    reference.read(cell_gds)
    for name in ("sg13g2_inv_1", "sg13g2_fill_1"):
        cell = layout.cell(name)
        if cell is not None and shape_count(layout, cell) != shape_count(reference, reference.cell(name)):
            sys.exit(f"{name} holds {shape_count(layout, cell)} shapes, the kit's "
                     f"{shape_count(reference, reference.cell(name))}")

    # PINS
    # The decks take pins on datatype 2 of each metal, and their names from
    # text on datatype 25.
    labels = 0
    pins = 0
    for info in layout.layer_infos():
        shapes = top.shapes(layout.layer(info))
        if info.datatype == 25:
            labels += sum(1 for shape in shapes.each() if shape.is_text())
        if info.datatype == 2:
            pins += shapes.size()
    if labels == 0 or pins == 0:
        sys.exit(f"top pins: {pins} shapes on datatype 2 and {labels} labels on datatype 25")

    layout.write(args.out)
    print(f"top cell {top.name}: {len(list(top.each_child_cell()))} cells, {pins} pin shapes, {labels} labels")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
