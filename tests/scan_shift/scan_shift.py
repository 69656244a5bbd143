#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
SETTINGS = ("SCAN_IN", "SCAN_OUT", "SCAN_ENABLE", "SCAN_CHAINS", "SCAN_FIRST_CHAIN", "SCAN_FLOPS",
            "CLOCK_PORT", "RESET_PORT", "STDCELL_LIB_SLOW")


def say(text):
    print(text, flush=True)


def level_settings(level, build):
    """Values of the flow's settings for a level, as make expands them."""
    makefile = os.path.join(build, "settings.mk")
    with open(makefile, "w") as out:
        out.write(f"include flow/{level}/config.mk\ninclude flow/kit.mk\nprint:\n")
        for name in SETTINGS:
            out.write(f"\t@echo '{name}=$({name})'\n")
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", makefile, "print"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"reading the settings of {level}: {result.stderr.strip()}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)

    # Take the clock port from the design description where the level's settings leave it out
    if not values.get("CLOCK_PORT"):
        with open(os.path.join(ROOT, "design.json")) as handle:
            clocks = json.load(handle).get("clocks", [])
        if len(clocks) == 1:
            values["CLOCK_PORT"] = clocks[0]["port"]
    for name in ("SCAN_IN", "SCAN_OUT", "SCAN_ENABLE", "SCAN_CHAINS", "SCAN_FLOPS", "CLOCK_PORT",
                 "RESET_PORT", "STDCELL_LIB_SLOW"):
        if not values.get(name):
            raise RuntimeError(f"{name} is not set for {level}")
    return values


# Structural netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top(text, separator):
    """Split at separators outside parentheses, braces and escaped names."""
    parts = []
    depth = 0
    current = []
    i = 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            end = i
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[i:end])
            i = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        i += 1
    parts.append("".join(current))
    return parts


def expression_bits(module, text):
    """Net bit names of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for item in split_top(text[1:-1], ","):
            bits.extend(expression_bits(module, item))
        return bits
    if text.startswith("\\"):
        return [text[1:].strip()]
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
        return [f"CONST{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
    part = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", text)
    if part:
        msb, lsb = int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{part.group(1)}[{i}]" for i in range(msb, lsb + step, step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", text):
        return [text]
    if re.fullmatch(r"[A-Za-z_][\w$]*", text):
        return module.bits(text)
    raise ValueError(f"module {module.name}: cannot read connection '{text}'")


def read_netlist(path, modules):
    with open(path) as handle:
        text = strip_comments(handle.read())
    found = 0
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        found += 1
        for statement in split_top(match.group(3), ";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declaration:
                kind = declaration.group(1)
                for name in split_top(declaration.group(5), ","):
                    name = name.strip().lstrip("\\").strip()
                    if declaration.group(2):
                        module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        module.ports.append((name, kind))
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split("=", 1)
                module.assigns.append((left.strip(), right.strip()))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not instance:
                raise ValueError(f"{path}: cannot read statement '{statement[:80]}'")
            connections = {}
            for item in split_top(instance.group(3), ","):
                item = item.strip()
                pin = re.match(r"\.(\w+)\s*\((.*)\)$", item, flags=re.S)
                if not pin:
                    if item:
                        raise ValueError(f"{path}: cannot read connection '{item[:80]}'")
                    continue
                connections[pin.group(1)] = pin.group(2)
            module.instances.append((instance.group(1), instance.group(2).lstrip("\\"), connections))
        modules[module.name] = module
    if found == 0:
        raise ValueError(f"{path}: no module found")


class Nets:
    """Nets of a flattened hierarchy, with port nets of each level joined to the nets they connect to."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top):
    nets = Nets()
    cells = []

    def walk(module, prefix):
        def name(bit):
            return bit if bit.startswith("CONST") else prefix + bit

        for left, right in module.assigns:
            for a, b in zip(expression_bits(module, left), expression_bits(module, right)):
                nets.join(name(a), name(b))
        for cell, instance, connections in module.instances:
            path = prefix + instance
            if cell in modules:
                child = modules[cell]
                for pin, text in connections.items():
                    for a, b in zip(child.bits(pin), expression_bits(module, text)):
                        nets.join(name(b), f"{path}/{a}")
                walk(child, path + "/")
            else:
                pins = {pin: [name(bit) for bit in expression_bits(module, text)]
                        for pin, text in connections.items()}
                cells.append((cell, path, pins))

    walk(modules[top], "")
    sinks = {}
    for cell, path, pins in cells:
        for pin, bits in pins.items():
            for bit in bits:
                sinks.setdefault(nets.find(bit), []).append((cell, path, pin))
    return nets, cells, sinks


