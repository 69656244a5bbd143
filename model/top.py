"""Rossano-BF top model."""

from collections import namedtuple

from . import rossano_pkg as pkg
from .arith import saturate, to_unsigned
from .partition import PartitionModel

READY_CYCLE = pkg.READY_CYCLE
POWER_MAX = (1 << 32) - 1
LOBE_SHIFT = 10
CHANNEL_SHIFT = 11
FILTER_SHIFT = 18
UPDATE_SCALE = 1 << 10
POWER_SHIFT = 13

# register map
ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
OVERRUN_COUNT = 0x0003
DROP_COUNT = 0x0004
FRAME_LENGTH = 0x0005
FREEZE_LENGTH = 0x0006
STEP_SIZE = 0x0007
STEER = 0x0008
PEAK = 0x0009
PEAK_POWER = 0x000A
SAMPLE_COUNT = 0x000B
FRAME_COUNT = 0x000C
POWER_BASE = 0x0100
TABLE_BASE = 0x4000
TABLE_END = 0x8000

STATUS_READY = 1 << 0
STATUS_OVERRUN = 1 << 1
STATUS_DELAY_ERROR = 1 << 2

# output tags
TAG_PEAK_DIRECTION = 4
TAG_PEAK_POWER = 5

# A high-half write to a lobe delay word is ignored by the partition, but it
# still names a lobe, so it waits behind a pending apply like any lobe write.
BLOCK_HIGH_HALF_LOBE_WRITE = True

Peak = namedtuple("Peak", "direction shift power")
TableWrite = namedtuple("TableWrite", "partition target word half data")
SteerRequest = namedtuple("SteerRequest", "mask")


def round_shift(value, shift):
    """Shift right by a power of two with rounding to nearest."""
    return (value + (1 << (shift - 1))) >> shift


def clamp_delay(field):
    """Clamp a 16-bit delay field and report whether it was too long."""
    integer = (field >> 5) & 0x7FF
    if integer > pkg.MAX_DELAY:
        return (pkg.MAX_DELAY << 5) | (field & 0x1F), True
    return field, False


def table_address(partition, target, word, half):
    """Return the register address of one table half word."""
    return TABLE_BASE + (partition << 12) + (target << 10) + (word << 1) + half


def decode_table_address(address):
    offset = address - TABLE_BASE
    partition = (offset >> 12) & 3
    target = (offset >> 10) & 3
    word = (offset >> 1) & 0x1FF
    if target in pkg.TABLE_WORDS:
        word %= pkg.TABLE_WORDS[target]
    return partition, target, word, offset & 1


def frame_samples(register, lanes):
    """Return the frame length that a register value gives."""
    length = min(max(register & 0x7FF, 1), pkg.FRAME_LENGTH_MAX)
    if lanes == 3 and length % 2:
        length += 1
    return length


class Canceller:
    """Blocking channels and NLMS filters of the four lobes."""

    def __init__(self):
        self.weights = [[[0] * pkg.HISTORY for _ in range(pkg.CHANNELS)] for _ in range(pkg.LOBES)]
        self.history = [[[0] * pkg.HISTORY for _ in range(pkg.CHANNELS)] for _ in range(pkg.LOBES)]
        self.freeze = [0] * pkg.LOBES

    def restart_freeze(self, mask, freeze_register):
        count = max(freeze_register & 0xFFFF, pkg.FREEZE_LENGTH_MIN)
        for lobe in range(pkg.LOBES):
            if mask >> lobe & 1:
                self.freeze[lobe] = count

    def process(self, lobe, partials, run, step_size):
        """Return the lobe output e for one sample and adapt if allowed."""
        # fixed beam and blocking channels
        beam = sum(partials)
        d = saturate(round_shift(beam, LOBE_SHIFT), 24)
        histories = self.history[lobe]
        weights = self.weights[lobe]
        for c in range(pkg.CHANNELS):
            u = saturate(round_shift(partials[c] - partials[c + 1], CHANNEL_SHIFT), 16)
            histories[c] = [u] + histories[c][:-1]

        # filter
        total = 0
        for c in range(pkg.CHANNELS):
            total += sum(w * h for w, h in zip(weights[c], histories[c]))
        y = round_shift(total, FILTER_SHIFT)
        e = saturate(d - y, 24)

        # adapt with the normalized step
        if run and self.freeze[lobe] == 0:
            energy = sum(h * h for channel in histories for h in channel)
            shift = energy.bit_length() - 1 if energy else 0
            scale = (step_size & 0xFF) * e * UPDATE_SCALE
            for c in range(pkg.CHANNELS):
                weights[c] = [saturate(w + ((scale * h) >> shift), 24)
                              for w, h in zip(weights[c], histories[c])]
        return e

    def count_down(self):
        self.freeze = [count - 1 if count else 0 for count in self.freeze]


