import argparse
import signal
import sys
import time
from pathlib import Path

import klayout.db as db

sys.dont_write_bytecode = True     # no cache folder beside the checks
sys.path.insert(0, str(Path(__file__).resolve().parent))
from base_digest import BASE_LAYERS, REQUIRED, Unusable, layer_key, read_layout, run_tiles  # noqa: E402

KEEP = 20000        # difference pieces kept for the boxes, the rest only counted
XOR_SCRIPT = "_output(result, (a ^ b) & _tile, false)"


def fail(message):
    print(f"FAIL base_compare: {message}")
    sys.exit(1)


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = 0
        self.count = 0
        self.area = 0
        self.kept = db.Region()

    def put(self, ix, iy, tile, region, dbu, clip):
        self.tiles += 1
        count = region.count()
        if count:
            self.count += count
            self.area += region.area()
            if self.kept.count() < KEEP:
                self.kept.insert(region)


def compare_layer(first, second, index_a, index_b, threads):
    inputs = {}
    boxes = []
    counts = []
    for name, (_, top), index in (("a", first, index_a), ("b", second, index_b)):
        if index is None:
            inputs[name] = db.Region()
            counts.append(0)
            continue
        inputs[name] = top.begin_shapes_rec(index)
        counts.append(db.Region(top.begin_shapes_rec(index)).count())
        if counts[-1]:
            boxes.append(top.bbox_per_layer(index))
    difference = Difference()
    if boxes:
        run_tiles(inputs, XOR_SCRIPT, boxes, first[0].dbu, threads, difference)
    return counts, difference


def compare_files():
    parser = argparse.ArgumentParser(description="Base layers of two filled GDS files compared by geometry")
    parser.add_argument("first", help="GDS A")
    parser.add_argument("second", help="GDS B")
    parser.add_argument("--top-a", help="top cell of A (default: its only top cell)")
    parser.add_argument("--top-b", help="top cell of B (default: its only top cell)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--boxes", type=int, default=5, help="difference boxes listed per layer")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    # The alarm's default action ends the process even inside the layout
    # library, where a Python handler would wait for the call to return.
    signal.signal(signal.SIGALRM, signal.SIG_DFL)
    signal.alarm(arguments.timeout)

    start = time.time()
    try:
        first = read_layout(arguments.first, arguments.top_a)
        second = read_layout(arguments.second, arguments.top_b)
    except Unusable as error:
        fail(str(error))
    dbu = first[0].dbu
    if abs(second[0].dbu - dbu) > 1e-12:
        fail(f"database units differ: {dbu} um in A, {second[0].dbu} um in B")

    lines = [f"A {arguments.first} ({first[1].name})", f"B {arguments.second} ({second[1].name})",
             f"{'layer':<20} {'shapes A':>10} {'shapes B':>10} {'A xor B um2':>14} {'pieces':>8}"]
    print("\n".join(lines), flush=True)
    differing = []
    empty = set()
    for name, layer, datatype in BASE_LAYERS:
        key = layer_key(name, layer, datatype)
        try:
            counts, difference = compare_layer(first, second, first[0].find_layer(layer, datatype),
                                               second[0].find_layer(layer, datatype), arguments.threads)
        except Unusable as error:
            fail(f"{key}: {error}")
        if name in REQUIRED and 0 in counts:
            empty.add(name)
        area = difference.area * dbu * dbu
        block = [f"{key:<20} {counts[0]:>10} {counts[1]:>10} {area:>14.6f} {difference.count:>8}"]
        if difference.count:
            differing.append(f"{key} ({area:.6f} um2)")
            boxes = sorted((polygon.bbox() for polygon in difference.kept.merged().each()),
                           key=lambda box: (box.bottom, box.left))
            for box in boxes[:arguments.boxes]:
                block.append(f"    ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to "
                             f"({box.right * dbu:.3f} {box.top * dbu:.3f})")
            if len(boxes) > arguments.boxes or difference.count > KEEP:
                block.append(f"    ... {difference.count} pieces in all")
        print("\n".join(block), flush=True)
        lines.extend(block)

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("".join(line + "\n" for line in lines))
    elapsed = time.time() - start
    if empty:
        fail(f"no shape on {', '.join(sorted(empty))} in A or B, so nothing was compared ({elapsed:.0f} s)")
    if differing:
        fail(f"{len(differing)} of {len(BASE_LAYERS)} base layers differ: {', '.join(differing)} ({elapsed:.0f} s)")
    print(f"pass base_compare: {len(BASE_LAYERS)} base layers equal by geometry ({elapsed:.0f} s)")


def main():
    try:
        compare_files()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