def trace_chain(nets, cells, sinks, scan_masters, scan_in, scan_out, port, visited, route, members):
    """Follow one chain from its input port through buffers, inverters and scan flops to its output."""
    outputs = {path: pins for cell, path, pins in cells}
    out_net = nets.find(f"{scan_out}[{port}]")
    net = nets.find(f"{scan_in}[{port}]")
    length = 0
    inversions = 0
    while True:
        # spread through buffers and inverters to the next scan data pin or the output port
        steps = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            route.add(current)
            if current == out_net:
                steps.append(("port", None, inverted))
            for cell, path, pin in sinks.get(current, []):
                if pin == "A" and BUFFERS.match(cell):
                    pending.extend((nets.find(bit), inverted) for bit in outputs[path].get("X", []))
                elif pin == "A" and INVERTERS.match(cell):
                    pending.extend((nets.find(bit), inverted + 1) for bit in outputs[path].get("Y", []))
                elif pin == "SCD" and cell in scan_masters:
                    steps.append(("flop", path, inverted))
        if len(steps) != 1:
            return length, inversions, f"after {length} flops the chain reaches {len(steps)} scan steps"
        kind, path, inverted = steps[0]
        inversions += inverted
        if kind == "port":
            return length, inversions, None
        if path in visited:
            return length, inversions, f"flop {path} is reached twice"
        visited.add(path)
        members.append(path)
        length += 1
        q = outputs[path].get("Q", [])
        if not q:
            return length, inversions, f"flop {path} has no Q net"
        net = nets.find(q[0])


# Bench files

