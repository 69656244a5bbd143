#!/usr/bin/env python3
"""Bus latency check on damaged netlists"""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def say(text):
    print(text, flush=True)


def skip_station(text, station, instance, port):
    """Feed a partition port from the inputs of a station's flops, so the station no longer delays it."""
    inputs = {}
    for match in re.finditer(rf"^\s*\w+\s+\\{re.escape(station)}\.data_out\[\d+\]\$\S*\s*\(([^;]*)\);", text, flags=re.M):
        q = re.search(r"\.Q\((.*?)\)", match.group(1), flags=re.S)
        d = re.search(r"\.D\((.*?)\)", match.group(1), flags=re.S)
        if q and d:
            inputs[q.group(1).strip()] = d.group(1).strip()
    if not inputs:
        raise ValueError(f"no flops of {station}")
    start = re.search(rf"^\s*beam_partition\s+{instance}\s*\(", text, flags=re.M)
    if not start:
        raise ValueError(f"no instance {instance}")
    end = text.index(";", start.start())
    statement = text[start.start():end]
    pin = re.search(rf"\.{port}\(\{{(.*?)\}}\)", statement, flags=re.S)
    if not pin:
        raise ValueError(f"{instance} has no concatenation on {port}")
    items = [item.strip() for item in pin.group(1).split(",")]
    moved = [inputs.get(item, item) for item in items]
    count = sum(1 for item, replacement in zip(items, moved) if replacement != item)
    if count == 0:
        raise ValueError(f"{port} of {instance} is not fed by {station}")

    # An escaped name ends at white space, so keep a space before each comma
    new = ", ".join(item + " " if item.startswith("\\") else item for item in moved)
    statement = statement[:pin.start(1)] + new + statement[pin.end(1):]
    return text[:start.start()] + statement + text[end:], f"{count} bits of {instance} {port} taken ahead of {station}"


def rename_flop(text, register):
    """Rename the flop of one register bit, so that the probes cannot find it."""
    pattern = re.compile(rf"\\{re.escape(register)}(\$\S*)")
    if len(pattern.findall(text)) != 1:
        raise ValueError(f"not exactly one flop named {register}")
    renamed = register.replace("[", "_").replace("]", "")
    return pattern.sub(lambda match: f"\\{renamed}{match.group(1)}", text), f"{register} renamed {renamed}"


# Each damage: name, the change, and the line that the check must print
DAMAGES = (
    ("broadcast_station_skipped", lambda text: skip_station(text, "u_broadcast_align2", "u_part2", "broadcast_in"),
     r"^ERROR cycle \d+: .* of partition 2 takes 2 cycles, expected 3"),
    ("probe_flop_missing", lambda text: rename_flop(text, "u_combiner.read_data[5]"),
     r"^netlist probes FAIL: u_combiner\.read_data bits \[5\] have no flop"),
    ("sum_probe_missing", lambda text: rename_flop(text, "u_partial_strip1.data_out[5]"),
     r"^ERROR cycle \d+: sum input bit 5 of partition 1 is not probed"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--block", required=True, help="the partition's netlist")
    parser.add_argument("--build", required=True, help="work folder for the damaged copies")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    with open(args.netlist) as handle:
        original = handle.read()
    failed = 0
    for name, damage, expected in DAMAGES:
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

        # Run the check, which must fail with the expected line
        command = [os.path.join(ROOT, "tests", "bus_latency", "run.sh"), "--netlist", copy, "--block", args.block,
                   "--build", os.path.join(args.build, name)]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        with open(os.path.join(args.build, f"{name}.log"), "w") as out:
            out.write(result.stdout + result.stderr)
        found = [line for line in lines if re.match(expected, line)]
        if result.returncode == 1 and found and not any(line.startswith("bus latency PASS") for line in lines):
            say(f"{name}: the check fails as it must: {found[0]}")
        else:
            say(f"{name}: FAIL, the check gave exit {result.returncode} without the line '{expected}'")
            for line in lines[-5:]:
                say(f"  {line}")
            failed += 1
        os.remove(copy)

    seconds = time.time() - started
    if failed:
        say(f"bus latency selftest FAIL: {failed} of {len(DAMAGES)} damaged netlists not caught, {seconds:.0f} s")
        return 1
    say(f"bus latency selftest PASS: {len(DAMAGES)} damaged netlists caught, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
