#!/usr/bin/env python3
"""Placed cells by cause"""

import argparse
import collections
import contextlib
import dataclasses
import fnmatch
import hashlib
import io
import pathlib
import re
import shutil
import sys

import def_reader

# Stage results and logs in flow order
STAGES = [
    ("floorplan", "Floorplan", "floorplan.def", "floorplan.log"),
    ("scan", "Scan", "scan.def", "scan.log"),
    ("pdn", "Power grid", "pdn.def", "pdn.log"),
    ("place", "Placement", "place.def", "place.log"),
    ("cts", "Clock tree", "cts.def", "cts.log"),
    ("route", "Route", "route.def", "route.log"),
    ("eco", "ECO", "final.def", "eco.log"),
]

# The functional ECO on the top's final layout, in a level folder of its own
FUNCTIONAL_ECO = ("functional_eco", "Functional ECO", "final.def", "eco.log")
ECO_CAUSES = [("patch", "ECO patch")]

# Edit list lines, in the order that the list keeps, with their field counts
EDIT_FIELDS = {"disconnect": 2, "remove_cell": 1, "remove_net": 1, "add_net": 1, "add_cell": 4, "connect": 3,
               "reroute": 1}

CAUSES = [
    ("synthesis", "Synthesis netlist"),
    ("ports", "Port buffers"),
    ("trees", "Planned reset and scan enable trees"),
    ("pin_buffers", "Buffers at the partitions' test and reset inputs"),
    ("placement", "Timing-driven placement repair"),
    ("limits", "Slew, capacitance and fanout repair"),
    ("crosstalk", "Crosstalk buffering"),
    ("setup", "Timing repair (setup)"),
    ("hold", "Hold repair"),
    ("clock", "Clock tree"),
    ("diodes", "Antenna diodes"),
    ("ties", "Tie cells"),
    ("scan", "Scan"),
    ("taps", "Tap and well cells"),
    ("fill", "Fill"),
    ("decap", "Decap"),
]

# The layout tool's own log lines stand with the tools
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tools"))
from layout_log_lines import CROSSTALK_REASONS, LIMIT_REASONS, NETS_BUFFERED, SKIPPED_FINDINGS, TOOL_LINES  # noqa: E402

# The flow's own lines
FLOW_LINES = {
    "swapped": r"^scan: swapped (\d+) flops",
    "chains": r"^scan: chain \d+ holds \d+ flops",
    "trunk": r"^clock tree: trunk of (\d+) ",
    "taps": r"^clock tree: (\d+) partition taps",
    "gate_buffers": r"^clock tree: (\d+) of \d+ small gates buffered",
    "balance": r"^clock tree: (\d+) \S+ added, ",
    "partition_diodes": r"^route: (\d+) antenna diodes",
    "fanout_tree": r"^fanout tree: \S+ built, \d+ levels, (\d+) buffers",
    "pin_buffers": r"^place: (\d+) partition inputs buffered beside their pins",
    "design_area": r"^Design area (\d+) um\^2",
    "eco_repair": r"^eco: repair of the new nets added (-?\d+) cells",
    "eco_timing": r"^eco: timing repair added (-?\d+) cells",
}
LINES = {key: re.compile(pattern) for key, pattern in {**TOOL_LINES, **FLOW_LINES}.items()}

# Repair cell names, numbered from one counter
COUNTED = re.compile(r"^(fanout|load_slew|max_length|max_cap|split|rebuffer|remap|clone|hold|input|output)(\d+)$")
DESIGN_KINDS = {"fanout", "load_slew", "max_length", "max_cap"}
TIMING_KINDS = {"rebuffer", "remap", "clone", "split"}
TIE_NAME = re.compile(r"^.+_(\d+)$")
TREE_NAME = re.compile(r"^\w+_tree_\d+_\d+$")
PIN_BUFFER_NAME = re.compile(r"^partition_input_\w+$")

# Clock tree cells and their log counts
CLOCK_NAMES = [
    (re.compile(r"^clkbuf_\S+$"), "clock_buffers"),
    (re.compile(r"^clkload\d+$"), "clock_loads"),
    (re.compile(r"^clock_trunk_\d+$"), "trunk"),
    (re.compile(r"^clock_root\d*$"), None),
    (re.compile(r"^clock_tap_\S+$"), "taps"),
    (re.compile(r"^clock_strip_\w+$"), None),
    (re.compile(r"^clock_gate_buffer\d+$"), "gate_buffers"),
    (re.compile(r"^clock_balance\d+$"), "balance"),
]
DIODE_NAMES = [
    (re.compile(r"^ANTENNA_\d+$"), "router"),
    (re.compile(r"^antenna_partition_\d+$"), "partition_diodes"),
]


def say(text):
    print(f"cell causes: {text}", flush=True)


def number(value):
    return f"{value:,}"


@dataclasses.dataclass
class Master:
    width: float
    height: float
    kind: str
    inputs: int
    outputs: int
    directions: dict = dataclasses.field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    @property
    def block(self):
        return self.kind.startswith("BLOCK")

    @property
    def spacer(self):
        return self.kind == "CORE SPACER"

    @property
    def buffer_like(self):
        return self.kind == "CORE" and self.inputs == 1 and self.outputs == 1


def read_lef(paths):
    """Size, class and signal pin count of every master."""
    masters = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise ValueError(f"{path} is missing")
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if kind is None or size is None:
                raise ValueError(f"{path}: macro {name} has no class or size")
            inputs = outputs = 0
            directions = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if direction:
                    directions[pin] = direction.group(1)
                inputs += direction is not None and direction.group(1) == "INPUT"
                outputs += direction is not None and direction.group(1) == "OUTPUT"
            masters[name] = Master(float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()),
                                   inputs, outputs, directions)
    return masters


def read_components(path, places=None):
    """Instance names and masters of a DEF's COMPONENTS section, names without escapes.

    Where places is given, it gets each instance's status, origin and orientation."""
    cells = {}
    with open(path) as stream:
        for line in stream:
            heading = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if heading:
                break
        else:
            raise ValueError(f"{path} has no COMPONENTS section")
        for line in stream:
            if line.startswith("END COMPONENTS"):
                if len(cells) != int(heading.group(1)):
                    raise ValueError(f"{path}: COMPONENTS gives {heading.group(1)} cells, "
                                     f"the section holds {len(cells)}")
                return cells
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                cells[fields[1].replace("\\", "")] = fields[2]
                if places is not None:
                    placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    places[fields[1].replace("\\", "")] = placed.groups() if placed else None
    raise ValueError(f"{path}: the COMPONENTS section has no end")


def read_netlist(path):
    """Instance names and masters of a flat Verilog netlist."""
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    cells = {}
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "assign"):
                cells[match.group(2).lstrip("\\").replace("\\", "")] = match.group(1)
    if not cells:
        raise ValueError(f"{path} holds no instance")
    return cells


def port_drivers(path, owners, port):
    """Those of the given instances whose output net reaches a port of the given bus."""
    found = set()
    with open(path) as stream:
        for line in stream:
            if re.match(r"^NETS\s+\d+", line):
                break
        statement = ""
        for line in stream:
            if line.startswith("END NETS"):
                return found
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            head = statement.split(" + ")[0]
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            names = {owner.replace("\\", "") for owner, pin in pairs}
            if names & owners and any(owner == "PIN" and pin.replace("\\", "").startswith(port + "[")
                                      or owner == "PIN" and pin == port for owner, pin in pairs):
                found |= names & owners
            statement = ""
    raise ValueError(f"{path}: the NETS section has no end")


