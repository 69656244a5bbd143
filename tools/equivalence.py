#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL"""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time


def run(command, log):
    print(f"equivalence: {' '.join(command)}", flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode


def drop_ports(text, ports, top):
    """Turn output ports into internal nets of the netlist's top module."""
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if module is None:
        sys.exit(f"equivalence: the netlist has no module {top}")
    names = [name.strip() for name in module.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"equivalence: the netlist's top lacks a port of {ports}")
    text = text[:module.start(1)] + ", ".join(kept) + text[module.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: no output declaration of {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--include", nargs="*", default=[])
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stages", required=True, type=pathlib.Path)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE inputs held in the check")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs that only the netlist drives")
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--damage", default="", help="OLD:NEW swaps the first OLD cell of the netlist for NEW, "
                        "and the run passes only if the checker then finds a difference")
    args = parser.parse_args()
    started = time.time()

    # The checker refuses paths through links and inputs in its own folder, so work in the real folder
    # and keep the inputs one folder below it
    work = pathlib.Path(os.path.realpath(args.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    for path in [args.netlist, args.stages, *map(pathlib.Path, args.rtl), *map(pathlib.Path, args.libs)]:
        if not path.exists():
            sys.exit(f"equivalence: input {path} is missing")

    # Write the reference from the RTL, without the ports that scan adds a driver to
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for lib in args.libs:
        command += ["--lib", os.path.realpath(lib)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for folder in args.include:
        command += ["-I", os.path.realpath(folder)]
    for define in args.define:
        command += ["-D", define]
    command += [os.path.realpath(name) for name in args.rtl]
    if run(command, work / "ref.log") != 0:
        print((work / "ref.log").read_text())
        sys.exit("equivalence: the reference could not be written")
    findings = (inputs / "ref.findings").read_text().splitlines() if (inputs / "ref.findings").exists() else []
    print(f"equivalence: reference written, {len(findings)} findings")
    for line in findings:
        print(f"  {line}")

    # Copy the netlist without the same ports, and the synthesis stages as hints
    text = drop_ports(args.netlist.read_text(), args.remove_port, args.top)
    if args.damage:
        old, new = args.damage.split(":")
        gate = re.search(rf"^(\s*){re.escape(old)}(\s+)(\S+)", text, re.M)
        if gate is None:
            sys.exit(f"equivalence: the netlist has no {old} to damage")
        text = text[:gate.start()] + f"{gate.group(1)}{new}{gate.group(2)}{gate.group(3)}" + text[gate.end():]
        print(f"equivalence: damaged netlist, {gate.group(3)} is now {new} in place of {old}")
    (inputs / "net.v").write_text(text)
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")

    # Write the job
    libs = []
    for lib in args.libs:
        copy = inputs / pathlib.Path(lib).name
        shutil.copyfile(os.path.realpath(lib), copy)
        libs.append(f"'in/{copy.name}'")
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(libs)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in args.clock)}]",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"equivalence: job in {work / 'job.yaml'}")

    # Prove, from the work folder; only exit 0 is a proof
    print("equivalence: proving", flush=True)
    command = ["eqcheck", "--config", "job.yaml"]
    with open(work / "eqcheck.out", "w") as out:
        code = subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT).returncode
    output = (work / "eqcheck.out").read_text()
    print(output[-3000:])
    meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or reference refused", 5: "the checker could not run"}.get(code, "unknown exit")
    print(f"equivalence: exit {code} ({meaning}) after {time.time() - started:.0f} s")
    if args.damage:
        print(f"equivalence: the damaged netlist was {'caught' if code == 1 else 'NOT caught'}")
        sys.exit(0 if code == 1 else 1)
    sys.exit(0 if code == 0 else 1)


if __name__ == "__main__":
    main()
