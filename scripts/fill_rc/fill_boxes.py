"""The metal fill of a GDS's top cell as rectangles for the fill extraction."""
import argparse
import sys

import klayout.db as db

# Metal fill on the kit's filler datatype, by the layer names of the
# technology LEF. Activ and GatPoly fill lie below the extractor's layers.
FILL_LAYERS = {
    "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22),
    "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        print(f"FAIL fill boxes: no cell {args.top} in {args.gds}")
        sys.exit(1)
    scale = 1000 * layout.dbu                      # to DEF units of 1 nm
    total = 0
    with open(args.out, "w") as stream:
        stream.write(f"# metal fill of {args.top} in {args.gds}, DEF units\n")
        for name, (layer, datatype) in FILL_LAYERS.items():
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            region = db.Region(cell.shapes(index))
            count = 0
            for polygon in region.each():
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_simple)
                for piece in pieces:
                    if not piece.is_box():
                        print(f"FAIL fill boxes: {name} fill at {piece.bbox()} is not rectangular")
                        sys.exit(1)
                    bbox = piece.bbox()
                    stream.write(f"{name} {round(bbox.left * scale)} {round(bbox.bottom * scale)} "
                                 f"{round(bbox.right * scale)} {round(bbox.top * scale)}\n")
                    count += 1
            print(f"fill boxes: {name} {count}")
            total += count
    if total == 0:
        print(f"FAIL fill boxes: no metal fill in the top cell {args.top} of {args.gds}")
        sys.exit(1)
    print(f"pass fill boxes: {total} rectangles")


if __name__ == "__main__":
    main()