class Log:
    """A stage log, with its lines grouped by the command whose end line closes them."""

    def __init__(self, path):
        if not path.is_file():
            raise ValueError(f"{path} is missing")
        self.lines = path.read_text().splitlines()
        self.segments = []
        lines = []
        for line in self.lines:
            lines.append(line)
            end = LINES["command_end"].search(line)
            if end:
                self.segments.append((end.group(1), lines))
                lines = []
        self.segments.append((None, lines))

    def values(self, key, group=1, lines=None):
        return [int(match.group(group)) for line in (self.lines if lines is None else lines)
                if (match := LINES[key].search(line)) and match.groups()]

    def total(self, key, group=1):
        return sum(self.values(key, group))

    def has(self, key):
        return any(LINES[key].search(line) for line in self.lines)

    def count(self, key):
        return sum(1 for line in self.lines if LINES[key].search(line))

    def ran(self, command):
        return any(name == command for name, lines in self.segments)


@dataclasses.dataclass
class StageResult:
    key: str
    label: str
    added: collections.Counter = dataclasses.field(default_factory=collections.Counter)
    removed: collections.Counter = dataclasses.field(default_factory=collections.Counter)
    resized: int = 0
    cells_after: int = 0
    fill_after: int = 0
    checks: list = dataclasses.field(default_factory=list)
    design_logged: int = 0
    crosstalk_floor: int = 0
    hold_padding: list = dataclasses.field(default_factory=list)
    setup_unasked: int = 0
    moved: int = 0
    inventory: collections.Counter = dataclasses.field(default_factory=collections.Counter)
    design_origins: collections.Counter = dataclasses.field(default_factory=collections.Counter)

    def check(self, passed, text):
        self.checks.append((passed, text))

    @property
    def passed(self):
        return all(passed is not False for passed, text in self.checks)


def crosstalk_floor(log, result):
    """Buffers of the slew, capacitance and fanout repair on nets that no limit asks for, at least."""
    floor = 0
    for command, lines in log.segments:
        if command != "repair_design":
            continue
        inserted = log.values("design_buffers", 1, lines)
        nets = log.values("design_buffers", 2, lines)
        limit = {key: sum(int(m.group(1)) for line in lines if (m := re.search(pattern, line)))
                 for key, pattern in LIMIT_REASONS.items()}
        crosstalk = {key: sum(int(m.group(1)) for line in lines if (m := re.search(pattern, line)))
                     for key, pattern in CROSSTALK_REASONS.items()}
        known = list(LIMIT_REASONS.values()) + list(CROSSTALK_REASONS.values()) + SKIPPED_FINDINGS
        for line in lines:
            if LINES["found_any"].search(line) and not any(re.search(pattern, line) for pattern in known):
                result.check(False, f"repair line with an unknown reason: {line.strip()}")
        if not inserted:
            continue
        inserted, nets = sum(inserted), sum(nets)

        # Bound the crosstalk buffers from below
        # Each buffered net holds at least one buffer, so the nets beyond those that break or near a limit
        # give the fewest buffers that only crosstalk asked for.
        limit_nets = sum(limit.values())
        flagged = sum(crosstalk.values())
        unexplained = nets - limit_nets - flagged
        text = (f"repair of slew, capacitance and fanout: {nets} nets buffered, {limit_nets} break or near a limit, "
                f"{flagged} flagged for crosstalk")
        result.check(unexplained <= 0, text + (f", {unexplained} with no reason in the log" if unexplained > 0 else ""))
        floor += inserted if limit_nets == 0 else max(0, nets - limit_nets)
    return floor


def hold_counts(log):
    """Hold buffers by the hold repair's own lines, and by lines within setup repair"""
    hold_repair = setup_repair = 0
    for command, lines in log.segments:
        inserted = sum(int(m.group(1)) for line in lines if (m := LINES["hold_inserted"].search(line)))
        setup = any(LINES[key].search(line) for line in lines for key in ("setup_found", "setup_none"))
        if not setup and any(LINES[key].search(line) for line in lines for key in ("hold_found", "hold_none")):
            hold_repair += inserted
        else:
            setup_repair += inserted
    return hold_repair, setup_repair


def hold_padding(log):
    """Each hold repair's buffers, and whether the log says that only the margin asked for them."""
    records = []
    for command, lines in log.segments:
        found = margin_only = None
        clean = False
        for line in lines:
            if LINES["hold_found"].search(line):
                found = int(LINES["hold_found"].search(line).group(1))
                margin_only = None
                clean = False
            elif LINES["hold_margin_only"].search(line):
                margin_only = int(LINES["hold_margin_only"].search(line).group(1))
            elif LINES["hold_none"].search(line):
                found, margin_only, clean = 0, 0, True
            elif LINES["hold_inserted"].search(line):
                inserted = int(LINES["hold_inserted"].search(line).group(1))
                records.append((inserted, found, margin_only, clean or (found is not None and margin_only == found)))
    return records


def router_diodes(log):
    """Diodes of the router's antenna repair, from its two lines."""
    return log.total("router_diodes") + log.total("router_diodes_late")


def check_written(result, log, def_path):
    """Check that the log wrote this DEF."""
    written = [match.group(2) for line in log.lines
               if (match := LINES["written"].search(line)) and pathlib.Path(match.group(1)).name == def_path.name]
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    result.check(written[-1:] == [digest], f"{def_path.name}: SHA-256 {digest[:12]}, "
                 f"{'the log wrote ' + written[-1][:12] if written else 'the log names no such file'}")


