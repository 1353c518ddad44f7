from dataclasses import dataclass

import numpy as np

SAMPLES_PER_CYCLE = 16
SYMBOLS_PER_CYCLE = 8
PREAMBLE = np.array([-1, 1, 1, 1, -1, -1, 1, 1])
PULSE_SPAN = 24


@dataclass
class Burst:
    first_cycle: int
    cycles: int
    offset: float
    amplitude: float
    rolloff: float = 0.2
    preamble_cycles: int = 32
    seed: int = 0
    step: float = 0.0
    step_cycle: int = 0


def raised_cosine(time, rolloff):
    """Overall raised-cosine pulse, time in symbol periods."""
    time = np.asarray(time, dtype=float)
    pulse = np.sinc(time) * np.cos(np.pi * rolloff * time)
    denominator = 1.0 - (2.0 * rolloff * time) ** 2
    singular = np.abs(denominator) < 1e-10
    safe = np.where(singular, 1.0, denominator)
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff)) if rolloff > 0 else 0.0
    return np.where(singular, limit, pulse / safe)


def burst_symbols(burst):
    """Complex symbols of both polarizations, shape (2, symbols)."""
    count = burst.cycles * SYMBOLS_PER_CYCLE
    preamble_count = min(burst.preamble_cycles * SYMBOLS_PER_CYCLE, count)
    rng = np.random.default_rng(burst.seed)
    symbols = rng.choice([-1.0, 1.0], size=(2, count)) + 1j * rng.choice([-1.0, 1.0], size=(2, count))
    pattern = np.resize(PREAMBLE, preamble_count)
    symbols[:, :preamble_count] = pattern * (1 + 1j)
    return symbols


def add_burst(field, burst, symbols=None):
    """Add one pulse-shaped burst to a complex field of shape (2, samples)."""
    symbols = burst_symbols(burst) if symbols is None else symbols
    count = symbols.shape[1]
    origin = burst.first_cycle * SAMPLES_PER_CYCLE + burst.offset
    low = max(int(np.floor(origin - 2 * PULSE_SPAN)), 0)
    high = min(int(np.ceil(origin + 2 * (count - 1) + 2 * PULSE_SPAN)) + 1, field.shape[1])
    if high <= low:
        return field
    position = (np.arange(low, high) - origin) / 2.0
    nearest = np.floor(position).astype(int)
    step_symbol = burst.step_cycle * SYMBOLS_PER_CYCLE
    for shift in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
        index = nearest + shift
        inside = (index >= 0) & (index < count)
        centre = index + np.where(index >= step_symbol, burst.step / 2.0, 0.0) if burst.step else index
        weight = raised_cosine(position - centre, burst.rolloff) * inside
        field[:, low:high] += burst.amplitude * weight * symbols[:, np.clip(index, 0, count - 1)]
    return field


def quantize(field):
    """8-bit I and Q words, shape (cycles, 2, 16) each."""
    cycles = field.shape[1] // SAMPLES_PER_CYCLE
    data = field[:, :cycles * SAMPLES_PER_CYCLE].reshape(2, cycles, SAMPLES_PER_CYCLE).transpose(1, 0, 2)
    sample_i = np.clip(np.floor(data.real + 0.5), -128, 127).astype(np.int64)
    sample_q = np.clip(np.floor(data.imag + 0.5), -128, 127).astype(np.int64)
    return sample_i, sample_q


def synthesize(cycles, bursts, noise=1.0, seed=1, quiet=()):
    """Bursts plus complex Gaussian noise (standard deviation per component).

    quiet lists (first, last) cycle ranges that carry neither noise nor signal.
    """
    rng = np.random.default_rng(seed)
    field = np.zeros((2, cycles * SAMPLES_PER_CYCLE), dtype=complex)
    for burst in bursts:
        add_burst(field, burst)
    if noise > 0:
        field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))
    for first, last in quiet:
        field[:, first * SAMPLES_PER_CYCLE:(last + 1) * SAMPLES_PER_CYCLE] = 0
    return quantize(field)


def centre_phase(offset, taps):
    """Accumulator value, in samples, that puts symbol centres on even outputs."""
    phase = (-(taps - 2) / 2.0 - offset) % 2.0
    return phase + 2.0 if phase < 0.5 else phase


def phase_error(acc, offset, taps):
    """Estimated minus true phase in samples, wrapped to [-1, 1)."""
    difference = acc / float(1 << 20) - centre_phase(offset, taps)
    return (difference + 1.0) % 2.0 - 1.0
