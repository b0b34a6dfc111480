"""Cycle-accurate reference model of tru at its ports, one class or function per unit."""

from dataclasses import dataclass, field

# Sizes
TAPS = 8
PHASES = 16
FRAC_W = 22
ONE = 1 << FRAC_W
POS_W = 24
MARK_W = 24
MARK_MASK = (1 << MARK_W) - 1
TRACK_W = 20
TERM_LIMIT = 1 << 20
TIMED_MIN = -512
TIMED_MAX = 511

# CORDIC
CORDIC_STAGES = 16
CORDIC_W = 18
CORDIC_Z_W = 20
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)
TAG_WINDOW1 = 0
TAG_WINDOW2 = 1
TAG_BURST = 4

# Estimator
WINDOW_PAIRS = 32
UNWRAP_CENTRE = -18034
EXTRAPOLATION = 266

# Extra registers between the slice stage and the correlators and servo. With
# none, marks and track ID leave one edge after the slice stage holds their last
# bit, and a burst 18 edges after it plus one for each burst job ahead of it.
SERVO_DELAY = 0

# Sequencer states, as STATUS reads them
IDLE, WAKE, ACQUIRE, ESTIMATE, TRACK, DRAIN = range(6)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


# Reset values of the configuration
RESET_KP = 8
RESET_KI = 2
RESET_THRESHOLD = 128
RESET_SKIP = 0
RESET_FREQ_MIN = 20972
RESET_FREQ_MAX = 125829
RESET_SYNC_PATTERN = 0x24A99C
RESET_SAM_PATTERN = 0x24D4E7
RESET_MARK_ERRORS = 3
RESET_BURST_OFFSETS = (32, 96, 160, 224)
RESET_BURST_LENGTH = 64

# Register map
ADDR_ID = 0x000
ADDR_LOOP = 0x004
ADDR_ACQ = 0x008
ADDR_FREQ_MIN = 0x00C
ADDR_FREQ_MAX = 0x010
ADDR_SYNC_PATTERN = 0x014
ADDR_SAM_PATTERN = 0x018
ADDR_MARK_ERRORS = 0x01C
ADDR_BURST_AB = 0x020
ADDR_BURST_CD = 0x024
ADDR_BURST_LENGTH = 0x028
ADDR_COEF_BASE = 0x400