def analyse_stage(key, label, before, after, log, masters, options, causes, before_path):
    result = StageResult(key, label)
    for name, master in after.items():
        if master not in masters:
            raise ValueError(f"{key}: no LEF view of {master} ({name})")
    new = {name: master for name, master in after.items() if name not in before}
    gone = {name: master for name, master in before.items() if name not in after}
    resized = [name for name, master in after.items()
               if name in before and before[name] != master and not masters[master].spacer]
    result.resized = len(resized)
    resized_buffers = sum(1 for name in resized if masters[after[name]].buffer_like)
    result.cells_after = sum(1 for master in after.values() if not masters[master].block and not masters[master].spacer)
    result.fill_after = sum(1 for master in after.values() if masters[master].spacer)

    # Steps that the stage's log shows
    placement_repair = log.has("placement_repair")
    setup_ran = log.ran("repair_timing")
    design_count = log.total("design_buffers")
    tie_count = log.total("ties")
    result.design_logged = design_count

    # Find the repair's block of the counter
    # Repair numbers its cells from one counter, and setup repair later reuses some of its names, so the
    # repair's cells are the stage's first numbers, as many as it logged.
    indexed = []
    for name, master in new.items():
        counted = COUNTED.match(name)
        if counted and counted.group(1) in DESIGN_KINDS:
            indexed.append(int(counted.group(2)))
        elif master in options.tie_cells and TIE_NAME.match(name):
            indexed.append(int(TIE_NAME.match(name).group(1)))
    first = min(indexed) if indexed else 0
    last = first + design_count + tie_count - 1

    # Give each new cell its cause
    by_step = collections.Counter()
    unassigned = []
    for name, master in new.items():
        view = masters[master]
        counted = COUNTED.match(name)
        cause = step = None
        if view.spacer:
            cause = step = "decap" if "decap" in master.lower() else "fill"
        elif view.kind == "CORE WELLTAP":
            cause, step = "taps", "well_taps"
        elif view.kind == "CORE ANTENNACELL":
            step = next((count for pattern, count in DIODE_NAMES if pattern.match(name)), None)
            cause = "diodes" if step else None
        elif master in options.tie_cells:
            tie = TIE_NAME.match(name)
            if tie and design_count + tie_count and first <= int(tie.group(1)) <= last:
                cause = step = "ties"
        elif any(fnmatch.fnmatch(master, pattern) for pattern in options.latch_cells):
            cause, step = "scan", "lockups"
        elif TREE_NAME.match(name) and key == "place":
            cause, step = "trees", "fanout_tree"
        elif PIN_BUFFER_NAME.match(name) and key == "place":
            cause, step = "pin_buffers", "pin_buffers"
        elif any(pattern.match(name) for pattern, count in CLOCK_NAMES):
            cause = "clock"
            step = next(count or pattern.pattern for pattern, count in CLOCK_NAMES if pattern.match(name))
        elif counted:
            kind, index = counted.group(1), int(counted.group(2))
            if kind == "hold":
                cause = step = "hold"
            elif kind in ("input", "output"):
                cause = step = "ports"
            elif kind in DESIGN_KINDS and design_count and first <= index <= last:
                cause = step = "design"
            elif kind in TIMING_KINDS and key == "place" and placement_repair:
                cause = step = "placement"
            elif kind in DESIGN_KINDS | TIMING_KINDS and key != "place" and setup_ran:
                cause = "setup"
                step = "setup_logic" if kind == "remap" else "setup_buffers"
        if cause is None:
            unassigned.append(f"{name} ({master})")
            continue
        causes[name] = (cause, key)
        result.added[cause] += 1
        by_step[step] += 1
    result.check(not unassigned, f"{len(new)} cells added" + (
        f", {len(unassigned)} with no cause, first {unassigned[0]}" if unassigned else ", each with a cause"))

    # Compare each step with its log
    def compare(text, found, logged, shortfall_by=None, shortfall_limit=None):
        if logged is None:
            result.check(None, f"{text}: {found} in the DEF, no count in the log")
        elif found == logged:
            result.check(True, f"{text}: {found} in the DEF and in the log")
        elif found < logged and shortfall_by and shortfall_limit is None:
            result.check(None, f"{text}: {found} in the DEF, {logged} in the log, {logged - found} taken out again by "
                         f"{shortfall_by}")
        elif found < logged and shortfall_by and logged - found <= shortfall_limit:
            result.check(True, f"{text}: {found} in the DEF, {logged} in the log, {logged - found} taken out again by "
                         f"{shortfall_by}, which removed {shortfall_limit}")
        else:
            result.check(False, f"{text}: {found} in the DEF, {logged} in the log")

    setup_removed = log.total("setup_removed")
    if by_step["ports"] or log.has("port_inputs") or log.has("port_outputs"):
        compare("port buffers", by_step["ports"], log.total("port_inputs") + log.total("port_outputs"),
                "the placement's own repair, which gives no count" if placement_repair else None)
    if by_step["placement"] or placement_repair:
        compare("timing-driven placement repair", by_step["placement"], None)
    if by_step["design"] or design_count:
        compare("slew, capacitance and fanout repair", by_step["design"], design_count,
                "setup repair" if setup_removed else None, setup_removed)
    if by_step["ties"] or tie_count:
        # The repair that adds ties also takes some out, old and new, and counts only those it added: in a
        # probe of run rel1 the top's placement repair logged 685 added and left 683 new and one old fewer.
        compare("tie cells", by_step["ties"], tie_count, "the same repair, which counts only the ties it added")
    if by_step["setup_buffers"] or log.has("setup_inserted"):
        compare("setup repair buffers", by_step["setup_buffers"], log.total("setup_inserted"),
                "setup repair" if setup_removed else None, setup_removed)
    if by_step["setup_logic"]:
        result.check(log.total("setup_cones") > 0, f"setup repair logic: {by_step['setup_logic']} cells, "
                     f"{log.total('setup_cones')} cones rebuilt in the log")
    if by_step["hold"] or log.has("hold_inserted"):
        # Setup repair also inserts hold buffers, and its line is no net count of them: in a probe of
        # run rel1 the top's clock tree stage's setup repair logged 11 and left 16, and its route stage's
        # logged 7 and left none. The hold repair's own line matched the layout in both.
        hold_repair, setup_hold = hold_counts(log)
        if by_step["hold"] == hold_repair + setup_hold:
            compare("hold buffers", by_step["hold"], hold_repair + setup_hold)
        elif setup_hold and 0 <= by_step["hold"] - hold_repair <= 2 * setup_hold:
            # Bounded at twice the setup repair's line, the most that the probe saw being 16 for 11
            result.check(None, f"hold buffers: {by_step['hold']} in the DEF, {hold_repair} by hold repair and "
                         f"{by_step['hold'] - hold_repair} by setup repair, whose line gives {setup_hold}, no net count "
                         f"(at most twice that passes)")
        else:
            compare("hold buffers", by_step["hold"], hold_repair + setup_hold)
    if by_step["fanout_tree"] or log.has("fanout_tree"):
        compare("planned tree buffers", by_step["fanout_tree"], log.total("fanout_tree"))
    if by_step["pin_buffers"] or log.has("pin_buffers"):
        compare("buffers at partition inputs", by_step["pin_buffers"], log.total("pin_buffers"))
    for pattern, count in CLOCK_NAMES:
        step = count or pattern.pattern
        if by_step[step] or (count and log.has(count)):
            compare(f"clock tree cells {pattern.pattern}", by_step[step], log.total(count) if count else None)
    if by_step["router"] or log.has("router_diodes") or log.has("router_diodes_late"):
        compare("router antenna diodes", by_step["router"], router_diodes(log))
    if by_step["partition_diodes"] or log.has("partition_diodes"):
        compare("diodes at the partitions' pins", by_step["partition_diodes"], log.total("partition_diodes"))
    if by_step["lockups"]:
        compare("scan lockup latches", by_step["lockups"], None)
    if by_step["well_taps"]:
        compare("tap and well cells", by_step["well_taps"], None)

    # Check fill against its last placement
    fill_logged = log.values("fill")
    fill_gone = sum(1 for master in gone.values() if masters[master].spacer)
    if fill_logged:
        compare("fill and decap in the layout", result.fill_after, fill_logged[-1])
    elif by_step["fill"] or by_step["decap"] or fill_gone:
        result.check(False, f"fill: {by_step['fill'] + by_step['decap']} added and {fill_gone} removed "
                     "with no fill step in the log")

    # Give each removed cell the step that removed it
    scan_ties = set()
    ties_gone = {name for name, master in gone.items() if master in options.tie_cells}
    if key == "place" and ties_gone:
        scan_ties = port_drivers(before_path, ties_gone, options.scan_out)
    unexplained = []
    removed_buffers = 0
    for name, master in gone.items():
        view = masters.get(master)
        cause = None
        if view is None:
            unexplained.append(f"{name} ({master}, no LEF view)")
            continue
        if view.spacer and fill_logged:
            cause = "fill"
        elif key == "place" and name in scan_ties:
            cause = "scan"
        elif key == "place" and master in options.tie_cells and tie_count:
            cause = "ties"
        elif key == "place" and view.buffer_like and placement_repair:
            cause = "placement"
        elif key not in ("floorplan", "scan", "pdn", "place") and view.buffer_like and setup_removed:
            cause = "setup"
            removed_buffers += 1
        elif key not in ("floorplan", "scan", "pdn", "place") and not view.spacer and log.total("setup_cones"):
            cause = "setup"
        if cause is None:
            unexplained.append(f"{name} ({master})")
            continue
        result.removed[cause] += 1
    result.check(not unexplained, f"{len(gone)} cells removed" + (
        f", {len(unexplained)} by no step of the log, first {unexplained[0]}" if unexplained
        else ", each by a step of the log"))
    if removed_buffers:
        result.check(removed_buffers <= setup_removed, f"setup repair removed {removed_buffers} earlier buffers and "
                     f"inverters, {setup_removed} buffers in the log")
    if scan_ties:
        chains = log.count("chains")
        result.check(len(scan_ties) <= chains, f"scan stitching removed {len(scan_ties)} tie cells of scan outputs, "
                     f"{chains} chains in the log")
    if key == "place" and log.has("placement_found"):
        netlist_buffers = sum(1 for name, master in gone.items() if causes.get(name, ("",))[0] == "synthesis"
                              and masters[master].buffer_like)
        result.check(None, f"the placement's own repair took out {netlist_buffers} buffers and inverters of the "
                     f"netlist, whose buffers chosen ahead of placement the log counts as "
                     f"{log.total('placement_found')}")

    # Check resized cells
    resizes = log.total("resized")
    if key == "scan":
        compare("scan flops swapped", result.resized, log.total("swapped"))
    elif key == "place" and placement_repair:
        result.check(None, f"resized: {result.resized} in the DEF, {resizes} by repair in the log and more by the "
                     f"placement's own repair, which gives no count")
    elif result.resized > resizes and setup_ran and result.resized - resized_buffers <= resizes:
        # In a probe of run rel1 the partition's ECO setup repair changed 429 masters, where its line said
        # 49, and the surplus were buffers and inverters
        result.check(None, f"resized: {result.resized} in the DEF, {resizes} in the log; the "
                     f"{result.resized - resizes} more are within the {resized_buffers} buffers and inverters "
                     f"resized, which setup repair resizes beyond its line's count")
    elif result.resized > resizes:
        result.check(False, f"resized: {result.resized} in the DEF, {resizes} in the log")
    elif result.resized:
        result.check(True, f"resized: {result.resized} in the DEF, {resizes} by the steps in the log")

    # Check the cell area
    areas = log.values("design_area")
    if areas:
        area = sum(masters[master].area for master in after.values() if not masters[master].spacer)
        result.check(abs(area - areas[-1]) <= 1.0, f"area: {area:.0f} um2 in the DEF, {areas[-1]} um2 in the log")

    result.crosstalk_floor = crosstalk_floor(log, result)
    result.hold_padding = hold_padding(log)
    result.setup_unasked = by_step["setup_buffers"] if log.has("setup_none") else 0
    return result


