#!/usr/bin/env python3
"""Partition port loads and input transitions from the top"""

import argparse
import bisect
import csv
import math
import pathlib
import re
import sys

# Port groups of the partition's constraints
GROUPS = {
    "partial_out": "output",
    "partial_pass_out": "output",
    "broadcast_pass_out": "output",
    "scan_out": "output",
    "clk": "input",
    "broadcast_in": "input",
    "broadcast_pass_in": "input",
    "partial_pass_in": "input",
    "rst_n": "input",
    "scan_en": "input",
    "test_mode": "input",
    "scan_in": "input",
}
LOAD_STEP_PF = 0.005
TABLE_COLUMNS = ("instance", "pin", "direction", "load_pf", "wire_pf", "transition_ns", "driver", "driver_cell")
# A driving cell without -input_transition switches its input in zero time in the timer, and the Liberty
# gives no default input transition, so the tables are read at 0 ns and extrapolated.
DRIVER_INPUT_TRANSITION = 0.0
# Each group's band: a load up to the top's worst net with this margin, rounded up to the load step, and a
# driving cell's transition up to this far above the top's worst. A value beyond its band is reported with
# its reason, not failed.
LOAD_MARGIN = 1.25
TRANSITION_MARGIN = 1.25
# Kit buffers from weakest to strongest, for the reason a driving cell's transition lies above its band
KIT_BUFFERS = ("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def braced(text, start):
    """Body of the group whose opening brace is the first one at or after start"""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",")]


