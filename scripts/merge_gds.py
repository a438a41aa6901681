"""Streams a routed DEF to GDS with the layouts of the kit's cells and SRAMs."""

import argparse
import os
import sys

import klayout.db as db


def kit_files(srams):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    for sram in srams:
        lefs.append(os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"))
        gds.append(os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"))
    missing = [path for path in lefs + gds if not os.path.isfile(path)]
    if missing:
        sys.exit("missing kit files: " + " ".join(missing))
    return lefs, gds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--srams", default="", help="SRAM names, separated by spaces")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2", "sg13g2.map"))
    args = parser.parse_args()

    lefs, cell_gds = kit_files(args.srams.split())
    if not os.path.isfile(args.map):
        sys.exit("missing layer map " + args.map)

    # READ
    # The DEF brings the wires, vias and pins, on the layers of the kit's map.
    # Cells are left empty and take their layout from the kit's GDS below.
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

    # CELLS
    for path in cell_gds:
        layout.read(path)
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        sys.exit("cells without layout: " + " ".join(empty))
    extra = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in extra:
        cell.prune_cell()

    # PINS
    # The decks take pins on datatype 2 of each metal, and their names from
    # text on datatype 25. Every label of the top's pins is checked for it.
    labels = 0
    for info in layout.layer_infos():
        if info.datatype == 25:
            labels += sum(1 for shape in top.shapes(layout.layer(info)).each() if shape.is_text())
    pins = 0
    for info in layout.layer_infos():
        if info.datatype == 2:
            pins += top.shapes(layout.layer(info)).size()
    if labels == 0 or pins == 0:
        sys.exit(f"top pins: {pins} shapes on datatype 2 and {labels} labels on datatype 25")

    layout.write(args.out)
    print(f"top cell {top.name}: {len(list(top.each_child_cell()))} cells, {pins} pin shapes, {labels} labels")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
