"""Default coefficient table, loop settings and mark patterns for the ADC scale of waveform.py."""

import numpy as np

from tru_model import (ADDR_BURST_AB, ADDR_BURST_CD, ADDR_BURST_LENGTH, ADDR_ACQ,
                       ADDR_FREQ_MAX, ADDR_FREQ_MIN, ADDR_LOOP, ADDR_MARK_ERRORS,
                       ADDR_SAM_PATTERN, ADDR_SYNC_PATTERN, Config, PHASES, TAPS)

# Phase p delays by (2p+1)/32 sample. Tap k multiplies x[b - 3 + k], so it sits
# t = 3 + (2p+1)/32 - k samples from the wanted point:
# c = 64 sinc(t) kaiser(t / 4, beta 3), rounded, with the row's rounding error
# put on its largest tap so that every row sums to 64 (unity at DC).
KAISER_BETA = 3.0
COEF_TABLE = (
    (0, 1, -2, 64, 2, -1, 0, 0),
    (-1, 2, -5, 63, 6, -2, 1, 0),
    (-1, 3, -8, 62, 11, -4, 2, -1),
    (-2, 4, -10, 61, 16, -6, 2, -1),
    (-2, 5, -11, 56, 21, -7, 3, -1),
    (-2, 5, -12, 52, 27, -9, 4, -1),
    (-2, 5, -12, 49, 32, -10, 4, -2),
    (-2, 5, -12, 43, 38, -11, 5, -2),
    (-2, 5, -11, 38, 43, -12, 5, -2),
    (-2, 4, -10, 32, 49, -12, 5, -2),
    (-1, 4, -9, 27, 52, -12, 5, -2),
    (-1, 3, -7, 21, 56, -11, 5, -2),
    (-1, 2, -6, 16, 61, -10, 4, -2),
    (-1, 2, -4, 11, 62, -8, 3, -1),
    (0, 1, -2, 6, 63, -5, 2, -1),
    (0, 0, -1, 2, 64, -2, 1, 0),
)


def design_coef_table(beta=KAISER_BETA):
    half = TAPS / 2
    table = []
    for phase in range(PHASES):
        t = (2 * phase + 1) / 32 + (TAPS // 2 - 1) - np.arange(TAPS)
        window = np.i0(beta * np.sqrt(np.clip(1 - (t / half) ** 2, 0, None))) / np.i0(beta)
        taps = 64 * np.sinc(t) * window
        taps = taps / taps.sum() * 64
        row = np.round(taps).astype(int)
        row[np.argmax(taps)] += 64 - row.sum()
        table.append(tuple(int(value) for value in row))
    return tuple(table)


# Loop. A 2T preamble 0.1 bit late gives an error of about -80 per sample
# (0.626 of the 128 quarter-LSB half amplitude), so e << 8 corrects about a
# tenth of a timing error per cycle; the five-edge latency allows about 0.35,
# and the model's loop rings from kp = 11 and loses lock at 12. ki = 2 then
# gives a damping factor near 0.9 (two steps per cycle act on the frequency term).
KP = 8
KI = 2
# Half the on-time 2T level of 2 units (64 LSB, 256 in quarter-LSB units).
THRESHOLD = 128

# Marks. Every window that overlaps the preamble's all-ones decisions differs
# from these in at least 12 bits (the best possible is 13, only with zero runs
# of 4 or more); a random window is within 3 mismatches with probability 1.4e-4.
# The two patterns differ from each other in 12 bits.
SYNC_PATTERN = 0x24A99C
SAM_PATTERN = 0x24D4E7
MARK_ERRORS = 3


def preamble_distance(pattern, width=24):
    """Smallest mismatch count between the pattern and any window overlapping a run of ones."""
    mask = (1 << width) - 1
    best = width
    for shift in range(1, width + 1):
        window = (((1 << shift) - 1) << (width - shift) | (pattern >> shift)) & mask
        best = min(best, bin(window ^ pattern).count("1"))
    return best


def program(skip=0, kp=KP, ki=KI, threshold=THRESHOLD, freq_min=None, freq_max=None,
            burst_offsets=(32, 96, 160, 224), burst_length=64, coef=COEF_TABLE):
    """AXI writes (address, data) applied after reset."""
    config = Config()
    writes = [
        (ADDR_LOOP, kp | (ki << 8) | (threshold << 16)),
        (ADDR_ACQ, skip),
        (ADDR_FREQ_MIN, config.freq_min if freq_min is None else freq_min & 0xFFFFFF),
        (ADDR_FREQ_MAX, config.freq_max if freq_max is None else freq_max & 0xFFFFFF),
        (ADDR_SYNC_PATTERN, SYNC_PATTERN),
        (ADDR_SAM_PATTERN, SAM_PATTERN),
        (ADDR_MARK_ERRORS, MARK_ERRORS | (MARK_ERRORS << 8)),
        (ADDR_BURST_AB, burst_offsets[0] | (burst_offsets[1] << 16)),
        (ADDR_BURST_CD, burst_offsets[2] | (burst_offsets[3] << 16)),
        (ADDR_BURST_LENGTH, burst_length),
    ]
    writes += config.coef_writes(coef)
    return writes


def configured(writes):
    config = Config()
    for address, data in writes:
        config.write(address, data)
    return config
