#!/usr/bin/env python3
"""Hand-off constraints against the committed ones on the final layout"""

import argparse
import collections
import csv
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys

SESSION = "flow/common/handoff_check.tcl"


def run(command, log, **settings):
    environment = dict(os.environ, **settings)
    with open(log, "w") as out:
        return subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode


def slack(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) >= 1e29 else value


def read_slacks(path):
    ports = {}
    with path.open() as table:
        for row in csv.DictReader(table):
            ports[row["port"]] = {
                "direction": row["direction"],
                "case": row["case"],
                "clock": row["clock"] == "1",
                "pins": int(row["pins"]),
                "setup": slack(row["setup_ns"]),
                "hold": slack(row["hold_ns"]),
                "setup_plain": slack(row["setup_no_crpr_ns"]),
                "hold_plain": slack(row["hold_no_crpr_ns"]),
            }
    if not ports:
        sys.exit(f"check_handoff_sdc: {path} lists no port")
    return ports


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def difference(first, second):
    if first is None or second is None:
        return 0.0 if first is None and second is None else math.inf
    return first - second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool's command line, script last")
    parser.add_argument("--sdc", required=True, help="the hand-off constraints")
    parser.add_argument("--committed", required=True, help="the committed mode files, as PREFIX_MODE.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["slow"])
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=FILE", help="each corner's extraction")
    parser.add_argument("--tolerance", type=float, default=0.003, help="ns")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--committed-out", type=pathlib.Path, help="folder with the committed readings to reuse")
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    pnr = shlex.split(args.pnr)
    committed_out = args.committed_out or args.out
    extraction = dict(item.split("=", 1) for item in args.spef)
    missing = [corner for corner in args.corners if not pathlib.Path(extraction.get(corner, "")).is_file()]
    if missing:
        sys.exit(f"check_handoff_sdc: no extraction for corner {', '.join(missing)} among {args.spef}")
    failures = []
    lines = [f"Hand-off constraints {args.sdc} against {args.committed}_MODE.sdc, "
             f"tolerance {args.tolerance * 1000:.0f} ps", ""]
    lines.extend(f"Extraction at the {corner} corner: {extraction[corner]}" for corner in args.corners)
    lines.append("")

    for corner, mode in [(corner, mode) for corner in args.corners for mode in args.modes]:
        print(f"check_handoff_sdc: {mode} mode, {corner} corner, {extraction[corner]}")
        where = f"{mode} {corner}"
        spef = extraction[corner]

        # Read the committed mode file, unless an earlier reading is given
        committed = committed_out / f"committed_{corner}_{mode}"
        if not committed.with_suffix(".csv").is_file():
            print(f"check_handoff_sdc: reading {args.committed}_{mode}.sdc")
            code = run(pnr + [SESSION], committed.with_suffix(".log"), CORNER=corner, LAYOUT_SPEF=spef,
                       CHECK_SDC=f"{args.committed}_{mode}.sdc", SLACKS_OUT=str(committed.with_suffix(".csv")),
                       SETUP_OUT=str(committed.with_suffix(".setup.rpt")))
            if code != 0:
                failures.append(f"{where}: the committed constraints' session failed (exit {code}), see {committed}.log")
                continue

        # Read the hand-off file in the same mode
        handoff = args.out / f"handoff_{corner}_{mode}"
        print(f"check_handoff_sdc: reading {args.sdc} with mode {mode}")
        code = run(pnr + [SESSION], handoff.with_suffix(".log"), CORNER=corner, LAYOUT_SPEF=spef, CHECK_SDC=args.sdc,
                   CHECK_MODE=mode, SLACKS_OUT=str(handoff.with_suffix(".csv")),
                   SETUP_OUT=str(handoff.with_suffix(".setup.rpt")))
        if code != 0:
            failures.append(f"{where}: the hand-off constraints' session failed (exit {code}), see {handoff}.log")
            continue

        # Every object of the hand-off file matched, without a warning
        code = run([sys.executable, "scripts/check_constraints_log.py", str(handoff.with_suffix(".log"))],
                   handoff.with_suffix(".read.log"))
        if code != 0:
            found = [line for line in handoff.with_suffix(".read.log").read_text().splitlines()
                     if line.startswith("FAIL")]
            failures.extend(f"{where}: reading {line}" for line in found or ["FAIL (no reason given)"])

        # check_setup finds nothing that it does not find in the committed reading
        extra = (set(handoff.with_suffix(".setup.rpt").read_text().splitlines())
                 - set(committed.with_suffix(".setup.rpt").read_text().splitlines()))
        failures.extend(f"{where}: check_setup: {line.strip()}" for line in sorted(extra))

        # Every data port constrained, or held by case analysis, in both readings
        ours = read_slacks(handoff.with_suffix(".csv"))
        theirs = read_slacks(committed.with_suffix(".csv"))
        if set(ours) != set(theirs):
            failures.append(f"{where}: the readings list different ports: {sorted(set(ours) ^ set(theirs))}")
            continue
        clocks = sorted(name for name, port in ours.items() if port["clock"])
        if clocks != sorted(name for name, port in theirs.items() if port["clock"]):
            failures.append(f"{where}: the readings define clocks on different ports")
        ours = {name: port for name, port in ours.items() if not port["clock"]}
        held = sorted(name for name, port in ours.items() if port["case"])
        unread = sorted(name for name, port in ours.items() if not port["pins"] and not port["case"])
        for name, port in sorted(ours.items()):
            if port["setup"] is None and not port["case"] and port["pins"]:
                failures.append(f"{where}: port {name} is unconstrained in the hand-off reading")
            if (port["setup"] is None) != (theirs[name]["setup"] is None):
                failures.append(f"{where}: port {name} is constrained in one reading only")

        # Slacks agree without the credit for a shared clock path, which clk_io, a virtual clock, cannot share
        worst = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        for name, port in ours.items():
            other = theirs[name]
            gaps = [difference(port[key], other[key]) for key in ("setup_plain", "hold_plain", "setup", "hold")]
            for index in (0, 1):
                if abs(gaps[index]) > args.tolerance:
                    kind = "setup" if index == 0 else "hold"
                    failures.append(f"{where}: port {name} {kind} slack {port[kind + '_plain']} ns against "
                                    f"{other[kind + '_plain']} ns committed")
            group = worst[bus(name)]
            for index, gap in enumerate(gaps):
                if abs(gap) > abs(group[index]):
                    group[index] = gap

        # Report the worst gap of each bus, and the hand-off reading's worst port slacks
        constrained = sum(1 for port in ours.values() if port["setup"] is not None)
        lines.append(f"Mode {mode}, {corner} corner: {len(ours)} data ports, {constrained} constrained, "
                     f"held by case analysis: {', '.join(held) or 'none'}, clock ports: {', '.join(clocks) or 'none'}, "
                     f"unconnected inside: {', '.join(unread) or 'none'}")
        for kind in ("setup", "hold"):
            timed = [(port[kind], name) for name, port in ours.items() if port[kind] is not None]
            if timed:
                value, name = min(timed)
                lines.append(f"  worst hand-off {kind} slack {value:.4f} ns at {name}")
        lines.append(f"  {'port':18s} {'setup':>9s} {'hold':>9s} {'setup':>9s} {'hold':>9s}  (hand-off minus committed, ns)")
        lines.append(f"  {'':18s} {'no CRPR':>9s} {'no CRPR':>9s} {'CRPR':>9s} {'CRPR':>9s}")
        for group, gaps in sorted(worst.items()):
            lines.append(f"  {group:18s} " + " ".join(f"{gap:+9.4f}" for gap in gaps))
        lines.append("")

    # Verdict
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"check_handoff_sdc: {'FAIL' if failures else 'PASS'}, {len(failures)} findings")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
