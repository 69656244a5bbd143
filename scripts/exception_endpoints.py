#!/usr/bin/env python3
"""Timing endpoints by exception"""

import argparse
import collections
import json
import pathlib
import re
import sys

PATH_EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups")
LATE_CHECKS = ("setup", "recovery", "output")
EARLY_CHECKS = ("hold", "removal", "output")
SCAN_PINS = ("SCD", "SCE")
BLOCK_SCAN_PORTS = ("scan_in", "scan_en", "scan_out", "test_mode")
GROUPS = ("registers", "reset pins", "scan pins", "clock gate enables", "SRAM pins", "partition pins", "ports",
          "antenna diodes", "other cells")
FIELDS = {"mode": 2, "case": 4, "cut": 9, "conditional": 2, "disable": 2, "exception": 3, "register_path": 3,
          "register_paths": 4, "covers": 2, "timed": 2, "register_sample": 2, "endpoint": 8, "end": 0}


class ReadError(Exception):
    pass


def read_report(path):
    """The records of one mode's timer session, which must be whole."""
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    records = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind, *fields = line.split("\t")
        if kind not in FIELDS or len(fields) < FIELDS[kind]:
            raise ReadError(f"{path}:{number}: unread line: {line[:120]}")
        records[kind].append(fields)
    if not records["end"]:
        raise ReadError(f"{path}: the session ended before its last record")
    if len(records["mode"]) != 1 or len(records["timed"]) != 1:
        raise ReadError(f"{path}: one mode and one count of timed endpoints expected")
    return records


def comment_above(site):
    """The comment lines above an SDC line, or after it on the same line."""
    file, _, line = site.rpartition(":")
    path = pathlib.Path(file)
    if not path.is_file() or not line.isdigit():
        raise ReadError(f"cannot find the constraint at {site}")
    lines = path.read_text().splitlines()
    at = int(line) - 1
    words = []
    inline = lines[at].partition("#")[2].strip() if "#" in lines[at] else ""
    above = at - 1
    # A command in a block of commands takes the comment at the head of the block
    while above >= 0 and lines[above].strip() and not lines[above].strip().startswith("#"):
        above -= 1
    while above >= 0 and lines[above].strip().startswith("#"):
        words.insert(0, lines[above].strip().lstrip("#").strip())
        above -= 1
    # Drop a bare label over the explanation
    if len(words) > 1 and len(words[0].split()) <= 5 and not words[0].endswith("."):
        words.pop(0)
    if inline:
        words.append(inline)
    return " ".join(words)


def relative(file, root):
    try:
        return str(pathlib.Path(file).resolve().relative_to(root))
    except ValueError:
        return file


def shown(site, root):
    file, _, line = site.rpartition(":")
    return f"{relative(file, root)}:{line}"


def group_of(pin, kind, cell):
    port = pin.rpartition("/")[2]
    port = re.sub(r"\[\d+\]$", "", port)
    if kind == "port":
        return "ports"
    if kind == "sram":
        return "SRAM pins"
    if kind == "block":
        if port == "rst_n":
            return "reset pins"
        return "scan pins" if port in BLOCK_SCAN_PORTS else "partition pins"
    if kind == "reset":
        return "reset pins"
    if kind == "register":
        return "scan pins" if port in SCAN_PINS else "registers"
    if kind == "gate":
        return "clock gate enables"
    return "antenna diodes" if "antenna" in cell else "other cells"


def class_of(value, clock_state, late, early, covered, kind, cases, exceptions):
    """The one class of an endpoint, first the constants, then the exceptions, then the way it is timed."""
    if value == "tie":
        return "tied constant"
    if value != "-":
        return cases[value]["name"]
    if covered != "-":
        return " and ".join(exceptions[label]["name"] for label in covered.split(","))
    if clock_state == "held":
        return "clock tied off"
    if clock_state == "unclocked":
        return "no clock"
    if "gating" in (late, early):
        return "clock gating check"
    if late in LATE_CHECKS and early in EARLY_CHECKS:
        return "timed"
    if kind != "port" and clock_state == "none" and late == "-" and early == "-":
        return "no check (dead end)"
    if kind == "port" and late == "-" and early == "-":
        return "no output delay"
    if late == "-" and early == "-":
        return "no path from a clocked start"
    return f"partly timed (late {late}, early {early})"


