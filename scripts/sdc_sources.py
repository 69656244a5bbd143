#!/usr/bin/env python3
"""Constraint files that an SDC reads"""

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(.*?)\s*$")
BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w.]+)\]$")
ABSOLUTE = re.compile(r"^(/[\w./-]+)$")


def sources(path, found, chain=()):
    """The file and every file that it sources, in reading order."""
    if path in chain:
        sys.exit(f"sdc_sources: {path} sources itself")
    if not path.is_file():
        sys.exit(f"sdc_sources: {path} is missing")
    if path not in found:
        found.append(path)
    if path.suffix not in (".sdc", ".tcl"):
        return
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SOURCE.match(line)
        if not match:
            continue
        argument = match.group(1)
        beside = BESIDE.match(argument)
        absolute = ABSOLUTE.match(argument)
        if beside:
            sources(path.parent / beside.group(1), found, chain + (path,))
        elif absolute:
            sources(pathlib.Path(absolute.group(1)), found, chain + (path,))
        else:
            sys.exit(f"sdc_sources: {path} line {number}: cannot follow '{line.strip()}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", type=pathlib.Path)
    args = parser.parse_args()
    found = []
    for path in args.sdc:
        sources(path, found)
    print(" ".join(str(path) for path in found))


if __name__ == "__main__":
    main()