def read_edits(path):
    """Cells that the patch's edit list adds, with their masters, and the cells that it removes."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    order = list(EDIT_FIELDS)
    added, removed = {}, set()
    last = 0
    for index, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        verb = fields[0]
        if verb not in EDIT_FIELDS or len(fields) != EDIT_FIELDS[verb] + 1 or not all(fields[1:]):
            raise ValueError(f"{path}:{index}: unparsed line: {line.strip()}")
        if order.index(verb) < last:
            raise ValueError(f"{path}:{index}: {verb} after {order[last]}, out of the list's order")
        last = order.index(verb)
        name = fields[1].replace("\\", "")
        if verb == "add_cell":
            try:
                float(fields[3]), float(fields[4])
            except ValueError:
                raise ValueError(f"{path}:{index}: unparsed place: {line.strip()}") from None
            if name in added:
                raise ValueError(f"{path}:{index}: {name} is added twice")
            added[name] = fields[2]
        elif verb == "remove_cell":
            if name in removed:
                raise ValueError(f"{path}:{index}: {name} is removed twice")
            removed.add(name)
    return added, removed


def place_text(place):
    return "no place" if place is None else f"({place[1]} {place[2]}) {place[3]}"


def analyse_eco(key, label, before, after, log, masters, options, causes, before_path, def_path, synthesis):
    """The functional ECO against the top's final layout: each cell that it adds, removes, moves or resizes."""
    result = StageResult(key, label)
    for name, master in after.items():
        if master not in masters:
            raise ValueError(f"{key}: no LEF view of {master} ({name})")
    folder = def_path.parent
    patch_added, patch_removed = read_edits(folder / "eco" / "edits.tsv")
    for name, master in patch_added.items():
        if master not in masters:
            raise ValueError(f"{folder / 'eco' / 'edits.tsv'}: no LEF view of {master} ({name})")
    before_places, places = {}, {}
    read_components(before_path, before_places)
    read_components(def_path, places)

    # Split the cells into those that the ECO keeps, adds and removes
    # A cell that the patch removes and adds again under its name counts as removed and added.
    replaced = patch_added.keys() & patch_removed
    kept = [name for name in after if name in before and name not in replaced]
    new = {name: master for name, master in after.items() if name not in before or name in replaced}
    gone = {name: master for name, master in before.items() if name not in after or name in replaced}
    result.cells_after = sum(1 for master in after.values() if not masters[master].block and not masters[master].spacer)
    result.fill_after = sum(1 for master in after.values() if masters[master].spacer)
    fill_logged = log.values("fill")
    setup_removed = log.total("setup_removed")
    setup_cones = log.total("setup_cones")

    def repair_removal(view):
        if view.buffer_like and setup_removed:
            return "buffer"
        return "logic" if not view.spacer and setup_cones else None

    # Check the patch's own cells
    # Repair after placement may take a patch cell out again or resize it, and the log counts both.
    missing = [name for name in patch_added if name not in after]
    taken_out = [name for name in missing if repair_removal(masters[patch_added[name]])]
    lost = [name for name in missing if name not in taken_out]
    clashes = [name for name in patch_added if name in before and name not in patch_removed]
    problems = ([f"{len(lost)} missing from the DEF, first {lost[0]}"] if lost else []) + (
        [f"{len(clashes)} already in the base layout, first {clashes[0]}"] if clashes else [])
    result.check(not problems, f"ECO patch: {len(patch_added)} add_cell lines, {len(patch_added) - len(missing)} "
                 "of their cells in the DEF" + (
                     f", {len(taken_out)} taken out again by timing repair, first {taken_out[0]} "
                     f"({patch_added[taken_out[0]]})" if taken_out else "") + "".join(f", {text}" for text in problems))
    absent = [name for name in patch_removed if name not in before]
    stayed = [name for name in patch_removed if name in after and name not in patch_added]
    problems = ([f"{len(absent)} not in the base layout, first {absent[0]}"] if absent else []) + (
        [f"{len(stayed)} still in the DEF, first {stayed[0]}"] if stayed else [])
    result.check(not problems, f"ECO patch: {len(patch_removed)} remove_cell lines, "
                 + (", ".join(problems) if problems else "each cell gone from the DEF"))

    # Give each new cell its cause
    # Beyond the patch, only the router's antenna repair and the timing repair add cells.
    by_step = collections.Counter()
    unassigned = []
    for name, master in new.items():
        view = masters[master]
        counted = COUNTED.match(name)
        cause = step = None
        if name in patch_added:
            cause = step = "patch"
        elif view.spacer:
            cause = step = "decap" if "decap" in master.lower() else "fill"
        elif view.kind == "CORE ANTENNACELL":
            if next((count for pattern, count in DIODE_NAMES if pattern.match(name)), None) == "router":
                cause, step = "diodes", "router"
        elif counted and counted.group(1) not in ("input", "output"):
            kind = counted.group(1)
            cause = "hold" if kind == "hold" else "design" if kind in DESIGN_KINDS else "setup"
            step = "repair"
        if cause is None:
            unassigned.append(f"{name} ({master})")
            continue
        causes[name] = (cause, key)
        result.added[cause] += 1
        by_step[step] += 1
    result.check(not unassigned, f"{len(new)} cells added" + (
        f", {len(unassigned)} with no cause, first {unassigned[0]}" if unassigned else ", each with a cause"))

    # Give each removed cell the patch or the step that removed it
    unexplained = []
    removed_buffers = sum(1 for name in taken_out if repair_removal(masters[patch_added[name]]) == "buffer")
    result.removed["setup"] += len(taken_out)
    for name, master in gone.items():
        view = masters.get(master)
        cause = None
        if name in patch_removed:
            cause = "patch"
        elif view is not None and view.spacer and fill_logged:
            cause = "fill"
        elif view is not None and repair_removal(view):
            cause = "setup"
            removed_buffers += repair_removal(view) == "buffer"
        if cause is None:
            unexplained.append(f"{name} ({master})")
            continue
        result.removed[cause] += 1
    result.check(not unexplained, f"{len(gone)} cells removed" + (
        f", {len(unexplained)} by neither the patch nor a step of the log, first {unexplained[0]}" if unexplained
        else ", each by the patch or a step of the log"))
    if removed_buffers:
        result.check(removed_buffers <= setup_removed, f"timing repair removed {removed_buffers} buffers and "
                     f"inverters, {setup_removed} buffers in the log")

    # Compare the repairs with the log
    # The flow's repair lines count cells net of those that the repair took out.
    diodes = router_diodes(log)
    if by_step["router"] or diodes:
        result.check(by_step["router"] == diodes, f"router antenna diodes: {by_step['router']} in the DEF" + (
            " and in the log" if by_step["router"] == diodes else f", {diodes} in the log"))
    repair_lines = log.values("eco_repair") + log.values("eco_timing")
    if by_step["repair"] or repair_lines or result.removed["setup"]:
        net = by_step["repair"] - result.removed["setup"]
        text = (f"repair cells: {by_step['repair']} in the DEF, {result.removed['setup']} taken out, {net} net, "
                + (f"{sum(repair_lines)} in the log's repair lines" if repair_lines else "no repair line in the log"))
        result.check(bool(repair_lines) and net == sum(repair_lines), text)

    # Check fill, placed again whole or where cells went
    fill_new = sum(1 for name, master in new.items() if masters[master].spacer) + sum(
        1 for name in kept if masters[after[name]].spacer and (before[name] != after[name]
                                                                 or before_places[name] != places[name]))
    fill_gone = sum(1 for master in gone.values() if masters[master].spacer)
    if fill_logged and fill_logged[-1] == result.fill_after:
        result.check(True, f"fill and decap in the layout: {result.fill_after} in the DEF and in the log")
    elif fill_logged:
        result.check(fill_logged[-1] == fill_new, f"fill and decap placed again: {fill_new} new or moved in the DEF, "
                     f"{fill_logged[-1]} in the log, {result.fill_after} in the layout")
    elif fill_new or fill_gone:
        result.check(False, f"fill: {fill_new} new or moved and {fill_gone} removed with no fill step in the log")

    # Check that no kept cell moved
    # Fill is placed again around new cells, so only fill may move.
    moved = [name for name in kept if not masters[after[name]].spacer
             and (before_places[name] or ())[1:] != (places[name] or ())[1:]]
    result.moved = len(moved)
    result.check(not moved, f"{len(moved)} of the {len(kept) - sum(1 for name in kept if masters[after[name]].spacer)} "
                 "cells that the ECO keeps moved" + (
                     f", first {moved[0]} from {place_text(before_places[moved[0]])} to {place_text(places[moved[0]])}"
                     if moved else ""))

    # Check resized cells, the patch's own among them
    resized = [(name, before[name], after[name]) for name in kept
               if before[name] != after[name] and not masters[after[name]].spacer]
    resized += [(name, master, after[name]) for name, master in patch_added.items()
                if name in after and after[name] != master]
    result.resized = len(resized)
    resizes = log.total("resized")
    patch_resized = sum(1 for name, *_ in resized if name in patch_added)
    first = (f" ({patch_resized} of them patch cells; first {resized[0][0]}, {resized[0][1]} to {resized[0][2]})"
             if resized else "")
    resized_buffers = sum(1 for name, old, master in resized if masters[master].buffer_like)
    if len(resized) > resizes and log.ran("repair_timing") and len(resized) - resized_buffers <= resizes:
        result.check(None, f"resized: {len(resized)} in the DEF{first}, {resizes} in the log; the "
                     f"{len(resized) - resizes} more are within the {resized_buffers} buffers and inverters "
                     f"resized, which setup repair resizes beyond its line's count")
    elif resized:
        result.check(len(resized) <= resizes,
                     f"resized: {len(resized)} in the DEF{first}, {resizes} by the steps in the log")

    # Check the cell area
    areas = log.values("design_area")
    if areas:
        area = sum(masters[master].area for master in after.values() if not masters[master].spacer)
        result.check(abs(area - areas[-1]) <= 1.0, f"area: {area:.0f} um2 in the DEF, {areas[-1]} um2 in the log")

    # Note the patched synthesis
    netlist_path = folder / "synth.v"
    if not netlist_path.is_file():
        raise ValueError(f"{netlist_path} is missing")
    netlist = read_netlist(netlist_path)
    for master in set(netlist.values()):
        if master not in masters:
            raise ValueError(f"{netlist_path}: no LEF view of {master}")
    patched = sum(1 for master in netlist.values() if not masters[master].block)
    result.check(None, f"patched synthesis: {patched} standard cells, {synthesis} in the top's own synthesis")

    result.design_logged = log.total("design_buffers")
    result.crosstalk_floor = crosstalk_floor(log, result)
    result.hold_padding = hold_padding(log)
    result.setup_unasked = result.added["setup"] if log.has("setup_none") else 0
    return result


