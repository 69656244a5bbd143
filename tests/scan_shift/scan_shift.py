#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import json
import math
import os
import re
import signal
import subprocess
import sys
import threading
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


# Test control timing from the constraints

SDC_READER = """\
namespace eval reader {
    variable sdc [lindex $argv 0]
    variable names [lrange $argv 1 end]
}

# Turn every timing command into a no-op
proc unknown {args} {
    return {}
}

# Skip sign-off's SDC helper library. Its procedures query the timing graph, which is not there, and the
# stub answers for them instead.
rename source reader::source
proc source {args} {
    if {[string match /opt/signoff/* [file normalize [lindex $args end]]]} {
        return
    }
    uplevel 1 [list reader::source {*}$args]
}

# Read the constraints as the flow does, without a mode
reader::source $reader::sdc
foreach reader::name $reader::names {
    if {[info exists ::$reader::name]} {
        puts "value $reader::name [set ::$reader::name]"
    } else {
        puts "missing $reader::name"
    }
}
"""


def constraint_values(sdc, names, build):
    """Numeric variables that an SDC sets when tclsh reads it with every timing command stubbed."""
    script = os.path.join(build, "sdc_values.tcl")
    with open(script, "w") as out:
        out.write(SDC_READER)
    try:
        result = subprocess.run(["tclsh", script, sdc] + list(names), cwd=ROOT, capture_output=True, text=True,
                                timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"reading {sdc} in tclsh: {error}")
    if result.returncode != 0:
        trace = result.stderr.strip().splitlines() or ["no message"]
        places = [line.strip() for line in trace if line.strip().startswith("(file") and script not in line]
        raise RuntimeError(f"reading {sdc} in tclsh failed: {'; '.join(trace[:1] + places[:1])}")
    values = {}
    for line in result.stdout.splitlines():
        words = line.split(None, 2)
        if len(words) == 3 and words[0] == "value" and words[1] in names:
            values[words[1]] = words[2]
    for name in names:
        if name not in values:
            raise RuntimeError(f"{sdc} sets no {name} when read without a mode")
        try:
            number = float(values[name])
        except ValueError:
            number = math.nan
        if not math.isfinite(number):
            raise RuntimeError(f"{name} in {sdc} is '{values[name]}', not a number")
        values[name] = number
    return values


def control_timing(sdc, build):
    """Test period, control delay and lead of a level's constraints, in picoseconds."""
    values = constraint_values(sdc, ("test_period", "test_control_delay"), build)
    period = round(values["test_period"] * 1000)
    delay = round(values["test_control_delay"] * 1000)
    lead = period - delay
    if lead <= 0:
        raise RuntimeError(f"{sdc}: test_period {values['test_period']} ns less test_control_delay "
                           f"{values['test_control_delay']} ns leaves no lead")
    if delay <= 0:
        raise RuntimeError(f"{sdc}: test_control_delay {values['test_control_delay']} ns does not follow the edge")
    return period, delay, lead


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

