#!/usr/bin/env python3
"""Fails unless every level is set up for the 125 MHz grade of release 2.0."""
import argparse
import json
import re
import shutil
import sys
import tempfile
import tomllib
from pathlib import Path

PERIOD_NS = 8.00
LEVELS = {
    "skua_lane": ("signoff/skua_lane.toml", "designs/skua_lane.json"),
    "skua_ldm": ("signoff/skua_ldm.common.toml", "design.json"),
}


def clock_period(sdc_text):
    match = re.search(r"^create_clock -name clk_core -period ([0-9.]+)", sdc_text, re.M)
    return float(match.group(1)) if match else None


def findings(root):
    found = []
    for level, (config_path, design_path) in LEVELS.items():
        config = tomllib.loads((root / config_path).read_text())
        includes = config.get("include", [])
        includes = [includes] if isinstance(includes, str) else includes
        fragment = f"signoff/{level}_g125.limits.toml"
        if includes[:2] != [fragment, f"signoff/{level}.limits.toml"]:
            found.append(f"{config_path}: include list {includes} does not start with {fragment} and then the specification's file")
        if (root / fragment).exists():
            entries = tomllib.loads((root / fragment).read_text()).get("timing", {}).get("clock", [])
            periods = [entry["period_ns"] for entry in entries if "clk_core" in entry["name"] and "func" in entry.get("modes", [])]
            if periods != [PERIOD_NS]:
                found.append(f"{fragment}: clk_core in func is {periods}, not {PERIOD_NS}")
        else:
            found.append(f"{fragment} is missing")

        design = json.loads((root / design_path).read_text())
        for clock in design["clocks"]:
            if clock["port"] == "clk_core" and (clock["period_ns"], clock["target_ns"]) != (PERIOD_NS, PERIOD_NS):
                found.append(f"{design_path}: clk_core period {clock['period_ns']} and target {clock['target_ns']}")

        for mode in config.get("mode", []):
            if mode["name"] != "func":
                continue
            for sdc in mode["sdc"]:
                period = clock_period((root / sdc).read_text())
                if period != PERIOD_NS:
                    found.append(f"{sdc}: clk_core created at {period} ns")
    return found


def self_test(root):
    spoils = {
        "fragment second": ("signoff/skua_lane.toml",
                            lambda text: text.replace('["signoff/skua_lane_g125.limits.toml", "signoff/skua_lane.limits.toml"]',
                                                      '["signoff/skua_lane.limits.toml", "signoff/skua_lane_g125.limits.toml"]')),
        "SDC at 8.70": ("constraints/skua_ldm_func.sdc",
                        lambda text: text.replace("-period 8.00 [get_ports clk_core]", "-period 8.70 [get_ports clk_core]")),
        "bench at 8.70": ("design.json", lambda text: text.replace('"period_ns": 8.00', '"period_ns": 8.70')),
    }
    failed = False
    for name, (path, spoil) in spoils.items():
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch)
            for part in ("signoff", "constraints", "designs", "design.json"):
                source = root / part
                (shutil.copytree if source.is_dir() else shutil.copy)(source, copy / part)
            text = (copy / path).read_text()
            if spoil(text) == text:
                print(f"FAIL grade self-test: the spoil '{name}' changed nothing")
                failed = True
                continue
            (copy / path).write_text(spoil(text))
            if findings(copy):
                print(f"grade self-test: '{name}' found")
            else:
                print(f"FAIL grade self-test: '{name}' passed")
                failed = True
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--self-test", action="store_true", help="also spoil copies and expect each to fail")
    args = parser.parse_args()

    found = findings(args.root)
    for line in found:
        print(f"FAIL grade: {line}")
    failed = bool(found)
    if args.self_test:
        failed = self_test(args.root) or failed
    if failed:
        sys.exit(1)
    print(f"pass grade: both levels include their 2.0 fragment first, with clk_core at {PERIOD_NS:.2f} ns in func, "
          "in the design descriptions and in the func SDCs")


if __name__ == "__main__":
    main()
