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

![routed top](runs/timing_recovery.png)

The partition is signed off (SIGNOFF PASS). The top of the frozen RTL is
routed and has run the whole sign-off; the latest run (SIGNOFF OPEN)
misses setup by 7.7 ps, hold by 2.5 ps, the drop share by 0.03 points, and
the slew limit on 114 pins of long top nets. Flat timing over both levels
shows setup and hold misses that the budgets hide. The figures below come
from the RTL of commit `ceec435`, the partition flow of commit `be7969f` and
the top flow of commit `78d0277`, with the runs named beside them.

## Targets and results

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Output bits per cycle, sustained | 512 | 512 | bench `workload`, `signoff --only bench` |
| Loop latency | at most 20 cycles | 18 | bench `loop_step`, measured at the ports |
| Initial phase latency | at most 26 cycles | 23 | bench `acquire_edges`, measured at the ports |
| Initial phase error, noise-free, roll-off 0.1 / 0.2 / 0.5 | unbiased | 0.0069 / 0.0044 / 0.0041 symbol worst | `model/test_acquisition.py` |
| Core clock 1.0 GHz at SS, partition, routed | WNS 0 | +3.2 ps after the ECO (sign-off) | runs/recovery_slice_third_routed.rst |
| Hold at FF, partition, routed | 0 | +12.6 ps (sign-off) | runs/recovery_slice_third_routed.rst |
| Core clock 1.0 GHz at SS, top | WNS 0 | -7.7 ps on 3 endpoints (sign-off; miss) | runs/timing_recovery_eighth.rst |
| Hold, top, routed | 0 | -2.5 ps at FF on 3 endpoints, +7.9 ps at SS (sign-off; miss) | runs/timing_recovery_eighth.rst |
| Clock skew over the top's registers at SS | | 88.7 ps routed (sign-off), 98.9 ps after the tree | runs/timing_recovery_eighth.rst |
| axi_clk against the west-end clk registers | within 30 ps | +39.5 ps at SS, -21.2 ps at FF, routed (miss) | `make top-clock-report`, runs/timing_recovery_eighth.rst |
| Partition cells | about 25,000 | 40,992 after synthesis (four taps), 47,253 routed | runs/recovery_slice_third_routed.rst |
| Top's own cells | about 14,000 | 25,727 after synthesis, 33,595 placed | runs/timing_recovery_eighth.rst |
| Partition utilization, routed | 53% | 50.7% | runs/recovery_slice_third_routed.rst |
| Channels between partitions | at most 12 um | 9.98 to 10.03 um | `make layout-figures` on the eighth top |
| Strip aspect ratio | about 4.5 | 4.40 (761.1 x 172.9 um, 20 um spine) | runs/timing_recovery_congestion.rst |
| SLVT share, partition | at most 25% | 24.0% of the cells after the ECO | runs/recovery_slice_third_routed.rst |
| Static IR drop, partition | 0.4% | 0.336%, estimate | runs/recovery_slice_third_routed.rst |
| Static IR drop, top | 2.6% | 2.629% on VDD (miss), VSS within it, estimate | runs/timing_recovery_eighth.rst |
| DRC, LVS, partition | clean | clean | runs/recovery_slice_third_routed.rst |
| DRC, LVS, top | clean | clean (sign-off) | runs/timing_recovery_eighth.rst |
| Slew and load, top | Liberty's | 114 pins over 320 ps at SS, worst 520 ps; one load 3% over (miss) | runs/timing_recovery_eighth.rst |
| Setup and hold, flat, extracted, both corners | no violation | setup -146.4 ps at SS (41 endpoints), hold -10.8 ps at FF (19 endpoints), both modes (miss) | `make flat-timing`, runs/timing_recovery_eighth.rst |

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
`clk` and 1 on `axi_clk` in the top), the four-state reset simulation, the
gate-level scan shift through all 35 chains of both levels, the partition
through GDS with its ECO stage and SIGNOFF PASS, and the top of the frozen RTL
through GDS with its whole sign-off, flat timing over both levels and the
partition budgets in all eight contexts. CI runs the function checks with
coverage and mutants at both levels, the model's tests, the partition through
global placement with its gate (which also traces the four scan chains), the
early checks of both levels and the four-state reset run.

Open, each in `signoff/pending` with its figure (top runs in
runs/timing_recovery_eighth.rst):

- Top sign-off (SIGNOFF OPEN with every miss listed): 114 pins over the slew limit on
  long top nets and one load 3% over its limit, setup -7.7 ps at SS on 3
  endpoints, hold -2.5 ps at FF on 3 endpoints, and a VDD drop of 2.629%
  against the 2.6% share. A repair margin from placement on stopped
  legalization and was reverted; a margin for the repair after global routing
  alone is the next step.
- Flat timing misses setup by 146.4 ps at SS (41 endpoints, the group 3 to 0
  link into `u_slice_x0`) and hold by 10.8 ps at FF (19 endpoints), and 38
  partition pins at SS and 91 at FF miss their budgets in the eight contexts.
- axi_clk reaches its registers 39.5 ps after the west-end clk registers at
  SS on the routed top, against 30 ps.
- Partition and top cell counts are over the plan; no tap count between 3 and
  6 reaches 25,000 cells, and three taps fail the loop tests.

Not run yet: `make handoff` with a routed top (the partition's half was
assembled in an earlier run), `make signoff` as one target from a clean
checkout, and a routed-database ECO stage for the top. The build folder's top
stages stand at the stopped margin run, so `make top-final` rebuilds the top
from its floorplan.

## Using the repository

| Command | What it does |
| --- | --- |
| `make -j3 ci` | the test command that `.ci/run` calls (about 20 minutes) |
| `make slice-final` | the partition from RTL to GDS with its ECO, into `build/recovery_slice/results` |
| `make top-partition-views`, `make top-final` | the partition's views for the top, then the top from RTL to GDS |
| `make slice-clock-report`, `make top-clock-report` | insertion delay and skew of the partition's clock tree, and of the routed top's registers and west-end registers on sign-off's parasitics |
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
