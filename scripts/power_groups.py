#!/usr/bin/env python3
"""Workload power by group"""

import argparse
import collections
import fnmatch
import json
import pathlib
import shutil
import sys

import def_reader
from cell_causes import read_lef
from clock_census import CLOCK_GATE_CELLS, REGISTER_CELLS, SRAM_PREFIX, matches, read_instances, size_key, table, trace

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw"]
GROUPS = [
    ("clock_tree", "Clock tree"),
    ("clock_tree_above", "  Clock tree above the clock gates"),
    ("clock_tree_below", "  Clock tree below the clock gates"),
    ("clock_gates", "Clock gates"),
    ("registers", "Registers"),
    ("port_buffers", "Port buffers"),
    ("srams", "SRAMs"),
    ("partitions", "Partitions"),
    ("logic", "Combinational logic"),
    ("antenna", "Antenna diodes"),
    ("spacers", "Fill and decap"),
]
SUBGROUPS = {"clock_tree_above", "clock_tree_below"}
# Fill, decap and antenna cells, which may differ between the layout and the power table
FILLER_KINDS = {"CORE SPACER", "CORE ANTENNACELL"}


def say(text):
    print(f"power groups: {text}", flush=True)


def read_figures(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path} has no figure {', '.join(missing)}")
    return figures


def port_buffers(design, masters, names):
    """Buffers alone on an input port's net, buffers that drive an output port, and the named pin buffers."""
    found = {name for name in design.components if any(fnmatch.fnmatch(name, pattern) for pattern in names)}
    for net, connections in design.nets.items():
        ports = [design.pins[pin].direction for owner, pin in connections if owner == "PIN"]
        if not ports:
            continue
        cells = [(owner, pin, masters[design.components[owner].master]) for owner, pin in connections
                 if owner != "PIN"]
        loads = [owner for owner, pin, master in cells
                 if master.directions.get(pin) == "INPUT" and master.kind not in FILLER_KINDS]
        drivers = [owner for owner, pin, master in cells if master.directions.get(pin) == "OUTPUT"]
        if "INPUT" in ports and len(loads) == 1:
            found.add(loads[0])
        if "OUTPUT" in ports:
            found.update(drivers)
    return {name for name in found if masters[design.components[name].master].buffer_like}


def classify(design, masters, tree, buffers, partitions):
    """The group of every placed instance."""
    groups = {}
    for name, component in design.components.items():
        master = masters[component.master]
        node = tree.nodes.get(name)
        if master.kind == "CORE ANTENNACELL":
            group = "antenna"
        elif master.kind in FILLER_KINDS:
            group = "spacers"
        elif node is not None and node.kind == "tree":
            group = "clock_tree"
        elif matches(component.master, CLOCK_GATE_CELLS):
            group = "clock_gates"
        elif matches(component.master, REGISTER_CELLS):
            group = "registers"
        elif master.block and component.master.startswith(SRAM_PREFIX):
            group = "srams"
        elif component.master in partitions:
            group = "partitions"
        elif master.block:
            raise ValueError(f"{name} is a block ({component.master}) that is neither an SRAM nor a partition")
        elif name in buffers:
            group = "port_buffers"
        else:
            group = "logic"
        groups[name] = group
    return groups


def load_layout(options):
    say(f"reading {len(options.lef)} LEF files")
    masters = read_lef(options.lef)
    say(f"reading {options.def_path}")
    design = def_reader.read(options.def_path)
    unknown = sorted({component.master for component in design.components.values()
                      if component.master not in masters})
    if unknown:
        raise ValueError(f"no LEF view of {', '.join(unknown)}")
    say(f"tracing the clock tree from {options.clock_port}")
    tree = trace(design, masters, options.clock_port, set(options.partition))
    buffers = port_buffers(design, masters, options.port_buffer_names)
    groups = classify(design, masters, tree, buffers, set(options.partition))
    counts = collections.Counter(groups.values())
    say(f"{len(design.components)} instances, {counts['clock_tree']} clock tree cells, "
        f"{counts['clock_gates']} clock gates, {counts['port_buffers']} port buffers")
    return design, masters, tree, groups


