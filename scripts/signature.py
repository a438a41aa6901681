"""Writes a stage's signature: its settings, its tool's version and a hash of each input."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except FileNotFoundError:
        return None


def differences(old, new, inputs):
    if old is None:
        return ["no signature yet"]
    old_hashes = dict(reversed(line.split("  ", 1)) for line in old if "  " in line)
    new_hashes = dict(reversed(line.split("  ", 1)) for line in new if "  " in line)
    found = [path for path in inputs if old_hashes.get(path) != new_hashes[path]]
    dropped = [path for path in old_hashes if path not in new_hashes]
    if dropped:
        found.append(f"{len(dropped)} inputs no longer read")
    header = len(new) - len(inputs)
    if old[:1] != new[:1]:
        found.append("settings")
    if old[1:header] != new[1:header]:
        found.append("tool version")
    return found or ["order of the inputs"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signature")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--settings", default="", help="make variables and environment of the stage")
    parser.add_argument("--tool", action="append", default=[],
                        help="command that prints the version of the stage's tool")
    parser.add_argument("--dry", action="store_true",
                        help="write SIGNATURE.dry for make -n and leave the signature alone")
    parser.add_argument("--remade", default="",
                        help="inputs that make lists as newer than SIGNATURE.check or as remade")
    args = parser.parse_intermixed_args()

    inputs = list(dict.fromkeys(args.inputs))
    check_file = args.signature + ".check"
    dry_file = args.signature + ".dry"
    remade = set(args.remade.split())

    # Under make -n an input that make would remake is not written yet, and
    # counts as changed. make lists an input as newer than the check stamp or
    # as remade: one that is missing or not newer than the stamp is the
    # latter. One written since the last check is judged by its content.
    will_change = []
    if args.dry:
        checked = os.stat(check_file).st_mtime_ns if os.path.exists(check_file) else None
        will_change = [path for path in inputs if path in remade and (
            not os.path.exists(path) or (checked is not None and os.stat(path).st_mtime_ns <= checked))]

    missing = [path for path in inputs if not os.path.isfile(path) and path not in will_change]
    if missing:
        sys.exit(f"signature {args.signature}: missing input " + " ".join(missing))

    lines = [" ".join(args.settings.split())]
    for command in args.tool:
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        if result.returncode != 0 or not result.stdout.strip():
            sys.exit(f"signature {args.signature}: '{command}' ended with status {result.returncode}")
        lines += result.stdout.strip().splitlines()
    for path in inputs:
        lines.append(f"{'0' * 64 if path in will_change else digest(path)}  {path}")

    old = read_lines(args.signature)
    changed = old != lines or bool(will_change)
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.signature) or ".", exist_ok=True)

    if args.dry:
        # The dry copy takes the signature's date when nothing changed, so
        # that make compares the stage's outputs against the real one.
        with open(dry_file, "w") as file:
            file.write(text)
        if changed:
            reasons = will_change + [reason for reason in differences(old, lines, inputs)
                                     if reason not in will_change]
            print(f"signature {args.signature} would change: {', '.join(reasons)}")
        else:
            stat = os.stat(args.signature)
            os.utime(dry_file, ns=(stat.st_atime_ns, stat.st_mtime_ns))
    elif changed:
        reasons = differences(old, lines, inputs)
        with open(args.signature + ".new", "w") as file:
            file.write(text)
        os.replace(args.signature + ".new", args.signature)
        print(f"signature {args.signature} changed: {', '.join(reasons)}")

    with open(check_file, "w"):
        pass

if __name__ == "__main__":
    main()
