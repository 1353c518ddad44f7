from dataclasses import dataclass
from pathlib import Path

import numpy as np

import burst_signal as signal
import recovery_model as model

CASES_DIR = model.ROOT / "tests" / "cases"
START_COUNT = 200
LOOP_LATENCY = model.TAPS + 14
RECOMMENDED_GAIN = 0x0901
SPARE_CYCLES = 50


@dataclass
class Case:
    name: str
    valid: np.ndarray
    data_i: np.ndarray
    data_q: np.ndarray
    descriptors: list
    threshold: int = model.THRESHOLD_RESET
    loop_gain: int = RECOMMENDED_GAIN


def window(row, start_row, length, tag=0):
    """Descriptor offered from row, opening at the decision for input row start_row."""
    return model.Descriptor(row=row, start=START_COUNT + start_row, length=length, tag=tag)


def simulate(case):
    top = model.TimingRecovery(model.TAPS)
    return top.run(case.valid, case.data_i, case.data_q, case.descriptors,
                   threshold=case.threshold, loop_gain=case.loop_gain, start_count=START_COUNT)


def row_of(cycle):
    return cycle - START_COUNT


# OUTPUT FILES
def word_lines(data_i, data_q):
    words = model.pack_words(data_i, data_q).reshape(len(data_i), -1).astype("<u2")
    return [row.tobytes()[::-1].hex() for row in words]


def write_case(case, result, root=CASES_DIR):
    folder = Path(root) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    rows = len(case.valid)

    # counters must be settled by the time the testbench reads them
    settle = START_COUNT + rows + model.latency(model.TAPS) + SPARE_CYCLES
    final = result.final()
    for name, history in (("burst_count", result.burst_count), ("miss_count", result.miss_count),
                          ("last_detect", result.last_detect), ("last_phase", result.last_phase)):
        if history[settle] != final[name]:
            raise RuntimeError(f"{case.name}: {name} still moving after the last row")

    # no window opens near the end of an accumulation, where one cycle decides
    # between an abandoned estimate and a load
    for n_det in result.detections:
        for opening in result.openings:
            if abs(opening - (n_det + model.ACCUMULATE_LAST - model.DECISION_DELAY)) <= 3:
                raise RuntimeError(f"{case.name}: window opens as an accumulation ends")

    config = [rows, START_COUNT, case.threshold, case.loop_gain, len(case.descriptors),
              final["burst_count"], final["miss_count"], final["last_detect"], final["last_phase"],
              len(result.events)]
    (folder / "config.hex").write_text("".join(f"{value:08x}\n" for value in config))

    inputs = word_lines(case.data_i, case.data_q)
    valid = np.asarray(case.valid, dtype=bool)
    (folder / "input.hex").write_text("".join(f"{int(flag)}{line}\n" for flag, line in zip(valid, inputs)))

    out_i, out_q = result.output_rows()
    out_i = np.where(valid[:, None, None], out_i, 0)
    out_q = np.where(valid[:, None, None], out_q, 0)
    (folder / "expect.hex").write_text("".join(f"{line}\n" for line in word_lines(out_i, out_q)))

    (folder / "windows.hex").write_text(
        "".join(f"{d.row:08x}{d.word():012x}\n" for d in case.descriptors))
    (folder / "events.hex").write_text(
        "".join(f"{n_det & 0xFFFFFFFF:08x}{phase:08x}\n" for n_det, phase in result.events))
    return final


def report(case, result, bursts=()):
    final = result.final()
    print(f"{case.name}: rows {len(case.valid)}, bursts {final['burst_count']}, misses {final['miss_count']}, "
          f"LAST_DETECT {final['last_detect']}, LAST_PHASE 0x{final['last_phase']:06x}")
    for n_det, phase in result.events:
        line = f"  n_det {n_det} (row {row_of(n_det)}) phase {phase / 2 ** 20:.4f}"
        if bursts:
            burst = min(bursts, key=lambda b: abs(b.first_cycle - row_of(n_det)))
            error = signal.phase_error(phase, burst.offset, model.TAPS) / 2
            line += f" lag {row_of(n_det) - burst.first_cycle} error {error:+.4f} symbol"
        print(line)


