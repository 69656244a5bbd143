#!/usr/bin/env python3
"""Hand-off read back on damaged views"""

import argparse
import pathlib
import re
import subprocess
import sys

GDS_DAMAGE = """
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
box = top.bbox()
layer = layout.layer(8, 0)
top.shapes(layer).insert(klayout.db.Box(box.right + 10000, box.bottom, box.right + 12000, box.bottom + 2000))
layout.write(sys.argv[2])
"""


def first_port(netlist, level, direction):
    # The first scalar or bus port of this direction in the netlist's module header
    text = netlist.read_text()
    header = text[text.index(f"module {level} "):]
    found = re.search(rf"^\s*{direction}\s+(?:\[(\d+):\d+\]\s+)?(\w+)\s*;", header, re.M)
    if not found:
        sys.exit(f"handoff_readback_selftest: {netlist} has no {direction} port")
    return found.group(2) + (f"[{found.group(1)}]" if found.group(1) else "")


def drop_lef_pin(text, pin):
    # Take one signal pin out of the abstract
    damaged, count = re.subn(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", "", text,
                             count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"handoff_readback_selftest: the abstract has no pin {pin}")
    return damaged


def drop_lib_pin(text, pin):
    # Take one pin group out of the timing view, braces and all
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"handoff_readback_selftest: the timing view has no pin {pin}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 1:]
    sys.exit("handoff_readback_selftest: the timing view's braces do not close")


def unknown_cell(text):
    # Give one instance a master that no library holds
    damaged, count = re.subn(r"^(\s*)sg13g2_(\w+)(\s)", r"\1no_such_cell_\2\3", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("handoff_readback_selftest: the netlist has no standard cell instance")
    return damaged


def faster_view(text):
    # Halve every delay and constraint table of the timing view
    def halve(found):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) / 2:g}", found.group(2))
        return found.group(1) + numbers
    return re.sub(r'^(\s*values\(|\s*(?="-?\d))(.*)$', halve, text, flags=re.M)


def move_component(text):
    # Move the first placed component by 1 um, as a sign-off run of another layout would show
    damaged, count = re.subn(r"(\+ PLACED \( )(-?\d+)", lambda found: f"{found.group(1)}{int(found.group(2)) + 1000}",
                             text, count=1)
    if count != 1:
        sys.exit("handoff_readback_selftest: the DEF places no component")
    return damaged


def drop_nets(text, count=20):
    # Take the last nets' parasitics out of the extraction
    starts = [found.start() for found in re.finditer(r"^\*D_NET", text, re.M)]
    if len(starts) <= count:
        sys.exit("handoff_readback_selftest: the extraction holds too few nets")
    return text[:starts[-count]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool's command line, script last")
    parser.add_argument("--layout-python", required=True, help="a Python with the klayout module")
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="the hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout's DEF")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    level = args.level
    views = {suffix: args.folder / f"{level}{suffix}" for suffix in (".lef", ".v", ".sdc", "_slow.lib", "_slow.spef", ".gds")}
    netlist = views[".v"].read_text()
    output = first_port(views[".v"], level, "output")

    # Each case: the reading, the view that it replaces, how the copy is made, and the words of its finding
    cases = [
        ("abstract_pin_dropped", "lef", "--lef", ".lef",
         lambda path: path.write_text(drop_lef_pin(views[".lef"].read_text(), output)), "abstract:"),
        ("netlist_unknown_cell", "timing", "--netlist", ".v",
         lambda path: path.write_text(unknown_cell(netlist)), "timing slow: reading"),
        ("extraction_nets_dropped", "timing", "--spef", "_slow.spef",
         lambda path: path.write_text(drop_nets(views["_slow.spef"].read_text())), "without parasitics"),
        ("constraints_port_unmatched", "timing", "--sdc", ".sdc",
         lambda path: path.write_text(views[".sdc"].read_text() + "set_load 0.010 [get_ports no_such_port]\n"),
         "timing slow: reading"),
        ("view_pin_dropped", "timing", "--lib", "_slow.lib",
         lambda path: path.write_text(drop_lib_pin(views["_slow.lib"].read_text(), output)), "timing slow:"),
        ("view_faster", "timing", "--lib", "_slow.lib",
         lambda path: path.write_text(faster_view(views["_slow.lib"].read_text())), "more setup slack"),
        ("gds_outside_die", "gds", "--gds", ".gds",
         lambda path: subprocess.run([args.layout_python, "-c", GDS_DAMAGE, str(views[".gds"]), str(path)],
                                     check=True), "gds: box"),
    ]

    # The sign-off run's layout, which the extraction describes, must be the final one
    cases.append(("signoff_layout_moved", "layout", "--signoff", ".def",
                  lambda path: path.write_text(move_component(pathlib.Path(args.def_file).read_text())), "differs"))

    missed = 0
    for name, reading, option, suffix, damage, words in cases:
        print(f"handoff_readback_selftest: {name}")
        damaged = args.out / f"{name}{suffix}"
        damage(damaged)
        value = f"slow={damaged}" if option in ("--spef", "--lib") else str(damaged)
        log = args.out / f"{name}.log"
        command = [sys.executable, "scripts/handoff_readback.py", "--pnr", args.pnr,
                   "--layout-python", args.layout_python, "--level", level, "--folder", str(args.folder),
                   "--def", args.def_file, "--corners", "slow", "--only", reading, option, value,
                   "--work", str(args.out / name)]
        if reading == "layout":
            command = [sys.executable, "scripts/same_layout.py", "--final", args.def_file, option, value]
        with log.open("w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        lines = [line for line in log.read_text().splitlines()
                 if (line.startswith("FAIL") or reading == "layout") and words in line]
        if code != 0 and lines:
            print(f"PASS {name}: caught, {lines[0].strip()[:200]}")
        else:
            print(f"FAIL {name}: not caught (exit {code}), see {log}")
            missed += 1
        damaged.unlink()

    print(f"{len(cases) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
