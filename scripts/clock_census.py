#!/usr/bin/env python3
"""Clock tree census"""

import argparse
import collections
import dataclasses
import fnmatch
import json
import pathlib
import statistics
import sys

import def_reader
from cell_causes import output_net, pin_nets, read_lef

TREE_CELLS = ["sg13g2_buf*", "sg13g2_inv*", "sg13g2_dlygate*"]
CLOCK_GATE_CELLS = ["sg13g2_slgcp*", "sg13g2_lgcp*"]
# The kit's delay cells also start with sg13g2_dl, so the latches are named by their own prefixes
REGISTER_CELLS = ["sg13g2_sdf*", "sg13g2_df*", "sg13g2_dlh*", "sg13g2_dll*"]
SRAM_PREFIX = "RM_IHPSG13"
SINK_KINDS = ["register", "SRAM", "partition"]
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def say(text):
    print(f"clock census: {text}", flush=True)


def matches(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


@dataclasses.dataclass
class Node:
    name: str
    master: str
    kind: str
    depth: int
    gated: bool
    gate: str = None
    parent: str = None
    net: str = None


@dataclasses.dataclass
class Sink:
    owner: str
    pin: str
    master: str
    kind: str
    driver: str


@dataclasses.dataclass
class ClockTree:
    nodes: dict
    sinks: list
    nets: dict
    antenna_pins: int

    def tree_cells(self):
        return [node for node in self.nodes.values() if node.kind == "tree"]

    def gates(self):
        return [node for node in self.nodes.values() if node.kind == "gate"]


def sink_kind(master, masters, partitions):
    if matches(master, REGISTER_CELLS):
        return "register"
    if masters[master].block and master.startswith(SRAM_PREFIX):
        return "SRAM"
    if master in partitions:
        return "partition"
    return "other"


def trace(design, masters, port, partitions=(), tree_cells=TREE_CELLS, gate_cells=CLOCK_GATE_CELLS):
    """Tree cells and clock gates reached from the clock port, and the pins that they drive.

    A node's depth counts the tree cells from the port down to it, itself included; a gate's depth is that
    of the tree cell that drives it."""
    roots = [net for net, connections in design.nets.items() if ("PIN", port) in connections]
    if port not in design.pins or len(roots) != 1:
        raise ValueError(f"no clock port {port} with one net in the layout")
    nets = pin_nets(design)
    nodes, sinks, clock_nets = {}, [], {roots[0]: None}
    antenna_pins = 0
    queue = collections.deque([roots[0]])
    while queue:
        net = queue.popleft()
        driver = nodes.get(clock_nets[net])
        for owner, pin in design.nets[net]:
            if owner == "PIN":
                if pin != port:
                    sinks.append(Sink(owner, pin, "", "port", clock_nets[net]))
                continue
            master = design.components[owner].master
            if master not in masters:
                raise ValueError(f"no LEF view of {master} ({owner})")
            if masters[master].directions.get(pin) != "INPUT":
                continue
            if masters[master].kind == "CORE ANTENNACELL":
                antenna_pins += 1
                continue
            tree_cell = matches(master, tree_cells)
            gate_cell = matches(master, gate_cells) and pin == "CLK"
            if not tree_cell and not gate_cell:
                sinks.append(Sink(owner, pin, master, sink_kind(master, masters, partitions), clock_nets[net]))
                continue

            # Step down through the cell
            node = Node(owner, master, "tree" if tree_cell else "gate", int(tree_cell), False,
                        net=output_net(design, masters, nets, owner))
            if driver:
                node.depth += driver.depth
                node.gated = driver.gated or driver.kind == "gate"
                node.gate = driver.name if driver.kind == "gate" else driver.gate
                node.parent = driver.name
            nodes[owner] = node
            if node.net is not None and node.net not in clock_nets:
                clock_nets[node.net] = owner
                queue.append(node.net)
    return ClockTree(nodes, sinks, clock_nets, antenna_pins)


def read_wiring(path, names, units):
    """Routed length in microns and the bounding box of the wiring of each named net."""
    lengths = {name: 0.0 for name in names}
    boxes = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        else:
            raise ValueError(f"{path} has no NETS section")
        statement = []
        for line in stream:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            name = def_reader.plain(tokens[1])
            if name not in lengths:
                continue
            length, points = wire_points(tokens)
            lengths[name] = length / units
            if points:
                xs, ys = [x for x, y in points], [y for x, y in points]
                boxes[name] = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
        else:
            raise ValueError(f"{path}: the NETS section has no end")
    return lengths, boxes


def wire_points(tokens):
    """Sum of the segment lengths of a net's paths, in database units, and the points they pass."""
    length, points = 0, []
    wiring = skip_rect = False
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_KEYWORDS or (token == "NEW" and wiring):
            wiring, previous = True, None
        elif token == "+":
            wiring = False
        elif wiring and token == "RECT":
            skip_rect = True
        elif wiring and token == "VIRTUAL":
            previous = None
        elif wiring and token == "(" and skip_rect:
            index = tokens.index(")", index)
            skip_rect = False
        elif wiring and token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            points.append(previous)
            index = end
        index += 1
    return length, points


def read_instances(path):
    """Cell and power in watts (internal, switching, leakage, total) of each instance of the sign-off run's table."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                name, cell, *values = (fields[column] for column in index)
                rows[name] = (cell, [float(value) for value in values])
            except ValueError:
                raise ValueError(f"{path}:{number}: the line does not parse: {line.strip()[:80]}") from None
            if len(rows) != number - 1:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
    if not rows:
        raise ValueError(f"{path} lists no instance")
    return rows


def histogram(values, bins):
    """Counts of values in the bins that start at each bound, the last bin open."""
    counts = collections.Counter()
    for value in values:
        counts[max(bound for bound in bins if bound <= value)] += 1
    labels = [f"{low}" if high == low + 1 else f"{low}-{high - 1}" for low, high in zip(bins, bins[1:])]
    labels.append(f"{bins[-1]}+")
    rows = [(label, counts[low]) for label, low in zip(labels, bins)]
    while len(rows) > 1 and rows[-1][1] == 0:
        rows.pop()
    return rows


def size_key(master):
    name, _, drive = master.rpartition("_")
    return (name, int(drive)) if drive.isdigit() else (master, 0)


def level_order(item):
    (level, position), value = item
    return (level == "clock gate", 0 if level == "clock gate" else level, position)


def census(design, masters, tree, def_path, partitions=(), power=None):
    """The census's figures, as a dictionary that the text report and the JSON file share."""
    cells = tree.tree_cells()
    gates = tree.gates()
    driven = collections.defaultdict(list)
    for sink in tree.sinks:
        driven[sink.driver].append(sink)
    figures = {"tree_cells": len(cells), "tree_cells_above_gates": sum(not node.gated for node in cells),
               "tree_cells_below_gates": sum(node.gated for node in cells), "clock_gates": len(gates),
               "clock_gates_below_gates": sum(node.gated for node in gates),
               "depth": max((node.depth for node in cells), default=0), "antenna_pins": tree.antenna_pins}
    figures["sinks"] = dict(collections.Counter(sink.kind for sink in tree.sinks))

    # Count tree cells by level and size
    by_level = collections.Counter((node.depth, "below" if node.gated else "above", node.master) for node in cells)
    figures["by_level"] = [{"level": level, "position": position, "master": master, "cells": count}
                           for (level, position, master), count in sorted(by_level.items())]
    figures["by_size"] = dict(sorted(collections.Counter(node.master for node in cells).items(),
                                     key=lambda item: size_key(item[0])))

    # Count sinks of each leaf buffer
    leaves = {node.name: sum(sink.kind in SINK_KINDS for sink in driven[node.name]) for node in cells}
    leaves = {name: count for name, count in leaves.items() if count}
    figures["leaf_buffers"] = len(leaves)
    figures["sinks_per_leaf"] = histogram(leaves.values(), [1, 2, 3, 5, 9, 13, 17, 25, 33, 49, 65])
    figures["sinks_per_leaf_mean"] = round(statistics.mean(leaves.values()), 2) if leaves else 0
    figures["sinks_per_leaf_max"] = max(leaves.values(), default=0)
    figures["sinks_on_gates"] = sum(sink.kind in SINK_KINDS for node in gates for sink in driven[node.name])
    figures["gates_with_sinks_directly"] = sum(any(sink.kind in SINK_KINDS for sink in driven[node.name])
                                               for node in gates)

    # Count registers and buffers under each gate, up to the next gate
    below = collections.defaultdict(list)
    for node in cells:
        if node.gate:
            below[node.gate].append(node)
    registers = collections.Counter()
    for sink in tree.sinks:
        if sink.kind == "register":
            driver = tree.nodes.get(sink.driver)
            gate = driver.name if driver and driver.kind == "gate" else driver.gate if driver else None
            if gate:
                registers[gate] += 1
    figures["registers_per_gate"] = histogram([registers[node.name] for node in gates],
                                              [0, 1, 2, 3, 5, 9, 17, 33, 65, 129])
    figures["gates_with_tree"] = sum(bool(below[node.name]) for node in gates)
    figures["gate_tree_cells"] = sum(len(below[node.name]) for node in gates)
    figures["gate_tree_by_size"] = dict(sorted(collections.Counter(
        cell.master for node in gates for cell in below[node.name]).items(), key=lambda item: size_key(item[0])))

    # Sort the root tree's sinks
    root = collections.Counter({"clock gate": 0, "ungated register": 0, "SRAM": 0, "other": 0})
    if partitions:
        root["partition"] = 0
    for sink in tree.sinks:
        driver = tree.nodes.get(sink.driver)
        if driver is None or (driver.kind == "tree" and not driver.gated):
            root[sink.kind if sink.kind != "register" else "ungated register"] += 1
    for node in gates:
        if not node.gated:
            root["clock gate"] += 1
    figures["root_sinks"] = dict(root)

    # Measure the clock wiring
    lengths, boxes = read_wiring(def_path, tree.nets, design.units)
    unrouted = [net for net in tree.nets if net not in boxes]
    if unrouted:
        raise ValueError(f"{len(unrouted)} clock nets have no routed wiring, {unrouted[0]} first")
    wire = collections.Counter()
    for net, driver in tree.nets.items():
        node = tree.nodes.get(driver)
        position = "below" if node and (node.gated or node.kind == "gate") else "above"
        wire[(node.depth if node else 0, position)] += lengths[net]
    figures["wire_um"] = round(sum(wire.values()), 1)
    figures["wire_above_gates_um"] = round(sum(value for (level, position), value in wire.items()
                                               if position == "above"), 1)
    figures["wire_below_gates_um"] = round(sum(value for (level, position), value in wire.items()
                                               if position == "below"), 1)
    figures["wire_by_level"] = [{"level": level, "position": position, "um": round(value, 1)}
                                for (level, position), value in sorted(wire.items())]

    # Measure each leaf cluster's half-perimeter from its net's wiring
    figures["leaves"] = [{"name": node.name, "master": node.master, "level": node.depth, "gated": node.gated,
                          "sinks": leaves[node.name],
                          "span_um": round(boxes[node.net][2] - boxes[node.net][0] + boxes[node.net][3]
                                           - boxes[node.net][1], 1)}
                         for node in cells if node.name in leaves]
    spans = [leaf["span_um"] for leaf in figures["leaves"]]
    figures["leaf_span_median_um"] = round(statistics.median(spans), 1) if spans else 0
    figures["leaf_span_max_um"] = max(spans, default=0)
    figures["leaf_span_max_name"] = max(figures["leaves"], key=lambda leaf: leaf["span_um"])["name"] if spans else ""

    # Sum the tree's power by level and size
    if power is not None:
        missing = [node.name for node in tree.nodes.values() if node.name not in power]
        if missing:
            raise ValueError(f"{len(missing)} clock tree cells are not in the power table, {missing[0]} first")
        level_power = collections.Counter()
        size_power = collections.Counter()
        for node in tree.nodes.values():
            key = "clock gate" if node.kind == "gate" else node.depth
            level_power[(key, "below" if node.gated else "above")] += power[node.name][1][3] * 1e3
            size_power[node.master] += power[node.name][1][3] * 1e3
        figures["power_by_level_mw"] = [{"level": level, "position": position, "mw": round(value, 4)}
                                        for (level, position), value in sorted(level_power.items(), key=level_order)]
        figures["power_by_size_mw"] = {master: round(value, 4) for master, value in
                                       sorted(size_power.items(), key=lambda item: size_key(item[0]))}
        figures["power_tree_mw"] = round(sum(power[node.name][1][3] for node in cells) * 1e3, 4)
        figures["power_gates_mw"] = round(sum(power[node.name][1][3] for node in gates) * 1e3, 4)
    return figures


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def report(figures, level, run):
    lines = [f"Clock tree census of {level}" + (f", {run}" if run else ""), ""]
    lines += [f"Tree buffers and inverters: {figures['tree_cells']} ({figures['tree_cells_above_gates']} above "
              f"the clock gates, {figures['tree_cells_below_gates']} below), {figures['depth']} levels at most.",
              f"Clock gates: {figures['clock_gates']}, of which {figures['clock_gates_below_gates']} hang below "
              "another gate.",
              "Sinks: " + ", ".join(f"{count} {kind}" for kind, count in sorted(figures["sinks"].items()))
              + f"; {figures['antenna_pins']} antenna diodes on clock nets are left out.", ""]

    # Tree cells by level and size
    sizes = list(figures["by_size"])
    rows = collections.defaultdict(collections.Counter)
    for entry in figures["by_level"]:
        rows[(entry["level"], entry["position"])][entry["master"]] += entry["cells"]
    lines += ["Tree cells by level (tree cells from the clock port) and size", ""]
    lines += table(["Level", "Position"] + sizes + ["Total"],
                   [[level, position + " gates"] + [counts[size] for size in sizes] + [sum(counts.values())]
                    for (level, position), counts in sorted(rows.items())]
                   + [["All", ""] + [figures["by_size"][size] for size in sizes] + [figures["tree_cells"]]])

    # Leaf buffers
    lines += ["", f"Leaf buffers: {figures['leaf_buffers']}, {figures['sinks_per_leaf_mean']} sinks each on "
              f"average, {figures['sinks_per_leaf_max']} at most. Their clusters span a half-perimeter of "
              f"{figures['leaf_span_median_um']} um at the median and {figures['leaf_span_max_um']} um at most "
              f"({figures['leaf_span_max_name']}), from the bounding box of each leaf net's wiring.",
              f"Sinks on a clock gate output with no buffer between: {figures['sinks_on_gates']}, below "
              f"{figures['gates_with_sinks_directly']} of the {figures['clock_gates']} gates.", ""]
    lines += table(["Sinks per leaf buffer", "Leaf buffers"], [list(pair) for pair in figures["sinks_per_leaf"]])

    # Clock gates
    lines += ["", f"Clock gates with a buffer tree below them: {figures['gates_with_tree']} of "
              f"{figures['clock_gates']}, holding {figures['gate_tree_cells']} tree cells: "
              + ", ".join(f"{count} {master}" for master, count in figures["gate_tree_by_size"].items()) + ".",
              "Registers below each gate count those reached through tree cells, up to the next gate.", ""]
    lines += table(["Registers below the gate", "Clock gates"], [list(pair) for pair in figures["registers_per_gate"]])

    # Root tree sinks and wiring
    lines += ["", "Sinks of the tree above the clock gates", ""]
    lines += table(["Sink", "Pins"], [[kind, count] for kind, count in sorted(figures["root_sinks"].items())])
    lines += ["", f"Clock wiring: {figures['wire_um'] / 1e3:.1f} mm, {figures['wire_above_gates_um'] / 1e3:.1f} mm "
              f"above the clock gates and {figures['wire_below_gates_um'] / 1e3:.1f} mm below. A net counts at the "
              "level of the tree cell that drives it, and a gate's output net below the gates at the gate's level.",
              ""]
    lines += table(["Level", "Position", "Wire (mm)"],
                   [[entry["level"], entry["position"] + " gates", f"{entry['um'] / 1e3:.2f}"]
                    for entry in figures["wire_by_level"]])

    # Tree power
    if "power_by_level_mw" in figures:
        lines += ["", f"Workload power of the tree cells: {figures['power_tree_mw']:.3f} mW, and of the clock gates "
                  f"{figures['power_gates_mw']:.3f} mW.", ""]
        lines += table(["Level", "Position", "Power (mW)"],
                       [[entry["level"], entry["position"] + " gates", f"{entry['mw']:.3f}"]
                        for entry in figures["power_by_level_mw"]])
        lines.append("")
        lines += table(["Cell", "Power (mW)"], [[master, f"{value:.3f}"]
                                                for master, value in figures["power_by_size_mw"].items()])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--partition", nargs="*", default=[], help="masters of hardened partitions")
    parser.add_argument("--instances", type=pathlib.Path, help="the sign-off run's power by instance")
    parser.add_argument("--run", default="", help="the run that made the layout, for the title line")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--json", type=pathlib.Path)
    options = parser.parse_args()
    try:
        say(f"reading {len(options.lef)} LEF files")
        masters = read_lef(options.lef)
        say(f"reading {options.def_path}")
        design = def_reader.read(options.def_path)
        say(f"tracing the clock tree from {options.clock_port}")
        tree = trace(design, masters, options.clock_port, set(options.partition))
        power = None
        if options.instances:
            say(f"reading {options.instances}")
            power = read_instances(options.instances)
        say(f"measuring {len(tree.nets)} clock nets")
        figures = census(design, masters, tree, options.def_path, options.partition, power)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    lines = report(figures, options.level, options.run)
    print("\n".join(lines))
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text("\n".join(lines) + "\n")
        say(f"report written to {options.out}")
    if options.json:
        options.json.parent.mkdir(parents=True, exist_ok=True)
        options.json.write_text(json.dumps({"level": options.level, "run": options.run, **figures}, indent=1) + "\n")
        say(f"figures written to {options.json}")


if __name__ == "__main__":
    main()
