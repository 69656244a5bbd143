#!/usr/bin/env python3
"""Hand-off constraint check on damaged constraints"""

import argparse
import csv
import pathlib
import re
import subprocess
import sys


def shift_slow_arrival(text):
    # Move the slow corner's arrival 10 ps later, which every port's slack must show
    def later(match):
        early, late = (float(value) + 0.010 for value in match.groups())
        return f"slow {{early {early:.4f} late {late:.4f}}}"
    damaged, count = re.subn(r"slow \{early ([0-9.]+) late ([0-9.]+)\}", later, text, count=1)
    if count != 1:
        sys.exit("handoff_selftest: no slow arrival in the hand-off constraints")
    return damaged


def timed_output(readings):
    # Take the first output that the committed reading times, so that unconstraining it must show
    with (readings / "committed_slow_func.csv").open() as table:
        outputs = sorted(row["port"] for row in csv.DictReader(table)
                         if row["direction"] == "output" and abs(float(row["setup_ns"])) < 1e29)
    if not outputs:
        sys.exit(f"handoff_selftest: the committed reading in {readings} times no output")
    return outputs[0]


def damages(output):
    return [
        ("arrival_shifted", shift_slow_arrival, "slack"),
        ("port_unmatched", lambda text: text + "set_false_path -hold -from [get_ports no_such_port]\n", "reading FAIL"),
        ("output_unconstrained", lambda text: text + f"set_false_path -to [get_ports {{{output}}}]\n", "unconstrained"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool's command line, script last")
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="the hand-off constraints")
    parser.add_argument("--committed", required=True, help="the committed mode files, as PREFIX_MODE.sdc")
    parser.add_argument("--committed-out", required=True, help="the real check's folder, for its committed readings")
    parser.add_argument("--spef", required=True, metavar="CORNER=FILE", help="the slow corner's extraction")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    text = args.sdc.read_text()
    missed = 0
    cases = damages(timed_output(pathlib.Path(args.committed_out)))

    # Each damaged copy must fail the check in the functional mode, for the damage's own reason
    for name, damage, words in cases:
        print(f"handoff_selftest: {name}")
        sdc = args.out / f"{name}.sdc"
        sdc.write_text(damage(text))
        log = args.out / f"{name}.log"
        with log.open("w") as out:
            code = subprocess.run([sys.executable, "scripts/check_handoff_sdc.py", "--pnr", args.pnr,
                                   "--sdc", str(sdc), "--committed", args.committed, "--modes", "func",
                                   "--corners", "slow", "--spef", args.spef,
                                   "--committed-out", args.committed_out, "--out", str(args.out / name)],
                                  stdout=out, stderr=subprocess.STDOUT).returncode
        lines = [line for line in log.read_text().splitlines() if line.startswith("FAIL") and words in line]
        if code != 0 and lines:
            print(f"PASS {name}: caught, {lines[0].strip()}")
        else:
            print(f"FAIL {name}: not caught (exit {code}), see {log}")
            missed += 1

    print(f"{len(cases) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
