import numpy as np
import pytest

import burst_signal as signal
import recovery_model as model

START = 200


# GARDNER ON THE PREAMBLE
def preamble_errors(alignment, late, amplitude=80, cycles=48):
    """Mean strip error with all midpoints and with midpoints 4g+1 only."""
    count = cycles * signal.SYMBOLS_PER_CYCLE
    pattern = np.resize(np.roll(signal.PREAMBLE, -alignment), count) * (1 + 1j)
    symbols = np.vstack([pattern, pattern])
    burst = signal.Burst(0, cycles, 0.0, amplitude, 0.2, preamble_cycles=cycles)
    field = np.zeros((2, cycles * 16), dtype=complex)
    signal.add_burst(field, burst, symbols)
    data_i, data_q = signal.quantize(field)

    acc = int(round((signal.centre_phase(0.0, model.TAPS) - late) * 2 ** 20))
    coefficients = model.coefficient_table()[(acc >> 12) & 0xFF]
    full = []
    half = []
    previous_y = (np.zeros((2, 16), dtype=np.int64), np.zeros((2, 16), dtype=np.int64))
    for cycle in range(1, cycles):
        y_i, y_q = model.strip_interpolate(data_i[cycle], data_q[cycle], data_i[cycle - 1], data_q[cycle - 1],
                                           coefficients, acc >> 20)
        if 16 <= cycle < cycles - 16:
            full.append(model.strip_gardner(y_i, y_q, *previous_y).sum())
            own_i = y_i.reshape(2, 4, 4)
            own_q = y_q.reshape(2, 4, 4)
            half.append((own_i[..., 1] * (own_i[..., 2] - own_i[..., 0])
                         + own_q[..., 1] * (own_q[..., 2] - own_q[..., 0])).sum())
        previous_y = (y_i, y_q)
    return np.mean(full), np.mean(half)


def test_gardner_needs_every_midpoint():
    wrong_with_half = False
    for alignment in (0, 1):
        for late in (-0.3, -0.2, -0.1, 0.1, 0.2, 0.3):
            full, half = preamble_errors(alignment, late)
            print(f"alignment {alignment} late {late:+.1f}: all midpoints {full:+8.0f}, half {half:+8.0f}")
            assert np.sign(full) == np.sign(late)
            if np.sign(half) != np.sign(late):
                wrong_with_half = True
    assert wrong_with_half


# HOLD AFTER A LOAD
def test_first_updates_after_load():
    taps = model.TAPS
    load_cycle = 10
    loop = model.LoopFilter(taps)
    errors = {cycle: 1000 * (cycle + 1) for cycle in range(200)}
    trace = {}
    for cycle in range(load_cycle - 1, 80):
        load = int(1.25 * 2 ** 20) if cycle == load_cycle - 1 else None
        loop.step(cycle, errors[cycle], load=load, loop_gain=0x0402)
        trace[cycle + 1] = (loop.acc, loop.integ)

    first_integ = load_cycle + taps + 13
    first_acc = load_cycle + taps + 14
    assert all(trace[cycle][1] == 0 for cycle in range(load_cycle, first_integ + 1))
    assert trace[first_integ + 1][1] == errors[first_integ - 1] >> 4
    assert all(trace[cycle][0] == int(1.25 * 2 ** 20) for cycle in range(load_cycle, first_acc + 1))
    assert trace[first_acc + 1][0] == int(1.25 * 2 ** 20) + (errors[first_acc - 2] >> 2)


# TRACKING
def tracking_run(noise, step, loop_gain=0x0901, amplitude=48, length=900, step_cycle=300):
    burst = signal.Burst(40, length, 0.7, amplitude, 0.2, seed=70, step=step, step_cycle=step_cycle)
    rows = 40 + length + 20
    data_i, data_q = signal.synthesize(rows, [burst], noise=noise, seed=71, quiet=[(0, 39)])
    descriptors = [model.Descriptor(0, START + 32, 24)]
    result = model.TimingRecovery().run(np.ones(rows, bool), data_i, data_q, descriptors, loop_gain=loop_gain)
    assert len(result.events) == 1
    rows_in = np.arange(burst.first_cycle + 20, burst.first_cycle + length - 5)
    applied = result.acc[START + rows_in + model.SET_TO_ACC]
    offsets = np.where(rows_in >= burst.first_cycle + step_cycle, burst.offset + step, burst.offset)
    errors = np.array([signal.phase_error(acc, offset, model.TAPS) for acc, offset in zip(applied, offsets)])
    return rows_in - burst.first_cycle, errors


def test_loop_holds_phase_on_noisy_burst():
    cycles, errors = tracking_run(noise=6.0, step=0.0)
    settled = errors[cycles >= 150]
    print(f"jitter {settled.std():.4f} sample rms, mean {settled.mean():+.4f}")
    assert settled.std() < 0.02
    assert np.abs(settled).max() < 0.06


@pytest.mark.parametrize("step", [0.2, -0.2])
def test_loop_converges_from_step(step):
    cycles, errors = tracking_run(noise=3.0, step=step)
    after = errors[cycles >= 300]
    assert abs(after[0]) > 0.15
    inside = np.nonzero(np.abs(after) < 0.05)[0]
    print(f"step {step:+.1f}: inside 0.05 sample after {inside[0]} cycles")
    assert inside[0] < 400
    assert np.abs(after[inside[0]:]).max() < 0.06