def check_lags(case, result, bursts):
    for n_det in result.detections:
        lags = [row_of(n_det) - burst.first_cycle for burst in bursts]
        if not any(-2 <= lag <= model.ASSUMED_LAG for lag in lags):
            raise RuntimeError(f"{case.name}: detection at row {row_of(n_det)} is not near a burst start")


def expect(condition, message):
    if not condition:
        raise RuntimeError(message)


# CASES
def case_workload():
    amplitudes = [40, 28, 56, 34, 64, 46, 24]
    offsets = [0.15, 1.62, 0.93, 0.41, 1.27, 1.84, 0.66]
    rolloffs = [0.2, 0.1, 0.5, 0.2, 0.3, 0.2, 0.1]
    guards = [8, 12, 16, 24, 40, 64]
    lengths = [380, 360, 390, 370, 400, 350, 380]
    bursts = []
    descriptors = []
    first = 32
    for index, amplitude in enumerate(amplitudes):
        bursts.append(signal.Burst(first, lengths[index], offsets[index], amplitude, rolloffs[index],
                                   seed=1000 + index))
        descriptors.append(window(max(first - 120, 0), first - 4, 16, tag=index))
        if index < len(guards):
            first += lengths[index] + guards[index]
    rows = bursts[-1].first_cycle + bursts[-1].cycles + 24
    data_i, data_q = signal.synthesize(rows, bursts, noise=1.5, seed=11)
    case = Case("workload", np.ones(rows, dtype=bool), data_i, data_q, descriptors)
    result = simulate(case)
    expect(result.final()["burst_count"] == len(bursts), "workload: a burst was not loaded")
    expect(result.final()["miss_count"] == 0, "workload: unexpected miss")
    return case, result, bursts


def case_acquire_edges():
    # phases near 0.5 and 2.5 samples, then two bursts whose timing steps
    # by 0.7 sample so that the loop runs into either end of the accumulator
    centres = [0.53, 2.47, 0.505, 2.495, 0.60, 2.40]
    steps = [0.0, 0.0, 0.0, 0.0, 0.7, -0.7]
    offsets = [(-(model.TAPS - 2) / 2.0 - centre) % 2.0 for centre in centres]
    bursts = []
    descriptors = []
    first = 32
    for index, offset in enumerate(offsets):
        length = 300 if not steps[index] else 520
        bursts.append(signal.Burst(first, length, offset, 48, 0.2, seed=2000 + index,
                                   step=steps[index], step_cycle=200))
        descriptors.append(window(max(first - 120, 0), first - 4, 16, tag=index))
        first += length + 24
    rows = first
    data_i, data_q = signal.synthesize(rows, bursts, noise=1.5, seed=12)
    case = Case("acquire_edges", np.ones(rows, dtype=bool), data_i, data_q, descriptors, loop_gain=0x0800)
    result = simulate(case)
    expect(result.final()["burst_count"] == len(bursts), "acquire_edges: a burst was not loaded")
    expect(result.final()["miss_count"] == 0, "acquire_edges: unexpected miss")
    ends = {0: False, model.ACC_MAX: False}
    for burst in bursts[-2:]:
        span = range(START_COUNT + burst.first_cycle + 150, START_COUNT + burst.first_cycle + burst.cycles)
        for cycle in span:
            if int(result.acc[cycle]) in ends:
                ends[int(result.acc[cycle])] = True
    expect(all(ends.values()), "acquire_edges: the accumulator did not reach both ends")
    return case, result, bursts


