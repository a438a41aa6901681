"""Compares the port timing of a timing model with that of the flat layout, per mode, corner, port and clock."""

import argparse
import fnmatch
import math
import sys
from pathlib import Path

INPUT_KINDS = ["setup", "hold"]
OUTPUT_KINDS = ["clock_to_output_max", "clock_to_output_min"]
KINDS = INPUT_KINDS + OUTPUT_KINDS
TOLERANCE = 0.020   # ns
PORT_GROUPS = [("reset", ["rst_*"]), ("scan", ["scan_*"]), ("data", ["*"])]

METHOD = """\
The values are taken at every port of skua_ldm but its clocks, in each mode
and at each corner, on each clock. The mode's SDC is read without its
driving cells, its port delays and the exceptions that a Liberty cell
cannot hold, which are listed below and must come from the integration
constraints. The false paths from inputs stay, so an input that the mode
does not check has no arc and is untimed on both sides. The clocks are
made false paths to each other and timed one at a time: every port gets a
delay of 0 on the clock, and the clock uncertainty is 0, so that the slack
of a port gives what the model's arcs hold. These are setup and hold at
each input, which at the resets are recovery and removal where the path
ends at a clear, and the latest and earliest clock to output at each
output. The flat side links the top's sign-off netlist with four copies of
the partition's and reads the sign-off parasitics of each. The model side
times the hand-off model of the same mode alone, in a module with the same
ports. Every mode and corner is a session of its own on each side.

A value that one side times and the other does not fails the check, and
so does a port, clock or held value that the two sides do not share. Every
other value is judged against {tolerance:.3f} ns. A model of the same layout,
parasitics and libraries should differ from flat timing only by its table
lookup and by the partitions' views that it was made with, and {tolerance:.3f} ns
is under half of the 0.05 ns hold uncertainty of the constraints, so a
model within it cannot hide a hold miss that the uncertainty does not
cover. A difference is optimistic where the model asks less than the
layout needs (a smaller setup, hold or latest output time, or a later
earliest output), and pessimistic otherwise."""
# A larger value is the safe side for these kinds, a smaller one for the rest.
LARGER_IS_SAFE = {"setup", "hold", "clock_to_output_max"}


class Unreadable(Exception):
    pass


class Table:
    """One side of one mode and corner: rows {(kind, port, clock): (value or None, far end)} and its header."""

    def __init__(self, path, side, mode, corner):
        if not Path(path).is_file():
            raise Unreadable(f"{path} is missing")
        lines = Path(path).read_text().splitlines()
        if not lines or lines[0] != f"# {side} {mode} {corner}":
            raise Unreadable(f"{path} does not begin with '# {side} {mode} {corner}'")
        if len(lines) < 2 or not lines[-1].startswith("# end "):
            raise Unreadable(f"{path} is cut short")
        self.header = {}
        self.left_out = []
        self.rows = {}
        for number, line in enumerate(lines[1:-1], 2):
            if line.startswith("# left out: "):
                self.left_out.append(line.split(": ", 1)[1])
                continue
            if line.startswith("# "):
                key, _, value = line[2:].partition(":")
                if key not in ("clocks", "clock ports", "constant"):
                    raise Unreadable(f"{path}:{number}: unknown header '{line}'")
                self.header[key] = value.split()
                continue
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
            if (kind, port, clock) in self.rows:
                raise Unreadable(f"{path}:{number}: {kind} of {port} on {clock} twice")
            if clock not in self.header.get("clocks", []):
                raise Unreadable(f"{path}:{number}: clock {clock} is not among the table's clocks")
            self.rows[(kind, port, clock)] = (number_value, far_end)
        if len(self.header) != 3:
            raise Unreadable(f"{path} lacks one of its header lines (clocks, clock ports, constant)")
        if int(lines[-1].split()[2]) != len(self.rows):
            raise Unreadable(f"{path} holds {len(self.rows)} rows, its last line says {lines[-1].split()[2]}")
        ports = {port for _, port, _ in self.rows}
        if not ports:
            raise Unreadable(f"{path} times no port")
        expected = {(kind, port, clock) for port in ports for clock in self.header["clocks"]
                    for kind in (INPUT_KINDS if (INPUT_KINDS[0], port, clock) in self.rows else OUTPUT_KINDS)}
        if set(self.rows) != expected:
            missing = sorted(expected - set(self.rows))
            raise Unreadable(f"{path} does not give every kind of every port on every clock, "
                             f"first missing {' '.join(missing[0])}")


