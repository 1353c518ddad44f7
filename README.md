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

![routed partition](runs/recovery_slice.png)

![first routed top](runs/timing_recovery.png)

The design is not signed off. The partition is routed and signed off but for
one setup miss of 26.5 ps at SS (SIGNOFF OPEN with its pending row). The top
has been routed once, on the previous RTL and without repair after global
routing, and that run's sign-off (SIGNOFF FAIL) lists every class of
violation that the top still has; the top of the current RTL is through
global routing. The figures below come from commit `ceec435` (RTL) and the
flow of this landing, with the runs named beside them.

## Targets and results

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Output bits per cycle, sustained | 512 | 512 | bench `workload`, `signoff --only bench` |
| Loop latency | at most 20 cycles | 18 | bench `loop_step`, measured at the ports |
| Initial phase latency | at most 26 cycles | 23 | bench `acquire_edges`, measured at the ports |
| Initial phase error, noise-free, roll-off 0.1 / 0.2 / 0.5 | unbiased | 0.0069 / 0.0044 / 0.0041 symbol worst | `model/test_acquisition.py` |
| Core clock 1.0 GHz at SS, partition, routed | WNS 0 | -26.5 ps after the ECO, 5 endpoints (sign-off; miss) | runs/recovery_slice_second_routed.rst |
| Hold at FF, partition, routed | 0 | +14.6 ps (sign-off) | runs/recovery_slice_second_routed.rst |
| Core clock 1.0 GHz at SS, top | WNS 0 | -6.7 ps after placement, -31.2 ps after the clock tree and -43.0 ps after global routing (current RTL, not yet routed); -161.7 ps on the first routed top, which had no repair after global routing | runs/timing_recovery_sixth.rst, runs/timing_recovery_trial_signoff.rst |
| Hold, top, routed | 0 | -73.0 ps at SS, -7.5 ps at FF (first routed top) | runs/timing_recovery_trial_signoff.rst |
| Clock skew over the top's registers at SS | | 220.0 ps on the current views, 89.9 ps on the earlier ones (clock tree on M5's resistance) | runs/timing_recovery_sixth.rst |
| Partition cells | about 25,000 | 40,992 after synthesis (four taps), 47,253 routed | runs/recovery_slice_second_routed.rst |
| Top's own cells | about 14,000 | 26,568 after synthesis | runs/timing_recovery_sixth.rst |
| Partition utilization, routed | 53% | 50.7% | runs/recovery_slice_second_routed.rst |
| Channels between partitions | at most 12 um | 9.98 to 10.03 um | `make layout-figures` on the first routed top |
| Strip aspect ratio | about 4.5 | 4.40 (761.1 x 172.9 um, 20 um spine) | runs/timing_recovery_congestion.rst |
| SLVT share, partition | at most 25% | 28.3% of the cells, routed (miss) | `make layout-figures`, runs/recovery_slice_second_routed.rst |
| Static IR drop, partition | 0.4% | 0.317% VDD, 0.284% VSS, estimate | runs/recovery_slice_second_routed.rst |
| Static IR drop, top | 2.6% | 7.11% on VSS (miss), VDD not analysed, estimate; a grid study found the causes | runs/timing_recovery_trial_signoff.rst, runs/timing_recovery_grid_study.rst |
| DRC, LVS, partition | clean | clean | runs/recovery_slice_second_routed.rst |
| DRC, LVS, top | clean | LVS clean; 541 M6.W.2 markers at the grid's via stacks (first routed top) | runs/timing_recovery_trial_signoff.rst |
| Setup and hold, flat, extracted, both corners | no violation | first routed top: -163.5 ps setup, -73.0 ps hold at SS | runs/timing_recovery_trial_signoff.rst |

Figures that rest on the SRAM models (the partition views, every path through
a bank, and power and IR drop) are estimates, since the banks have a typical
timing view and an abstract only.

## RTL freeze

The RTL is frozen at commit `ceec435`: later changes to `rtl/` need a failing
test or a report that calls for them. The last two changes came from the top's
runs: the valid of the samples has its own pin register in each partition
(it reaches all eight partitions from one top input and missed setup by 89.7
ps), and the window queue's pop compare is a prefix difference (the ripple
chain missed by 108.2 ps after placement). Both were checked against the
previous RTL by equivalence proofs, the window queue in full and the partition
at its changed word (runs/timing_recovery_sixth.rst).

