#!/usr/bin/env python3
"""Whole-design sign-off"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

PARTITION = "beam_partition"
TOP = "rossano_bf"
# The read-back's verdict comes last, so that its selftest runs when the views have findings
HANDOFF = ["handoff", "handoff-check", "handoff-selftest", "handoff-readback-selftest", "handoff-readback"]


def steps():
    """Each step: name, level, make targets, the steps that it needs"""
    return [
        ("partition flow", PARTITION, ["gds", "hold-buffers", "check-final"], []),
        ("partition sign-off", PARTITION, ["level-signoff"], ["partition flow"]),
        ("partition views", PARTITION, ["views"], ["partition sign-off"]),
        ("partition hand-off", PARTITION, HANDOFF, ["partition sign-off"]),
        ("partition scan shift", PARTITION, ["netlist-checks"], ["partition flow"]),
        ("partition exceptions", PARTITION, ["exceptions", "exceptions-selftest"], ["partition sign-off"]),
        ("top source", TOP, ["source"], []),
        ("top flow", TOP, ["gds", "hold-buffers", "check-final"], ["partition views", "top source"]),
        ("top sign-off", TOP, ["level-signoff"], ["top flow", "partition sign-off"]),
        ("flat timing", TOP, ["flat-timing", "flat-timing-selftest", "flat-buses"], ["top sign-off"]),
        ("top hand-off", TOP, HANDOFF, ["top sign-off"]),
        ("top scan shift and bus latency", TOP, ["netlist-checks"], ["top flow"]),
        ("reset from unknown state", TOP, ["reset-x"], ["top source"]),
        ("activity and drop counters", TOP, ["inside-checks"], ["top source"]),
        ("partition boundary conditions", TOP, ["boundary"], ["top sign-off"]),
        ("exceptions", TOP, ["exceptions", "exceptions-selftest"], ["top sign-off", "partition exceptions"]),
        ("bus tracks and buffers", TOP, ["bus-tracks", "bus-tracks-selftest"], ["top flow"]),
        ("placed cells by cause", TOP, ["cell-causes", "cell-causes-selftest"], ["top flow"]),
        ("partition power by group", PARTITION, ["power-groups", "power-groups-selftest", "clock-census"],
         ["partition sign-off"]),
        ("top power by group", TOP, ["power-groups", "clock-census"], ["top sign-off"]),
    ]


def clean_environment(unset):
    """The caller's environment without what the calling make exported"""
    names = set(pathlib.Path(unset).read_text().split()) if unset else set()
    names |= {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKE_TERMOUT", "MAKE_TERMERR"}
    return {key: value for key, value in os.environ.items() if key not in names}


def run_make(level, targets, args, log):
    """Run one make call and keep its output"""
    flags = [f"LEVEL={level}"]
    command = ["make", "--no-print-directory", *flags, f"BUILD_ROOT={args.build}", f"THREADS={args.threads}",
               f"RUN_ID={args.run}"]
    command += targets
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=clean_environment(args.unset))
    return result.returncode


def signoff_figures(folder):
    """Verdict and main figures of a sign-off run"""
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        return ["report.json is missing"]
    data = json.loads(report.read_text())
    lines = [f"verdict {data.get('verdict', 'unknown')}"]
    figures = data.get("figures", {})
    for key in sorted(figures):
        if re.search(r"slack|skew|latency|ir_|power|util|area|cells|hold_buffer", key):
            lines.append(f"{key} {figures[key]}")
    return lines


def read_lines(path, pattern):
    """Lines of a report that match a pattern, or a note that it is missing"""
    path = pathlib.Path(path)
    if not path.is_file():
        return [f"{path} is missing"]
    return [line for line in path.read_text().splitlines() if re.search(pattern, line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--unset", help="file with the names of the variables that the calling make set")
    parser.add_argument("--run", default="", help="name of this run for the generated tables (default signoff-COMMIT)")
    args = parser.parse_args()

    logs = pathlib.Path(args.build) / "signoff" / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    if not commit:
        print("signoff: FAIL the checkout's commit can't be read")
        sys.exit(1)
    args.run = args.run or f"signoff-{commit}"
    results = {}
    rows = []
    start = time.time()

    # Run every step whose inputs were made
    for name, level, targets, needs in steps():
        missing = [need for need in needs if results.get(need) not in ("pass", "judged")]
        if missing:
            results[name] = "not run"
            rows.append((name, "NOT RUN", 0, f"needs {', '.join(missing)}"))
            print(f"signoff: {name}: not run, needs {', '.join(missing)}", flush=True)
            continue
        log = logs / (re.sub(r"\W+", "_", name) + ".log")
        print(f"signoff: {name}: make {' '.join(targets)} LEVEL={level}", flush=True)
        began = time.time()
        status = run_make(level, targets, args, log)
        seconds = round(time.time() - began)
        results[name] = "pass" if status == 0 else "fail"
        note = str(log)

        # A sign-off run that judged the whole level lets the later steps run, though it failed
        report = pathlib.Path(args.build) / "signoff" / level / "report.json"
        if status != 0 and "level-signoff" in targets and report.is_file():
            verdict = json.loads(report.read_text()).get("verdict", "unknown")
            results[name] = "judged"
            note = f"verdict {verdict}, {log}"
        rows.append((name, "PASS" if status == 0 else "FAIL", seconds, note))
        print(f"signoff: {name}: {'pass' if status == 0 else 'FAIL'} in {seconds} s, log {log}", flush=True)

    # Summary with each level's verdict and the flat figures
    failed = [row for row in rows if row[1] != "PASS"]
    text = [f"Whole-design sign-off {args.run} of commit {commit}{' with uncommitted changes' if dirty else ''}, "
            f"{round(time.time() - start)} s at {args.threads} threads", ""]
    for name, verdict, seconds, note in rows:
        text.append(f"{verdict:8s} {name:34s} {seconds:6d} s  {note}")
    for level in (PARTITION, TOP):
        text += ["", f"{level} sign-off run"]
        text += ["  " + line for line in signoff_figures(pathlib.Path(args.build) / "signoff" / level)]
    text += ["", "flat timing"]
    text += ["  " + line for line in read_lines(pathlib.Path(args.build) / TOP / "flat" / "summary.txt", r"\S")]
    for level in (PARTITION, TOP):
        text += ["", f"{level} hold buffers and floorplan"]
        text += ["  " + line for line in read_lines(pathlib.Path(args.build) / level / "reports" / "hold_buffers.txt", r"^(PASS|FAIL)")]
        text += ["  " + line for line in read_lines(pathlib.Path(args.build) / level / "logs" / "check_final.log", r"^\s*(PASS|FAIL)|^check")]
    text += ["", f"{len(rows) - len(failed)} of {len(rows)} steps passed"]
    text.append("SIGNED OFF" if not failed and not dirty else "NOT SIGNED OFF")
    summary = pathlib.Path(args.summary)
    summary.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
