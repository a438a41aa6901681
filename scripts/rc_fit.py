"""Wire capacitance and resistance per um of each routing layer, fitted to a
sign-off extraction: each net's total from the SPEF against its routed length
on Metal2 to Metal5 in the DEF, by least squares over nets of 50 um and more
(100 um for resistance). The SPEF's C_UNIT scale is taken out, so that the
capacitances are the extraction's nominal ones."""
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SEGMENT = re.compile(r"(?:ROUTED|NEW) (Metal\d)(?: \d+)? \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)")


def routed_lengths(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    nets = text[start:text.index("END NETS", start)]
    lengths = {}
    for block in nets.split(" ;\n"):
        match = re.match(r"\s*- (\S+)", block)
        if not match:
            continue
        length = dict.fromkeys(LAYERS, 0.0)
        for layer, x1, y1, x2, y2 in SEGMENT.findall(block):
            if layer not in length:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            length[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
        lengths[match.group(1).replace("\\", "")] = length
    return lengths


def spef_nets(path):
    text = open(path).read()
    scale = float(re.search(r"\*C_UNIT ([0-9.]+) PF", text).group(1))
    names = {}
    block = re.search(r"\*NAME_MAP(.*?)\n\*(?:PORTS|POWER|GROUND|D_NET)", text, re.S)
    for line in block.group(1).strip().splitlines():
        key, name = line.split(None, 1)
        names[key] = name.strip().replace("\\", "")
    nets = {}
    for match in re.finditer(r"\*D_NET (\S+) (\S+)\n(.*?)\*END", text, re.S):
        key, total, body = match.groups()
        resistance = 0.0
        if "*RES" in body:
            for line in body.split("*RES", 1)[1].strip().splitlines():
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3])
        nets[names.get(key, key)] = (float(total), resistance)
    return nets, scale


def fit(rows, values):
    coefficients, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)
    return coefficients


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    nets, scale = spef_nets(args.spef)
    capacitance, resistance = ([], []), ([], [])
    for name, (total, ohms) in nets.items():
        if name not in lengths:
            continue
        row = [lengths[name][layer] for layer in LAYERS]
        if sum(row) >= 50:
            capacitance[0].append(row)
            capacitance[1].append(total)
        if sum(row) >= 100 and ohms > 0:
            resistance[0].append(row)
            resistance[1].append(ohms)
    if len(capacitance[1]) < 100:
        sys.exit(f"rc_fit: only {len(capacitance[1])} nets of the SPEF have routed wires in the DEF")

    per_um = fit(*capacitance)
    ohms_per_um = fit(*resistance)
    print(f"rc_fit: {len(capacitance[1])} nets, SPEF C_UNIT {scale} PF taken out")
    print("layer,capacitance_pf_per_um,resistance_kohm_per_um")
    for layer, farads, ohms in zip(LAYERS, per_um, ohms_per_um):
        print(f"{layer},{farads:.3e},{ohms * 1e-3:.3e}")


if __name__ == "__main__":
    main()
