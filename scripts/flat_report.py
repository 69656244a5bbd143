#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import csv
import pathlib
import re
import shutil
import sys

HEADER = re.compile(r"corner (\S+) mode (\S+)$")
NETLIST = re.compile(r"netlist (top|partition) (\S+)$")
PARASITICS = re.compile(r"parasitics (\S+) (\S+) unannotated (\d+) partial (\d+)$")
ANNOTATION = re.compile(r"parasitics all unannotated (\d+) partial (\d+)$")
SUMMARY = re.compile(r"summary setup_wns_ns (\S+) setup_tns_ns (\S+) setup_failing (\d+) "
                     r"hold_wns_ns (\S+) hold_tns_ns (\S+) hold_failing (\d+)$")
SRAM = re.compile(r"sram (\S+) read_setup_ns (\S+)$")
SEGMENT = re.compile(r"segment (\S+)/(\w+) pins (\d+) live (\d+) constant (\d+) "
                     r"setup_ns (\S+) hold_ns (\S+) slew_ns (\S+)$")
BUSES = ("partial_out", "partial_pass_in", "partial_pass_out", "broadcast_in", "broadcast_pass_in",
         "broadcast_pass_out")
PASS_BUSES = ("partial_pass_in", "partial_pass_out", "broadcast_pass_in", "broadcast_pass_out")
TEST_PINS = ("scan_in", "scan_out", "scan_en", "test_mode", "rst_n")
# Case analysis holds these in every mode, so no path runs through them
HELD_PINS = ("scan_en", "test_mode")
SRAMS = 19
MAX_INSERTION = 5.1
MAX_SKEW = 0.6


def say(text):
    print(f"flat report: {text}", flush=True)


def figure(text, path, line):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}: figure {text} not understood: {line}") from None


def read_report(path, corner, mode, partitions):
    """Everything that one session reports; raises on anything missing or unread."""
    if not path.is_file():
        raise ValueError(f"{path} is missing, so the {corner} corner in the {mode} mode was not timed")
    lines = path.read_text().splitlines()
    header = HEADER.match(lines[0]) if lines else None
    if header is None:
        raise ValueError(f"{path}: no corner line")
    if header.groups() != (corner, mode):
        raise ValueError(f"{path}: reports the {header.group(1)} corner in the {header.group(2)} mode, "
                         f"not {corner} {mode}")
    if "end" not in lines:
        raise ValueError(f"{path}: the report has no end line, so the session stopped early")
    session = {"netlists": {}, "parasitics": {}, "annotation": None, "summary": None, "segments": {},
               "memories": {}, "sinks": None}
    for line in lines[1:lines.index("paths max") if "paths max" in lines else len(lines)]:
        if line == "end":
            break
        if line.startswith("netlist "):
            match = NETLIST.match(line)
            if match is None:
                raise ValueError(f"{path}: netlist line not understood: {line}")
            session["netlists"][match.group(1)] = match.group(2)
        elif line.startswith("parasitics all "):
            match = ANNOTATION.match(line)
            if match is None:
                raise ValueError(f"{path}: annotation line not understood: {line}")
            session["annotation"] = tuple(int(value) for value in match.groups())
        elif line.startswith("parasitics "):
            match = PARASITICS.match(line)
            if match is None:
                raise ValueError(f"{path}: parasitics line not understood: {line}")
            scope, spef, unannotated, partial = match.groups()
            session["parasitics"][scope] = (spef, int(unannotated), int(partial))
        elif line.startswith("summary "):
            match = SUMMARY.match(line)
            if match is None:
                raise ValueError(f"{path}: summary line not understood: {line}")
            values = [float(value) for value in match.groups()]
            session["summary"] = dict(zip(("setup", "setup_total", "setup_failing", "hold", "hold_total",
                                           "hold_failing"), values))
        elif line.startswith("segment "):
            match = SEGMENT.match(line)
            if match is None:
                raise ValueError(f"{path}: segment line not understood: {line}")
            instance, pin, pins, live, constant, setup, hold, slew = match.groups()
            session["segments"][(instance, pin)] = {
                "pins": int(pins), "live": int(live), "constant": int(constant), "setup": figure(setup, path, line),
                "hold": figure(hold, path, line), "slew": figure(slew, path, line)}
        elif line.startswith("sram "):
            match = SRAM.match(line)
            if match is None:
                raise ValueError(f"{path}: SRAM line not understood: {line}")
            session["memories"][match.group(1)] = figure(match.group(2), path, line)
        elif line.startswith("clock sinks "):
            session["sinks"] = int(line.split()[2])
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    if session["summary"] is None:
        raise ValueError(f"{path}: no summary line")
    if set(session["netlists"]) != {"top", "partition"}:
        raise ValueError(f"{path}: the netlists read are not named")
    missing = [scope for scope in ["top"] + partitions if scope not in session["parasitics"]]
    if missing or session["annotation"] is None:
        raise ValueError(f"{path}: no annotation line for {missing[0] if missing else 'the whole design'}")
    missing = [f"{instance}/{pin}" for instance in partitions for pin in BUSES + TEST_PINS
               if (instance, pin) not in session["segments"]]
    if missing:
        raise ValueError(f"{path}: no line for {len(missing)} segments, such as {missing[0]}")
    if not session["sinks"]:
        raise ValueError(f"{path}: no clock sinks")
    if len(session["memories"]) != SRAMS:
        raise ValueError(f"{path}: read paths of {len(session['memories'])} SRAMs, not {SRAMS}")
    if "paths max" not in lines or "paths min" not in lines:
        raise ValueError(f"{path}: the worst paths are missing")
    return session


