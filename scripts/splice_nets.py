#!/usr/bin/env python3
"""Put the wiring of some nets from one DEF into another, and nothing else."""

import argparse
import re
import sys


def sections(lines):
    """Start and end line of each section (VIAS, NETS, ...), by name."""
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|NONDEFAULTRULES)\s+\d+\s*;", line)
        if match:
            found[match.group(1)] = [number, None]
        match = re.match(r"^END\s+(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|NONDEFAULTRULES)\s*$", line)
        if match and match.group(1) in found:
            found[match.group(1)][1] = number
    return found


def statements(lines, start, end):
    """The statements of a section as (name, [lines]) in order."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                raise SystemExit(f"splice: cannot read '{line.rstrip()}'")
            current = (match.group(1), [])
        current[1].append(line)
        if line.rstrip().endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"splice: statement of {current[0]} does not end")
    return result


def pins_of(statement):
    text = " ".join(statement)
    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the layout, with the nets unrouted")
    parser.add_argument("--routed", required=True, help="a DEF that holds the nets' new wiring")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        raise SystemExit("splice: no nets named")

    base_sections = sections(base)
    routed_sections = sections(routed)
    for key in ("NETS", "VIAS"):
        for which, found in (("base", base_sections), ("routed", routed_sections)):
            if key not in found or found[key][1] is None:
                raise SystemExit(f"splice: the {which} DEF has no {key} section")

    # VIAS
    base_vias = statements(base, *base_sections["VIAS"])
    routed_vias = statements(routed, *routed_sections["VIAS"])
    known = {name: "".join(text) for name, text in base_vias}
    added_vias = []
    for name, text in routed_vias:
        if name in known:
            if known[name] != "".join(text):
                raise SystemExit(f"splice: via {name} differs between the two DEFs")
        else:
            added_vias.append((name, text))

    # NETS
    new = {name: text for name, text in statements(routed, *routed_sections["NETS"])}
    base_nets = statements(base, *base_sections["NETS"])
    present = {name for name, _ in base_nets}
    for name in names:
        if name not in new:
            raise SystemExit(f"splice: the routed DEF has no net {name}")
        if name not in present:
            raise SystemExit(f"splice: the layout has no net {name}")
        if not any("ROUTED" in line for line in new[name]):
            raise SystemExit(f"splice: net {name} has no wiring in the routed DEF")
    wanted = set(names)
    out_nets = []
    for name, text in base_nets:
        if name in wanted:
            if pins_of(text) != pins_of(new[name]):
                raise SystemExit(f"splice: net {name} joins other pins in the routed DEF")
            if any("ROUTED" in line for line in text):
                raise SystemExit(f"splice: net {name} is already routed in the layout")
            text = new[name]
        out_nets.extend(text)

    # OUTPUT
    via_start, via_end = base_sections["VIAS"]
    net_start, net_end = base_sections["NETS"]
    if not via_end < net_start:
        raise SystemExit("splice: VIAS must come before NETS")
    out = base[:via_start]
    out.append(re.sub(r"\d+", str(len(base_vias) + len(added_vias)), base[via_start], count=1))
    out.extend(base[via_start + 1:via_end])
    for _, text in added_vias:
        out.extend(text)
    out.extend(base[via_end:net_start + 1])
    out.extend(out_nets)
    out.extend(base[net_end:])
    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"splice: {len(names)} nets wired from {args.routed}, {len(added_vias)} vias added")


if __name__ == "__main__":
    sys.exit(main())