class Liberty:
    def __init__(self, path):
        self.path = path
        self.text = pathlib.Path(path).read_text()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", self.text):
            body = braced(self.text, match.start())
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
            indices = {name: numbers(values) for name, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
            self.templates[match.group(1)] = (variables, indices)

    def table(self, body, kind):
        match = re.search(kind + r"\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)
        if not match:
            raise ValueError(f"no {kind} table")
        variables, indices = self.templates.get(match.group(1), ({}, {}))
        table = braced(body, match.start())
        indices = dict(indices)
        indices.update({name: numbers(values) for name, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', table)})
        values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))] if values else []
        if variables.get("variable_1") == "input_net_transition" and variables.get("variable_2") == "total_output_net_capacitance":
            return indices["index_1"], indices["index_2"], rows
        if variables.get("variable_1") == "total_output_net_capacitance" and variables.get("variable_2") == "input_net_transition":
            return indices["index_2"], indices["index_1"], [list(column) for column in zip(*rows)]
        raise ValueError(f"table {match.group(1)} is not indexed by input transition and load")

    def output_transition(self, cell, pin, load):
        """Worst of the rise and fall transitions at the cell's output pin on the given load, in ns"""
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", self.text)
        if not match:
            raise ValueError(f"{cell} is not in {self.path}")
        body = braced(self.text, match.start())
        match = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", body)
        if not match:
            raise ValueError(f"{cell} has no pin {pin}")
        body = braced(body, match.start())
        return max(interpolate(self.table(body, kind), DRIVER_INPUT_TRANSITION, load)
                   for kind in ("rise_transition", "fall_transition"))


def interpolate(table, transition, load):
    """Bilinear lookup, extrapolated linearly beyond the table's edges"""
    transitions, loads, rows = table

    def bracket(axis, value):
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_fraction = bracket(transitions, transition)
    column, column_fraction = bracket(loads, load)
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_fraction
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_fraction
    return low + (high - low) * row_fraction


PORTS = r"\[get_ports (?:\{([^}]*)\}|([\w\[\]*]+))\]"


def port_groups(text):
    """Port groups that a get_ports call names, such as broadcast_in from {broadcast_in[*] rst_n}"""
    return [name for name in re.findall(r"(\w+)(?:\[\*\])?", text)]


def read_constraints(path):
    """Each group's set_load and driving cell, the last command of the file winning as in the timer"""
    text = pathlib.Path(path).read_text()
    variables = {}
    loads = {}
    drivers = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        match = re.fullmatch(r"set (\w+) " + PORTS, line)
        if match:
            variables[match.group(1)] = port_groups(match.group(2) or match.group(3))
            continue
        if not re.match(r"(set_load|set_driving_cell)\b", line):
            continue
        match = re.fullmatch(r"(set_load ([0-9.]+)|set_driving_cell -lib_cell (\w+) -pin (\w+)) "
                             r"(?:" + PORTS + r"|\$(\w+))", line)
        if not match:
            raise ValueError(f"{path}:{number}: unreadable port condition: {line}")
        if match.group(7):
            if match.group(7) not in variables:
                raise ValueError(f"{path}:{number}: ${match.group(7)} is not a port list set above")
            groups = variables[match.group(7)]
        else:
            groups = port_groups(match.group(5) or match.group(6))
        for name in groups:
            if name not in GROUPS:
                raise ValueError(f"{path}:{number}: {name} is in no port group")
            if match.group(2):
                loads[name] = float(match.group(2))
            else:
                drivers[name] = (match.group(3), match.group(4))
    return loads, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="pin table of flow/rossano_bf/boundary.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", help="partition constraints whose loads and transitions must cover the top's")
    parser.add_argument("--liberty", help="slow corner Liberty of the driving cells, needed with --sdc")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    # Read every partition pin's figures
    path = pathlib.Path(args.table)
    if not path.is_file():
        sys.exit(f"boundary: {path} is missing")
    worst = {}
    pins = 0
    with path.open() as stream:
        reader = csv.DictReader(stream)
        if tuple(reader.fieldnames or ()) != TABLE_COLUMNS:
            sys.exit(f"boundary: {path} has columns {reader.fieldnames}, not {list(TABLE_COLUMNS)}")
        for row in reader:
            if None in row or any(row[column] in (None, "") for column in TABLE_COLUMNS):
                sys.exit(f"boundary: {path} line {reader.line_num} can't be read")
            name = re.sub(r"\[\d+\]$", "", row["pin"])
            if name not in GROUPS:
                sys.exit(f"boundary: pin {row['instance']}/{row['pin']} is in no port group")
            if row["direction"] != GROUPS[name]:
                sys.exit(f"boundary: {row['pin']} is an {row['direction']}, not an {GROUPS[name]}")
            try:
                load = float(row["load_pf"])
                transition = float(row["transition_ns"])
            except ValueError:
                sys.exit(f"boundary: unreadable figures for {row['instance']}/{row['pin']}")
            pins += 1
            group = worst.setdefault(name, {"load": (0.0, ""), "transition": (0.0, "", ""), "pins": 0,
                                            "instances": set(), "drivers": set()})
            group["pins"] += 1
            group["instances"].add(row["instance"])
            group["drivers"].add(row["driver_cell"])
            where = f"{row['instance']}/{row['pin']}"
            if load > group["load"][0]:
                group["load"] = (load, where)
            if transition > group["transition"][0]:
                group["transition"] = (transition, where, row["driver_cell"])
    missing = [name for name in GROUPS if name not in worst or len(worst[name]["instances"]) != 4]
    if pins == 0 or missing:
        sys.exit(f"boundary: no figures for all four positions of {', '.join(missing) or 'any group'}")

    # Round the worst net of the four positions up to the constraint's value
    lines = [f"Partition boundary conditions from the top's extraction at the slow corner{' (run ' + args.run + ')' if args.run else ''}",
             f"{'group':20s} {'dir':6s} {'pins':>5s} {'worst net pF':>13s} {'rounded pF':>11s} {'worst transition ns':>20s}  worst at"]
    for name, direction in GROUPS.items():
        group = worst[name]
        load, load_at = group["load"]
        transition, transition_at, transition_driver = group["transition"]
        lines.append(f"{name:20s} {direction:6s} {group['pins']:5d} {load:13.4f} {round_up(load, LOAD_STEP_PF):11.3f} "
                     f"{transition:20.3f}  {load_at}, {transition_at} ({transition_driver})")

    # List the cells that drive each input group in the top
    lines.append("")
    lines.append("drivers in the top")
    for name, direction in GROUPS.items():
        if direction == "input":
            lines.append(f"  {name:20s} {' '.join(sorted(worst[name]['drivers']))}")

    # Hold the partition's loads to the top's worst net of each group
    short = []
    if args.sdc:
        if not args.liberty:
            sys.exit("boundary: --sdc needs --liberty for the driving cells' transitions")
        try:
            given, drivers = read_constraints(args.sdc)
            liberty = Liberty(args.liberty)
        except (OSError, ValueError) as error:
            sys.exit(f"boundary: {error}")
        lines.append("")
        lines.append(f"against {args.sdc}")
        for name in GROUPS:
            measured = worst[name]["load"][0]
            if name not in given:
                short.append(name)
                lines.append(f"  {name:20s} FAIL: no set_load in the constraints")
                continue
            verdict = "PASS" if given[name] >= measured else "FAIL"
            if verdict == "FAIL":
                short.append(name)
            band = round_up(LOAD_MARGIN * measured, LOAD_STEP_PF)
            note = (f", inside its band up to {band:.3f} pF" if given[name] <= band + 1e-9 else
                    f", above its band of {band:.3f} pF, so set from an earlier top")
            lines.append(f"  {name:20s} {verdict}: set_load {given[name]:.3f} pF, top's worst net {measured:.4f} pF"
                         + (note if verdict == "PASS" else ""))

        # Hold each input's driving cell, on the group's load, to the top's worst transition
        lines.append("")
        lines.append(f"driving cells on the constraints' loads, from {args.liberty}")
        for name, direction in GROUPS.items():
            if direction != "input":
                continue
            measured = worst[name]["transition"][0]
            if name not in drivers or name not in given:
                short.append(name)
                lines.append(f"  {name:20s} FAIL: no driving cell or load in the constraints")
                continue
            cell, pin = drivers[name]
            try:
                transition = liberty.output_transition(cell, pin, given[name])
            except (KeyError, ValueError) as error:
                short.append(name)
                lines.append(f"  {name:20s} FAIL: {cell}/{pin}: {error}")
                continue
            verdict = "PASS" if transition >= measured else "FAIL"
            if verdict == "FAIL":
                short.append(name)
            note = ", inside its band"
            if transition > TRANSITION_MARGIN * measured:
                stronger = KIT_BUFFERS[KIT_BUFFERS.index(cell) + 1] if cell in KIT_BUFFERS[:-1] else None
                faster = liberty.output_transition(stronger, pin, given[name]) if stronger else None
                if faster is not None and faster < measured:
                    note = (f", more than {TRANSITION_MARGIN - 1:.0%} above, since {stronger} gives {faster:.3f} ns "
                            f"on that load, below the top's")
                else:
                    note = (f", more than {TRANSITION_MARGIN - 1:.0%} above, so set from an earlier top"
                            + (f" ({stronger} gives {faster:.3f} ns)" if stronger else ""))
            lines.append(f"  {name:20s} {verdict}: {cell} on {given[name]:.3f} pF gives {transition:.3f} ns, "
                         f"top's worst transition {measured:.3f} ns ({transition / measured:.2f} times{note})")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if short:
        sys.exit(f"boundary: the constraints fall short of the top for {', '.join(short)}")


if __name__ == "__main__":
    main()
