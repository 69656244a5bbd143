"""Standard tables and stimulus."""

import math

import numpy as np

from . import rossano_pkg as pkg
from .top import table_address

SAMPLE_RATE = 48000.0
SOUND_SPEED = 343.0
ARRAY_RADIUS = 0.28
AZIMUTHS = 16
ELEVATIONS = 8
FILTER_CENTRE = 3
COEFFICIENT_ONE = 1 << 14


def write_hex(path, values, width):
    """Write one value a line as fixed-width hex, negative values in two's complement."""
    digits = -(-width // 4)
    mask = (1 << width) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & mask:0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def pack_fields(fields, width=16):
    """Pack fields into one word, the first field lowest."""
    word = 0
    for i, value in enumerate(fields):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def fractional_taps(phase):
    """Return the eight Q1.14 taps of one phase.

    Tap t is sinc(x) cos^2(pi x / 8) with x = t - 3 - phase / 32, scaled so
    that the taps sum to 16384. The rounding remainder goes to the largest
    tap. Phase f then delays by 3 + f / 32 samples beyond the integer delay.
    """
    offset = FILTER_CENTRE + phase / pkg.PHASES
    raw = []
    for t in range(pkg.TAPS):
        x = t - offset
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        raw.append(sinc * math.cos(math.pi * x / pkg.TAPS) ** 2)
    scale = COEFFICIENT_ONE / sum(raw)
    taps = [round(value * scale) for value in raw]
    largest = max(range(pkg.TAPS), key=lambda t: abs(taps[t]))
    taps[largest] += COEFFICIENT_ONE - sum(taps)
    return taps


def coefficient_table():
    """Return the 64 words of the fractional-delay table."""
    words = []
    for phase in range(pkg.PHASES):
        taps = fractional_taps(phase)
        words += [pack_fields(taps[0:4]), pack_fields(taps[4:8])]
    return words


def mic_positions():
    """Return (x, y) in metres of the 32 microphones, on one circle."""
    count = pkg.PARTITIONS * pkg.MICS
    return [(ARRAY_RADIUS * math.cos(2 * math.pi * i / count),
             ARRAY_RADIUS * math.sin(2 * math.pi * i / count)) for i in range(count)]


def direction_angles(direction):
    """Return azimuth and depression below the ceiling of a direction, in radians.

    Direction d looks at azimuth 22.5 x (d mod 16) degrees and 10 x (d / 16 + 1)
    degrees below the ceiling plane.
    """
    return (2 * math.pi * (direction % AZIMUTHS) / AZIMUTHS,
            math.radians(10 * (direction // AZIMUTHS + 1)))


def direction_delays(direction):
    """Return the 32 delay fields of a direction in 1/32 samples.

    A far-field source reaches microphone i earlier by r_i . u / c, so each
    microphone is delayed by that lead, less the smallest lead of the array.
    """
    azimuth, depression = direction_angles(direction)
    ux = math.cos(depression) * math.cos(azimuth)
    uy = math.cos(depression) * math.sin(azimuth)
    leads = [(x * ux + y * uy) / SOUND_SPEED * SAMPLE_RATE for x, y in mic_positions()]
    earliest = min(leads)
    return [round((lead - earliest) * pkg.PHASES) for lead in leads]


def direction_grid(partition):
    """Return the 256 grid words of one partition."""
    words = []
    for direction in range(pkg.DIRECTIONS):
        own = direction_delays(direction)[pkg.MICS * partition:pkg.MICS * (partition + 1)]
        words += [pack_fields(own[0:4]), pack_fields(own[4:8])]
    return words


def lobe_words(partition, delays):
    """Return the 8 lobe delay words of one partition for 32 delay fields."""
    return delays[pkg.MICS * partition:pkg.MICS * (partition + 1)]


def table_writes(partition, target, words):
    """Return the register writes, low half first, that load a table."""
    writes = []
    for word, value in enumerate(words):
        writes.append((table_address(partition, target, word, 0), value & 0xFFFFFFFF))
        if target != pkg.TARGET_LOBE_DELAY:
            writes.append((table_address(partition, target, word, 1), value >> 32))
    return writes


def standard_writes():
    """Return the register writes of the coefficient table and grid of every partition."""
    writes = []
    coefficients = coefficient_table()
    for p in range(pkg.PARTITIONS):
        writes += table_writes(p, pkg.TARGET_COEFFICIENT, coefficients)
        writes += table_writes(p, pkg.TARGET_GRID, direction_grid(p))
    return writes


def steer_writes(lobe, direction):
    """Return the register writes of one lobe's shadow delays towards a direction."""
    delays = direction_delays(direction)
    writes = []
    for p in range(pkg.PARTITIONS):
        for m, field in enumerate(lobe_words(p, delays)):
            writes.append((table_address(p, pkg.TARGET_LOBE_DELAY, pkg.MICS * lobe + m, 0), field))
    return writes


def pdm_plane_wave(direction, samples, frequency=1500.0, amplitude=0.4, noise=0.0, seed=1):
    """Return PDM strobe words of a tone arriving from a grid direction.

    Microphone i leads by its quantized grid delay, so the matching beam is
    coherent. Each microphone has a second-order sigma-delta modulator, and
    noise adds independent white noise of that RMS to every microphone.
    """
    rng = np.random.default_rng(seed)
    count = pkg.PARTITIONS * pkg.MICS
    leads = np.array(direction_delays(direction), dtype=float) / pkg.PHASES
    strobes = samples * pkg.STROBES_PER_SAMPLE
    times = np.arange(strobes)[:, None] / pkg.STROBES_PER_SAMPLE + leads[None, :]
    signal = amplitude * np.sin(2 * math.pi * frequency / SAMPLE_RATE * times)
    if noise:
        signal = signal + rng.normal(0.0, noise, signal.shape)
    return sigma_delta(signal)


def sigma_delta(signal):
    """Return PDM words of a (strobes, 32) array of levels in -1 to 1."""
    first = np.zeros(signal.shape[1])
    second = np.zeros(signal.shape[1])
    output = np.zeros(signal.shape[1])
    weights = 1 << np.arange(signal.shape[1], dtype=np.int64)
    words = []
    for row in signal:
        first += row - output
        second += first - output
        output = np.where(second >= 0, 1.0, -1.0)
        words.append(int(weights[output > 0].sum()))
    return words
