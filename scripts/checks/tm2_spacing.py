import argparse
import sys

import klayout.db as db

# TopMetal2 drawing and fill, as the kit's layer map gives them
TOP_METAL2 = [(134, 0), (134, 22)]
WIDE = 5.0          # um, a line wider than this
RUN = 50.0          # um of parallel run, over which
SPACE = 5.0         # um is the least spacing


def fail(message):
    print(f"FAIL tm2_spacing: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines with a long parallel run (TM2.bR)")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    fail(f"cannot read {arguments.gds}: {error}")
if not layout.has_cell(arguments.top):
    fail(f"no cell {arguments.top} in {arguments.gds}")
top = layout.cell(arguments.top)
dbu = layout.dbu

# SHAPES
metal = db.Region()
for layer, datatype in TOP_METAL2:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        metal.insert(top.begin_shapes_rec(index))
if metal.is_empty():
    fail(f"no TopMetal2 shape under {arguments.top}")
metal.merge()

# Parts wider than 5 um survive shrinking by half that width; a line of
# exactly 5 um shrinks to nothing.
half = round(WIDE / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal

# SPACING
# Projection metrics keep only facing edges, and the run filter only pairs
# that face each other for more than 50 um.
pairs = metal.space_check(round(SPACE / dbu), False, db.Metrics.Projection, None, round(RUN / dbu) + 1, None)


def touches_wide(edge):
    probe = db.Region(edge.bbox().enlarged(1, 1))
    return not (probe & wide).is_empty()


faults = []
for pair in pairs.each():
    if touches_wide(pair.first) or touches_wide(pair.second):
        box = pair.bbox()
        run = max(pair.first.length(), pair.second.length()) * dbu
        faults.append((pair.distance() * dbu, run, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

with open(arguments.report, "w") as report:
    report.write(f"# {arguments.gds} {arguments.top}: TopMetal2 {metal.count()} merged shapes, "
                 f"{wide.count()} parts wider than {WIDE} um\n")
    report.write(f"# space under {SPACE} um over a parallel run of more than {RUN} um, either line wider than {WIDE} um\n")
    for distance, run, left, bottom, right, top_edge in faults:
        report.write(f"space {distance:.3f} um, run {run:.1f} um, at ({left:.2f} {bottom:.2f}) to ({right:.2f} {top_edge:.2f})\n")

summary = (f"{arguments.top}: {metal.count()} TopMetal2 shapes, {wide.count()} parts wider than {WIDE} um, "
           f"{len(faults)} spaced under {SPACE} um over more than {RUN} um")
if faults:
    for distance, run, left, bottom, right, top_edge in faults[:10]:
        print(f"  space {distance:.3f} um, run {run:.1f} um, at ({left:.2f} {bottom:.2f})")
    fail(summary)
print(f"pass tm2_spacing: {summary}")