def port_group(port):
    return next(name for name, patterns in PORT_GROUPS if any(fnmatch.fnmatchcase(port, p) for p in patterns))


def compare(flat, model):
    """Rows (difference, kind, port, clock, flat, model, side, far end) of values timed on both sides,
    the number untimed on both, and the values timed on one side only."""
    if set(flat.rows) != set(model.rows):
        only = sorted(set(flat.rows) ^ set(model.rows))
        raise Unreadable(f"the two sides give different ports or clocks, first {' '.join(only[0])}")
    for key in flat.header:
        if flat.header[key] != model.header[key]:
            raise Unreadable(f"the two sides differ in their {key}: {' '.join(flat.header[key])} "
                             f"against {' '.join(model.header[key])}")
    if flat.left_out != model.left_out:
        raise Unreadable("the two sides left out different exceptions")
    compared, untimed, one_sided = [], [], []
    for (kind, port, clock), (flat_value, far_end) in sorted(flat.rows.items()):
        model_value = model.rows[(kind, port, clock)][0]
        if flat_value is None and model_value is None:
            untimed.append((kind, port, clock))
        elif flat_value is None or model_value is None:
            one_sided.append((kind, port, clock, flat_value, model_value, far_end))
        else:
            difference = model_value - flat_value
            safe = difference >= 0 if kind in LARGER_IS_SAFE else difference <= 0
            compared.append((abs(difference), kind, port, clock, flat_value, model_value,
                             "pessimistic" if safe or difference == 0 else "optimistic", far_end))
    return compared, untimed, one_sided


def number(value):
    return "untimed" if value is None else f"{value:.3f}"


