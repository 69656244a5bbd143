#!/usr/bin/env python3
"""Top testbench cases for the interface's timing figures"""

import argparse
import importlib
import pathlib
import sys

# Each case folder also gets plan.txt, which tells tests/figures/run.py what
# each sample or access of the case is there to show.
PLAN_FILE = "plan.txt"

# Strobe intervals around the limits: steady intervals, one short interval
# after the 32nd or 64th strobe of a sample, and one short interval elsewhere.
BASE_INTERVAL = 30
STEADY = {3: (11, 12, 13, 14), 4: (16, 17), 5: (16, 17)}
STEADY_HOLD = {3: 12, 4: 17, 5: 17}
AFTER_DECIMATION = (4, 13, 14)
SHORT_ANYWHERE = (1, 2, 3)
STEER_MASK = 0x2
LIMIT_SAMPLES = 24
SHORT_SAMPLE = 6


def load_bench(source):
    """Import the top case generator and the model of a source copy."""
    sys.path.insert(0, str(source / "tests"))
    sys.path.insert(0, str(source))
    return importlib.import_module("gen_top_cases")


class FigureCase:
    """A bench case with the notes that the run script reads."""

    def __init__(self, bench, name, lanes):
        self.bench = bench
        self.case = bench.Case(name, lanes)
        self.name = name
        self.notes = []

    def note(self, *fields):
        self.notes.append(" ".join(str(field) for field in fields))

    def finish(self, end, folder):
        self.case.finish(end, folder)
        (folder / PLAN_FILE).write_text("\n".join(self.notes) + "\n")


def accepted_strobes(sizes, sample_cycles, ready_cycle):
    """Return the sample strobes whose start the top accepts, by the plan's rule."""
    accepted = []
    for cycle in sample_cycles:
        if cycle >= ready_cycle and (not accepted or cycle - accepted[-1] >= sizes.period_min_cycles):
            accepted.append(cycle)
    return accepted


def plain_access(figure, address, write=False, data=0):
    """Present an access that must be answered in the next cycle, whatever its address."""
    bench = figure.bench
    case = figure.case
    case.advance(case.free)
    if write:
        case.model.reg_write(address, data, cycle=case.free - case.origin)
        case.op(bench.OP_WRITE, address, data, bench.FLAG_PLAIN)
    else:
        value = case.model.reg_read(address, cycle=case.free - case.origin)
        case.op(bench.OP_READ, address, value, bench.FLAG_PLAIN)
    case.free += bench.PLAIN_COST


def mute_unchanged(case):
    """Clear the case's check on the last CONTROL write, which leaves the mute mask at zero."""
    cycle, _ = case.control_writes[-1]
    case.control_writes[-1] = (cycle, True)


def lobe_delay_loads(bench, delays):
    """Return shadow delay writes that give every microphone of lobe l the integer delay delays[l]."""
    pkg = bench.pkg
    writes = []
    for lobe, integer in enumerate(delays):
        for p in range(pkg.PARTITIONS):
            for m in range(pkg.MICS):
                address = bench.top.table_address(p, pkg.TARGET_LOBE_DELAY, pkg.MICS * lobe + m, 0)
                writes.append((address, integer << 5))
    return writes


def limit_bring_up(bench, case):
    """Tables and lobes that show a wrong sample: each lobe watches one age through one tap."""
    bench.bring_up(case, bench.standard_loads() + lobe_delay_loads(bench, (0, 1, 2, 3)),
                   registers=[(bench.top.FRAME_LENGTH, 2)], steer=0xF, run=False)


def limit_words(bench, samples):
    return bench.standard.pdm_plane_wave(40, samples, frequency=1100.0, amplitude=0.3, noise=0.05, seed=31)


def limit_end(bench, case, last_strobe):
    bench.read_status_block(case, last_strobe + 3000)
    return bench.end_after(case, last_strobe)


# strobe interval limits

