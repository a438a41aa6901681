"""Net capacitance with fill against without, and sign-off SPEF with the difference added."""
import argparse
import re
import sys


def fail(text):
    print(f"FAIL fill estimate: {text}")
    sys.exit(1)


def read_totals(path):
    names = {}
    totals = {}
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) != 3:
                    fail(f"unreadable line in {path}: {line.strip()}")
                net = names.get(fields[1], fields[1])
                totals[net] = float(fields[2])
                continue
            if section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif line.strip():
                    section = None
    if not totals:
        fail(f"no net in {path}")
    return totals


def units(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = {"PF": 1e-12, "FF": 1e-15}.get(unit.upper())
                if scale is None:
                    fail(f"unknown capacitance unit in {path}: {line.strip()}")
                return float(value) * scale
    fail(f"no *C_UNIT in {path}")


def added(base_path, fill_path):
    base = read_totals(base_path)
    filled = read_totals(fill_path)
    missing = set(base) ^ set(filled)
    if missing:
        fail(f"{len(missing)} nets differ between the two extractions, e.g. {sorted(missing)[:3]}")
    return base, {net: filled[net] - base[net] for net in base}


# SPEF WITH FILL
# The added capacitance of a net goes to ground at its nodes in proportion to
# their own ground capacitance, in the file's raw units, which the file's
# C_UNIT scales to its corner as it does the rest.
def write_filled(signoff_path, out_path, delta, base_unit):
    unit = units(signoff_path)
    names = {}
    section = None
    net = None
    lines = []
    changed = 0
    with open(signoff_path) as stream:
        text = stream.read().splitlines()
    index = 0
    while index < len(text):
        line = text[index]
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and line.startswith("*") and len(line.split()) == 2 and not line.startswith("*D_NET"):
            key, value = line.split()
            names[key] = value
        if line.startswith("*D_NET"):
            section = "nets"
            key, total = line.split()[1:3]
            net = names.get(key, key)
            block = [line]
            index += 1
            while index < len(text) and not text[index].startswith("*END"):
                block.append(text[index])
                index += 1
            block.append(text[index] if index < len(text) else "*END")
            extra = delta.get(net, 0.0) * base_unit / unit
            if extra != 0.0:
                block = spread(block, extra, net)
                changed += 1
            lines.extend(block)
            index += 1
            continue
        lines.append(line)
        index += 1
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return changed


def spread(block, extra, net):
    grounds = []
    section = None
    for number, line in enumerate(block):
        if line.startswith("*CAP"):
            section = "cap"
            continue
        if line.startswith("*RES") or line.startswith("*END"):
            section = None
        if section == "cap":
            fields = line.split()
            if len(fields) == 3:
                grounds.append((number, fields, float(fields[2])))
            elif len(fields) != 4:
                fail(f"unreadable capacitance line of {net}: {line}")
    if not grounds:
        fail(f"net {net} has no ground capacitance to add to")
    total = sum(value for _, _, value in grounds)
    for number, fields, value in grounds:
        share = value / total if total > 0 else 1.0 / len(grounds)
        block[number] = f"{fields[0]} {fields[1]} {value + extra * share:.6g}"
    head = block[0].split()
    block[0] = f"{head[0]} {head[1]} {float(head[2]) + extra:.6g}"
    return block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="own extraction without fill")
    parser.add_argument("--fill", required=True, help="own extraction with fill")
    parser.add_argument("--signoff", nargs="*", default=[], help="sign-off SPEF files to copy with the fill added")
    parser.add_argument("--out", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", nargs="*", default=[], help="glob patterns of nets to list, e.g. clock nets")
    args = parser.parse_args()
    if len(args.signoff) != len(args.out):
        fail("--signoff and --out must pair up")

    base, delta = added(args.base, args.fill)
    base_unit = units(args.base)
    grown = sorted(delta, key=lambda net: delta[net], reverse=True)
    total_base = sum(base.values())
    total_delta = sum(delta.values())
    shrunk = [net for net in delta if delta[net] < -1e-9 * max(base[net], 1e-12)]
    with open(args.report, "w") as stream:
        stream.write(f"nets {len(base)}, capacitance without fill {total_base * base_unit * 1e12:.3f} pF, "
                     f"added by fill {total_delta * base_unit * 1e12:.3f} pF "
                     f"({100 * total_delta / total_base:.2f}%)\n")
        stream.write(f"nets that lost capacitance: {len(shrunk)}\n")
        stream.write("largest additions (net, without fill fF, added fF, percent):\n")
        for net in grown[:20]:
            stream.write(f"  {net} {base[net] * base_unit * 1e15:.2f} {delta[net] * base_unit * 1e15:.2f} "
                         f"{100 * delta[net] / base[net] if base[net] else 0:.1f}\n")
        if args.nets:
            pattern = re.compile("|".join(p.replace(".", r"\.").replace("*", ".*") for p in args.nets))
            picked = [net for net in base if pattern.fullmatch(net)]
            added_sum = sum(delta[net] for net in picked)
            base_sum = sum(base[net] for net in picked)
            stream.write(f"listed nets {len(picked)}: without fill {base_sum * base_unit * 1e15:.1f} fF, "
                         f"added {added_sum * base_unit * 1e15:.1f} fF "
                         f"({100 * added_sum / base_sum if base_sum else 0:.2f}%)\n")
            for net in sorted(picked, key=lambda n: delta[n], reverse=True)[:10]:
                stream.write(f"  {net} {base[net] * base_unit * 1e15:.2f} {delta[net] * base_unit * 1e15:.2f}\n")
    for signoff, out in zip(args.signoff, args.out):
        changed = write_filled(signoff, out, delta, base_unit)
        print(f"fill estimate: {out}, {changed} nets given added capacitance")
    print(open(args.report).readline().strip())
    print(f"pass fill estimate: {args.report}")


if __name__ == "__main__":
    main()
