"""Flat timing and clock arrival with the fill estimate against without."""
import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL fill_timing: {text}")
    sys.exit(1)


def flat(path):
    text = Path(path).read_text() if Path(path).is_file() else fail(f"{path} is missing")
    figures = {}
    for key, pattern in {
        "setup": r"^aged setup wns ([-0-9.]+)", "hold": r"^aged hold wns ([-0-9.]+)",
        "fresh setup": r"^fresh setup wns ([-0-9.]+)", "fresh hold": r"^fresh hold wns ([-0-9.]+)",
        "balance": r"partitions later by ([-0-9.]+) ns",
    }.items():
        match = re.search(pattern, text, re.M)
        if not match:
            fail(f"no {key} figure in {path}")
        figures[key] = float(match.group(1))
    return figures


def arrivals(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\S+ \S+ (\S+) (top|partitions) registers \d+ mean ([-0-9.]+) max ([-0-9.]+)", line)
        if not match:
            fail(f"unreadable line in {path}: {line}")
        figures[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    if not figures:
        fail(f"no arrival in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--balance-limit", type=float, default=0.20,
                        help="ns between the levels' mean clk_core arrivals, as in the flat timing check")
    args = parser.parse_args()
    folder = Path(args.dir)

    rows = ["mode corner | aged setup without, with, change | aged hold without, with, change | "
            "fresh hold with | clock (level) mean late arrival without, with, change"]
    worst = {"setup": 1e9, "hold": 1e9, "fresh hold": 1e9, "fresh setup": 1e9}
    largest_shift = 0.0
    balance = 0.0
    for mode in args.modes:
        for corner in args.corners:
            base = flat(folder / f"base_{mode}_{corner}.rpt")
            filled = flat(folder / f"fill_{mode}_{corner}.rpt")
            for key in worst:
                worst[key] = min(worst[key], filled[key])
            balance = max(balance, abs(filled["balance"]))
            clocks = []
            before = arrivals(folder / f"base_{mode}_{corner}.arrival")
            after = arrivals(folder / f"fill_{mode}_{corner}.arrival")
            if set(before) != set(after):
                fail(f"{mode} {corner}: the two runs time different clocks")
            for key in sorted(before):
                shift = after[key][0] - before[key][0]
                largest_shift = max(largest_shift, abs(shift))
                clocks.append(f"{key[0]} ({key[1]}) {before[key][0]:.3f}, {after[key][0]:.3f}, {shift:+.3f}")
            rows.append(f"{mode} {corner} | {base['setup']:.3f}, {filled['setup']:.3f}, "
                        f"{filled['setup'] - base['setup']:+.3f} | {base['hold']:.3f}, {filled['hold']:.3f}, "
                        f"{filled['hold'] - base['hold']:+.3f} | {filled['fresh hold']:.3f} | " + "; ".join(clocks))
    table = folder / "summary.txt"
    table.write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    summary = (f"with the fill estimate, aged setup {worst['setup']:.3f}, aged hold {worst['hold']:.3f}, "
               f"fresh setup {worst['fresh setup']:.3f}, fresh hold {worst['fresh hold']:.3f} ns; "
               f"largest clock arrival change {largest_shift:.3f} ns, levels' mean arrivals within "
               f"{balance:.3f} ns (estimate, fill as grounded metal)")
    if min(worst.values()) < 0 or balance > args.balance_limit:
        fail(summary)
    print(f"pass fill_timing: {summary}")


if __name__ == "__main__":
    main()