def steady(bench, lanes, interval, hold=False):
    """Strobes at one steady interval, with a table read sent just before each accepted sample strobe."""
    name = f"steady_{interval}" + ("_hold" if hold else "")
    figure = FigureCase(bench, name, lanes)
    case = figure.case
    limit_bring_up(bench, case)
    words = limit_words(bench, LIMIT_SAMPLES)
    first_sample = case.free + 200 + interval
    first = first_sample - (bench.pkg.STROBES_PER_SAMPLE - 1) * interval
    sample_cycles = case.add_strobes(first, interval, words)
    figure.note("interval", interval, "hold" if hold else "none")
    if hold:
        for strobe in accepted_strobes(case.sizes, sample_cycles, bench.pkg.READY_CYCLE)[1:]:
            case.read(bench.top.table_address(1, bench.pkg.TARGET_COEFFICIENT, 3, 0), at=strobe - 1)
    end = limit_end(bench, case, sample_cycles[-1])
    return figure, end


def short_interval(bench, lanes, after, interval):
    """Strobes every BASE_INTERVAL cycles but one interval, after strobe number `after` of a sample."""
    name = f"short_{after}_{interval}"
    figure = FigureCase(bench, name, lanes)
    case = figure.case
    pkg = bench.pkg
    limit_bring_up(bench, case)
    words = limit_words(bench, LIMIT_SAMPLES)
    first_sample = case.free + 200 + BASE_INTERVAL
    first = first_sample - (pkg.STROBES_PER_SAMPLE - 1) * BASE_INTERVAL

    # Strobe index i (from 0) is strobe i + 1 of the run, so the short
    # interval follows index 64 k + after - 1.
    short_after = pkg.STROBES_PER_SAMPLE * SHORT_SAMPLE + after - 1
    cycles = []
    cycle = first
    for index in range(len(words)):
        cycles.append(cycle)
        cycle += interval if index == short_after else BASE_INTERVAL
    case.add_strobe_list(cycles, words)
    figure.note("short", after, interval)
    end = limit_end(bench, case, cycles[-1])
    return figure, end


# register port and queue timing

def clear(bench, lanes):
    """Power map and STATUS reads around the SRAM clear, one pair after each reset."""
    figure = FigureCase(bench, "clear", lanes)
    case = figure.case
    top = bench.top
    pairs = ((0, 271), (2, 272), (255, 273), (256, 274), (257, 275), (258, 276))
    for number, (power_cycle, status_cycle) in enumerate(pairs):
        if number:
            case.reset(case.origin + 400)
        case.read(top.POWER_BASE + 7, at=case.origin + power_cycle)
        case.read(top.STATUS, at=case.origin + status_cycle, mask=0)
        figure.note("power", power_cycle, "status", status_cycle)
    return figure, case.origin + 600


def power(bench, lanes):
    """Power map reads at every phase of a round while frames accumulate."""
    figure = FigureCase(bench, "power", lanes)
    case = figure.case
    top = bench.top
    sizes = case.sizes
    pkg = bench.pkg
    samples = 10
    bench.bring_up(case, bench.standard_loads(), registers=[(top.FRAME_LENGTH, 4)])
    words = bench.standard.pdm_plane_wave(37, samples, frequency=1200.0, amplitude=0.4, noise=0.05, seed=32)
    sample_cycles = bench.start_samples(case, words, bench.NOMINAL_INTERVAL)

    # One read a round plus one cycle, so that the phase within a round steps
    # by one. Values are not compared, since the model swaps banks at the
    # strobe and the design after the frame's last direction.
    per_scan = (sizes.scan_cycles - 200) // sizes.round_cycles - 2
    offset = 0
    for sample in sample_cycles[1:]:
        for k in range(per_scan):
            if offset >= sizes.round_cycles:
                break
            at = sample + 200 + k * sizes.round_cycles + offset
            case.read(top.POWER_BASE + (offset % pkg.DIRECTIONS), at=at, mask=0)
            offset += 1
    figure.note("phases", offset)
    end = bench.end_after(case, sample_cycles[-1])
    return figure, end