def read_sinks(path):
    """Register and SRAM clock arrivals and slews of one session."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    registers, memories, slews = [], [], []
    with path.open() as handle:
        for row in csv.DictReader(handle):
            arrival, slew = float(row["arrival_ns"]), float(row["slew_ns"])
            (memories if row["kind"] == "sram" else registers).append((arrival, row["name"]))
            slews.append((slew, row["name"]))
    if not registers:
        raise ValueError(f"{path} holds no register")
    return sorted(registers), sorted(memories), max(slews)


def read_sessions(folder, corners, modes, partitions):
    return {(corner, mode): read_report(folder / f"{corner}_{mode}.rpt", corner, mode, partitions)
            for corner in corners for mode in modes}


def may_idle(instance, pin, west):
    return pin in HELD_PINS or (instance in west and pin in PASS_BUSES)


def worst_segments(sessions, corners, modes, partitions):
    """Each segment's worst setup, hold and slew over the modes at each corner, and its live pins."""
    table = {}
    for instance in partitions:
        for pin in BUSES + TEST_PINS:
            row = {"pins": sessions[(corners[0], modes[0])]["segments"][(instance, pin)]["pins"],
                   "live": max(sessions[key]["segments"][(instance, pin)]["live"] for key in sessions)}
            for corner in corners:
                for name, pick in (("setup", min), ("hold", min), ("slew", max)):
                    values = [sessions[(corner, mode)]["segments"][(instance, pin)][name] for mode in modes]
                    values = [value for value in values if value is not None]
                    row[(corner, name)] = pick(values) if values else None
            table[(instance, pin)] = row
    return table