def evaluate(options, layout, instances_path, report_path):
    """Group sums in milliwatts, checked against the table's own total."""
    design, masters, tree, groups = layout
    say(f"reading {instances_path}")
    rows = read_instances(instances_path)
    figures = read_figures(report_path)
    partition_power = read_figures(options.partition_report)["power_mw"] if options.partition_report else None

    # Match the table's instances with the layout's
    spacer = {name for name, (cell, values) in rows.items() if cell in masters and masters[cell].kind in FILLER_KINDS}
    spacer |= {name for name, group in groups.items() if group in ("spacers", "antenna")}
    absent = sorted(set(groups) - set(rows) - spacer)
    extra = sorted(set(rows) - set(groups) - spacer)
    if absent:
        raise ValueError(f"{len(absent)} instances of the DEF are absent from {instances_path}, {absent[0]} first")
    if extra:
        raise ValueError(f"{len(extra)} instances of {instances_path} are absent from the DEF, {extra[0]} first")
    differ = [name for name in rows if name in groups and rows[name][0] != design.components[name].master]
    if differ:
        raise ValueError(f"{len(differ)} instances have another cell in {instances_path} than in the DEF, "
                         f"{differ[0]} first")

    # Sum each group
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, label in GROUPS}
    for name, (cell, values) in rows.items():
        group = groups.get(name, "antenna" if masters[cell].kind == "CORE ANTENNACELL" else "spacers")
        keys = [group]
        if group == "clock_tree":
            keys.append("clock_tree_below" if tree.nodes[name].gated else "clock_tree_above")
        for key in keys:
            sums[key][0] += 1
            for column, value in enumerate(values):
                sums[key][column + 1] += value * 1e3
    total = [sum(values[column] for cell, values in rows.values()) * 1e3 for column in range(4)]
    grouped = sum(values[4] for key, values in sums.items() if key not in SUBGROUPS)
    if abs(grouped - total[3]) > 1e-6 * abs(total[3]):
        raise ValueError(f"the groups sum to {grouped:.6f} mW, the table to {total[3]:.6f} mW")
    if any(sums["spacers"][1:]):
        raise ValueError(f"fill and decap cells draw {sums['spacers'][4]:.6f} mW")
    say(f"PASS the groups sum to {grouped:.6f} mW, as the table does ({total[3]:.6f} mW); "
        f"fill and decap cells draw none, antenna diodes {sums['antenna'][4] * 1e6:.1f} nW")

    # Count port buffers by size
    sizes = collections.Counter(design.components[name].master for name, group in groups.items()
                                if group == "port_buffers")
    return {"sums": sums, "total": total, "figures": figures, "partition_power": partition_power,
            "partitions": sums["partitions"][0],
            "port_buffer_sizes": dict(sorted(sizes.items(), key=lambda item: size_key(item[0])))}


def milliwatts(value):
    return f"{round(value, 4) + 0.0:.4f}"


def comparison(result):
    """The command's own group figures beside the sums of the groups that match them."""
    sums, figures = result["sums"], result["figures"]
    partitions = result["partitions"] * (result["partition_power"] or 0.0)
    rows = [
        ("clock_power_mw", "Clock tree and clock gates", sums["clock_tree"][4] + sums["clock_gates"][4]),
        ("sequential_power_mw", "Registers", sums["registers"][4]),
        ("combinational_power_mw", "Port buffers, combinational logic and antenna diodes",
         sums["port_buffers"][4] + sums["logic"][4] + sums["antenna"][4]),
        ("macro_power_mw", "SRAMs" + (" and partitions" if result["partitions"] else ""),
         sums["srams"][4] + sums["partitions"][4] + partitions),
        ("leakage_power_mw", "Leakage of every group", result["total"][2]),
        ("power_mw", "Every group" + (" with the partitions' own figure" if result["partitions"] else ""),
         result["total"][3] + partitions),
    ]
    return [[figure, label, milliwatts(value), milliwatts(figures[figure]),
             f"{round((value - figures[figure]) * 1e3, 3) + 0.0:+.3f}"] for figure, label, value in rows]


