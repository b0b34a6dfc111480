"""PR4 read-back waveforms of read sectors and servo wedges, sampled and quantized as the ADC delivers them."""

import numpy as np

from tru_model import MARK_W, TRACK_W, binary_to_gray

# ADC LSBs per PR4 unit. An on-time 2T preamble sample is 2 units (64 LSB, peak
# 91 LSB), so the slicer threshold of 1 unit is 128 in quarter-LSB timed samples.
UNIT_LSB = 32
PREAMBLE_POWER = 4.0
PULSE_SPAN = 48
PATTERN_2T = (1, 1, -1, -1)


def pr4_pulse(t):
    """Continuous (1 - D^2) response to one NRZ bit at t = 0, t in bits."""
    return np.sinc(t) - np.sinc(t - 2)


def noise_sigma(snr_db):
    """Noise in PR4 units for a preamble SNR (2T tone power over noise power)."""
    if snr_db is None:
        return 0.0
    return float(np.sqrt(PREAMBLE_POWER / 10 ** (snr_db / 10)))


def pattern_2t(count, shift=0):
    return [PATTERN_2T[(i + shift) % 4] for i in range(count)]


def nrz_for_decisions(decisions, history):
    """NRZ bits whose PR4 samples are nonzero exactly where decisions are 1.

    history holds the NRZ bits written so far (at least two)."""
    bits = list(history[-2:])
    out = []
    for decision in decisions:
        bit = -bits[-2] if decision else bits[-2]
        bits.append(bit)
        out.append(bit)
    return out


def pattern_bits(pattern, width=MARK_W):
    return [(pattern >> (width - 1 - i)) & 1 for i in range(width)]


class Track:
    """Written NRZ bits with a read-back gain per bit and named bit positions."""

    def __init__(self):
        self.bits = []
        self.gains = []
        self.marks = {}

    def add(self, bits, gain=1.0, name=None):
        if name is not None:
            self.marks[name] = len(self.bits)
        self.bits.extend(bits)
        self.gains.extend([gain] * len(bits))

    def add_decisions(self, decisions, gain=1.0, name=None):
        self.add(nrz_for_decisions(decisions, self.bits), gain, name)

    def __len__(self):
        return len(self.bits)


def read_sector(rng, preamble_bits, sync_pattern, data_bits):
    track = Track()
    track.add(pattern_2t(preamble_bits), name="preamble")
    track.add_decisions(pattern_bits(sync_pattern), name="sync")
    track.add(list(rng.choice((-1, 1), size=data_bits)), name="data")
    track.add(pattern_2t(8), name="end")
    return track


def servo_wedge(preamble_bits, sam_pattern, track_id, burst_gains, burst_offsets,
                burst_length, burst_shifts=(0, 1, 2, 3), tail_bits=16):
    """Preamble, servo address mark, Gray track ID, then bursts A to D of 2T pattern."""
    track = Track()
    track.add(pattern_2t(preamble_bits), name="preamble")
    track.add_decisions(pattern_bits(sam_pattern), name="sam")
    gray = binary_to_gray(track_id)
    track.add_decisions(pattern_bits(gray, TRACK_W), name="track_id")
    start = track.marks["track_id"]
    for index, (gain, offset, shift) in enumerate(zip(burst_gains, burst_offsets, burst_shifts)):
        gap = start + offset - len(track)
        if gap > 0:
            track.add_decisions([1] * gap, name="pad" if index == 0 else None)
        track.add(pattern_2t(burst_length, shift), gain, name="burst%d" % index)
    track.add_decisions([1] * tail_bits, name="tail")
    return track


def sample(track, offset, phase, count, sigma=0.0, rng=None, delay=None):
    """ADC samples of a track: sample n is taken at bit time phase + (n - delay[n]) / (1 + offset)."""
    bits = np.asarray(track.bits, dtype=float) * np.asarray(track.gains, dtype=float)
    n = np.arange(count, dtype=float)
    if delay is not None:
        n = n - np.asarray(delay, dtype=float)
    times = phase + n / (1.0 + offset)
    base = np.floor(times).astype(int)
    values = np.zeros(count)
    for k in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = base + k
        inside = (index >= 0) & (index < len(bits))
        values[inside] += bits[index[inside]] * pr4_pulse(times[inside] - index[inside])
    if sigma:
        values = values + rng.normal(0.0, sigma, count)
    return np.clip(np.round(values * UNIT_LSB), -128, 127).astype(int)