class PowerAccumulator:
    """Steered-response power of the directions and the frame peak."""

    def __init__(self, lanes=3):
        self.lanes = lanes
        self.power = [0] * pkg.DIRECTIONS
        self.completed = [0] * pkg.DIRECTIONS
        self.index = 0
        self.length = None
        self.shift = None
        self.peak = None

    def grid_half(self):
        """Return the grid half of the next sample."""
        return self.index & 1 if self.lanes == 3 else 0

    def start_frame(self, frame_register):
        self.length = frame_samples(frame_register, self.lanes)
        largest = (self.length - 1).bit_length()
        if self.peak is None or self.peak.power == POWER_MAX:
            self.shift = largest
        else:
            zeros = 32 - self.peak.power.bit_length()
            self.shift = min(max(self.shift + 1 - zeros, 0), largest)

    def accumulate(self, frame_register, first_direction, beams):
        """Add one sample's direction beams and return the peak at frame end."""
        if self.index == 0:
            self.start_frame(frame_register)

        # square and add each direction
        first_time = self.index < (2 if self.lanes == 3 else 1)
        for q, beam in enumerate(beams):
            v = saturate(round_shift(beam, POWER_SHIFT), 16)
            term = (v * v) >> self.shift
            d = first_direction + q
            self.power[d] = term if first_time else min(self.power[d] + term, POWER_MAX)

        self.index += 1
        if self.index < self.length:
            return None

        # close the frame
        self.index = 0
        self.completed = list(self.power)
        best = max(range(pkg.DIRECTIONS), key=lambda d: (self.power[d], -d))
        self.peak = Peak(best, self.shift, self.power[best])
        return self.peak


