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

![routed top](runs/timing_recovery.png)

## Release 1.0

Release 1.0 is the tag `v1.0` on commit `f3c1845`. One `make signoff` in a
clone of that commit with an empty build folder (the thirteenth run,
runs/timing_recovery_thirteenth.rst) built both levels from RTL to GDS and
signed them off, and `make handoff` then wrote the hand-off files
(doc/release_notes.rst). Every figure below comes from that run unless it
names another, from the RTL of commit `ceec435` and the flow of `f3c1845`.

| Level | Verdict |
| --- | --- |
| `recovery_slice` | SIGNOFF PASS (29 checks), and PASS with `--release` |
| `timing_recovery` | SIGNOFF FAIL, 27 checks passing: hold misses by 10.6 ps at FF on one endpoint; setup (-45.9 ps) and slew stay open; the record check failed against the twelfth run's setup figure |

The partition is signed off; the top is not.

## Main after release 1.0: the fourteenth run

Main changes the top's flow since `v1.0` (commit `d3615e5` and the next,
record runs/timing_recovery_fourteenth.rst). After the tree is built, each
partition's `clk` pin gets a buffer of the tree's own cell beside it, so that
the long legs to those pins are clock nets inside the tree and route on the
clock layers (four pins had 101 to 277 ps of slew on M2 and M4 before), and
the delay chain ahead of the register tree gets one more stage so that the
top's registers keep their place against the partitions'. Global routing keeps
90% of M6 instead of 75%, since M4 in the spine was full and M6 was not. The
repair stage keeps 25 ps of hold, and a second repair round (`top-repair2`)
on sign-off's extraction of the first round's database repairs slew and setup
and keeps hold at zero.

The fourteenth run ran these stages from the tree stage on, on the thirteenth
run's placement and partition, whose inputs were unchanged, in the release
build's folder; it is not a build from an empty folder. A later commit only
keeps the pin buffers out of the `CLOCK_TRUNK = 1` variant, so the default
flow is the one that ran. Its top:

| Level | Verdict |
| --- | --- |
| `recovery_slice` | unchanged since release 1.0 (SIGNOFF PASS in the thirteenth run) |
| `timing_recovery` | SIGNOFF FAIL with 27 checks passing: setup misses by 19.5 ps on 2 endpoints (`cd_valid` into `u_slice_y3`) and 2 pins break the slew limit, both open items; hold passes (+9.2 ps), so the pending row for hold failed as obsolete; the record check failed against the thirteenth run's figures and was then written again (`--only slack,routing --record`) |

With the pending list and record of that commit, sign-off's slack and
electrical checks on this database read OPEN (`--only
parasitics,slack,electrical`). The top is not signed off.

## Main: the sixteenth run, a build from an empty folder

The sixteenth run (runs/timing_recovery_sixteenth.rst) built commit
`49632d1` from RTL in a fresh clone whose build folder was empty, on a
machine that held no earlier build, through both levels' sign-off, our own
checks and the hand-off. The targets that `make signoff` chains ran as
separate commands, so that one level's checks could run beside the other
level's stages; no setting was given by hand. The top's figures below come
from this run unless they name another.

| Level | Verdict |
| --- | --- |
| `recovery_slice` | SIGNOFF PASS (28 checks); setup +0.1 ps, hold +16.2 ps, as in the thirteenth run |
| `timing_recovery` | SIGNOFF FAIL with 28 checks passing: setup passes (+5.4 ps) and hold passes (+9.2 ps); slew stays open (2 pins); the record check failed only because setup moved from the recorded -19.5 ps, and `--only parasitics,slack,electrical,routing --record` renewed it |

The top followed the fourteenth run stage for stage until the new last stage,
`top-eco2`, which swaps threshold-voltage flavours on the second repair
round's database with sign-off's own extraction of it. It made the pin
buffer of `u_slice_y3` and two buffers on the capture clock path slower, which took
setup from -20.5 to +5.2 ps in its session and to +5.4 ps at sign-off. With
this commit's pending list, `--only parasitics,slack,electrical` reads slack
passing and electrical OPEN, and slew is the top's only open sign-off item. The
whole top sign-off was not run again after the record was renewed.

The repair stage's retry after DRT-1231 (a second session with the named
pins' nets routed again) did not run, because the first session routed clean
in this build, as in the fourteenth. The fifteenth run (a build of `535c9ca`
that stopped at DRT-1231 in the repair stage, runs/timing_recovery_fifteenth.rst)
had a different top from its tree stage on.

