"""Lists every file of a hand-off folder with its size, its hash, its mode, the commit and what made it."""

import argparse
import fnmatch
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path

from copy_sdc import closure


def fail(message):
    print(f"FAIL manifest: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """The short hash of HEAD, with +changes when tracked files differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"], capture_output=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git: {error}")
    if changed.returncode not in (0, 1):
        fail(f"git diff ended with {changed.returncode}")
    return head.stdout.strip() + ("+changes" if changed.returncode else "")


def signoff_runs(reports):
    """{folder: (version, verdict, {input path: sha256})} of each sign-off run's report."""
    runs = {}
    for report in reports:
        try:
            data = json.loads(Path(report).read_text())
            runs[str(Path(report).parent)] = (data["version"], data["verdict"], data["inputs"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the sign-off report {report}: {error}")
    return runs


def copy_origin(source, digest, runs):
    """What made a copied file, and whether a sign-off run read or wrote it."""
    for folder, (version, verdict, inputs) in runs.items():
        if source.startswith(folder + "/"):
            return f"copy of {source}, written by the sign-off run in {folder} ({version}, {verdict})"
    for folder, (version, verdict, inputs) in runs.items():
        if source in inputs:
            state = "as read by" if inputs[source] == digest else "CHANGED since it was read by"
            return f"copy of {source}, {state} the sign-off run in {folder} ({version}, {verdict})"
    return f"copy of {source}, not among the inputs of a sign-off run"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--exclude", action="append", default=[], help="a subfolder left out")
    parser.add_argument("--run", required=True, help="name of the make run")
    parser.add_argument("--source", action="append", default=[], help="a file that was copied in")
    parser.add_argument("--signoff", action="append", default=[], help="report.json of a sign-off run")
    parser.add_argument("--made-by", action="append", default=[], metavar="PATTERN=SCRIPT",
                        help="files under the folder that a script wrote")
    parser.add_argument("--mode", action="append", default=[], metavar="PATTERN=MODE",
                        help="files under the folder that hold one mode only; the rest serve every mode")
    parser.add_argument("--note", action="append", default=[], help="a paragraph of the header")
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    revision = commit()
    runs = signoff_runs(arguments.signoff)
    sources = {}
    for source in arguments.source:
        if not Path(source).is_file():
            fail(f"source {source} is missing")
        sources.setdefault(sha256(source), []).append(source)
    writers = [rule.split("=", 1) for rule in arguments.made_by]
    modes = [rule.split("=", 1) for rule in arguments.mode]

    rows = []
    external = {}
    for path in sorted(arguments.root.rglob("*")):
        relative = path.relative_to(arguments.root)
        if path.is_dir() or relative.parts[0] in arguments.exclude or path == arguments.out:
            continue
        digest = sha256(path)
        writer = [script for pattern, script in writers if fnmatch.fnmatch(str(relative), pattern)]
        if digest in sources:
            origin = "; ".join(copy_origin(source, digest, runs) for source in sources[digest])
        elif len(writer) == 1:
            origin = f"written by {writer[0]}"
        else:
            fail(f"{relative} is neither a copy of a listed source nor written by exactly one listed script")
        mode = sorted({name for pattern, name in modes if fnmatch.fnmatch(str(relative), pattern)})
        if len(mode) > 1:
            fail(f"{relative} matches the patterns of several modes ({', '.join(mode)})")
        if path.suffix == ".sdc":
            _, absolute = closure([path])
            for name in absolute:
                external.setdefault(name, set()).add(path.name)
        rows.append((str(relative), path.stat().st_size, digest, mode[0] if mode else "any", origin))
    if not rows:
        fail(f"{arguments.root} holds no files")

    lines = ["Skua-LDM hand-off views", "", f"Commit {revision}, run {arguments.run}, "
             f"{time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}.", ""]
    for note in arguments.note:
        lines += [note, ""]
    for name, readers in sorted(external.items()):
        lines += [f"The SDC files source {name} in place ({', '.join(sorted(readers))}), which the reader "
                  "must have at that path.", ""]
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':{width}}  {'bytes':>11}  {'sha256':64}  {'mode':5}  {'commit':15}  made by")
    for relative, size, digest, mode, origin in rows:
        lines.append(f"{relative:{width}}  {size:11}  {digest}  {mode:5}  {revision:15}  {arguments.run}: {origin}")
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {arguments.out}, commit {revision}")


if __name__ == "__main__":
    main()
