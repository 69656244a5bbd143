#!/usr/bin/env python3
"""Partition port loads and input transitions from the top"""

import argparse
import csv
import math
import pathlib
import re
import sys

# Port groups of the partition's constraints
GROUPS = {
    "partial_out": "output",
    "partial_pass_out": "output",
    "broadcast_pass_out": "output",
    "scan_out": "output",
    "clk": "input",
    "broadcast_in": "input",
    "broadcast_pass_in": "input",
    "partial_pass_in": "input",
    "rst_n": "input",
    "scan_en": "input",
    "test_mode": "input",
    "scan_in": "input",
}
LOAD_STEP_PF = 0.005


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="pin table of flow/rossano_bf/boundary.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", help="partition constraints whose loads and transitions must cover the top's")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    # Read every partition pin's figures
    path = pathlib.Path(args.table)
    if not path.is_file():
        sys.exit(f"boundary: {path} is missing")
    worst = {}
    pins = 0
    with path.open() as stream:
        for row in csv.DictReader(stream):
            name = re.sub(r"\[\d+\]$", "", row["pin"])
            if name not in GROUPS:
                sys.exit(f"boundary: pin {row['instance']}/{row['pin']} is in no port group")
            if row["direction"] != GROUPS[name]:
                sys.exit(f"boundary: {row['pin']} is an {row['direction']}, not an {GROUPS[name]}")
            try:
                load = float(row["load_pf"])
                transition = float(row["transition_ns"])
            except ValueError:
                sys.exit(f"boundary: unreadable figures for {row['instance']}/{row['pin']}")
            pins += 1
            group = worst.setdefault(name, {"load": (0.0, ""), "transition": (0.0, ""), "pins": 0, "instances": set()})
            group["pins"] += 1
            group["instances"].add(row["instance"])
            where = f"{row['instance']}/{row['pin']}"
            if load > group["load"][0]:
                group["load"] = (load, where)
            if transition > group["transition"][0]:
                group["transition"] = (transition, where)
    missing = [name for name in GROUPS if name not in worst or len(worst[name]["instances"]) != 4]
    if pins == 0 or missing:
        sys.exit(f"boundary: no figures for all four positions of {', '.join(missing) or 'any group'}")

    # Round the worst net of the four positions up to the constraint's value
    lines = [f"Partition boundary conditions from the top's extraction at the slow corner{' (run ' + args.run + ')' if args.run else ''}",
             f"{'group':20s} {'dir':6s} {'pins':>5s} {'worst net pF':>13s} {'rounded pF':>11s} {'worst transition ns':>20s}  worst at"]
    for name, direction in GROUPS.items():
        group = worst[name]
        load, load_at = group["load"]
        transition, transition_at = group["transition"]
        lines.append(f"{name:20s} {direction:6s} {group['pins']:5d} {load:13.4f} {round_up(load, LOAD_STEP_PF):11.3f} "
                     f"{transition:20.3f}  {load_at}, {transition_at}")

    # Hold the partition's loads to the top's worst net of each group
    short = []
    if args.sdc:
        text = pathlib.Path(args.sdc).read_text()
        given = {name: float(value) for value, name in
                 re.findall(r"^\s*set_load ([0-9.]+) \[get_ports \{?(\w+)", text, re.M)}
        lines.append("")
        lines.append(f"against {args.sdc}")
        for name in GROUPS:
            measured = worst[name]["load"][0]
            if name not in given:
                short.append(name)
                lines.append(f"  {name:20s} FAIL: no set_load in the constraints")
                continue
            verdict = "PASS" if given[name] >= measured else "FAIL"
            if verdict == "FAIL":
                short.append(name)
            lines.append(f"  {name:20s} {verdict}: set_load {given[name]:.3f} pF, top's worst net {measured:.4f} pF")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if short:
        sys.exit(f"boundary: the constraints fall short of the top for {', '.join(short)}")


if __name__ == "__main__":
    main()
