"""Tests of the reference model (pytest)."""

import filecmp
import math
import re
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import defaults  # noqa: E402
import gen_cases  # noqa: E402
import tru_model as tm  # noqa: E402
from gen_cases import Stimulus  # noqa: E402
from waveform import (noise_sigma, pattern_2t, read_sector, sample, servo_wedge,  # noqa: E402
                      Track)


def read_gate(offset, seed, snr_db=None, preamble=400, data=200, step=None, fraction=None,
              program=None):
    """One read gate through the whole model; returns the result and the placed track."""
    rng = np.random.default_rng(seed)
    stimulus = Stimulus(rng, 0)
    track = read_sector(rng, preamble, defaults.SYNC_PATTERN, data)
    if step is not None:
        step = (track.marks["data"] + step[0], step[1])
    placed = stimulus.place(track, offset, rise=20, rise_bit=40, snr_db=snr_db, step=step,
                            fraction=fraction)
    stimulus.gate("read", 20, placed.end - 8)
    stimulus.grow(placed.end + 20)
    model = tm.Tru(defaults.configured(program or defaults.program()))
    return model.run(stimulus.lines(), record_loop=True), placed


def timing_errors(result, placed):
    """Position of every timed sample less the nearest bit instant, in samples."""
    instants = placed.bit_instants()
    out = []
    for edge, lane, position, _ in result.timed:
        nearest = instants[np.argmin(np.abs(instants - position))]
        out.append((edge, position, position - nearest))
    return np.array(out)


# DR-1: loop sign

def test_phase_step_decays():
    offset = 0.020
    result, placed = read_gate(offset, seed=11, snr_db=None, data=3000, step=(1000, 0.1))
    errors = timing_errors(result, placed)
    step_sample = placed.bit_instants()[placed.track.marks["data"] + 1000]
    after = errors[errors[:, 1] > step_sample + 2]
    before = errors[(errors[:, 1] < step_sample - 2) & (errors[:, 1] > step_sample - 400)]

    # Settled before, displaced by the step, then settled again
    assert np.abs(before[:, 2]).max() < 0.03
    assert np.abs(after[:6, 2]).min() > 0.07
    assert np.abs(after[300:400, 2]).mean() < 0.01
    assert np.abs(after[300:, 2]).max() < 0.03

    # Frequency moves with the step and returns
    step_edge = after[0, 0]
    freq = np.array([(edge, value / tm.ONE) for edge, _, value in result.loop])
    settled = freq[freq[:, 0] < step_edge - 4][-100:, 1]
    moved = freq[(freq[:, 0] > step_edge) & (freq[:, 0] < step_edge + 150), 1]
    late = freq[freq[:, 0] > step_edge + 700, 1]
    assert abs(settled.mean() - offset) < 0.0003
    assert np.abs(moved - settled.mean()).max() > 0.0003
    assert abs(late.mean() - offset) < 0.0003


# DR-3: start position

def test_loaded_position_within_a_32nd():
    worst = {}
    for offset in (0.005, 0.016, 0.020, 0.030):
        errors = []
        for trial in range(24):
            result, placed = read_gate(offset, seed=100 + trial, preamble=300, data=20,
                                       fraction=trial / 24)
            assert len(result.loads) == 1
            load = result.loads[0]
            position = 2 * (load["edge"] - 2) + load["pos"] / tm.ONE
            instants = placed.bit_instants()
            errors.append(position - instants[np.argmin(np.abs(instants - position))])
        worst[offset] = max(abs(error) for error in errors)
    assert max(worst.values()) < 1 / 32, worst


# DR-7: no alias of the frequency estimate

