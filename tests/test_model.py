"""Reference model unit tests."""

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import Decimator, PartitionModel, RossanoModel, cases  # noqa: E402
from model import rossano_pkg as pkg  # noqa: E402
from model.arith import saturate, to_signed  # noqa: E402
from model.decimator import HALFBAND, cic_kernel  # noqa: E402
from model.partition import read_word  # noqa: E402
from model.top import (  # noqa: E402
    CONTROL, FRAME_LENGTH, OVERRUN_COUNT, PEAK, POWER_BASE, STATUS, STEER,
    Canceller, PowerAccumulator, table_address)

STROBE_INTERVAL = 45


def run_strobes(model, words, interval=STROBE_INTERVAL):
    """Drive strobe words and return the output words."""
    outputs = []
    for n, word in enumerate(words):
        outputs += model.strobe(word, interval * (n + 1))
    return outputs


def loaded_model(lanes=pkg.LANES, frame_length=None):
    model = RossanoModel(lanes)
    for address, data in cases.standard_writes():
        model.reg_write(address, data)
    if frame_length is not None:
        model.reg_write(FRAME_LENGTH, frame_length)
    return model


def test_package_sizes():
    expected = {3: (68, 23, 8, 1472, 1600, 25, 104),
                4: (132, 33, 8, 2112, 2240, 35, 136),
                5: (132, 27, 10, 2160, 2288, 36, 168)}
    for lanes, figures in expected.items():
        sizes = pkg.Package(lanes)
        print(f"lanes {lanes}: {sizes.beams} beams, {sizes.rounds} rounds")
        assert (sizes.beams, sizes.rounds, sizes.slot_cycles, sizes.scan_cycles,
                sizes.period_min_cycles, sizes.strobe_min_cycles, sizes.partial_width) == figures


