#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import csv
import pathlib
import re
import shutil
import sys

SUMMARY = re.compile(r"summary setup_wns_ns (\S+) setup_tns_ns (\S+) setup_failing (\d+) "
                     r"hold_wns_ns (\S+) hold_tns_ns (\S+) hold_failing (\d+)$")
SRAM = re.compile(r"sram (\S+) read_setup_ns (\S+)$")
SEGMENT = re.compile(r"segment (\S+)/(\w+) pins (\d+)(?: setup_ns (\S+) hold_ns (\S+) slew_ns (\S+))?$")
BUSES = ("partial_out", "partial_pass_in", "partial_pass_out", "broadcast_in", "broadcast_pass_in",
         "broadcast_pass_out", "scan_in", "scan_out", "scan_en", "test_mode", "rst_n")
SRAMS = 19
MAX_INSERTION = 5.1
MAX_SKEW = 0.6


def say(text):
    print(f"flat report: {text}", flush=True)


def slack(text):
    return None if text == "none" else float(text)


def read_report(path, partitions):
    """Totals, segments and the sink count of one session's report; raises on anything unread."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("corner "):
        raise ValueError(f"{path}: no corner line")
    if "end" not in lines:
        raise ValueError(f"{path}: the report has no end line, so the session stopped early")
    summary = None
    segments = {}
    sinks = None
    memories = {}
    for line in lines[1:lines.index("paths max") if "paths max" in lines else len(lines)]:
        if line == "end":
            break
        if line.startswith("summary "):
            match = SUMMARY.match(line)
            if match is None:
                raise ValueError(f"{path}: summary line not understood: {line}")
            values = [float(value) for value in match.groups()]
            summary = dict(zip(("setup", "setup_total", "setup_failing", "hold", "hold_total", "hold_failing"), values))
        elif line.startswith("segment "):
            match = SEGMENT.match(line)
            if match is None:
                raise ValueError(f"{path}: segment line not understood: {line}")
            instance, bus, pins, setup, hold, slew = match.groups()
            segments[(instance, bus)] = (int(pins), slack(setup) if setup else None, slack(hold) if hold else None,
                                         float(slew) if slew else None)
        elif line.startswith("sram "):
            match = SRAM.match(line)
            if match is None:
                raise ValueError(f"{path}: SRAM line not understood: {line}")
            memories[match.group(1)] = slack(match.group(2))
        elif line.startswith("clock sinks "):
            sinks = int(line.split()[2])
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    if summary is None:
        raise ValueError(f"{path}: no summary line")
    missing = [f"{instance}/{bus}" for instance in partitions for bus in BUSES if (instance, bus) not in segments]
    if missing:
        raise ValueError(f"{path}: no figures for {len(missing)} segments, such as {missing[0]}")
    if not sinks:
        raise ValueError(f"{path}: no clock sinks")
    if len(memories) != SRAMS:
        raise ValueError(f"{path}: read paths of {len(memories)} SRAMs, not {SRAMS}")
    if "paths max" not in lines or "paths min" not in lines:
        raise ValueError(f"{path}: the worst paths are missing")
    return summary, segments, sinks, memories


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


def summarize(folder, corners, modes, partitions):
    """Lines of the summary and the verdicts; raises where a report can't be read."""
    lines = []
    verdicts = []
    reports = {}
    for corner in corners:
        for mode in modes:
            reports[(corner, mode)] = read_report(folder / f"{corner}_{mode}.rpt", partitions)

    # Totals by corner and mode
    lines.append("Totals (ns)")
    lines.append(f"{'corner':8} {'mode':8} {'setup WNS':>10} {'failing':>8} {'hold WNS':>10} {'failing':>8}")
    for (corner, mode), (summary, _, _, _) in reports.items():
        lines.append(f"{corner:8} {mode:8} {summary['setup']:10.3f} {int(summary['setup_failing']):8d} "
                     f"{summary['hold']:10.3f} {int(summary['hold_failing']):8d}")
        if corner == "slow":
            verdicts.append((summary["setup"] >= 0, f"setup {corner} {mode}: {summary['setup']:.3f} ns"))
        if corner in ("slow", "fast"):
            verdicts.append((summary["hold"] >= 0, f"hold {corner} {mode}: {summary['hold']:.3f} ns"))

    # Segments through the partition pins, worst over the modes
    lines.append("")
    lines.append("Segments through partition pins: worst setup at slow, worst hold at slow and fast, "
                 "largest load slew at slow (ns)")
    lines.append(f"{'segment':28} {'pins':>5} {'setup':>8} {'hold slow':>10} {'hold fast':>10} {'slew':>7}")
    for instance in partitions:
        for bus in BUSES:
            def worst(corner, index, pick):
                values = [reports[(corner, mode)][1][(instance, bus)][index] for mode in modes
                          if (corner, mode) in reports]
                values = [value for value in values if value is not None]
                return pick(values) if values else None
            pins = reports[(corners[0], modes[0])][1][(instance, bus)][0]
            figures = [worst("slow", 1, min), worst("slow", 2, min), worst("fast", 2, min), worst("slow", 3, max)]
            text = ["-" if value is None else f"{value:.3f}" for value in figures]
            lines.append(f"{instance + '/' + bus:28} {pins:5d} {text[0]:>8} {text[1]:>10} {text[2]:>10} {text[3]:>7}")

    # SRAM read paths, functional mode at the slow corner
    lines.append("")
    lines.append("SRAM read paths, worst setup slack at slow in the functional mode (ns)")
    memories = reports[("slow", modes[0])][3]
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


