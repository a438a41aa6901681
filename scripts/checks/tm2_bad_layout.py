import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="a small layout that breaks the TopMetal2 wide-line spacing")
parser.add_argument("gds")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_bad")
metal = layout.layer(134, 0)


def line(x, y, length, width):
    cell.shapes(metal).insert(db.DBox(x, y, x + length, y + width))


# BREAKS THE RULE
# two 6 um lines, 4 um apart over 100 um
line(0, 0, 100, 6)
line(0, 10, 100, 6)
# a 6 um line beside a 2 um line, 3 um apart over 60 um
line(200, 0, 60, 6)
line(200, 9, 60, 2)

# KEEPS THE RULE
# 6 um lines 4 um apart over only 40 um
line(400, 0, 40, 6)
line(400, 10, 40, 6)
# 4 um lines, neither wide, 3 um apart over 100 um
line(500, 0, 100, 4)
line(500, 7, 100, 4)
# 6 um lines exactly 5 um apart over 100 um
line(700, 0, 100, 6)
line(700, 11, 100, 6)

layout.write(arguments.gds)
print(f"tm2_bad_layout: {arguments.gds}, two faults drawn beside three legal pairs")