# Stages whose layouts the distribution trees are traced in
TREE_STAGES = ("place", "cts", "route", "eco", FUNCTIONAL_ECO[0])


@dataclasses.dataclass
class Tree:
    name: str
    root: str
    cells: int
    sinks: int
    partition_pins: int
    depth: int
    remark: str = ""


def pin_nets(design):
    """The net on each pin of each instance."""
    nets = collections.defaultdict(dict)
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner != "PIN":
                nets[owner][pin] = net
    return nets


def output_net(design, masters, nets, instance):
    master = masters[design.components[instance].master]
    outputs = [net for pin, net in nets[instance].items() if master.directions.get(pin) == "OUTPUT"]
    return outputs[0] if outputs else None


def trace_tree(design, masters, nets, roots, options, passes=frozenset()):
    """Tree cells reached from the root nets through their inputs, and the sinks with their depth in tree cells.

    A cell in passes carries the tree on without being one of its cells."""
    cells = set()
    sinks = []
    seen = set(roots)
    queue = [(net, 0) for net in roots]
    while queue:
        net, depth = queue.pop()
        for owner, pin in design.nets[net]:
            if owner == "PIN":
                if design.pins[pin].direction == "OUTPUT":
                    sinks.append((owner, pin, depth))
                continue
            master = design.components[owner].master
            if masters[master].directions.get(pin) != "INPUT" or masters[master].kind == "CORE ANTENNACELL":
                continue
            tree_cell = any(fnmatch.fnmatch(master, pattern) for pattern in options.tree_cells)
            if not tree_cell and owner not in passes:
                sinks.append((owner, pin, depth))
                continue
            if tree_cell:
                cells.add(owner)
            following = output_net(design, masters, nets, owner)
            if following is not None and following not in seen:
                seen.add(following)
                queue.append((following, depth + tree_cell))
    return cells, sinks


def port_net(design, port, tree):
    found = [net for net, connections in design.nets.items() if ("PIN", port) in connections]
    if port not in design.pins or len(found) != 1:
        raise ValueError(f"no port {port} with one net in the layout, the root of the {tree} tree")
    return found[0]


def synchronizer_root(design, masters, nets, options):
    """Output nets of the reset synchronizer's last registers, and the test bypass after them.

    The last registers are those that reach, through buffers and inverters, a cell that the raw reset port
    also reaches: the bypass that drives the port's reset in the test modes."""
    prefix = options.reset_synchronizer + "."
    registers = sorted(name for name, component in design.components.items() if name.startswith(prefix)
                       and not any(fnmatch.fnmatch(component.master, pattern) for pattern in options.tree_cells)
                       and output_net(design, masters, nets, name) is not None)
    if not registers:
        raise ValueError(f"no register of the reset synchronizer {options.reset_synchronizer} in the layout, "
                         "the root of the reset tree")
    cells, sinks = trace_tree(design, masters, nets, [port_net(design, options.reset, "reset")], options)
    from_port = {owner for owner, pin, depth in sinks} - set(registers)
    last, bypasses = [], set()
    for register in registers:
        cells, sinks = trace_tree(design, masters, nets, [output_net(design, masters, nets, register)], options)
        common = {owner for owner, pin, depth in sinks} & from_port
        if common:
            last.append(register)
            bypasses |= common
    if not last:
        raise ValueError(f"no register of the reset synchronizer {options.reset_synchronizer} reaches a test bypass "
                         f"that port {options.reset} also reaches, so the reset tree has no root")
    text = (f"output of register {', '.join(f'``{name}``' for name in last)}, through the test bypass "
            + ", ".join(f"``{name}``" for name in sorted(bypasses)))
    return [output_net(design, masters, nets, register) for register in last], bypasses, text


