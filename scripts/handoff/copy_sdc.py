"""Copy SDC files with the files they source, so that they read from their new folder."""

import argparse
import re
import shutil
import sys
from pathlib import Path

BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] ([\w.\-]+)\]\s*$")
ABSOLUTE = re.compile(r"^\s*source\s+(/\S+)\s*$")
SOURCE = re.compile(r"^\s*source\b")


def sources(sdc):
    """Files beside the SDC and absolute paths that it sources, in order."""
    beside, absolute = [], []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if match := BESIDE.match(line):
            beside.append(match.group(1))
        elif match := ABSOLUTE.match(line):
            absolute.append(match.group(1))
        elif SOURCE.match(line):
            raise ValueError(f"{sdc}:{number}: a source line of another form: {line.strip()}")
    return beside, absolute


def closure(sdcs):
    """Every SDC with the files beside it that it sources, and the absolute ones."""
    files, external = [], {}
    pending = [Path(sdc) for sdc in sdcs]
    while pending:
        sdc = pending.pop(0)
        if not sdc.is_file():
            raise FileNotFoundError(f"{sdc} is missing")
        if sdc in files:
            continue
        files.append(sdc)
        beside, absolute = sources(sdc)
        pending += [sdc.parent / name for name in beside]
        for path in absolute:
            external.setdefault(path, []).append(sdc.name)
    return files, external


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()

    try:
        files, external = closure(arguments.sdc)
    except (OSError, ValueError) as error:
        print(f"FAIL copy_sdc: {error}")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    names = [path.name for path in files]
    if len(set(names)) != len(names):
        print(f"FAIL copy_sdc: two sourced files share a name: {' '.join(names)}")
        return 1
    for path in files:
        shutil.copy2(path, out / path.name)
        print(f"sdc: {path} copied")
    for path, readers in external.items():
        if not Path(path).is_file():
            print(f"FAIL copy_sdc: {path}, which {', '.join(readers)} source, is missing")
            return 1
        print(f"sdc: {path} is sourced in place by {', '.join(sorted(set(readers)))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
