import numpy as np
import pytest

import burst_signal as signal
import recovery_model as model

START = 200
GUARD = 30


def run_bursts(offsets, rolloff=0.2, amplitude=40, noise=0.0, length=200, loop_gain=0x0901, seed=0):
    bursts = []
    descriptors = []
    first = 40
    for index, offset in enumerate(offsets):
        bursts.append(signal.Burst(first, length, offset, amplitude, rolloff, seed=seed + index))
        descriptors.append(model.Descriptor(max(first - 60, 0), START + first - 8, 24))
        first += length + GUARD
    rows = first + 20
    data_i, data_q = signal.synthesize(rows, bursts, noise=noise, seed=seed + 99, quiet=[(0, 39)])
    result = model.TimingRecovery().run(np.ones(rows, bool), data_i, data_q, descriptors, loop_gain=loop_gain)
    assert len(result.events) == len(bursts)
    return bursts, result


@pytest.mark.parametrize("rolloff", [0.1, 0.2, 0.5])
def test_initial_phase_is_unbiased(rolloff):
    offsets = [0.05, 0.3, 0.55, 0.8, 1.05, 1.3, 1.55, 1.8]
    bursts, result = run_bursts(offsets, rolloff=rolloff, seed=int(rolloff * 100))
    errors = [signal.phase_error(phase, burst.offset, model.TAPS) / 2
              for burst, (_, phase) in zip(bursts, result.events)]
    print(f"roll-off {rolloff}: errors in symbols " + " ".join(f"{error:+.4f}" for error in errors))
    assert max(abs(error) for error in errors) < 0.02


def test_phases_near_the_ends_do_not_wrap():
    centres = [0.51, 0.53, 2.47, 2.49]
    offsets = [(-(model.TAPS - 2) / 2.0 - centre) % 2.0 for centre in centres]
    bursts, result = run_bursts(offsets, amplitude=48, noise=3.0, length=400, seed=40)
    for burst, (n_det, phase) in zip(bursts, result.events):
        assert 0.5 <= phase / 2 ** 20 < 2.5
        rows = np.arange(burst.first_cycle + 10, burst.first_cycle + burst.cycles - 2)
        applied = result.acc[START + rows + model.SET_TO_ACC]
        assert applied.min() >= 0 and applied.max() <= model.ACC_MAX
        assert np.abs(np.diff(applied)).max() < 2 ** 20 // 8
        errors = [signal.phase_error(acc, burst.offset, model.TAPS) for acc in applied]
        assert max(abs(error) for error in errors) < 0.06


@pytest.mark.parametrize("error, end", [(-300000, 0), (300000, model.ACC_MAX)])
def test_accumulator_saturates_with_integrator_held(error, end):
    loop = model.LoopFilter()
    loop.step(0, 0, load=int(1.5 * 2 ** 20), loop_gain=0x0402)
    history = []
    for cycle in range(1, 400):
        loop.step(cycle, error)
        history.append((loop.acc, loop.integ))
    reached = [index for index, (acc, _) in enumerate(history) if acc == end]
    assert reached, "accumulator never reached its end"
    held = history[reached[0] + 1:]
    assert all(acc == end for acc, _ in held)
    assert len({integ for _, integ in held}) == 1


def test_detection_lag():
    offsets = [0.2, 0.9, 1.6]
    bursts, clean = run_bursts(offsets, seed=60)
    _, noisy = run_bursts(offsets, noise=8.0, seed=60)
    clean_lags = [n_det - START - burst.first_cycle for burst, (n_det, _) in zip(bursts, clean.events)]
    noisy_lags = [n_det - START - burst.first_cycle for burst, (n_det, _) in zip(bursts, noisy.events)]
    print(f"detection lag: noise-free {clean_lags}, noise 8 per component {noisy_lags}")
    assert all(1 <= lag <= 2 for lag in clean_lags)
    assert all(lag <= model.ASSUMED_LAG for lag in noisy_lags)
