#!/usr/bin/env python3
"""CI checks on damaged layouts"""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys


def run(command, log, **settings):
    environment = dict(os.environ, **settings)
    with open(log, "w") as out:
        return subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool's command line, script last")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    pnr = shlex.split(args.pnr)
    checks = "flow/common/ci_checks.tcl"
    log_check = [sys.executable, "scripts/check_constraints_log.py"]
    missed = 0

    # Keep the damaged runs' reports apart from the real ones
    os.environ["REPORTS"] = str(args.out)

    def expect(name, code, log, words):
        nonlocal missed
        lines = [line for line in pathlib.Path(log).read_text().splitlines() if words in line]
        if code != 0 and lines:
            print(f"PASS {name}: caught, {lines[0].strip()}")
        else:
            print(f"FAIL {name}: not caught (exit {code})")
            missed += 1

    # Damaged layouts
    for damage, words in [("macro_outside", "outside the core"), ("macros_overlap", "ci: macros"),
                          ("supply_open", "has no supply")]:
        base = args.out / damage
        print(f"ci_selftest: {damage}")
        if run(pnr + ["flow/common/ci_damage.tcl"], f"{base}.damage.log",
               STAGE_IN=args.odb, STAGE_OUT=str(base), DAMAGE=damage) != 0:
            print(f"FAIL {damage}: the damage did not run")
            missed += 1
            continue
        code = run(pnr + [checks], f"{base}.log", STAGE_IN=f"{base}.odb")
        expect(damage, code, f"{base}.log", words)

    # Damaged constraints, sourced from the real ones
    source = pathlib.Path(args.sdc).resolve()
    for damage, line, words in [
            ("constraint_unmatched", "set_false_path -from [get_ports no_such_port]", "FAIL"),
            ("endpoint_unconstrained", "unset_output_delay -clock clk [get_ports {scan_out[0]}]", "check_setup found")]:
        sdc = args.out / f"{damage}.sdc"
        sdc.write_text(f"source {source}\n{line}\n")
        print(f"ci_selftest: {damage}")
        log = args.out / f"{damage}.log"
        code = run(pnr + [checks], log, STAGE_IN=args.odb, SDC=str(sdc))
        if damage == "constraint_unmatched":
            code = run(log_check + [str(log)], args.out / f"{damage}.check.log")
            log = args.out / f"{damage}.check.log"
        expect(damage, code, log, words)

    print(f"{5 - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
