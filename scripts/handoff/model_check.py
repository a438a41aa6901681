"""Compares the port timing of a timing model with that of the flat layout, corner by corner."""

import argparse
import math
import sys
from pathlib import Path

KINDS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]
TOLERANCE = 0.020   # ns

METHOD = """\
The values are taken at the ports of skua_ldm in functional mode, from the
mode's SDC read without its driving cells and port delays. Each port that
had a delay gets 0 on the same clock, and the clock uncertainty is 0, so
that the slack of a port gives what the model's arcs hold: setup and hold
at each input, the latest and earliest clock to output at each output.
The flat side links the top's sign-off netlist with four copies of the
partition's and reads the sign-off parasitics of each. The model side
times the hand-off model alone, in a module with the same ports. Every
corner is a session of its own on each side.

We judge every value against {tolerance:.3f} ns. A model of the same layout,
parasitics and libraries should differ from flat timing only by its table
lookup and by the partitions' views that it was made with, and {tolerance:.3f} ns is
under half of the 0.05 ns hold uncertainty of the constraints, so a model
within it cannot hide a hold miss that the uncertainty does not cover.
A difference is optimistic where the model asks less than the layout
needs (a smaller setup, hold or latest output time, or a later earliest
output), and pessimistic otherwise."""
# A larger value is the safe side for these kinds, a smaller one for the rest.
LARGER_IS_SAFE = {"setup", "hold", "clock_to_output_max"}


class Unreadable(Exception):
    pass


def read_table(path, side, corner):
    """Rows {(kind, port): (clock, value or None, far end)} and the ports without a delay."""
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"# {side} {corner}":
        raise Unreadable(f"{path} does not begin with '# {side} {corner}'")
    if len(lines) < 3 or not lines[-1].startswith("# end ") or not lines[-2].startswith("# no port delay:"):
        raise Unreadable(f"{path} is cut short")
    rows = {}
    for number, line in enumerate(lines[1:-2], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in KINDS:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        kind, port, clock, value, far_end = fields
        if value == "untimed":
            number_value = None
        else:
            try:
                number_value = float(value)
            except ValueError:
                raise Unreadable(f"{path}:{number}: '{value}' is no number") from None
            if not math.isfinite(number_value):
                raise Unreadable(f"{path}:{number}: '{value}' is not finite")
        if (kind, port) in rows:
            raise Unreadable(f"{path}:{number}: {kind} of {port} twice")
        rows[(kind, port)] = (clock, number_value, far_end)
    if int(lines[-1].split()[2]) != len(rows):
        raise Unreadable(f"{path} holds {len(rows)} rows, its last line says {lines[-1].split()[2]}")
    left_out = lines[-2].split(":", 1)[1].split()
    return rows, left_out


def compare(flat, model, tolerance):
    """Groups by kind: counts, the largest difference, and the rows over the tolerance."""
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        raise Unreadable(f"the two sides time different ports, first {only[0]}")
    groups = {}
    for kind in KINDS:
        group = {"ports": 0, "untimed": 0, "largest": None, "over": []}
        for (row_kind, port), (clock, flat_value, far_end) in sorted(flat.items()):
            if row_kind != kind:
                continue
            model_clock, model_value, _ = model[(kind, port)]
            if model_clock != clock:
                raise Unreadable(f"{kind} of {port} on {clock} in the flat table and on {model_clock} in the model's")
            group["ports"] += 1
            if flat_value is None and model_value is None:
                group["untimed"] += 1
                continue
            if flat_value is None or model_value is None:
                row = (math.inf, port, clock, flat_value, model_value, "timed on one side only", far_end)
            else:
                difference = model_value - flat_value
                safe = difference >= 0 if kind in LARGER_IS_SAFE else difference <= 0
                row = (abs(difference), port, clock, flat_value, model_value,
                       "pessimistic" if safe or difference == 0 else "optimistic", far_end)
            if group["largest"] is None or row[0] > group["largest"][0]:
                group["largest"] = row
            if row[0] > tolerance:
                group["over"].append(row)
        groups[kind] = group
    return groups


def number(value):
    return "untimed" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, metavar="NAME:FLAT:MODEL",
                        help="a corner with its flat and its model table")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ns")
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    lines = [arguments.title, "=" * len(arguments.title), "", METHOD.format(tolerance=arguments.tolerance), "",
             "Largest difference of each corner and kind, in ns, with the number of values over the",
             "tolerance and how many of those are optimistic:", ""]
    table = [f"{'corner':8}{'kind':22}{'ports':>6}{'untimed':>9}{'largest':>9}  {'side':24}"
             f"{'flat':>9}{'model':>9}{'over':>6}{'optim.':>8}  where"]
    details = []
    over_groups = 0
    largest = None
    left_out = set()
    try:
        for item in arguments.corner:
            corner, flat_path, model_path = item.split(":")
            flat, flat_left_out = read_table(flat_path, "flat", corner)
            model, model_left_out = read_table(model_path, "model", corner)
            if flat_left_out != model_left_out:
                raise Unreadable(f"the ports without a delay differ between the two tables at {corner}")
            left_out.update(flat_left_out)
            for kind, group in compare(flat, model, arguments.tolerance).items():
                row = group["largest"]
                if row is None:
                    table.append(f"{corner:8}{kind:22}{group['ports']:6}{group['untimed']:9}{'-':>9}  {'-':24}"
                                 f"{'-':>9}{'-':>9}{0:6}{0:8}  -")
                    continue
                size, port, clock, flat_value, model_value, side, far_end = row
                shown = "inf" if math.isinf(size) else f"{size:.3f}"
                optimistic = sum(1 for row in group["over"] if row[5] != "pessimistic")
                table.append(f"{corner:8}{kind:22}{group['ports']:6}{group['untimed']:9}{shown:>9}  {side:24}"
                             f"{number(flat_value):>9}{number(model_value):>9}{len(group['over']):6}{optimistic:8}  "
                             f"{port} ({clock}), flat path at {far_end}")
                if largest is None or size > largest[0]:
                    largest = (size, corner, kind, port)
                if group["over"]:
                    over_groups += 1
                    details.append(f"{corner} {kind}: {len(group['over'])} ports over {arguments.tolerance:.3f} ns")
                    for size, port, clock, flat_value, model_value, side, far_end in \
                            sorted(group["over"], reverse=True)[:10]:
                        details.append(f"  {port:20} flat {number(flat_value):>8}  model {number(model_value):>8}  "
                                       f"{side}, flat path at {far_end}")
    except (Unreadable, ValueError) as error:
        print(f"FAIL model_check: {error}")
        return 1

    lines += table + [""]
    lines.append("Ports without a port delay in the mode, not compared: " + " ".join(sorted(left_out)))
    lines.append("")
    if details:
        lines += ["Over the tolerance, the ten largest of each group:", ""] + details + [""]
    size, corner, kind, port = largest
    verdict = (f"model check: ran, {over_groups} of {len(arguments.corner) * len(KINDS)} groups over "
               f"{arguments.tolerance:.3f} ns, largest {'inf' if math.isinf(size) else f'{size:.3f}'} ns "
               f"({kind} at {port}, {corner})")
    lines.append(verdict)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