def write_summary(folder, corners, modes, partitions, summary):
    try:
        lines, verdicts = summarize(folder, corners, modes, partitions)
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


# Damaged copies that the summary must fail on
def negative_setup(text):
    return re.sub(r"setup_wns_ns \S+", "setup_wns_ns -0.0420", text, count=1)


def cut_short(text):
    return text[:text.index("segment ")]


def summary_garbled(text):
    return text.replace("summary setup_wns_ns", "summary setup_wns", 1)


def sram_dropped(text):
    return re.sub(r"sram [^\n]*\n", "", text, count=1)


def segment_dropped(text):
    return re.sub(r"segment \S+/broadcast_in [^\n]*\n", "", text, count=1)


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


def selftest(folder, corners, modes, partitions, work):
    """Each damaged copy of one report must fail the summary."""
    if not write_summary(folder, corners, modes, partitions, None):
        say("selftest FAIL: the undamaged reports fail already")
        return False
    cases = [("negative_setup", f"slow_{modes[0]}.rpt", negative_setup),
             ("cut_short", f"fast_{modes[-1]}.rpt", cut_short),
             ("summary_garbled", f"slow_{modes[0]}.rpt", summary_garbled),
             ("segment_dropped", f"fast_{modes[0]}.rpt", segment_dropped),
             ("sram_dropped", f"{corners[-1]}_{modes[-1]}.rpt", sram_dropped),
             ("late_register", f"slow_{modes[0]}_sinks.csv", late_register),
             ("early_register", f"slow_{modes[0]}_sinks.csv", early_register)]
    passed = True
    for name, target, damage in cases:
        copy = work / name
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(folder, copy, ignore=shutil.ignore_patterns("selftest", "*.part"))
        (copy / target).write_text(damage((folder / target).read_text()))
        caught = not write_summary(copy, corners, modes, partitions, None)
        say(f"selftest {'PASS' if caught else 'FAIL'} {name}: {'caught' if caught else 'not caught'}")
        passed &= caught
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--selftest", type=pathlib.Path)
    args = parser.parse_args()
    if "slow" not in args.corners or "fast" not in args.corners:
        sys.exit("flat report: the slow and fast corners are both needed")
    if args.selftest:
        args.selftest.mkdir(parents=True, exist_ok=True)
        sys.exit(0 if selftest(args.folder, args.corners, args.modes, args.partitions, args.selftest) else 1)
    sys.exit(0 if write_summary(args.folder, args.corners, args.modes, args.partitions, args.summary) else 1)


if __name__ == "__main__":
    main()
