"""A PNG of a GDS's top cell, the partitions and SRAMs shown as boxes, for the run records."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    ("Activ fill", 1, 22, "#00c000"), ("Metal1 fill", 8, 22, "#4060ff"), ("Metal5 fill", 67, 22, "#c08000"),
    ("TopMetal1 fill", 126, 22, "#ff60c0"), ("TopMetal2 fill", 134, 22, "#808080"), ("TopMetal2", 134, 0, "#202020"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in um; the whole cell by default")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    view.clear_layers()
    for name, layer, datatype, color in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.name = name
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 0 if datatype == 0 else 1
        view.insert_layer(view.end_layers(), props)
    top = view.cellview(0).layout().top_cell()
    box = db.DBox(*args.window) if args.window else top.dbbox()
    view.zoom_box(box)
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}, {args.width} x {height}, window {box}")


if __name__ == "__main__":
    main()
