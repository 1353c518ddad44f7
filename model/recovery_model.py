import math
import re
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PACKAGE_FILE = ROOT / "rtl" / "recovery_pkg.sv"


def read_package_taps(path=PACKAGE_FILE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS line in {path}")
    return int(match.group(1))


TAPS = read_package_taps()

# PIPELINE CONSTANTS
GROUPS = 4
POLARIZATIONS = 2
SAMPLES_PER_CYCLE = 16
DETECT_WINDOW = 8
ESTIMATE_CYCLES = 128
ASSUMED_LAG = 8
DECISION_DELAY = 14
OPENING_DELAY = 11
ESTIMATE_FIRST = 7
ACCUMULATE_LAST = ESTIMATE_FIRST + ESTIMATE_CYCLES - 1 + 8
LOAD_AFTER_DETECT = ESTIMATE_FIRST + ESTIMATE_CYCLES - 1 + 18
SET_TO_ACC = 160
FIRST_WRITE = 2

# NUMBER FORMATS
ACC_FRACTION = 20
ACC_MAX = 3 * (1 << ACC_FRACTION) - 1
INTEGRATOR_BITS = 24
HORNER_BITS = 16
COEF_BITS = 10
ESTIMATE_BITS = 29
CORDIC_BITS = 21

THRESHOLD_RESET = 0x80
LOOP_GAIN_RESET = 0x0C03

ATAN = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(16)]


def halo2_samples(taps):
    return max(taps - 3, 1)


def latency(taps):
    return 165 + taps


def centre_offset(taps):
    return Fraction(taps - 2, 2)


def ted_delay(taps):
    return 171 + taps


def acc_reset(taps):
    """2 - K samples, a delay of exactly two samples."""
    return (6 - taps) << (ACC_FRACTION - 1)


# FIXED-POINT ARITHMETIC
def check_signed(value, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if np.any(np.asarray(value) < low) or np.any(np.asarray(value) > high):
        raise OverflowError(f"{name} leaves {bits}-bit signed range")
    return value


def check_unsigned(value, bits, name):
    if np.any(np.asarray(value) < 0) or np.any(np.asarray(value) >= (1 << bits)):
        raise OverflowError(f"{name} leaves {bits}-bit unsigned range")
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + Fraction(1, 2)))
    return -int(math.floor(-value + Fraction(1, 2)))


# FARROW CONSTANTS
def lagrange_polynomials(taps):
    """Coefficients a[j][d] of each Lagrange weight as a polynomial in mu."""
    centre = centre_offset(taps)
    table = []
    for tap in range(taps):
        polynomial = [Fraction(1)]
        for node in range(taps):
            if node == tap:
                continue
            scale = Fraction(1, tap - node)
            constant = (centre - node) * scale
            grown = [Fraction(0)] * (len(polynomial) + 1)
            for power, coefficient in enumerate(polynomial):
                grown[power] += coefficient * constant
                grown[power + 1] += coefficient * scale
            polynomial = grown
        table.append(polynomial)
    return table


def farrow_table(taps=TAPS):
    return [[round_half_away(4096 * a) for a in row] for row in lagrange_polynomials(taps)]


def horner_steps(mu, taps=TAPS, table=None):
    """Every Horner intermediate h, per tap, for an 8-bit mu."""
    table = farrow_table(taps) if table is None else table
    steps = []
    for tap in range(taps):
        h = table[tap][taps - 1]
        trace = [h]
        for power in range(taps - 2, -1, -1):
            h = ((h * mu) >> 8) + table[tap][power]
            trace.append(h)
        steps.append(trace)
    return steps


def coefficient_set(mu, taps=TAPS, table=None):
    coefficients = []
    for trace in horner_steps(mu, taps, table):
        check_signed(trace, HORNER_BITS, "Horner intermediate")
        coefficients.append(saturate((trace[-1] + 8) >> 4, COEF_BITS))
    return coefficients


def coefficient_table(taps=TAPS):
    table = farrow_table(taps)
    return np.array([coefficient_set(mu, taps, table) for mu in range(256)], dtype=np.int64)