def largest_line(label, rows, untimed, tolerance):
    """A table line: count, untimed, the largest difference with where, and the values over the tolerance."""
    over = [row for row in rows if row[0] > tolerance]
    optimistic = sum(1 for row in over if row[6] == "optimistic")
    if not rows:
        return f"{label}{0:7}{untimed:9}{'-':>9}  {'-':12}{'-':>9}{'-':>9}{0:6}{0:8}  -"
    size, kind, port, clock, flat_value, model_value, side, far_end = max(rows)
    return (f"{label}{len(rows):7}{untimed:9}{size:9.3f}  {side:12}{number(flat_value):>9}{number(model_value):>9}"
            f"{len(over):6}{optimistic:8}  {kind} at {port} ({clock}), flat path at {far_end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, metavar="MODE:CORNER:FLAT:MODEL",
                        help="a mode and corner with its flat and its model table")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ns")
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()
    tolerance = arguments.tolerance

    columns = f"{'values':>7}{'untimed':>9}{'largest':>9}  {'side':12}{'flat':>9}{'model':>9}{'over':>6}{'optim.':>8}  where"
    summary = [f"{'mode':7}{'corner':8}" + columns]
    by_kind = [f"{'mode':7}{'corner':8}{'kind':21}" + columns]
    by_group = [f"{'mode':7}{'corner':8}{'ports':7}" + columns]
    resets = [f"{'mode':7}{'corner':8}{'port':12}{'clock':10}{'kind':8}{'flat':>9}{'model':>9}{'diff.':>8}  side"]
    details, failures = [], []
    modes = {}
    largest = None
    over_groups = 0
    optimistic = 0
    try:
        for item in arguments.corner:
            mode, corner, flat_path, model_path = item.split(":")
            flat = Table(flat_path, "flat", mode, corner)
            model = Table(model_path, "model", mode, corner)
            compared, untimed, one_sided = compare(flat, model)
            known = modes.setdefault(mode, (flat.header, flat.left_out))
            if known != (flat.header, flat.left_out):
                raise Unreadable(f"{mode} at {corner} differs from its other corners in clocks, constants or exceptions")

            summary.append(largest_line(f"{mode:7}{corner:8}", compared, len(untimed), tolerance))
            for kind in KINDS:
                rows = [row for row in compared if row[1] == kind]
                count = sum(1 for key in untimed if key[0] == kind)
                by_kind.append(largest_line(f"{mode:7}{corner:8}{kind:21}", rows, count, tolerance))
                over = [row for row in rows if row[0] > tolerance]
                if over:
                    over_groups += 1
                    optimistic += sum(1 for row in over if row[6] == "optimistic")
                    details.append(f"{mode} {corner} {kind}: {len(over)} values over {tolerance:.3f} ns")
                    for size, _, port, clock, flat_value, model_value, side, far_end in sorted(over, reverse=True)[:10]:
                        details.append(f"  {port:16} {clock:9} flat {number(flat_value):>8}  model {number(model_value):>8}  "
                                       f"{side}, flat path at {far_end}")
            for name, _ in PORT_GROUPS:
                rows = [row for row in compared if port_group(row[2]) == name]
                count = sum(1 for key in untimed if port_group(key[1]) == name)
                by_group.append(largest_line(f"{mode:7}{corner:8}{name:7}", rows, count, tolerance))
            reset_rows = []
            for kind, port, clock in untimed:
                if port_group(port) == "reset":
                    reset_rows.append((port, clock, KINDS.index(kind),
                                       f"{kind:8}{'untimed':>9}{'untimed':>9}{'-':>8}"))
            for size, kind, port, clock, flat_value, model_value, side, far_end in compared:
                if port_group(port) == "reset":
                    reset_rows.append((port, clock, KINDS.index(kind),
                                       f"{kind:8}{flat_value:9.3f}{model_value:9.3f}{model_value - flat_value:8.3f}"
                                       f"  {side}, flat path at {far_end}"))
            resets += [f"{mode:7}{corner:8}{port:12}{clock:10}{text}" for port, clock, _, text in sorted(reset_rows)]
            for kind, port, clock, flat_value, model_value, far_end in one_sided:
                failures.append(f"{mode} {corner} {kind} at {port} ({clock}): flat {number(flat_value)}, "
                                f"model {number(model_value)}, flat path at {far_end}")
            if compared:
                top = max(compared)
                if largest is None or top[0] > largest[0]:
                    largest = (top[0], mode, corner, top[1], top[2], top[3])
    except (Unreadable, ValueError) as error:
        print(f"FAIL model_check: {error}")
        return 1
    if largest is None:
        print("FAIL model_check: no value is timed on both sides")
        return 1

    lines = [arguments.title, "=" * len(arguments.title), "", METHOD.format(tolerance=tolerance), ""]
    for mode, (header, left_out) in modes.items():
        held = ", ".join(value.replace("=", " = ") for value in header["constant"]) or "nothing"
        lines.append(f"The {mode} mode holds {held} by case analysis. Its exceptions left out of the comparison:")
        lines += [f"  {exception}" for exception in left_out] or ["  none"]
        lines.append("")
    lines.append("Clock ports, not compared: " + " ".join(sorted({p for h, _ in modes.values() for p in h["clock ports"]})))
    lines.append("")
    lines += ["Largest difference of each mode and corner, in ns, over every port and clock, with the",
              "number of values timed on both sides, the number untimed on both, the values over",
              "the tolerance and how many of those are optimistic:", ""] + summary + [""]
    lines += ["By kind:", ""] + by_kind + [""]
    lines += ["By port group (reset: rst_core_n and rst_link_n, scan: every scan port, data: the rest):", ""] + by_group + [""]
    lines += ["Every value at the resets, in ns:", ""] + resets + [""]
    if details:
        lines += ["Over the tolerance, the ten largest of each group:", ""] + details + [""]
    if failures:
        lines += [f"Timed on one side only ({len(failures)}):", ""] + [f"  {line}" for line in failures] + [""]
        verdict = (f"model check: FAIL, {len(failures)} values timed on one side only, first "
                   f"{failures[0].split(':')[0]}")
    else:
        size, mode, corner, kind, port, clock = largest
        verdict = (f"model check: ran, {over_groups} of {len(arguments.corner) * len(KINDS)} groups over "
                   f"{tolerance:.3f} ns with {optimistic} values optimistic, largest {size:.3f} ns "
                   f"({kind} at {port} on {clock}, {mode} {corner})")
    lines.append(verdict)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
