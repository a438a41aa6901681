"""The top's figure for a partition port's minimum input delay: at each leaf
load inside a partition, the flat timing's earliest arrival less the flat
mean clock arrival of that partition's registers, less the same in the
partition alone with every minimum at 0. The smallest over the bits and the
four copies is what the top delivers at that pin. It fails on a leaf that
either session left untimed, on a leaf missing from the partition's session
and on a figure under the minimum that the SDC sets."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("lane")
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--minimum", type=float, required=True, help="the SDC's minimum input delay, ns")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    lane = {row["leaf"]: row for row in csv.DictReader(open(args.lane))}
    worst, faults, counted = {}, [], 0
    for row in csv.DictReader(open(args.flat)):
        if row["port"] not in args.ports or row["kind"] != "load":
            continue
        other = lane.get(row["leaf"])
        pin = f"{row['partition']}/{row['leaf']}"
        if other is None:
            faults.append(f"{pin}: not in the partition's session")
            continue
        if row["time_ns"] == "" or other["time_ns"] == "":
            faults.append(f"{pin}: untimed")
            continue
        figure = (float(row["time_ns"]) - float(row["reference_ns"])) - \
                 (float(other["time_ns"]) - float(other["reference_ns"]))
        counted += 1
        if row["port"] not in worst or figure < worst[row["port"]][0]:
            worst[row["port"]] = (figure, pin)
    for port in args.ports:
        if port not in worst:
            faults.append(f"{port}: no leaf load timed")
    for port, (figure, pin) in sorted(worst.items()):
        print(f"{args.label} {port} {figure:.3f} at {pin}".strip())
        if figure < args.minimum:
            faults.append(f"{port}: {figure:.3f} ns at {pin}, under the minimum of {args.minimum:.2f} ns")
    if faults:
        print(f"FAIL min_delays {args.label}: " + "; ".join(faults[:10]))
        sys.exit(1)
    smallest = min(figure for figure, _ in worst.values())
    print(f"pass min_delays {args.label}: {counted} leaf loads, smallest {smallest:.3f} ns, "
          f"margin {smallest - args.minimum:.3f} ns over {args.minimum:.2f} ns")


if __name__ == "__main__":
    main()