def stage_trees(def_path, top, masters, options, clock_cells):
    """The scan enable, reset and clock trees in one stage's layout."""
    design = def_reader.read(def_path)
    nets = pin_nets(design)

    def tree(name, root, roots, passes=frozenset()):
        cells, sinks = trace_tree(design, masters, nets, roots, options, passes)
        partition_pins = sum(1 for owner, pin, depth in sinks if owner != "PIN"
                             and design.components[owner].master == options.levels[0])
        return Tree(name, root, len(cells), len(sinks), partition_pins, max((depth for *_, depth in sinks), default=0))

    trees = [tree("scan enable", f"port ``{options.scan_enable}``",
                  [port_net(design, options.scan_enable, "scan enable")])]
    if top:
        roots, bypasses, text = synchronizer_root(design, masters, nets, options)
        trees.append(tree("reset", text, roots, bypasses))
    else:
        trees.append(tree("reset", f"port ``{options.reset}``", [port_net(design, options.reset, "reset")]))

    # Reuse the clock tree's count by name and trace only its sinks and depth
    gates = {name for name, component in design.components.items()
             if any(fnmatch.fnmatch(component.master, pattern) for pattern in options.clock_gate_cells)}
    clock = tree("clock", f"port ``{options.clock}``", [port_net(design, options.clock, "clock")], gates)
    clock.remark = f", {number(clock.cells)} buffers and inverters traced, {number(clock_cells)} clock tree cells by name"
    clock.cells = clock_cells
    trees.append(clock)
    return trees


@dataclasses.dataclass
class LevelResult:
    level: str
    synthesis: int
    stages: list
    final_cells: int
    final_fill: int
    final_taps: int
    final_decap: int
    partition_copies: int
    trees: list = dataclasses.field(default_factory=list)

    @property
    def passed(self):
        return all(stage.passed for stage in self.stages)


def analyse_level(build, level, masters, options):
    folder = build / level
    netlist_path = folder / "synth.v"
    if not netlist_path.is_file():
        raise ValueError(f"{netlist_path} is missing")
    before = read_netlist(netlist_path)
    for master in set(before.values()):
        if master not in masters:
            raise ValueError(f"{netlist_path}: no LEF view of {master}")
    synthesis = sum(1 for master in before.values() if not masters[master].block)
    causes = {name: ("synthesis", "synth") for name, master in before.items() if not masters[master].block}
    say(f"{level}: {number(len(before))} instances in the synthesized netlist, {number(synthesis)} standard cells")

    # Add the functional ECO after the top's own stages
    steps = [(key, label, folder / def_name, folder / "logs" / log_name) for key, label, def_name, log_name in STAGES]
    if options.eco and level != options.levels[0]:
        key, label, def_name, log_name = FUNCTIONAL_ECO
        steps.append((key, label, build / options.eco / def_name, build / options.eco / "logs" / log_name))

    stages = []
    trees = []
    before_path = netlist_path
    for key, label, def_path, log_path in steps:
        if not def_path.is_file():
            raise ValueError(f"{def_path} is missing")
        after = read_components(def_path)
        log = Log(log_path)
        if key == FUNCTIONAL_ECO[0]:
            result = analyse_eco(key, label, before, after, log, masters, options, causes, before_path, def_path,
                                 synthesis)
        else:
            result = analyse_stage(key, label, before, after, log, masters, options, causes, before_path)

        check_written(result, log, def_path)

        # Check the floorplan against the netlist
        if key == "floorplan":
            changed = sum(1 for name, master in after.items() if before.get(name) != master)
            result.check(changed == 0 and len(after) == len(before),
                         f"floorplan: {len(after)} instances, {changed} unlike the netlist's")
            instances = log.values("instances")
            result.check(instances == [len(after)],
                         f"floorplan: {len(after)} instances in the DEF, {instances} in the log")
        moved = f", {number(result.moved)} moved" if key == FUNCTIONAL_ECO[0] else ""
        say(f"{level} {key}: {number(sum(result.added.values()))} added, {number(sum(result.removed.values()))} "
            f"removed{moved}, {number(result.resized)} resized, {number(result.cells_after)} standard cells and "
            f"{number(result.fill_after)} fill")
        for passed, text in result.checks:
            say(f"  {'NOTE' if passed is None else 'PASS' if passed else 'FAIL'} {text}")

        # Count the stage's cells by cause
        for name, master in after.items():
            if not masters[master].block and name in causes:
                result.inventory[causes[name][0]] += 1
                if causes[name][0] == "design":
                    result.design_origins[causes[name][1]] += 1
        stages.append(result)
        before, before_path = after, def_path

        # Trace the distribution trees
        if key in TREE_STAGES:
            try:
                traced = stage_trees(def_path, level != options.levels[0], masters, options,
                                     result.inventory["clock"])
            except ValueError as error:
                raise ValueError(f"{def_path}: {error}") from None
            for tree in traced:
                trees.append((label, tree))
                say(f"{level} {key}: {tree.name} tree from the {tree.root.replace('``', '')}: "
                    f"{number(tree.cells)} buffers and inverters, {number(tree.sinks)} sinks "
                    f"({number(tree.partition_pins)} partition pins), at most {tree.depth} in series{tree.remark}")

    kinds = collections.Counter(master_kind(master, masters[master]) for master in before.values())
    return LevelResult(level, synthesis, stages, kinds["cell"], kinds["fill"], kinds["tap"], kinds["decap"],
                       sum(1 for master in before.values() if master == options.levels[0]), trees)


def master_kind(name, master):
    if master.block:
        return "block"
    if master.spacer:
        return "decap" if "decap" in name.lower() else "fill"
    return "tap" if master.kind == "CORE WELLTAP" else "cell"


def crosstalk_floor_now(result, stage):
    """Crosstalk buffers at least among the repair buffers that a stage leaves, by the stage that added them."""
    floors = {item.key: (item.crosstalk_floor, item.design_logged) for item in result.stages}
    return sum(max(0, floors[origin][0] - (floors[origin][1] - count))
               for origin, count in stage.design_origins.items())


def added_floor(stage):
    return max(0, stage.crosstalk_floor - (stage.design_logged - stage.added["design"]))


def cause_rows(result):
    """Cells of each cause after synthesis and after each stage that changes them."""
    rows = []
    eco = any(stage.key == FUNCTIONAL_ECO[0] for stage in result.stages)
    for cause, label in CAUSES + (ECO_CAUSES if eco else []):
        cells = [number(result.synthesis if cause == "synthesis" else 0)]
        for stage in result.stages[3:]:
            crosstalk = crosstalk_floor_now(result, stage)
            if cause == "crosstalk":
                cells.append(number(crosstalk))
            elif cause == "limits":
                cells.append(number(stage.inventory["design"] - crosstalk))
            else:
                cells.append(number(stage.inventory[cause]))
        rows.append([label] + cells)
    rows.append(["Standard cells, fill apart", number(result.synthesis)]
                + [number(stage.cells_after) for stage in result.stages[3:]])
    return rows


REMOVERS = [
    ("placement", "Timing-driven placement repair"),
    ("ties", "Tie repair"),
    ("scan", "Scan stitching"),
    ("setup", "Timing repair (setup)"),
    ("patch", "ECO patch"),
    ("fill", "Fill placed again"),
]


def removed_rows(result):
    rows = []
    for cause, label in REMOVERS:
        cells = [number(stage.removed[cause]) for stage in result.stages[3:]]
        if any(stage.removed[cause] for stage in result.stages):
            rows.append([label] + cells)
    return rows