def render(header, rows, style):
    if style == "list-table":
        lines = [".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0].strip() or '..'}")
            lines += [f"     - {cell}" for cell in row[1:]]
        return lines
    if style == "simple":
        widths = [max(len(str(row[column]).strip()) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = ["  ".join(str(cell).strip().ljust(width) for cell, width in zip(row, widths)).rstrip()
                 for row in [header] + rows]
        return [rule, lines[0], rule] + lines[1:] + [rule]
    return table(header, rows)


def report(result, options, style):
    sums, total = result["sums"], result["total"]
    lines = [f"Workload power of {options.level} by group" + (f", {options.run}" if options.run else ""), ""]
    rows = []
    for key, label in GROUPS:
        if key == "partitions" and not result["partitions"]:
            continue
        cells, internal, switching, leakage, power = sums[key]
        rows.append([label, f"{cells}", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(power), f"{100 * power / total[3]:.2f}" if total[3] else "0.00"])
    rows.append(["Total", f"{sum(sums[key][0] for key, label in GROUPS if key not in SUBGROUPS)}",
                 *(milliwatts(value) for value in total), "100.00"])
    lines += render(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
                    rows, style)
    lines += ["", f"Leakage of the level: {total[2]:.4f} mW.", ""]
    if sums["antenna"][0]:
        lines += [f"The {sums['antenna'][0]} antenna diodes draw {sums['antenna'][4] * 1e6:.1f} nW, which the table "
                  "rounds away.", ""]
    if result["partitions"]:
        lines += [f"The {result['partitions']} partitions draw nothing in the top's table, because the "
                  "partition's timing view holds no power tables."]
        if result["partition_power"] is not None:
            lines += [f"The partition's own sign-off gives {result['partition_power']:.4f} mW each, "
                      f"{result['partitions'] * result['partition_power']:.4f} mW for all of them."]
        lines.append("")

    # Port buffers by size
    lines += ["Port buffers by cell", ""]
    lines += render(["Cell", "Port buffers"], [[master, str(count)] for master, count in
                                              result["port_buffer_sizes"].items()], style)

    # Sign-off figures
    lines += ["", "The sign-off command's own groups beside the groups above", ""]
    lines += render(["Figure", "Groups", "Groups (mW)", "Sign-off (mW)", "Difference (uW)"], comparison(result), style)
    lines += ["", "A difference of zero means that the command's figure holds exactly the groups beside it."]
    return lines


def damage(source, target, edit):
    lines = source.read_text().splitlines(keepends=True)
    target.write_text("".join(edit(lines)))


def selftest(options, layout, work):
    """Each damaged copy of the table or report must fail, for the reason that the damage gives."""
    say("selftest: undamaged inputs")
    try:
        evaluate(options, layout, options.instances, options.report_json)
    except ValueError as error:
        say(f"selftest FAIL: the undamaged inputs fail already: {error}")
        return False
    register = next(name for name, group in layout[3].items() if group == "registers")

    def row(change):
        return lambda lines: [change(line) if line.startswith(register + "\t") else line for line in lines]

    cases = [
        ("deleted_row", "instances.tsv", row(lambda line: ""), "absent from"),
        ("extra_row", "instances.tsv", lambda lines: lines + ["spare_buffer\tsg13g2_buf_1\t1e-6\t0\t0\t1e-6\n"],
         "absent from the DEF"),
        ("bad_number", "instances.tsv", row(lambda line: line.rsplit("\t", 1)[0] + "\tn/a\n"), "does not parse"),
        ("short_line", "instances.tsv", row(lambda line: line.rsplit("\t", 1)[0] + "\n"), "does not parse"),
        ("other_cell", "instances.tsv", row(lambda line: line.replace("\tsg13g2_", "\tsg13g2_x", 1)), "another cell"),
        ("missing_column", "instances.tsv", lambda lines: [line.replace("\tleakage_w", "\tleakage") for line in lines],
         "no column"),
        ("missing_figure", "report.json", lambda lines: [line.replace('"clock_power_mw"', '"clock_mw"')
                                                         for line in lines], "no figure"),
        ("missing_table", "instances.tsv", None, "is missing"),
    ]
    caught_count = 0
    for name, target, edit, reason in cases:
        folder = work / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        instances, report_json = folder / "instances.tsv", folder / "report.json"
        instances.symlink_to(options.instances.resolve())
        report_json.symlink_to(options.report_json.resolve())
        path = instances if target == "instances.tsv" else report_json
        source = path.resolve()
        path.unlink()
        if edit:
            damage(source, path, edit)
        try:
            evaluate(options, layout, instances, report_json)
            message = "no failure"
        except ValueError as error:
            message = str(error)
        caught = reason in message
        say(f"selftest {'PASS' if caught else 'FAIL'} {name}: {target} damaged, the script says: {message}")
        caught_count += caught

        # Keep a missed case's inputs only, since each copy of the table is several megabytes
        if caught:
            shutil.rmtree(folder)
    passed = caught_count == len(cases)
    say(f"selftest {'PASS' if passed else 'FAIL'}: {caught_count} of {len(cases)} damaged inputs caught")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instances", required=True, type=pathlib.Path, help="the sign-off run's power by instance")
    parser.add_argument("--report-json", required=True, type=pathlib.Path, help="the sign-off run's report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--partition", nargs="*", default=[], help="masters of hardened partitions")
    parser.add_argument("--partition-report", type=pathlib.Path, help="the partition's own sign-off report")
    parser.add_argument("--port-buffer-names", nargs="*", default=["partition_input_*"],
                        help="buffers beside the partitions' pins, counted with the port buffers")
    parser.add_argument("--run", default="", help="the run that made the layout, for the title line")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--format", choices=["text", "list-table", "simple"], default="text")
    parser.add_argument("--selftest", type=pathlib.Path, help="folder for damaged copies of the inputs")
    options = parser.parse_args()
    try:
        layout = load_layout(options)
        if options.selftest:
            sys.exit(0 if selftest(options, layout, options.selftest) else 1)
        result = evaluate(options, layout, options.instances, options.report_json)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    print("\n".join(report(result, options, "text")))
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text("\n".join(report(result, options, options.format)) + "\n")
        say(f"table written to {options.out}")


if __name__ == "__main__":
    main()
