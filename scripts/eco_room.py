"""Where the top's post-route hold ECO put its delay cells, beside the decap:
each new cell's place, and every decap or other cell that the legalizer moved
to make room, from the routed DEF and the ECO's DEF. It fails without a new
cell, on a removed cell, and on a moved clock tree cell, phase delay cell or
spare, whose places the clock balance, the phase word's minimum and the spare
lists rest on."""
import argparse
import csv
import re
import fnmatch
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("END COMPONENTS", start)]
    return {name: (master, int(x) / units, int(y) / units) for name, master, x, y in COMPONENT.findall(section)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("eco")
    parser.add_argument("--prefix", default="eco_hold")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--held", nargs="*", default=["clkbuf_*", "clk_*_root", "partition_tap*", "phase_delay*", "spare_*"],
                        help="name patterns of cells that must not move")
    parser.add_argument("--allow", nargs="*", default=["clkbuf_0_clk_core"],
                        help="held cells that the ECO itself moves: the clock root, set at the core's edge as a buf_16")
    args = parser.parse_args()

    before, after = components(args.routed), components(args.eco)
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    moved = []
    for name, (master, x, y) in after.items():
        if name in before and (before[name][1], before[name][2]) != (x, y):
            moved.append((name, master, abs(x - before[name][1]) + abs(y - before[name][2])))
    if not added:
        sys.exit("eco_room: the ECO's DEF holds no new cell")
    stray = [name for name in added if not name.startswith(args.prefix)]

    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cell", "master", "x_um", "y_um", "kind"])
        for name in added:
            master, x, y = after[name]
            writer.writerow([name, master, f"{x:.2f}", f"{y:.2f}", "added"])
        for name, master, distance in sorted(moved):
            x, y = after[name][1:]
            writer.writerow([name, master, f"{x:.2f}", f"{y:.2f}", f"moved {distance:.2f} um"])

    decap = [entry for entry in moved if entry[1].startswith("sg13g2_decap")]
    others = [entry for entry in moved if not entry[1].startswith("sg13g2_decap")]
    print(f"eco_room: {len(added)} cells added ({len(stray)} not named {args.prefix}*), {len(removed)} removed")
    print(f"eco_room: {len(decap)} decap cells moved, farthest {max([d for *_, d in decap], default=0):.2f} um; "
          f"{len(others)} other cells moved, farthest {max([d for *_, d in others], default=0):.2f} um")
    held = [name for name, master, _ in moved if any(fnmatch.fnmatch(name, pattern) for pattern in args.held)
            and name not in args.allow]
    faults = []
    if removed:
        faults.append(f"{len(removed)} cells removed ({' '.join(removed[:10])})")
    if held:
        faults.append(f"{len(held)} held cells moved ({' '.join(sorted(held)[:10])})")
    if faults:
        print("FAIL eco_room: " + "; ".join(faults))
        sys.exit(1)
    print(f"pass eco_room: {len(added)} cells added, none removed, no held cell moved")


if __name__ == "__main__":
    main()
