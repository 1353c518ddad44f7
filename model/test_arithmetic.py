import math
import re

import numpy as np
import pytest

import recovery_model as model


def package_table(path=model.PACKAGE_FILE):
    """Constants of farrow_const() in recovery_pkg.sv as {taps: {(tap, power): value}}."""
    text = path.read_text()
    body = text[text.index("function automatic int farrow_const"):text.index("endfunction")]
    table = {}
    taps = tap = None
    for line in body.splitlines():
        taps_match = re.match(r"\s*(\d+):\s*begin", line)
        tap_match = re.search(r"if\s*\(\s*tap\s*==\s*(\d+)\s*\)", line)
        power_match = re.search(r"if\s*\(\s*power\s*==\s*(\d+)\s*\)\s*return\s*(-?\d+)\s*;", line)
        if taps_match:
            taps = int(taps_match.group(1))
            table[taps] = {}
        elif power_match:
            table[taps][(tap, int(power_match.group(1)))] = int(power_match.group(2))
        elif tap_match:
            tap = int(tap_match.group(1))
    return table


# FARROW CONSTANTS
def test_package_table_matches_model():
    table = package_table()
    assert sorted(table) == [3, 4, 5, 6]
    for taps, entries in table.items():
        expected = model.farrow_table(taps)
        found = {(tap, power): value for tap, row in enumerate(expected) for power, value in enumerate(row)}
        assert entries == found, f"farrow_const differs for TAPS = {taps}"


@pytest.mark.parametrize("taps", [3, 4, 5, 6])
def test_farrow_table_is_lagrange(taps):
    centre = (taps - 2) / 2.0
    table = model.farrow_table(taps)
    for mu in np.linspace(0.0, 1.0, 17):
        x = centre + mu
        for tap in range(taps):
            exact = math.prod((x - node) / (tap - node) for node in range(taps) if node != tap)
            polynomial = sum(value * mu ** power for power, value in enumerate(table[tap])) / 4096.0
            assert abs(polynomial - exact) <= taps / 4096.0


@pytest.mark.parametrize("taps", [3, 4, 5, 6])
def test_horner_stays_in_sixteen_bits(taps):
    table = model.farrow_table(taps)
    centre = (taps - 2) / 2.0
    for mu in range(256):
        for trace in model.horner_steps(mu, taps, table):
            assert all(-(1 << 15) <= h < (1 << 15) for h in trace)
        coefficients = model.coefficient_set(mu, taps, table)
        x = centre + mu / 256.0
        for tap, value in enumerate(coefficients):
            exact = math.prod((x - node) / (tap - node) for node in range(taps) if node != tap)
            assert abs(value - 256 * exact) <= 2


# HALO
def direct_interpolation(stream, cycle, coefficients, offset):
    """Interpolator output of one input cycle straight from the continuous stream."""
    out = np.empty((stream.shape[0], 16), dtype=np.int64)
    for i in range(16):
        index = 16 * cycle + i - offset - np.arange(len(coefficients))
        total = (stream[:, index] * np.asarray(coefficients)).sum(axis=-1)
        out[:, i] = np.clip((total + 128) >> 8, -128, 127)
    return out


@pytest.mark.parametrize("taps", [3, 4, 5, 6])
@pytest.mark.parametrize("offset", [0, 1, 2])
def test_halo_matches_stream(taps, offset):
    rng = np.random.default_rng(100 * taps + offset)
    cycles = 12
    stream_i = rng.integers(-128, 128, size=(2, 16 * cycles))
    stream_q = rng.integers(-128, 128, size=(2, 16 * cycles))
    words_i = stream_i.reshape(2, cycles, 16).transpose(1, 0, 2)
    words_q = stream_q.reshape(2, cycles, 16).transpose(1, 0, 2)
    table = model.coefficient_table(taps)
    for cycle in range(1, cycles):
        coefficients = table[rng.integers(256)]
        got_i, got_q = model.strip_interpolate(words_i[cycle], words_q[cycle], words_i[cycle - 1],
                                               words_q[cycle - 1], coefficients, offset, taps)
        assert np.array_equal(got_i, direct_interpolation(stream_i, cycle, coefficients, offset))
        assert np.array_equal(got_q, direct_interpolation(stream_q, cycle, coefficients, offset))


# CORDIC
def test_atan_table():
    assert model.ATAN[:4] == [8192, 4836, 2555, 1297]
    assert model.ATAN[-1] == 0


def test_cordic_angle_matches_atan2():
    rng = np.random.default_rng(7)
    for _ in range(500):
        x, y = (int(value) for value in rng.integers(-(1 << 18), 1 << 18, size=2))
        if abs(x) + abs(y) < 256:
            continue
        z = model.cordic_angle(x, y)
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        difference = (z - exact + 32768) % 65536 - 32768
        assert abs(difference) <= 4