def summarize(folder, corners, spef_corners, modes, partitions, west):
    """Lines of the summary and the verdicts; raises where a report can't be read."""
    lines = []
    verdicts = []
    sessions = read_sessions(folder, corners, modes, partitions)

    # Totals by corner and mode, every one of them judged
    lines.append("Totals (ns)")
    lines.append(f"{'corner':8} {'mode':8} {'setup WNS':>10} {'TNS':>8} {'failing':>8} {'hold WNS':>10} {'TNS':>8} "
                 f"{'failing':>8}")
    for (corner, mode), session in sessions.items():
        summary = session["summary"]
        lines.append(f"{corner:8} {mode:8} {summary['setup']:10.3f} {summary['setup_total']:8.3f} "
                     f"{int(summary['setup_failing']):8d} {summary['hold']:10.3f} {summary['hold_total']:8.3f} "
                     f"{int(summary['hold_failing']):8d}")
        verdicts.append((summary["setup"] >= 0 and summary["setup_failing"] == 0,
                         f"setup {corner} {mode}: {summary['setup']:.3f} ns"))
        verdicts.append((summary["hold"] >= 0 and summary["hold_failing"] == 0,
                         f"hold {corner} {mode}: {summary['hold']:.3f} ns"))

    # Parasitics: each level's SPEF of the session's corner, every driver annotated
    lines.append("")
    lines.append("Parasitics, most drivers without wires and with wires in part over the modes")
    lines.append(f"{'corner':8} {'level':8} {'none':>5} {'part':>5}  file")
    faults = []
    for corner, spef_corner in zip(corners, spef_corners):
        for mode in modes:
            session = sessions[(corner, mode)]
            for scope, (spef, unannotated, partial) in session["parasitics"].items():
                if pathlib.Path(spef).name != f"{spef_corner}.spef":
                    faults.append(f"{corner} {mode} read {spef} for {scope}")
                if unannotated or partial:
                    faults.append(f"{corner} {mode}: {unannotated} drivers in {scope} unannotated, {partial} in part")
            unannotated, partial = session["annotation"]
            if unannotated or partial:
                faults.append(f"{corner} {mode}: {unannotated} drivers unannotated, {partial} in part")
        for scope, (spef, _, _) in sessions[(corner, modes[0])]["parasitics"].items():
            unannotated = max(sessions[(corner, mode)]["parasitics"][scope][1] for mode in modes)
            partial = max(sessions[(corner, mode)]["parasitics"][scope][2] for mode in modes)
            lines.append(f"{corner:8} {scope:8} {unannotated:5d} {partial:5d}  {spef}")
    netlists = sessions[(corners[0], modes[0])]["netlists"]
    lines.append(f"Netlists: {netlists['top']} and {netlists['partition']}")
    verdicts.append((not faults, f"parasitics: {len(sessions)} sessions, each level's SPEF of the session's "
                     f"corner, every driver annotated" if not faults else
                     f"parasitics: {len(faults)} faults, first: {faults[0]}"))

    # Segments through the partition pins, worst over the modes
    table = worst_segments(sessions, corners, modes, partitions)
    lines.append("")
    lines.append("Segments through partition pins, worst over the modes: setup and hold slack and the largest "
                 "transition at the receiving pins (ns)")
    heading = f"{'segment':28} {'pins':>4} {'live':>4}"
    for corner in corners:
        heading += f" | {corner + ' setup':>10} {'hold':>7} {'slew':>6}"
    lines.append(heading)
    missing = []
    idle = []
    for (corner, mode), session in sessions.items():
        for (instance, pin), segment in session["segments"].items():
            if not segment["live"] and not may_idle(instance, pin, west):
                missing.append(f"{instance}/{pin} has no live pin at {corner} in {mode}")
            if pin in BUSES and segment["live"]:
                missing += [f"{instance}/{pin} {name} at {corner} in {mode}" for name in ("setup", "hold", "slew")
                            if segment[name] is None]
    for (instance, pin), row in table.items():
        text = f"{instance + '/' + pin:28} {row['pins']:4d} {row['live']:4d}"
        for corner in corners:
            values = [row[(corner, name)] for name in ("setup", "hold", "slew")]
            text += " | " + " ".join(f"{'-' if value is None else f'{value:.3f}':>{width}}"
                                     for value, width in zip(values, (10, 7, 6)))
            if row["live"]:
                missing += [f"{instance}/{pin} {name} at {corner}" for name, value
                            in zip(("setup", "hold", "slew"), values) if value is None]
        lines.append(text)
        if not row["live"]:
            idle.append(f"{instance}/{pin}")
    lines.append(f"Idle (tied, held by case analysis or unloaded in every mode): {' '.join(idle) or 'none'}")
    live = len(table) - len(idle)
    verdicts.append((not missing, f"segments: {live} live, each with setup, hold and transition at every corner"
                     if not missing else f"segments: {len(missing)} faults, first: {missing[0]}"))

    # SRAM read paths, functional mode at the slow corner
    lines.append("")
    lines.append("SRAM read paths, worst setup slack at slow in the functional mode (ns)")
    memories = sessions[("slow", modes[0])]["memories"]
    for name, value in sorted(memories.items(), key=lambda item: (item[1] is None, item[1])):
        lines.append(f"{name:60} {'-' if value is None else f'{value:.3f}':>8}")

    # Clock across both levels, functional mode
    lines.append("")
    lines.append("Clock clk across both levels, functional mode (ns)")
    lines.append(f"{'corner':8} {'registers':>9} {'earliest':>9} {'latest':>9} {'skew':>7} {'SRAMs':>6} "
                 f"{'SRAM span':>14} {'slew':>7}")
    for corner in corners:
        registers, memories, slew = read_sinks(folder / f"{corner}_{modes[0]}_sinks.csv")
        earliest, latest = registers[0][0], registers[-1][0]
        span = f"{memories[0][0]:.3f}-{memories[-1][0]:.3f}" if memories else "-"
        lines.append(f"{corner:8} {len(registers):9d} {earliest:9.3f} {latest:9.3f} {latest - earliest:7.3f} "
                     f"{len(memories):6d} {span:>14} {slew[0]:7.3f}")
        if corner == "slow":
            verdicts.append((latest <= MAX_INSERTION, f"insertion slow: {latest:.3f} ns at {registers[-1][1]} "
                             f"(at most {MAX_INSERTION})"))
            verdicts.append((latest - earliest <= MAX_SKEW, f"skew slow: {latest - earliest:.3f} ns, "
                             f"{registers[0][1]} to {registers[-1][1]} (at most {MAX_SKEW})"))
    return lines, verdicts