def entry(bench, lanes):
    """Lobe set and peak pair entry with 0 to 3 of lobes 0 to 2 adapting."""
    figure = FigureCase(bench, "entry", lanes)
    case = figure.case
    top = bench.top
    pkg = bench.pkg
    samples = 64
    interval = case.sizes.strobe_min_cycles
    freeze = pkg.FREEZE_LENGTH_MIN

    # Lobe 0 is frozen for samples 0 to 31, lobe 1 for 10 to 41, lobe 2 for
    # 20 to 51 and lobe 3 from 56 on.
    steer_at = {0: 0x1, 10: 0x2, 20: 0x4, 56: 0x8}
    bench.bring_up(case, bench.standard_loads(), registers=[(top.FRAME_LENGTH, 4)], steer=0x1)
    words = bench.standard.pdm_plane_wave(37, samples, frequency=1200.0, amplitude=0.4, noise=0.05, seed=33)
    sample_cycles = bench.start_samples(case, words, interval)
    for sample, mask in steer_at.items():
        if sample:
            case.write(top.STEER, mask, at=sample_cycles[sample] - 60)
    for index, strobe in enumerate(sample_cycles):
        frozen = [any(start <= index < start + freeze for start, mask in steer_at.items() if mask >> lobe & 1)
                  for lobe in range(pkg.LOBES)]
        adapting = sum(not frozen[lobe] for lobe in range(pkg.LOBES - 1))
        figure.note("sample", strobe, "adapting", adapting, "lobe3", int(not frozen[3]))
    end = bench.end_after(case, sample_cycles[-1])
    return figure, end


def hold(bench, lanes):
    """Table reads and writes sent in the cycles around a sample strobe."""
    figure = FigureCase(bench, "hold", lanes)
    case = figure.case
    top = bench.top
    pkg = bench.pkg
    interval = case.sizes.strobe_min_cycles
    read_offsets = list(range(-14, 2))
    write_offsets = list(range(-6, 2))
    behind_write = ((-2, 0), (-1, 1))
    samples = 2 + len(read_offsets) + len(write_offsets) + len(behind_write) + 2
    bench.bring_up(case, bench.standard_loads(), registers=[(top.FRAME_LENGTH, 2)], run=False)
    words = bench.standard.pdm_plane_wave(37, samples, frequency=1300.0, amplitude=0.4, noise=0.05, seed=34)
    sample_cycles = bench.start_samples(case, words, interval)

    # A write that leaves the queue before the strobe changes the table that
    # the scan reads. The others write the value that the table holds.
    coefficients = bench.standard.coefficient_table()
    same_address = top.table_address(2, pkg.TARGET_COEFFICIENT, 9, 1)
    same_value = coefficients[9] >> 32
    changed_address = top.table_address(0, pkg.TARGET_COEFFICIENT, 0, 0)
    sample = 2
    for offset in read_offsets:
        case.read(top.table_address(1, pkg.TARGET_GRID, 40 + sample, 0), at=sample_cycles[sample] + offset)
        figure.note("sample", sample_cycles[sample], "read", offset)
        sample += 1
    for offset in write_offsets:
        if offset == -1:
            case.write(changed_address, coefficients[0] & 0xFFFF0000 | 0x1234, at=sample_cycles[sample] + offset)
        else:
            case.write(same_address, same_value, at=sample_cycles[sample] + offset)
        figure.note("sample", sample_cycles[sample], "write", offset)
        sample += 1

    # A read presented right behind a write that holds the start waits for
    # the held scan, the longest wait of a table access.
    for write_offset, read_offset in behind_write:
        strobe = sample_cycles[sample]
        case.write(same_address, same_value, at=strobe + write_offset)
        case.read(top.table_address(3, pkg.TARGET_GRID, 60 + sample, 1), at=strobe + read_offset)
        figure.note("sample", strobe, "behind_write", read_offset, write_offset)
        sample += 1
    figure.note("sample", sample_cycles[sample], "none", 0)
    end = bench.end_after(case, sample_cycles[-1])
    return figure, end


