#!/usr/bin/env python3
"""Hand-off views read back by the layout tool, the timer and KLayout"""

import argparse
import collections
import csv
import json
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys

LEF_SESSION = "flow/common/handoff_readback_lef.tcl"
# Exit status of a complete reading with findings, apart from 1 for a reading that could not finish
FINDINGS_EXIT = 3
TIMING_SESSION = "flow/common/handoff_readback_timing.tcl"
GDS_READER = "scripts/handoff_readback_gds.py"
READINGS = ("lef", "timing", "gds")
DIE_TOLERANCE_UM = 0.001
VIEW_TOLERANCE_NS = 0.003


def run(command, log, **settings):
    environment = dict(os.environ, **settings)
    with open(log, "w") as out:
        return subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode


def read_ports(netlist, top):
    # Port declarations of the top module, one entry a bit, in order
    declarations = []
    inside = False
    for line in pathlib.Path(netlist).read_text().splitlines():
        if re.match(rf"^module {re.escape(top)}\b", line):
            inside = True
        elif inside and line.startswith("endmodule"):
            break
        elif inside:
            found = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                declarations.append(found.groups())
    ports = {}
    for direction, high, low, name in declarations:
        if high is None:
            ports[name] = direction
        else:
            step = -1 if int(high) >= int(low) else 1
            for index in range(int(high), int(low) + step, step):
                ports[f"{name}[{index}]"] = direction
    return declarations, ports