# ESTIMATOR
def cordic_angle(x, y):
    check_signed(x, CORDIC_BITS, "CORDIC x")
    check_signed(y, CORDIC_BITS, "CORDIC y")
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i in range(16):
        x_old = x
        if y >= 0:
            x = x + (y >> i)
            y = y - (x_old >> i)
            z = (z + ATAN[i]) & 0xFFFF
        else:
            x = x - (y >> i)
            y = y + (x_old >> i)
            z = (z - ATAN[i]) & 0xFFFF
        check_signed(x, CORDIC_BITS, "CORDIC x")
        check_signed(y, CORDIC_BITS, "CORDIC y")
    return z


def initial_phase(z, taps=TAPS):
    """Scaled phase r in 2^-15 sample, placed in [0.5, 2.5)."""
    r = (z - (taps - 2) * 16384) % 65536
    if r < 16384:
        r += 65536
    return r


def estimate_phase(sum_a, sum_b, taps=TAPS):
    check_signed(sum_a, ESTIMATE_BITS, "estimator sum A")
    check_signed(sum_b, ESTIMATE_BITS, "estimator sum B")
    z = cordic_angle(sum_a >> 10, sum_b >> 10)
    return initial_phase(z, taps) << 5


# DETECTOR
def detector_terms(sum_corr_re, sum_corr_im, sum_energy, previous_energy):
    """P and Q of one decision from the sliding sums SC(n), SE(n) and SE(n-1)."""
    cr = abs(sum_corr_re) >> 6
    ci = abs(sum_corr_im) >> 6
    e1 = (sum_energy + 63) >> 6
    e2 = (previous_energy + 63) >> 6
    for value, name in ((cr, "cr"), (ci, "ci"), (e1, "e1"), (e2, "e2")):
        check_unsigned(value, 18, name)
    return cr * cr + ci * ci, e1 * e2


def fires(power, product, threshold):
    return 256 * power > threshold * product


# PARTITION UNITS
def partition_partials(current_i, current_q, previous_i, previous_q, west_i, west_q):
    """Four-term partials over the last axis (four own samples)."""
    corr_re = (previous_i * current_i + previous_q * current_q).sum(-1)
    corr_im = (previous_i * current_q - previous_q * current_i).sum(-1)
    power = current_i * current_i + current_q * current_q
    neighbour_i = np.concatenate([west_i[..., None], current_i[..., :3]], axis=-1)
    neighbour_q = np.concatenate([west_q[..., None], current_q[..., :3]], axis=-1)
    pair = neighbour_i * current_i + neighbour_q * current_q
    sign = np.array([1, -1, 1, -1])
    energy = power.sum(-1)
    line_a = (sign * power).sum(-1)
    line_b = (sign * pair).sum(-1)
    return corr_re, corr_im, energy, line_a, line_b


def assemble_window(own, halo_west, halo_west2, taps=TAPS):
    """Interpolator window x(-4-H) .. x(3) from the partition's three input words."""
    extra = taps - 3
    parts = [own]
    parts.insert(0, halo_west)
    if extra > 0:
        parts.insert(0, halo_west2[..., -extra:])
    return np.concatenate(parts, axis=-1)


def window_indices(taps=TAPS):
    """Window positions of x(i - b - j), indexed [b][i][j]."""
    origin = 4 + max(taps - 3, 0)
    return np.array([[[origin + i - b - j for j in range(taps)] for i in range(4)] for b in range(3)])


def interpolate(window_i, window_q, coefficients, offset, taps=TAPS, indices=None):
    indices = window_indices(taps) if indices is None else indices
    chosen = indices[offset]
    coefficients = np.asarray(coefficients, dtype=np.int64)
    sum_i = (window_i[..., chosen] * coefficients).sum(-1)
    sum_q = (window_q[..., chosen] * coefficients).sum(-1)
    check_signed(sum_i, 21, "interpolator sum")
    check_signed(sum_q, 21, "interpolator sum")
    out_i = np.clip((sum_i + 128) >> 8, -128, 127)
    out_q = np.clip((sum_q + 128) >> 8, -128, 127)
    return out_i, out_q


