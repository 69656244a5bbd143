#!/usr/bin/env python3
"""Clock insertion and skew across the top and its partitions"""

import argparse
import bisect
import csv
import pathlib
import re
import sys


def table_values(block, kind):
    """The first delay table of one timing group, as numbers."""
    match = re.search(rf"timing_type\s*:\s*{kind}\s*;.*?values\s*\((.*?)\)\s*;", block, re.S)
    if match is None:
        return None
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(1))]


def liberty_insertion(path, cell, pin):
    """Slew index and the least and largest clock tree delays of a block's clock pin, from its timing view."""
    text = pathlib.Path(path).read_text()
    body = re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)(.*)', text, re.S)
    if body is None:
        raise ValueError(f"{path} has no cell {cell}")
    start = re.search(rf'pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*{{', body.group(1))
    if start is None:
        raise ValueError(f"{path} has no pin {pin} in {cell}")
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(body.group(1))):
        depth += {"{": 1, "}": -1}.get(body.group(1)[end], 0)
        if depth == 0:
            break
    block = body.group(1)[start.end():end]
    least, largest = table_values(block, "min_clock_tree_path"), table_values(block, "max_clock_tree_path")
    if not least or not largest:
        raise ValueError(f"{path}: pin {pin} of {cell} has no clock tree delays")
    template = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)", block[block.index("min_clock_tree_path"):]).group(1)
    index = re.search(rf"lu_table_template\s*\(\s*{template}\s*\)\s*{{[^}}]*?index_1\s*\(\s*\"([^\"]*)\"", text)
    slews = [float(value) for value in index.group(1).split(",")] if index else [0.0]
    return slews, least[:len(slews)], largest[:len(slews)]


def at_slew(slews, values, slew):
    """A table's value at one slew, by straight lines between its points."""
    if len(slews) == 1 or slew <= slews[0]:
        return values[0]
    if slew >= slews[-1]:
        return values[-1]
    upper = bisect.bisect_right(slews, slew)
    share = (slew - slews[upper - 1]) / (slews[upper] - slews[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def report_insertion(path, corner):
    """Least, mean and largest register insertion of a partition, from its own clock tree report."""
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == corner and "insertion_mean_ns" in fields:
            values = dict(zip(fields[3::2], fields[4::2]))
            return (float(values["insertion_min_ns"]), float(values["insertion_mean_ns"]),
                    float(values["insertion_max_ns"]))
    raise ValueError(f"{path} has no register insertion at corner {corner}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks", type=pathlib.Path, help="the top's clock sinks: kind,name,arrival_ns,slew_ns")
    parser.add_argument("--partition-lib", type=pathlib.Path, help="the partition's timing view at the sinks' corner")
    parser.add_argument("--partition-cell", default="beam_partition")
    parser.add_argument("--partition-pin", default="clk")
    parser.add_argument("--partition-report", type=pathlib.Path,
                        help="the partition's own clock tree report, which wins over its timing view")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--max-insertion", type=float, default=5.1)
    parser.add_argument("--max-skew", type=float, default=0.6)
    parser.add_argument("--slew", type=float, help="print the partition's insertion at this pin slew and stop")
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()

    # Partition insertion, from its own report or from its timing view
    try:
        if args.partition_report:
            fixed = report_insertion(args.partition_report, args.corner)
            source = f"{args.partition_report} ({args.corner})"

            def partition(slew):
                return fixed
        elif args.partition_lib:
            slews, least, largest = liberty_insertion(args.partition_lib, args.partition_cell, args.partition_pin)
            source = f"{args.partition_lib}"

            def partition(slew):
                low, high = at_slew(slews, least, slew), at_slew(slews, largest, slew)
                return low, (low + high) / 2, high
        else:
            sys.exit("clock report: FAIL give --partition-lib or --partition-report")
        if args.slew is not None:
            print("%.4f %.4f %.4f" % partition(args.slew))
            return

        # Sinks of the top
        if args.sinks is None:
            sys.exit("clock report: FAIL give --sinks")
        with args.sinks.open() as handle:
            sinks = list(csv.DictReader(handle))
        registers = [float(row["arrival_ns"]) for row in sinks if row["kind"] == "register"]
        memories = [(row["name"], float(row["arrival_ns"])) for row in sinks if row["kind"] == "sram"]
        pins = [(row["name"], float(row["arrival_ns"]), float(row["slew_ns"])) for row in sinks
                if row["kind"] == "partition"]
    except (OSError, ValueError, KeyError, AttributeError) as error:
        sys.exit(f"clock report: FAIL the check could not run: {error}")
    if not registers or not pins:
        sys.exit(f"clock report: FAIL {args.sinks} lists {len(registers)} registers and {len(pins)} partition pins")
    print(f"clock report: {len(registers)} top registers, {len(pins)} partitions, insertion of each from {source}")

    # Branches: the strip's registers, and each partition's registers behind its pin
    rows = [("strip registers", "", min(registers), sum(registers) / len(registers), max(registers))]
    for name, arrival, slew in pins:
        low, mean, high = partition(slew)
        rows.append((f"{name.split('/')[0]} registers", f"pin {arrival:.3f}, own {low:.3f} to {high:.3f}",
                     arrival + low, arrival + mean, arrival + high))
    earliest = min(row[2] for row in rows)
    insertion = max(row[4] for row in rows)
    skew = insertion - earliest
    reference = rows[0][3]

    lines = [f"{'branch':<22} {'min':>7} {'mean':>7} {'max':>7} {'mean - strip':>13}  note"]
    for label, note, low, mean, high in rows:
        lines.append(f"{label:<22} {low:7.3f} {mean:7.3f} {high:7.3f} {mean - reference:+13.3f}  {note}")
    for name, arrival in memories:
        lines.append(f"{name:<22} SRAM clock pin at {arrival:.3f}, outside the figures")
    verdicts = [("insertion", insertion, args.max_insertion), ("skew", skew, args.max_skew)]
    for figure, value, limit in verdicts:
        lines.append(f"{'PASS' if value <= limit else 'FAIL'} flat {figure} {value:.3f} ns (at most {limit:g})")
    print("\n".join(lines))
    if args.report:
        args.report.write_text("\n".join(lines) + "\n")
    sys.exit(0 if all(value <= limit for _, value, limit in verdicts) else 1)


if __name__ == "__main__":
    main()
