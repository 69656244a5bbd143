#!/usr/bin/env python3
# Partition testbench cases

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import cases  # noqa: E402
from model import rossano_pkg as pkg  # noqa: E402
from model.partition import PartitionModel  # noqa: E402

# broadcast fields of a table access
TABLE_VALID = 15
TABLE_WRITE = 16
TARGET_LSB = 17
ADDRESS_LSB = 19
HALF = 27
DATA_LSB = 28

# limits of the bench's arrays
STROBE_MAX = 16384
SAMPLE_MAX = 256
ACCESS_MAX = 4096
EXPECT_MAX = 8192
SEGMENT_MAX = 8

# schedule figures that the bench also uses
CLEAR_WINDOW = pkg.CLEAR_CYCLES + 16
SCAN_GAP = 4
GAP_RANDOM = 3

COEFFICIENT = pkg.TARGET_COEFFICIENT
GRID = pkg.TARGET_GRID
LOBE = pkg.TARGET_LOBE_DELAY


def delay_field(integer, phase):
    return (integer << 5) | phase


def coefficient_words(scale=1.0):
    """The standard fractional-delay table, scaled."""
    words = []
    for word in cases.coefficient_table():
        fields = [(word >> (16 * i)) & 0xFFFF for i in range(4)]
        signed = [value - 0x10000 if value & 0x8000 else value for value in fields]
        words.append(cases.pack_fields([int(round(scale * value)) for value in signed]))
    return words


def grid_words(rng, largest):
    """Random delays, two words a direction, a few at the 120-sample limit."""
    words = []
    for direction in range(pkg.DIRECTIONS):
        top = pkg.MAX_DELAY if direction % 16 == 15 else largest
        delays = [delay_field(rng.randint(0, top), rng.randrange(pkg.PHASES)) for _ in range(pkg.MICS)]
        words.append(cases.pack_fields(delays[:4]))
        words.append(cases.pack_fields(delays[4:]))
    return words


def lobe_delays(rng, largest):
    return [[delay_field(rng.randint(0, largest), rng.randrange(pkg.PHASES)) for _ in range(pkg.MICS)]
            for _ in range(pkg.LOBES)]


def pdm_bytes(partition, samples, direction, seed):
    """PDM bits of one partition's microphones for a tone from one direction."""
    words = cases.pdm_plane_wave(direction, samples, frequency=1300.0 + 50 * seed, amplitude=0.5,
                                 noise=0.05, seed=seed)
    return [(word >> (pkg.MICS * partition)) & 0xFF for word in words]