def test_cic_matches_kernel():
    # build the kernel from four boxcars
    kernel = np.ones(32, dtype=np.int64)
    for _ in range(3):
        kernel = np.convolve(kernel, np.ones(32, dtype=np.int64))
    assert cic_kernel() == kernel.tolist()
    assert len(kernel) == 125 and kernel.sum() == 1 << 20

    # decimate random bits both ways
    rng = random.Random(7)
    bits = [rng.getrandbits(1) for _ in range(64 * 12)]
    decimator = Decimator()
    outputs = [y for y in (decimator.push(bit) for bit in bits) if y is not None]
    padded = [0] * 124 + bits
    cic = [sum(int(kernel[t]) * padded[124 + 32 * i + 31 - t] for t in range(125))
           for i in range(len(bits) // 32)]
    x = [saturate((c - (1 << 19)) >> 4, 16) for c in cic]
    expected = []
    for j in range(len(bits) // 64):
        total = sum(HALFBAND[k] * (x[2 * j + 1 - k] if 2 * j + 1 - k >= 0 else 0) for k in range(15))
        expected.append(saturate((total + (1 << 14)) >> 15, 16))
    print(f"{len(outputs)} samples compared")
    assert decimator.cic == cic[-1]
    assert outputs == expected


def test_halfband_dc_gain():
    assert sum(HALFBAND) == 1 << 15

    # three ones in four give a CIC output of 3/4 full scale
    decimator = Decimator()
    outputs = [y for y in (decimator.push(int(n % 4 != 3)) for n in range(64 * 16)) if y is not None]
    print("settled outputs", outputs[8:])
    assert all(y == 16384 for y in outputs[8:])

    # all ones saturate
    decimator = Decimator()
    outputs = [y for y in (decimator.push(1) for _ in range(64 * 10)) if y is not None]
    assert outputs[-1] == 32767


def test_scan_matches_plain_integers():
    for lanes in (3, 4, 5):
        rng = random.Random(3)
        sizes = pkg.Package(lanes)
        partition = PartitionModel(lanes)
        for word in range(64):
            partition.table_write(pkg.TARGET_COEFFICIENT, word, 0, rng.getrandbits(32))
            partition.table_write(pkg.TARGET_COEFFICIENT, word, 1, rng.getrandbits(32))
        for word in range(256):
            partition.table_write(pkg.TARGET_GRID, word, 0, rng.getrandbits(32) & 0x0FFF0FFF)
            partition.table_write(pkg.TARGET_GRID, word, 1, rng.getrandbits(32) & 0x0FFF0FFF)
        for word in range(32):
            partition.table_write(pkg.TARGET_LOBE_DELAY, word, 0, rng.getrandbits(12))
        partition.store[:, :] = np.array([[rng.randint(-32768, 32767) for _ in range(128)] for _ in range(8)])
        partition.stored = 300

        # the lanes past the last beam carry zero
        rounds = partition.sample_start(apply_mask=0xF, grid_half=1)
        results = [value for lane_results in rounds for value in lane_results]
        expected = [partition.beam_reference(b, grid_half=1) for b in range(sizes.beams)]
        padding = sizes.rounds * lanes - sizes.beams
        print(f"lanes {lanes}: largest result {max(abs(v) for v in results)}, {padding} padding lanes")
        assert len(rounds) == sizes.rounds
        assert results == expected + [0] * padding
        assert all(-(1 << 31) <= v < (1 << 31) for v in results)


def test_scan_sees_samples_before_the_start_strobe():
    # phase 0 passes tap 0 with a gain of 64, so P is the sum of the taps read
    partition = PartitionModel()
    partition.table_write(pkg.TARGET_COEFFICIENT, 0, 0, 64)
    for lobe, integer in enumerate((0, 1, 2, 3)):
        for m in range(pkg.MICS):
            partition.table_write(pkg.TARGET_LOBE_DELAY, 8 * lobe + m, 0, integer << 5)

    rng = random.Random(11)
    samples = []
    for strobe in range(1, 64 * 9 + 1):
        completed = partition.pdm(rng.getrandbits(8))
        if completed is not None:
            samples.append(sum(completed))
        if strobe % 64 == 0:
            k = strobe // 64
            rounds = partition.sample_start(apply_mask=0xF if k == 1 else 0)
            lobes = [value for lane_results in rounds for value in lane_results][:pkg.LOBES]
            expected = [samples[k - 2 - a] if k - 2 - a >= 0 else 0 for a in range(4)]
            print(f"start {k}: {lobes}")
            assert lobes == expected


def test_tone_peaks_at_its_direction():
    target = 37
    model = loaded_model(frame_length=16)
    outputs = run_strobes(model, cases.pdm_plane_wave(target, 112, frequency=3000.0))
    peaks = [data for tag, data in outputs if tag == 4]
    print("peak words", [hex(p) for p in peaks])
    assert len(peaks) == 7
    assert all(p & 0x7F == target for p in peaks[-3:])
    assert model.reg_read(PEAK) & 0x7F == target

    # the peak stands clear of every other direction
    power = [model.reg_read(POWER_BASE + d) for d in range(pkg.DIRECTIONS)]
    runner_up = max(p for d, p in enumerate(power) if d != target)
    assert runner_up < 0.9 * power[target]


def test_delay_clamp():
    model = RossanoModel()
    grid_low = table_address(2, pkg.TARGET_GRID, 9, 0)
    lobe = table_address(1, pkg.TARGET_LOBE_DELAY, 13, 0)

    # an integer delay of 125 is stored as 120 with its phase
    model.reg_write(grid_low, (((100 << 5) | 3) << 16) | (125 << 5) | 7)
    assert model.reg_read(grid_low) == (((100 << 5) | 3) << 16) | (120 << 5) | 7
    assert model.reg_read(STATUS) & 4

    # clear the sticky bit and check a legal delay leaves it clear
    model.reg_write(STATUS, 4)
    model.reg_write(lobe, (120 << 5) | 31)
    assert model.reg_read(STATUS) & 4 == 0
    assert model.reg_read(lobe) == (120 << 5) | 31

    # bits 15:12 count as part of the integer delay
    model.reg_write(lobe, 0x1000 | 5)
    assert model.reg_read(lobe) == (120 << 5) | 5
    assert model.reg_read(STATUS) & 4
    assert model.partitions[1].table_read(pkg.TARGET_LOBE_DELAY, 13) == (120 << 5) | 5


def test_three_lane_frame_restarts_both_halves():
    model = loaded_model(lanes=3, frame_length=3)
    words = cases.pdm_plane_wave(70, 16, frequency=3000.0)
    halves = []
    peaks_after = []
    sets = 0
    for n, word in enumerate(words):
        if (n + 1) % 64 == 0:
            halves.append(model.accumulator.grid_half())
        for tag, _ in model.strobe(word, STROBE_INTERVAL * (n + 1)):
            sets += tag == 0
            if tag == 4:
                peaks_after.append(sets)

        # silence every beam for the last frame
        if n + 1 == 64 * 12:
            power = [model.reg_read(POWER_BASE + d) for d in range(pkg.DIRECTIONS)]
            print("frame 3 smallest power", min(power))
            assert min(power) > 0
            for p in range(pkg.PARTITIONS):
                for word_index in range(64):
                    for half in (0, 1):
                        model.reg_write(table_address(p, pkg.TARGET_COEFFICIENT, word_index, half), 0)

    print("grid halves", halves, "peaks after lobe sets", peaks_after)
    assert halves == [0, 1] * 8
    assert peaks_after == [4, 8, 12, 16]
    assert all(model.reg_read(POWER_BASE + d) == 0 for d in range(pkg.DIRECTIONS))


def quiet_talker_frames(accumulator, frames, loud_frames=()):
    """Feed frames of 480 samples with direction 7 louder than the rest."""
    peaks = []
    for frame in range(frames):
        level = 4000 if frame in loud_frames else 22
        for n in range(480):
            sign = 1 if n % 2 else -1
            beams = [sign * 3 << 13] * pkg.DIRECTIONS
            beams[7] = sign * level << 13
            peak = accumulator.accumulate(480, 0, beams)
        peaks.append(peak)
    return peaks


def test_adaptive_shift_keeps_quiet_talker():
    peaks = quiet_talker_frames(PowerAccumulator(lanes=4), 3)
    print("peaks", peaks)

    # the first frame shifts by ceil(log2 480) and loses the talker
    assert peaks[0].shift == 9 and peaks[0].power == 0
    assert peaks[1].shift == 0 and peaks[1].direction == 7 and peaks[1].power == 480 * 22 * 22
    assert peaks[2].shift == 0 and peaks[2].power == 480 * 22 * 22


def test_saturated_peak_restores_full_shift():
    peaks = quiet_talker_frames(PowerAccumulator(lanes=4), 3, loud_frames=(1, 2))
    print("peaks", peaks)
    assert peaks[1].shift == 0 and peaks[1].power == (1 << 32) - 1
    assert peaks[2].shift == 9 and peaks[2].power == 480 * ((4000 * 4000) >> 9)


def blocking_case(samples, run):
    """Return lobe 0 outputs with noise on partition 0 only."""
    rng = random.Random(5)
    canceller = Canceller()
    errors = []
    for _ in range(samples):
        talker = rng.randint(-(1 << 16), 1 << 16)
        noise = rng.randint(-(1 << 24), 1 << 24)
        partials = [talker + noise, talker, talker, talker]
        errors.append(canceller.process(0, partials, run=run, step_size=128))
        canceller.count_down()
    return errors, canceller


def test_nlms_converges():
    fixed, _ = blocking_case(600, run=0)
    errors, canceller = blocking_case(600, run=1)
    before = sum(e * e for e in fixed[-64:]) / 64
    early = sum(e * e for e in errors[:8]) / 8
    late = sum(e * e for e in errors[-64:]) / 64
    print(f"error power {before:.3g} fixed, {early:.3g} early, {late:.3g} late, "
          f"first weight {canceller.weights[0][0][0]}")
    assert late < early / 10
    assert late < before / 1000

    # gain one from partition 0 to the lobe is 2^19 on channel 0
    assert abs(canceller.weights[0][0][0] - (1 << 19)) < (1 << 15)


def test_freeze_holds_weights():
    canceller = Canceller()
    rng = random.Random(9)
    canceller.restart_freeze(0b0001, 4)
    frozen = 0
    for n in range(40):
        noise = rng.randint(-(1 << 24), 1 << 24)
        before = [list(channel) for channel in canceller.weights[0]]
        canceller.process(0, [noise, 0, 0, 0], run=1, step_size=64)
        canceller.count_down()
        if canceller.weights[0] == before:
            frozen += 1
        else:
            break
    print("frozen samples", frozen)
    assert frozen == pkg.FREEZE_LENGTH_MIN


def test_steer_waits_for_pending_apply():
    model = RossanoModel()
    lobe_word = table_address(0, pkg.TARGET_LOBE_DELAY, 8 + 2, 0)
    coefficient_word = table_address(0, pkg.TARGET_COEFFICIENT, 5, 0)
    model.reg_write(lobe_word, 10 << 5)
    model.reg_write(STEER, 0b0010)
    assert model.reg_read(STEER) == 0b0010

    # the second delay and the write behind it wait for the apply
    model.reg_write(lobe_word, 20 << 5)
    model.reg_write(coefficient_word, 0x1234)
    partition = model.partitions[0]
    assert partition.shadow[1][2] == 10 << 5 and partition.coefficients[5] == 0
    assert model.reg_read(lobe_word) == 20 << 5
    assert model.reg_read(coefficient_word) == 0x1234

    # the apply carries the first delay and then releases the queue
    run_strobes(model, [0] * 64)
    assert model.reg_read(STEER) == 0
    assert partition.active[1][2] == 10 << 5
    assert partition.shadow[1][2] == 20 << 5 and partition.coefficients[5] == 0x1234
    assert model.canceller.freeze == [0, pkg.FREEZE_LENGTH_MIN - 1, 0, 0]


def test_overrun_at_short_strobe_interval():
    sizes = pkg.Package()
    for interval, overruns in ((sizes.strobe_min_cycles, 0), (sizes.strobe_min_cycles - 1, 3)):
        model = RossanoModel()
        outputs = run_strobes(model, [0x5555AAAA] * (64 * 7), interval=interval)
        print(f"interval {interval}: {model.reg_read(OVERRUN_COUNT)} overruns")
        assert model.reg_read(OVERRUN_COUNT) == overruns
        assert len(outputs) == 4 * (7 - overruns)
        assert bool(model.reg_read(STATUS) & 2) == bool(overruns)

    # a sample strobe before the clears finish is an overrun
    model = RossanoModel()
    run_strobes(model, [0] * 64, interval=4)
    assert model.reg_read(OVERRUN_COUNT) == 1 and model.sample_count == 0


def test_registers_after_reset():
    model = RossanoModel()
    assert model.reg_read(0x0000) == 0x52420100 | pkg.LANES
    assert model.reg_read(FRAME_LENGTH) == 480
    assert model.reg_read(STATUS) == 0
    model.reg_write(CONTROL, 0xFFFFFFFF)
    assert model.reg_read(CONTROL) == 1
    assert model.reg_read(0x00FF) == 0
    for lanes in (3, 4, 5):
        assert RossanoModel(lanes).reg_read(0x0000) == 0x52420100 | lanes


def test_partial_word_tags():
    model = loaded_model(lanes=3)
    run_strobes(model, cases.pdm_plane_wave(3, 4))
    words = model.last_partials[2]
    sizes = model.sizes
    assert len(words) == 23
    for r, word in enumerate(words):
        assert word >> sizes.partial_width == 0
        assert (word >> sizes.tag_lsb) == 1 | (r << 2)
        lanes = [to_signed(word >> (32 * lane), 32) for lane in range(3)]
        assert lanes == model.partitions[2].last_rounds[r]
    assert (words[-1] >> 64) & 0xFFFFFFFF == 0
    assert read_word(sizes, 0xFEDCBA9876543210) == (0b11 << 96) | 0xFEDCBA9876543210


def test_hex_round_trip(tmp_path):
    path = tmp_path / "values.hex"
    cases.write_hex(path, [-1, 5, 0x123456], 24)
    print(path.read_text())
    assert path.read_text() == "ffffff\n000005\n123456\n"
    assert cases.read_hex(path) == [0xFFFFFF, 5, 0x123456]

    # every phase of the coefficient table has unit gain
    for phase in range(pkg.PHASES):
        assert sum(cases.fractional_taps(phase)) == 1 << 14
    assert max(max(cases.direction_delays(d)) >> 5 for d in range(pkg.DIRECTIONS)) <= pkg.MAX_DELAY
