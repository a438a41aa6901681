#!/usr/bin/env python3
"""Checksums of the files that the lock held at each release, read from git."""
import argparse
import csv
import hashlib
import subprocess
import sys

LOCKED = ("tb/", "tests/cases/")


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True).stdout


def locked_paths(commit, extra=()):
    names = git("ls-tree", "-r", "--name-only", commit).decode().splitlines()
    paths = [name for name in names if name.startswith(LOCKED) or name in extra]
    paths += [name for name in names if name.startswith("signoff/") and name.endswith(".limits.toml")]
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("releases", nargs="+", help="RELEASE=COMMIT")
    parser.add_argument("--output", required=True)
    parser.add_argument("--extra", nargs="*", default=[],
                        help="files locked at these releases beside tb/, tests/cases/ and the limits")
    args = parser.parse_args()

    rows = []
    for item in args.releases:
        release, _, commit = item.partition("=")
        if not commit:
            sys.exit(f"locked files: {item} is not RELEASE=COMMIT")
        full = git("rev-parse", "--verify", commit + "^{commit}").decode().strip()
        paths = locked_paths(full, args.extra)
        missing = [path for path in args.extra if path not in paths]
        if missing:
            sys.exit(f"locked files: {' '.join(missing)} not at {commit}")
        if not paths:
            sys.exit(f"locked files: no locked file at {commit}")
        for path in paths:
            digest = hashlib.sha256(git("show", f"{full}:{path}")).hexdigest()
            rows.append((release, full[:7], path, digest))

    with open(args.output, "w", newline="") as stream:
        extra = f" --extra {' '.join(args.extra)}" if args.extra else ""
        stream.write(f"# written by scripts/locked_files.py {' '.join(args.releases)}{extra}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(("release", "commit", "path", "sha256"))
        writer.writerows(rows)
    print(f"locked files: {len(rows)} rows for {len(args.releases)} releases in {args.output}")


if __name__ == "__main__":
    main()
