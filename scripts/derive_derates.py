#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# GRADE
OCV_PERCENT = 5.0               # cells and nets, early and late
AGING_PERCENT = 6.0             # late cells, 20-year life
HOLD_CAPTURE_PERCENT = 4.0      # late capture clock for hold
SETUP_CORNER = (1.08, 125.0)
TYPICAL_CORNER = (1.20, 25.0)
FAST_CORNER = (1.32, -40.0)

# KIT
KIT = "ihp-sg13g2"
CELL_LIBRARY = "sg13g2_stdcell"
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "constraints" / "derates.sdc"


class KitError(Exception):
    pass


def number(text, attribute, path):
    found = re.search(rf"\b{attribute}\s*:\s*(-?[0-9.]+)", text)
    if not found:
        raise KitError(f"{path.name}: no {attribute}")
    return float(found.group(1))


def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise KitError("unbalanced braces in an ocv_derate_factors group")


def read_library(path):
    try:
        text = path.read_text(errors="strict")
    except (OSError, UnicodeDecodeError) as error:
        raise KitError(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    name = re.search(r"\blibrary\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    if not name:
        raise KitError(f"{path.name}: no library group")

    # Statistical tables need a sigma multiple and path depth, which no derate file can carry.
    if re.search(r"\bocv_sigma_\w+", text):
        raise KitError(f"{path.name}: statistical OCV tables, which this script does not convert")

    factors = {"early": [], "late": []}
    for found in re.finditer(r"\bocv_derate_factors\s*\(", text):
        body = group_body(text, found.end())
        kind = re.search(r"\bderate_type\s*:\s*\"?(early|late)\"?\s*;", body)
        values = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, flags=re.S)
        if not kind or not values:
            raise KitError(f"{path.name}: an ocv_derate_factors group whose derate_type or values cannot be read")
        numbers = [float(value) for value in re.findall(r"-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", values.group(1))]
        if not numbers:
            raise KitError(f"{path.name}: an ocv_derate_factors group with no numbers")
        factors[kind.group(1)].extend(numbers)

    return {
        "path": path,
        "name": name.group(1),
        "voltage": number(text, "nom_voltage", path),
        "temperature": number(text, "nom_temperature", path),
        "early": factors["early"],
        "late": factors["late"],
    }


def at(library, corner, any_colder=False):
    voltage, temperature = corner
    if abs(library["voltage"] - voltage) > 1e-6:
        return False
    if any_colder:
        return library["temperature"] <= temperature
    return abs(library["temperature"] - temperature) < 1e-6


def pick(libraries, corner, what, any_colder=False):
    matches = [library for library in libraries if at(library, corner, any_colder)]
    if len(matches) != 1:
        where = "or below " if any_colder else ""
        raise KitError(f"{what}: {len(matches)} Liberty files at {corner[0]} V and {where}{corner[1]} C, expected one")
    return matches[0]


def corner_name(library, prefix):
    if not library["name"].startswith(prefix + "_"):
        raise KitError(f"{library['path'].name}: library {library['name']} does not start with {prefix}")
    return library["name"][len(prefix) + 1:]


def kit_libraries(pdk_root):
    reference = Path(pdk_root) / KIT / "libs.ref"
    cell_files = sorted((reference / CELL_LIBRARY / "lib").glob(f"{CELL_LIBRARY}_*.lib"))
    if not cell_files:
        raise KitError(f"no {CELL_LIBRARY} Liberty under {reference}")
    cells = [read_library(path) for path in cell_files]
    setup = pick(cells, SETUP_CORNER, CELL_LIBRARY)
    typical = pick(cells, TYPICAL_CORNER, CELL_LIBRARY)
    fast = pick(cells, FAST_CORNER, CELL_LIBRARY)
    read = [setup, typical, fast]

    # The SRAMs' fast view is characterized colder than the cells' one.
    for macro in MACROS:
        views = [read_library(path) for path in sorted((reference / "sg13g2_sram" / "lib").glob(f"{macro}_*.lib"))]
        read.append(pick(views, SETUP_CORNER, macro))
        read.append(pick(views, TYPICAL_CORNER, macro))
        read.append(pick(views, FAST_CORNER, macro, any_colder=True))

    corners = {role: corner_name(library, CELL_LIBRARY) for role, library in
               (("slow", setup), ("typical", typical), ("fast", fast))}
    return read, corners


def derates(libraries):
    kit_late = max((value for library in libraries for value in library["late"]), default=None)
    kit_early = min((value for library in libraries for value in library["early"]), default=None)
    ocv_late = 1 + OCV_PERCENT / 100
    ocv_early = 1 - OCV_PERCENT / 100
    if kit_late is not None:
        ocv_late = max(ocv_late, kit_late)
    if kit_early is not None:
        ocv_early = min(ocv_early, kit_early)
    values = {
        "cell_late": ocv_late + AGING_PERCENT / 100,
        "cell_early": ocv_early,
        "net_late": 1 + OCV_PERCENT / 100,
        "net_early": 1 - OCV_PERCENT / 100,
    }
    if values["cell_late"] < 1 + HOLD_CAPTURE_PERCENT / 100:
        raise KitError("the late cell derate falls short of the hold grade's capture clock")
    return values, kit_late, kit_early


def render(libraries, corners):
    values, kit_late, kit_early = derates(libraries)
    if kit_late is None and kit_early is None:
        source = f"No OCV data in the {len(libraries)} Liberty files read, so the grade's values stand."
    else:
        source = f"Kit OCV factors late {kit_late}, early {kit_early}, taken where tighter than the grade's."
    lines = [
        f"# Generated by scripts/derive_derates.py from the {KIT} Liberty; edit the script, not this file.",
        f"# Setup at {corners['slow']}, hold at {corners['slow']} and {corners['fast']}.",
        f"# {source}",
        "",
        "# CELLS",
        f"set_timing_derate -late -cell_delay {values['cell_late']:.3f}",
        f"set_timing_derate -early -cell_delay {values['cell_early']:.3f}",
        "",
        "# NETS",
        f"set_timing_derate -late -net_delay {values['net_late']:.3f}",
        f"set_timing_derate -early -net_delay {values['net_early']:.3f}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off derates from the grade and the kit's Liberty.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare with the written file and change nothing")
    arguments = parser.parse_args()

    if not arguments.pdk_root:
        print("derive_derates: PDK_ROOT is not set", file=sys.stderr)
        return 2
    try:
        libraries, corners = kit_libraries(arguments.pdk_root)
        text = render(libraries, corners)
    except KitError as error:
        print(f"derive_derates: {error}", file=sys.stderr)
        return 2

    if arguments.check:
        if not arguments.output.is_file():
            print(f"derive_derates: {arguments.output} is missing", file=sys.stderr)
            return 1
        if arguments.output.read_text() != text:
            print(f"derive_derates: {arguments.output} differs from what the kit gives; run the script", file=sys.stderr)
            return 1
        print(f"derive_derates: {arguments.output} is up to date")
        return 0

    arguments.output.write_text(text)
    print(f"derive_derates: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