class Case:
    """One run's stimulus and the model's expected partial words."""

    def __init__(self, name, lanes, interval, gap_max, seed, samples, partition=1, direction=37, jitter=0):
        self.name = name
        self.lanes = lanes
        self.sizes = pkg.Package(lanes)
        self.interval = interval
        self.first_interval = interval
        self.jitter = jitter
        self.gap_max = gap_max
        self.rng = random.Random(seed)
        self.source = iter(pdm_bytes(partition, samples, direction, seed))
        self.pdm = []
        self.samples = []
        self.accesses = []
        self.expected = []
        self.segments = []
        self.model = None
        self.scan_limit = self.sizes.scan_cycles + 24

    # segments

    def reset(self, length=4):
        if self.segments and self.window_accesses:
            self._close_window(self.strobe_cycle(self.strobes) + self.tail)
        self.segments.append({"reset": length, "strobes": 0, "tail": 0, "expect": len(self.expected)})
        self.strobe_cycles = []
        self.next_gap = self.rng.randint(1, self.interval)
        self.model = PartitionModel(lanes=self.lanes)
        self.starts = 0
        self.last_start = 0
        self.strobes = 0
        self.tail = 0
        self.window_accesses = 0
        self.window_open = CLEAR_WINDOW

    def finish(self, tail):
        self.tail = tail
        self.segments[-1]["tail"] = tail

    def strobe_cycle(self, index):
        """Cycle of strobe index (1 upwards) from the segment's release."""
        return self.strobe_cycles[index - 1]

    # table accesses

    def _access(self, write, target, word, half, data):
        beat = (1 << TABLE_VALID) | (write << TABLE_WRITE) | (target << TARGET_LSB)
        beat |= (word & 0xFF) << ADDRESS_LSB | half << HALF | (data & 0xFFFFFFFF) << DATA_LSB
        segment = len(self.segments) - 1
        self.accesses.append(segment << 80 | self.starts << 64 | beat)
        self.window_accesses += 1

    def write(self, target, word, half, data):
        self.model.table_write(target, word, half, data)
        self._access(1, target, word, half, data)

    def write_word(self, target, word, data):
        self.write(target, word, 0, data & 0xFFFFFFFF)
        self.write(target, word, 1, data >> 32)

    def read(self, target, word):
        self.expected.append(self.model.read_word(self.model.table_read(target, word)))
        self._access(0, target, word, 0, self.rng.getrandbits(32))

    def load_coefficients(self, words):
        for word, data in enumerate(words):
            self.write_word(COEFFICIENT, word, data)

    def load_grid(self, words, first=0):
        for word, data in enumerate(words[first:], start=first):
            self.write_word(GRID, word, data)

    def load_lobes(self, delays, lobes=range(pkg.LOBES)):
        for lobe in lobes:
            for mic in range(pkg.MICS):
                self.write(LOBE, lobe * pkg.MICS + mic, 0, delays[lobe][mic])

    def read_some(self, count):
        for _ in range(count):
            target = self.rng.choice((COEFFICIENT, GRID, LOBE))
            self.read(target, self.rng.randrange(pkg.TABLE_WORDS[target]))

    # strobes and sample starts

    def _close_window(self, close):
        """Check that the window's accesses fit between its opening and close."""
        needed = self.window_accesses * (1 + self.gap_max)
        if needed > close - self.window_open:
            raise SystemExit(f"{self.name}: {self.window_accesses} accesses do not fit window "
                             f"{self.starts} of segment {len(self.segments) - 1}")
        self.window_accesses = 0

    def _strobe(self):
        """Send one strobe and say whether it is a sample strobe."""
        self.strobes += 1
        self.segments[-1]["strobes"] = self.strobes
        last = self.strobe_cycles[-1] if self.strobe_cycles else 0
        self.strobe_cycles.append(last + self.next_gap)
        bits = next(self.source)
        self.pdm.append(self.next_gap << 8 | bits)
        self.model.pdm(bits)
        self.next_gap = self.interval + self.rng.randint(0, self.jitter)
        return self.strobes % pkg.STROBES_PER_SAMPLE == 0

    def run_sample(self, start=True, apply_mask=0, grid_half=0):
        """Send strobes up to and including the next sample strobe."""
        while not self._strobe():
            pass

        # The top drops a start that comes within the shortest period of the last one.
        now = self.strobe_cycle(self.strobes)
        if self.starts and now - self.last_start < self.sizes.period_min_cycles:
            start = False
        self.samples.append(int(start) | apply_mask << 1 | grid_half << 5)
        if not start:
            return False
        self.last_start = now
        self._close_window(self.strobe_cycle(self.strobes - 1))

        rounds = self.model.sample_start(apply_mask=apply_mask, grid_half=grid_half)
        self.expected.extend(self.model.partial_word(r, lanes) for r, lanes in enumerate(rounds))
        self.starts += 1
        self.window_open = now + self.scan_limit + SCAN_GAP + GAP_RANDOM + 1
        return True

    def run_strobes(self, count):
        for _ in range(count):
            if self._strobe():
                self.samples.append(0)

    # files

    def write_files(self, folder):
        self.segments[-1]["tail"] = self.tail
        if self.window_accesses:
            last = self.strobe_cycle(self.strobes) + self.tail
            self._close_window(last)
        counts = (len(self.pdm), len(self.samples), len(self.accesses), len(self.expected), len(self.segments))
        limits = (STROBE_MAX, SAMPLE_MAX, ACCESS_MAX, EXPECT_MAX, SEGMENT_MAX)
        if any(count > limit for count, limit in zip(counts, limits)):
            raise SystemExit(f"{self.name}: case larger than the bench's arrays {counts}")

        folder.mkdir(parents=True, exist_ok=True)
        header = [len(self.segments), self.first_interval, self.gap_max, len(self.expected), len(self.accesses),
                  len(self.pdm), len(self.samples), self.sizes.partial_width]
        run = list(header)
        for segment in self.segments:
            run += [segment["reset"], segment["strobes"], segment["tail"], segment["expect"], 0, 0, 0, 0]

        note = f"// generated by tests/gen_partition_cases.py, case {self.name}, {self.lanes} lanes\n"
        digits = self.sizes.partial_width // 4
        files = {
            "run.hex": [f"{value:08x}" for value in run],
            "pdm.hex": [f"{value:04x}" for value in self.pdm],
            "samples.hex": [f"{value:02x}" for value in self.samples],
            "accesses.hex": [f"{value:022x}" for value in self.accesses],
            "expected.hex": [f"{value:0{digits}x}" for value in self.expected],
        }
        for file_name, lines in files.items():
            (folder / file_name).write_text(note + "".join(line + "\n" for line in lines))

        cycles = sum(s["reset"] + s["tail"] + 1 for s in self.segments) + sum(value >> 8 for value in self.pdm)
        print(f"{self.name}: {len(self.segments)} segments, {len(self.pdm)} strobes, "
              f"{sum(v & 1 for v in self.samples)} scans, {len(self.accesses)} accesses, "
              f"{len(self.expected)} expected words, about {cycles} cycles")