def write_bench_files(build, module, chains, settings, test_mode):
    scan_in, scan_out = settings["SCAN_IN"], settings["SCAN_OUT"]
    width = len(module.bits(scan_in))
    with open(os.path.join(build, "scan_chains.svh"), "w") as out:
        out.write(f"localparam int SCAN_WIDTH = {width};\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write("localparam int CHAIN_PORT [CHAINS] = '{%s};\n" % ", ".join(str(c[0]) for c in chains))
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(c[1]) for c in chains))
        out.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n"
                  % ", ".join(str(c[2] % 2) for c in chains))
    held_high = {settings["SCAN_ENABLE"], test_mode, settings["RESET_PORT"]}
    lines = []
    for name, kind in module.ports:
        if name == settings["CLOCK_PORT"]:
            value = "clk"
        elif name == scan_in:
            value = "scan_in"
        elif name == scan_out:
            value = "scan_out"
        elif kind != "input":
            value = ""
        elif name in held_high:
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    .{name}({value})")
    with open(os.path.join(build, "scan_dut.svh"), "w") as out:
        out.write(f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n")


def cell_models(build, liberty):
    """Cell models converted from the kit's Liberty, made once per Liberty file."""
    models = os.path.join(build, "cells_" + os.path.basename(liberty).replace(".lib", ".v"))
    if os.path.exists(models) and os.path.getmtime(models) > os.path.getmtime(liberty):
        return models
    say(f"converting the cells of {liberty}")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                             f"write_verilog -noattr {models}.part"], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise RuntimeError(f"cell conversion failed: {result.stderr.strip()[-400:]}")
    with open(models + ".part") as handle:
        text = handle.read()

    # Make each flop pessimistic about a clock edge into an unknown level, as the kit's own
    # models are. Without this, a clock gate left closed by an unknown enable still shifts.
    edges = len(re.findall(r"always @\(posedge CLK\b", text))
    text, changed = re.subn(r"(always @\(posedge CLK\b[^\n]*\n(?:[ \t]+(?:if|else if) [^\n]*\n)*[ \t]+else )"
                            r"(\S+) <= (\S+);",
                            r"\1\2 <= (CLK === 1'b1) ? \3 : ((\2 === \3) ? \2 : 1'bx);", text)
    if edges == 0 or changed != edges:
        raise RuntimeError(f"cell conversion: {changed} of {edges} flop updates made pessimistic")
    with open(models + ".part", "w") as out:
        out.write(text)
    os.replace(models + ".part", models)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level whose flow settings name the scan ports")
    parser.add_argument("--netlist", required=True, help="the level's netlist with stitched chains")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block that the level instantiates; its chains are then shifted too")
    parser.add_argument("--test-mode", default="test_mode", help="test mode port, held high")
    parser.add_argument("--build", help="work folder (default build/checks/scan_shift/LEVEL)")
    parser.add_argument("--cells", help="folder of the converted cell models (default the work folder)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    args = parser.parse_args()
    build = os.path.abspath(args.build or os.path.join(ROOT, "build", "checks", "scan_shift", args.level))
    os.makedirs(build, exist_ok=True)
    started = time.time()

    try:
        settings = level_settings(args.level, build)
        say(f"scan shift: level {args.level}, netlist {args.netlist}")
        modules = {}
        for path in args.block + [args.netlist]:
            say(f"reading {path}")
            read_netlist(path, modules)
        if args.level not in modules:
            raise RuntimeError(f"{args.netlist} holds no module {args.level}")
        module = modules[args.level]
        nets, cells, sinks = flatten(modules, args.level)
        say(f"{len(cells)} cells after flattening {len(modules)} modules")
    except (OSError, ValueError, RuntimeError) as error:
        say(f"scan shift FAIL: {error}")
        return 1

    # Pick the chains: the level's own, and those through the blocks whose netlists are given
    scan_masters = {pair.split(":")[1] for pair in settings["SCAN_FLOPS"].split()}
    first = int(settings.get("SCAN_FIRST_CHAIN") or 0)
    own = list(range(first, first + int(settings["SCAN_CHAINS"])))
    ports = list(range(len(module.bits(settings["SCAN_OUT"])))) if args.block else own
    skipped = [port for port in range(len(module.bits(settings["SCAN_OUT"]))) if port not in ports]
    if skipped:
        say(f"scan ports {skipped} lead into hardened blocks and are not shifted (no --block netlist given)")

    # Chain j of the n-th block, in the order of the instances' names, enters on port n * width + j
    blocks = sorted(((instance, modules[cell]) for cell, instance, connections in module.instances if cell in modules),
                    key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])])
    places = {}
    base = 0
    for instance, block in blocks:
        for j in range(len(block.bits(settings["SCAN_IN"]))):
            places[base + j] = (instance, j)
        base += len(block.bits(settings["SCAN_IN"]))

    # Trace each chain for its length and inversions, and check where it runs
    failed = 0
    chains = []
    visited = set()
    for port in ports:
        route = set()
        members = []
        length, inversions, problem = trace_chain(nets, cells, sinks, scan_masters, settings["SCAN_IN"],
                                                  settings["SCAN_OUT"], port, visited, route, members)
        owners = sorted({path.split("/")[0] if "/" in path else args.level for path in members})
        instance, j = places.get(port, (args.level, None))
        if j is not None and not {nets.find(f"{instance}/{settings['SCAN_IN']}[{j}]"),
                                  nets.find(f"{instance}/{settings['SCAN_OUT']}[{j}]")} <= route:
            problem = problem or f"does not run through chain {j} of {instance}"
        if not problem and owners != [instance]:
            problem = f"its flops lie in {', '.join(owners)}, not only in {instance}"
        where = f"{instance} chain {j}" if j is not None else f"{instance} own logic"
        if problem:
            say(f"chain {port}: FAIL, broken: {problem}")
            failed += 1
        elif length == 0:
            say(f"chain {port}: FAIL, no flops between the ports")
            failed += 1
        else:
            say(f"chain {port}: traced, {length} flops, {inversions} inversions, {where}")
            chains.append((port, length, inversions))
    flops = sum(1 for cell, path, pins in cells if cell in scan_masters)
    outside = flops - len(visited)
    say(f"{flops} scan flops, {len(visited)} on the traced chains")
    if not skipped and outside != 0:
        say(f"FAIL: {outside} scan flops are on no chain")
        failed += 1
    if not chains:
        say("scan shift FAIL: no chain to shift")
        return 1

    # Simulate the shift with the kit's cells
    try:
        cells_folder = os.path.abspath(args.cells or build)
        os.makedirs(cells_folder, exist_ok=True)
        models = cell_models(cells_folder, settings["STDCELL_LIB_SLOW"])
    except (OSError, RuntimeError) as error:
        say(f"scan shift FAIL: {error}")
        return 1
    write_bench_files(build, module, chains, settings, args.test_mode)
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sources = [models, os.path.join(ROOT, "tests", "scan_shift", "clock_gate_cell.v")]
    sources += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith("_bm_bist.v"))

    # Every cell needs a model: a block without its netlist cannot be simulated
    modelled = set()
    for path in sources:
        with open(path) as handle:
            modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    unmodelled = sorted({cell for cell, path, pins in cells} - modelled)
    if unmodelled:
        say(f"scan shift FAIL: no model for {', '.join(unmodelled)}; give a block's netlist with --block")
        return 1
    sources += [os.path.abspath(path) for path in args.block + [args.netlist]]
    sources.append(os.path.join(ROOT, "tests", "scan_shift", "scan_shift_tb.sv"))
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as out:
        out.write(f"--timescale 1ns/1ps\n+incdir+{build}\n" + "\n".join(sources) + "\n")
    log = os.path.join(build, "scan_shift.log")
    say(f"simulating {len(chains)} chains, log in {log}")
    simulation_started = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run([os.path.join(ROOT, "tools", "four_state.sh"), "--no-timing", file_list,
                                     "scan_shift_tb"], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        say(f"scan shift FAIL: simulation timed out after {args.timeout} s")
        return 1
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r"(chain \d+: \d+ of|ERROR|shifting|SCAN SHIFT)", line):
            say(line)
    say(f"simulation took {time.time() - simulation_started:.1f} s")
    passed = status == 0 and "SCAN SHIFT PASS" in lines and not any(line.startswith("ERROR") for line in lines)
    if not passed:
        for line in [line for line in lines if "error" in line.lower() and not line.startswith("ERROR")][:10]:
            say(line)
        failed += 1
    total = time.time() - started
    if failed:
        say(f"scan shift FAIL: {args.level}, {failed} failures, {total:.1f} s")
        return 1
    say(f"scan shift PASS: {args.level}, {len(chains)} chains, {total:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
