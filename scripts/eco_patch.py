#!/usr/bin/env python3
"""Functional ECO patch from the routed netlist and a new synthesis"""

import argparse
import collections
import fnmatch
import math
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import def_reader  # noqa: E402

sys.setrecursionlimit(200000)


def say(text):
    print(f"eco patch: {text}", flush=True)


# Liberty

def block_end(text, start):
    """Index just past the brace group that opens at or after start"""
    depth = 0
    index = text.index("{", start)
    while True:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def groups(text, kind):
    """Name and body of each group of a kind at any depth"""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*{{", text):
        found.append((match.group(1), text[match.end() - 1:block_end(text, match.end() - 1)]))
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.next_state = None
        self.state_outputs = {}
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*{", text):
            end = block_end(text, match.end() - 1)
            body = text[match.end() - 1:end]
            cell = Cell(match.group(1))
            for _, group in groups(body, "test_cell"):
                body = body.replace(group, "{}")
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for name, group in groups(body, "bus"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
                cell.directions[name] = direction.group(1) if direction else "input"
            for name, group in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
                if direction and not name.startswith("int_"):
                    cell.directions[name] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                if function and direction and direction.group(1) == "output":
                    state = function.group(1).strip()
                    if state in ("IQ", "IQN"):
                        cell.state_outputs[name] = state
                    else:
                        cell.functions[name] = function.group(1)
            for _, group in groups(body, "ff"):
                cell.next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group).group(1)
            cells.setdefault(cell.name, cell)
    return cells


def compile_function(text):
    """A Liberty function as Python source over the dictionary v and the mask M"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "(":
            value = disjunction()
            take()
        elif token == "!":
            value = f"(M ^ {atom()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = atom()
        while peek() == "^":
            take()
            value = f"({value} ^ {atom()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    return disjunction()


# Netlists

class Netlist:
    """Cells, their pin nets and the ports of one flat netlist"""

    def __init__(self):
        self.cells = {}
        self.inputs = []
        self.outputs = []

    def net_pins(self):
        pins = collections.defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                pins[net].append((name, pin))
        return pins


def read_def_netlist(path):
    design = def_reader.read(path)
    netlist = Netlist()
    for name, component in design.components.items():
        netlist.cells[name] = (component.master, {})
    for net, pins in design.nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                continue
            netlist.cells[owner][1][pin] = net
    for name, pin in design.pins.items():
        if pin.use not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
            continue
        (netlist.inputs if pin.direction == "INPUT" else netlist.outputs).append((name, pin.net))
    return netlist, design


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_verilog_netlist(path, cells):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    netlist = Netlist()
    widths = {}
    for kind, msb, lsb, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in names.split(","):
            name = unescape(name)
            bits = [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)] if msb else [name]
            widths[name] = bits
            for bit in bits:
                (netlist.inputs if kind == "input" else netlist.outputs).append((bit, bit))
    for left, right in re.findall(r"\bassign\s+(\S+(?:\s+)?)\s*=\s*([^;]+);", text):
        netlist.cells[f"assign:{unescape(left)}"] = ("=", {"A": net_name(right), "X": net_name(left)})
    body = re.search(r"\)\s*;(.*)endmodule", text, re.S).group(1)
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [item for item in re.split(r",(?![^\[]*\])", value.strip("{} ")) if item.strip()]
                for index, item in enumerate(items):
                    connections[f"{pin}[{len(items) - 1 - index}]"] = net_name(item)
            elif master in cells and pin not in cells[master].directions and pin + "[0]" not in str(cells[master].directions):
                connections[pin] = net_name(value)
            else:
                connections[pin] = net_name(value)
        netlist.cells[unescape(name)] = (master, connections)
    return netlist


def net_name(text):
    text = text.strip()
    if text in ("1'b0", "1'h0"):
        return "<const0>"
    if text in ("1'b1", "1'h1"):
        return "<const1>"
    return unescape(text).replace(" ", "")


# Simulation

class Model:
    """Cell functions, evaluation order and net values of one netlist"""

    def __init__(self, netlist, cells, constants, words):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.bits = 64 * words
        self.mask = (1 << self.bits) - 1
        self.compiled = {}
        self.pins = netlist.net_pins()
        self.drivers = {}
        for net, pins in self.pins.items():
            for owner, pin in pins:
                if self.direction(owner, pin) == "output":
                    self.drivers[net] = (owner, pin)
        self.input_ports = dict(netlist.inputs)
        for name, net in netlist.inputs:
            self.drivers[net] = ("PORT", name)

    def master(self, owner):
        return self.netlist.cells[owner][0]

    def direction(self, owner, pin):
        master = self.master(owner)
        if master == "=":
            return "output" if pin == "X" else "input"
        cell = self.cells.get(master)
        if cell is None:
            raise RuntimeError(f"no Liberty cell {master} for {owner}")
        base = pin.split("[")[0]
        return cell.directions.get(pin, cell.directions.get(base, "input"))

    def kind(self, owner):
        master, connections = self.netlist.cells[owner]
        if master == "=":
            return "logic"
        cell = self.cells.get(master)
        if cell is None:
            if connections:
                raise RuntimeError(f"no Liberty cell {master} for {owner}")
            return "other"
        if cell.next_state:
            return "flop"
        if cell.clock_gate:
            return "gate"
        if cell.functions:
            return "logic"
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        return "macro" if outputs else "other"

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = "X" if master == "=" else None
            source = "v['A']" if text else compile_function(self.cells[master].functions[pin])
            self.compiled[key] = eval(f"lambda v, M: {source}")
        return self.compiled[key]

    def next_state(self, master):
        key = (master, "<next>")
        if key not in self.compiled:
            self.compiled[key] = eval(f"lambda v, M: {compile_function(self.cells[master].next_state)}")
        return self.compiled[key]

    def simulate(self, seed, zero=()):
        """Random words at the ports, register outputs and macro outputs; every net's value"""
        values = {"<const0>": 0, "<const1>": self.mask}
        buses = {}

        # Draw each bus as a whole in every pattern: fair bits, rare ones, rare zeros or a number below 16,
        # so that address decoders and counters near zero are reached too
        def word(key):
            kind, name = key.split(":", 1)
            match = re.match(r"(.*)\[(\d+)\]$", re.sub(r"\$.*", "", name))
            bus, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
            if (kind, bus) not in buses:
                draw = random.Random(f"{seed}:{kind}:{bus}")
                first, second = draw.getrandbits(self.bits), draw.getrandbits(self.bits)
                buses[(kind, bus)] = (~first & ~second & self.mask, ~first & second & self.mask, first & ~second & self.mask,
                                      first & second)
            fair, ones, zeros, small = buses[(kind, bus)]
            draw = random.Random(f"{seed}:{key}")
            words = [draw.getrandbits(self.bits) for _ in range(9)]
            rare = words[1] & words[2] & words[3] & words[4]
            common = self.mask ^ (words[5] & words[6] & words[7] & words[8])
            number = words[0] if bit < 4 else 0
            return (words[0] & fair) | (rare & ones) | (common & zeros) | (number & small)

        for name, net in self.netlist.inputs:
            if name in self.constants:
                values[net] = self.mask if self.constants[name] else 0
            else:
                values[net] = word(f"port:{name}")
        logic = []
        for owner, (master, connections) in self.netlist.cells.items():
            kind = self.kind(owner)
            if kind == "flop":
                state = 0 if owner in zero else word(f"flop:{owner}")
                for pin, output in self.cells[master].state_outputs.items():
                    if pin in connections:
                        values[connections[pin]] = state if output == "IQ" else self.mask ^ state
            elif kind in ("macro", "gate"):
                for pin, net in connections.items():
                    if self.direction(owner, pin) == "output":
                        values[net] = word(f"macro:{owner}/{pin}")
            elif kind == "logic":
                logic.append(owner)

        # Evaluate the logic in order of its inputs
        waiting = {}
        ready = collections.deque()
        loads = collections.defaultdict(list)
        for owner in logic:
            master, connections = self.netlist.cells[owner]
            inputs = {net for pin, net in connections.items() if self.direction(owner, pin) == "input"}
            pending = {net for net in inputs if net not in values and net in self.drivers}
            for net in inputs:
                if net not in values and net not in self.drivers:
                    values[net] = 0
            waiting[owner] = len(pending)
            for net in pending:
                loads[net].append(owner)
            if not pending:
                ready.append(owner)
        done = 0
        while ready:
            owner = ready.popleft()
            done += 1
            master, connections = self.netlist.cells[owner]
            v = {pin: values[net] for pin, net in connections.items() if self.direction(owner, pin) == "input"}
            for pin, net in connections.items():
                if self.direction(owner, pin) != "output":
                    continue
                values[net] = self.function(master, pin)(v, self.mask) if master != "=" else v["A"]
                for load in loads.pop(net, []):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        if done != len(logic):
            stuck = [owner for owner in logic if waiting[owner] > 0][:5]
            raise RuntimeError(f"combinational loop or undriven logic at {', '.join(stuck)}")
        self.order = list(values)
        return values

    def clock_enable(self, net, values, seen=None):
        """Enable that the clock gates ahead of a clock net give, all ones for a free clock"""
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "PORT":
            return self.mask
        owner, pin = driver
        master, connections = self.netlist.cells[owner]
        if self.kind(owner) == "gate":
            enable = values.get(connections.get("GATE"), 0)
            if "SCE" in connections:
                enable |= values.get(connections["SCE"], 0)
            return enable & self.clock_enable(connections["CLK"], values)
        inputs = [connections[p] for p in connections if self.direction(owner, p) == "input"]
        if len(inputs) == 1:
            return self.clock_enable(inputs[0], values)
        return self.mask

    def clock_gate_of(self, net):
        """The clock gate instance ahead of a clock net, or None"""
        driver = self.drivers.get(net)
        while driver and driver[0] != "PORT":
            owner, pin = driver
            if self.kind(owner) == "gate":
                return owner
            connections = self.netlist.cells[owner][1]
            inputs = [connections[p] for p in connections if self.direction(owner, p) == "input"]
            if len(inputs) != 1:
                return None
            driver = self.drivers.get(inputs[0])
        return None

    def endpoints(self, values, ignored=()):
        """Next state of every register with its clock enable, inputs of every macro, and the outputs"""
        result = {}
        for owner, (master, connections) in self.netlist.cells.items():
            kind = self.kind(owner)
            if kind == "flop":
                v = collections.defaultdict(int, {pin: values.get(net, 0) for pin, net in connections.items()})
                state = values.get(connections.get("Q", connections.get("Q_N")), 0)
                if "Q" not in connections and "Q_N" in connections:
                    state ^= self.mask
                enable = self.clock_enable(connections["CLK"], values)
                result[f"register {owner}"] = (enable & self.next_state(master)(v, self.mask)) | (~enable & state & self.mask)
            elif kind == "macro":
                for pin, net in connections.items():
                    if self.direction(owner, pin) == "input" and not any(fnmatch.fnmatchcase(pin, pattern) for pattern in ignored):
                        result[f"macro {owner}/{pin}"] = values.get(net, 0)
        for name, net in self.netlist.outputs:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in ignored):
                result[f"output {name}"] = values.get(net, 0)
        return result

    def clock_nets(self):
        """Nets of the clock tree: every net from a clock pin back to the clock port"""
        nets = set()
        pending = [net for owner, (master, connections) in self.netlist.cells.items()
                   for pin, net in connections.items() if pin in ("CLK", "A_CLK") or pin.endswith("clk")]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.drivers.get(net)
            if driver and driver[0] != "PORT":
                connections = self.netlist.cells[driver[0]][1]
                if self.kind(driver[0]) == "gate":
                    pending.append(connections["CLK"])
                elif self.kind(driver[0]) == "logic":
                    pending += [connections[p] for p in connections if self.direction(driver[0], p) == "input"]
        return nets


# The patch

def rank(model, net):
    """Preference among equal nets: registers and logic, then buffers, then ports, then delay cells"""
    driver = model.drivers.get(net)
    if driver is None:
        return 9
    if driver[0] == "PORT":
        return 3
    master = model.master(driver[0])
    if master.startswith("sg13g2_dlygate"):
        return 4
    if re.match(r"sg13g2_buf_", master):
        return 2
    return 0 if model.kind(driver[0]) in ("flop", "macro") else 1


def cone_cells(netlist, model, starts):
    """Logic cells in the fan-in cones of some input pins, up to registers, macros and ports"""
    cells = set()
    pending = [pin if owner == "PORT" else netlist.cells[owner][1].get(pin) for owner, pin in starts]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = model.drivers.get(net)
        if not driver or driver[0] == "PORT" or model.kind(driver[0]) != "logic":
            continue
        cells.add(driver[0])
        connections = netlist.cells[driver[0]][1]
        pending += [n for p, n in connections.items() if model.direction(driver[0], p) == "input"]
    return cells


def shared_starts(netlist, model, changed):
    """Functional inputs of every unchanged register, every clock gate, every macro and every output"""
    starts = []
    for owner, (master, connections) in netlist.cells.items():
        kind = model.kind(owner)
        if kind == "flop" and owner not in changed:
            starts += [(owner, pin) for pin in connections if pin in ("D", "SCE", "SCD", "RESET_B")]
        elif kind == "flop":
            starts += [(owner, pin) for pin in connections if pin in ("SCE", "SCD", "RESET_B")]
        elif kind in ("gate", "macro"):
            starts += [(owner, pin) for pin in connections if model.direction(owner, pin) == "input"]
    return starts + [("PORT", net) for _, net in netlist.outputs]


def downstream(netlist, model, starts, within):
    """Output nets of some cells and of every cell of a set that they reach"""
    nets = set()
    pending = list(starts)
    seen = set()
    while pending:
        owner = pending.pop()
        if owner in seen:
            continue
        seen.add(owner)
        for pin, net in netlist.cells[owner][1].items():
            if model.direction(owner, pin) == "output":
                nets.add(net)
                pending += [load for load, _ in model.pins[net] if load in within]
    return nets


def patched_netlist(old, removed, disconnects, added_cells, connected):
    patched = Netlist()
    patched.inputs, patched.outputs = old.inputs, old.outputs
    for owner, (master, connections) in old.cells.items():
        if owner not in removed:
            patched.cells[owner] = (master, dict(connections))
    for owner, pin in disconnects:
        if owner in patched.cells:
            patched.cells[owner][1].pop(pin, None)
    for cell, master in added_cells.items():
        patched.cells[cell] = (master, {})
    for cell, pins in connected.items():
        if cell in patched.cells:
            patched.cells[cell][1].update(pins)
    return patched


def compare(old, disconnects, added_cells, connected, cells, constants, args, reference, seed):
    """Endpoints of the patched design that differ from the new synthesis's"""
    patched = patched_netlist(old, set(), disconnects, added_cells, connected)
    model = Model(patched, cells, constants, args.words)
    ends = model.endpoints(model.simulate(seed), args.ignore_pins)
    return [key for key in reference if key in ends and ends[key] != reference[key]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the routed design")
    parser.add_argument("--netlist", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=0 or PORT=1 in the functional mode")
    parser.add_argument("--scan-flop", required=True, help="NEW_MASTER:SCAN_MASTER pairs", nargs="+")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-chains", nargs="+", required=True, help="indexes of the level's own chains")
    parser.add_argument("--ignore-pins", nargs="*", default=[], help="macro pins and outputs that only the layout connects, and clocks")
    parser.add_argument("--fanout-limit", type=int, default=8, help="the library's fanout limit, clock nets included")
    parser.add_argument("--tree-buffer", default="sg13g2_buf_2", help="buffer of the new registers' reset and scan enable")
    parser.add_argument("--cover-cells", type=int, default=4, help="most cells copied for a one-gate patch's cover")
    parser.add_argument("--cover-group", type=int, default=8, help="most changed registers of a unit that are patched one by one")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random patterns")
    parser.add_argument("--selftest", action="store_true", help="also see the check fail on a damaged patch")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    constants = {item.split("=")[0]: int(item.split("=")[1]) for item in args.constant}
    scan_masters = dict(item.split(":") for item in args.scan_flop)
    lines = []

    def note(text):
        say(text)
        lines.append(text)

    # Read both netlists
    old, design = read_def_netlist(args.def_path)
    new = read_verilog_netlist(args.netlist, cells)
    note(f"routed design {args.def_path}: {len(old.cells)} cells; new synthesis {args.netlist}: {len(new.cells)} cells")
    old_model = Model(old, cells, constants, args.words)
    new_model = Model(new, cells, constants, args.words)

    # Simulate both from the same register, port and macro values
    old_values = old_model.simulate(1)
    new_values = new_model.simulate(1)
    old_ends = old_model.endpoints(old_values, args.ignore_pins)
    new_ends = new_model.endpoints(new_values, args.ignore_pins)
    missing = sorted(set(old_ends) - set(new_ends))
    if missing:
        note(f"FAIL: {len(missing)} endpoints of the routed design are not in the new synthesis, such as {missing[:3]}")
        return 1
    changed = sorted(key for key in new_ends if key not in old_ends or old_ends[key] != new_ends[key])
    added_registers = [key.split(" ", 1)[1] for key in changed if key not in old_ends]
    note(f"{len(new_ends)} endpoints compared, {len(changed)} changed, {len(added_registers)} of them new registers")
    for key in changed:
        lines.append(f"  changed {key}")
    bad = [key for key in changed if not key.startswith("register ")]
    if bad:
        note(f"FAIL: the patch changes endpoints other than registers: {bad[:5]}")
        return 1

    # Index the routed design's nets by value, leaving out the clock tree and constant or nearly constant nets
    clock_nets = old_model.clock_nets()
    floor = old_model.bits // 200
    by_value = collections.defaultdict(list)
    for net, value in old_values.items():
        if net.startswith("<") or net in clock_nets:
            continue
        ones = bin(value).count("1")
        if min(ones, old_model.bits - ones) < floor:
            continue
        by_value[value].append(net)
    for value in by_value:
        by_value[value].sort(key=lambda net: (rank(old_model, net), net))

    added_cells = {}
    added_nets = set()
    connected = collections.defaultdict(dict)
    copied = {}
    new_register_nets = {}

    # Name the new registers' outputs first, so that cones that read them stop there
    for name in added_registers:
        master, connections = new.cells[name]
        for pin in cells[master].state_outputs:
            if pin in connections:
                new_register_nets[connections[pin]] = connections[pin]

    extra_loads = collections.Counter()

    def load_count(net):
        return extra_loads[net] + sum(1 for owner, pin in old_model.pins.get(net, []) if old_model.direction(owner, pin) == "input")

    def copy(net):
        """Database net with the value of a net of the new synthesis, copying its cone as needed"""
        if net in copied:
            return copied[net]
        if net.startswith("<const"):
            cell = f"eco_tie_{len(added_cells)}"
            tie, pin = ("sg13g2_tiehi", "L_HI") if net == "<const1>" else ("sg13g2_tielo", "L_LO")
            added_cells[cell] = tie
            copied[net] = f"{cell}_net"
            added_nets.add(copied[net])
            connected[cell][pin] = copied[net]
            return copied[net]
        if net in new_register_nets:
            copied[net] = net
            added_nets.add(net)
            return net
        driver = new_model.drivers.get(net)
        if driver and driver[0] == "PORT":
            candidates = by_value.get(new_values[net], [])
            copied[net] = candidates[0] if candidates else net
            return copied[net]
        if driver and new_model.kind(driver[0]) == "flop":
            old_connections = old.cells[driver[0]][1]
            pin = driver[1] if driver[1] in old_connections else "Q"
            copied[net] = old_connections[pin]
            return copied[net]
        value = new_values.get(net)
        if value is not None and value in by_value:
            free = [other for other in by_value[value] if load_count(other) < args.fanout_limit]
            copied[net] = (free or by_value[value])[0]
            extra_loads[copied[net]] += 1
            return copied[net]
        if driver is None:
            raise RuntimeError(f"net {net} of the new synthesis has no driver")
        owner, _ = driver
        master, connections = new.cells[owner]
        if master == "=":
            copied[net] = copy(connections["A"])
            return copied[net]
        if new_model.kind(owner) != "logic":
            raise RuntimeError(f"the cone of a changed register reaches {owner} ({master}), which the database lacks")
        cell = f"eco_{owner.strip('_')}"
        added_cells[cell] = master
        for pin, pin_net in connections.items():
            if new_model.direction(owner, pin) == "output":
                name = f"eco_{pin_net.strip('_')}"
                copied[pin_net] = name
                added_nets.add(name)
                connected[cell][pin] = name
        for pin, pin_net in connections.items():
            if new_model.direction(owner, pin) == "input":
                connected[cell][pin] = copy(pin_net)
        return copied[net]

    costs = {}

    def cost(net):
        """Cells that copying a net of the new synthesis would add"""
        if net in costs:
            return costs[net]
        costs[net] = 0
        driver = new_model.drivers.get(net)
        if net in copied or net in new_register_nets or new_values.get(net) in by_value or driver is None \
                or driver[0] == "PORT" or new_model.kind(driver[0]) != "logic":
            return 0
        connections = new.cells[driver[0]][1]
        costs[net] = 1 + sum(cost(n) for p, n in connections.items() if new_model.direction(driver[0], p) == "input")
        return costs[net]

    # Feed the new registers' reset and scan enable from a buffer of their own, since the planned trees' leaves
    # drive as many pins as the fanout limit allows; the buffer hangs on the nearest leaf with a pin to spare
    positions = {name: (component.x, component.y) for name, component in design.components.items()}
    leaves = {}

    def tree_leaf(net):
        prefix = re.sub(r"\d.*$", "", net)
        if net in leaves:
            return leaves[net]
        sinks = [owner for owner, pin in old_model.pins[net] if old_model.direction(owner, pin) == "input"]
        target = centre([positions[owner] for owner in sinks if owner in positions])
        spare = [other for other, pins in old_model.pins.items() if other.startswith(prefix) and other not in clock_nets
                 and len([1 for owner, pin in pins if old_model.direction(owner, pin) == "input"]) < args.fanout_limit
                 and old_model.drivers.get(other, ("PORT",))[0] in positions]
        if not spare:
            raise RuntimeError(f"no net of the tree {prefix}* has a pin to spare")
        source = min(spare, key=lambda other: math.dist(positions[old_model.drivers[other][0]], target))
        buffer = f"eco_{prefix.strip('_')}_buffer"
        added_cells[buffer] = args.tree_buffer
        leaves[net] = f"{buffer}_net"
        added_nets.add(leaves[net])
        connected[buffer] = {"A": source, "X": leaves[net]}
        note(f"tree leaf {leaves[net]}: {args.tree_buffer} on {source}, "
             f"{math.dist(positions[old_model.drivers[source][0]], target):.0f} um from the new registers' neighbours")
        return leaves[net]

    # Give each new register the scan flop, and the clock, reset and scan enable of its neighbour on the same gate
    for name in added_registers:
        master, connections = new.cells[name]
        if master not in scan_masters:
            note(f"FAIL: new register {name} is a {master}, which has no scan flop in --scan-flop")
            return 1
        enable = new_model.clock_enable(connections["CLK"], new_values)
        prefix = name.split(".")[0]
        siblings = {owner for owner, (_, other) in new.cells.items()
                    if other.get("CLK") == connections["CLK"] and new_model.kind(owner) == "flop"}
        neighbours = []
        for owner, (old_master, old_connections) in old.cells.items():
            if old_model.kind(owner) != "flop" or "SCE" not in old_connections:
                continue
            if owner in siblings:
                neighbours.append((0, owner))
            elif old_model.clock_enable(old_connections["CLK"], old_values) == enable:
                neighbours.append((1 if owner.startswith(prefix + ".") else 2, owner))
        if not neighbours:
            note(f"FAIL: no register of the routed design has the clock enable of {name}")
            return 1
        neighbour = min(neighbours)[1]
        neighbour_connections = old.cells[neighbour][1]
        added_cells[name] = scan_masters[master]
        connected[name]["CLK"] = neighbour_connections["CLK"]
        for pin in ("RESET_B", "SCE"):
            connected[name][pin] = tree_leaf(neighbour_connections[pin])
        connected[name]["Q"] = connections["Q"]
        clock_sinks = [1 for owner, pin in old_model.pins[neighbour_connections["CLK"]]
                       if old_model.direction(owner, pin) == "input"]
        clock_sinks += [1 for other in added_registers if connected[other].get("CLK") == neighbour_connections["CLK"]]
        if len(clock_sinks) > args.fanout_limit:
            note(f"FAIL: the clock net {neighbour_connections['CLK']} would drive {len(clock_sinks)} sinks")
            return 1
        gate = old_model.clock_gate_of(neighbour_connections["CLK"])
        note(f"new register {name}: {scan_masters[master]}, clock net {neighbour_connections['CLK']} of {neighbour}"
             f" (clock gate {gate or 'none'}), reset {neighbour_connections['RESET_B']}")

    # Patch each changed register with one gate ahead of its input where a net covers the change: its old input
    # raised by an OR, or lowered by a NOR with one inverted input. The cover is a database net, or a net of the new
    # synthesis whose cone is small. Such a net is often a rare decode, so nearly constant nets count here.
    disconnects = []
    existing = [key.split(" ", 1)[1] for key in changed if key.split(" ", 1)[1] in old.cells]
    for name in existing:
        enable_old = old_model.clock_enable(old.cells[name][1]["CLK"], old_values)
        if enable_old != new_model.clock_enable(new.cells[name][1]["CLK"], new_values):
            note(f"FAIL: register {name} has another clock enable in the new synthesis")
            return 1
    rare_index = collections.defaultdict(list)
    for net, value in old_values.items():
        if not net.startswith("<") and net not in clock_nets and value not in (0, old_model.mask):
            rare_index[value].append(net)
    for value in rare_index:
        rare_index[value].sort(key=lambda net: (rank(old_model, net), net))
    new_index = collections.defaultdict(list)
    for net, value in new_values.items():
        if not net.startswith("<") and value not in (0, old_model.mask) and value not in rare_index:
            new_index[value].append(net)
    # A cover must also fit on a second pattern set, since a rare decode can fit one by chance
    old_second = old_model.simulate(2)
    new_second = new_model.simulate(2)
    # Only units with few changed registers are patched register by register; a unit in which many change is
    # rectified where their cones meet
    units = collections.Counter(name.split(".")[0] for name in existing)
    unit_nets = {}
    plans = []
    for name in existing:
        if units[name.split(".")[0]] > args.cover_group:
            continue
        old_input = old.cells[name][1]["D"]
        new_input = new.cells[name][1]["D"]
        changes = []
        for was, wanted in ((old_values[old_input], new_values[new_input]), (old_second[old_input], new_second[new_input])):
            changes.append((wanted, wanted & ~was & old_model.mask, was & ~wanted & old_model.mask))
        if all(raised for _, raised, _ in changes) and not any(lowered for _, _, lowered in changes):
            def fits(value, second):
                return all(value_ & raised == raised and value_ & ~wanted & old_model.mask == 0
                           for value_, (wanted, raised, _) in zip((value, second), changes))
            master, pins = "sg13g2_or2_1", ("B", "A", "X")
        elif all(lowered for _, _, lowered in changes) and not any(raised for _, raised, _ in changes):
            def fits(value, second):
                return all(value_ & lowered == lowered and value_ & wanted == 0
                           for value_, (wanted, _, lowered) in zip((value, second), changes))
            master, pins = "sg13g2_nor2b_1", ("A", "B_N", "Y")
        else:
            continue
        found = [(0, rank(old_model, nets[0]), nets[0], True) for value, nets in rare_index.items()
                 if fits(value, old_second[nets[0]])]
        if not found:
            found = [(cost(nets[0]), 0, nets[0], False) for value, nets in new_index.items()
                     if fits(value, new_second[nets[0]])]
            found = [item for item in found if item[0] <= args.cover_cells]
        if found:
            _, _, cover, in_database = min(found)
            plans.append((name, master, pins, cover, in_database, None))
            continue
        # Else a database net gated by one new register's output
        pairs = [(rank(old_model, nets[0]), nets[0], register) for register in new_register_nets
                 for value, nets in rare_index.items()
                 if fits(value & new_values[register], old_second[nets[0]] & new_second[register])]
        if pairs:
            _, cover, register = min(pairs)
            plans.append((name, master, pins, cover, True, register))
            continue
        # Else two nets of the unit's input cones, such as a decode and its qualifier, with that register
        unit = name.split(".")[0]
        if unit not in unit_nets:
            members = [other for other in old.cells if other.startswith(unit + ".") and old_model.kind(other) == "flop"]
            unit_nets[unit] = sorted({net for cell in cone_cells(old, old_model, [(other, "D") for other in members])
                                      for pin, net in old.cells[cell][1].items()
                                      if old_model.direction(cell, pin) == "output" and net in old_values})
        needs = [raised if master == "sg13g2_or2_1" else lowered for _, raised, lowered in changes]
        wide = [net for net in unit_nets[unit]
                if old_values[net] & needs[0] == needs[0] and old_second[net] & needs[1] == needs[1]]
        triples = [(rank(old_model, first) + rank(old_model, second), first, second, register)
                   for register in new_register_nets for index, first in enumerate(wide) for second in wide[index + 1:]
                   if fits(old_values[first] & old_values[second] & new_values[register],
                           old_second[first] & old_second[second] & new_second[register])]
        if triples:
            _, first, second, register = min(triples)
            plans.append((name, master, pins, (first, second), True, register))

    patched_gates = set()
    for name, master, pins, cover, in_database, register in plans:
        old_input = old.cells[name][1]["D"]
        gate = f"eco_{name.split('$')[0].replace('.', '_').replace('[', '_').strip(']')}_patch"
        cover_net = cover if in_database or register else copy(cover)
        if register:
            cover_net = f"{gate}_cover_net"
            added_nets.add(cover_net)
            if isinstance(cover, tuple):
                added_cells[f"{gate}_cover"] = "sg13g2_and3_1"
                connected[f"{gate}_cover"] = {"A": cover[0], "B": cover[1], "C": copy(register), "X": cover_net}
                cover = f"{cover[0]} and {cover[1]}"
            else:
                added_cells[f"{gate}_cover"] = "sg13g2_and2_1"
                connected[f"{gate}_cover"] = {"A": cover, "B": copy(register), "X": cover_net}
            cover = f"{cover} and {register}"
        added_cells[gate] = master
        added_nets.add(f"{gate}_net")
        connected[gate] = {pins[0]: cover_net, pins[1]: old_input, pins[2]: f"{gate}_net"}
        disconnects.append((name, "D"))
        connected[name]["D"] = f"{gate}_net"
        patched_gates.add(name)
        lines.append(f"  register {name}: {master} on its input and {cover}")
    note(f"{len(patched_gates)} of {len(existing)} changed registers patched with one gate ahead of the input")
    existing = [name for name in existing if name not in patched_gates]

    # Rectify the others at the earliest nets that the new synthesis only modifies: a net of the new synthesis that
    # equals a database net while the new registers hold 0, and no database net otherwise, replaces that net at the
    # loads that feed changed registers alone
    held_values = new_model.simulate(1, zero=set(added_registers))
    modified = collections.defaultdict(list)
    for net, value in new_values.items():
        held = held_values.get(net)
        if held is None or held == value or value in by_value or held not in by_value:
            continue
        for old_net in by_value[held]:
            modified[old_net].append(net)
    cone = cone_cells(old, old_model, [(name, "D") for name in existing])
    shared = cone_cells(old, old_model, shared_starts(old, old_model, set(existing)))
    order = {net: index for index, net in enumerate(old_model.order)}
    covered = set()
    substituted = 0
    for old_net in sorted(modified, key=lambda net: order.get(net, -1)):
        if old_net in covered:
            continue
        loads = [(owner, pin) for owner, pin in old_model.pins[old_net]
                 if old_model.direction(owner, pin) == "input" and owner not in shared
                 and (owner in cone or (owner in existing and pin == "D"))]
        if not loads:
            continue
        replacement = min(modified[old_net], key=lambda net: (cost(net), net))
        target = copy(replacement)
        for owner, pin in loads:
            disconnects.append((owner, pin))
            connected[owner][pin] = target
        substituted += 1
        covered |= downstream(old, old_model, [owner for owner, _ in loads], cone)
    note(f"rectified at {substituted} nets, {len(added_cells) - len(added_registers)} cells copied for them")

    # Give each new register its data input, through a hold multiplexer where its gate opens more often
    for name in added_registers:
        connections = new.cells[name][1]
        enable_new = new_model.clock_enable(connections["CLK"], new_values)
        enable_old = old_model.clock_enable(connected[name]["CLK"], old_values)
        if enable_old == enable_new:
            connected[name]["D"] = copy(connections["D"])
            continue
        if enable_new & ~enable_old & old_model.mask:
            note(f"FAIL: the clock gate chosen for {name} is closed in some cycles in which the register loads")
            return 1
        gate = new_model.clock_gate_of(connections["CLK"])
        hold = f"eco_hold_{len(added_cells)}"
        added_cells[hold] = "sg13g2_mux2_1"
        connected[hold] = {"A0": connections["Q"], "A1": copy(connections["D"]), "S": copy(new.cells[gate][1]["GATE"]),
                           "X": f"{hold}_net"}
        added_nets.add(f"{hold}_net")
        connected[name]["D"] = f"{hold}_net"
        note(f"new register {name}: its clock gate opens more often than the new synthesis's, so it holds its value "
             f"through {hold}")

    # Copy the whole cone of each register that is still wrong
    still = set()
    for seed in (1, 2):
        reference = new_model.endpoints(new_model.simulate(seed), args.ignore_pins)
        still |= {key for key in compare(old, disconnects, added_cells, connected, cells, constants, args, reference, seed)
                  if key.split(" ", 1)[1] not in added_registers}
    for key in sorted(still):
        name = key.split(" ", 1)[1]
        if key.startswith("register ") and name in old.cells:
            if (name, "D") not in disconnects:
                disconnects.append((name, "D"))
            connected[name]["D"] = copy(new.cells[name][1]["D"])
            lines.append(f"  cone copied for {key}")
    note(f"{len(still)} changed registers take their whole cone")
    copied_cells = len(added_cells) - len(added_registers)

    # Sweep the gates that drive nothing once the changed registers read their new inputs
    loads = collections.defaultdict(set)
    for owner, (master, connections) in old.cells.items():
        for pin, net in connections.items():
            if old_model.direction(owner, pin) == "input" and not master.startswith("sg13g2_antenna"):
                loads[net].add((owner, pin))
    for owner, pin in disconnects:
        loads[old.cells[owner][1][pin]].discard((owner, pin))
    for cell, pins in connected.items():
        for pin, net in pins.items():
            if cell in old.cells and pin in old.cells[cell][1] and old.cells[cell][1][pin] == net:
                continue
            if cell in old.cells or added_cells.get(cell):
                loads[net].add((cell, pin))
    port_nets = {net for _, net in old.outputs}
    removed = set()
    pending = [old.cells[owner][1][pin] for owner, pin in disconnects]
    while pending:
        net = pending.pop()
        if loads[net] or net in port_nets or net in clock_nets:
            continue
        driver = old_model.drivers.get(net)
        if not driver or driver[0] == "PORT" or driver[0] in removed:
            continue
        owner = driver[0]
        if old_model.kind(owner) != "logic":
            continue
        master, connections = old.cells[owner]
        outputs = [n for p, n in connections.items() if old_model.direction(owner, p) == "output"]
        if any(loads[n] or n in port_nets for n in outputs):
            continue
        removed.add(owner)
        for p, n in connections.items():
            if old_model.direction(owner, p) == "input":
                loads[n].discard((owner, p))
                pending.append(n)
    removed_nets = {n for owner in removed for p, n in old.cells[owner][1].items()
                    if old_model.direction(owner, p) == "output"}
    diodes = {owner for owner, (master, connections) in old.cells.items()
              if master.startswith("sg13g2_antenna") and set(connections.values()) & removed_nets}
    removed |= diodes

    # Stitch the new registers into the nearest chain of the level's own
    positions = {name: (component.x, component.y) for name, component in design.components.items()}
    chain_edits = stitch(old, old_model, design, added_registers, connected, positions, args, note)
    if chain_edits is None:
        return 1
    disconnects += chain_edits

    # Place each new cell at the centre of the cells that it joins
    net_cells = collections.defaultdict(set)
    for owner, (master, connections) in old.cells.items():
        if owner in removed:
            continue
        for pin, net in connections.items():
            if (owner, pin) not in disconnects:
                net_cells[net].add(owner)
    for cell, pins in connected.items():
        for net in pins.values():
            net_cells[net].add(cell)
    places = {}
    for cell in added_cells:
        anchors = [positions[other] for net in connected[cell].values() for other in net_cells[net]
                   if other in positions and other not in added_cells and len(net_cells[net]) < 64]
        places[cell] = centre(anchors) if anchors else None
    for _ in range(30):
        for cell in added_cells:
            points = [positions.get(other, places.get(other)) for net in connected[cell].values()
                      for other in net_cells[net] if other != cell and len(net_cells[net]) < 64]
            points = [point for point in points if point]
            if points:
                places[cell] = centre(points)
    unplaced = [cell for cell, place in places.items() if place is None]
    if unplaced:
        note(f"FAIL: no place for {', '.join(unplaced[:5])}")
        return 1

    # Check the patched design against the new synthesis on a third pattern set
    for owner in removed:
        connected.pop(owner, None)
    disconnects = [(owner, pin) for owner, pin in disconnects if owner not in removed]
    patched = patched_netlist(old, removed, disconnects, added_cells, connected)
    patched_model = Model(patched, cells, constants, args.words)
    patched_ends = patched_model.endpoints(patched_model.simulate(3), args.ignore_pins)
    new_check = new_model.endpoints(new_model.simulate(3), args.ignore_pins)
    differ = sorted(key for key in new_check if patched_ends.get(key) != new_check[key])
    note(f"check of the patched design against the new synthesis: {len(new_check)} endpoints, {len(differ)} differ")
    if differ:
        for key in differ[:20]:
            lines.append(f"  differs {key}")
        note("FAIL: the patched design does not match the new synthesis")
        write_report(args.report, lines)
        return 1

    # The check must fail on a patch with one connection of each changed register left out
    if args.selftest:
        for name in [key.split(" ", 1)[1] for key in changed if "D" in connected.get(key.split(" ", 1)[1], {})][:1]:
            damaged = {cell: dict(pins) for cell, pins in connected.items()}
            damaged[name].pop("D", None)
            model = Model(patched_netlist(old, removed, disconnects + [(name, "D")], added_cells, damaged), cells,
                          constants, args.words)
            ends = model.endpoints(model.simulate(3), args.ignore_pins)
            if ends.get(f"register {name}") == new_check[f"register {name}"]:
                note(f"selftest FAIL: the check passes with the data input of {name} left open")
                return 1
            note(f"selftest PASS: the check fails with the data input of {name} left open")
            break

    # Nets whose pins change
    touched = set(added_nets)
    for owner, pin in disconnects:
        touched.add(old.cells[owner][1][pin])
    for cell, pins in connected.items():
        for pin, net in pins.items():
            if cell not in old.cells or old.cells[cell][1].get(pin) != net:
                touched.add(net)
    for owner in removed:
        for pin, net in old.cells[owner][1].items():
            if old_model.direction(owner, pin) == "input":
                touched.add(net)
    touched -= removed_nets

    # Write the edits in the order that the layout script applies them. A new name keeps its brackets escaped,
    # as the database holds the names that synthesis escaped, so that netlist and parasitics name it alike.
    def named(name):
        return name.replace("[", "\\[").replace("]", "\\]") if name in added_cells or name in added_nets else name

    with open(args.edits, "w") as out:
        for owner, pin in disconnects:
            out.write(f"disconnect\t{owner}\t{pin}\n")
        for owner in sorted(removed):
            out.write(f"remove_cell\t{owner}\n")
        for net in sorted(removed_nets):
            out.write(f"remove_net\t{net}\n")
        for net in sorted(added_nets):
            out.write(f"add_net\t{named(net)}\n")
        for cell, master in sorted(added_cells.items()):
            x, y = places[cell]
            out.write(f"add_cell\t{named(cell)}\t{master}\t{x:.3f}\t{y:.3f}\n")
        for cell in sorted(connected):
            for pin, net in sorted(connected[cell].items()):
                if cell in old.cells and old.cells[cell][1].get(pin) == net and (cell, pin) not in disconnects:
                    continue
                out.write(f"connect\t{named(cell)}\t{pin}\t{named(net)}\n")
        for net in sorted(touched):
            out.write(f"reroute\t{named(net)}\n")

    masters = collections.Counter(added_cells.values())
    note(f"cells added {len(added_cells)} ({copied_cells} copied from the cones, {len(added_registers)} registers): "
         + ", ".join(f"{count} {master}" for master, count in masters.most_common()))
    note(f"cells removed {len(removed)} ({len(diodes)} antenna diodes on removed nets): "
         + ", ".join(f"{count} {master}" for master, count in
                     collections.Counter(old.cells[owner][0] for owner in removed).most_common(12)))
    note(f"nets added {len(added_nets)}, removed {len(removed_nets)}, to route again {len(touched)}")
    note(f"edits in {args.edits}")
    write_report(args.report, lines)
    return 0


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def stitch(old, model, design, added_registers, connected, positions, args, note):
    """Put the new registers into the nearest chain of the level's own, between two of its registers"""
    if not added_registers:
        return []
    scan_flops = [owner for owner, (master, connections) in old.cells.items() if "SCD" in connections]

    # Trace each own chain from its port through the registers' scan inputs
    followers = {}
    for owner in scan_flops:
        net = old.cells[owner][1]["SCD"]
        while True:
            driver = model.drivers.get(net)
            if driver is None:
                break
            if driver[0] == "PORT":
                followers[("PORT", driver[1])] = owner
                break
            if model.kind(driver[0]) == "flop":
                followers[driver[0]] = owner
                break
            inputs = [n for p, n in old.cells[driver[0]][1].items() if model.direction(driver[0], p) == "input"]
            if len(inputs) != 1:
                break
            net = inputs[0]
    members = []
    for chain in args.scan_chains:
        current = followers.get(("PORT", f"{args.scan_in}[{chain}]"))
        while current is not None and current in old.cells:
            members.append(current)
            current = followers.get(current)
    if not members:
        note("FAIL: no register found on the level's own chains")
        return None

    # Insert after the chain register nearest the new registers' neighbours
    clock_neighbours = [owner for owner in scan_flops
                        if old.cells[owner][1]["CLK"] == connected[added_registers[0]]["CLK"]]
    if not clock_neighbours:
        note(f"FAIL: no register shares the clock net of {added_registers[0]}")
        return None
    target = centre([positions[owner] for owner in clock_neighbours])
    before = min(members, key=lambda owner: math.dist(positions[owner], target))
    after = followers.get(before)
    if after is None:
        note(f"FAIL: register {before} has no follower on its chain")
        return None
    scan_net = old.cells[after][1]["SCD"]
    chain = list(added_registers)
    connected[chain[0]]["SCD"] = scan_net
    for previous, current in zip(chain, chain[1:]):
        connected[current]["SCD"] = connected[previous]["Q"]
    connected[after]["SCD"] = connected[chain[-1]]["Q"]
    note(f"scan: {len(chain)} registers stitched between {before} and {after}, on the net {scan_net}")
    return [(after, "SCD")]


def write_report(path, lines):
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
