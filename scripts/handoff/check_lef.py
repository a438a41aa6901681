"""Checks an abstract against its layout: size, every pin with a shape, obstructions, supply pins on the grid's top layer."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL check_lef: {message}")
    sys.exit(1)


def read_text(path, what):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"{what} {path} is missing or empty")
    return Path(path).read_text()


def def_figures(text):
    """Die size in um and the pin names of a DEF."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        fail("the DEF has no UNITS, DIEAREA of two points or PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    names = re.findall(r"^\s*- (\S+) \+ NET", pins.group(2), re.M)
    if len(names) != int(pins.group(1)):
        fail(f"read {len(names)} of the DEF's {pins.group(1)} pins")
    return (x1 - x0) / scale, (y1 - y0) / scale, [name.replace("\\", "") for name in names]


def lef_macro(text, macro):
    """Size, pins as {name: (use, {layer: shapes})} and obstruction layers of one macro."""
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        fail(f"no MACRO {macro} in the abstract")
    body = body.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"MACRO {macro} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        layers = {}
        for port in re.findall(r"^\s*PORT\n(.*?)^\s*END\s*$", pin, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] in (["RECT"], ["POLYGON"]):
                    if layer is None:
                        fail(f"pin {name} has a shape before its LAYER")
                    layers[layer] = layers.get(layer, 0) + 1
        pins[name] = (use.group(1) if use else "SIGNAL", layers)
    declared = len(re.findall(r"^  PIN \S+", body, re.M))
    if declared != len(pins):
        fail(f"read {len(pins)} of the {declared} pins of {macro}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M) if obstruction else []
    return float(size.group(1)), float(size.group(2)), pins, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the abstract stands for")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layer", required=True, help="top layer of the power grid")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    width, height, def_pins = def_figures(read_text(arguments.def_file, "layout"))
    lef_width, lef_height, pins, obstructions = lef_macro(read_text(arguments.lef, "abstract"), arguments.macro)

    if abs(width - lef_width) > 0.0005 or abs(height - lef_height) > 0.0005:
        fail(f"SIZE {lef_width} BY {lef_height} against the layout's {width} by {height} um")
    missing = [name for name in def_pins if name not in pins]
    if missing:
        fail(f"{len(missing)} pins of the layout are not in the abstract: {' '.join(missing[:10])}")
    extra = [name for name in pins if name not in def_pins]
    if extra:
        fail(f"{len(extra)} pins of the abstract are not in the layout: {' '.join(extra[:10])}")
    shapeless = [name for name, (_, layers) in pins.items() if not layers]
    if shapeless:
        fail(f"{len(shapeless)} pins have no shape: {' '.join(shapeless[:10])}")
    if not obstructions:
        fail("no obstruction layer")
    for name, use in ((arguments.power, "POWER"), (arguments.ground, "GROUND")):
        if name not in pins:
            fail(f"no supply pin {name}")
        pin_use, layers = pins[name]
        if pin_use != use:
            fail(f"{name} has USE {pin_use}, not {use}")
        if arguments.supply_layer not in layers:
            fail(f"{name} has no shape on {arguments.supply_layer}, only on {', '.join(sorted(layers))}")

    signal_layers = sorted({layer for name, (use, layers) in pins.items() if use == "SIGNAL" for layer in layers})
    print(f"pass check_lef: {arguments.macro} {lef_width} x {lef_height} um, {len(pins)} pins, "
          f"{arguments.power} {pins[arguments.power][1][arguments.supply_layer]} and "
          f"{arguments.ground} {pins[arguments.ground][1][arguments.supply_layer]} shapes on {arguments.supply_layer}, "
          f"signal pins on {', '.join(signal_layers)}, obstructions on {', '.join(obstructions)}")


if __name__ == "__main__":
    main()