def settings(bench, lanes):
    """The run bit written around a sample strobe, with and without a held start."""
    figure = FigureCase(bench, "settings", lanes)
    case = figure.case
    top = bench.top
    pkg = bench.pkg
    interval = case.sizes.strobe_min_cycles

    # With a step size of zero adaptation changes no output, so only the
    # canceller's extra pass shows whether the sample took the new run bit.
    tests = [(0, False), (1, False), (2, False), (3, False), (3, True), (4, True), (5, True), (6, True)]
    samples = 2 + 2 * len(tests) + 1
    bench.bring_up(case, bench.standard_loads(), registers=[(top.STEP_SIZE, 0), (top.FRAME_LENGTH, 2)], run=False)
    words = bench.standard.pdm_plane_wave(37, samples, frequency=1000.0, amplitude=0.4, noise=0.05, seed=35)
    sample_cycles = bench.start_samples(case, words, interval)
    coefficients = bench.standard.coefficient_table()
    same_address = top.table_address(3, pkg.TARGET_COEFFICIENT, 4, 0)
    sample = 2
    for offset, held in tests:
        strobe = sample_cycles[sample]
        case.write(top.CONTROL, 0, at=sample_cycles[sample - 1] + 900)
        mute_unchanged(case)
        if held:
            case.write(same_address, coefficients[4] & 0xFFFFFFFF, at=strobe - 1)
        case.write(top.CONTROL, 1, at=strobe + offset)
        mute_unchanged(case)
        figure.note("sample", strobe, "run", offset, "held" if held else "free")
        sample += 2
    end = bench.end_after(case, sample_cycles[-1])
    return figure, end


def queue(bench, lanes):
    """Read round trip, queue drain, delay error, steer, clear against overrun, and addresses that answer at once."""
    figure = FigureCase(bench, "queue", lanes)
    case = figure.case
    top = bench.top
    pkg = bench.pkg
    interval = case.sizes.strobe_min_cycles - 1
    samples = 8
    bench.bring_up(case, bench.standard_loads(), registers=[(top.FRAME_LENGTH, 2)], run=False)
    words = bench.standard.pdm_plane_wave(37, samples, frequency=900.0, amplitude=0.4, noise=0.05, seed=36)
    sample_cycles = bench.start_samples(case, words, interval)
    accepted = accepted_strobes(case.sizes, sample_cycles, pkg.READY_CYCLE)
    overruns = [cycle for cycle in sample_cycles if cycle not in accepted]
    figure.note("overruns", *overruns)

    # reads with the queue empty, outside a scan, and a lobe delay whose
    # bits [31:16] read zero
    case.wait(accepted[0] - 300)
    for word in range(4):
        case.read(top.table_address(word, pkg.TARGET_COEFFICIENT, word, 1))
    figure.note("idle_reads", 4)
    lobe_word = top.table_address(2, pkg.TARGET_LOBE_DELAY, 5, 0)
    case.write(lobe_word, 0xABCD0000 | (17 << 5 | 9))
    case.read(lobe_word, expect=17 << 5 | 9)

    # During a scan a clamped grid write sets the delay error as it enters
    # the queue. A steer write is not pending until it leaves the queue. Eight
    # entries fill the queue, target 3 and the unlisted addresses still answer
    # in the next cycle, and the sends follow the scan.
    case.wait(accepted[0] + 200)
    grid = bench.standard.direction_grid(1)
    case.write(top.table_address(1, pkg.TARGET_GRID, 12, 0), (grid[12] & 0xFFFF0000) | (124 << 5 | 3))
    case.read(top.STATUS, expect=top.STATUS_READY | top.STATUS_DELAY_ERROR, mask=top.STATUS_DELAY_ERROR)
    case.write(top.STATUS, top.STATUS_DELAY_ERROR)
    case.write(top.STEER, STEER_MASK)
    case.read(top.STEER, mask=0)
    coefficients = bench.standard.coefficient_table()
    for word in range(6):
        case.write(top.table_address(0, pkg.TARGET_COEFFICIENT, word, 0), coefficients[word] & 0xFFFFFFFF)
    plain_access(figure, top.TABLE_BASE + (1 << 12) + (3 << 10) + 6, write=True, data=0xFFFFFFFF)
    plain_access(figure, top.TABLE_BASE + (1 << 12) + (3 << 10) + 6)
    for address in (0x000D, 0x00FF, 0x0180, 0x3FFF, 0x8000, 0xFFFF, top.POWER_BASE + 5):
        plain_access(figure, address, write=True, data=0xFFFFFFFF)
    for address in (0x000D, 0x00FF, 0x0180, 0x3FFF, 0x8000, 0xFFFF):
        plain_access(figure, address)
    figure.note("full_queue", accepted[0])

    # Read the pending lobes once the queue has sent the steer write. The
    # schedule counts a STEER read as a queued access, so it goes early
    # enough to keep the clears below in their cycles.
    steer_read = accepted[0] + case.sizes.scan_cycles + 40
    case.read(top.STEER, at=steer_read, mask=0)
    figure.note("steer_read", steer_read)

    # Clear the overrun bit one cycle before, in and one cycle after the
    # cycle in which the top counts an overrun. In that cycle the count wins.
    for offset, overrun in zip((0, 1, 2), overruns[:3]):
        case.write(top.STATUS, top.STATUS_OVERRUN, at=overrun + offset)
        if offset == 1:
            case.model.overrun = True
        case.read(top.STATUS, mask=top.STATUS_OVERRUN)
        figure.note("clear", overrun, offset)
    end = bench.end_after(case, sample_cycles[-1])
    return figure, end