def write_summary(folder, corners, spef_corners, modes, partitions, west, summary):
    try:
        lines, verdicts = summarize(folder, corners, spef_corners, modes, partitions, west)
    except (ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return False
    lines.append("")
    for passed, text in verdicts:
        lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
    failed = sum(1 for passed, _ in verdicts if not passed)
    lines.append(f"{len(verdicts) - failed} passed, {failed} failed")
    if summary:
        pathlib.Path(summary).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    return failed == 0


# Bus plan table: each segment by the pins that receive it, east partition first in its row
SEGMENTS = (("``{east}/partial_out`` to the alignment station", "east", "partial_out"),
            ("``{west}/partial_out`` to ``{east}/partial_pass_in``", "east", "partial_pass_in"),
            ("``{east}/partial_pass_out`` to the strip station", "east", "partial_pass_out"),
            ("Alignment station to ``{east}/broadcast_in``", "east", "broadcast_in"),
            ("Strip station to ``{east}/broadcast_pass_in``", "east", "broadcast_pass_in"),
            ("``{east}/broadcast_pass_out`` to ``{west}/broadcast_in``", "west", "broadcast_in"))


def write_table(folder, corners, spef_corners, modes, places, run, table_path):
    """The bus plan's table of flat slack and transition for every bus segment in every position."""
    partitions = [place[0] for place in places]
    west = [place[0] for place in places if place[2] == "west"]
    try:
        _, verdicts = summarize(folder, corners, spef_corners, modes, partitions, west)
        sessions = read_sessions(folder, corners, modes, partitions)
    except (ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return False
    failed = [text for passed, text in verdicts if not passed]
    if failed:
        say(f"FAIL the summary fails, so no table is written: {failed[0]}")
        return False
    rows = {}
    for instance, row, column in places:
        rows.setdefault(row, {})[column] = instance
    first = sessions[(corners[0], modes[0])]
    sources = [str(pathlib.Path(first["parasitics"][scope][0]).parent.parent) for scope in ("top", partitions[0])]
    table = worst_segments(sessions, corners, modes, partitions)
    lines = [f".. Generated by scripts/flat_report.py from flat timing on the sign-off runs in {sources[0]} and "
             f"{sources[1]}{f' (run {run})' if run else ''}. Rerun make flat-buses LEVEL=rossano_bf and copy "
             f"its table here to change it.",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - Segment and position",
             "     - Bits",
             "     - Setup, slow (ns)",
             "     - Hold, slow (ns)",
             "     - Hold, fast (ns)"]
    lines += [f"     - Transition, {corner} (ns)" for corner in corners]
    for name, side, pin in SEGMENTS:
        for row in sorted(rows):
            if set(rows[row]) != {"east", "west"}:
                say(f"FAIL the {row} row has no east and west partition")
                return False
            figures = table[(rows[row][side], pin)]
            label = name.format(**rows[row])
            values = [figures[("slow", "setup")], figures[("slow", "hold")], figures[("fast", "hold")]]
            values += [figures[(corner, "slew")] for corner in corners]
            if not figures["live"] or None in values:
                say(f"FAIL {rows[row][side]}/{pin} has no figures")
                return False
            bits = f"{figures['live']}" if figures["live"] == figures["pins"] else \
                f"{figures['live']} of {figures['pins']}"
            lines.append(f"   * - {label}")
            lines.append(f"     - {bits}")
            lines += [f"     - {value:+.3f}" for value in values[:3]]
            lines += [f"     - {value:.3f}" for value in values[3:]]
    pathlib.Path(table_path).write_text("\n".join(lines) + "\n")
    say(f"wrote {table_path}")
    return True


# Damaged copies that the summary must fail on
def negative_setup(text):
    return re.sub(r"setup_wns_ns \S+", "setup_wns_ns -0.0420", text, count=1)


def negative_hold_typical(text):
    return re.sub(r"hold_wns_ns \S+", "hold_wns_ns -0.0050", text, count=1)


def cut_short(text):
    return text[:text.index("segment ")]


def summary_garbled(text):
    return text.replace("summary setup_wns_ns", "summary setup_wns", 1)


def sram_dropped(text):
    return re.sub(r"sram [^\n]*\n", "", text, count=1)


def segment_dropped(text):
    return re.sub(r"segment \S+/broadcast_in [^\n]*\n", "", text, count=1)


def pass_segment_dropped(text):
    return re.sub(r"segment u_part2/partial_pass_out [^\n]*\n", "", text, count=1)


def segment_figure_lost(text):
    return re.sub(r"(segment \S+/partial_pass_out pins \d+ live [1-9]\d* constant \d+ setup_ns \S+ "
                  r"hold_ns )\S+", r"\1none", text, count=1)


def segment_idle(text):
    return re.sub(r"(segment \S+/broadcast_pass_in pins \d+ live )[1-9]\d*( constant \d+) setup_ns \S+ "
                  r"hold_ns \S+ slew_ns \S+", r"\g<1>0\2 setup_ns none hold_ns none slew_ns none", text)


def annotation_shortfall(text):
    return re.sub(r"(parasitics u_part1 \S+ unannotated )0", r"\g<1>12", text, count=1)


def annotation_total_shortfall(text):
    return re.sub(r"parasitics all unannotated \d+ partial \d+", "parasitics all unannotated 0 partial 3", text)


def nominal_spef(text):
    return re.sub(r"(parasitics top )\S+", r"\1build/rossano_bf/final.spef", text, count=1)


def mode_mislabelled(text):
    return re.sub(r"^corner (\S+) mode \S+", r"corner \1 mode func", text, count=1)


def session_missing(text):
    return None


def late_register(text):
    rows = text.splitlines()
    fields = rows[1].split(",")
    fields[2] = "5.2000"
    rows[1] = ",".join(fields)
    return "\n".join(rows) + "\n"


def early_register(text):
    rows = text.splitlines()
    fields = rows[1].split(",")
    fields[2] = f"{float(fields[2]) - 0.7:.4f}"
    rows[1] = ",".join(fields)
    return "\n".join(rows) + "\n"


def selftest(folder, corners, spef_corners, modes, partitions, west, work):
    """Each damaged copy of one report must fail the summary."""
    if not write_summary(folder, corners, spef_corners, modes, partitions, west, None):
        say("selftest FAIL: the undamaged reports fail already")
        return False
    cases = [("negative_setup", f"slow_{modes[0]}.rpt", negative_setup),
             ("negative_hold_typical", f"typ_{modes[-1]}.rpt", negative_hold_typical),
             ("cut_short", f"fast_{modes[-1]}.rpt", cut_short),
             ("summary_garbled", f"slow_{modes[0]}.rpt", summary_garbled),
             ("session_missing", f"typ_{modes[1]}.rpt", session_missing),
             ("mode_mislabelled", f"fast_{modes[1]}.rpt", mode_mislabelled),
             ("segment_dropped", f"fast_{modes[0]}.rpt", segment_dropped),
             ("pass_segment_dropped", f"slow_{modes[-1]}.rpt", pass_segment_dropped),
             ("segment_figure_lost", f"fast_{modes[0]}.rpt", segment_figure_lost),
             ("segment_idle", f"slow_{modes[0]}.rpt", segment_idle),
             ("annotation_shortfall", f"typ_{modes[0]}.rpt", annotation_shortfall),
             ("annotation_total_shortfall", f"fast_{modes[-1]}.rpt", annotation_total_shortfall),
             ("nominal_spef", f"slow_{modes[0]}.rpt", nominal_spef),
             ("sram_dropped", f"{corners[-1]}_{modes[-1]}.rpt", sram_dropped),
             ("late_register", f"slow_{modes[0]}_sinks.csv", late_register),
             ("early_register", f"slow_{modes[0]}_sinks.csv", early_register)]
    passed = True
    for name, target, damage in cases:
        copy = work / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(folder, copy, ignore=shutil.ignore_patterns("selftest", "*.part"))
        original = (folder / target).read_text()
        damaged = damage(original)
        if damaged == original:
            say(f"selftest FAIL {name}: the damage changed nothing in {target}")
            passed = False
            continue
        if damaged is None:
            (copy / target).unlink()
        else:
            (copy / target).write_text(damaged)
        say(f"selftest {name}: {target} damaged")
        caught = not write_summary(copy, corners, spef_corners, modes, partitions, west, None)
        say(f"selftest {'PASS' if caught else 'FAIL'} {name}: {'caught' if caught else 'not caught'}")
        passed &= caught
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--spef-corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--places", nargs="+", required=True, help="INSTANCE:ROW:COLUMN of each partition")
    parser.add_argument("--summary")
    parser.add_argument("--selftest", type=pathlib.Path)
    parser.add_argument("--table")
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    if "slow" not in args.corners or "fast" not in args.corners:
        sys.exit("flat report: the slow and fast corners are both needed")
    if len(args.spef_corners) != len(args.corners):
        sys.exit("flat report: give one SPEF corner for each corner")
    places = [tuple(place.split(":")) for place in args.places]
    if any(len(place) != 3 or place[2] not in ("east", "west") for place in places):
        sys.exit("flat report: give each partition as INSTANCE:ROW:east or INSTANCE:ROW:west")
    if args.table:
        sys.exit(0 if write_table(args.folder, args.corners, args.spef_corners, args.modes, places, args.run,
                                  args.table) else 1)
    partitions = [place[0] for place in places]
    west = [place[0] for place in places if place[2] == "west"]
    common = (args.folder, args.corners, args.spef_corners, args.modes, partitions, west)
    if args.selftest:
        args.selftest.mkdir(parents=True, exist_ok=True)
        sys.exit(0 if selftest(*common, args.selftest) else 1)
    sys.exit(0 if write_summary(*common, args.summary) else 1)


if __name__ == "__main__":
    main()