def case_back_to_back():
    offsets = [0.25, 1.75, 0.95, 0.05, 1.45]
    amplitudes = [44, 36, 52, 40, 30]
    bursts = []
    descriptors = []
    first = 32
    for index, offset in enumerate(offsets):
        bursts.append(signal.Burst(first, 190, offset, amplitudes[index], 0.2, seed=3000 + index))
        descriptors.append(window(max(first - 120, 0), first - 4, 12, tag=index))
        first += 190 + 8
    rows = first + 16
    data_i, data_q = signal.synthesize(rows, bursts, noise=1.5, seed=13)
    case = Case("back_to_back", np.ones(rows, dtype=bool), data_i, data_q, descriptors)
    result = simulate(case)
    expect(result.final()["burst_count"] == len(bursts), "back_to_back: a burst was not loaded")
    expect(result.final()["miss_count"] == 0, "back_to_back: unexpected miss")

    # each burst keeps its own phase to its last word
    for index in range(1, len(bursts)):
        last_row = bursts[index - 1].first_cycle + bursts[index - 1].cycles - 1
        n_det, phase = result.events[index]
        switch_row = row_of(n_det) - model.ASSUMED_LAG
        expect(switch_row > last_row, "back_to_back: new phase reaches the previous burst")
        expect(result.row_acc(switch_row) == phase, "back_to_back: new phase not applied at n_det - 8")
    return case, result, bursts


def case_late_detect():
    # B1 detected in the last decision of W1, W2 abuts it and holds B2. B1
    # carries only three preamble words, so that it fires once and W2 cannot
    # take it again.
    first_b1 = 40
    first_b2 = first_b1 + 56
    b1 = signal.Burst(first_b1, 48, 0.8, 40, 0.2, preamble_cycles=3, seed=4000)
    b2 = signal.Burst(first_b2, 140, 1.4, 40, 0.2, seed=4001)

    # invalid words after B2, then zero words up to B3
    quiet_first = first_b2 + 140
    quiet_last = quiet_first + 59

    # D3 pushed after its start has passed, with B3 arriving after it opens
    push_d3 = quiet_last + 20
    first_b3 = push_d3 + 10
    b3 = signal.Burst(first_b3, 170, 0.3, 40, 0.2, seed=4002)

    # six descriptors back to back fill the queue
    push_fill = first_b3 + 190
    fill_start = push_fill + 40
    first_b4 = fill_start + 70
    b4 = signal.Burst(first_b4, 170, 1.1, 40, 0.2, seed=4003)
    rows = first_b4 + 190

    bursts = [b1, b2, b3, b4]
    data_i, data_q = signal.synthesize(rows, bursts, noise=1.0, seed=14, quiet=[(quiet_first, first_b3 - 1)])
    valid = np.ones(rows, dtype=bool)
    valid[quiet_first:quiet_last + 1] = False

    def build(w1_last):
        w1_start = first_b1 - 10
        return [
            window(0, w1_start, w1_last - w1_start + 1, tag=1),
            window(0, w1_last + 1, 70, tag=2),
            window(push_d3, push_d3 - 40, 60, tag=3),
            window(push_fill, fill_start, 10, tag=4),
            window(push_fill, fill_start + 12, 10, tag=5),
            window(push_fill, fill_start + 30, 10, tag=6),
            window(push_fill, fill_start + 30, 10, tag=7),
            window(push_fill, fill_start - 100, 10, tag=8),
            window(push_fill, fill_start + 60, 120, tag=9),
        ]

    # first pass with a long W1 finds the detection of B1
    trial = Case("late_detect", valid, data_i, data_q, build(first_b1 + 30))
    n_det = simulate(trial).detections[0]
    case = Case("late_detect", valid, data_i, data_q, build(row_of(n_det)))
    result = simulate(case)
    expect(result.detections[0] == n_det, "late_detect: B1 detection moved")
    expect(row_of(result.detections[1]) >= first_b2 - 1, "late_detect: W2 took B1 again")
    expect(len(result.events) == 3, "late_detect: expected loads for B2, B3 and B4")
    expect(result.final()["miss_count"] == 6, "late_detect: expected six misses")
    expect(not result.bw_ready[START_COUNT + push_fill + 4], "late_detect: queue did not fill")
    return case, result, bursts