# runs

PARTITION = 1


def load_all(case, rng, largest_delay):
    case.load_coefficients(coefficient_words())
    case.load_grid(grid_words(rng, largest_delay))
    case.load_lobes(lobe_delays(rng, largest_delay))


def steer(case, lobe, direction):
    """Write one lobe's shadow delays towards a grid direction."""
    fields = cases.direction_delays(direction)[pkg.MICS * PARTITION:pkg.MICS * (PARTITION + 1)]
    for mic, field in enumerate(fields):
        case.write(LOBE, lobe * pkg.MICS + mic, 0, field)


def workload(lanes, periods):
    case = Case("workload", lanes, interval=45, gap_max=1, seed=11, samples=periods + 2,
                partition=PARTITION, direction=37)
    rng = case.rng
    case.reset(length=4)

    # standard tables, lobes towards four directions
    case.load_coefficients(coefficient_words())
    case.load_grid(cases.direction_grid(PARTITION))
    for lobe, direction in enumerate((37, 5, 70, 120)):
        steer(case, lobe, direction)
    case.read_some(8)
    case.run_sample(apply_mask=0xF)

    for k in range(2, periods + 1):
        mask = 0

        # re-steer lobes 1 and 2 now, and lobe 3 four samples later
        if k == periods // 4:
            steer(case, 1, 38)
            steer(case, 2, 36)
            steer(case, 3, 53)
            mask = 0b0110
        if k == periods // 4 + 4:
            mask = 0b1000

        # rewrite part of the grid and of the filter
        if k == periods // 2:
            case.load_grid(grid_words(rng, 16)[:32])
            for word in range(8):
                case.read(GRID, word)
        if k == 3 * periods // 4:
            words = coefficient_words(scale=0.75)
            for word in range(8):
                case.write_word(COEFFICIENT, word, words[word])
                case.read(COEFFICIENT, word)

        case.read_some(4)
        case.run_sample(apply_mask=mask, grid_half=rng.getrandbits(1))
    case.finish(case.scan_limit + 64)
    return case


def case_interval(lanes):
    return pkg.Package(lanes).strobe_min_cycles


