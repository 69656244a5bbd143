#!/usr/bin/env python3
"""Scan shift check on damaged netlists"""

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from scan_shift import ROOT, constraint_values  # noqa: E402


def say(text):
    print(text, flush=True)


def statement_span(text, cell, index):
    """Start and end of the index-th instance statement of a cell type."""
    starts = [match.start() for match in re.finditer(rf"^\s*{cell}\s+\S+\s*\(", text, flags=re.M)]
    if len(starts) <= index:
        raise ValueError(f"fewer than {index + 1} instances of {cell}")
    start = starts[index]
    return start, text.index(";", start) + 1


def rewire(text, cell, index, pin, change):
    """Change the connection of one pin of one instance."""
    start, end = statement_span(text, cell, index)
    statement = text[start:end]
    match = re.search(rf"\.{pin}\s*\(((?:[^()]|\([^()]*\))*)\)", statement)
    if not match:
        raise ValueError(f"{cell} instance {index} has no pin {pin}")
    connection = " ".join(match.group(1).split())
    new = change(connection)
    if new == connection:
        raise ValueError(f"{pin} of {cell} instance {index} is already {new}")
    changed = statement[:match.start(1)] + new + statement[match.end(1):]
    name = statement.split("(")[0].split()[-1]
    return text[:start] + changed + text[end:], f"{name} .{pin}: {connection} -> {new}"


def bits_of(connection):
    if not (connection.startswith("{") and connection.endswith("}")):
        raise ValueError(f"{connection} is not a concatenation")
    return [item.strip() for item in connection[1:-1].split(",")]


def tie(text, cell, index, pin, value):
    """Tie one pin of one instance to a value."""
    return rewire(text, cell, index, pin, lambda connection: value)


def tie_bit(text, cell, index, pin, bit, value):
    """Tie one bit of the concatenation on a pin to a value."""
    def change(connection):
        items = bits_of(connection)
        items[len(items) - 1 - bit] = value
        return "{" + ", ".join(items) + "}"
    return rewire(text, cell, index, pin, change)


def swap_bits(text, cell, index, pins, first, second):
    """Swap two bits of the concatenations on several pins."""
    changes = []
    for pin in pins:
        def change(connection):
            items = bits_of(connection)
            a, b = len(items) - 1 - first, len(items) - 1 - second
            items[a], items[b] = items[b], items[a]
            return "{" + ", ".join(items) + "}"
        text, note = rewire(text, cell, index, pin, change)
        changes.append(note)
    return text, "; ".join(changes)


# Each damage: name, the change to the netlist, and the line that the check must print
BROKEN = r"FAIL, broken"
WRONG = r"\d+ of \d+ bits compared, [1-9]\d* wrong: FAIL"
DAMAGES = {
    "beam_partition": [
        ("scan_data_cut", lambda text: tie(text, "sg13g2_sdfrbpq_1", 3000, "SCD", "1'b0"),
         rf"^chain \d+: {BROKEN}"),
        ("flop_scan_enable_low", lambda text: tie(text, "sg13g2_sdfrbpq_1", 3000, "SCE", "1'b0"),
         rf"^chain \d+: {WRONG}"),
        ("gate_test_enable_low", lambda text: tie(text, "sg13g2_slgcp_1", 10, "SCE", "1'b0"),
         rf"^chain \d+: {WRONG}"),
    ],
    "rossano_bf": [
        ("top_scan_data_cut", lambda text: tie(text, "sg13g2_sdfrbpq_1", 2000, "SCD", "1'b0"),
         rf"^chain 1[67]: {BROKEN}"),
        ("partition_scan_in_cut", lambda text: tie_bit(text, "beam_partition", 2, "scan_in", 1, "1'b0"),
         rf"^chain 9: {BROKEN}"),
        ("partition_chains_swapped", lambda text: swap_bits(text, "beam_partition", 1, ("scan_in", "scan_out"), 0, 1),
         rf"^chain 4: {BROKEN}: does not run through chain 0 of u_part1"),
        ("partition_scan_enable_low", lambda text: tie(text, "beam_partition", 3, "scan_en", "1'b0"),
         rf"^chain 1[2-5]: {WRONG}"),
    ],
}


def protocol_cases(sdc, build):
    """Runs of the undamaged netlist whose test protocol breaks the constraints."""
    try:
        period = constraint_values(sdc, ("clock_period",), build)["clock_period"]
    except (OSError, RuntimeError) as error:
        return [("scan_enable_late", None, f"cannot read the functional period: {error}", None)]
    return [
        ("scan_enable_late", ["--control-lead", f"{period}"],
         f"scan_en falls one functional period ({period} ns) before the capture edge",
         rf"^ERROR: .*control lead: scan_en changed at \d+ ps, {round(period * 1000)} ps before the active edge"),
    ]


def run_check(args, name, netlist, options, expected):
    """Run the check, which must fail with the expected line."""
    command = [sys.executable, os.path.join(HERE, "scan_shift.py"), "--level", args.level, "--netlist", netlist,
               "--build", os.path.join(args.build, name), "--cells", args.build, "--sdc", args.sdc] + options
    for block in args.block:
        command += ["--block", block]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    with open(os.path.join(args.build, f"{name}.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    found = [line for line in lines if re.match(expected, line)]
    if result.returncode == 1 and found and any(line.startswith("scan shift FAIL") for line in lines):
        say(f"{name}: the check fails as it must: {found[0]}")
        return True
    say(f"{name}: FAIL, the check gave exit {result.returncode} without the line '{expected}'")
    for line in lines[-5:]:
        say(f"  {line}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(DAMAGES))
    parser.add_argument("--netlist", required=True, help="the level's netlist with stitched chains")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the level instantiates")
    parser.add_argument("--sdc", help="the level's constraints (default constraints/LEVEL.sdc)")
    parser.add_argument("--build", required=True, help="work folder for the damaged copies")
    args = parser.parse_args()
    args.sdc = os.path.abspath(args.sdc or os.path.join(ROOT, "constraints", f"{args.level}.sdc"))
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    with open(args.netlist) as handle:
        original = handle.read()
    failed = 0
    for name, damage, expected in DAMAGES[args.level]:
        # Write the damaged copy
        try:
            text, change = damage(original)
        except ValueError as error:
            say(f"{name}: FAIL, cannot damage the netlist: {error}")
            failed += 1
            continue
        copy = os.path.join(args.build, f"{name}.v")
        with open(copy, "w") as out:
            out.write(text)
        say(f"{name}: {change}")

        if not run_check(args, name, copy, [], expected):
            failed += 1
        os.remove(copy)

    # Drive the test controls later than the constraints allow, on the netlist as it is
    cases = protocol_cases(args.sdc, args.build)
    for name, options, change, expected in cases:
        if options is None:
            say(f"{name}: FAIL, {change}")
            failed += 1
            continue
        say(f"{name}: {change}")
        if not run_check(args, name, os.path.abspath(args.netlist), options, expected):
            failed += 1

    total = len(DAMAGES[args.level]) + len(cases)
    seconds = time.time() - started
    if failed:
        say(f"scan shift selftest FAIL: {args.level}, {failed} of {total} bad inputs not caught, {seconds:.0f} s")
        return 1
    say(f"scan shift selftest PASS: {args.level}, {total} bad inputs caught "
        f"({len(DAMAGES[args.level])} damaged netlists, {len(cases)} late control change), {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