def stage_rows(result):
    rows = [["Synthesis", number(result.synthesis), "", "", "", "0"]]
    for stage in result.stages:
        rows.append([stage.label, number(stage.cells_after), number(sum(stage.added.values()) - stage.added["fill"]
                                                                    - stage.added["decap"]),
                     number(sum(stage.removed.values()) - stage.removed["fill"]), number(stage.resized),
                     number(stage.fill_after)])
    return rows


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def padding_rows(results):
    rows = []
    for result in results:
        for stage in result.stages:
            if added_floor(stage):
                rows.append([result.level, stage.label,
                             "Crosstalk buffering in the slew, capacitance and fanout repair",
                             f"at least {number(added_floor(stage))} of {number(stage.added['design'])}"])
        for stage in result.stages:
            if stage.setup_unasked:
                rows.append([result.level, stage.label, "Setup repair buffers where no endpoint failed setup",
                             number(stage.setup_unasked)])
        for stage in result.stages:
            for inserted, found, margin_only, only in stage.hold_padding:
                if only:
                    rows.append([result.level, stage.label, "Hold buffers where no endpoint failed hold",
                                 number(inserted)])
                elif margin_only:
                    rows.append([result.level, stage.label, f"Hold buffers for {found} endpoints, {margin_only} of "
                                 "which met hold and missed the margin alone", f"part of {number(inserted)}"])
    return rows


def design_rows(results, partition):
    """Each level and the whole design, standard cells without fill, tap and decap, then with them."""
    levels = {result.level: result for result in results}
    whole = len(levels) > 1 and partition in levels
    copies = {result.level: 1 for result in results}
    if whole:
        copies[partition] = sum(result.partition_copies for result in results if result.level != partition)
    rows = []
    for result in results:
        name = result.level + (" after the functional ECO" if result.stages[-1].key == FUNCTIONAL_ECO[0] else "")
        rows.append([name, str(copies[result.level]), number(result.synthesis), number(result.final_cells),
                     number(result.final_cells + result.final_fill + result.final_taps + result.final_decap),
                     number(crosstalk_floor_now(result, result.stages[-1]))])
    if whole:
        rows.append(["Whole design", "", number(sum(copies[r.level] * r.synthesis for r in results)),
                     number(sum(copies[r.level] * r.final_cells for r in results)),
                     number(sum(copies[r.level] * (r.final_cells + r.final_fill + r.final_taps + r.final_decap)
                                for r in results)),
                     number(sum(copies[r.level] * crosstalk_floor_now(r, r.stages[-1]) for r in results))])
    return rows


def tree_notes(result):
    roots = {}
    for stage, tree in result.trees:
        roots.setdefault(tree.name, {}).setdefault(tree.root, []).append(stage)
    lines = []
    for name, by_root in roots.items():
        for root, stages in by_root.items():
            where = "" if len(by_root) == 1 else f" in {', '.join(stages)}"
            lines.append(f"The {name} tree starts at the {root}{where}.")
            if "bypass" in root:
                lines.append("The tree passes the bypass multiplexer without counting it, and also holds the "
                             "buffers that the register drives ahead of the bypass.")
    lines += ["A tree holds every buffer, inverter and delay cell whose input is on the root net or on the output "
              "of another of its cells. Its sinks are the other input pins and the output ports that it reaches, "
              "antenna diodes apart, and the most in series counts tree cells from the root to a sink. The clock tree's cells are those "
              "named as clock tree cells above. Its sinks and depth are traced through buffers, inverters and "
              "clock gates, and the gates are not counted."]
    return [" ".join(lines)]


def write_table(path, results, partition, run, build, eco=None):
    source = f"{build}, runs {run}" if run else f"{build}"
    if eco:
        source += f", with the functional ECO in {build / eco}"
    lines = [f".. Generated by scripts/cell_causes.py from the stage DEFs and logs in {source}. "
             "Rerun the script to change it.", ""]
    for result in results:
        stages = [stage.label for stage in result.stages[3:]]
        lines += [result.level, "-" * len(result.level), "",
                  "Standard cells after each stage, with the cells that it added, removed and resized:", ""]
        lines += list_table(["Stage", "Standard cells", "Added", "Removed", "Resized", "Fill"], stage_rows(result))
        for stage in result.stages:
            if stage.key == FUNCTIONAL_ECO[0]:
                lines += ["", f"The functional ECO moved {number(stage.moved)} of the cells that it kept, fill apart, "
                          "where the goal is none."]
        lines += ["", "Cells of each cause after synthesis and after each stage:", ""]
        lines += list_table(["Cause", "Synthesis"] + stages, cause_rows(result))
        lines += ["", "Cells removed, by the step that removed them:", ""]
        lines += list_table(["Step"] + stages, removed_rows(result))
        lines += ["", "Buffers and inverters of the scan enable, reset and clock trees after each stage:", ""]
        lines += list_table(["Tree", "Stage", "Buffers and inverters", "Sinks", "Partition pins", "Most in series"],
                            [[tree.name.capitalize(), stage, number(tree.cells), number(tree.sinks),
                              number(tree.partition_pins), str(tree.depth)] for stage, tree in result.trees])
        lines += [""] + tree_notes(result) + [""]
    rows = design_rows(results, partition)
    if rows:
        lines += ["Design size", "-----------", ""]
        lines += list_table(["Level", "Copies", "Synthesis", "Placed, without fill, tap and decap",
                             "Placed, with fill, tap and decap", "Crosstalk buffers placed, at least"], rows)
        lines.append("")
    rows = padding_rows(results)
    if rows:
        lines += ["Buffering that no limit asks for", "--------------------------------", ""]
        lines += list_table(["Level", "Stage", "Buffering", "Cells"], rows)
        lines.append("")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def run(options):
    """Every level's stages and checks, or None where a check fails or an input can't be read."""
    results = []
    try:
        if options.eco and len(options.levels) < 2:
            raise ValueError("--eco needs the top among the levels")
        masters = read_lef(options.lef)
        for level in options.levels:
            results.append(analyse_level(options.build, level, masters, options))
    except ValueError as error:
        say(f"FAIL {error}")
        return None
    partition = options.levels[0]
    passed = all(result.passed for result in results)

    # Report sizes and unasked buffering
    for row in design_rows(results, partition):
        say(f"size {row[0]}{' x ' + row[1] if row[1] else ''}: {row[2]} cells at synthesis, {row[3]} placed "
            f"without fill, tap and decap, {row[4]} with them, at least {row[5]} of them crosstalk buffers")
    whole = design_rows(results, partition)[-1]
    if whole[0] == "Whole design":
        placed = int(whole[3].replace(",", ""))
        say(f"size: the whole design places {placed / options.estimate:.2f} times the specification's estimate of "
            f"{number(options.estimate)} cells")
    for row in padding_rows(results):
        say(f"no limit asks for: {row[0]} {row[1]}: {row[2]}: {row[3]}")
    say(f"{'PASS' if passed else 'FAIL'} every added and removed cell has a cause, and the logs' counts agree")
    return results if passed else None


def damage_component(text, line):
    """Add one component line, with the section's count raised to match."""
    count = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS\s+\d+", f"COMPONENTS {count + 1}", text, count=1, flags=re.M)
    return text.replace("END COMPONENTS", f"{line}\nEND COMPONENTS", 1)


def drop_component(text, name):
    count = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS\s+\d+", f"COMPONENTS {count - 1}", text, count=1, flags=re.M)
    return re.sub(rf"^\s*- {re.escape(name)} .*\n", "", text, count=1, flags=re.M)


def rename_port(text, port, name):
    """Give a port another name in a DEF's PINS and NETS sections."""
    text = re.sub(rf"^(\s*- ){re.escape(port)}( \+ NET )", rf"\g<1>{name}\2", text, count=1, flags=re.M)
    return text.replace(f"( PIN {port} )", f"( PIN {name} )")


