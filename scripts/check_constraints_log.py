#!/usr/bin/env python3
"""Constraint reading check"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=pathlib.Path)
    args = parser.parse_args()
    print(f"check_constraints_log: reading {args.log}")

    # Collect what the tool said between the markers
    inside = False
    reads = 0
    findings = []
    for line in args.log.read_text().splitlines():
        if line.startswith("constraints: reading"):
            inside = True
            reads += 1
        elif line.startswith("constraints: done"):
            inside = False
        elif inside and re.search(r"\b(WARNING|ERROR|Warning|Error)\b", line):
            findings.append(line)
    if reads == 0:
        print("FAIL the log holds no reading of the constraints")
        sys.exit(1)
    if inside:
        print("FAIL the constraints were not read to the end")
        sys.exit(1)
    for line in findings:
        print(f"FAIL {line}")
    print(f"{reads} readings, {len(findings)} findings")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
