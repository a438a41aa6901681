"""Compares the partition's timing views with its flat timing, port by port, at each corner."""

import argparse
import fnmatch
import math
import sys
from pathlib import Path

INPUT_KINDS = ["setup", "hold"]
OUTPUT_KINDS = ["clock_to_output_max", "clock_to_output_min"]
THROUGH_KINDS = ["combinational_max", "combinational_min"]
KINDS = INPUT_KINDS + OUTPUT_KINDS + THROUGH_KINDS
LARGER_IS_SAFE = {"setup", "hold", "clock_to_output_max", "combinational_max"}
TOLERANCE = 0.020   # ns
HEADERS = ("library", "clocks", "clock ports", "constant", "combinational")
PORT_GROUPS = [("reset", ["rst_*"]), ("scan", ["scan_*"]), ("lane_id", ["lane_id*"]), ("adc", ["adc_*"]),
               ("phase", ["phase_*"]), ("east", ["*"])]


class Unreadable(Exception):
    pass


class Table:
    """One side at one corner: rows {(kind, port, clock): (value or None, far end)} and its header."""

    def __init__(self, path, side, corner):
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        lines = path.read_text().splitlines()
        if not lines or lines[0] != f"# {side} {corner}":
            raise Unreadable(f"{path} does not begin with '# {side} {corner}'")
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
                if key not in HEADERS or key in self.header:
                    raise Unreadable(f"{path}:{number}: unknown or repeated header '{line}'")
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
        if len(self.header) != len(HEADERS):
            raise Unreadable(f"{path} lacks one of its header lines ({', '.join(HEADERS)})")
        try:
            count = int(lines[-1].split()[2])
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: cannot read its last line '{lines[-1]}'") from None
        if count != len(self.rows):
            raise Unreadable(f"{path} holds {len(self.rows)} rows, its last line says {count}")
        if not self.rows:
            raise Unreadable(f"{path} times no port")

        # Every kind of every port on every clock, and both values of each
        # combinational arc named in the header.
        pairs = set(self.header["combinational"])
        ports = {port for kind, port, _ in self.rows if kind not in THROUGH_KINDS}
        expected = set()
        for clock in self.header["clocks"]:
            for port in ports:
                kinds = INPUT_KINDS if ("setup", port, clock) in self.rows else OUTPUT_KINDS
                expected |= {(kind, port, clock) for kind in kinds}
            expected |= {(kind, pair, clock) for pair in pairs for kind in THROUGH_KINDS}
        if set(self.rows) != expected:
            wrong = sorted(expected ^ set(self.rows))
            raise Unreadable(f"{path} does not give every kind of every port on every clock, first {' '.join(wrong[0])}")


def port_group(port):
    start = port.split(">")[0]
    return next(name for name, patterns in PORT_GROUPS if any(fnmatch.fnmatchcase(start, p) for p in patterns))


def compare(flat, view):
    """Rows (kind, port, clock, flat, view, unsafe difference, far end) timed on both sides, the keys untimed
    on both, and the rows timed on one side only."""
    if set(flat.rows) != set(view.rows):
        only = sorted(set(flat.rows) ^ set(view.rows))
        kind, port, clock = only[0]
        side = "flat timing" if (kind, port, clock) in flat.rows else "the view"
        raise Unreadable(f"{len(only)} values are on one side only, first {kind} at {port} ({clock}) in {side} alone")
    for key in HEADERS:
        if key not in ("library", "combinational") and flat.header[key] != view.header[key]:
            raise Unreadable(f"the two sides differ in their {key}: {' '.join(flat.header[key]) or 'none'} "
                             f"against {' '.join(view.header[key]) or 'none'}")
    if flat.left_out != view.left_out:
        raise Unreadable("the two sides left out different exceptions")
    compared, untimed, one_sided = [], [], []
    for (kind, port, clock), (flat_value, far_end) in sorted(flat.rows.items()):
        view_value = view.rows[(kind, port, clock)][0]
        if flat_value is None and view_value is None:
            untimed.append((kind, port, clock))
        elif flat_value is None or view_value is None:
            one_sided.append((kind, port, clock, flat_value, view_value))
        else:
            difference = view_value - flat_value
            unsafe = -difference if kind in LARGER_IS_SAFE else difference
            compared.append((kind, port, clock, flat_value, view_value, unsafe, far_end))
    return compared, untimed, one_sided


def number(value):
    return "untimed" if value is None else f"{value:.3f}"