def summarize_mode(records, root):
    mode, sdc = records["mode"][0][:2]
    cases = {}
    for label, site, value, *objects in records["case"]:
        cases[label] = {"label": label, "site": shown(site, root), "value": value, "objects": objects,
                        "comment": comment_above(site),
                        "name": f"set_case_analysis {value} {' '.join(objects)}", "cuts": [], "register_cuts": 0, "blocked": 0,
                        "conditional": 0}
    for label, role, cell, start, finish, count, registered, blocked, example in records["cut"]:
        cases[label]["cuts"].append({"role": role, "cell": cell, "from": start, "to": finish, "count": int(count),
                                     "register_paths": int(registered), "blocked": int(blocked), "example": example})
        cases[label]["register_cuts"] += int(registered)
        cases[label]["blocked"] += int(blocked)
    for label, count in records["conditional"]:
        cases[label]["conditional"] = int(count)
    exceptions = {}
    for label, command, site, *words in records["exception"]:
        name = " ".join([command] + [word for word in words if word != "-ignore_clock_latency"])
        exceptions[label] = {"label": label, "command": command, "site": shown(site, root), "words": words,
                             "comment": comment_above(site), "name": name, "covers": 0,
                             "register_paths": 0, "register_starts": 0, "register_ends": 0, "examples": []}
        if not exceptions[label]["comment"] and "-comment" not in words:
            raise ReadError(f"{mode}: {command} at {shown(site, root)} has no comment")
    for label, count in records["covers"]:
        exceptions[label]["covers"] = int(count)
    for label, count, starts, ends in records["register_paths"]:
        exceptions[label].update(register_paths=int(count), register_starts=int(starts), register_ends=int(ends))
    for label, start, end in records["register_path"]:
        exceptions[label]["examples"].append(f"{start} -> {end}")
    disables = [{"label": label, "site": shown(site, root), "words": words} for label, site, *words in records["disable"]]

    classes = collections.defaultdict(lambda: collections.Counter())
    for pin, kind, cell, value, clock_state, late, early, covered in records["endpoint"]:
        name = class_of(value, clock_state, late, early, covered, kind, cases, exceptions)
        classes[name][group_of(pin, kind, cell)] += 1
    for case in cases.values():
        case["constants"] = dict(classes.get(case["name"], {}))
    timed, early = (int(count) for count in records["timed"][0][:2])
    sample = records["register_sample"][0][:2] if records["register_sample"] else None
    return mode, {"sdc": relative(sdc, root), "endpoints": len(records["endpoint"]),
                  "classes": {name: dict(groups) for name, groups in classes.items()},
                  "cases": list(cases.values()), "exceptions": list(exceptions.values()), "disables": disables,
                  "timed": timed, "timed_early": early, "sample": sample}


def same_layout(first, second):
    """Two DEF files of one layout, which may list a region group's members in another order."""
    texts = []
    for path in (first, second):
        text = pathlib.Path(path).read_text()
        head, _, rest = text.partition("\nGROUPS ")
        groups, _, tail = rest.partition("\nEND GROUPS")
        texts.append((head, tail, sorted(groups.split())))
    return texts[0] == texts[1]


def register_failures(mode, result):
    """In func, no path exception may cover a path from a register's clock pin to a register's data pin."""
    if mode != "func":
        return []
    return [f"{mode}: {exception['name']} at {exception['site']} covers paths between registers "
            f"({exception['register_paths']} shown), first {exception['examples'][0]}"
            for exception in result["exceptions"] if exception["command"] in PATH_EXCEPTIONS and exception["register_paths"]]