def strobe_min(lanes, samples):
    """Shortest strobe interval, long enough to wrap the sample store."""
    case = Case("strobe_min", lanes, interval=case_interval(lanes), gap_max=1, seed=23, samples=samples + 2)
    rng = case.rng
    case.reset(length=4)
    load_all(case, rng, largest_delay=pkg.MAX_DELAY)

    # Scan two early samples, every eighth while the store fills, and a run
    # of consecutive ones after it has wrapped. The other sample strobes
    # carry no start, as after an overrun, and their samples are still stored.
    for k in range(1, samples + 1):
        start = k in (2, 3) or k % 8 == 0 or k > samples - 6
        if not start:
            case.run_sample(start=False)
            continue
        if k % 32 == 0:
            case.load_lobes(lobe_delays(rng, pkg.MAX_DELAY), lobes=((k // 32) % 4,))
        case.read_some(6)
        case.run_sample(apply_mask=0xF if k == 2 else 1 << ((k // 32) % 4), grid_half=k & 1)
    case.finish(case.scan_limit + 64)
    return case


def tables(lanes):
    case = Case("tables", lanes, interval=45, gap_max=0, seed=37, samples=3)
    rng = case.rng
    case.reset(length=4)

    # every coefficient word, read back between its halves
    for word in range(pkg.TABLE_WORDS[COEFFICIENT]):
        data = rng.getrandbits(64)
        case.write(COEFFICIENT, word, 0, data & 0xFFFFFFFF)
        case.read(COEFFICIENT, word)
        case.write(COEFFICIENT, word, 1, data >> 32)
    for word in range(pkg.TABLE_WORDS[COEFFICIENT]):
        case.read(COEFFICIENT, word)

    # every grid word, with delays up to the limit
    grid = grid_words(rng, pkg.MAX_DELAY)
    for word in range(pkg.TABLE_WORDS[GRID]):
        case.write(GRID, word, 1, grid[word] >> 32)
        case.write(GRID, word, 0, grid[word] & 0xFFFFFFFF)
    for word in range(pkg.TABLE_WORDS[GRID]):
        case.read(GRID, word)

    # every lobe delay; the high half ignores writes
    delays = lobe_delays(rng, pkg.MAX_DELAY)
    for lobe in range(pkg.LOBES):
        for mic in range(pkg.MICS):
            word = lobe * pkg.MICS + mic
            case.write(LOBE, word, 0, delays[lobe][mic])
            case.write(LOBE, word, 1, rng.getrandbits(32))
    for word in range(pkg.TABLE_WORDS[LOBE]):
        case.read(LOBE, word)
    case.run_sample(apply_mask=0xF)

    # read back again after a scan
    for word in range(0, pkg.TABLE_WORDS[GRID], 7):
        case.read(GRID, word)
    for word in range(0, pkg.TABLE_WORDS[COEFFICIENT], 5):
        case.read(COEFFICIENT, word)
    case.run_sample()
    case.finish(case.scan_limit + 64)
    return case


def reset_mid(lanes):
    case = Case("reset_mid", lanes, interval=case_interval(lanes), gap_max=1, seed=41, samples=8)
    rng = case.rng
    case.reset(length=4)
    case.load_coefficients(coefficient_words())
    case.load_grid(grid_words(rng, 8)[:128])
    case.load_lobes(lobe_delays(rng, 8))
    case.run_sample(apply_mask=0xF)
    case.run_sample()
    case.run_sample()

    # reset a third of the way into the scan
    case.finish(case.sizes.scan_cycles // 3)

    # reload part of the tables; the rest must read as cleared
    case.reset(length=4)
    case.write(LOBE, 0, 0, delay_field(2, 5))
    case.read(LOBE, 0)
    case.read(LOBE, 1)
    case.read(GRID, 200)
    case.read(COEFFICIENT, 63)
    case.load_coefficients(coefficient_words(scale=0.5))
    case.load_grid(grid_words(rng, 8)[:64])
    case.load_lobes(lobe_delays(rng, 8), lobes=(1, 2))
    case.read_some(8)
    case.run_sample(apply_mask=0b0111)
    case.run_sample()
    case.read_some(4)
    case.run_sample()
    case.finish(case.scan_limit + 64)
    return case


def pass_stations(lanes):
    case = Case("pass", lanes, interval=case_interval(lanes), gap_max=0, seed=53, samples=2)
    for length in (4, 7, 4, 5):
        case.reset(length=length)
        case.write(COEFFICIENT, length, 0, case.rng.getrandbits(32))
        case.read(COEFFICIENT, length)
        case.run_strobes(10)
        case.finish(80)
    return case


def overrun(lanes):
    """Strobes closer than the shortest interval, then jittered ones."""
    shortest = case_interval(lanes)
    case = Case("overrun", lanes, interval=shortest - 1, gap_max=0, seed=71, samples=22)
    rng = case.rng
    case.reset(length=4)
    load_all(case, rng, largest_delay=10)

    # every second sample start is dropped by the top
    for k in range(8):
        if case.run_sample(apply_mask=0xF if k == 0 else 0, grid_half=k & 1):
            case.read_some(4)

    # Strobes at four sevenths of the shortest interval complete two samples
    # during some scans.
    case.interval = shortest * 4 // 7
    for k in range(6):
        if case.run_sample(grid_half=k & 1):
            case.read_some(2)

    # strobes from the shortest interval to a third longer
    case.interval = shortest
    case.jitter = shortest // 3
    for k in range(6):
        case.read_some(4)
        case.run_sample(grid_half=k & 1)
    case.finish(case.scan_limit + 64)
    return case


def grid_half(lanes):
    case = Case("grid_half", lanes, interval=case_interval(lanes), gap_max=0, seed=67, samples=8)
    rng = case.rng
    case.reset(length=4)
    load_all(case, rng, largest_delay=6)
    case.run_sample(apply_mask=0xF, grid_half=1)
    for half in (0, 1, 1, 0, 1):
        case.read_some(2)
        case.run_sample(grid_half=half)
    case.finish(case.scan_limit + 64)
    return case


def full_scale(lanes):
    """PDM bits all ones, then all zeros, so that both filters saturate."""
    samples = 10
    case = Case("full_scale", lanes, interval=case_interval(lanes), gap_max=0, seed=79, samples=samples + 2)
    block = 4 * pkg.STROBES_PER_SAMPLE
    bits = [0xFF if (n // block) % 2 == 0 else 0x00 for n in range((samples + 2) * pkg.STROBES_PER_SAMPLE)]
    case.source = iter(bits)
    rng = case.rng
    case.reset(length=4)
    load_all(case, rng, largest_delay=6)
    case.run_sample(apply_mask=0xF)
    for k in range(samples - 1):
        case.read_some(2)
        case.run_sample(grid_half=k & 1)
    case.finish(case.scan_limit + 64)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the partition testbench cases.")
    parser.add_argument("--lanes", type=int, default=pkg.LANES)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--periods", type=int, default=24, help="sample starts of the workload run")
    parser.add_argument("--samples", type=int, default=136, help="sample strobes of the strobe_min run")
    args = parser.parse_args()

    builders = [lambda lanes: workload(lanes, args.periods), lambda lanes: strobe_min(lanes, args.samples),
                tables, reset_mid, pass_stations, grid_half, overrun, full_scale]
    for build in builders:
        case = build(args.lanes)
        case.write_files(args.out / f"partition_{case.name}")


if __name__ == "__main__":
    main()