def worst_line(label, rows, untimed, tolerance):
    """Count, untimed, worst optimistic and worst pessimistic difference with their ports, and the counts over
    the tolerance on each side."""
    if not rows:
        return f"{label}{0:7}{untimed:9}{'-':>9}  {'-':22}{'-':>9}  {'-':22}{0:6}{0:6}"
    optimistic = max(rows, key=lambda row: row[5])
    pessimistic = min(rows, key=lambda row: row[5])
    over_optimistic = sum(1 for row in rows if row[5] > tolerance)
    over_pessimistic = sum(1 for row in rows if -row[5] > tolerance)
    optimistic_text = (f"{optimistic[5]:9.4f}  {optimistic[1]:22}" if optimistic[5] > 0
                       else f"{'none':>9}  {'':22}")
    pessimistic_text = (f"{-pessimistic[5]:9.4f}  {pessimistic[1]:22}" if pessimistic[5] < 0
                        else f"{'none':>9}  {'':22}")
    return (f"{label}{len(rows):7}{untimed:9}{optimistic_text}{pessimistic_text}"
            f"{over_optimistic:6}{over_pessimistic:6}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, metavar="CORNER:FLAT:VIEW",
                        help="a corner with its flat and its view table")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ns")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    tolerance = arguments.tolerance

    columns = (f"{'values':>7}{'untimed':>9}{'optim.':>9}  {'at':22}{'pessim.':>9}  {'at':22}"
               f"{'>opt':>6}{'>pes':>6}")
    by_kind = [f"{'corner':8}{'kind':21}" + columns]
    by_group = [f"{'corner':8}{'ports':9}" + columns]
    failures, optimistic, pessimistic_list, corner_lines = [], [], [], []
    tables = {}
    results = {}
    try:
        for item in arguments.corner:
            fields = item.split(":")
            if len(fields) != 3:
                raise Unreadable(f"--corner {item} is not CORNER:FLAT:VIEW")
            corner, flat_path, view_path = fields
            if corner in tables:
                raise Unreadable(f"corner {corner} is given twice")
            flat = Table(flat_path, "flat", corner)
            view = Table(view_path, "view", corner)
            tables[corner] = (flat, view)
            results[corner] = compare(flat, view)
    except Unreadable as error:
        print(f"FAIL view_check: {error}")
        return 1

    for corner, (compared, untimed, one_sided) in results.items():
        flat, view = tables[corner]
        expected, found = flat.header["library"], view.header["library"]
        try:
            if len(expected) != 3 or len(found) != 3:
                raise ValueError
            conditions = [abs(float(a) - float(b)) for a, b in zip(found[1:], expected[1:])]
        except ValueError:
            print(f"FAIL view_check: cannot read the library line of the {corner} tables")
            return 1
        if found[0] != expected[0] or max(conditions) > 1e-6:
            failures.append(f"{corner} view: library {found[0]} at {found[1]} V and {found[2]} C, "
                            f"expected {expected[0]} at {expected[1]} V and {expected[2]} C")
        for kind in KINDS:
            rows = [row for row in compared if row[0] == kind]
            count = sum(1 for key in untimed if key[0] == kind)
            if rows or count or kind not in THROUGH_KINDS:
                by_kind.append(worst_line(f"{corner:8}{kind:21}", rows, count, tolerance))
        for name, _ in PORT_GROUPS:
            rows = [row for row in compared if port_group(row[1]) == name]
            count = sum(1 for key in untimed if port_group(key[1]) == name)
            by_group.append(worst_line(f"{corner:8}{name:9}", rows, count, tolerance))
        for kind, port, clock, flat_value, view_value in one_sided:
            failures.append(f"{corner} {kind} at {port} ({clock}): timed on one side only, "
                            f"flat {number(flat_value)}, view {number(view_value)}")
        for kind, port, clock, flat_value, view_value, unsafe, far_end in sorted(compared, key=lambda row: -row[5]):
            if unsafe > tolerance:
                optimistic.append(f"{corner} {kind} at {port} ({clock}): view {view_value:.3f} against flat "
                                  f"{flat_value:.3f}, optimistic by {unsafe:.3f} ns, flat path at {far_end}")
        over = sorted((row for row in compared if -row[5] > tolerance), key=lambda row: row[5])
        for kind, port, clock, flat_value, view_value, unsafe, far_end in over[:10]:
            pessimistic_list.append(f"  {corner:6}{kind:21}{port:18}flat {flat_value:7.3f}  view {view_value:7.3f}  "
                                    f"pessimistic by {-unsafe:.3f}, flat path at {far_end}")
        if len(over) > 10:
            pessimistic_list.append(f"  {corner:6}... and {len(over) - 10} more")

    # CORNER OF EACH VIEW
    # A view written with another corner's delays lies nearer that corner's
    # flat timing than its own. Only the delays fail here: the setup and hold
    # of two corners can lie closer together than a view's pessimism.
    corners = list(tables)
    if len(corners) > 1:
        header = f"{'view':8}{'kind':21}" + "".join(f"{'flat ' + c:>12}" for c in corners) + f"{'view':>9}{'nearer other':>14}"
        corner_lines.append(header)
        for corner in corners:
            flat, view = tables[corner]
            for kind in KINDS:
                keys = [key for key in view.rows if key[0] == kind and view.rows[key][0] is not None
                        and all(tables[other][0].rows.get(key, (None,))[0] is not None for other in corners)]
                if not keys:
                    continue
                nearer = []
                for key in keys:
                    value = view.rows[key][0]
                    own = abs(value - flat.rows[key][0])
                    closest = min(corners, key=lambda other: abs(value - tables[other][0].rows[key][0]))
                    if own > tolerance and closest != corner:
                        nearer.append((key, closest))
                means = "".join(f"{sum(tables[other][0].rows[key][0] for key in keys) / len(keys):12.3f}"
                                for other in corners)
                mean_view = sum(view.rows[key][0] for key in keys) / len(keys)
                corner_lines.append(f"{corner:8}{kind:21}{means}{mean_view:9.3f}{len(nearer):14}")
                if nearer and kind not in INPUT_KINDS:
                    others = sorted({other for _, other in nearer})
                    failures.append(f"{corner} view: {len(nearer)} of {len(keys)} {kind} values lie nearer flat timing "
                                    f"at {', '.join(others)} than at {corner}, first at {nearer[0][0][1]}")

    every = [(corner, row) for corner, (compared, _, _) in results.items() for row in compared]
    if not every:
        print("FAIL view_check: no value is timed on both sides")
        return 1
    worst_optimistic = max(every, key=lambda item: item[1][5])
    worst_pessimistic = min(every, key=lambda item: item[1][5])

    flat_any = next(iter(tables.values()))[0]
    lines = ["skua_lane timing views against flat timing", "=" * 43, ""]
    lines.append(f"Tolerance {tolerance:.3f} ns. A difference is optimistic where the view asks less than the layout")
    lines.append("needs (a smaller setup or hold, a later earliest or an earlier latest output), and pessimistic")
    lines.append("otherwise. Values over the tolerance on the optimistic side fail the check.")
    lines.append("")
    lines.append("Constant: " + (", ".join(flat_any.header["constant"]) or "nothing"))
    lines.append("Clock ports, not compared: " + " ".join(flat_any.header["clock ports"]))
    lines.append("Combinational arcs: " + (" ".join(sorted({pair for flat, view in tables.values()
                                                            for table in (flat, view)
                                                            for pair in table.header["combinational"]})) or "none"))
    lines.append("Left out on both sides:")
    lines += [f"  {exception}" for exception in flat_any.left_out] or ["  nothing"]
    lines.append("")
    lines += ["Worst differences by kind, in ns (values timed on both sides, untimed on both, worst optimistic",
              "and worst pessimistic difference with the port, counts over the tolerance):", ""] + by_kind + [""]
    lines += ["By port group (east: the other inputs and every output):", ""] + by_group + [""]
    if corner_lines:
        lines += ["Mean of each kind over the ports, flat timing at every corner and the view, in ns, and the",
                  "values that lie nearer another corner's flat timing than the view's own:", ""] + corner_lines + [""]
    if pessimistic_list:
        lines += ["Pessimistic by more than the tolerance, the ten largest of each corner:", ""] + pessimistic_list + [""]
    if failures:
        lines += [f"Failures ({len(failures)}):", ""] + [f"  {line}" for line in failures] + [""]
    if optimistic:
        lines += [f"Optimistic by more than the tolerance ({len(optimistic)}), the largest of each corner first:", ""]
        lines += [f"  {line}" for line in optimistic[:60]]
        if len(optimistic) > 60:
            lines.append(f"  ... and {len(optimistic) - 60} more")
        lines.append("")
    if failures or optimistic:
        corner, row = worst_optimistic
        parts = []
        if optimistic:
            parts.append(f"{len(optimistic)} values optimistic by more than {tolerance:.3f} ns, worst {row[5]:.3f} ns "
                         f"({row[0]} at {row[1]}, {corner})")
        if failures:
            parts.append(f"{len(failures)} other failures, first: {failures[0]}")
        verdict = "FAIL view_check: " + "; ".join(parts)
    else:
        corner, row = worst_optimistic
        optimistic_text = (f"worst optimistic {row[5]:.4f} ns ({row[0]} at {row[1]}, {corner})" if row[5] > 0
                           else "none optimistic")
        corner, row = worst_pessimistic
        pessimistic_text = (f"worst pessimistic {-row[5]:.4f} ns ({row[0]} at {row[1]}, {corner})" if row[5] < 0
                            else "none pessimistic")
        verdict = (f"pass view_check: {len(tables)} corners, {len(every)} values, {optimistic_text}, "
                   f"{pessimistic_text}")
    lines.append(verdict)
    arguments.report.write_text("\n".join(lines) + "\n")
    print(verdict)
    return 1 if failures or optimistic else 0


if __name__ == "__main__":
    sys.exit(main())