## Main: the seventeenth run, the top signed off

The seventeenth run (runs/timing_recovery_seventeenth.rst) ran the new last
stage of the top, `top-slew` (commit `0c2cb79`), on the sixteenth run's
database: every stage before it was unchanged. The two slew pins ended nets
whose own wire was too slow for any driver (6.2 and 5.5 kOhm), so the stage
put a buffer halfway along each, legalized the buffers and routed their nets
again.

| Level | Verdict |
| --- | --- |
| `recovery_slice` | SIGNOFF PASS (28 checks), sixteenth run |
| `timing_recovery` | SIGNOFF PASS (30 checks): setup +5.8 ps, hold +9.5 ps, no cell pin over Liberty's slew limit (worst 306.7 ps) |

Main then took the wider form of the slew stage (commit `b6f2064`), which
holds output ports and partition pins to 320 ps as well. Its run on the same
database read SIGNOFF PASS (30 checks, setup +6.0 ps, hold +9.6 ps) with no
pin of the design over 320 ps, and flat setup 4.1 ps worse on the link into
`u_slice_x0` (-30.6 ps), which is coupling from the new section of
`scan_out[33]` along the spine (runs/timing_recovery_seventeenth.rst).

Both levels are signed off, each in its own run of the `signoff` command on
the databases of commit `49632d1` (partition) and `0c2cb79` (top). Our own
checks other than flat timing and the partition contexts (view accuracy, the
clock report, the layout figures, the scan simulation and the hand-off) were
not run again on this top; their figures below are the sixteenth run's. Main's flow has
changed since: the slew stage's wider form (`b6f2064`) and the partition's
view tables (`8ee7329`).
The build was the sixteenth run's folder with one more stage, not a build from
an empty folder, and the two levels were not signed off by one `make signoff`.

## Main after the seventeenth run: views, budgets and a clean build

These commits change the partition's timing views and the check of their
accuracy, and derive the partition budgets again. No top has been built on
the new views yet.

- The partition's views (commit `8ee7329`) hold each input check as a table
  over the data and clock edges, timed with the partition's derates, and
  their clock to output delays over the clock edge
  (runs/recovery_slice_view_tables.rst). A first pass must repeat the plain
  model's margins, and did so for all 968 to 0.000 ps. On the seventeenth
  top, a session with the new views reads the link into `u_slice_x0` at
  -28.8 ps against -30.6 ps flat, where the old views read +25.6 ps.
- `make view-accuracy` takes the level's derates on both sides (commit
  `da4d357`). The new views then meet 10 ps on every figure but the earliest
  output (+28.4 ps at SS), against -62.5 ps on input setup with the old views.
- One budget set derived from the seventeenth top's contexts (specification,
  "Budgets derived from the routed top") cannot cover `halo_west_in`,
  `samples_in` and the partial sums. A partition built against it missed
  setup by 2.0 ps and hold by 0.6 ps (func) and 43.2 ps (shift), and broke
  its own input bar of a minimum of at most 0
  (runs/recovery_slice_budget_trial.rst). The committed budgets stay.
- The eighteenth run, one `make signoff` in a clone of commit `b6f2064` with
  an empty build folder (old views), repeated the sixteenth run's figures
  stage for stage and signed off the partition (SIGNOFF PASS, 28 checks,
  setup +0.1 ps, hold +16.2 ps). The machine was replaced before its top's
  sign-off and our own checks ended, and their results were lost with the
  build (runs/timing_recovery_eighteenth.rst).

## Main: the AXI reset hold and the top's shift constraints