def room(bench, lanes, entry_cycles):
    """A lobe set meeting five held words, one of which leaves in its entry cycle, or four."""
    figure = FigureCase(bench, "room", lanes)
    case = figure.case
    top = bench.top
    pkg = bench.pkg
    interval = case.sizes.strobe_min_cycles
    samples = 10
    case.ready_mode = bench.READY_WINDOWS
    bench.bring_up(case, bench.standard_loads(), registers=[(top.FRAME_LENGTH, 2)], run=False)
    words = bench.standard.pdm_plane_wave(37, samples, frequency=1000.0, amplitude=0.4, noise=0.05, seed=37)
    first_sample = case.free + 200 + interval
    first = first_sample - (pkg.STROBES_PER_SAMPLE - 1) * interval
    spacing = pkg.STROBES_PER_SAMPLE * interval
    at = [first_sample + spacing * k for k in range(samples)]

    # Samples 3 and 7 end frames. lobe_ready is low from before their lobe set
    # until the next set enters, so six words wait, and it rises one or two
    # cycles before that entry.
    dropped = set()
    for frame_end, lead in ((3, 1), (7, 2)):
        entry_cycle = at[frame_end + 1] + entry_cycles
        case.windows.append((at[frame_end] + 100, entry_cycle - lead))
        if lead == 1:
            dropped.add(at[frame_end + 1])
        figure.note("set", at[frame_end + 1], "ready", lead, "dropped" if lead == 1 else "enters")

    def take_outputs(cycle, outputs):
        if cycle in dropped and outputs:
            case.model.note_drops(lobe_sets=1)
            case.drops[0] += 1
            outputs = outputs[pkg.LOBES:]
        for tag, data in outputs:
            case.words.append([cycle, (tag << 24) | data])

    case.take_outputs = take_outputs
    sample_cycles = case.add_strobes(first, interval, words)
    case.deadline(sample_cycles[0] - interval - 40)
    if sample_cycles != at:
        raise ValueError("room: sample strobes not where the windows assume")
    case.read(top.DROP_COUNT, at=sample_cycles[-1] + 2400, expect=1)
    end = bench.end_after(case, sample_cycles[-1])
    return figure, end


MAKERS = {"clear": clear, "power": power, "entry": entry, "hold": hold, "settings": settings, "queue": queue}


def cases_for(bench, lanes, names, entry_cycles):
    """Yield the named cases of one lane count, or all but room."""
    if "limits" in names:
        for interval in STEADY[lanes]:
            yield steady(bench, lanes, interval)
        yield steady(bench, lanes, STEADY_HOLD[lanes], hold=True)
        for after in (32, 64):
            for interval in AFTER_DECIMATION:
                yield short_interval(bench, lanes, after, interval)
        for interval in SHORT_ANYWHERE:
            yield short_interval(bench, lanes, 11, interval)
    for name, maker in MAKERS.items():
        if name in names:
            yield maker(bench, lanes)
    if "room" in names:
        yield room(bench, lanes, entry_cycles)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=pathlib.Path, required=True,
                        help="patched copy whose model and case generator to use")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--entry", type=int, default=0,
                        help="cycles from a sample strobe to its lobe set's entry with no lobe adapting, for room")
    parser.add_argument("cases", nargs="*", default=["limits", *MAKERS],
                        help="limits, room or a name of MAKERS")
    args = parser.parse_args()
    bench = load_bench(args.source.resolve())
    if "room" in args.cases and not args.entry:
        parser.error("room needs --entry")
    for figure, end in cases_for(bench, args.lanes, args.cases, args.entry):
        figure.finish(end, args.out / f"fig_{figure.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
