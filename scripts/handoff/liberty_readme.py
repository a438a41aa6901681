"""Writes the README of a level's timing models from the notes of the sessions that wrote them."""

import argparse
import sys
from pathlib import Path

MODES = {
    "func": "the application, with scan shift off",
    "shift": "scan shift, with the chains enabled",
}

GENERAL = """\
Each model was written in a session of its own with one mode and one corner
loaded, from the final layout with the sign-off parasitics. The models
carry the derates listed, so none must be applied to their arcs again.
Every model is for one mode only, named in its file name and in its
library name, and must be used with the same mode's constraints (sdc/).

A model holds no path exceptions other than the false paths from its
inputs. An input that such a false path removes has no arc. An exception
to an output (the false path to scan_out in func), a delay bound (the
resets' set_max_delay in func) and the bounds between the clocks are not
applied, so the integration constraints must give them again."""

TOP = """\
The top's model times the partitions by the partition's model of the same
mode and corner, named below for each file. ../../model_check.txt compares
both modes of the model with flat timing of the top and the partitions'
netlists, port by port and clock by clock."""


def fail(message):
    print(f"FAIL liberty_readme: {message}")
    sys.exit(1)


def read_note(path):
    """The model's file name and its fields {key: first line of the value}."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].startswith(" "):
        fail(f"{path} does not begin with a file name")
    fields = {}
    for line in lines[1:]:
        key, colon, value = line.strip().partition(":")
        if colon and line.startswith("  ") and not line.startswith("   "):
            fields[key] = value.strip()
    for key in ("corner", "mode", "held", "clocks"):
        if key not in fields:
            fail(f"{path} has no {key} line")
    return lines[0], fields, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", action="store_true", help="the level holds the partitions")
    parser.add_argument("notes", nargs="+", type=Path, help="one note a model, in the order to list them")
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    models = [read_note(note) for note in arguments.notes]
    rows = []
    held = {}
    clocks = {}
    for name, fields, _ in models:
        mode = fields["mode"].split(",")[0]
        corner = fields["corner"].split(",")[0]
        if mode not in MODES:
            fail(f"{name} is for an unknown mode {mode}")
        if f"_{mode}_{corner}." not in name:
            fail(f"{name} does not carry its mode and corner ({mode}, {corner}) in its name")
        rows.append((name, mode, corner))
        for record, value in ((held, fields["held"]), (clocks, fields["clocks"].split("(")[-1].rstrip(")"))):
            if record.setdefault(mode, value) != value:
                fail(f"{name} differs from the other {mode} models in what it holds or in its clocks")

    width = max(len(name) for name, _, _ in rows)
    lines = [f"Timing models of {arguments.level}", "", GENERAL, ""]
    if arguments.top:
        lines += [TOP, ""]
    lines.append("Modes:")
    lines.append("")
    for mode in MODES:
        if mode in held:
            lines.append(f"  {mode:6} {MODES[mode]}, clocks {clocks[mode]}, held constant: {held[mode] or 'nothing'}")
    lines.append("")
    lines += ["A model has no arcs at the pins that its mode holds constant, so the chip must hold",
              "them at the same values whenever it times the block with that model.", ""]
    lines.append(f"{'file':{width}}  {'mode':6}  corner")
    lines += [f"{name:{width}}  {mode:6}  {corner}" for name, mode, corner in rows]
    for _, _, text in models:
        lines += ["", text]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"liberty_readme: {len(rows)} models of {arguments.level} in {arguments.out}")


if __name__ == "__main__":
    main()
