# Burst-mode timing recovery

This is the timing recovery subsystem of a coherent PON OLT receiver DSP, one
copy per PON port, in ASAP7 at 1.0 GHz. Every cycle it takes 16 complex 8-bit
samples per polarization from CD compensation and delivers the same 512 bits,
resampled, to the MIMO equalizer, without stalls and with a fixed latency of
169 cycles. It finds each upstream burst inside the window that the MAC
announces, estimates the burst's timing phase over 1,024 symbols with a
feedforward spectral-line estimator, and applies it with a 4-tap Farrow
interpolator from the burst's first sample on, replayed from an SRAM delay
line. A Gardner loop then tracks the phase. The design is eight hardened
partitions (`recovery_slice`, two 128 x 64 register-file macros each) in
mirrored pairs on a top spine (`timing_recovery`).

![placed top level](runs/timing_recovery_place.png)

The design is not signed off. Both levels are placed; the clock trees,
routing, scan, GDS and the full sign-off runs are open. The figures below come
from commit `a23decc` and the runs named beside them.

## Targets and results

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Output bits per cycle, sustained | 512 | 512 | bench `workload`, `signoff --only bench` |
| Loop latency | at most 20 cycles | 18 | bench `loop_step`, measured at the ports |
| Initial phase latency | at most 26 cycles | 23 | bench `acquire_edges`, measured at the ports |
| Initial phase error, noise-free, roll-off 0.1 / 0.2 / 0.5 | unbiased | 0.0069 / 0.0044 / 0.0041 symbol worst | `model/test_acquisition.py` |
| Core clock 1.0 GHz at SS, partition | WNS 0 | -25.4 ps after placement, no clock tree | runs/recovery_slice_first_place.rst |
| Core clock 1.0 GHz at SS, top | WNS 0 | -66.5 ps after placement, before any repair | runs/timing_recovery_second_place.rst |
| Hold at FF | 0 | -8.7 ps (partition, ideal clocks, before repair) | runs/recovery_slice_first_place.rst |
| Partition cells | about 25,000 | 40,334 after synthesis (four taps) | runs/taps_choice.rst |
| Top's own cells | about 14,000 | 26,183 after synthesis | runs/timing_recovery_second_place.rst |
| Partition utilization, routed | 53% | 45.4% placed (52.2% routed, estimate) | runs/recovery_slice_first_place.rst |
| Channels between partitions | at most 12 um | 9.98 to 10.03 um | runs/timing_recovery_first_place.rst |
| Strip aspect ratio | about 4.5 | 4.56 (761.1 x 166.9 um) | runs/timing_recovery_first_place.rst |
| SLVT share, partition | at most 25% | 29.5% of the cells after synthesis (miss) | `build/recovery_slice/reports/.../synth_stat.txt`, runs/recovery_slice_first_place.rst |
| SLVT share, top | at most 25% | 18% of the top's own cells after synthesis | runs/timing_recovery_second_place.rst |
| Static IR drop | 0.4% partition, 2.6% top | not run | |
| Setup and hold, flat, extracted, both corners | no violation | not run | |
| DRC, LVS, antennas | clean | not run | |

Figures that rest on the SRAM models (the partition views and every path
through a bank) are estimates, since the banks have a typical timing view only.

## Status

Closed: the specification with its review, the reference model and its tests,
the RTL of both levels, the self-checking testbench with mutants and coverage,
constraints of both modes at both levels, and both levels placed on designed
floorplans. `signoff run --only lock,design,bench,mutants` passes at both
levels, and `signoff run --early` passes on the placed partition and on the
top's synthesized netlist.

Open:

- Top timing after placement (-66.5 ps, before repair), all in the fourth
  CORDIC stage.
- Partition cells over the plan (signoff/pending). No tap count between 3 and
  6 reaches 25,000 cells, and three taps fail the loop tests.
- SLVT share of the partition after synthesis (29.5%), since synthesis may map
  to SLVT. Synthesis is to map to LVT and RVT only and leave SLVT to repair.
- Scan insertion, clock trees, routing, GDS, views, full sign-off, flat timing,
  IR drop, the scan shift simulation and the four-state reset simulation.

## Using the repository

| Command | What it does |
| --- | --- |
| `make -j3 ci` | the test command that `.ci/run` calls (about 18 minutes): function checks with mutants at both levels, the model's tests, the partition through global placement with its gate, and the early constraint checks of both levels |
| `make slice-place`, `make slice-place-check` | synthesis, floorplan and placement of the partition, and its checks |
| `make top-partition-views`, `make top-place` | the partition's views for the top, then the top through placement |
| `make slice-picture`, `make top-picture` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | rewrites the testbench's cases from the reference model |

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, KLayout's Python
module, and Python 3 with NumPy and pytest (`.ci/run` installs the Debian
packages). `build/` holds every result and can be a link to a cache folder.

## Documents

- `doc/specification.rst`: data path, number formats, latencies, floorplan,
  budgets, clocking and power
- `doc/interface.rst`: ports, registers, resets and collisions
- `doc/design_review.rst`: review findings, their fixes and what covers each
- `doc/pin_order.rst`: north and south pin order for the neighbouring blocks
- `runs/`: the run table, run records and layout pictures
