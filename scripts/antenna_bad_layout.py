#!/usr/bin/env python3
"""A layout with a known antenna: an inverter whose input joins a 100 x 100 um Metal1 plate and no diode."""
import argparse
import os

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    top = layout.create_cell("antenna_bad")
    inverter = layout.cell("sg13g2_inv_1")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

    # PLATE ON PIN A
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.DBox(0.31, 1.52, 0.625, 1.85))
    top.shapes(metal1).insert(db.DBox(-20.0, 1.52, 0.625, 1.85))
    top.shapes(metal1).insert(db.DBox(-120.0, -50.0, -20.0, 50.0))

    layout.write(args.output, db.SaveLayoutOptions())
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