- The five AXI handshake outputs (`s_axi_awready`, `s_axi_wready`,
  `s_axi_bvalid`, `s_axi_arready`, `s_axi_rvalid`) were registers with a
  synchronous reset, so they stayed high for up to three `axi_clk` edges
  after `axi_rst_n` fell, and after a reset across one edge a master could
  take a response that it never requested. `rtl/handshake_hold.sv` now holds
  them low from the fall of the pin until the register file has taken its
  reset: the pin itself through gates, a flop of the pin for the next cycle,
  then the synchronized reset (commit `aaaf669` and the next two). The bench
  test `axi_reset_handshake` checks the five outputs at every `axi_clk` edge
  around 50 resets of one to five edges, and fails on the RTL before the
  change with 20 errors, first `s_axi_bvalid is 1 at edge 1 after the fall`.
  The change was reviewed by worked cases (design review, "Review of the AXI
  reset hold"). Two weaknesses stay: a reset across one edge whose fall comes
  inside that edge's sampling window, and a commit at the first edge from a
  master that does not share `axi_rst_n` (interface note, "Resets").
- The top's shift constraints put a combinational generated clock on each of
  its three clock gates, from the gate's own source clock. With the kit's
  stock library a gate held open by `scan_en` passes no edge, and 485 register
  endpoints of the synthesized top were untimed in the shift mode.
  `make shift-constrained` (scripts/shift_constrained.tcl), which CI runs on
  the synthesized netlist, fails on any untimed register endpoint: 485 on the
  old file, none now. On that netlist the 729 endpoints that only the
  partitions drive cannot be judged, since the partitions are black boxes
  there; `make shift-constrained-final` judges them on sign-off's netlist with
  the partition's slow view.
- The documents state the resets' assertion through the synchronizers and
  their minimum width, the window and estimate spans, the cycles at which
  STATUS and the counters change, the arming delay, the burst spacing and the
  loop gains for which the loop is specified (KI at least 8, from the
  reference model, scripts/loop_gain_sweep.py).

No layout of this RTL has been signed off yet. The figures in the tables
below come from layouts of the RTL before `aaaf669`.

## Targets and results

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Output bits per cycle, sustained | 512 | 512 | bench `workload`, sign-off |
| Loop latency | at most 20 cycles | 18 | bench `loop_step`, measured at the ports |
| Initial phase latency | at most 26 cycles | 23 | bench `acquire_edges`, measured at the ports |
| Initial phase error, noise-free, roll-off 0.1 / 0.2 / 0.5 | unbiased | 0.0069 / 0.0044 / 0.0041 symbol worst, on raised-cosine bursts of amplitude 40 at eight delays, a 256-symbol preamble of the period-8 pattern and then random symbols, noise free; other noise-free bursts can give more, and the model's tests cover no other | `model/test_acquisition.py` |
| Core clock 1.0 GHz at SS, partition | WNS 0 | +0.1 ps (sign-off) | thirteenth and sixteenth runs |
| Hold at FF, partition | 0 | +16.2 ps (sign-off) | thirteenth and sixteenth runs |
| Core clock 1.0 GHz at SS, top | WNS 0 | +6.0 ps (sign-off) with main's slew stage; +5.8 ps with its first form, +5.4 ps in the sixteenth run, -19.5 ps in the fourteenth, -45.9 ps in the thirteenth | seventeenth run, `1919da1` (main's flow since `b6f2064`) and `0c2cb79` |
| Hold, top | 0 | +9.6 ps at FF (sign-off) with main's slew stage; +9.5 ps with its first form, -10.6 ps in the thirteenth run | seventeenth run, `1919da1` and `0c2cb79` |
| Port skew, top | at most 50 ps | within the limit (sign-off clocks check) | thirteenth run |
| Clock skew over the top's registers at SS | | 117.9 ps (131.1 ps in the thirteenth run) | sign-off, sixteenth run |
| axi_clk against the west-end clk registers | within 30 ps | +22.9 ps at SS, -15.9 ps at FF | `make top-clock-report`, sixteenth run |
| Partition cells | about 25,000 (planned size now 41,000) | 40,845 after synthesis (four taps), 47,466 routed | thirteenth run |
| Top's own cells | about 14,000 (planned size now 26,000) | 25,727 after synthesis, 37,715 routed (36,406 in the thirteenth run) | sixteenth run |
| Partition outline | 11,700 to 12,300 um2 | 12,004 um2 (173.664 x 69.120 um) | sign-off goals |
| Top outline | at most 128,000 um2 | 124,437 um2 (757.656 x 164.240 um) | sign-off goals |
| Partition utilization, routed | 53% | 55.0% (sign-off) | thirteenth run |
| Channels between partitions | at most 12 um | 9.98 to 10.03 um | `make layout-figures`, thirteenth run |
| Strip aspect ratio | about 4.5 | 4.61 (757.7 x 164.2 um, 20 um spine) | specification, floorplan |
| SLVT share, partition | at most 25% | 24.0% of the cells | `make layout-figures`, thirteenth run |
| SLVT share, top | at most 25% | 11.7% of the cells | `make layout-figures`, sixteenth run |
| Static IR drop, partition | 0.4% | 0.333%, estimate | thirteenth run |
| Static IR drop, top | 2.6% | 2.516% on VDD, estimate | sixteenth run |
| Power, strip | | 326.2 mW, estimate (38.0 mW per partition) | sixteenth run |
| DRC, LVS | clean | clean at both levels (sign-off) | sixteenth run |
| Slew and load, top | Liberty's | no cell pin over 320 ps (worst 306.7 ps at SS, sign-off); loads within their limits; 2 pins over 320 ps in the sixteenth run. Ports and partition pins, which Liberty gives no limit: 4 over 320 ps, worst 1,613 ps at `scan_out[33]`, and none with main's slew stage (`b6f2064`) | seventeenth run |
| Setup and hold, flat, extracted, both corners | no violation | func: setup -30.6 ps at SS on 5 endpoints with main's slew stage (3 on the group 3 to 0 link, 2 `cd_valid` into `u_slice_x0`), hold +3.0 ps at FF (miss); -26.5 ps on 6 endpoints with the first form; shift mode passes at both corners; -25.0 ps in the sixteenth run, -79.0 ps in the thirteenth | `make flat-timing`, seventeenth run, `1919da1` and `0c2cb79` |
| Partition budgets in all eight contexts | every pin within its budget | 99 pins at SS (worst -54.1 ps), 106 at FF (worst -14.4 ps) with main's slew stage; 101 and 110 with the first form, whose column mean clocks at FF span 441.0 to 468.0 ps (miss; 100 and 109 pins in the sixteenth run, 171 and 115 in the fourteenth) | `make partition-contexts`, seventeenth run, `1919da1` and `0c2cb79` |
| Views against the routed databases at the ports | within 10 ps | partition 18.1 ps, top 70.6 ps, as in the fourteenth run (miss). With the level's derates on both sides, the partition's old views 62.5 ps, its new views 28.4 ps on the earliest output and 8.1 ps at most elsewhere (miss) | `make view-accuracy` after `make handoff`, sixteenth run; derated figures from sessions on the sixteenth partition (runs/recovery_slice_view_tables.rst) |

