#!/usr/bin/env python3
"""Hold buffer share of the cell area"""

import argparse
import fnmatch
import re
import sys

import def_reader


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fill", nargs="*", default=[], help="fill cell patterns, left out of the cell area")
    parser.add_argument("--limit", type=float, default=10.0, help="largest share in percent")
    parser.add_argument("--report")
    args = parser.parse_args()
    print(f"hold_buffers: reading {args.def_file}")

    # Hold repair names each cell it adds holdN
    inserted = re.compile(r"^hold\d+$")
    design = def_reader.read(args.def_file)
    sizes = def_reader.lef_sizes(args.lef)

    # Add up the standard cells, fill and SRAMs apart
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    kinds = {}
    for component in design.components.values():
        size = sizes.get(component.master)
        if size is None:
            print(f"FAIL {component.name}: no LEF view of {component.master}")
            sys.exit(1)
        width, height, kind = size
        if kind == "BLOCK" or any(fnmatch.fnmatch(component.master, pattern) for pattern in args.fill):
            continue
        area = width * height
        cell_area += area
        if inserted.match(component.name):
            hold_area += area
            hold_count += 1
            kinds[component.master] = kinds.get(component.master, 0) + 1
    if cell_area == 0:
        print("FAIL the DEF holds no standard cell")
        sys.exit(1)

    # Compare the share with the limit
    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < args.limit else "FAIL"
    lines = [f"{verdict} hold buffers: {hold_count} cells, {hold_area:.0f} um2, {share:.2f}% of "
             f"{cell_area:.0f} um2 of standard cells (limit {args.limit:g}%)"]
    lines += [f"  {master} {count}" for master, count in sorted(kinds.items(), key=lambda item: -item[1])]
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