def shift_count(text, pattern, step, last=False):
    """Change the first number that a log line's pattern captures, or the last's."""
    matches = list(re.finditer(pattern, text, re.M))
    if not matches:
        raise ValueError(f"no line matches {pattern}")
    match = matches[-1] if last else matches[0]
    return text[:match.start(1)] + str(int(match.group(1)) + step) + text[match.end(1):]


def move_component(text, keep, masters):
    """Move the first kept standard cell of a DEF east by one site, 0.48 um at 1,000 units a micron."""
    for match in re.finditer(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+)", text, re.M):
        name, master = match.group(2).replace("\\", ""), match.group(3)
        view = masters.get(master)
        if name in keep and view is not None and view.kind == "CORE" and not view.spacer:
            moved = int(match.group(4)) + 480
            return text[:match.start(4)] + str(moved) + text[match.end(4):]
    raise ValueError("no kept standard cell to move")


# Inputs of the functional ECO that the check reads
ECO_INPUTS = ["final.def", "synth.v", "logs/eco.log", "eco/edits.tsv"]


def eco_selftest(options, work):
    """Damaged copies of the functional ECO's final DEF must fail, with both levels as they stand."""
    say(f"selftest: undamaged inputs with the functional ECO in {options.eco}")
    if run(options) is None:
        say("selftest FAIL: the undamaged inputs with the functional ECO fail already")
        return [False, False]

    masters = read_lef(options.lef)
    base = read_components(options.build / options.levels[-1] / "final.def")
    cases = [
        ("eco_unassigned_cell", "final.def",
         lambda text: damage_component(text, "    - spare_buffer sg13g2_buf_1 + PLACED ( 2400 3780 ) N ;"),
         "with no cause"),
        ("eco_moved_cell", "final.def", lambda text: move_component(text, base, masters),
         "cells that the ECO keeps moved"),
    ]
    caught_cases = []
    for name, target, damage, reason in cases:
        copy = work / name
        if copy.exists():
            shutil.rmtree(copy)
        copy.mkdir(parents=True)
        for level in options.levels:
            (copy / level).symlink_to((options.build / level).resolve())
        source = options.build / options.eco
        for relative in ECO_INPUTS:
            if (source / relative).is_file():
                (copy / options.eco / relative).parent.mkdir(parents=True, exist_ok=True)
                (copy / options.eco / relative).symlink_to((source / relative).resolve())
        (copy / options.eco / target).unlink()
        (copy / options.eco / target).write_text(damage((source / target).read_text()))
        say(f"selftest case {name}: {options.eco}/{target} damaged")
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            result = run(argparse.Namespace(**{**vars(options), "build": copy}))
        failures = [line for line in output.getvalue().splitlines() if " FAIL " in line]
        for line in failures:
            say(f"  {line.removeprefix('cell causes: ').strip()}")
        caught = result is None and any(reason in line for line in failures)
        say(f"selftest {'PASS' if caught else 'FAIL'} {name}: {'caught' if caught else 'not caught'} ({reason})")
        caught_cases.append(caught)
    return caught_cases


def selftest(options, work):
    """Each damaged copy of one level's inputs must fail, for the reason that the damage gives."""
    level = options.levels[0]
    source = options.build / level
    say(f"selftest: undamaged inputs of {level}")
    clean = argparse.Namespace(**{**vars(options), "levels": [level], "eco": None})
    if run(clean) is None:
        say("selftest FAIL: the undamaged inputs fail already")
        return False

    first = next(iter(read_components(source / "pdn.def")))
    _, route_setup_hold = hold_counts(Log(source / "logs" / "route.log"))
    cases = [
        ("unassigned_cell", "cts.def",
         lambda text: damage_component(text, "    - spare_buffer sg13g2_buf_1 + PLACED ( 2400 3780 ) N ;"),
         "with no cause"),
        ("clock_count", "logs/cts.log",
         lambda text: shift_count(text, LINES["clock_buffers"].pattern, -1), "clock tree cells"),
        # The hold repair's own line, the last of the stage; setup repair's lines are no net counts, and a
        # shift within twice theirs passes as a note, so the shift goes 20 beyond that
        ("hold_count", "logs/route.log",
         lambda text: shift_count(text, LINES["hold_inserted"].pattern, 20 + 2 * route_setup_hold, last=True),
         "hold buffers"),
        ("hold_count_low", "logs/cts.log",
         lambda text: shift_count(text, LINES["hold_inserted"].pattern, -60, last=True), "hold buffers"),
        ("design_count", "logs/place.log",
         lambda text: shift_count(text, LINES["design_buffers"].pattern, 2), "slew, capacitance and fanout repair"),
        ("nets_without_reason", "logs/place.log",
         lambda text: shift_count(text, NETS_BUFFERED, 5000),
         "with no reason in the log"),
        ("removed_cell", "pdn.def", lambda text: drop_component(text, first), "by no step of the log"),
        ("missing_log", "logs/eco.log", None, "is missing"),
        ("missing_tree_root", "cts.def",
         lambda text: rename_port(text, options.scan_enable, options.scan_enable + "_renamed"),
         "the root of the scan enable tree"),
    ]
    passed = True
    caught_count = 0
    for name, target, damage, reason in cases:
        copy = work / name
        if copy.exists():
            shutil.rmtree(copy)
        (copy / level / "logs").mkdir(parents=True)
        for path in list(source.glob("*")) + list((source / "logs").glob("*")):
            if path.is_file() and not (copy / level / path.relative_to(source)).exists():
                (copy / level / path.relative_to(source)).symlink_to(path.resolve())
        (copy / level / target).unlink()
        if damage:
            (copy / level / target).write_text(damage((source / target).read_text()))
        say(f"selftest case {name}: {target} damaged")
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            result = run(argparse.Namespace(**{**vars(clean), "build": copy}))
        failures = [line for line in output.getvalue().splitlines() if " FAIL " in line]
        for line in failures:
            say(f"  {line.removeprefix('cell causes: ').strip()}")
        caught = result is None and any(reason in line for line in failures)
        say(f"selftest {'PASS' if caught else 'FAIL'} {name}: {'caught' if caught else 'not caught'} ({reason})")
        passed &= caught
        caught_count += caught
    total = len(cases)
    if options.eco:
        caught_cases = eco_selftest(options, work)
        passed &= all(caught_cases)
        caught_count += sum(caught_cases)
        total += len(caught_cases)
    say(f"selftest {'PASS' if passed else 'FAIL'}: {caught_count} of {total} damaged inputs caught")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--levels", nargs="+", required=True, help="the partition first, then the top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tie-cells", nargs="+", required=True)
    parser.add_argument("--latch-cells", nargs="+", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--scan-enable", required=True, help="each level's scan enable port")
    parser.add_argument("--reset", required=True, help="each level's reset port")
    parser.add_argument("--reset-synchronizer", required=True, help="the top's reset synchronizer instance")
    parser.add_argument("--clock", required=True, help="each level's clock port")
    parser.add_argument("--tree-cells", nargs="+", required=True, help="buffer, inverter and delay cells")
    parser.add_argument("--clock-gate-cells", nargs="+", required=True)
    parser.add_argument("--estimate", type=int, required=True,
                        help="the specification's cell count of the whole design")
    parser.add_argument("--run", default="", help="the runs that made the layouts, for the table's title line")
    parser.add_argument("--table", type=pathlib.Path)
    parser.add_argument("--selftest", type=pathlib.Path)
    parser.add_argument("--eco", help="the functional ECO's level folder under --build, an added stage of the top")
    options = parser.parse_args()
    if options.selftest:
        options.selftest.mkdir(parents=True, exist_ok=True)
        sys.exit(0 if selftest(options, options.selftest) else 1)
    results = run(options)
    if results is None:
        sys.exit(1)
    if options.table:
        write_table(options.table, results, options.levels[0], options.run, options.build, options.eco)
        say(f"table written to {options.table}")


if __name__ == "__main__":
    main()