def summary(args):
    root = pathlib.Path.cwd().resolve()
    failures = []
    modes = {}
    for path in map(pathlib.Path, args.reports):
        print(f"exceptions: reading {path}")
        mode, result = summarize_mode(read_report(path), root)
        modes[mode] = result
        print(f"exceptions: {args.level} {mode}: {result['endpoints']} endpoints, {result['timed']} timed for setup")
        for name, groups in sorted(result["classes"].items(), key=lambda item: -sum(item[1].values())):
            parts = ", ".join(f"{group} {count}" for group, count in sorted(groups.items(), key=lambda item: -item[1]))
            print(f"  {sum(groups.values()):6d}  {name}: {parts}")
        for exception in result["exceptions"]:
            print(f"  {exception['name']} at {exception['site']}: {exception['covers']} endpoints, "
                  f"{exception['register_paths']} paths between registers")
        failures += register_failures(mode, result)
        for case in result["cases"]:
            print(f"  {case['name']} at {case['site']}: {sum(case['constants'].values())} constant endpoints, "
                  f"{case['blocked']} arcs blocked, {case['register_cuts']} of them on paths between registers")
            for cut in case["cuts"]:
                if cut["blocked"] or cut["register_paths"]:
                    print(f"    blocks {cut['blocked']} {cut['cell']} {cut['from']} to {cut['to']} arcs, "
                          f"{cut['register_paths']} between registers, as {cut['example']}")
        for disable in result["disables"]:
            print(f"  set_disable_timing at {disable['site']}: {' '.join(disable['words'])}")
    if "func" not in modes:
        failures.append("no func mode was read, so paths between registers were not checked")

    # Sign-off sums, over the modes at their first corner, the endpoints that each path exception reaches
    excepted = sum(exception["covers"] for result in modes.values() for exception in result["exceptions"])
    distinct = {mode: sum(count for name, groups in result["classes"].items() if name.startswith("set_")
                          and not name.startswith("set_case_analysis") for count in groups.values())
                for mode, result in modes.items()}
    timed = sum(result["timed"] for result in modes.values())
    reconciliation = {"report": args.signoff, "excepted_endpoints": excepted, "distinct": distinct, "timed_endpoints": timed}
    report = pathlib.Path(args.signoff)
    if not report.is_file() or not pathlib.Path(args.signoff_def).is_file():
        failures.append(f"no sign-off report at {report}, or no layout beside it, to reconcile with")
    elif not same_layout(args.def_file, args.signoff_def):
        failures.append(f"{args.signoff_def}, which sign-off judged, is another layout than {args.def_file}")
    else:
        figures = json.loads(report.read_text()).get("figures", {})
        for figure, own in (("excepted_endpoints", excepted), ("timed_endpoints", timed)):
            if figure not in figures:
                failures.append(f"{report} gives no {figure}")
                continue
            reconciliation[f"signoff_{figure}"] = int(figures[figure])
            verdict = "equal" if int(figures[figure]) == own else "DIFFERS"
            print(f"exceptions: {figure}: sign-off {int(figures[figure])}, here {own} ({verdict})")
            if verdict != "equal":
                failures.append(f"{figure}: sign-off counts {int(figures[figure])} and this audit {own}; the report is "
                                "of another layout or other constraints, or the two no longer count alike")
    print(f"exceptions: distinct excepted endpoints by mode: "
          + ", ".join(f"{mode} {count}" for mode, count in distinct.items()))

    result = {"level": args.level, "modes": modes, "reconciliation": reconciliation, "failures": failures}
    pathlib.Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    for failure in failures:
        print(f"exceptions: FAIL {failure}")
    if failures:
        return 1
    print(f"exceptions: PASS {args.level}: no path exception covers a path between registers in func, "
          "and the excepted endpoints match sign-off's count")
    return 0


def damage(args):
    """A copy of the func SDC with a false path between the two registers that the session named."""
    records = read_report(pathlib.Path(args.report))
    if not records["register_sample"]:
        print(f"exceptions: FAIL {args.report} names no path between two registers")
        return 1
    start, end = records["register_sample"][0][:2]
    source = pathlib.Path(args.sdc).resolve()
    text = source.read_text().replace("[info script]", f'"{source}"')
    text += ("\n# Damage for the self-test: a false path between two registers of the functional mode\n"
             f"set_false_path -from [get_pins {{{start}}}] -to [get_pins {{{end}}}]\n")
    pathlib.Path(args.out).write_text(text)
    print(f"exceptions: {args.out} holds a false path from {start} to {end}")
    return 0