def gardner_partial(own_i, own_q, west_i, west_q):
    """Timing error over midpoints y(-1) and y(1); west holds y(-2), y(-1)."""
    first = west_i[..., 1] * (own_i[..., 0] - west_i[..., 0]) + west_q[..., 1] * (own_q[..., 0] - west_q[..., 0])
    second = own_i[..., 1] * (own_i[..., 2] - own_i[..., 0]) + own_q[..., 1] * (own_q[..., 2] - own_q[..., 0])
    return first + second


# TOP LINKS
def live_west(current, previous):
    """live_west_in of every group: west neighbour's newest sample, group 0 from the previous cycle."""
    west = np.empty(current.shape[:-1] + (GROUPS,), dtype=np.int64)
    for group in range(GROUPS):
        if group == 0:
            west[..., 0] = previous[..., 15]
        else:
            west[..., group] = current[..., 4 * group - 1]
    return west


def halo_ports(current, previous, taps=TAPS):
    """(own, halo_west_in, halo_west2_in) of every group, shape (..., groups, samples)."""
    extra = halo2_samples(taps)
    own = current.reshape(current.shape[:-1] + (GROUPS, 4))
    before = previous.reshape(previous.shape[:-1] + (GROUPS, 4))
    halo_west = np.empty_like(own)
    halo_west2 = np.zeros(own.shape[:-1] + (extra,), dtype=np.int64)
    for group in range(GROUPS):
        halo_west[..., group, :] = own[..., group - 1, :] if group > 0 else before[..., 3, :]
        if taps > 3:
            source = own[..., group - 2, :] if group >= 2 else before[..., group + 2, :]
            halo_west2[..., group, :] = source[..., 4 - extra:]
    return own, halo_west, halo_west2


def interp_west(current, previous):
    """interp_west_in of every group: {y(4g-1), y(4g-2)} as [..., group, (y(-2), y(-1))]."""
    own = current.reshape(current.shape[:-1] + (GROUPS, 4))
    before = previous.reshape(previous.shape[:-1] + (GROUPS, 4))
    west = np.empty(own.shape[:-1] + (2,), dtype=np.int64)
    for group in range(GROUPS):
        source = own[..., group - 1, :] if group > 0 else before[..., 3, :]
        west[..., group, :] = source[..., 2:]
    return west


def strip_partials(current_i, current_q, previous_i, previous_q):
    """Partials of all eight partitions, shape (..., polarizations, groups)."""
    own_i = current_i.reshape(current_i.shape[:-1] + (GROUPS, 4))
    own_q = current_q.reshape(current_q.shape[:-1] + (GROUPS, 4))
    before_i = previous_i.reshape(own_i.shape)
    before_q = previous_q.reshape(own_q.shape)
    west_i = live_west(current_i, previous_i)
    west_q = live_west(current_q, previous_q)
    return partition_partials(own_i, own_q, before_i, before_q, west_i, west_q)


def strip_interpolate(current_i, current_q, previous_i, previous_q, coefficients, offset, taps=TAPS, indices=None):
    own_i, west_i, west2_i = halo_ports(current_i, previous_i, taps)
    own_q, west_q, west2_q = halo_ports(current_q, previous_q, taps)
    window_i = assemble_window(own_i, west_i, west2_i, taps)
    window_q = assemble_window(own_q, west_q, west2_q, taps)
    out_i, out_q = interpolate(window_i, window_q, coefficients, offset, taps, indices)
    shape = current_i.shape
    return out_i.reshape(shape), out_q.reshape(shape)


def strip_gardner(current_i, current_q, previous_i, previous_q):
    own_i = current_i.reshape(current_i.shape[:-1] + (GROUPS, 4))
    own_q = current_q.reshape(current_q.shape[:-1] + (GROUPS, 4))
    west_i = interp_west(current_i, previous_i)
    west_q = interp_west(current_q, previous_q)
    return gardner_partial(own_i, own_q, west_i, west_q)


