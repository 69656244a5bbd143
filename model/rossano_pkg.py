"""Rossano-BF shared sizes."""

# array and filter sizes
PARTITIONS = 4
MICS = 8
TAPS = 8
PHASES = 32
LOBES = 4
DIRECTIONS = 128
SAMPLES = 128
MAX_DELAY = 120
CHANNELS = 3
HISTORY = 32

# scan schedule
STROBES_PER_SAMPLE = 64
IDLE_MIN_CYCLES = 128
CLEAR_CYCLES = 256
READY_MARGIN_CYCLES = 16
READY_CYCLE = CLEAR_CYCLES + READY_MARGIN_CYCLES

# partial word
LANE_WIDTH = 32
ROUND_BITS = 6
KIND_BEAM = 0
KIND_READ = 1

# table targets
TARGET_COEFFICIENT = 0
TARGET_GRID = 1
TARGET_LOBE_DELAY = 2
TABLE_WORDS = {TARGET_COEFFICIENT: 64, TARGET_GRID: 256, TARGET_LOBE_DELAY: 32}

# frame and canceller registers
FRAME_LENGTH_MAX = 1024
FRAME_LENGTH_RESET = 480
FREEZE_LENGTH_MIN = 32
FREEZE_LENGTH_RESET = 32
STEP_SIZE_RESET = 32
VERSION = 1


class Package:
    """Sizes that follow from the lane count."""

    def __init__(self, lanes=3):
        if lanes not in (3, 4, 5):
            raise ValueError(f"lane count {lanes} outside 3 to 5")
        self.lanes = lanes
        self.grid_beams = DIRECTIONS // 2 if lanes == 3 else DIRECTIONS
        self.beams = LOBES + self.grid_beams
        self.rounds = -(-self.beams // lanes)
        self.slot_cycles = max(8, 2 * lanes)
        self.round_cycles = MICS * self.slot_cycles
        self.scan_cycles = self.rounds * self.round_cycles
        self.period_min_cycles = self.scan_cycles + IDLE_MIN_CYCLES
        self.strobe_min_cycles = -(-self.period_min_cycles // STROBES_PER_SAMPLE)
        self.partial_width = LANE_WIDTH * lanes + 8
        self.tag_lsb = LANE_WIDTH * lanes


# sizes at the default lane count
_DEFAULT = Package()
LANES = _DEFAULT.lanes
GRID_BEAMS = _DEFAULT.grid_beams
BEAMS = _DEFAULT.beams
ROUNDS = _DEFAULT.rounds
SLOT_CYCLES = _DEFAULT.slot_cycles
ROUND_CYCLES = _DEFAULT.round_cycles
SCAN_CYCLES = _DEFAULT.scan_cycles
PERIOD_MIN_CYCLES = _DEFAULT.period_min_cycles
STROBE_MIN_CYCLES = _DEFAULT.strobe_min_cycles
PARTIAL_WIDTH = _DEFAULT.partial_width
TAG_LSB = _DEFAULT.tag_lsb