def write_wrapper(path, top, declarations):
    # A module with the block's ports around one instance of its timing view
    names = [name for _, _, _, name in declarations]
    lines = [f"module {top}_view ({', '.join(names)});"]
    for direction, high, low, name in declarations:
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f" {direction}{width} {name};")
    lines.append(f" {top} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_table(path):
    rows = collections.defaultdict(list)
    with open(path) as table:
        for row in csv.DictReader(table):
            rows[row["kind"]].append((row["name"], row["value"]))
    return rows


def value(rows, kind):
    return rows[kind][0][1] if rows.get(kind) else None


def slack(text):
    number = float(text)
    return None if math.isinf(number) or abs(number) >= 1e29 else number


def tool_findings(log, accept=lambda line: False):
    # Warnings and errors between the session's reading markers, and whether every reading ended
    findings, accepted = [], []
    inside = False
    reads = 0
    for line in pathlib.Path(log).read_text().splitlines():
        if line.startswith("readback: reading"):
            inside = True
            reads += 1
        elif line.startswith("readback: done"):
            inside = False
        elif inside and re.search(r"\b(WARNING|ERROR|Warning|Error)\b", line):
            (accepted if accept(line) else findings).append(line.strip())
    if reads == 0:
        findings.append("the log holds no reading")
    if inside:
        findings.append("a reading did not end")
    return findings, accepted


def inner_lines(sdc):
    # SDC lines that name cells or pins inside the block, directly or through a variable set from them
    inner, variables = set(), set()
    for number, line in enumerate(pathlib.Path(sdc).read_text().splitlines(), 1):
        uses = set(re.findall(r"\$(\w+)", line)) & variables
        if re.search(r"\bget_(cells|pins)\b", line) or uses:
            inner.add(number)
            assigned = re.match(r"^\s*set\s+(\w+)\s", line)
            if assigned:
                variables.add(assigned.group(1))
    return inner


def count_spef_nets(path):
    count = 0
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                count += 1
    return count


class Readback:
    def __init__(self, args):
        self.args = args
        self.findings = []
        self.lines = []

    def fail(self, reading, text):
        self.findings.append(f"{reading}: {text}")
        print(f"handoff_readback: FAIL {reading}: {text}")

    def view(self, name, override=None):
        return pathlib.Path(override) if override else self.args.folder / name

    def abstract(self, ports, die):
        args = self.args
        lef = self.view(f"{args.level}.lef", args.lef)
        print(f"handoff_readback: abstract {lef}")
        table = args.work / "lef.csv"
        log = args.work / "lef.log"
        code = run(self.pnr + [LEF_SESSION], log, READBACK_LEF=str(lef), READBACK_TOP=args.level,
                   READBACK_OUT=str(table))
        findings, _ = tool_findings(log)
        for line in findings:
            self.fail("abstract", f"reading {line}")
        if code != 0 or not table.is_file():
            self.fail("abstract", f"the layout tool's session failed (exit {code}), see {log}")
            return
        rows = read_table(table)
        width, height = float(value(rows, "width_um")), float(value(rows, "height_um"))
        kinds = collections.Counter(kind.split("/")[0] for _, kind in rows["pin"])
        signal = {name: kind.split("/")[1].lower() for name, kind in rows["pin"] if kind.startswith("SIGNAL")}
        shapes = ", ".join(f"{layer} {count}" for layer, count in rows["pin_shapes"])
        blocked = ", ".join(f"{layer} {count}" for layer, count in rows["obstructions"])
        self.lines += [
            f"Abstract {lef.name}, read by the layout tool",
            f"  macro {args.level} ({value(rows, 'macros')} in the file), class {value(rows, 'class')}, "
            f"{width:.3f} x {height:.3f} um; die of the DEF {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um",
            f"  pins {len(rows['pin'])}: " + ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(kinds.items()))
            + f"; netlist ports {len(ports)}",
            f"  pin shapes by layer: {shapes or 'none'}",
            f"  obstructions by layer: {blocked or 'none'}",
        ]

        # The macro must match the die, the netlist's ports and carry its supplies and obstructions
        if value(rows, "macros") != "1":
            self.fail("abstract", f"the file holds {value(rows, 'macros')} macros, not one")
        if abs(width - (die[2] - die[0])) > DIE_TOLERANCE_UM or abs(height - (die[3] - die[1])) > DIE_TOLERANCE_UM:
            self.fail("abstract", f"size {width} x {height} um differs from the die {die}")
        missing = sorted(set(ports) - set(signal))
        extra = sorted(set(signal) - set(ports))
        if missing or extra:
            self.fail("abstract", f"{len(signal)} signal pins against {len(ports)} netlist ports, "
                      f"missing {missing[:5] or 'none'}, not in the netlist {extra[:5] or 'none'}")
        turned = sorted(name for name in set(ports) & set(signal) if signal[name] != ports[name])
        if turned:
            self.fail("abstract", f"pins with another direction than in the netlist: {turned[:5]}")
        if not kinds.get("POWER") or not kinds.get("GROUND"):
            self.fail("abstract", "no power or no ground pin")
        if not rows["obstructions"]:
            self.fail("abstract", "no obstruction on any layer")
        self.lines.append("")

    def timing(self, declarations, ports):
        args = self.args
        netlist = self.view(f"{args.level}.v", args.netlist)
        sdc = self.view(f"{args.level}.sdc", args.sdc)
        lef = self.view(f"{args.level}.lef", args.lef)
        wrapper = args.work / f"{args.level}_view.v"
        write_wrapper(wrapper, args.level, declarations)
        inner = inner_lines(sdc)
        self.lines += [
            f"Netlist {netlist.name}, extraction, constraints {sdc.name} and timing views, read by the timer",
            f"  {'corner':6s} {'cells':>8s} {'ports':>6s} {'SPEF nets':>10s} {'no parasitics':>14s} {'setup ns':>9s} "
            f"{'hold ns':>8s} | {'view pins':>9s} {'setup ns':>9s} {'hold ns':>8s} {'ports timed':>12s}",
        ]
        notes = []
        for corner in args.corners:
            spef = self.view(f"{args.level}_{corner}.spef", args.spef.get(corner))
            library = self.view(f"{args.level}_{corner}.lib", args.lib.get(corner))
            where = f"timing {corner}"
            print(f"handoff_readback: netlist, {spef.name} and {sdc.name} at the {corner} corner")

            # The netlist on its extraction
            flat_table = args.work / f"flat_{corner}.csv"
            flat_log = args.work / f"flat_{corner}.log"
            code = run(self.pnr + [TIMING_SESSION], flat_log, CORNER=corner, READBACK_NETLIST=str(netlist),
                       READBACK_TOP=args.level, READBACK_SPEF=str(spef), READBACK_SDC=str(sdc),
                       READBACK_OUT=str(flat_table))
            for line in tool_findings(flat_log)[0]:
                self.fail(where, f"reading {line}")
            if code != 0 or not flat_table.is_file():
                self.fail(where, f"the timer's session on the netlist failed (exit {code}), see {flat_log}")
                continue
            flat = read_table(flat_table)

            # The timing view in a wrapper with the same ports
            print(f"handoff_readback: {library.name} and {sdc.name} at the {corner} corner")
            view_table = args.work / f"view_{corner}.csv"
            view_log = args.work / f"view_{corner}.log"
            code = run(self.pnr + [TIMING_SESSION], view_log, CORNER=corner, READBACK_VIEW=str(library),
                       READBACK_LEF=str(lef), READBACK_NETLIST=str(wrapper), READBACK_TOP=f"{args.level}_view",
                       READBACK_SDC=str(sdc), READBACK_OUT=str(view_table))
            cited = lambda line: any(f"line {number}," in line or line.endswith(f"line {number}") for number in inner)
            findings, accepted = tool_findings(view_log, lambda line: "get_cells" in line or "get_pins" in line
                                               or cited(line))
            for line in findings:
                self.fail(where, f"reading the view: {line}")
            if code != 0 or not view_table.is_file():
                self.fail(where, f"the timer's session on the view failed (exit {code}), see {view_log}")
                continue
            view = read_table(view_table)

            # Every driver annotated, every port linked, some path timed
            nets = count_spef_nets(spef)
            unannotated = int(value(flat, "unannotated"))
            unloaded = int(value(flat, "unloaded"))
            if unannotated - unloaded or int(value(flat, "partial")):
                self.fail(where, f"{unannotated - unloaded} loaded drivers without parasitics and "
                          f"{value(flat, 'partial')} partly without")
            if int(value(flat, "ports")) != len(ports):
                self.fail(where, f"the linked netlist has {value(flat, 'ports')} ports, its header {len(ports)}")
            if int(value(view, "view_pins")) != len(ports):
                self.fail(where, f"the view links {value(view, 'view_pins')} pins of {len(ports)} ports")
            setup, hold = slack(value(flat, "setup_ns")), slack(value(flat, "hold_ns"))
            view_setup, view_hold = slack(value(view, "setup_ns")), slack(value(view, "hold_ns"))
            if setup is None or hold is None:
                self.fail(where, "the netlist has no constrained path")
            if view_setup is None or view_hold is None:
                self.fail(where, "the view has no constrained path")

            # Port slacks of the view against the netlist's. The view may be pessimistic, but a port that it
            # gives more slack than the netlist would hide a miss at the top.
            flat_ports = {name: [slack(text) for text in slacks.split()[:2]] for name, slacks in flat["port"]}
            view_ports = {name: [slack(text) for text in slacks.split()[:2]] for name, slacks in view["port"]}
            bounded = sorted(name for name, slacks in flat["port"] if slacks.split()[2] == "1")
            timed_flat = sum(1 for slacks in flat_ports.values() if slacks[0] is not None)
            timed_view = sum(1 for slacks in view_ports.values() if slacks[0] is not None)
            gaps = [[], []]
            for name, slacks in flat_ports.items():
                if name in bounded:
                    continue
                for index in (0, 1):
                    other = view_ports.get(name, [None, None])[index]
                    if slacks[index] is not None and other is not None:
                        gaps[index].append((other - slacks[index], name))
            words = []
            for index, kind in enumerate(("setup", "hold")):
                if gaps[index]:
                    low, high = min(gaps[index]), max(gaps[index])
                    words.append(f"{kind} {low[0]:+.3f} ({low[1]}) to {high[0]:+.3f} ns ({high[1]})")
                    if high[0] > VIEW_TOLERANCE_NS:
                        count = sum(1 for gap, _ in gaps[index] if gap > VIEW_TOLERANCE_NS)
                        self.fail(where, f"the view gives {count} ports more {kind} slack than the netlist, "
                                  f"up to {high[0]:.4f} ns at {high[1]}")
            missing = sorted(name for name, slacks in flat_ports.items()
                             if slacks[0] is not None and view_ports.get(name, [None])[0] is None)
            if missing:
                self.fail(where, f"the view leaves {len(missing)} ports untimed that the netlist times: {missing[:5]}")
            if accepted:
                notes.append(f"  {corner}: {len(accepted)} warnings on the view about objects inside the block "
                             f"left aside, first: {accepted[0]}")
            notes.append(f"  {corner}: view minus netlist port slack, {', '.join(words) or 'no port timed in both'}; "
                         f"left out as bounded by a path delay: {', '.join(bounded) or 'none'}")
            if unloaded:
                notes.append(f"  {corner}: {unloaded} drivers have neither a load nor parasitics "
                             f"(inputs that nothing reads, outputs that nothing uses)")
            number = lambda figure: "none" if figure is None else f"{figure:.4f}"
            self.lines.append(
                f"  {corner:6s} {value(flat, 'instances'):>8s} {value(flat, 'ports'):>6s} {nets:>10d} {unannotated - unloaded:>14d} "
                f"{number(setup):>9s} {number(hold):>8s} | {value(view, 'view_pins'):>9s} {number(view_setup):>9s} "
                f"{number(view_hold):>8s} {f'{timed_flat}/{timed_view}':>12s}")
        self.lines += notes + [""]

    def gds(self, die):
        args = self.args
        gds = self.view(f"{args.level}.gds", args.gds)
        print(f"handoff_readback: GDS {gds}")
        result_path = args.work / "gds.json"
        log = args.work / "gds.log"
        code = run([args.layout_python, GDS_READER, "--gds", str(gds), "--def", str(args.def_file),
                    "--out", str(result_path)], log)
        if code != 0 or not result_path.is_file():
            self.fail("gds", f"KLayout's reading failed (exit {code}), see {log}")
            return
        result = json.loads(result_path.read_text())
        tops = result["top_cells"]
        box = result.get("box_um")
        placed = result.get("placed", {})
        components = result["def_components"]
        self.lines += [
            f"GDS {gds.name}, read by KLayout",
            f"  top cells: {', '.join(tops) or 'none'}; box " + (f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, "
                                                                  f"{box[3]:.3f}) um" if box else "none")
            + f"; die of the DEF ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um",
            f"  {result['cells']} cells, {len(result['empty_cells'])} without shapes, "
            f"{len(set(result['empty_cells']) & set(components))} of them masters of the DEF; top cell places "
            f"{sum(placed.values())} instances, {sum(placed.get(master, 0) for master in components)} of them of the "
            f"DEF's {len(components)} masters against {sum(components.values())} components",
            "",
        ]

        # One top cell of the level's name, on the die, with every component of the DEF placed
        if tops != [args.level]:
            self.fail("gds", f"top cells {tops}, not {args.level} alone")
        if box and any(abs(first - second) > DIE_TOLERANCE_UM for first, second in zip(box, die)):
            self.fail("gds", f"box {box} um differs from the die {list(die)} um")
        # The kit's SRAM layouts hold a few empty cells of their own, so only a placed master counts
        empty = sorted(set(result["empty_cells"]) & set(components))
        if empty:
            self.fail("gds", f"masters of the DEF without shapes: {empty[:5]}")
        wrong = sorted(master for master, count in components.items() if placed.get(master, 0) != count)
        if wrong:
            self.fail("gds", f"masters placed other than in the DEF: " + ", ".join(
                f"{master} {placed.get(master, 0)} against {components[master]}" for master in wrong[:5]))

    def main(self):
        args = self.args
        self.pnr = shlex.split(args.pnr)
        args.work.mkdir(parents=True, exist_ok=True)
        netlist = self.view(f"{args.level}.v", args.netlist)
        self.lines += [f"Hand-off views of {args.level} read back", "",
                       f"Folder {args.folder}, against the final layout {args.def_file}", ""]

        # The netlist's ports and the DEF's die are the references
        declarations, ports = read_ports(netlist, args.level)
        if not ports:
            self.fail("netlist", f"{netlist} declares no port of module {args.level}")
        with open(args.def_file, errors="replace") as layout:
            text = layout.read(200000)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not area:
            sys.exit(f"handoff_readback: {args.def_file} gives no units or die area")
        die = [int(number) / int(units.group(1)) for number in area.groups()]

        if "lef" in args.only:
            self.abstract(ports, die)
        if "timing" in args.only and ports:
            self.timing(declarations, ports)
        if "gds" in args.only:
            self.gds(die)

        # Verdict
        left_out = [reading for reading in READINGS if reading not in args.only]
        if left_out:
            self.lines.append(f"Not read in this run: {', '.join(left_out)}")
        self.lines += [f"FAIL {finding}" for finding in self.findings]
        self.lines.append(f"handoff_readback: {'FAIL' if self.findings else 'PASS'}, {len(self.findings)} findings")
        text = "\n".join(self.lines) + "\n"
        print(text, end="")
        if args.report:
            args.report.write_text(text)
        return FINDINGS_EXIT if self.findings else 0


def pairs(items):
    found = {}
    for item in items or []:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"handoff_readback: {item} is not CORNER=FILE")
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout tool's command line, script last")
    parser.add_argument("--layout-python", required=True, help="a Python with the klayout module")
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="the hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout's DEF")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--only", nargs="+", choices=READINGS, default=list(READINGS))
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path)

    # Views other than the folder's, for the selftest
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--netlist")
    parser.add_argument("--sdc")
    parser.add_argument("--lib", nargs="+", metavar="CORNER=FILE")
    parser.add_argument("--spef", nargs="+", metavar="CORNER=FILE")
    args = parser.parse_args()
    if not args.layout_python:
        sys.exit("handoff_readback: no Python with the klayout module is given")
    args.lib = pairs(args.lib)
    args.spef = pairs(args.spef)
    sys.exit(Readback(args).main())


if __name__ == "__main__":
    main()
