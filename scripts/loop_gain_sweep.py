"""Loop gains against a timing step, on the reference model.

Prints, for each KP, the values of KI at which a step of STEP samples either
way drives acc into an end, on noise-free bursts of amplitudes 30 to 60 whose
phase lies far enough inside the range that the step itself stays inside it.
The loop section of the specification quotes the result.
"""
import argparse
import itertools
import multiprocessing
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import burst_signal as signal  # noqa: E402
import recovery_model as model  # noqa: E402

START = 200


def step_run(proportional, integral, step, offset=1.5, noise=3.0, amplitude=48, length=900, step_cycle=300):
    burst = signal.Burst(40, length, offset, amplitude, 0.2, seed=70, step=step, step_cycle=step_cycle)
    rows = 40 + length + 20
    data_i, data_q = signal.synthesize(rows, [burst], noise=noise, seed=71, quiet=[(0, 39)])
    descriptors = [model.Descriptor(0, START + 32, 24)]
    result = model.TimingRecovery().run(np.ones(rows, bool), data_i, data_q, descriptors,
                                        loop_gain=(integral << 8) | proportional)
    if len(result.events) != 1:
        raise RuntimeError(f"KP {proportional} KI {integral}: {len(result.events)} loads")
    rows_in = np.arange(burst.first_cycle + 20, burst.first_cycle + length - 5)
    applied = result.acc[START + rows_in + model.SET_TO_ACC]
    offsets = np.where(rows_in >= burst.first_cycle + step_cycle, burst.offset + step, burst.offset)
    errors = np.array([signal.phase_error(acc, offset, model.TAPS) for acc, offset in zip(applied, offsets)])
    at_end = bool(np.any((applied == 0) | (applied == model.ACC_MAX)))
    settled = float(np.abs(errors[-100:]).max())
    return at_end, settled


AMPLITUDES = (30, 48, 60)
OFFSETS = (1.0, 1.5, 2.0)


def reaches_end(case):
    proportional, integral, step = case
    return any(step_run(proportional, integral, direction * step, offset=offset, amplitude=amplitude, noise=0.0)[0]
               for amplitude, offset, direction in itertools.product(AMPLITUDES, OFFSETS, (1, -1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=float, default=0.9)
    parser.add_argument("--kp", type=int, nargs="+", default=list(range(0, 13)))
    parser.add_argument("--ki-max", type=int, default=24)
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()
    integrals = range(0, arguments.ki_max + 1)
    with multiprocessing.Pool(arguments.processes) as pool:
        for proportional in arguments.kp:
            cases = [(proportional, integral, arguments.step) for integral in integrals]
            at_ends = [integral for integral, end in zip(integrals, pool.map(reaches_end, cases)) if end]
            print(f"KP {proportional:2d}: acc reaches an end at KI {at_ends or 'none'}", flush=True)


if __name__ == "__main__":
    main()