The routed partition of that RTL (runs/recovery_slice_second_routed.rst) holds
5,630 um2 of standard cells and 562 um2 of SRAM (two 128 x 64 banks). At 53%
utilization that gives a core of 11,683 um2, against the 172.368 x 71.280 um
(12,286 um2) core in the flow. The top's outline is 761.112 x 172.880 um with
the 20 um spine.

## Status

Closed: the specification with its review, the reference model and its tests,
the RTL of both levels (frozen), the self-checking testbench with mutants and
coverage, constraints of both modes at both levels with per-group partition
budgets, scan insertion by our own scripts (4 chains in each partition, 2 on
`clk` and 1 on `axi_clk` in the top), the four-state reset simulation and the
gate-level scan shift simulation, the partition through GDS with a scripted
ECO stage and its whole sign-off, a first routed top with its whole sign-off
and flat timing, and targets for the hand-off views and for the whole
sign-off. CI runs the function checks with coverage and mutants at both
levels, the model's tests, the partition through global placement with its
gate (which also traces the four scan chains), the early checks of both levels
and the four-state reset run.

Open, each in `signoff/pending` with its figure:

- Partition: setup at SS misses by 26.5 ps on 5 endpoints (the `ctrl_offset`
  pin register into the interpolator), and 28.3% of its cells are SLVT.
- Top: the current RTL and partition are through global routing (-43.0 ps on
  the group 3 to 0 link, hold met) but not yet routed in detail, so the top
  has no sign-off of its own. The first routed top (previous RTL) showed every
  remaining class: setup and hold and slew from the missing repair after
  global routing, a static drop of 7.11% on VSS against 2.6% (a grid with
  twice the M9 straps and bumps read 1.7% in our own analysis, not yet in the
  flow), and M6.W.2 markers at the grid's via stacks (mended in the flow, not
  yet rerun).
- The partition budget contexts and flat timing on the current RTL.
- Partition and top cell counts are over the plan; no tap count between 3 and
  6 reaches 25,000 cells, and three taps fail the loop tests.

Not run yet: the detailed route, GDS and sign-off of the top of the current
RTL, and with it flat timing, the partition budgets in the eight contexts with
real clocks, the top's scan shift simulation and the top's ECO on current
data; `make handoff` with a routed top (the partition's half was assembled,
the top's views only from a placed database); `make signoff` as one target
from a clean checkout; the new top grid of the grid study. Two comments in the partition's flow
files were corrected after its build, which changes its stage inputs, so
`make slice-final` rebuilds the partition from its synthesis database step.

## Using the repository

| Command | What it does |
| --- | --- |
| `make -j3 ci` | the test command that `.ci/run` calls (about 20 minutes) |
| `make slice-final` | the partition from RTL to GDS with its ECO, into `build/recovery_slice/results` |
| `make top-partition-views`, `make top-final` | the partition's views for the top, then the top from RTL to GDS |
| `make slice-clock-report` | insertion delay and skew of the partition's clock tree |
| `make sim-reset-x` | four-state reset simulation of the RTL in Icarus |
| `make sim-scan-slice`, `make sim-scan-top` | scan shift through every chain of the final netlists |
| `make flat-timing`, `make partition-contexts`, `make layout-figures` | flat timing over both levels, the partition budgets in all eight contexts, and utilization, Vt shares and channel widths, on sign-off's outputs |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels, with a manifest, into `build/handoff` |
| `make signoff` | both levels from RTL to GDS, the `signoff` command at each level, then our own checks |
| `make slice-picture`, `make top-picture` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | rewrites the testbench's cases from the reference model |

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout's Python module, and Python 3 with NumPy and pytest (`.ci/run`
installs the Debian packages). `build/` holds every result and can be a link
to a cache folder.

## Documents

- `doc/specification.rst`: data path, number formats, latencies, floorplan,
  budgets, clocking and power
- `doc/interface.rst`: ports, registers, resets and collisions
- `doc/design_review.rst`: review findings, their fixes and what covers each
- `doc/pin_order.rst`: north and south pin order for the neighbouring blocks
- `runs/`: the run table, run records and layout pictures
