"""Random pin sequences for the CORDIC holding register check: python3 gen_sequences.py SEED LINES DIR"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import defaults  # noqa: E402
from gen_cases import Stimulus  # noqa: E402
from tru_model import ADDR_ACQ, ADDR_BURST_AB, ADDR_BURST_CD, ADDR_BURST_LENGTH  # noqa: E402
from waveform import read_sector, servo_wedge  # noqa: E402

# Edges from the gate's first high sample to the load, less the skip
LOAD_EDGE = 85
WRITE_GAP = 24


def burst_settings(rng):
    """Offsets and length: the defaults, the earliest bursts, a short field, or any values."""
    kind = rng.integers(0, 4)
    if kind == 0:
        return (32, 96, 160, 224), 64
    if kind == 1:
        first = int(rng.integers(0, 3))
        return tuple(first + 8 * k for k in range(4)), int(rng.integers(1, 3))
    if kind == 2:
        return tuple(int(v) for v in np.sort(rng.integers(0, 300, 4))), int(rng.integers(1, 40))
    return tuple(int(v) for v in rng.integers(0, 4096, 4)), int(rng.choice([0, 1, 255, int(rng.integers(0, 256))]))


def main():
    seed, total, out = int(sys.argv[1]), int(sys.argv[2]), sys.argv[3]
    rng = np.random.default_rng(seed)
    stimulus = Stimulus(rng, 0)
    reset = {}
    writes = []

    skip = int(rng.choice([0, 0, 1, 2, 3, int(rng.integers(0, 256))]))
    offsets, length = burst_settings(rng)
    program = defaults.program(skip=skip, burst_offsets=offsets, burst_length=length)

    line = 40
    while line < total:
        kind = rng.choice(["early", "servo", "read"], p=[0.4, 0.4, 0.2])
        offset = float(rng.uniform(0.005, 0.03))
        rise = line + int(rng.integers(0, 6))

        # An early wedge has its mark about where the load happens, so its first burst
        # follows the estimator's jobs as closely as a wedge can make it
        if kind == "early":
            mark_line = rise + LOAD_EDGE + skip + int(rng.integers(-4, 3))
            preamble = max(8, int(40 + 2 * (mark_line - rise) / (1 + offset)))
            track = servo_wedge(preamble, defaults.SAM_PATTERN, int(rng.integers(0, 1 << 20)),
                                (1, 1, 1, 1), offsets, max(length, 1))
        elif kind == "servo":
            track = servo_wedge(int(rng.integers(150, 330)), defaults.SAM_PATTERN,
                                int(rng.integers(0, 1 << 20)), tuple(rng.uniform(0.2, 1.0, 4)),
                                offsets, max(length, 1))
        else:
            track = read_sector(rng, int(rng.integers(150, 330)), defaults.SYNC_PATTERN,
                                int(rng.integers(50, 400)))
        stimulus.end = min(stimulus.end, rise)
        placed = stimulus.place(track, offset, rise=rise, rise_bit=40,
                                snr_db=float(rng.choice([15, 25, 40])), lead=2)
        gate = "read" if kind == "read" else "servo"

        # Gate fall anywhere, around a burst's last bit, or around an estimator edge
        how = rng.integers(0, 3)
        if how == 0 or kind == "read":
            fall = int(rng.integers(rise + 1, placed.end + 1))
        elif how == 1:
            index = int(rng.integers(0, 4))
            bit = track.marks.get("burst%d" % index, len(track) - 1) + max(length, 1) - 1
            fall = placed.line_of_bit(min(bit, len(track) - 1)) + int(rng.integers(-3, 8))
        else:
            fall = rise + int(rng.choice([34, 66, 84, 85, 90, 101])) + skip + int(rng.integers(-3, 4))
        fall = max(fall, rise + 1)
        stimulus.gate(gate, rise, fall)

        # The other gate, rising with it, inside it or across its fall
        if rng.random() < 0.15:
            other = "read" if gate == "servo" else "servo"
            start = max(line, rise + int(rng.integers(-5, 60)))
            stimulus.gate(other, start, start + int(rng.integers(1, 200)))

        # rst_n pulse in the gate or its drain
        if rng.random() < 0.15:
            start = int(rng.integers(rise, fall + 40))
            for low in range(start, start + int(rng.integers(1, 14))):
                reset[low] = 1

        # ACQ or burst register write at any point of the gate
        if rng.random() < 0.35:
            edge = int(rng.integers(rise - 40, fall + 40)) // 2 * 2
            what = rng.integers(0, 3)
            if what == 0:
                skip = int(rng.choice([0, 1, 2, int(rng.integers(0, 256)), 255]))
                writes.append((edge, ADDR_ACQ, skip))
            elif what == 1:
                offsets, length = burst_settings(rng)
                writes.append((edge, ADDR_BURST_AB, offsets[0] | offsets[1] << 16))
                writes.append((edge + WRITE_GAP, ADDR_BURST_CD, offsets[2] | offsets[3] << 16))
            else:
                length = int(rng.choice([0, 1, 2, 64, 255]))
                writes.append((edge, ADDR_BURST_LENGTH, length))

        # Next gate at once, in the drain, or later
        line = fall + int(rng.choice([0, 1, 2, 3, 5, 10, 20, 40, 80]))

    stimulus.grow(line + 400)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        for index, ((adc0, adc1), read, servo) in enumerate(zip(stimulus.adc, stimulus.read, stimulus.servo)):
            handle.write("%02x %02x %d %d %d\n" % (adc0 & 0xFF, adc1 & 0xFF, read, servo,
                                                  0 if index in reset else 1))
    with open(os.path.join(out, "program.txt"), "w") as handle:
        for address, data in program:
            handle.write("%03x %08x\n" % (address, data))
    with open(os.path.join(out, "writes.txt"), "w") as handle:
        for edge, address, data in sorted(writes):
            handle.write("%d %03x %08x\n" % (max(edge, 0), address, data))


if __name__ == "__main__":
    main()