def estimator_trials(rng, offset, snr_db, trials):
    """f_est of the estimator for noisy preambles, each starting at a random phase."""
    size = 4 * tm.WINDOW_PAIRS
    gaps = rng.integers(0, 8, size=trials)
    track = Track()
    track.add(pattern_2t(int((size + 8) * trials / (1 + offset)) + 200))
    samples = sample(track, offset, 60.0, (size + 8) * trials, noise_sigma(snr_db), rng)
    estimates = []
    for trial, gap in enumerate(gaps):
        start = trial * (size + 8) + gap
        pairs = [tuple(pair) for pair in samples[start:start + size].reshape(-1, 2)]
        phis = []
        for window in range(2):
            job = tm.window_job(*tm.window_accumulate(pairs[window * 32:window * 32 + 32]))
            phis.append(tm.cordic(*job)[0])
        estimates.append(tm.estimate(*phis)["f_est"] / tm.ONE)
    return np.array(estimates)


def test_estimator_does_not_alias_at_10db():
    rng = np.random.default_rng(7)
    for offset, trials in ((0.005, 300), (0.010, 200), (0.015, 200), (0.020, 200),
                           (0.025, 300), (0.030, 1500)):
        estimates = estimator_trials(rng, offset, 10, trials)
        assert np.abs(estimates - offset).max() < 0.01, (offset, estimates.min(), estimates.max())
        assert abs(estimates.mean() - offset) < 0.001


# CORDIC

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(tm.CORDIC_STAGES))


def test_cordic_against_atan2():
    wanted_angles = tuple(round(math.atan(2.0 ** -i) * 2 ** 20 / (2 * math.pi))
                          for i in range(tm.CORDIC_STAGES))
    assert tm.CORDIC_ANGLES == wanted_angles
    rng = np.random.default_rng(3)
    vectors = [tuple(int(v) for v in rng.integers(-32768, 32768, size=2)) for _ in range(3000)]
    vectors += [(32767, 0), (-32768, 0), (0, 32767), (0, -32768), (-32768, -32768),
                (-1000, 1), (-1000, -1), (1000, 0), (-1000, 0)]
    vectors += [(x >> shift, y >> shift) for shift in range(1, 6) for x, y in vectors[:300]]

    # Inputs are not normalised, so each of the sixteen shifts can lose one unit
    # of a vector of length L, which is 1/L rad of angle and half a unit of
    # magnitude.
    for x, y in vectors:
        angle, magnitude = tm.cordic(x, y)
        length = math.hypot(x, y)
        if length < 1024:
            continue
        wanted = math.atan2(y, x) / (2 * math.pi) * 65536
        difference = (angle - wanted + 32768) % 65536 - 32768
        tolerance = 3 + tm.CORDIC_STAGES * 65536 / (2 * math.pi * length)
        assert abs(difference) <= tolerance, (x, y, angle, wanted)
        limit = 2 + tm.CORDIC_STAGES / 2 + 0.001 * length
        assert abs(magnitude - CORDIC_GAIN * length / 2) <= limit, (x, y, magnitude)


def test_cordic_pipeline_latency_and_priority():
    unit = tm.Cordic()
    results = []
    for tick in range(20):
        estimator_job = (tm.TAG_WINDOW1, 3000, -2000) if tick == 0 else None
        burst_job = (tm.TAG_BURST + 2, -1500, 700) if tick == 0 else None
        unit.tick(estimator_job, burst_job)
        results.append(unit.result)
    valid = [tick for tick, result in enumerate(results) if result[0]]
    assert valid == [15, 16]
    assert results[15][1:] == (tm.TAG_WINDOW1,) + tm.cordic(3000, -2000)
    assert results[16][1:] == (tm.TAG_BURST + 2,) + tm.cordic(-1500, 700)


# Interpolator

def test_rounding_half_away_from_zero():
    cases = {0: 0, 7: 0, 8: 1, 23: 1, 24: 2, -7: 0, -8: -1, -23: -1, -24: -2,
             8183: 511, 8184: 511, 8200: 511, -8184: -512, -8199: -512, -9000: -512}
    for total, wanted in cases.items():
        assert tm.round_timed(total) == wanted, total