# LOOP
class LoopFilter:
    """PI filter and phase accumulator, one step per clock cycle."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.acc = acc_reset(taps)
        self.integ = 0
        self.p = 0
        self.q = 0
        self.v = 0
        self.kp = LOOP_GAIN_RESET & 0x1F
        self.ki = (LOOP_GAIN_RESET >> 8) & 0x1F
        self.active = False
        self.load_cycle = None

    def step(self, cycle, error, load=None, loop_gain=LOOP_GAIN_RESET):
        """Advance from cycle to cycle + 1. error is e in cycle; load is the phase taken at cycle + 1."""
        check_signed(error, 21, "combined timing error")
        p_next = check_signed(error >> self.kp, 24, "p")
        q_next = check_signed(error >> self.ki, 24, "q")
        v_next = check_signed(self.p + (self.integ >> 4), 24, "v")
        if load is not None:
            self.acc = load
            self.integ = 0
            self.kp = loop_gain & 0x1F
            self.ki = (loop_gain >> 8) & 0x1F
            self.active = True
            self.load_cycle = cycle + 1
        elif self.active:
            at_end = self.acc in (0, ACC_MAX)
            if cycle >= self.load_cycle + self.taps + 13 and not at_end:
                self.integ = saturate(self.integ + self.q, INTEGRATOR_BITS)
            if cycle >= self.load_cycle + self.taps + 14:
                self.acc = min(max(self.acc + self.v, 0), ACC_MAX)
        self.p, self.q, self.v = p_next, q_next, v_next


# TOP MODEL
@dataclass
class Descriptor:
    row: int
    start: int
    length: int
    tag: int = 0

    def word(self):
        return (self.tag & 0xFF) << 40 | (self.length & 0xFFFF) << 24 | (self.start & 0xFFFFFF)


@dataclass
class Window:
    first: int
    last: int
    detected: bool = False


@dataclass
class RunResult:
    taps: int
    start_count: int
    rows: int
    cycles: int
    eq_i: np.ndarray
    eq_q: np.ndarray
    eq_valid: np.ndarray
    acc: np.ndarray
    integ: np.ndarray
    error: np.ndarray
    fire: np.ndarray
    ratio: np.ndarray
    status: np.ndarray
    bw_ready: np.ndarray
    accepted: list
    events: list = field(default_factory=list)
    detections: list = field(default_factory=list)
    misses: list = field(default_factory=list)
    openings: list = field(default_factory=list)
    burst_count: np.ndarray = None
    miss_count: np.ndarray = None
    last_detect: np.ndarray = None
    last_phase: np.ndarray = None

    def output_rows(self):
        """eq_data of every row as (I, Q), each (rows, polarizations, samples)."""
        first = self.start_count + latency(self.taps)
        return self.eq_i[first:first + self.rows], self.eq_q[first:first + self.rows]

    def row_acc(self, row):
        """Accumulator value whose coefficient set is applied to the given row."""
        return int(self.acc[self.start_count + row + SET_TO_ACC])

    def final(self):
        return dict(
            burst_count=int(self.burst_count[-1]),
            miss_count=int(self.miss_count[-1]),
            last_detect=int(self.last_detect[-1]),
            last_phase=int(self.last_phase[-1]),
        )


def pack_words(sample_i, sample_q):
    """16-bit {Q, I} words of (..., samples) arrays."""
    return ((np.asarray(sample_q) & 0xFF) << 8) | (np.asarray(sample_i) & 0xFF)


class TimingRecovery:
    def __init__(self, taps=TAPS):
        if not 3 <= taps <= 6:
            raise ValueError("TAPS must be 3 to 6")
        self.taps = taps
        self.coefficients = coefficient_table(taps)
        self.indices = window_indices(taps)

    def run(self, valid, data_i, data_q, descriptors=(), threshold=THRESHOLD_RESET,
            loop_gain=LOOP_GAIN_RESET, start_count=200, tail=None):
        """Simulate from cnt = 0. Row r of the inputs is on cd_data when cnt = start_count + r.

        The core is armed before row 0, and THRESHOLD and LOOP_GAIN hold their
        values for the whole run.
        """
        taps = self.taps
        rows = len(valid)
        tail = latency(taps) + 250 if tail is None else tail
        cycles = start_count + rows + tail

        # INPUT REGISTER
        valid_all = np.zeros(cycles, dtype=bool)
        valid_all[start_count:start_count + rows] = np.asarray(valid, dtype=bool)
        valid_all[:FIRST_WRITE] = False
        x_i = np.zeros((cycles + 1, POLARIZATIONS, SAMPLES_PER_CYCLE), dtype=np.int64)
        x_q = np.zeros_like(x_i)
        x_i[1 + start_count:1 + start_count + rows] = data_i
        x_q[1 + start_count:1 + start_count + rows] = data_q
        check_signed(x_i, 8, "sample I")
        check_signed(x_q, 8, "sample Q")
        x_i[1:][~valid_all] = 0
        x_q[1:][~valid_all] = 0

        # x_i[n + 1] holds input cycle n, x_i[0] is the zero word before cnt = 0
        current_i, previous_i = x_i[1:], x_i[:-1]
        current_q, previous_q = x_q[1:], x_q[:-1]

        # ACQUISITION PARTIALS
        corr_re, corr_im, energy, line_a, line_b = strip_partials(current_i, current_q, previous_i, previous_q)
        check_signed(corr_re, 19, "sums_corr re")
        check_signed(corr_im, 19, "sums_corr im")
        check_unsigned(energy, 18, "sums_energy")
        check_signed(line_a, 19, "sums_line A")
        check_signed(line_b, 19, "sums_line B")
        raw = np.stack([part.sum(axis=(-2, -1)) for part in (corr_re, corr_im, energy, line_a, line_b)], axis=-1)

        # REGISTER HISTORIES
        p1 = np.zeros((cycles + 1, 5), dtype=np.int64)
        sums = np.zeros_like(p1)
        combined = np.zeros_like(p1)
        sliding = np.zeros((cycles + 1, 3), dtype=np.int64)
        fire = np.zeros(cycles + 1, dtype=bool)
        ratio = np.zeros(cycles + 1)
        cond = np.zeros(cycles + 1, dtype=bool)
        acc = np.zeros(cycles + 1, dtype=np.int64)
        integ = np.zeros(cycles + 1, dtype=np.int64)
        error = np.zeros(cycles + 1, dtype=np.int64)
        status = np.zeros(cycles + 1, dtype=np.int64)
        bw_ready = np.zeros(cycles + 1, dtype=bool)
        burst_count = np.zeros(cycles + 1, dtype=np.int64)
        miss_count = np.zeros(cycles + 1, dtype=np.int64)
        last_detect = np.zeros(cycles + 1, dtype=np.int64)
        last_phase = np.zeros(cycles + 1, dtype=np.int64)
        eq_i = np.zeros((cycles + 1, POLARIZATIONS, SAMPLES_PER_CYCLE), dtype=np.int64)
        eq_q = np.zeros_like(eq_i)
        eq_valid = np.zeros(cycles + 1, dtype=bool)
        y_i = np.zeros((cycles + 1, POLARIZATIONS, SAMPLES_PER_CYCLE), dtype=np.int64)
        y_q = np.zeros_like(y_i)
        ted_total = np.zeros(cycles + 1, dtype=np.int64)

        loop = LoopFilter(taps)
        acc[0] = loop.acc
        queue = []
        opening = []
        window = None
        estimates = []
        pending = list(descriptors)
        next_offer = 0
        accepted = []
        events = []
        detections = []
        misses = []
        openings = []
        valid_delay = latency(taps)
        error_delay = ted_delay(taps)

        for t in range(cycles):
            m = t - DECISION_DELAY

            # GATED PARTIALS
            enable = cond[t - 2] if t >= 2 else False
            source = raw[t - 3] if t >= 3 else np.zeros(5, dtype=np.int64)
            p1[t + 1] = source if enable else p1[t]
            sums[t + 1] = p1[t] if enable else sums[t]

            # COMBINE, HELD PARTIALS ZEROED
            fresh = t >= 6 and cond[t - 6] and cond[t - 5]
            combined[t + 1] = sums[t - 2] if fresh else 0
            first = max(t - DETECT_WINDOW + 1, 0)
            sliding[t + 1] = combined[first:t + 1, :3].sum(axis=0)

            # DETECTOR
            if t >= 5:
                power, product = detector_terms(int(sliding[t - 4, 0]), int(sliding[t - 4, 1]),
                                                int(sliding[t - 4, 2]), int(sliding[t - 5, 2]))
                fire[t + 1] = fires(power, product, threshold)
                ratio[t + 1] = 256.0 * power / product if product else 0.0

            # DESCRIPTOR PORT
            ready = len(queue) < 4
            bw_ready[t] = ready
            push = None
            if next_offer < len(pending):
                offer = pending[next_offer]
                earliest = start_count + offer.row
                if accepted:
                    earliest = max(earliest, accepted[-1][0] + 1)
                if t >= earliest and ready:
                    push = offer
                    accepted.append((t, offer))
                    next_offer += 1

            # STATE IN THIS CYCLE
            window_open = window is not None or bool(opening)
            estimating = bool(estimates)
            cond[t] = bool(queue) or window_open or estimating
            status[t] = (1 | window_open << 1 | estimating << 2 | loop.active << 3 | len(queue) << 4)

            # OPENING, THREE CYCLES AHEAD OF THE DECISION
            ahead = t - OPENING_DELAY
            if queue and signed24(queue[0].start - ahead) <= 0:
                opening.append((ahead, queue.pop(0)))
                openings.append(ahead)
            if push is not None:
                queue.append(push)

            # DECISION
            missed = 0
            active = window
            if opening and opening[0][0] == m:
                _, head = opening.pop(0)
                if window is not None and not window.detected:
                    missed += 1
                accumulating = [n_det for n_det in estimates if t <= n_det + ACCUMULATE_LAST]
                if accumulating:
                    estimates.remove(accumulating[0])
                    missed += 1
                active = Window(m, m + max(head.length & 0xFFFF, 1) - 1)
            detect = active is not None and not active.detected and fire[t]
            if detect:
                active.detected = True
                estimates.append(m)
                detections.append(m)
            if active is not None and m == active.last and not active.detected:
                missed += 1
            window = active if active is not None and m < active.last else None
            misses.extend([m] * missed)

            # ESTIMATE AND LOAD
            load = None
            for n_det in estimates:
                if t == n_det + LOAD_AFTER_DETECT - 1:
                    first_cycle = n_det + ESTIMATE_FIRST + 8
                    span = slice(first_cycle, first_cycle + ESTIMATE_CYCLES)
                    load = estimate_phase(int(combined[span, 3].sum()), int(combined[span, 4].sum()), taps)
                    events.append((n_det, load))
            estimates = [n_det for n_det in estimates if t < n_det + LOAD_AFTER_DETECT - 1]

            # DATA PATH
            n = t - SET_TO_ACC
            if n >= 0:
                mu = (acc[t] >> 12) & 0xFF
                offset = int(acc[t] >> 20)
                out_i, out_q = strip_interpolate(current_i[n], current_q[n], previous_i[n], previous_q[n],
                                                 self.coefficients[mu], offset, taps, self.indices)
                y_i[n + 1], y_q[n + 1] = out_i, out_q
                ted = strip_gardner(out_i, out_q, y_i[n], y_q[n])
                check_signed(ted, 18, "sums_ted")
                ted_total[n] = ted.sum()
                if n + valid_delay <= cycles:
                    eq_i[n + valid_delay], eq_q[n + valid_delay] = out_i, out_q
                    eq_valid[n + valid_delay] = valid_all[n]

            # LOOP
            error[t] = ted_total[t - error_delay] if t >= error_delay else 0
            loop.step(t, int(error[t]), load, loop_gain)
            acc[t + 1] = loop.acc
            integ[t + 1] = loop.integ

            # COUNTERS
            burst_count[t + 1] = burst_count[t] + (load is not None)
            miss_count[t + 1] = miss_count[t] + missed
            last_detect[t + 1] = (m & 0xFFFFFFFF) if detect else last_detect[t]
            last_phase[t + 1] = load if load is not None else last_phase[t]

        if next_offer < len(pending):
            raise RuntimeError(f"{len(pending) - next_offer} descriptors never accepted")

        return RunResult(
            taps=taps, start_count=start_count, rows=rows, cycles=cycles,
            eq_i=eq_i, eq_q=eq_q, eq_valid=eq_valid, acc=acc, integ=integ, error=error,
            fire=fire, ratio=ratio, status=status, bw_ready=bw_ready, accepted=accepted,
            events=events, detections=detections, misses=misses, openings=openings,
            burst_count=burst_count, miss_count=miss_count, last_detect=last_detect, last_phase=last_phase,
        )