Figures that rest on the SRAM models (the partition views, every path through
a bank, and power and IR drop) are estimates, since the banks have a typical
timing view and an abstract only.

## RTL freeze

The RTL is frozen at commit `ceec435`: later changes to `rtl/` need a failing
test or a report that calls for them. The latest, the AXI handshake hold
(`aaaf669`), came with the bench test `axi_reset_handshake`, which fails on the
RTL before it. The two before it came from the top's runs: the valid of the samples has its own pin register in each partition
(it reaches all eight partitions from one top input and missed setup by 89.7
ps), and the window queue's pop compare is a prefix difference (the ripple
chain missed by 108.2 ps after placement). Both were checked against the
previous RTL by equivalence proofs, the window queue in full and the partition
at its changed word (runs/timing_recovery_sixth.rst).

The outline of 173.664 x 69.120 um for the partition and 757.656 x 164.240 um
for the strip follows from the routed partition of that RTL at 53%
utilization (specification, "Floorplan").

## Status

Closed: the specification with its review and both levels' port budgets, the
reference model and its tests, the RTL of both levels (frozen), the
self-checking testbench with mutants and coverage, constraints of both modes
at both levels, scan insertion by our own scripts (35 chains), the four-state
reset simulation, the gate-level scan shift through all 35 chains, the
partition on its 53% outline through GDS with SIGNOFF PASS and a register of
its own at every pin, the top on its outline through GDS with its ECO, repair
and slew stages and SIGNOFF PASS (seventeenth run), the hand-off of both
levels (last written from the sixteenth run's databases), the pin order, the integration
notes and the release notes. On the top, port skew, the clocks check, DRC,
LVS, the drop and the outline goals pass at sign-off, and axi_clk lies within
30 ps of the west-end clk registers at both corners. CI runs the function
checks with coverage and mutants at both levels, the model's tests, the
partition through global placement with its gate, the early checks of both
levels, the four-state reset run and the top's shift constraints on its
synthesized netlist (`make shift-constrained`). The AXI handshake outputs are
held low through the AXI reset, with their bench test.

Open (each stands in `signoff/pending` with its figure), as of the sixteenth
and seventeenth runs:

- No layout of the RTL with the AXI handshake hold, or of the new partition
  views, has been signed off, and the shift constraints' generated clocks have
  not been judged by sign-off on a routed top.

- Flat timing (-30.6 ps at SS on 5 endpoints with main's slew stage), the
  partition budgets in their contexts (99 pins at SS, 106 at FF), and the
  views' accuracy: see the table above. The partition views carried no derate inside the partition,
  ignored the slew at a data pin and assumed an ideal clock edge, so the top's
  sign-off passed where the flat analysis misses. Main's views (`8ee7329`,
  section above) mend that for the input checks, but no top has been built
  on them yet, and their one clock to output table reads the earliest output
  up to 28.4 ps late at SS.
- The budgets: a set derived from the seventeenth top cannot cover
  `halo_west_in` (one pin register takes both the column 0 link and the
  direct link into `u_slice_x3`), `samples_in` and the partial sums, and a
  partition built against it did not close. The hold chains on the inputs
  come from the pin registers' late clocks, and clocking them ahead of the
  mean was not tried.
- The clock trunk along the spine beat the stock tree on a placed top but
  missed setup by 205 ps after global routing, so the top keeps the stock tree
  with the partition pin buffers (runs/timing_recovery_clock_trunk.rst).

Not run: `signoff run --release` at either level in the sixteenth and
seventeenth runs; the view accuracy, the clock report, the layout figures,
the scan simulation and the hand-off on the seventeenth top; `make signoff` as
one command to its end (the sixteenth run ran its steps as separate commands,
and the eighteenth had not finished at this commit); a top built on the new
views; a drop analysis with the chip's own bump map;
DRC and LVS with the banks' layout. The partition's detailed routing does not
repeat exactly from build to build (195,160, 195,169 and 195,174 um of wire
in the sixteenth, fifteenth and thirteenth builds), and the top's repair
retry after DRT-1231 has not yet run on a top.

Since `v1.0`, main adds `make view-accuracy` (scripts/view_accuracy.tcl),
the top's port budgets in the specification, the budget table of the
thirteenth run, the records of that run and its trials, and the top flow of
the fourteenth run (next section).

## Using the repository

| Command | What it does |
| --- | --- |
| `make -j3 ci` | the test command that `.ci/run` calls (about 20 minutes) |
| `make slice-final` | the partition from RTL to GDS with its ECO and reroute stages, into `build/recovery_slice/results` |
| `make top-partition-views`, `make top-final` | the partition's views for the top, then the top from RTL to GDS with its ECO stage of flavour swaps, its repair stage on the routed database in two rounds (`top-repair`, `top-repair2`), a last flavour ECO timed with sign-off's extraction (`top-eco2`), and a slew stage that gives a stronger driver or a buffer along the net to each pin over its slew limit (`top-slew`) |
| `make slice-clock-report`, `make top-clock-report` | insertion delay and skew of the partition's clock tree, and of the routed top's registers and west-end registers on sign-off's parasitics |
| `make sim-reset-x` | four-state reset simulation of the RTL in Icarus |
| `make sim-scan-slice`, `make sim-scan-top` | scan shift through every chain of the final netlists |
| `make flat-timing`, `make partition-contexts`, `make layout-figures` | flat timing over both levels with the worst path of each crossing (fails on any violation), the partition budgets in all eight contexts (fails on any pin outside its budget), and utilization, Vt shares and channel widths (fails above 25% SLVT at either level), on sign-off's outputs |
| `make pin-registers` | checks that every partition port has a register of its own, on sign-off's layout |
| `make shift-constrained`, `make shift-constrained-final` | checks that the top's shift constraints leave no register endpoint untimed with the kit's stock library, on the synthesized netlist (partitions as black boxes) and on sign-off's netlist with the partition's slow view |
| `python3 scripts/loop_gain_sweep.py` | the loop gains at which a 0.9-sample step drives the phase accumulator into an end, on the reference model (specification, loop) |
| `make unit-tables` | the specification's tables of cells by unit, from a synthesis that keeps every module |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and the port budgets as JSON of both levels, with a manifest, into `build/handoff` (point `HANDOFF_TOP_SPEF` and `HANDOFF_SLICE_SPEF` at `build/signoff/LEVEL/parasitics` for sign-off's extraction) |
| `make view-accuracy` | each level's views against its routed database at the ports, at SS and FF, on sign-off's outputs and the hand-off's views (fails beyond 10 ps) |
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
- `doc/integration.rst`: notes for the chip team on placement, pins, power,
  clocks, resets, test and the timing views
- `doc/release_notes.rst`: the notes of release 1.0
- `runs/`: the run table, run records and layout pictures