def write_bench_files(build, module, chains, settings, test_mode, protocol, watched):
    scan_in, scan_out = settings["SCAN_IN"], settings["SCAN_OUT"]
    width = len(module.bits(scan_in))
    with open(os.path.join(build, "scan_chains.svh"), "w") as out:
        out.write(f"localparam int SCAN_WIDTH = {width};\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write("localparam int CHAIN_PORT [CHAINS] = '{%s};\n" % ", ".join(str(c[0]) for c in chains))
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(c[1]) for c in chains))
        out.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n"
                  % ", ".join(str(c[2] % 2) for c in chains))
    with open(os.path.join(build, "scan_protocol.svh"), "w") as out:
        for name, value in protocol.items():
            out.write(f"localparam longint {name} = {value};\n")
        out.write(f"localparam int WATCHED = {len(watched)};\n")
        out.write("localparam longint WATCH_LEAD_PS [WATCHED] = '{%s};\n"
                  % ", ".join(str(lead) for name, expression, lead in watched))
        out.write("localparam string WATCH_NAME [WATCHED] = '{%s};\n"
                  % ", ".join(f'"{name}"' for name, expression, lead in watched))
    held_high = {settings["RESET_PORT"]}
    lines = []
    for name, kind in module.ports:
        if name == settings["CLOCK_PORT"]:
            value = "clk"
        elif name == scan_in:
            value = "scan_in"
        elif name == scan_out:
            value = "scan_out"
        elif name == settings["SCAN_ENABLE"]:
            value = "scan_en"
        elif name == test_mode:
            value = "test_mode"
        elif kind != "input":
            value = ""
        elif name in held_high:
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    .{name}({value})")
    with open(os.path.join(build, "scan_dut.svh"), "w") as out:
        out.write(f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n\n")
        for index, (name, expression, lead) in enumerate(watched):
            out.write(f"  assign watched[{index}] = {expression};\n")


def hierarchical(*names):
    """Hierarchical reference, with escaped names where needed."""
    return ".".join(name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} " for name in names)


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
                        help="netlist of a hardened block that the level instantiates; its chains are then shifted "
                             "too, and the control lead at its pins is taken from constraints/BLOCK.sdc")
    parser.add_argument("--sdc", help="the level's constraints, which set test_period and test_control_delay "
                                      "(default constraints/LEVEL.sdc)")
    parser.add_argument("--control-lead", type=float, metavar="NS",
                        help="let scan_en fall this long before the capture edge, in place of the latest time "
                             "that the constraints allow")
    parser.add_argument("--test-mode", default="test_mode", help="test mode port, held high")
    parser.add_argument("--build", help="work folder (default build/checks/scan_shift/LEVEL)")
    parser.add_argument("--cells", help="folder of the converted cell models (default the work folder)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    args = parser.parse_args()
    build = os.path.abspath(args.build or os.path.join(ROOT, "build", "checks", "scan_shift", args.level))
    os.makedirs(build, exist_ok=True)
    started = time.time()

    # Take the test controls' timing from the level's constraints
    try:
        settings = level_settings(args.level, build)
        say(f"scan shift: level {args.level}, netlist {args.netlist}")
        sdc = os.path.abspath(args.sdc) if args.sdc else os.path.join(ROOT, "constraints", f"{args.level}.sdc")
        period, delay, lead = control_timing(sdc, build)
        say(f"test controls in {sdc}: test period {period} ps, a change at most {delay} ps after an active edge, "
            f"so at least {lead} ps before the next")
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

    # Watch the test controls at the level's ports, and at each block's pins against the block's own lead
    controls = (settings["SCAN_ENABLE"], args.test_mode)
    watched = []
    try:
        for port, bench_signal in zip(controls, ("scan_en", "test_mode")):
            if port not in dict(module.ports):
                raise RuntimeError(f"{args.level} has no port {port}")
            watched.append((port, bench_signal, lead))
        block_leads = {}
        for instance, block in blocks:
            if block.name not in block_leads:
                block_sdc = os.path.join(ROOT, "constraints", f"{block.name}.sdc")
                block_leads[block.name] = control_timing(block_sdc, build)[2]
                say(f"test controls at the pins of {block.name}: at least {block_leads[block.name]} ps before "
                    f"an active edge, from {block_sdc}")
            for port in controls:
                if port not in dict(block.ports):
                    raise RuntimeError(f"{block.name} has no port {port}")
                watched.append((f"{instance}/{port}", hierarchical("dut", instance, port), block_leads[block.name]))
    except (OSError, RuntimeError) as error:
        say(f"scan shift FAIL: {error}")
        return 1

    # Drive scan_en at the latest time that the constraints allow, or as late as --control-lead says
    control_lead = 0
    if args.control_lead is not None:
        control_lead = round(args.control_lead * 1000)
        if not 0 < control_lead < period:
            say(f"scan shift FAIL: --control-lead {args.control_lead} ns lies outside the test period")
            return 1
        say(f"scan_en will fall {control_lead} ps before the capture edge (--control-lead), "
            f"where the constraints ask for at least {lead} ps")
    else:
        say(f"scan_en will fall {delay} ps after the edge before the capture edge, {lead} ps ahead of it")
    say(f"scan_en will rise {delay} ps after the capture edge; test_mode stays high")
    protocol = {"PERIOD_PS": period, "CONTROL_DELAY_PS": delay, "CONTROL_LEAD_PS": control_lead}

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
    write_bench_files(build, module, chains, settings, args.test_mode, protocol, watched)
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

    # Run the simulation, passing its progress on as it comes
    log = os.path.join(build, "scan_shift.log")
    say(f"simulating {len(chains)} chains, log in {log}")
    simulation_started = time.time()
    shown = re.compile(r"(chain \d+: \d+ of|ERROR|shifting|cycle|pattern|scan_en|capture|SCAN SHIFT)")
    lines = []
    expired = threading.Event()
    try:
        process = subprocess.Popen([os.path.join(ROOT, "tools", "four_state.sh"), "--no-timing", file_list,
                                    "scan_shift_tb"], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
    except OSError as error:
        say(f"scan shift FAIL: cannot start the simulator: {error}")
        return 1

    def stop():
        expired.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(args.timeout, stop)
    timer.start()
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            lines.append(line.rstrip("\n"))
            if shown.match(lines[-1]):
                say(lines[-1])
    status = process.wait()
    timer.cancel()
    if expired.is_set():
        say(f"scan shift FAIL: simulation timed out after {args.timeout} s")
        return 1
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
    say(f"scan shift PASS: {args.level}, {len(chains)} chains, two patterns around a capture, "
        f"every control change at least its lead before the next edge, {total:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