WRITE_MASKS = {
    ADDR_LOOP: 0x01FF0F0F,
    ADDR_ACQ: 0x000000FF,
    ADDR_FREQ_MIN: 0x00FFFFFF,
    ADDR_FREQ_MAX: 0x00FFFFFF,
    ADDR_SYNC_PATTERN: 0x00FFFFFF,
    ADDR_SAM_PATTERN: 0x00FFFFFF,
    ADDR_MARK_ERRORS: 0x00000303,
    ADDR_BURST_AB: 0x0FFF0FFF,
    ADDR_BURST_CD: 0x0FFF0FFF,
    ADDR_BURST_LENGTH: 0x000000FF,
}
for _phase in range(PHASES):
    for _word in range((TAPS + 3) // 4):
        _taps = min(4, TAPS - 4 * _word)
        WRITE_MASKS[ADDR_COEF_BASE + 8 * _phase + 4 * _word] = (1 << (8 * _taps)) - 1


def coef_address(phase, word):
    return ADDR_COEF_BASE + 8 * phase + 4 * word


class Config:
    """Configuration registers on aclk, written as the AXI slave would."""

    def __init__(self):
        self.words = {address: 0 for address in WRITE_MASKS}
        self.words[ADDR_LOOP] = RESET_KP | (RESET_KI << 8) | (RESET_THRESHOLD << 16)
        self.words[ADDR_ACQ] = RESET_SKIP
        self.words[ADDR_FREQ_MIN] = RESET_FREQ_MIN
        self.words[ADDR_FREQ_MAX] = RESET_FREQ_MAX
        self.words[ADDR_SYNC_PATTERN] = RESET_SYNC_PATTERN
        self.words[ADDR_SAM_PATTERN] = RESET_SAM_PATTERN
        self.words[ADDR_MARK_ERRORS] = RESET_MARK_ERRORS | (RESET_MARK_ERRORS << 8)
        self.words[ADDR_BURST_AB] = RESET_BURST_OFFSETS[0] | (RESET_BURST_OFFSETS[1] << 16)
        self.words[ADDR_BURST_CD] = RESET_BURST_OFFSETS[2] | (RESET_BURST_OFFSETS[3] << 16)
        self.words[ADDR_BURST_LENGTH] = RESET_BURST_LENGTH
        self.decode()

    def write(self, address, data, strobe=0xF):
        if address not in self.words:
            return
        bytes_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                bytes_mask |= 0xFF << (8 * byte)
        mask = bytes_mask & WRITE_MASKS[address]
        self.words[address] = (self.words[address] & ~mask) | (data & mask)
        self.decode()

    def decode(self):
        loop = self.words[ADDR_LOOP]
        self.kp = loop & 0xF
        self.ki = (loop >> 8) & 0xF
        self.threshold = (loop >> 16) & 0x1FF
        self.skip = self.words[ADDR_ACQ] & 0xFF
        self.freq_min = wrap(self.words[ADDR_FREQ_MIN], 24)
        self.freq_max = wrap(self.words[ADDR_FREQ_MAX], 24)
        self.sync_pattern = self.words[ADDR_SYNC_PATTERN]
        self.sam_pattern = self.words[ADDR_SAM_PATTERN]
        errors = self.words[ADDR_MARK_ERRORS]
        self.sync_errors = errors & 3
        self.sam_errors = (errors >> 8) & 3
        ab = self.words[ADDR_BURST_AB]
        cd = self.words[ADDR_BURST_CD]
        self.burst_offsets = (ab & 0xFFF, ab >> 16 & 0xFFF, cd & 0xFFF, cd >> 16 & 0xFFF)
        self.burst_length = self.words[ADDR_BURST_LENGTH] & 0xFF
        self.coef = []
        for phase in range(PHASES):
            row = []
            for tap in range(TAPS):
                word = self.words[coef_address(phase, tap // 4)]
                row.append(wrap(word >> (8 * (tap % 4)), 8))
            self.coef.append(row)

    def coef_writes(self, table):
        """AXI writes that load a coefficient table (PHASES rows of TAPS)."""
        writes = []
        for phase, row in enumerate(table):
            for word in range((TAPS + 3) // 4):
                data = 0
                for byte, value in enumerate(row[4 * word:4 * word + 4]):
                    data |= (value & 0xFF) << (8 * byte)
                writes.append((coef_address(phase, word), data))
        return writes


class GateSettings:
    """ACQ.skip and the burst settings as a gate takes them, once, at its edge 2."""

    def __init__(self, config):
        self.skip = config.skip
        self.burst_offsets = config.burst_offsets
        self.burst_length = config.burst_length


# Sample window

class SampleWindow:
    """ADC port register A and the pair registers W1 to W4 behind it."""

    def __init__(self):
        self.pairs = [(0, 0)] * 5

    def tick(self, pair):
        self.pairs = [pair] + self.pairs[:4]

    @property
    def adc_pair(self):
        return self.pairs[0]

    def samples(self):
        """Ten samples, list element 0 is index -4 (W4) and element 9 index 5 (A)."""
        out = []
        for pair in reversed(self.pairs):
            out.extend(pair)
        return out


# Interpolator

def lane_select(position):
    """Base sample (clamped to -1..1) and coefficient phase of a 24-bit position."""
    position = wrap(position, POS_W)
    base = clamp(position >> FRAC_W, -1, 1)
    phase = (position >> (FRAC_W - 4)) & (PHASES - 1)
    return base, phase


def lane_samples(samples, base):
    start = base - TAPS // 2 + 1 + 4
    return samples[start:start + TAPS]


def round_timed(total):
    """Divide by 16, round half away from zero, saturate to 10 bits."""
    if total >= 0:
        value = (total + 8) >> 4
    else:
        value = -((-total + 8) >> 4)
    return clamp(value, TIMED_MIN, TIMED_MAX)


def interpolate(samples, coef, position):
    """Timed sample of one lane: window samples, coefficient table, 24-bit position."""
    base, phase = lane_select(position)
    taps = lane_samples(samples, base)
    return round_timed(sum(c * x for c, x in zip(coef[phase], taps)))


def lane_positions(pos, freq):
    """Positions of both lanes and whether the cycle yields two samples."""
    two = pos + freq < ONE
    return pos, wrap(pos + ONE + freq, POS_W), two


class Interpolator:
    """Three stages: select, products, sum with rounding; then the det port registers."""

    def __init__(self):
        self.stage1 = (0, 0, None, None, None, None, None)
        self.stage2 = (0, 0, None, None, None)
        self.timed = (0, 0, 0, 0)
        self.timed_where = None
        self.det = (0, 0, 0, 0)

    def tick(self, tracking, pos, freq, samples, coef):
        y0, y1, valid0, valid1 = self.timed
        det0, det1 = self.det[0], self.det[1]
        self.det = (y0 if valid0 else det0, y1 if valid1 else det1, valid0, valid1)

        valid0, valid1, products0, products1, where = self.stage2
        y0 = round_timed(sum(products0)) if valid0 else 0
        y1 = round_timed(sum(products1)) if valid1 else 0
        self.timed = (y0, y1, valid0, valid1)
        self.timed_where = where

        valid0, valid1, taps0, coefs0, taps1, coefs1, where = self.stage1
        products0 = [c * x for c, x in zip(coefs0, taps0)] if valid0 else None
        products1 = [c * x for c, x in zip(coefs1, taps1)] if valid1 else None
        self.stage2 = (valid0, valid1, products0, products1, where)

        if tracking:
            p, q, two = lane_positions(pos, freq)
            base0, phase0 = lane_select(p)
            base1, phase1 = lane_select(q)
            valid1 = 1 if two else 0
            self.stage1 = (1, valid1,
                           lane_samples(samples, base0), list(coef[phase0]),
                           lane_samples(samples, base1), list(coef[phase1]),
                           (p, q if two else None))
        else:
            self.stage1 = (0, 0, None, None, None, None, None)

    @property
    def busy(self):
        return bool(self.stage1[0] or self.stage2[0] or self.timed[2] or self.det[2])


# Timing loop

def decide(y, threshold):
    if y > threshold:
        return 1
    if y < -threshold:
        return -1
    return 0


def mm_error(samples, decisions, y_prev, d_prev):
    """Mueller-Muller error summed over the valid samples of a cycle, in time order."""
    error = 0
    for y, d in zip(samples, decisions):
        error += y * d_prev - y_prev * d
        y_prev, d_prev = y, d
    return error


def pi_terms(error, kp, ki):
    return (clamp(error << kp, -TERM_LIMIT, TERM_LIMIT),
            clamp(error << ki, -TERM_LIMIT, TERM_LIMIT))


def loop_update(pos, freq, prop, integ, freq_min, freq_max):
    """Next pos and freq, and whether freq was clamped."""
    if pos + freq < ONE:
        pos_next = pos + 2 * freq + prop
    else:
        pos_next = pos + freq - ONE + prop
    wanted = freq + integ
    freq_next = min(max(wanted, freq_min), freq_max)
    return wrap(pos_next, POS_W), freq_next, freq_next != wanted


class TimingLoop:
    """Slicer, Mueller-Muller detector, PI terms, and the pos/freq registers."""

    def __init__(self):
        self.pos = 0
        self.freq = 0
        self.tracking = 0
        self.prop = 0
        self.integ = 0
        self.y_prev = 0
        self.d_prev = 0
        self.slice = (0, 0, 0, 0, 0, 0)
        self.freq_clamp = 0

    def tick(self, timed, hold, load, load_pos, load_freq, abort, config):
        y0, y1, valid0, valid1 = timed
        load_now = load and not abort
        self.freq_clamp = 0

        # Loop update
        if load_now:
            self.pos = load_pos
            self.freq = load_freq
        elif self.tracking:
            self.pos, self.freq, clamped = loop_update(
                self.pos, self.freq, self.prop, self.integ, config.freq_min, config.freq_max)
            self.freq_clamp = int(clamped)

        # Slicer and error
        samples = [y0] if valid0 else []
        if valid1:
            samples.append(y1)
        decisions = [decide(y, config.threshold) for y in samples]
        if load_now:
            self.y_prev = self.d_prev = 0
            error = 0
        else:
            error = mm_error(samples, decisions, self.y_prev, self.d_prev)
            if samples:
                self.y_prev, self.d_prev = samples[-1], decisions[-1]
        if samples and not hold:
            self.prop, self.integ = pi_terms(error, config.kp, config.ki)
        else:
            self.prop = self.integ = 0
        self.error = error
        bit0 = int(valid0 and decisions[0] != 0)
        bit1 = int(valid1 and decisions[1] != 0)
        self.slice = (y0, y1, bit0, bit1, valid0, valid1)

        self.tracking = int((self.tracking or load) and not abort)


# CORDIC

def cordic_fold(x, y):
    """Quadrant fold of stage 1: returns x, y, z."""
    if x < 0:
        return -x, -y, 1 << (CORDIC_Z_W - 1)
    return x, y, 0


def cordic_iteration(i, x, y, z):
    if y >= 0:
        x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
    else:
        x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return wrap(x, CORDIC_W), wrap(y, CORDIC_W), z & ((1 << CORDIC_Z_W) - 1)


def cordic_stage(stage, x, y, z=0):
    """Stage 1..16 as registered; stage 1 folds the quadrant first."""
    if stage == 1:
        x, y, z = cordic_fold(x, y)
    return cordic_iteration(stage - 1, x, y, z)


def cordic_result(x, z):
    """Angle (2^16 to a turn) and magnitude fields of the last stage."""
    return (z >> 4) & 0xFFFF, (x >> 1) & 0xFFFF


def cordic(x, y):
    """Angle and magnitude of a 16-bit vector, through all stages."""
    z = 0
    for stage in range(1, CORDIC_STAGES + 1):
        x, y, z = cordic_stage(stage, x, y, z)
    return cordic_result(x, z)


class Cordic:
    """Sixteen pipelined stages with tags; estimator jobs first, one holding register for bursts."""

    def __init__(self):
        self.stages = [None] * CORDIC_STAGES
        self.holding = None

    @property
    def result(self):
        """valid, tag, angle, magnitude of the last stage."""
        last = self.stages[-1]
        if last is None:
            return (0, 0, 0, 0)
        tag, x, _, z = last
        angle, magnitude = cordic_result(x, z)
        return (1, tag, angle, magnitude)

    def tick(self, estimator_job, burst_job):
        for stage in range(CORDIC_STAGES - 1, 0, -1):
            entry = self.stages[stage - 1]
            if entry is None:
                self.stages[stage] = None
            else:
                tag, x, y, z = entry
                self.stages[stage] = (tag,) + cordic_stage(stage + 1, x, y, z)

        if estimator_job is not None:
            entering = estimator_job
            if burst_job is not None:
                assert self.holding is None, "burst job lost: holding register full"
                self.holding = burst_job
        elif self.holding is not None:
            entering = self.holding
            self.holding = burst_job
        else:
            entering = burst_job
        if entering is None:
            self.stages[0] = None
        else:
            tag, x, y = entering
            self.stages[0] = (tag,) + cordic_stage(1, x, y)

    @property
    def busy(self):
        return self.holding is not None or any(entry is not None for entry in self.stages)


# Preamble estimator

def window_accumulate(pairs):
    """I and Q of one window from its 32 sample pairs."""
    i_sum = q_sum = 0
    for m, (s0, s1) in enumerate(pairs):
        if m % 2 == 0:
            i_sum += s0
            q_sum -= s1
        else:
            i_sum -= s0
            q_sum += s1
    return i_sum, q_sum


def window_job(i_sum, q_sum):
    return i_sum << 3, q_sum << 3


def estimator_edge18(phi1, phi2):
    """Unwrapped phase difference d and bit phase beta."""
    d = wrap(phi2 - phi1 - UNWRAP_CENTRE, 16) + UNWRAP_CENTRE
    beta = (((phi2 & 0x3FFF) << 8) + (1 << 21) + EXTRAPOLATION * d) & (ONE - 1)
    return d, beta


def estimator_edge19(d, beta, freq_min, freq_max):
    """Loaded frequency and position, and whether the frequency was clamped."""
    u = -4 * d
    f_est = u + (((d >> 4) * (d >> 4)) >> 10)
    freq_ld = min(max(f_est, freq_min), freq_max)
    r = (-beta) & (ONE - 1)
    pos_ld = r + (((r >> 10) * u) >> 12)
    return freq_ld, pos_ld, freq_ld != f_est, f_est


def estimate(phi1, phi2, freq_min=RESET_FREQ_MIN, freq_max=RESET_FREQ_MAX):
    d, beta = estimator_edge18(phi1, phi2)
    freq_ld, pos_ld, clamped, f_est = estimator_edge19(d, beta, freq_min, freq_max)
    return {"d": d, "beta": beta, "f_est": f_est, "freq": freq_ld, "pos": pos_ld,
            "clamp": clamped}


class PreambleEstimator:
    """Skip, two window accumulations, CORDIC jobs, then the edge 18 and 19 arithmetic."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.active = 0
        self.edges = 0
        self.i_sum = 0
        self.q_sum = 0
        self.job = None
        self.phi1 = None
        self.stage18 = None
        self.load = 0
        self.load_pos = 0
        self.load_freq = 0
        self.load_clamp = 0
        self.done = 0
        self.last_phi = (0, 0)

    def tick(self, acquire, adc_pair, result, config, skip):
        if not acquire:
            phi = self.last_phi
            self.reset()
            self.last_phi = phi
            return
        self.load = 0
        self.load_clamp = 0

        # Edge 19
        if self.stage18 is not None:
            d, beta, phi1, phi2 = self.stage18
            self.load_freq, self.load_pos, clamped, _ = estimator_edge19(
                d, beta, config.freq_min, config.freq_max)
            self.load_clamp = int(clamped)
            self.load = 1
            self.last_phi = (phi1, phi2)
            self.done = 1
            self.stage18 = None

        # Edge 18 and window results
        valid, tag, angle, _ = result
        if valid and tag == TAG_WINDOW1 and not self.done:
            self.phi1 = angle
        if valid and tag == TAG_WINDOW2 and self.phi1 is not None and not self.done:
            d, beta = estimator_edge18(self.phi1, angle)
            self.stage18 = (d, beta, self.phi1, angle)

        # Accumulation
        self.job = None
        if not self.active:
            self.active = 1
            self.edges = 1
            return
        index = self.edges - 1 - skip
        self.edges += 1
        if 0 <= index < 2 * WINDOW_PAIRS:
            m = index % WINDOW_PAIRS
            s0, s1 = adc_pair
            if m == 0:
                self.i_sum = self.q_sum = 0
            if m % 2 == 0:
                self.i_sum += s0
                self.q_sum -= s1
            else:
                self.i_sum -= s0
                self.q_sum += s1
            if m == WINDOW_PAIRS - 1:
                tag = TAG_WINDOW1 if index < WINDOW_PAIRS else TAG_WINDOW2
                self.job = (tag,) + window_job(self.i_sum, self.q_sum)

    @property
    def estimating(self):
        return self.active and self.edges > 2 * WINDOW_PAIRS


# Sync and servo address marks

def mark_compare(history, count, slice_bits, pattern, errors):
    """Shift in the valid lanes' bits; lane whose 24-bit window first matches, or None."""
    match = None
    for bit, valid, lane in slice_bits:
        if not valid:
            continue
        history = ((history << 1) | bit) & MARK_MASK
        count = min(count + 1, MARK_W)
        if match is None and count >= MARK_W and bin(history ^ pattern).count("1") <= errors:
            match = lane
    return match, history, count


class MarkCorrelator:
    """Error-tolerant 24-bit correlator, searching once per gate."""

    def __init__(self):
        self.history = 0
        self.count = 0
        self.found = 0
        self.pulse = 0
        self.lane = 0

    def tick(self, slice_regs, clear, pattern, errors):
        """Registers the found pulse; returns the matching lane of this edge, or None."""
        self.pulse = 0
        if clear:
            self.history = self.count = self.found = 0
            return None
        _, _, bit0, bit1, valid0, valid1 = slice_regs
        match, self.history, self.count = mark_compare(
            self.history, self.count, ((bit0, valid0, 0), (bit1, valid1, 1)), pattern, errors)
        if self.found or match is None:
            return None
        self.found = 1
        self.pulse = 1
        self.lane = match
        return match


# Servo

def gray_to_binary(gray, width=TRACK_W):
    binary = 0
    bit = 0
    for i in range(width - 1, -1, -1):
        bit ^= (gray >> i) & 1
        binary |= bit << i
    return binary


def binary_to_gray(value):
    return value ^ (value >> 1)


BIT_COUNT_MAX = (1 << 13) - 1


class Servo:
    """Bit counter after the servo address mark, Gray track ID, four burst accumulators and hold."""

    def __init__(self):
        self.clear()
        self.track_id = 0
        self.track_valid = 0
        self.burst = (0, 0, 0, 0)

    def clear(self):
        self.found = 0
        self.count = 0
        self.gray_bit = 0
        self.id_shift = 0
        self.hold = 0
        self.sums = [[0, 0] for _ in range(4)]
        self.job = None
        self.pending = []

    def tick(self, slice_regs, sam_lane, clear, settings, result):
        self.track_valid = 0
        valid, tag, angle, magnitude = result
        if valid and tag >= TAG_BURST:
            self.burst = (magnitude, angle, tag - TAG_BURST, 1)
        else:
            self.burst = self.burst[:3] + (0,)
        if clear:
            self.clear()
            return
        y0, y1, bit0, bit1, valid0, valid1 = slice_regs
        for y, bit, lane_valid, lane in ((y0, bit0, valid0, 0), (y1, bit1, valid1, 1)):
            if not lane_valid:
                continue
            if self.found:
                self.take_bit(self.count, y, bit, settings)
                self.count = min(self.count + 1, BIT_COUNT_MAX)
            elif sam_lane == lane:
                self.found = 1

        # Bursts that end in one cycle leave in index order, one a cycle
        self.pending.sort()
        self.job = self.pending.pop(0) if self.pending else None

    def take_bit(self, number, y, bit, settings):
        if number < TRACK_W:
            self.gray_bit ^= bit
            self.id_shift = (self.id_shift << 1) | self.gray_bit
            if number == TRACK_W - 1:
                self.track_id = self.id_shift
                self.track_valid = 1
        if number == settings.burst_offsets[0]:
            self.hold = 1
        for index, offset in enumerate(settings.burst_offsets):
            if offset <= number < offset + settings.burst_length:
                sums = self.sums[index]
                quarter = number % 4
                if number == offset:
                    sums[0] = sums[1] = 0
                if quarter == 0:
                    sums[0] += y
                elif quarter == 1:
                    sums[1] -= y
                elif quarter == 2:
                    sums[0] -= y
                else:
                    sums[1] += y
                sums[0] = wrap(sums[0], 18)
                sums[1] = wrap(sums[1], 18)
                if number == offset + settings.burst_length - 1:
                    self.pending.append((TAG_BURST + index, sums[0] >> 2, sums[1] >> 2))


# Sequencer

class Sequencer:
    """Gate port registers, gate arbitration, wake, drain and the fe_enable/acquire levels."""

    def __init__(self):
        self.gates = {"read": 0, "servo": 0}
        self.rise = {"read": 0, "servo": 0}
        self.blocked = {"read": 0, "servo": 0}
        self.state = IDLE
        self.served = None
        self.fe_enable = 0
        self.acquire = 0
        self.tracking = 0
        self.conflict = 0
        self.wake_edge = None

    def reset(self, edge, read_gate, servo_gate):
        """A clk edge with the domain in reset. The port registers still sample the gates, and both
        gates are blocked, so a gate still high after the last reset edge waits until it falls."""
        gates, rise = self.gates, self.rise
        self.__init__()
        self.blocked = {"read": 1, "servo": 1}
        for name, level in (("read", read_gate), ("servo", servo_gate)):
            if level and not gates[name]:
                rise[name] = edge
        self.rise = rise
        self.gates = {"read": read_gate, "servo": servo_gate}

    @property
    def run(self):
        """Served gate still high, as its port register holds it."""
        return self.state in (WAKE, ACQUIRE, ESTIMATE, TRACK) and self.gates[self.served]

    def tick(self, edge, read_gate, servo_gate, busy, load, estimating):
        gates = self.gates
        self.conflict = int(gates["read"] and gates["servo"])
        for name in gates:
            if not gates[name]:
                self.blocked[name] = 0

        if self.state == IDLE:
            candidates = [name for name in ("servo", "read") if gates[name] and not self.blocked[name]]
            if candidates:
                # The gate that rose first; servo on a tie
                candidates.sort(key=lambda name: self.rise[name])
                self.served = candidates[0]
                for name in candidates[1:]:
                    self.blocked[name] = 1
                self.state = WAKE
                self.fe_enable = 1
                self.acquire = 1
                self.wake_edge = edge - 1
        elif self.state == DRAIN:
            if not busy:
                self.state = IDLE
                self.fe_enable = 0
                self.served = None
        else:
            other = "read" if self.served == "servo" else "servo"
            if gates[other]:
                self.blocked[other] = 1
            if not gates[self.served]:
                self.state = DRAIN
                self.acquire = 0
                self.tracking = 0
            else:
                self.tracking = int(self.tracking or load)
                if self.tracking:
                    self.state = TRACK
                elif estimating:
                    self.state = ESTIMATE
                else:
                    self.state = ACQUIRE

        for name, level in (("read", read_gate), ("servo", servo_gate)):
            if level and not gates[name]:
                self.rise[name] = edge
        self.gates = {"read": read_gate, "servo": servo_gate}


# Top

@dataclass
class Result:
    det: list = field(default_factory=list)
    events: list = field(default_factory=list)
    timed: list = field(default_factory=list)
    loads: list = field(default_factory=list)
    loop: list = field(default_factory=list)
    drains: list = field(default_factory=list)
    idle: list = field(default_factory=list)
    wakes: list = field(default_factory=list)
    edges: int = 0


def wake_alternatives(stimulus, gate_edge, skip, wakes=range(1, 7)):
    """phi1 and phi2 that would follow if the first captured pair were at gate_edge + wake."""
    out = []
    for wake in wakes:
        first = gate_edge + wake + skip
        phis = []
        for window in range(2):
            start = first + window * WINDOW_PAIRS
            pairs = [(line[0], line[1]) for line in stimulus[start:start + WINDOW_PAIRS]]
            angle, _ = cordic(*window_job(*window_accumulate(pairs)))
            phis.append(angle)
        out.append((wake, phis[0], phis[1]))
    return out


class Tru:
    """The block at its ports, edge by edge."""

    def __init__(self, config=None):
        self.config = config or Config()
        self.sequencer = Sequencer()
        self.window = SampleWindow()
        self.interp = Interpolator()
        self.loop = TimingLoop()
        self.estimator = PreambleEstimator()
        self.cordic = Cordic()
        self.sync = MarkCorrelator()
        self.sam = MarkCorrelator()
        self.servo = Servo()
        self.settings = GateSettings(self.config)
        self.servo_stream = [(0, 0, 0, 0, 0, 0)] * SERVO_DELAY

    def busy(self):
        return (self.interp.busy or self.cordic.busy or self.servo.job is not None
                or self.estimator.job is not None or bool(self.estimator.load)
                or bool(self.servo.pending)
                or any(regs[4] or regs[5] for regs in self.servo_stream)
                or self.loop.slice[4] or self.sync.pulse or self.sam.pulse
                or self.servo.track_valid or self.servo.burst[3])

    def run(self, stimulus, timed_writes=(), record_loop=False):
        """stimulus: (adc0, adc1, read_gate, servo_gate) per line; timed_writes: (edge, address, data)."""
        config = self.config
        result = Result(edges=len(stimulus))
        writes = sorted(timed_writes)
        clamp_seen = conflict_seen = False
        sequencer = self.sequencer

        for edge, line in enumerate(stimulus):
            adc0, adc1, read_gate, servo_gate = line

            # Values after the previous edge
            fe_clock = sequencer.fe_enable
            served = sequencer.served
            abort = not sequencer.run
            acquire = sequencer.acquire
            samples = self.window.samples()
            adc_pair = self.window.adc_pair
            timed = self.interp.timed
            timed_where = self.interp.timed_where
            loop_tracking = self.loop.tracking
            pos, freq = self.loop.pos, self.loop.freq
            slice_regs = self.loop.slice
            hold = self.servo.hold if served == "servo" else 0
            load = self.estimator.load
            load_pos, load_freq = self.estimator.load_pos, self.estimator.load_freq
            estimator_job = self.estimator.job
            burst_job = self.servo.job
            cordic_out = self.cordic.result
            busy = self.busy()
            estimating = self.estimator.estimating
            estimator_clamp = self.estimator.load_clamp
            was_tracking = sequencer.tracking
            state = sequencer.state

            # Free branch
            sequencer.tick(edge, read_gate, servo_gate, busy, load, estimating)
            if state == DRAIN and sequencer.state == IDLE:
                result.idle.append(edge)
            if state == IDLE and sequencer.state == WAKE:
                result.wakes.append((sequencer.wake_edge, sequencer.served))

            # The gate's own skip and burst settings, from the configuration as it is at edge 2.
            # A write performed at aclk edge W is seen here from edge W + 1.
            if state == WAKE and sequencer.state == ACQUIRE:
                self.settings = GateSettings(config)
            settings = self.settings

            # Front-end branch
            clear = False
            if fe_clock:
                self.window.tick((adc0, adc1))
                self.interp.tick(loop_tracking, pos, freq, samples, config.coef)
                self.loop.tick(timed, hold, load, load_pos, load_freq, abort, config)
                self.estimator.tick(acquire, adc_pair, cordic_out, config, settings.skip)
                self.cordic.tick(estimator_job, burst_job)
                clear = bool(load and not abort)
                if timed[2]:
                    base = 2 * (edge - 6)
                    where0, where1 = timed_where
                    result.timed.append((edge, 0, base + where0 / ONE, timed[0]))
                    if timed[3]:
                        result.timed.append((edge, 1, base + where1 / ONE, timed[1]))
                if record_loop and loop_tracking:
                    result.loop.append((edge, self.loop.pos, self.loop.freq))

            # Read and servo branches
            if SERVO_DELAY:
                self.servo_stream.append(slice_regs)
                slice_regs = self.servo_stream.pop(0)
            if fe_clock and served == "read":
                self.sync.tick(slice_regs, clear, config.sync_pattern, config.sync_errors)
            if fe_clock and served == "servo":
                sam_lane = self.sam.tick(slice_regs, clear, config.sam_pattern, config.sam_errors)
                self.servo.tick(slice_regs, sam_lane, clear, settings, cordic_out)

            # Outputs at this edge
            det0, det1, valid0, valid1 = self.interp.det
            if valid0:
                result.det.append((edge, 0, det0))
            if valid1:
                result.det.append((edge, 1, det1))
            events = result.events
            if was_tracking and not sequencer.tracking:
                events.append((edge, "TRACKING_FALL %d" % edge))
                result.drains.append(edge)
            if sequencer.tracking and not was_tracking:
                estimator = self.estimator
                phi1, phi2 = estimator.last_phi
                events.append((edge, "TRACKING %d" % edge))
                events.append((edge, "EST %04x %04x %06x %06x" % (
                    phi1, phi2, load_freq & 0xFFFFFF, load_pos & 0xFFFFFF)))
                alternatives = wake_alternatives(stimulus, sequencer.wake_edge, settings.skip)
                for wake, alt1, alt2 in alternatives:
                    events.append((edge, "WAKE_ALT %d %04x %04x" % (wake, alt1, alt2)))
                assert alternatives[1][1:] == (phi1, phi2), "estimate does not follow a wake of 2"
                result.loads.append({"edge": edge, "gate": sequencer.wake_edge,
                                     "pos": load_pos, "freq": load_freq,
                                     "phi1": phi1, "phi2": phi2, "served": served})
            if self.sync.pulse and served == "read":
                events.append((edge, "SYNC %d %d" % (edge, self.sync.lane)))
            if self.sam.pulse and served == "servo":
                events.append((edge, "SAM %d" % edge))
            if self.servo.track_valid:
                events.append((edge, "TRACK %d %05x" % (edge, self.servo.track_id)))
            magnitude, angle, index, burst_valid = self.servo.burst
            if burst_valid:
                events.append((edge, "BURST %d %d %04x %04x" % (edge, index, magnitude, angle)))
            load_clamp = fe_clock and clear and estimator_clamp
            if (load_clamp or (fe_clock and self.loop.freq_clamp)) and not clamp_seen:
                clamp_seen = True
                events.append((edge, "CLAMP"))
            if sequencer.conflict and not conflict_seen:
                conflict_seen = True
                events.append((edge, "CONFLICT"))

            # Writes performed by the aclk edge at this edge
            while writes and writes[0][0] == edge:
                _, address, data = writes.pop(0)
                config.write(address, data)

        return result


def run_case(config, stimulus, timed_writes=(), record_loop=False):
    return Tru(config).run(stimulus, timed_writes, record_loop)