def test_interpolator_unity_and_saturation():
    samples = [10, -20, 30, -40, 50, -60, 70, -80, 90, -100]
    unity = [[64 if tap == tm.TAPS // 2 - 1 else 0 for tap in range(tm.TAPS)]] * tm.PHASES
    for base in (-1, 0, 1):
        position = base * tm.ONE + 5 * (tm.ONE >> 4)
        assert tm.interpolate(samples, unity, position) == 4 * samples[4 + base]
    big = [[0, 0, 127, 127, 0, 0]] * tm.PHASES
    assert tm.interpolate([127] * 10, big, 0) == 511
    assert tm.interpolate([-128] * 10, big, 0) == -512
    assert tm.lane_select(-2 * tm.ONE) == (-1, 0)
    assert tm.lane_select(tm.ONE + (tm.ONE >> 1)) == (1, 8)
    assert tm.lane_select(-1) == (-1, 15)


# Marks

def test_mark_found_at_the_error_limit():
    pattern = defaults.SAM_PATTERN
    for mask, errors, wanted in ((0, 0, 0), (1 << 21, 0, None), (gen_cases.THREE_ERRORS, 3, 0),
                                 (gen_cases.FOUR_ERRORS, 3, None), (gen_cases.THREE_ERRORS, 2, None)):
        received = [(pattern ^ mask) >> (tm.MARK_W - 1 - i) & 1 for i in range(tm.MARK_W)]
        history, count, match = 0, 0, None
        # Two bits a cycle, so that the last bit of the mark is on lane 0 of the last cycle
        bits = [1 - received[0]] + received + [1 - received[-1]]
        for first in range(0, len(bits), 2):
            pair = ((bits[first], 1, 0), (bits[first + 1], 1, 1))
            found, history, count = tm.mark_compare(history, count, pair, pattern, errors)
            if match is None and found is not None:
                match = (first, found)
        assert match == (None if wanted is None else (len(bits) - 2, wanted)), (hex(mask), match)


# Gray track ID and servo

def test_servo_without_bursts():
    config = tm.Config()
    config.write(tm.ADDR_BURST_AB, 96 << 16)
    config.write(tm.ADDR_BURST_LENGTH, 0)
    servo = tm.Servo()
    servo.tick((100, 100, 1, 1, 1, 1), 0, False, config, (0, 0, 0, 0))
    jobs = []
    for _ in range(200):
        servo.tick((90, -90, 1, 1, 1, 1), None, False, config, (0, 0, 0, 0))
        jobs.append(servo.job)
        assert servo.hold
    assert servo.count == 401 and not any(jobs) and not servo.pending
    assert servo.sums == [[0, 0]] * 4

def test_gray_decoding():
    assert tm.gray_to_binary(0b1101) == 0b1001
    assert tm.gray_to_binary(1 << 19) == (1 << 20) - 1
    rng = np.random.default_rng(5)
    for value in [0, 1, (1 << 20) - 1] + [int(v) for v in rng.integers(0, 1 << 20, size=2000)]:
        assert tm.gray_to_binary(tm.binary_to_gray(value)) == value


def test_servo_track_id_and_bursts():
    lines, _, _, result = gen_cases.build("servo_p20")
    events = [text.split() for _, text in result.events]
    assert [int(e[2], 16) for e in events if e[0] == "TRACK"] == [0x5A3C1, 0x0F00F]
    bursts = [(int(e[2]), int(e[3], 16), int(e[4], 16)) for e in events if e[0] == "BURST"]
    assert [b[0] for b in bursts] == [0, 1, 2, 3] * 2
    for wedge, gains in enumerate(((1.0, 0.5, 0.25, 0.75), (0.3, 0.9, 0.6, 0.1))):
        magnitudes = [b[1] for b in bursts[4 * wedge:4 * wedge + 4]]
        phases = [b[2] for b in bursts[4 * wedge:4 * wedge + 4]]
        full = magnitudes[int(np.argmax(gains))] / max(gains)
        for magnitude, gain in zip(magnitudes, gains):
            assert abs(magnitude - full * gain) < 0.1 * full, (magnitudes, gains)
        for first, second in zip(phases, phases[1:]):
            assert abs(((second - first) % 65536) - 16384) < 2048, phases


# Gate rules

def sequencer_states(sequencer, first, levels):
    """Ticks the sequencer at edges first, first + 1, ... with nothing in flight; returns its states."""
    states = []
    for edge, (read_gate, servo_gate) in enumerate(levels, first):
        sequencer.tick(edge, read_gate, servo_gate, busy=False, load=False, estimating=False)
        states.append(sequencer.state)
    return states


def test_gate_high_after_reset_waits():
    # A read gate served from edge 0, rst_n sampled low at edge 50 only, so the reset edges are
    # 55 to 62. The servo gate rises during the reset and both stay high long after it.
    sequencer = tm.Sequencer()
    assert sequencer_states(sequencer, 0, [(1, 0)] * 55)[-1] == tm.ACQUIRE
    for edge in range(55, 63):
        sequencer.reset(edge, 1, int(edge >= 58))
    assert sequencer.state == tm.IDLE and not sequencer.fe_enable
    assert set(sequencer_states(sequencer, 63, [(1, 1)] * 200)) == {tm.IDLE}
    assert not sequencer.fe_enable

    # The servo gate falls and rises again and wakes as from idle, while the read gate stays ignored
    assert sequencer_states(sequencer, 263, [(1, 0), (1, 1), (1, 1)]) == [tm.IDLE, tm.IDLE, tm.WAKE]
    assert sequencer.served == "servo" and sequencer.wake_edge == 264

    # A gate first sampled high one edge after the last reset edge wakes as from idle
    sequencer = tm.Sequencer()
    sequencer_states(sequencer, 0, [(0, 1)] * 55)
    for edge in range(55, 63):
        sequencer.reset(edge, 0, 0)
    assert sequencer_states(sequencer, 63, [(1, 0), (1, 0)]) == [tm.IDLE, tm.WAKE]
    assert sequencer.served == "read" and sequencer.wake_edge == 63


# Settings taken once per gate

def two_gates(kind, seed):
    """Two gates of one kind, far apart; returns the stimulus lines and the first line of each."""
    rng = np.random.default_rng(seed)
    stimulus = Stimulus(rng, 0)
    rises = []
    rise = 21
    for number in range(2):
        if kind == "read":
            track = read_sector(rng, 400, defaults.SYNC_PATTERN, 200)
        else:
            track = servo_wedge(320, defaults.SAM_PATTERN, 0x3A5C3 + number, (1.0, 0.6, 0.3, 0.8),
                                (32, 96, 160, 224), 64)
        placed = stimulus.place(track, 0.020, rise=rise, rise_bit=40, snr_db=25)
        fall = placed.end - 8
        stimulus.gate(kind, rise, fall)
        rises.append(rise)
        rise = fall + 61
    stimulus.grow(rise)
    return stimulus.lines(), rises


def outputs_between(result, first, last):
    """Timed samples and events at edges first to last - 1."""
    return ([item for item in result.det if first <= item[0] < last],
            [item for item in result.events if first <= item[0] < last])


def check_taken_at_edge_2(kind, old_program, new_program, address, data, inside):
    """A write performed at edge rise + 0 or + 1 applies to the gate rising at `rise`, one at
    rise + 2 or later (W + 1 at edge 3 or later) only from the next gate."""
    lines, rises = two_gates(kind, seed=31)
    end = len(lines) + 1
    old = tm.run_case(defaults.configured(old_program), lines)
    new = tm.run_case(defaults.configured(new_program), lines)
    for first, last in ((rises[0], rises[1]), (rises[1], end)):
        assert outputs_between(old, first, last) != outputs_between(new, first, last)

    for offset, applies in ((0, True), (1, True), (2, False), (3, False), (inside, False)):
        write = (rises[0] + offset, address, data)
        result = tm.run_case(defaults.configured(old_program), lines, (write,))
        wanted = new if applies else old
        assert outputs_between(result, rises[0], rises[1]) == \
            outputs_between(wanted, rises[0], rises[1]), (kind, hex(address), offset)
        assert outputs_between(result, rises[1], end) == outputs_between(new, rises[1], end), \
            (kind, hex(address), offset)


def test_skip_taken_at_edge_2():
    # The inside write lands in window 1
    check_taken_at_edge_2("read", defaults.program(skip=6), defaults.program(skip=19),
                          tm.ADDR_ACQ, 19, inside=2 + 6 + 10)


def test_burst_settings_taken_at_edge_2():
    lines, rises = two_gates("servo", seed=31)
    result = tm.run_case(defaults.configured(defaults.program()), lines)
    marks = [edge for edge, text in result.events if text.startswith("SAM")]
    assert len(marks) == 2

    # The inside writes land about 40 bits after the mark, in burst A
    inside = marks[0] + 20 - rises[0]
    old = defaults.program()
    check_taken_at_edge_2("servo", old, defaults.program(burst_length=40),
                          tm.ADDR_BURST_LENGTH, 40, inside)
    check_taken_at_edge_2("servo", old, defaults.program(burst_offsets=(33, 98, 160, 224)),
                          tm.ADDR_BURST_AB, 33 | (98 << 16), inside)
    check_taken_at_edge_2("servo", old, defaults.program(burst_offsets=(32, 96, 161, 226)),
                          tm.ADDR_BURST_CD, 161 | (226 << 16), inside)


# Defaults and generated cases

def test_defaults_follow_their_derivation():
    assert defaults.design_coef_table() == defaults.COEF_TABLE
    assert all(sum(row) == 64 for row in defaults.COEF_TABLE)
    assert defaults.preamble_distance(defaults.SYNC_PATTERN) >= 12
    assert defaults.preamble_distance(defaults.SAM_PATTERN) >= 12
    assert bin(defaults.SYNC_PATTERN ^ defaults.SAM_PATTERN).count("1") >= 12


def test_cases_are_current(tmp_path):
    for name in gen_cases.CASES:
        lines, program, timed_writes, result = gen_cases.build(name)
        gen_cases.write_case(name, lines, program, timed_writes, result, str(tmp_path))
        fresh = tmp_path / name
        committed = os.path.join(gen_cases.CASE_ROOT, name)
        names = sorted(os.listdir(fresh))
        assert sorted(os.listdir(committed)) == names, name
        match, mismatch, errors = filecmp.cmpfiles(committed, fresh, names, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def package_constants():
    """localparam values of rtl/tru_pkg.sv."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tru_pkg.sv")
    values = {}
    pattern = re.compile(r"localparam\s+[^=]*?\b(\w+)\s*=\s*(-?)(?:\d+'s?([dhb]))?([0-9a-fA-F_]+)\s*;")
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            name, sign, base, digits = match.groups()
            value = int(digits.replace("_", ""), {"h": 16, "b": 2}.get(base, 10))
            values[name] = -value if sign else value
    return values


def test_constants_match_package():
    package = package_constants()
    config = tm.Config()
    assert package["TAPS"] == tm.TAPS
    assert package["UNWRAP_CENTRE"] == tm.UNWRAP_CENTRE
    assert package["CORDIC_STAGES"] == tm.CORDIC_STAGES
    wanted = {
        "RESET_KP": config.kp, "RESET_KI": config.ki, "RESET_THRESHOLD": config.threshold,
        "RESET_SKIP": config.skip, "RESET_FREQ_MIN": config.freq_min,
        "RESET_FREQ_MAX": config.freq_max, "RESET_SYNC_PATTERN": config.sync_pattern,
        "RESET_SAM_PATTERN": config.sam_pattern, "RESET_MARK_ERRORS": config.sync_errors,
        "RESET_BURST_OFFSET_A": config.burst_offsets[0],
        "RESET_BURST_OFFSET_B": config.burst_offsets[1],
        "RESET_BURST_OFFSET_C": config.burst_offsets[2],
        "RESET_BURST_OFFSET_D": config.burst_offsets[3],
        "RESET_BURST_LENGTH": config.burst_length,
    }
    assert {name: package[name] for name in wanted} == wanted
    assert config.sam_errors == config.sync_errors
    assert (defaults.KP, defaults.KI, defaults.THRESHOLD) == (config.kp, config.ki, config.threshold)
    assert (defaults.SYNC_PATTERN, defaults.SAM_PATTERN) == (config.sync_pattern, config.sam_pattern)
