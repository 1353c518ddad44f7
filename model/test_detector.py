import numpy as np

import burst_signal as signal
import recovery_model as model

START = 200


def combined_partials(data_i, data_q):
    """Combined corr (complex) and energy of every input cycle, without gating."""
    previous_i = np.concatenate([np.zeros_like(data_i[:1]), data_i[:-1]])
    previous_q = np.concatenate([np.zeros_like(data_q[:1]), data_q[:-1]])
    corr_re, corr_im, energy, _, _ = model.strip_partials(data_i, data_q, previous_i, previous_q)
    return corr_re.sum(axis=(1, 2)) + 1j * corr_im.sum(axis=(1, 2)), energy.sum(axis=(1, 2))


def sliding(values):
    kernel = np.ones(model.DETECT_WINDOW, dtype=np.int64)
    return np.convolve(values, kernel)[:len(values)]


def detector_products(data_i, data_q):
    corr, energy = combined_partials(data_i, data_q)
    sum_corr_re = sliding(corr.real.astype(np.int64))
    sum_corr_im = sliding(corr.imag.astype(np.int64))
    sum_energy = sliding(energy)
    previous_energy = np.concatenate([[0], sum_energy[:-1]])
    return [model.detector_terms(int(a), int(b), int(c), int(d))
            for a, b, c, d in zip(sum_corr_re, sum_corr_im, sum_energy, previous_energy)]


def test_power_never_exceeds_product():
    rng = np.random.default_rng(3)
    cycles = 600
    scale = np.repeat(rng.choice([0, 0.3, 1, 4, 30, 127], size=cycles // 8), 8)[:, None, None]
    data_i = np.clip(np.round(rng.standard_normal((cycles, 2, 16)) * scale), -128, 127).astype(np.int64)
    data_q = np.clip(np.round(rng.standard_normal((cycles, 2, 16)) * scale), -128, 127).astype(np.int64)
    data_i[100:140] = data_i[99]
    data_q[100:140] = data_q[99]
    data_i[300:340] = np.where(np.arange(16) % 2, -127, 127)
    data_q[300:340] = -128
    terms = detector_products(data_i, data_q)
    assert all(power <= product for power, product in terms)
    assert any(power == product and power > 0 for power, product in terms)
    assert max(power for power, _ in terms) > 1 << 30


def test_near_silent_input_never_fires():
    rows = 200
    rng = np.random.default_rng(4)
    data_i = np.zeros((rows, 2, 16), dtype=np.int64)
    data_q = np.zeros_like(data_i)
    data_i[40, 0, 5] = 1
    data_i[41, 0, 5] = -1
    sparse = rng.random((rows, 2, 16)) < 0.05
    data_i[60:] = np.where(sparse, rng.choice([-1, 1], size=(rows, 2, 16)), 0)[60:]
    top = model.TimingRecovery()
    result = top.run(np.ones(rows, bool), data_i, data_q, [model.Descriptor(0, START + 20, 170)], threshold=0)
    assert result.detections == []


def test_loud_burst_then_noise_stays_below_threshold():
    loud = signal.Burst(20, 60, 0.7, 40, 0.2, seed=5)
    loud_last = loud.first_cycle + loud.cycles - 1
    rows = loud_last + 120
    data_i, data_q = signal.synthesize(rows, [loud], noise=1.0, seed=6)
    burst_power = (data_i[30:70].astype(float) ** 2 + data_q[30:70].astype(float) ** 2).mean()
    noise_power = (data_i[-60:].astype(float) ** 2 + data_q[-60:].astype(float) ** 2).mean()
    assert 2500 < burst_power < 4000
    assert 1 < noise_power < 3

    threshold = 0x80
    open_row = loud_last + 4
    descriptors = [model.Descriptor(0, START + open_row, 100)]
    result = model.TimingRecovery().run(np.ones(rows, bool), data_i, data_q, descriptors, threshold=threshold)
    decisions = START + np.arange(open_row, open_row + 100) + model.DECISION_DELAY
    assert result.detections == []
    assert result.ratio[decisions].max() < threshold / 4
