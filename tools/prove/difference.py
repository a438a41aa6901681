#!/usr/bin/env python3
import argparse
import json
import re
import sys


def read_trace(path, scope, names):
    frames = []
    codes = {}
    values = {}
    current = None
    with open(path) as trace:
        for line in trace:
            line = line.strip()
            match = re.match(r"\$scope module (\S+) \$end", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\$var wire 1 (\S+) (\S+) \$end", line)
            if match:
                if current == scope and match.group(2) in names:
                    codes[match.group(1)] = match.group(2)
                continue
            if line.startswith("#"):
                frames.append(dict(values))
            elif line[:1] in ("0", "1") and line[1:] in codes:
                values[codes[line[1:]]] = line[0]
    frames.append(dict(values))
    missing = set(names) - set(codes.values())
    if missing:
        sys.exit(f"error: {path} has no {', '.join(sorted(missing))} in scope {scope}")
    # Values before the first time mark are dropped, and so is the end mark.
    return frames[1:-1]


def main():
    parser = argparse.ArgumentParser(description="Print where the first difference of a failed proof shows, in clock cycles after the reset.")
    parser.add_argument("report")
    parser.add_argument("trace")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", action="append", required=True, help="a reset input, active low")
    args = parser.parse_args()

    with open(args.report) as source:
        report = json.load(source)
    differences = report.get("comparison", {}).get("differences") or []
    if not differences:
        sys.exit(f"error: {args.report} lists no difference")
    first = differences[0]

    frames = read_trace(args.trace, "golden", [args.clock] + args.reset)
    if not frames:
        sys.exit(f"error: {args.trace} holds no frame")
    in_reset = [any(frame.get(name) != "1" for name in args.reset) for frame in frames]
    if not in_reset[0] or all(in_reset):
        sys.exit(f"error: {args.trace} does not start in reset and leave it")
    released = in_reset.index(False)
    edges = sum(1 for index in range(released, len(frames))
                if frames[index - 1].get(args.clock) == "0" and frames[index].get(args.clock) == "1")
    again = " (a reset is asserted again)" if any(in_reset[released:]) else ""

    print(f"first difference at {first['golden']}, {edges} {args.clock} cycles after the reset "
          f"({len(frames)} frames, {released} of them in reset){again}")


if __name__ == "__main__":
    main()
