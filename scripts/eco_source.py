#!/usr/bin/env python3
"""Patched copy of the design's sources"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def say(text):
    print(f"eco source: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the copy, relative to the checkout")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--cases", type=pathlib.Path, help="case folders that the copy gains or replaces")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    # Copy the sources
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for folder in ("rtl", "tb", "model", "tests", "tools", "designs"):
        shutil.copytree(folder, args.out / folder, ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copy(args.design, args.out / "design.json")

    # Apply each patch, which must apply exactly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(args.out),
                                 "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0 or "fuzz" in result.stdout or "offset" in result.stdout:
            say(f"FAIL: {patch} does not apply exactly:\n{result.stdout}{result.stderr}")
            return 1
        say(f"applied {patch}: {len(result.stdout.splitlines())} files")

    # Add the patch's own cases
    if args.cases and args.cases.is_dir():
        for case in sorted(path for path in args.cases.iterdir() if path.is_dir()):
            target = args.out / "tests" / "cases" / case.name
            if target.exists():
                shutil.rmtree(target)
            shutil.copytree(case, target)
            say(f"case {case.name}")

    # The copy's own description names its files from the copy, so that its scripts run inside it. make and
    # the sign-off command run from the checkout root, so a second description names them from there, and
    # points each bench run at the copy's cases.
    design = json.loads((args.out / "design.json").read_text())
    prefix = args.out.as_posix()
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["inc"] = [f"{prefix}/{name}" for name in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench.get("data") or []]
    bench["plusargs"] = [f"{entry} +case_root={prefix}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = f"{prefix}/{design['model']}"
    (args.out / "root_design.json").write_text(json.dumps(design, indent=2) + "\n")
    say(f"{len(design['files'])} RTL files and {len(bench['files'])} bench files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
