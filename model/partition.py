"""Beam partition model."""

import numpy as np

from . import rossano_pkg as pkg
from .decimator import Decimator

ACCUMULATOR_SHIFT = 6
DELAY_MASK = 0xFFFF
_TAP_OFFSETS = np.arange(pkg.TAPS, dtype=np.int64)
_MIC_INDEX = np.arange(pkg.MICS)[None, :, None]


def partial_word(sizes, round_index, lane_results):
    """Pack one round of signed lane results under a beam tag."""
    word = 0
    for lane, value in enumerate(lane_results):
        word |= (value & 0xFFFFFFFF) << (pkg.LANE_WIDTH * lane)
    tag = 1 | (pkg.KIND_BEAM << 1) | (round_index << 2)
    return word | (tag << sizes.tag_lsb)


def read_word(sizes, data):
    """Pack a table read answer."""
    tag = 1 | (pkg.KIND_READ << 1)
    return (data & 0xFFFFFFFFFFFFFFFF) | (tag << sizes.tag_lsb)


def split_delay(delay):
    """Return the integer delay and phase of a 16-bit delay field."""
    return (delay >> 5) & 0x7F, delay & 0x1F


class PartitionModel:
    """Eight decimators, the sample store, the tables and the lanes."""

    def __init__(self, lanes=3):
        self.sizes = pkg.Package(lanes)
        self.lanes = lanes
        self.decimators = [Decimator() for _ in range(pkg.MICS)]
        self.store = np.zeros((pkg.MICS, pkg.SAMPLES), dtype=np.int64)
        self.stored = 0
        self.held = None
        self.coefficients = [0] * pkg.TABLE_WORDS[pkg.TARGET_COEFFICIENT]
        self.grid = [0] * pkg.TABLE_WORDS[pkg.TARGET_GRID]
        self.shadow = [[0] * pkg.MICS for _ in range(pkg.LOBES)]
        self.active = [[0] * pkg.MICS for _ in range(pkg.LOBES)]
        self.last_rounds = None
        self._coefficient_array = None
        self._grid_array = None

    # PDM input

    def pdm(self, bits):
        """Take one strobe's PDM bits, microphone m on bit m."""
        # write the sample of the previous sample strobe
        if self.held is not None:
            position = self.stored % pkg.SAMPLES
            self.store[:, position] = self.held
            self.stored += 1
            self.held = None

        outputs = [decimator.push((bits >> m) & 1)
                   for m, decimator in enumerate(self.decimators)]
        if outputs[0] is None:
            return None

        # hold the new sample until the next strobe
        self.held = outputs
        return outputs

    # tables

    def table_write(self, target, word, half, data):
        """Write one 32-bit half of a table word."""
        shift = 32 * half
        mask = 0xFFFFFFFF << shift
        data &= 0xFFFFFFFF
        if target == pkg.TARGET_COEFFICIENT:
            word %= len(self.coefficients)
            self.coefficients[word] = (self.coefficients[word] & ~mask) | (data << shift)
            self._coefficient_array = None
        elif target == pkg.TARGET_GRID:
            word %= len(self.grid)
            self.grid[word] = (self.grid[word] & ~mask) | (data << shift)
            self._grid_array = None
        elif target == pkg.TARGET_LOBE_DELAY and half == 0:
            word %= pkg.TABLE_WORDS[pkg.TARGET_LOBE_DELAY]
            self.shadow[word // pkg.MICS][word % pkg.MICS] = data & DELAY_MASK

    def table_read(self, target, word):
        """Return a whole 64-bit table word."""
        if target == pkg.TARGET_COEFFICIENT:
            return self.coefficients[word % len(self.coefficients)]
        if target == pkg.TARGET_GRID:
            return self.grid[word % len(self.grid)]
        if target == pkg.TARGET_LOBE_DELAY:
            word %= pkg.TABLE_WORDS[pkg.TARGET_LOBE_DELAY]
            return self.shadow[word // pkg.MICS][word % pkg.MICS]
        return 0

    def coefficient(self, phase, tap):
        """Return the signed tap of one phase."""
        word = self.coefficients[2 * phase + tap // 4]
        value = (word >> (16 * (tap % 4))) & 0xFFFF
        return value - 0x10000 if value & 0x8000 else value

    def grid_delay(self, direction, mic):
        """Return the delay field of one direction and microphone."""
        word = self.grid[2 * direction + mic // 4]
        return (word >> (16 * (mic % 4))) & DELAY_MASK

    def _coefficients_now(self):
        if self._coefficient_array is None:
            self._coefficient_array = np.array(
                [[self.coefficient(f, t) for t in range(pkg.TAPS)] for f in range(pkg.PHASES)],
                dtype=np.int64)
        return self._coefficient_array

    def _grid_now(self):
        if self._grid_array is None:
            self._grid_array = np.array(
                [[self.grid_delay(d, m) for m in range(pkg.MICS)] for d in range(pkg.DIRECTIONS)],
                dtype=np.int64)
        return self._grid_array

    # scan

    def _first_direction(self, grid_half):
        return (grid_half & 1) * self.sizes.grid_beams if self.lanes == 3 else 0

    def sample_start(self, apply_mask=0, grid_half=0):
        """Start a scan and return its rounds of signed lane results."""
        # apply the marked lobes
        for lobe in range(pkg.LOBES):
            if apply_mask >> lobe & 1:
                self.active[lobe] = list(self.shadow[lobe])

        # gather the delays of every beam
        grid = self._grid_now()
        first = self._first_direction(grid_half)
        delays = np.concatenate(
            (np.array(self.active, dtype=np.int64), grid[first:first + self.sizes.grid_beams]))
        integer = (delays >> 5) & 0x7F
        phase = delays & 0x1F

        # read the tap windows and multiply
        ages = integer[:, :, None] + _TAP_OFFSETS
        positions = (self.stored - 1 - ages) % pkg.SAMPLES
        windows = self.store[_MIC_INDEX, positions]
        taps = self._coefficients_now()[phase]
        sums = (windows * taps).sum(axis=(1, 2))
        results = [int(value) >> ACCUMULATOR_SHIFT for value in sums]

        # fill the last round with zero
        results += [0] * (self.sizes.rounds * self.lanes - len(results))
        rounds = [results[r * self.lanes:(r + 1) * self.lanes] for r in range(self.sizes.rounds)]
        self.last_rounds = rounds
        return rounds

    def beam_reference(self, beam, grid_half=0):
        """Form one beam of the current store with plain integers."""
        if beam < pkg.LOBES:
            delays = self.active[beam]
        else:
            direction = self._first_direction(grid_half) + beam - pkg.LOBES
            delays = [self.grid_delay(direction, m) for m in range(pkg.MICS)]
        total = 0
        for m in range(pkg.MICS):
            integer, phase = split_delay(delays[m])
            for t in range(pkg.TAPS):
                position = (self.stored - 1 - integer - t) % pkg.SAMPLES
                total += self.coefficient(phase, t) * int(self.store[m, position])
        return total >> ACCUMULATOR_SHIFT

    # partial words

    def partial_word(self, round_index, lane_results):
        return partial_word(self.sizes, round_index, lane_results)

    def read_word(self, data):
        return read_word(self.sizes, data)

    def last_words(self):
        """Return the partial words of the last scan."""
        return [self.partial_word(r, lanes) for r, lanes in enumerate(self.last_rounds)]
