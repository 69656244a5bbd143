#!/usr/bin/env python3
"""Floorplan check on damaged layouts"""

import argparse
import pathlib
import re
import subprocess
import sys


def flip_macro(text):
    """Turn the first north-row SRAM upside down."""
    return re.sub(r"(- \S+ RM_IHPSG13_\S+ \+ FIXED \( -?\d+ -?\d+ \)) N ;", r"\1 FS ;", text, count=1)


def drop_keepout(text):
    """Remove the first placement blockage."""
    return re.sub(r"^\s+- PLACEMENT RECT[^\n]*\n", "", text, count=1, flags=re.M)


def lift_west_pin(text):
    """Move partial_pass_in[5] 5 um above its east partner."""
    def move(match):
        return f"{match.group(1)}{int(match.group(2)) + 5000} )"
    pattern = r"(- partial_pass_in\[5\] \+ NET.*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+) \)"
    return re.sub(pattern, move, text, count=1, flags=re.S)


def clock_north(text):
    """Move the clock pin to the north edge."""
    top = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1)
    pattern = r"(- clk \+ NET.*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))"
    return re.sub(pattern, lambda match: f"{match.group(1)}{int(top) - 360}{match.group(3)}", text, count=1, flags=re.S)


def break_chain(text):
    """Take one flop's scan data pin off its net."""
    return re.sub(r" \( (\S+) SCD \)", "", text, count=1)


def loosen_enable(text):
    """Take one scan flop's scan enable pin off its net."""
    flop = re.search(r"^\s*- (\S+) sg13g2_sdf\S* ", text, re.M)
    if flop is None:
        return text
    return text.replace(f" ( {flop.group(1)} SCE )", "", 1)


def loosen_gate_enable(text):
    """Take one clock gate's test enable off its net."""
    gate = re.search(r"^\s*- (\S+) sg13g2_slgcp_1 ", text, re.M)
    if gate is None:
        return text
    return text.replace(f" ( {gate.group(1)} SCE )", "", 1)


def port_buffer_moved(text, port):
    """Move the buffer of one port 200 um from its pin."""
    net = re.search(rf"^\s+- {re.escape(port)} \( PIN {re.escape(port)} \)(.*)$", text, re.M)
    if net is None:
        return text
    owner = re.search(r"\( (\S+) [AX] \)", net.group(1))
    if owner is None:
        return text
    pattern = rf"(^\s+- {re.escape(owner.group(1))} \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))"
    return re.sub(pattern, lambda match: f"{match.group(1)}{abs(int(match.group(2)) - 200000)}{match.group(3)}",
                  text, count=1, flags=re.M)


CASES = [
    ("macro_flipped", flip_macro, "north row, orientation FS"),
    ("keepout_missing", drop_keepout, "keep-out"),
    ("west_pin_off_level", lift_west_pin, "not level"),
    ("clock_on_north_edge", clock_north, "south pins"),
    ("chain_broken", break_chain, "chain"),
    ("enable_loose", loosen_enable, "scan enables"),
    ("gate_enable_loose", loosen_gate_enable, "clock gate test enables"),
    ("port_buffer_moved", lambda text: port_buffer_moved(text, "partial_out[5]"), "port buffer reach"),
]


def failures(def_file, stage):
    run = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("check_floorplan.py")),
                          "--def", str(def_file), "--stage", stage], capture_output=True, text=True)
    return run.returncode, {line.strip() for line in run.stdout.splitlines() if line.strip().startswith("FAIL")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--stage", default="placed")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    text = args.def_file.read_text()

    # The undamaged design sets the baseline of what fails already
    _, baseline = failures(args.def_file, args.stage)
    print(f"selftest: baseline {args.def_file} has {len(baseline)} failing items")

    missed = 0
    for name, damage, keyword in CASES:
        damaged = damage(text)
        if damaged == text:
            print(f"FAIL {name}: the damage found nothing to change")
            missed += 1
            continue
        path = args.out / f"{name}.def"
        path.write_text(damaged)
        code, found = failures(path, args.stage)
        new = [line for line in found - baseline if keyword in line]
        if code != 0 and new:
            print(f"PASS {name}: caught, {new[0]}")
        else:
            print(f"FAIL {name}: not caught (exit {code})")
            missed += 1
    print(f"{len(CASES) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
