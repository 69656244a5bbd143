#!/usr/bin/env python3
"""Manifest of a hand-off folder"""

import argparse
import csv
import hashlib
import pathlib
import subprocess
import sys


def checkout():
    # Name the commit, and say so where the working tree differs from it
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no git checkout"
    return f"checkout {commit}" + (" with uncommitted changes" if changes else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--layout", required=True, help="the final layout, without its suffix")
    parser.add_argument("--run-stamp", required=True, type=pathlib.Path, help="the final layout's ECO stage stamp")
    parser.add_argument("--file", nargs=2, action="append", required=True, metavar=("NAME", "SOURCE"))
    args = parser.parse_args()

    # Name the run by the stamp of the final layout's inputs
    if not args.run_stamp.is_file():
        sys.exit(f"handoff_manifest: {args.run_stamp} is missing, so the final layout's run is unknown")
    stamp = args.run_stamp.read_text().strip()[:16]
    run = f"{args.layout} (ECO stage inputs {stamp}), {checkout()}"

    # Every listed file present, and nothing else in the folder
    names = [name for name, _ in args.file]
    present = {path.name for path in args.folder.iterdir() if path.is_file()} - {args.out.name}
    missing = [name for name in names if name not in present]
    extra = sorted(present - set(names))
    if missing or extra:
        sys.exit(f"handoff_manifest: missing {missing or 'nothing'}, not listed {extra or 'nothing'}")

    # Hash each file
    with args.out.open("w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["file", "bytes", "sha256", "source", "run"])
        for name, source in args.file:
            path = args.folder / name
            digest = hashlib.sha256()
            with path.open("rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    digest.update(block)
            size = path.stat().st_size
            if size == 0:
                sys.exit(f"handoff_manifest: {path} is empty")
            writer.writerow([name, size, digest.hexdigest(), source, run])
            print(f"handoff_manifest: {name} {size} bytes {digest.hexdigest()[:16]}")
    print(f"handoff_manifest: {len(names)} files of {run} listed in {args.out}")


if __name__ == "__main__":
    main()