def case_loud_noise():
    loud = signal.Burst(40, 60, 0.7, 40, 0.2, seed=5000)
    loud_last = loud.first_cycle + loud.cycles - 1
    open_row = loud_last + 4
    real = signal.Burst(open_row + 200, 200, 1.3, 40, 0.2, seed=5001)
    rows = real.first_cycle + real.cycles + 20
    data_i, data_q = signal.synthesize(rows, [loud, real], noise=1.0, seed=15)
    descriptors = [window(open_row - 60, open_row, 260, tag=1)]
    case = Case("loud_noise", np.ones(rows, dtype=bool), data_i, data_q, descriptors)
    result = simulate(case)
    expect(len(result.detections) == 1, "loud_noise: expected one detection")
    expect(result.final()["miss_count"] == 0, "loud_noise: unexpected miss")
    expect(row_of(result.detections[0]) >= real.first_cycle - 1, "loud_noise: detector fired on noise")
    decisions = np.arange(open_row, real.first_cycle - 1) + START_COUNT + model.DECISION_DELAY
    peak = result.ratio[decisions].max()
    expect(peak < case.threshold / 4, "loud_noise: ratio too close to the threshold")
    return case, result, [loud, real]


def case_loop_step():
    # a period-2 word gives exactly zero Gardner error at every phase, so the
    # loop holds still until the disturbance
    rows = 420
    disturbance_row = 330
    pattern_i = np.tile([48, -16], 8)
    pattern_q = np.tile([40, -24], 8)
    data_i = np.broadcast_to(pattern_i, (rows, 2, 16)).copy()
    data_q = np.broadcast_to(pattern_q, (rows, 2, 16)).copy()
    data_q[:, 1] = -data_q[:, 1]

    # One period-4 word gives a large error of one sign. At three taps the
    # steady phase sits where the output is flat in mu, so the step must be
    # large to change an output bit.
    disturbance = np.tile([1, -1, -1, 1], 4) * 90
    data_i[disturbance_row] = disturbance
    data_q[disturbance_row] = disturbance
    descriptors = [window(0, 30, 8, tag=1)]
    case = Case("loop_step", np.ones(rows, dtype=bool), data_i, data_q, descriptors, loop_gain=0x0800)
    result = simulate(case)
    expect(len(result.events) == 1, "loop_step: expected one load")

    steady = result.row_acc(disturbance_row - 1)
    load_row = row_of(result.events[0][0]) - model.ASSUMED_LAG
    expect(all(result.row_acc(row) == steady for row in range(load_row, disturbance_row + LOOP_LATENCY)),
           "loop_step: phase moved before the disturbance")
    expect(result.row_acc(disturbance_row + LOOP_LATENCY) != steady, "loop_step: disturbance did not move the phase")

    out_i, out_q = result.output_rows()
    changed = [row for row in range(load_row + 2, rows)
               if not (np.array_equal(out_i[row], out_i[load_row + 1]) and np.array_equal(out_q[row], out_q[load_row + 1]))]
    expect(changed[:2] == [disturbance_row, disturbance_row + 1], "loop_step: unexpected output change")
    expect(changed[2] == disturbance_row + LOOP_LATENCY, "loop_step: first set change not one loop latency after the disturbance")
    case.disturbance_row = disturbance_row
    case.first_changed = changed[2]
    return case, result, []


BUILDERS = [case_workload, case_acquire_edges, case_back_to_back, case_late_detect, case_loud_noise, case_loop_step]


def build(builder):
    case, result, bursts = builder()
    if bursts:
        check_lags(case, result, bursts)
    return case, result, bursts


def main():
    for builder in BUILDERS:
        case, result, bursts = build(builder)
        write_case(case, result)
        report(case, result, bursts)
        if case.name == "loop_step":
            print(f"  disturbance row {case.disturbance_row}, first output row with the new set {case.first_changed}")


if __name__ == "__main__":
    main()
