#!/usr/bin/env python3
"""Interface timing figures from the top testbench"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
PERIOD_NS = "7.2338"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v"
               for size in ("256x64", "64x64", "256x32", "256x48")]
CELL_MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
DOCUMENTS = {"interface": "interface.rst", "plan": "plan.rst", "integration": "integration.rst"}

WRONG = "wrong lobe outputs"
CLEAN = "none"
DATA_ERROR = re.compile(r"^ERROR cycle \d+ (lobe word \d+: expected tag|register op \d+: read 0x[0-9a-f]{4}: expected)")

# Each figure with the words of the document that gives it. The check fails
# when the words are gone, so that a changed document is measured again.
# Strobe cases give the bench's errors with assertions off, and the sample
# store whether it held a third sample.
PHRASE_STEADY = "Steady intervals one cycle below the closest strobes gave wrong lobe outputs, and intervals at them none."
PHRASE_CLOSER = "Closer strobes lose or corrupt samples."
PHRASE_COMB = "A strobe must therefore follow a decimating one by at least 14 cycles at every lane count."
PHRASE_STORE = ("The store held a third sample one cycle below its own limit, and none at it, also with the longest "
                "hold before every sample start.")
PHRASE_SHORT = ("Single intervals of 4 and 13 cycles after the 32nd or 64th strobe of a sample, and of 1 to 3 cycles "
                "elsewhere, gave wrong lobe outputs, and 14 cycles after a decimating strobe none.")
PHRASE_CLEAR = "answered in cycle 263 (261 in test mode)"
PHRASE_POWER_FREE = "A power map read is answered 6 cycles after the request when the power map SRAM is free."
PHRASE_POWER_BUSY = "answered at most 8 cycles after the request at 3 lanes (10 at 4 lanes, 12 at 5)"
PHRASE_READY = ("A ``STATUS`` read presented in cycle 274 or later returns ready as 1, and one presented earlier "
                "returns 0 (272 in test mode")
PHRASE_ENTRY = "and 113 cycles later for each of lobes 0 to 2 that adapts on that sample."
PHRASE_LOBE3 = "Lobe 3 adapts after its set has entered, so it adds nothing."
PHRASE_ENTRY_HELD = "Both come later by the cycles of a held sample start"
PHRASE_HOLD_READ = "The hold is 11 cycles at most, for a read presented to an empty queue in the cycle before the sample strobe"
PHRASE_HOLD_SENT = "A read sent in the last cycle before the top takes the strobe gives the longest hold"
PHRASE_HOLD_WRITE = "and 3 cycles at most for a write."
PHRASE_HELD_SCAN = "A held sample start (see Tables and re-steering) ends its scan up to 11 cycles later"
PHRASE_READ_STROBE = ("One presented in the cycle of a sample strobe whose start is accepted is acknowledged 1,517 "
                      "cycles after the request at 3 lanes (2,157 at 4 lanes, 2,205 at 5).")
PHRASE_READ_BEHIND = "a read presented in that cycle or the next waits 2 cycles more, 1,519 cycles (2,159, 2,207)."
PHRASE_SETTINGS = ("A write accepted no later than the cycle after the sample strobe applies to that sample (or to the "
                   "frame that it starts), and a later one from the next. A held start moves this limit later by the "
                   "cycles of the hold.")
PHRASE_ROUND_TRIP = "A read takes 13 cycles from its request to ``reg_ack`` when the queue is empty and no scan runs."
PHRASE_ANSWER = "a read holds it until its word returns 11 cycles later."
PHRASE_RATE = "While sending is allowed, the queue sends one write or steer a cycle"
PHRASE_AFTER_SCAN = "goes out the scan length and 32 beats after the start's beat at the earliest"
PHRASE_OVERRUN = ("An overrun is counted in the cycle after its sample strobe. A write of 1 to bit 1 of ``STATUS`` that "
                  "is accepted in that same cycle leaves the bit set.")
PHRASE_DELAY_ERROR = "The bit is set as the clamped write enters the queue, so a ``STATUS`` read after its ``reg_ack`` shows it."
PHRASE_STEER = ("A steer write leaves the queue in order, under the same conditions as a table access, and its lobes are "
                "marked pending then.")
PHRASE_LOBE_WORD = "Bits [31:16] of the low half and the whole high half read zero and ignore writes."
PHRASE_TARGET3 = "Target 3 reads zero, ignores writes, answers in the next cycle and never enters the queue."
PHRASE_UNLISTED = "Unlisted addresses read zero, ignore writes and answer in the next cycle."
PHRASE_ROOM = "A word that leaves in a group's entry cycle does not count as free for that group."
PHRASE_COMPLETE = "microphone of a sample completes 34 cycles after its sample strobe at the port"

COMMON = [
    ("strobe short_32_4", WRONG, "plan", PHRASE_SHORT), ("strobe short_32_13", WRONG, "plan", PHRASE_SHORT),
    ("strobe short_32_14", CLEAN, "plan", PHRASE_SHORT), ("strobe short_64_4", WRONG, "plan", PHRASE_SHORT),
    ("strobe short_64_13", WRONG, "plan", PHRASE_SHORT), ("strobe short_64_14", CLEAN, "plan", PHRASE_SHORT),
    ("strobe short_11_1", WRONG, "plan", PHRASE_SHORT), ("strobe short_11_2", WRONG, "plan", PHRASE_SHORT),
    ("strobe short_11_3", WRONG, "plan", PHRASE_SHORT),
    ("first microphone of a sample complete, cycles after its strobe", 34, "plan", PHRASE_COMPLETE),
    ("power read answered, presented in cycle 0", 263, "interface", PHRASE_CLEAR),
    ("power read answered, presented in cycle 2", 263, "interface", PHRASE_CLEAR),
    ("power read answered, presented in cycle 255", 263, "interface", PHRASE_CLEAR),
    ("power read answered, presented in cycle 256", 263, "interface", PHRASE_CLEAR),
    ("power read answered, presented in cycle 257", 263, "interface", PHRASE_CLEAR),
    ("power read answered, presented in cycle 258, less the cycle", 6, "interface", PHRASE_POWER_FREE),
    ("first STATUS read with ready", 274, "integration", PHRASE_READY),
    ("power read answered, presented in cycle 0, test mode", 261, "interface", PHRASE_CLEAR),
    ("power read answered, presented in cycle 2, test mode", 261, "interface", PHRASE_CLEAR),
    ("power read answered, presented in cycle 255, test mode", 261, "interface", PHRASE_CLEAR),
    ("power read answered, presented in cycle 256, test mode, less the cycle", 6, "interface", PHRASE_POWER_FREE),
    ("power read answered, presented in cycle 257, test mode, less the cycle", 6, "interface", PHRASE_POWER_FREE),
    ("power read answered, presented in cycle 258, test mode, less the cycle", 6, "interface", PHRASE_POWER_FREE),
    ("first STATUS read with ready, test mode", 272, "integration", PHRASE_READY),
    ("power read, fewest cycles", 6, "interface", PHRASE_POWER_FREE),
    ("cycles added by each adapting lobe of 0 to 2", 113, "interface", PHRASE_ENTRY),
    ("cycles added by lobe 3 adapting", 0, "interface", PHRASE_LOBE3),
    ("longest hold after a read", 11, "interface", PHRASE_HOLD_READ),
    ("that read presented, cycles from the strobe", -1, "interface", PHRASE_HOLD_READ),
    ("that read sent, cycles before the top takes the strobe", 1, "plan", PHRASE_HOLD_SENT),
    ("longest hold after a write", 3, "interface", PHRASE_HOLD_WRITE),
    ("holds that moved a lobe set or peak pair by another count", 0, "interface", PHRASE_ENTRY_HELD),
    ("holds that moved a scan end by another count", 0, "plan", PHRASE_HELD_SCAN),
    ("hold before the read behind a write presented -2", 2, "interface", PHRASE_READ_BEHIND),
    ("hold before the read behind a write presented -1", 3, "interface", PHRASE_HOLD_WRITE),
    ("last run write that applies, cycles after the strobe", 1, "interface", PHRASE_SETTINGS),
    ("the same behind a held start, less the hold", 1, "interface", PHRASE_SETTINGS),
    ("table read, request to reg_ack", 13, "plan", PHRASE_ROUND_TRIP),
    ("table read, send to answer", 11, "plan", PHRASE_ANSWER),
    ("entries sent in consecutive cycles after a scan", 8, "plan", PHRASE_RATE),
    ("overrun bit after a clear 0 cycles after the strobe", 1, "interface", PHRASE_OVERRUN),
    ("overrun bit after a clear 1 cycles after the strobe", 1, "interface", PHRASE_OVERRUN),
    ("overrun bit after a clear 2 cycles after the strobe", 0, "interface", PHRASE_OVERRUN),
    ("delay error in the STATUS read after a clamped write", 1, "plan", PHRASE_DELAY_ERROR),
    ("STEER read with the steer write still queued", 0, "plan", PHRASE_STEER),
    ("STEER read after the queue sent it", 2, "plan", PHRASE_STEER),
    ("lobe delay low half after writing 0xabcd0229", 0x229, "interface", PHRASE_LOBE_WORD),
    ("target 3 accesses, longest answer", 1, "interface", PHRASE_TARGET3),
    ("target 3 read data", 0, "interface", PHRASE_TARGET3),
    ("unlisted addresses, longest answer", 1, "interface", PHRASE_UNLISTED),
    ("unlisted addresses, read data ORed", 0, "interface", PHRASE_UNLISTED),
    ("words held at a dropped set", 5, "interface", PHRASE_ROOM),
    ("words leaving at a dropped set", 1, "interface", PHRASE_ROOM),
    ("words held at a set that enters", 4, "interface", PHRASE_ROOM),
]
ENTRY_ROW = {3: "* - 3 - 553 - 1,511", 4: "* - 4 - 554 - 2,156", 5: "* - 5 - 572 - 2,202"}
STORE_ROW = {3: "* - 3 - 1,498 - 1,464 - 12 - 14", 4: "* - 4 - 2,139 - 2,105 - 17 - 17",
             5: "* - 5 - 2,190 - 2,156 - 17 - 17"}
BY_LANES = {
    3: [("strobe steady_11", WRONG, "plan", PHRASE_CLOSER), ("strobe steady_12", WRONG, "plan", PHRASE_COMB),
        ("strobe steady_13", WRONG, "plan", PHRASE_STEADY), ("strobe steady_14", CLEAN, "plan", PHRASE_STEADY),
        ("strobe steady_12_hold", WRONG, "plan", PHRASE_COMB),
        ("third sample held, steady_11", "yes", "plan", PHRASE_STORE),
        ("third sample held, steady_12", "no", "plan", PHRASE_STORE),
        ("third sample held, steady_12_hold", "no", "plan", PHRASE_STORE),
        ("third sample held, steady_13", "no", "plan", PHRASE_STORE),
        ("third sample held, steady_14", "no", "plan", PHRASE_STORE),
        ("starts of steady_12_hold not held 11", 0, "plan", PHRASE_STORE),
        ("scan end, cycles after its strobe", 1498, "plan", STORE_ROW[3]),
        ("power read, most cycles", 8, "interface", PHRASE_POWER_BUSY),
        ("table read presented in a strobe's cycle, request to reg_ack", 1517, "interface", PHRASE_READ_STROBE),
        ("table read behind a write, request to reg_ack", 1519, "interface", PHRASE_READ_BEHIND),
        ("first send after a start, beats after its beat", 1504, "plan", PHRASE_AFTER_SCAN),
        ("lobe set entry, no lobe adapting", 553, "interface", ENTRY_ROW[3]),
        ("peak pair entry", 1511, "interface", ENTRY_ROW[3])],
    4: [("strobe steady_16", WRONG, "plan", PHRASE_STEADY), ("strobe steady_17", CLEAN, "plan", PHRASE_STEADY),
        ("strobe steady_17_hold", CLEAN, "plan", PHRASE_STEADY),
        ("third sample held, steady_16", "yes", "plan", PHRASE_STORE),
        ("third sample held, steady_17", "no", "plan", PHRASE_STORE),
        ("third sample held, steady_17_hold", "no", "plan", PHRASE_STORE),
        ("starts of steady_17_hold not held 11", 0, "plan", PHRASE_STORE),
        ("scan end, cycles after its strobe", 2139, "plan", STORE_ROW[4]),
        ("power read, most cycles", 10, "interface", PHRASE_POWER_BUSY),
        ("table read presented in a strobe's cycle, request to reg_ack", 2157, "interface", PHRASE_READ_STROBE),
        ("table read behind a write, request to reg_ack", 2159, "interface", PHRASE_READ_BEHIND),
        ("first send after a start, beats after its beat", 2144, "plan", PHRASE_AFTER_SCAN),
        ("lobe set entry, no lobe adapting", 554, "interface", ENTRY_ROW[4]),
        ("peak pair entry", 2156, "interface", ENTRY_ROW[4])],
    5: [("strobe steady_16", WRONG, "plan", PHRASE_STEADY), ("strobe steady_17", CLEAN, "plan", PHRASE_STEADY),
        ("strobe steady_17_hold", CLEAN, "plan", PHRASE_STEADY),
        ("third sample held, steady_16", "yes", "plan", PHRASE_STORE),
        ("third sample held, steady_17", "no", "plan", PHRASE_STORE),
        ("third sample held, steady_17_hold", "no", "plan", PHRASE_STORE),
        ("starts of steady_17_hold not held 11", 0, "plan", PHRASE_STORE),
        ("scan end, cycles after its strobe", 2190, "plan", STORE_ROW[5]),
        ("power read, most cycles", 12, "interface", PHRASE_POWER_BUSY),
        ("table read presented in a strobe's cycle, request to reg_ack", 2205, "interface", PHRASE_READ_STROBE),
        ("table read behind a write, request to reg_ack", 2207, "interface", PHRASE_READ_BEHIND),
        ("first send after a start, beats after its beat", 2192, "plan", PHRASE_AFTER_SCAN),
        ("lobe set entry, no lobe adapting", 572, "interface", ENTRY_ROW[5]),
        ("peak pair entry", 2202, "interface", ENTRY_ROW[5])],
}

PROBE_START = re.compile(r"probe: sample strobe in cycle (\d+), accepted in cycle \d+, "
                         r"broadcast beat (\d+), held (\d+)")
PROBE_ENTRY = re.compile(r"probe: (lobe set|peak pair) enters in cycle (\d+)")
PROBE_DROP = re.compile(r"probe: lobe set dropped in cycle (\d+), (\d+) words held, (\d+) leaving")
PROBE_HELD = re.compile(r"probe: lobe set enters in cycle (\d+), (\d+) words held")
PROBE_STORE = re.compile(r"probe: sample store holds (\d+) microphone samples")
PROBE_READ = re.compile(r"probe: table read sent in cycle (\d+), answer back in cycle (\d+)")
PROBE_RUN = re.compile(r"probe: queue sent (\d+) entries in consecutive cycles (\d+)")
PROBE_SCAN = re.compile(r"probe: partition scan in cycles (\d+) to (\d+)")
PROBE_COMPLETE = re.compile(r"probe: sample \d+ starts to complete in cycle (\d+)")
TRACE = re.compile(r"cycle (\d+) register op \d+: +(read|write) 0x([0-9a-f]{4}) "
                   r"data 0x([0-9a-f]{8}) after (\d+) cycles")
STORE_DEPTH = 16
TARGET3_ADDRESS = 0x5C06
LOBE_WORD_ADDRESS = 0x680A
UNLISTED = (0x000D, 0x00FF, 0x0180, 0x3FFF, 0x8000, 0xFFFF)

# Figures that the document's words give without spelling the number
DERIVED = {"entries sent in consecutive cycles after a scan", "first send after a start, beats after its beat",
           "lobe delay low half after writing 0xabcd0229", "STEER read after the queue sent it",
           "words held at a dropped set", "words held at a set that enters"}


def normalized(text):
    return " ".join(text.split())


def documented(lanes, documents):
    """Return the figures of one lane count, and the figures whose words no document holds."""
    texts = {key: normalized((documents / name).read_text()) for key, name in DOCUMENTS.items()}
    expected = {}
    missing = []
    for name, value, document, phrase in COMMON + BY_LANES[lanes]:
        expected[name] = value
        number = isinstance(value, int) and value > 1 and name not in DERIVED
        if normalized(phrase) not in texts[document] or (number and f"{value:,}" not in phrase):
            missing.append((name, document, phrase))
    return expected, missing


class Figures:
    """Measured figures of one lane count, checked against the documents."""

    def __init__(self, lanes, damage, documents):
        self.lanes = lanes
        self.expected, missing = documented(lanes, documents)
        self.damage = damage
        self.passed = 0
        self.failed = 0
        self.seen = set()
        for name, document, phrase in missing:
            self.fail(f"{name}: the {document} document no longer says \"{phrase}\"")

    def add(self, name, value):
        self.seen.add(name)
        if name == self.damage:
            value = value + 1 if isinstance(value, int) else "DAMAGED"
            print(f"lanes {self.lanes}: {name} damaged to {value}")
        expected = self.expected.get(name)
        if expected is None:
            verdict = "MISMATCH, not in the documents"
            self.failed += 1
        elif value == expected:
            verdict = "as documented"
            self.passed += 1
        else:
            verdict = f"MISMATCH, documents give {expected}"
            self.failed += 1
        print(f"lanes {self.lanes}: {name} = {value} ({verdict})", flush=True)

    def fail(self, text):
        print(f"lanes {self.lanes}: FAIL {text}", flush=True)
        self.failed += 1

    def close(self):
        for name in self.expected:
            if name not in self.seen:
                self.fail(f"{name} was not measured")


def plan(folder):
    return [line.split() for line in (folder / "plan.txt").read_text().splitlines() if line.strip()]


def bench_passed(log):
    lines = [line for line in log if not line.startswith("- ") and not line.startswith("probe:")]
    return bool(lines) and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in log)


def outcome(log):
    """Name what a strobe case did: no error, only wrong lobe words, or another failure."""
    if bench_passed(log):
        return CLEAN
    problems = [line for line in log if line.startswith("ERROR") or line.startswith("%Error")]
    lobe_words = [line for line in problems if " lobe word " in line]
    if lobe_words and all(DATA_ERROR.match(line) for line in problems) and "BENCH FAIL" in log:
        return WRONG
    return "other failure: " + (problems[0] if problems else (log[-1] if log else "empty log"))


def accesses(log):
    """Return (presented, answered, kind, address, data) of each access in a traced log."""
    found = []
    for line in log:
        match = TRACE.search(line)
        if match:
            answered = int(match[1])
            found.append((answered - int(match[5]), answered, match[2], int(match[3], 16), int(match[4], 16)))
    return found


def starts(log):
    """Return (sample strobe, broadcast beat, hold) of each accepted sample start."""
    return [(int(m[1]), int(m[2]), int(m[3])) for m in map(PROBE_START.search, log) if m]


def strobe_of(strobes, cycle):
    """Return the last sample strobe, with its hold, before a cycle."""
    earlier = [(strobe, held) for strobe, _, held in strobes if strobe < cycle]
    if not earlier:
        raise ValueError(f"no sample strobe before cycle {cycle}")
    return earlier[-1]


def run_command(command, log_path, cpus):
    prefix = ["taskset", "-c", cpus] if cpus else []
    with open(log_path, "w") as handle:
        code = subprocess.run(prefix + command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    return code, log_path.read_text().splitlines()


def build(source, lanes, folder, cpus, threads):
    design = json.loads((source / "design.json").read_text())
    files = [str(source.resolve() / name) for name in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ZERODLY", "-DFUNCTIONAL",
               f"-DROSSANO_LANES={lanes}", "--top-module", "rossano_bf_tb", "-Mdir", str(folder / "obj"),
               "-o", "rossano_bf_tb", *files, str(HERE / "figure_probe.sv"),
               *map(str, SRAM_MODELS), *map(str, CELL_MODELS)]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "obj" / "rossano_bf_tb").unlink(missing_ok=True)
    code, log = run_command(command, folder / "build.log", cpus)
    if code != 0:
        print("\n".join(line for line in log if line.startswith("%Error"))[:2000])
    return code == 0


def generate(source, lanes, out, cpus, names, entry=0):
    command = [sys.executable, str(HERE / "gen_figure_cases.py"), "--source", str(source), "--lanes", str(lanes),
               "--out", str(out), *names]
    if entry:
        command += ["--entry", str(entry)]
    code, log = run_command(command, out.parent / f"generate_{'_'.join(names)}.log", cpus)
    if code != 0:
        print("\n".join(log[-5:]))
    return code == 0


def simulate(folder, case, cpus, *plusargs):
    name = case.name + "".join(argument.replace("+", "_") for argument in plusargs)
    command = [str(folder / "obj" / "rossano_bf_tb"), f"+cases={case}", f"+period_ns={PERIOD_NS}",
               "+trace_registers", "+trace_lobes", *plusargs]
    _, log = run_command(command, folder / "logs" / f"{name}.log", cpus)
    return log


# figures of each case

def strobe_cases(figures, folder, cases, cpus):
    """Run the strobe interval cases with assertions off, so that a wrong sample shows at the outputs."""
    for case in sorted(cases.glob("fig_steady_*")) + sorted(cases.glob("fig_short_*")):
        name = case.name[len("fig_"):]
        log = simulate(folder, case, cpus, "+no_assertions")
        if not any(line.startswith("probe: assertions off") for line in log):
            figures.fail(f"{name}: assertions not turned off")
        figures.add(f"strobe {name}", outcome(log))
        held = [int(m[1]) for m in map(PROBE_STORE.search, log) if m]
        if not held:
            figures.fail(f"{name}: no sample stored")
        elif name.startswith("steady"):
            figures.add(f"third sample held, {name}", "yes" if max(held) > STORE_DEPTH else "no")
        if name.endswith("_hold"):
            holds = [held for _, _, held in starts(log)][1:]
            print(f"lanes {figures.lanes}: {name}: {len(holds)} held starts, holds {sorted(set(holds))}", flush=True)
            if not holds:
                figures.fail(f"{name}: no held start")
            figures.add(f"starts of {name} not held 11", sum(1 for held in holds if held != 11))


def clear_case(figures, folder, cases, cpus):
    case = cases / "fig_clear"
    notes = plan(case)
    clear_end = {"": 257, ", test mode": 255}
    for suffix, plusargs in (("", ()), (", test mode", ("+test_mode",))):
        log = simulate(folder, case, cpus, *plusargs)
        if not bench_passed(log):
            figures.fail(f"clear{suffix}: bench failed")
        done = accesses(log)
        power = [access for access in done if access[3] >> 7 == 2]
        status = [access for access in done if access[3] == 2]
        if len(power) != len(notes) or len(status) != len(notes):
            figures.fail(f"clear{suffix}: {len(power)} power and {len(status)} STATUS reads of {len(notes)}")
            continue
        first_ready = None
        for note, read, state in zip(notes, power, status):
            origin = read[0] - int(note[1])
            presented = int(note[1])
            if state[0] - origin != int(note[3]):
                figures.fail(f"clear{suffix}: STATUS read presented in cycle {state[0] - origin}, planned {note[3]}")
            if presented <= clear_end[suffix]:
                figures.add(f"power read answered, presented in cycle {presented}{suffix}", read[1] - origin)
            else:
                figures.add(f"power read answered, presented in cycle {presented}{suffix}, less the cycle",
                            read[1] - origin - presented)
            if state[4] & 1 and first_ready is None:
                first_ready = state[0] - origin
            if not state[4] & 1 and first_ready is not None:
                figures.fail(f"clear{suffix}: ready read as 0 after it read as 1")
        figures.add(f"first STATUS read with ready{suffix}", first_ready)


def power_case(figures, folder, cases, cpus):
    log = simulate(folder, cases / "fig_power", cpus)
    if not bench_passed(log):
        figures.fail("power: bench failed")
    latencies = [answered - presented for presented, answered, kind, address, _ in accesses(log)
                 if kind == "read" and address >> 7 == 2]
    phases = int(plan(cases / "fig_power")[0][1])
    print(f"lanes {figures.lanes}: {len(latencies)} power reads over {phases} phases of a round", flush=True)
    if len(latencies) != phases:
        figures.fail("power: a read is missing")
    figures.add("power read, most cycles", max(latencies, default=0))
    figures.add("power read, fewest cycles", min(latencies, default=0))


def entry_case(figures, folder, cases, cpus):
    log = simulate(folder, cases / "fig_entry", cpus)
    if not bench_passed(log):
        figures.fail("entry: bench failed")
    adapting = {int(note[1]): (int(note[3]), int(note[5])) for note in plan(cases / "fig_entry")}
    strobes = starts(log)
    offsets = defaultdict(set)
    for match in filter(None, map(PROBE_ENTRY.search, log)):
        cycle = int(match[2])
        strobe, held = strobe_of(strobes, cycle)
        key = adapting[strobe] if match[1] == "lobe set" else "pair"
        offsets[key].add(cycle - strobe - held)
    for key, values in sorted(offsets.items(), key=str):
        print(f"lanes {figures.lanes}: entry {key}: {sorted(values)}", flush=True)

    # scan end and sample completion, from every accepted start
    scans = [(int(m[1]), int(m[2])) for m in map(PROBE_SCAN.search, log) if m]
    completions = [int(m[1]) for m in map(PROBE_COMPLETE.search, log) if m]
    ends = set()
    completes = set()
    for strobe, _, held in strobes:
        scan = next((scan for scan in scans if scan[0] > strobe), None)
        if scan is not None:
            ends.add(scan[1] - strobe - held)
        complete = next((cycle for cycle in completions if cycle > strobe), None)
        if complete is not None:
            completes.add(complete - strobe)
    print(f"lanes {figures.lanes}: scan ends {sorted(ends)}, first microphones complete {sorted(completes)} "
          f"cycles after the strobe, over {len(strobes)} starts", flush=True)
    scan_end = None
    if len(ends) != 1 or len(completes) != 1:
        figures.fail("entry: scan end or sample completion not constant, or missing")
    else:
        scan_end = min(ends)
        figures.add("scan end, cycles after its strobe", scan_end)
        figures.add("first microphone of a sample complete, cycles after its strobe", min(completes))

    if any(len(values) != 1 for values in offsets.values()) or len(offsets) != 6:
        figures.fail("entry: offsets not constant in every group, or a group missing")
        return None
    offset = {key: min(values) for key, values in offsets.items()}
    base = offset[(0, 1)]
    figures.add("lobe set entry, no lobe adapting", base)
    step = offset[(1, 1)] - base
    if any(offset[(n, 1)] - base != n * step for n in (2, 3)):
        figures.fail("entry: the cycles added do not grow by the same step with each adapting lobe")
    figures.add("cycles added by each adapting lobe of 0 to 2", step)
    figures.add("cycles added by lobe 3 adapting", offset[(3, 1)] - offset[(3, 0)])
    figures.add("peak pair entry", offset["pair"])
    return base, offset["pair"], scan_end


def hold_case(figures, folder, cases, cpus, base, pair_base, scan_base):
    log = simulate(folder, cases / "fig_hold", cpus)
    if not bench_passed(log):
        figures.fail("hold: bench failed")
    strobes = {strobe: held for strobe, _, held in starts(log)}
    entries = [int(m[2]) for m in map(PROBE_ENTRY.search, log) if m and m[1] == "lobe set"]
    pairs = [int(m[2]) for m in map(PROBE_ENTRY.search, log) if m and m[1] == "peak pair"]
    scans = [(int(m[1]), int(m[2])) for m in map(PROBE_SCAN.search, log) if m]
    sent = [int(m[1]) for m in map(PROBE_READ.search, log) if m]
    done = accesses(log)
    longest = {"read": (0, None, None), "write": (0, None, None)}
    moved = 0
    scan_moved = 0
    for note in plan(cases / "fig_hold"):
        strobe, kind, offset = int(note[1]), note[2], int(note[3])
        held = strobes.get(strobe)
        if held is None:
            figures.fail(f"hold: no accepted start at the strobe of cycle {strobe}")
            continue
        entry = next((cycle for cycle in entries if cycle > strobe), None)
        if entry is None or entry - strobe - held != base:
            moved += 1
        following = min((cycle for cycle in strobes if cycle > strobe), default=sys.maxsize)
        pair = next((cycle for cycle in pairs if strobe < cycle < following), None)
        if pair is not None and pair - strobe - held != pair_base:
            moved += 1
        scan = next((scan for scan in scans if scan[0] > strobe), None)
        if scan is None or scan[1] - strobe - held != scan_base:
            scan_moved += 1
        if kind == "none":
            continue
        read_kind = "write" if kind == "write" else "read"
        access = next((a for a in done if a[2] == read_kind and a[0] == strobe + offset), None)
        if access is None:
            figures.fail(f"hold: no {read_kind} presented in cycle {strobe + offset}")
            continue
        print(f"lanes {figures.lanes}: {kind} presented {offset:+d} cycles from the strobe: start held {held}, "
              f"reg_ack {access[1] - access[0]} cycles after the request", flush=True)
        if kind == "behind_write":
            write_offset = int(note[4])
            figures.add(f"hold before the read behind a write presented {write_offset}", held)
            figures.add("table read behind a write, request to reg_ack", access[1] - access[0])
            continue
        if kind == "read" and offset == 0:
            figures.add("table read presented in a strobe's cycle, request to reg_ack", access[1] - access[0])
        if held > longest[kind][0]:
            read_sent = next((cycle for cycle in sent if strobe - 20 <= cycle <= strobe + 2), None)
            longest[kind] = (held, offset, read_sent)
    figures.add("longest hold after a read", longest["read"][0])
    figures.add("that read presented, cycles from the strobe", longest["read"][1])
    if longest["read"][2] is not None:
        figures.add("that read sent, cycles before the top takes the strobe", strobe_gap(longest["read"][2], strobes))
    figures.add("longest hold after a write", longest["write"][0])
    figures.add("holds that moved a lobe set or peak pair by another count", moved)
    figures.add("holds that moved a scan end by another count", scan_moved)


def strobe_gap(sent, strobes):
    """Return how many cycles before the top takes the next sample strobe a read was sent."""
    return min(strobe + 1 - sent for strobe in strobes if strobe + 1 > sent)


def settings_case(figures, folder, cases, cpus, base):
    log = simulate(folder, cases / "fig_settings", cpus)
    if not bench_passed(log):
        figures.fail("settings: bench failed")
    strobes = {strobe: held for strobe, _, held in starts(log)}
    entries = [int(m[2]) for m in map(PROBE_ENTRY.search, log) if m and m[1] == "lobe set"]
    last = {"free": None, "held": None}
    closed = set()
    for note in plan(cases / "fig_settings"):
        strobe, offset, kind = int(note[1]), int(note[3]), note[4]
        entry = next(cycle for cycle in entries if cycle > strobe)
        applied = entry - strobe - strobes[strobe] > base
        print(f"lanes {figures.lanes}: run written {offset:+d} cycles from the strobe ({kind}): "
              f"{'applies' if applied else 'does not apply'}, start held {strobes[strobe]}", flush=True)
        if applied and kind in closed:
            figures.fail(f"settings: a run write {offset} cycles after the strobe applies after an earlier one did not")
        if applied:
            last[kind] = offset - strobes[strobe]
        else:
            closed.add(kind)
    figures.add("last run write that applies, cycles after the strobe", last["free"])
    figures.add("the same behind a held start, less the hold", last["held"])


def queue_case(figures, folder, cases, cpus):
    log = simulate(folder, cases / "fig_queue", cpus)
    if not bench_passed(log):
        figures.fail("queue: bench failed")
    notes = plan(cases / "fig_queue")
    done = accesses(log)
    reads = [a for a in done if a[2] == "read" and a[3] >> 14 == 1]
    figures.add("table read, request to reg_ack", reads[0][1] - reads[0][0] if reads else None)
    trips = [int(m[2]) - int(m[1]) for m in map(PROBE_READ.search, log) if m]
    figures.add("table read, send to answer", max(trips, default=None))

    # the queue filled in a scan, sent after it
    full = int(next(note[1] for note in notes if note[0] == "full_queue"))
    runs = [(int(m[1]), int(m[2])) for m in map(PROBE_RUN.search, log) if m and int(m[2]) > full]
    figures.add("entries sent in consecutive cycles after a scan", runs[0][0] if runs else None)
    beats = [beat for _, beat, _ in starts(log) if runs and beat <= runs[0][1]]
    if runs and beats:
        figures.add("first send after a start, beats after its beat", runs[0][1] + 1 - beats[-1])

    # the accesses made while the queue was full
    in_scan = [a for a in done if full < a[0] < (runs[0][1] if runs else sys.maxsize)]
    status = next((a for a in in_scan if a[2] == "read" and a[3] == 2), None)
    figures.add("delay error in the STATUS read after a clamped write", status[4] >> 2 & 1 if status else None)
    steer = next((a for a in in_scan if a[2] == "read" and a[3] == 8), None)
    figures.add("STEER read with the steer write still queued", steer[4] if steer else None)
    target3 = [a for a in in_scan if a[3] == TARGET3_ADDRESS]
    unlisted = [a for a in in_scan if a[3] in UNLISTED]
    if len(target3) != 2 or len(unlisted) != 2 * len(UNLISTED):
        figures.fail(f"queue: {len(target3)} target 3 and {len(unlisted)} unlisted accesses while the queue was full")
    figures.add("target 3 accesses, longest answer", max((a[1] - a[0] for a in target3), default=None))
    figures.add("target 3 read data", sum(a[4] for a in target3 if a[2] == "read"))
    figures.add("unlisted addresses, longest answer", max((a[1] - a[0] for a in unlisted), default=None))
    data = 0
    for access in unlisted:
        if access[2] == "read":
            data |= access[4]
    figures.add("unlisted addresses, read data ORed", data)

    steer_at = int(next(note[1] for note in notes if note[0] == "steer_read"))
    steer = next((a for a in done if a[2] == "read" and a[3] == 8 and a[0] == steer_at), None)
    figures.add("STEER read after the queue sent it", steer[4] if steer else None)
    lobe_word = next((a for a in done if a[2] == "read" and a[3] == LOBE_WORD_ADDRESS and a[0] < full), None)
    figures.add("lobe delay low half after writing 0xabcd0229", lobe_word[4] if lobe_word else None)

    for note in notes:
        if note[0] != "clear":
            continue
        overrun, offset = int(note[1]), int(note[2])
        status = next((a for a in done if a[3] == 2 and a[2] == "read" and a[0] > overrun + offset), None)
        clear = next((a for a in done if a[3] == 2 and a[2] == "write" and a[0] == overrun + offset), None)
        if clear is None or status is None:
            figures.fail(f"queue: clear at {overrun + offset} not presented as planned")
            continue
        figures.add(f"overrun bit after a clear {offset} cycles after the strobe", status[4] >> 1 & 1)


def room_case(figures, folder, cases, cpus):
    log = simulate(folder, cases / "fig_room", cpus)
    if not bench_passed(log):
        figures.fail("room: bench failed")
    drops = [m for m in map(PROBE_DROP.search, log) if m]
    entered = [int(m[2]) for m in map(PROBE_HELD.search, log) if m and int(m[2])]
    if len(drops) != 1 or len(entered) != 1:
        figures.fail(f"room: {len(drops)} sets dropped and {len(entered)} entered behind held words")
        return
    figures.add("words held at a dropped set", int(drops[0][2]))
    figures.add("words leaving at a dropped set", int(drops[0][3]))
    figures.add("words held at a set that enters", entered[0])


def measure(source, lanes, build_root, cpus, threads, damage, documents):
    figures = Figures(lanes, damage, documents)
    folder = build_root / f"lanes{lanes}"
    cases = folder / "cases"
    (folder / "logs").mkdir(parents=True, exist_ok=True)
    print(f"lanes {lanes}: generating cases in {cases}", flush=True)
    if not generate(source, lanes, cases, cpus, ["limits", "clear", "power", "entry", "hold", "settings", "queue"]):
        figures.fail("case generation")
        figures.close()
        return figures
    print(f"lanes {lanes}: building the bench with the probe in {folder}", flush=True)
    if not build(source, lanes, folder, cpus, threads):
        figures.fail("build")
        figures.close()
        return figures

    strobe_cases(figures, folder, cases, cpus)
    clear_case(figures, folder, cases, cpus)
    power_case(figures, folder, cases, cpus)
    entries = entry_case(figures, folder, cases, cpus)
    if entries is None:
        figures.close()
        return figures
    base, pair_base, scan_end = entries
    hold_case(figures, folder, cases, cpus, base, pair_base, scan_end)
    settings_case(figures, folder, cases, cpus, base)
    queue_case(figures, folder, cases, cpus)
    print(f"lanes {lanes}: generating the FIFO room case for an entry {base} cycles after the strobe", flush=True)
    if generate(source, lanes, cases, cpus, ["room"], entry=base):
        room_case(figures, folder, cases, cpus)
    else:
        figures.fail("room case generation")
    figures.close()
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=pathlib.Path, default=pathlib.Path("build/rossano_bf/src"),
                        help="patched copy of the sources, as make source LEVEL=rossano_bf writes it")
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5])
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/figures"))
    parser.add_argument("--cpus", default="", help="CPU list for taskset, every tool pinned to it")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--documents", type=pathlib.Path, default=ROOT / "doc",
                        help="folder of the documents whose figures are checked")
    parser.add_argument("--damage", default="",
                        help="add one to the named figure before the check, which must then fail")
    args = parser.parse_args()
    source = args.source if args.source.is_absolute() else ROOT / args.source
    build_root = args.build if args.build.is_absolute() else ROOT / args.build
    if not (source / "design.json").is_file():
        print(f"no patched copy in {source}: run make source LEVEL=rossano_bf")
        print("0 passed, 1 failed")
        return 1
    if args.damage and not any(args.damage == name for name, *_ in COMMON + BY_LANES[args.lanes[0]]):
        print(f"no figure named {args.damage}")
        print("0 passed, 1 failed")
        return 1

    began = time.monotonic()
    passed = 0
    failed = 0
    for lanes in args.lanes:
        figures = measure(source, lanes, build_root, args.cpus, args.threads, args.damage, args.documents)
        print(f"lanes {lanes}: {figures.passed} passed, {figures.failed} failed", flush=True)
        passed += figures.passed
        failed += figures.failed
    if args.damage:
        print(f"the damaged figure was {'caught' if failed else 'NOT caught'}")
    print(f"{passed} passed, {failed} failed in {time.monotonic() - began:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