def selftest(args):
    """The undamaged func report must pass the register check, and the damaged one must fail it on the named pair."""
    root = pathlib.Path.cwd().resolve()
    failures = []
    start, end = read_report(pathlib.Path(args.report))["register_sample"][0][:2]
    pair = f"{start.rpartition('/')[0]}/"
    for path, damaged in ((args.report, False), (args.damaged, True)):
        mode, result = summarize_mode(read_report(pathlib.Path(path)), root)
        found = register_failures(mode, result)
        print(f"exceptions selftest: {path}: " + ("; ".join(found) if found else "no path between registers under an exception"))
        caught = any(f"first {pair}" in failure and failure.endswith(f" -> {end}") for failure in found)
        if damaged and not caught:
            failures.append(f"{path}: the false path from {start} to {end} in {args.sdc} was not found")
        if not damaged and found:
            failures.append(f"{path}: the undamaged constraints already cover paths between registers")
    for failure in failures:
        print(f"exceptions selftest: FAIL {failure}")
    if failures:
        return 1
    print("exceptions selftest: PASS the damaged func constraints fail the check on the false path that they add")
    return 0


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for at, cell in enumerate(row):
            lines.append(f"   {'*' if at == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def counted(groups):
    return ", ".join(f"{group} {groups[group]:,}" for group in GROUPS if groups.get(group))


def table(args):
    """The reStructuredText tables of both levels for the constraints document."""
    levels = []
    for path in map(pathlib.Path, args.summaries):
        if not path.is_file():
            print(f"exceptions table: FAIL {path} is missing")
            return 1
        levels.append(json.loads(path.read_text()))
    if not args.run:
        print("exceptions table: FAIL name the run whose layouts were read (RUN_ID)")
        return 1
    lines = [f".. Generated by scripts/exception_endpoints.py from the final layouts of run {args.run}, "
             "by make exceptions. Rerun it to change this file.", ""]
    for level in levels:
        modes = level["modes"]
        totals = collections.Counter()
        for result in modes.values():
            for name, groups in result["classes"].items():
                totals[name] += sum(groups.values())
        rows = []
        for name in sorted(totals, key=lambda name: (name != "timed", -totals[name])):
            counts = [sum(modes[mode]["classes"].get(name, {}).values()) for mode in modes]
            seen = {mode: counted(modes[mode]["classes"][name]) for mode in modes if name in modes[mode]["classes"]}
            groups = next(iter(seen.values())) if len(set(seen.values())) == 1 else \
                "; ".join(f"{mode}: {text}" for mode, text in seen.items())
            rows.append([name] + [f"{count:,}" if count else "" for count in counts] + [groups])
        rows.append(["All endpoints"] + [f"{modes[mode]['endpoints']:,}" for mode in modes] + [""])
        lines += [f"Endpoints of ``{level['level']}`` by class, at the slow corner:", ""]
        lines += rst_table(["Class"] + [f"``{mode}``" for mode in modes] + ["Endpoint groups"], rows)

        constraints = {}
        for mode, result in modes.items():
            for entry in result["exceptions"]:
                row = constraints.setdefault((entry["name"], entry["site"]), {"reason": entry["comment"], "counts": {}})
                row["counts"][mode] = f"{entry['covers']:,}"
            for entry in result["cases"]:
                row = constraints.setdefault((entry["name"], entry["site"]), {"reason": entry["comment"], "counts": {}})
                row["counts"][mode] = (f"{sum(entry['constants'].values()):,} constant, {entry['blocked']:,} "
                                      f"arc{'' if entry['blocked'] == 1 else 's'} blocked")
        rows = [[f"``{name}``", f"``{site}``"] + [row["counts"].get(mode, "") for mode in modes] + [row["reason"]]
                for (name, site), row in constraints.items()]
        lines += [f"Constraints of ``{level['level']}`` and the endpoints that each one reaches:", ""]
        lines += rst_table(["Constraint", "Line"] + [f"``{mode}``" for mode in modes] + ["Comment in the SDC"], rows)

        reconciliation = level["reconciliation"]
        distinct = ", ".join(f"{count:,} in {mode}" for mode, count in reconciliation["distinct"].items())
        lines += [f"Sign-off counts {reconciliation['signoff_excepted_endpoints']:,} excepted and "
                  f"{reconciliation['signoff_timed_endpoints']:,} timed endpoints over the three modes. It adds, for "
                  "each mode, the endpoints that each path exception reaches, so an endpoint under two exceptions "
                  f"counts twice. Counted that way here, they are {reconciliation['excepted_endpoints']:,} and "
                  f"{reconciliation['timed_endpoints']:,}. The distinct excepted endpoints are {distinct}.", ""]
    pathlib.Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"exceptions table: written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("summary", help="count each mode's endpoints by exception and check func")
    one.add_argument("--level", required=True)
    one.add_argument("--reports", nargs="+", required=True)
    one.add_argument("--def", dest="def_file", required=True, help="the final layout that the sessions read")
    one.add_argument("--signoff", required=True, help="report.json of sign-off on the same layout")
    one.add_argument("--signoff-def", required=True, help="the layout that sign-off judged")
    one.add_argument("--out", required=True)
    one = commands.add_parser("damage", help="write func constraints with a false path between two registers")
    one.add_argument("--report", required=True)
    one.add_argument("--sdc", required=True)
    one.add_argument("--out", required=True)
    one = commands.add_parser("selftest", help="check that the damaged constraints fail")
    one.add_argument("--report", required=True)
    one.add_argument("--damaged", required=True)
    one.add_argument("--sdc", required=True)
    one = commands.add_parser("table", help="write the table of both levels")
    one.add_argument("--summaries", nargs="+", required=True)
    one.add_argument("--run", default="")
    one.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"summary": summary, "damage": damage, "selftest": selftest, "table": table}[args.command](args)
    except (ReadError, KeyError, IndexError, ValueError) as error:
        print(f"exceptions: FAIL the audit could not run: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