class RossanoModel:
    """Four partitions, steering, combiner, canceller and power map."""

    def __init__(self, lanes=3):
        self.sizes = pkg.Package(lanes)
        self.lanes = lanes
        self.partitions = [PartitionModel(lanes) for _ in range(pkg.PARTITIONS)]
        self.canceller = Canceller()
        self.accumulator = PowerAccumulator(lanes)

        # registers
        self.control = 0
        self.frame_length = pkg.FRAME_LENGTH_RESET
        self.freeze_length = pkg.FREEZE_LENGTH_RESET
        self.step_size = pkg.STEP_SIZE_RESET
        self.overrun = False
        self.delay_error = False
        self.overrun_count = 0
        self.lobe_sets_dropped = 0
        self.peak_pairs_dropped = 0
        self.sample_count = 0
        self.frame_count = 0

        # steering
        self.pending = 0
        self.blocked = []
        self.cycle = None
        self.strobes = 0
        self.last_accepted = None

        # last accepted sample
        self.last_partials = None
        self.last_lobe_set = None

    # strobes and samples

    def strobe(self, bits, cycle):
        """Take one PDM strobe at a clock cycle and return its output words."""
        self.cycle = cycle
        self.strobes += 1
        for p, partition in enumerate(self.partitions):
            partition.pdm((bits >> (pkg.MICS * p)) & 0xFF)
        if self.strobes % pkg.STROBES_PER_SAMPLE:
            return []

        # accept or count an overrun
        if not self.accepts(cycle):
            self.overrun = True
            self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
            return []
        self.last_accepted = cycle
        return self._sample()

    def accepts(self, cycle):
        if cycle < READY_CYCLE:
            return False
        return self.last_accepted is None or cycle - self.last_accepted >= self.sizes.period_min_cycles

    def _sample(self):
        mask = self.pending
        self.pending = 0
        half = self.accumulator.grid_half()

        # scan every partition
        rounds = [partition.sample_start(mask, half) for partition in self.partitions]
        self.last_partials = [partition.last_words() for partition in self.partitions]
        beams = [[value for lanes in partition_rounds for value in lanes] for partition_rounds in rounds]

        # cancel sidelobes of each lobe
        self.canceller.restart_freeze(mask, self.freeze_length)
        run = self.control & 1
        outputs = []
        for lobe in range(pkg.LOBES):
            partials = [beams[p][lobe] for p in range(pkg.PARTITIONS)]
            e = self.canceller.process(lobe, partials, run, self.step_size)
            outputs.append((lobe, to_unsigned(e, 24)))
        self.canceller.count_down()
        self.last_lobe_set = [data for _, data in outputs]

        # accumulate the direction power
        directions = [sum(beams[p][pkg.LOBES + q] for p in range(pkg.PARTITIONS))
                      for q in range(self.sizes.grid_beams)]
        peak = self.accumulator.accumulate(self.frame_length, half * self.sizes.grid_beams, directions)
        self.sample_count = (self.sample_count + 1) & 0xFFFFFFFF
        if peak is not None:
            self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
            outputs.append((TAG_PEAK_DIRECTION, peak.direction | (peak.shift << 8)))
            outputs.append((TAG_PEAK_POWER, peak.power >> 8))

        # release accesses held behind the apply
        self._release()
        return outputs

    # table queue

    def _blocks(self, access):
        if not isinstance(access, TableWrite) or access.target != pkg.TARGET_LOBE_DELAY:
            return False
        if access.half and not BLOCK_HIGH_HALF_LOBE_WRITE:
            return False
        return bool(self.pending >> (access.word // pkg.MICS) & 1)

    def _perform(self, access):
        if isinstance(access, SteerRequest):
            self.pending |= access.mask
        else:
            self.partitions[access.partition].table_write(
                access.target, access.word, access.half, access.data)

    def _enqueue(self, access):
        if self.blocked or self._blocks(access):
            self.blocked.append(access)
        else:
            self._perform(access)

    def _release(self):
        while self.blocked and not self._blocks(self.blocked[0]):
            self._perform(self.blocked.pop(0))

    def _table_value(self, partition, target, word):
        """Return a table word as a read queued now would see it."""
        value = self.partitions[partition].table_read(target, word)
        for access in self.blocked:
            if isinstance(access, TableWrite) and access.target == target and access.partition == partition and access.word == word:
                shift = 32 * access.half
                if target == pkg.TARGET_LOBE_DELAY:
                    if access.half == 0:
                        value = access.data & 0xFFFF
                else:
                    value = (value & ~(0xFFFFFFFF << shift)) | (access.data << shift)
        return value

    # register port

    def reg_write(self, address, data, cycle=None):
        """Write a register or queue a table or steer access."""
        if cycle is not None:
            self.cycle = cycle
        data &= 0xFFFFFFFF
        if TABLE_BASE <= address < TABLE_END:
            partition, target, word, half = decode_table_address(address)
            if target not in pkg.TABLE_WORDS:
                return
            data = self._clamp_table_data(target, half, data)
            self._enqueue(TableWrite(partition, target, word, half, data))
        elif address == CONTROL:
            self.control = data & 1
        elif address == STATUS:
            if data & STATUS_OVERRUN:
                self.overrun = False
            if data & STATUS_DELAY_ERROR:
                self.delay_error = False
        elif address == FRAME_LENGTH:
            self.frame_length = data & 0x7FF
        elif address == FREEZE_LENGTH:
            self.freeze_length = data & 0xFFFF
        elif address == STEP_SIZE:
            self.step_size = data & 0xFF
        elif address == STEER:
            self._enqueue(SteerRequest(data & 0xF))

    def _clamp_table_data(self, target, half, data):
        if target == pkg.TARGET_GRID:
            low, low_error = clamp_delay(data & 0xFFFF)
            high, high_error = clamp_delay(data >> 16)
            self.delay_error |= low_error or high_error
            return low | (high << 16)
        if target == pkg.TARGET_LOBE_DELAY and half == 0:
            field, error = clamp_delay(data & 0xFFFF)
            self.delay_error |= error
            return field
        return data

    def reg_read(self, address, cycle=None):
        """Return a register, or a table half word after the queued accesses."""
        if cycle is not None:
            self.cycle = cycle
        if TABLE_BASE <= address < TABLE_END:
            partition, target, word, half = decode_table_address(address)
            if target not in pkg.TABLE_WORDS:
                return 0
            return (self._table_value(partition, target, word) >> (32 * half)) & 0xFFFFFFFF
        if POWER_BASE <= address < POWER_BASE + pkg.DIRECTIONS:
            return self.accumulator.completed[address - POWER_BASE]
        peak = self.accumulator.peak
        registers = {
            ID: 0x52420000 | (pkg.VERSION << 8) | self.lanes,
            CONTROL: self.control,
            STATUS: self.status(),
            OVERRUN_COUNT: self.overrun_count,
            DROP_COUNT: (self.peak_pairs_dropped << 16) | self.lobe_sets_dropped,
            FRAME_LENGTH: self.frame_length,
            FREEZE_LENGTH: self.freeze_length,
            STEP_SIZE: self.step_size,
            STEER: self.pending,
            PEAK: peak.direction | (peak.shift << 8) if peak else 0,
            PEAK_POWER: peak.power if peak else 0,
            SAMPLE_COUNT: self.sample_count,
            FRAME_COUNT: self.frame_count,
        }
        return registers.get(address, 0)

    def status(self):
        ready = self.cycle is not None and self.cycle >= READY_CYCLE
        return ((STATUS_READY if ready else 0)
                | (STATUS_OVERRUN if self.overrun else 0)
                | (STATUS_DELAY_ERROR if self.delay_error else 0))

    def note_drops(self, lobe_sets=0, peak_pairs=0):
        """Count groups that a bench saw dropped at the output FIFO."""
        self.lobe_sets_dropped = min(self.lobe_sets_dropped + lobe_sets, 0xFFFF)
        self.peak_pairs_dropped = min(self.peak_pairs_dropped + peak_pairs, 0xFFFF)
