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

The picture is the nineteenth run's top at `b416be1` (main's RTL), which
meets timing at sign-off and fails its DRC (below).

## Where main stands

| Level | Last sign-off | Of what |
| --- | --- | --- |
| `recovery_slice` | SIGNOFF PASS (29 checks), setup +2.6 ps, hold +16.3 ps | main's partition, whose inputs have not changed since `49632d1`: twenty-first run, built from an empty folder at `b73063b` (runs/timing_recovery_twenty_first.rst), with the fifteenth and twentieth builds' figures; the sixteenth, eighteenth and nineteenth builds read +0.1 ps and +16.2 ps |
| `timing_recovery` | SIGNOFF PASS (30 checks), setup +6.0 ps, hold +9.6 ps | the top of the RTL before `aaaf669`, on the partition views before `8ee7329`: seventeenth run, with main's slew stage (`1919da1`, main's flow since `b6f2064`) on the sixteenth run's database (runs/timing_recovery_seventeenth.rst) |

No top of main's RTL has been signed off. The nineteenth run built one at
`b416be1`, on the flat-ended partition views of `0f776f8`, through every stage
to sign-off (runs/timing_recovery_nineteenth.rst): SIGNOFF FAIL, 27 checks
passed, DRC failed. Its timing passed, setup +5.1 ps at SS and hold +11.8 ps at
FF, slew within its limit (315.8 ps of 320); `cd_valid`, which had missed
setup by up to 35.7 ps on the placement's buffer chain, read +6.7 ps and more
after the second repair round. The 26 DRC markers (`M6.W.3`, `M7.W.3`: a
width that is an even multiple of the minimum) lie on the `cd_valid` tree,
whose trunks `b416be1` gives wires of twice the minimum width on M6 and M7; the
kit forbids that width. The run's lock check read not applicable, since its
clone has no lock folder beside it; `signoff lock` passes on main. `make
layout-figures`, `make sim-reset-x`, `make sim-scan-top` and `make
shift-constrained-final` (with the script of `3b74e4f`) passed on that top.
Flat timing over both levels read no failing endpoint in either mode at
either corner: in the functional mode setup +3.2 ps at SS
(`u_coef_gen.coef[17]` into `u_slice_x3`) and hold +0.3 ps at FF
(`u_slice_x3/sums_line[20]` into `u_combine_line_b.column[61]`, which the
hierarchical sign-off reads at +11.8 ps). The partition contexts on that top
did not finish, and its build folder went with the machine.

Main (`b1d17af`) gives the tree's trunks wires of three times the minimum
width, an odd multiple as the kit's rules require. The twentieth run builds
both levels on main from an empty folder (runs/timing_recovery_twentieth.rst).
Its partition read SIGNOFF PASS, and the release bars (`signoff run
--release`, in the run's clone at `af9c5d6`) passed on it too. Its top has a
routed first repair round (the round that builds the tree); its second round
was stopped during its first routing, since the tree misses timing (below),
and it has no sign-off. On the first round's database, with sign-off's
extraction, `cd_valid` misses setup by 38.7 ps into `u_slice_y0` (35.6 ps into
`u_slice_x0`, 11.9 ps into `u_slice_x3`), where the nineteenth run's first
round had read +7.6 ps and more: the router laid 82 to 99% of the wire of
three trunk nets on M2 to M5, outside the rule, and the global router took the
rule off one of them. The second round's repair left that -38.7 ps, since it
may not touch the tree's nets; the flavour and slew stages do not either. So
that tree misses timing on this top. Sign-off's DRC deck, run alone on that round's GDS, found no marker on
the 259 windows that it draws (the nineteenth top's sign-off had found its 26
on as many windows; whether they are the same windows was not read); that is
no sign-off of the DRC.

Main builds the tree in the clock tree stage since `526fe1a`, before that
stage's repair, so that every later repair times it with wires and the
routers route it with the whole design. The twenty-first run builds both
levels from an empty folder with it (runs/timing_recovery_twenty_first.rst).
Its partition read SIGNOFF PASS again (29 checks, setup +2.6 ps, hold
+16.3 ps). Its top reached the ECO stage of flavour swaps and no further:
the global route had no overflow and took no rule off, the
detailed router ended with no violation after 7,324 s, and sign-off's routing
check on the routed database (`--only routing`, `-D top_odb` on the base
variant's `6_final.odb`) read 0 rule violations, 0 shorts and 0 open nets of
38,511: no M6 marker, so the pending row of the `ef911db` markers is gone. The ECO read setup -68.7 ps
before its swaps and +5.2 ps after, and hold -78.7 ps, which it leaves to the
first repair round (25 ps margin). On sign-off's extraction of the ECO's
database, `cd_valid` meets setup at SS into every partition, worst +10.4 ps
into `u_slice_x0` and +31.4 ps into `u_slice_y0` (-35.6 and -38.7 ps on the
twentieth run), with a 33.2 ps edge at the pin, and every trunk net has 67
to 74 um on M6 under the rule (`make top-port-tree-report`). Its picture at
the ECO stage is runs/timing_recovery_eco.png (`make top-eco-picture`).

Both repair rounds, the flavour ECO and the slew stage then ran on that top,
each router ending with no violation, and it misses setup: on sign-off's extraction of
the second round's database the flavour ECO read setup -41.1 ps at SS and
hold -2.9 ps at FF, and could not mend setup without breaking hold. 22 of
the 25 worst endpoints are the window queue's registers
(`u_window_queue.queue_start[15]` from `bw_valid`), the rest partition pins
(`u_slice_y0/halo_west_in[33]` -35.6 ps). The queue stands at the spine's west
end, and its clock branch, whose delay lies more in its wires than the
reference register's, reaches it 60.2 ps before that register at SS and
114.0 ps after it at FF: its window between setup and hold is 174 ps
narrower, and the repair rounds' hold buffers on `bw_valid`'s and `bw_data`'s
paths take the rest. The root net of that tree weaves through M2 to M7 beside
long signal runs on its M6 guides. On the twentieth top, whose tree came
after the main route, the first round had begun with hold at +7.8 ps; here it
began at -49.7 ps. Hold misses that the repair rounds leave (RSZ-0064) get
buffers at single input pins in the slew stage since `ab0b03c`
(flow/common/hold_pins.tcl); that stage cannot mend setup. So this top is not
signed off, and the next top needs the queue's clock brought back to the
reference's window (runs/timing_recovery_twenty_first.rst). The root nets
that weave carry the clock tree builder's rule of twice the spacing, and the
tree's nets without it lie on M6, so main takes that rule off the clock
tree's 37 nets before global routing since `1dc2e0f`
(flow/timing_recovery/grt_pre.tcl); no top has been built with it yet.

A sign-off of `ef911db` built from a clean checkout with `make signoff` (on
two machines; not run here, and its figures are those its report gives)
fails on two kinds of item. The routing check read 8 `Metal_Spacing` markers
on M6, each between a net of the `cd_valid` tree and a neighbour (for one,
`port_tree_net_0` and `net1149` at 325.919, 75.136 um). Their cause is not
established, since no database of that top was read here. The tree's rule
gives its wires of three times the minimum width (96 nm) a spacing of 64 nm,
where the technology LEF's spacing table asks 72 nm beside such a wire; but
in a probe on the kit alone (`make ndr-spacing-probe`,
runs/ndr_spacing_probe.rst) the router kept other nets' M6 wires 128 nm from
such wires with 64 nm or 72 nm in the rule, both in the session that routes
the wide nets among routed ones and in a later session that routes the
others again, so the rule was left as it is. That top built the tree in its
first repair round; main no longer does (below). The record check, whose
three items stand in `signoff/pending`, read three
figures of the constraints away from runs/signoff.csv, which holds the
sixteenth run's figures: 15 exceptions against 14, 6.9 ns of maximum delays
against 5.5, and 1,751 excepted endpoints against 1,722. The bound on the
AXI handshake outputs (`aaaf669`) is the fifteenth exception; the CI's early
run reads 15 exceptions and 6.9 ns on main's synthesized netlist (1,679
excepted endpoints there, with the partitions as black boxes; CI trials at
`ef911db` and `b4e64b4` on a clean clone). Only a whole run of main's top
can renew the record (`--record`), and none here has finished.

The figures in the tables below come from layouts of the RTL before `aaaf669`
unless a row names the nineteenth or twentieth run.

Main differs from the signed-off top in these points:

- The five AXI handshake outputs (`s_axi_awready`, `s_axi_wready`,
  `s_axi_bvalid`, `s_axi_arready`, `s_axi_rvalid`) are held low from the fall
  of `axi_rst_n` until the register file leaves its reset
  (`rtl/handshake_hold.sv`, commit `aaaf669` and the next two): the pin itself
  through gates, a flop of the pin for the next cycle, then the synchronized
  reset. Before, they were plain registers with a synchronous reset, stayed
  high for up to three `axi_clk` edges after the fall, and after a reset
  across one edge a master could take a response that it never requested. The
  bench test `axi_reset_handshake` checks the five outputs at every `axi_clk`
  edge around 180 resets of one to five edges (the release in either `clk`
  phase, requests at the first edge that AXI allows after it, both responses
  held at once, and `rst_n` low as well in some), and fails on the RTL before
  the change (20 errors, first `s_axi_bvalid is 1 at edge 1 after the fall`). The
  change was reviewed by worked cases (design review, "Review of the AXI reset
  hold"). Two weaknesses stay, both written in the interface note under
  "Resets": a reset across one edge whose fall comes inside that edge's
  sampling window, and a commit at the first edge from a master that does not
  share `axi_rst_n`.
- The top's shift constraints put a combinational generated clock on each of
  its clock gates (three in the RTL, and any copy that repair makes), from the
  clock that reaches the gate. With the kit's
  stock library a gate held open by `scan_en` passes no edge, and 485 register
  endpoints of the synthesized top were untimed in the shift mode.
  `make shift-constrained` (scripts/shift_constrained.tcl), which CI runs on
  the synthesized netlist, fails on any untimed register endpoint: 485 on the
  old file with the script of `8c11d5f`, none now. On that netlist the 728 endpoints that only the
  partitions drive cannot be judged, since the partitions are black boxes
  there. `make shift-constrained-final` judges them on sign-off's netlist with
  the partition's slow view: on the nineteenth top, 9,301 timed, 3,732 held
  constant by the mode (every scan flop's SE), none untimed.
- The clock tree stage builds the buffer tree of `cd_valid` again, before
  its repair (flow/common/port_tree.tcl, flow/timing_recovery/cts_post.tcl).
  That one input meets a pin register in all eight partitions, 273 and 278 um
  along the spine from its pin at the far ends. The placement's repair makes
  it a chain of three BUFx12f, whose long nets the router laid on M2: it
  missed setup by 35.7 ps into `u_slice_x3` on the nineteenth top. The tree
  has a trunk each way with a station every 90 um or less, each partition
  hanging off the last station before its pin; its nets are typed CLOCK, and
  the trunks are dont_touch for every later repair. The input buffer's net
  and the trunks have wires of three times the minimum width and twice the
  minimum spacing (64 nm) on M6 and M7 (`b1d17af`); the technology LEF's
  table asks 72 nm beside such a wire, so a neighbour lies three tracks away
  on the 64 nm pitch. Wires of twice the width (`b416be1`) met timing and
  broke the kit's `M6.W.3` and `M7.W.3`. The nineteenth and twentieth runs
  built the tree in the first repair round, on the routed top, where the
  router laid most of three trunk nets on M2 to M5 outside the rule and
  `cd_valid` missed setup by 38.7 ps on the twentieth. Built before global
  routing (`526fe1a`), the trunks' guides lie on M6 under the rule, 69 to
  75 um a net, with no rule taken off (trial at global route on early
  partition views, runs/timing_recovery_tree_at_cts.rst), and on the
  twenty-first run's routed top each trunk net has 67 to 74 um on M6 and at
  most 3.5 um on M2 to M4. The repair stage can still build a tree
  (`REPAIR_PORT_TREES` in flow/common/route_repair.tcl), as it did in the
  build up to `b73063b`; the build no longer sets it. `make
  top-port-tree-report` and `make top-port-tree-trial` read a tree on a
  routed top and try one at global route.
- The repair stage runs up to four sessions when the router stops at DRT-1231,
  each with the nets of every pin named so far routed again (`ee5f419`).
- The partition's views hold each input check as a table over the data and
  clock edges, timed with the partition's derates, and their clock to output
  delays and clock latency as tables over the clock edge, flat beyond 40 ps
  (`8ee7329`, `0f776f8`, runs/recovery_slice_view_tables.rst). On the
  seventeenth top, a session with these views reads the link into
  `u_slice_x0` at -28.8 ps against -30.6 ps flat, where the old views read
  +25.6 ps. `make view-accuracy` takes the level's derates on both sides
  (`da4d357`).
- One budget set derived from the seventeenth top's contexts (specification,
  "Budgets derived from the routed top") cannot cover `halo_west_in`,
  `samples_in` and the partial sums, and a partition built against it did not
  close (runs/recovery_slice_budget_trial.rst). The committed budgets stay.
- The documents state the resets' assertion through the synchronizers and
  their minimum width, the window and estimate spans, the cycles at which
  STATUS and the counters change, the arming delay, the burst spacing, and
  that no loop gains keep the accumulator off its ends (specification,
  Loop).

Release 1.0 is the tag `v1.0` on commit `f3c1845` (doc/release_notes.rst):
its partition read SIGNOFF PASS and its top SIGNOFF FAIL (thirteenth run,
runs/timing_recovery_thirteenth.rst). Every run since, with its commit and
outcome, is in the run table (runs/README.rst) and its record.

## Targets and results

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Output bits per cycle, sustained | 512 | 512 | bench `workload`, sign-off |
| Loop latency | at most 20 cycles | 18 | bench `loop_step`, measured at the ports |
| Initial phase latency | at most 26 cycles | 23 | bench `acquire_edges`, measured at the ports |
| Initial phase error, noise-free, roll-off 0.1 / 0.2 / 0.5 | unbiased | 0.0069 / 0.0044 / 0.0041 symbol worst, on raised-cosine bursts of amplitude 40 at eight delays, a 256-symbol preamble of the period-8 pattern and then random symbols, noise free; other noise-free bursts can give more, and the model's tests cover no other | `model/test_acquisition.py` |
| Core clock 1.0 GHz at SS, partition | WNS 0 | +2.6 ps (sign-off); +0.1 ps in the sixteenth, eighteenth and nineteenth builds | twentieth run at `29bc22c` (partition inputs of `49632d1`), fifteenth run |
| Hold at FF, partition | 0 | +16.3 ps (sign-off); +16.2 ps in the sixteenth, eighteenth and nineteenth builds | twentieth run at `29bc22c` (partition inputs of `49632d1`), fifteenth run |
| Core clock 1.0 GHz at SS, top | WNS 0 | +5.1 ps (sign-off) on main's RTL, nineteenth run at `b416be1`, which failed DRC; +6.0 ps (sign-off) with main's slew stage on the RTL before `aaaf669`; +5.8 ps with its first form, +5.4 ps in the sixteenth run, -19.5 ps in the fourteenth, -45.9 ps in the thirteenth | seventeenth run, `1919da1` (main's flow since `b6f2064`) and `0c2cb79` |
| Hold, top | 0 | +11.8 ps at FF (sign-off) on main's RTL, nineteenth run at `b416be1`; +9.6 ps at FF (sign-off) with main's slew stage on the RTL before `aaaf669`; +9.5 ps with its first form, -10.6 ps in the thirteenth run | seventeenth run, `1919da1` and `0c2cb79` |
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
| DRC, LVS | clean | clean at both levels (sign-off), sixteenth run; the nineteenth top at `b416be1`: 26 DRC markers, `M6.W.3` and `M7.W.3`, on the `cd_valid` tree's wires of twice the minimum width (miss), LVS clean | sixteenth and nineteenth runs |
| Slew and load, top | Liberty's | no cell pin over 320 ps (worst 306.7 ps at SS, sign-off); loads within their limits; 2 pins over 320 ps in the sixteenth run. Ports and partition pins, which Liberty gives no limit: 4 over 320 ps, worst 1,613 ps at `scan_out[33]`, and none with main's slew stage (`b6f2064`) | seventeenth run |
| Setup and hold, flat, extracted, both corners | no violation | nineteenth top at `b416be1` (main's RTL, failed DRC): no failing endpoint in either mode; func setup +3.2 ps at SS, hold +0.3 ps at FF. Seventeenth top: func: setup -30.6 ps at SS on 5 endpoints with main's slew stage (3 on the group 3 to 0 link, 2 `cd_valid` into `u_slice_x0`), hold +3.0 ps at FF (miss); -26.5 ps on 6 endpoints with the first form; shift mode passes at both corners; -25.0 ps in the sixteenth run, -79.0 ps in the thirteenth | `make flat-timing`, seventeenth run, `1919da1` and `0c2cb79` |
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
its own at every pin (nineteenth run; SIGNOFF PASS again in the
twentieth, whose layout picture is the committed runs/recovery_slice.png byte
for byte, and which passed the release bars as well), the top of the RTL
before `aaaf669` through GDS with its ECO, repair and slew stages and SIGNOFF PASS
(seventeenth run), the hand-off of both levels (last written from the
sixteenth run's databases), the pin order, the integration notes and the
release notes. CI runs the function checks with coverage and mutants at both
levels, the model's tests, the partition through global placement with its
gate, the early checks of both levels, the four-state reset run and the top's
shift constraints on its synthesized netlist.

Open (each miss stands in `signoff/pending` with its figure):

- A top of main's RTL and views, signed off. The nineteenth run's top at
  `b416be1` meets timing and fails DRC on the `cd_valid` tree's wires of
  twice the minimum width (26 markers, `M6.W.3` and `M7.W.3`; pending row
  `timing_recovery:drc:rule/M*.W.3`). Its wide
  trunks had also crowded the wrap links into the west partitions, which read
  -434.7 ps before the second repair round and passed only after it and the
  flavour ECO. The tree of three times the width (`b1d17af`), built in the
  first repair round, misses setup on the twentieth top (pending row
  `timing_recovery:slack:setup/func/SS`; see "Where main stands"). Main
  builds it in the clock tree stage (`526fe1a`); the twenty-first run's top
  with it passed both repair rounds and the flavour ECO and misses setup by
  41.1 ps on the window queue's registers, whose clock branch lies 174 ps off
  the reference's window (see "Where main stands"); its sign-off and DRC have
  not run. Partition contexts on a top of main's RTL
  have not finished on any run.
- The routing check after the repair rounds and the slew stage. The
  sign-off of `ef911db` from a clean checkout, whose first repair round built
  the tree, read 8 `Metal_Spacing` markers on M6 between the tree and nets
  that those stages route; their cause was not traced, since that top's
  database was not at hand. On the twenty-first run's routed top, with the
  tree built in the clock tree stage, the routing check read no marker, so
  no pending row stands for it; the later stages, which route nets again
  beside the tree, have not run on that top.
- The record: runs/signoff.csv holds the sixteenth run's figures, and three
  figures of main's constraints differ from them (pending rows
  `timing_recovery:record:exceptions`, `:max_delays_ns` and
  `:excepted_endpoints`), until a whole run of main's top renews it.
- The partition budgets in their contexts (99 pins at SS, 106 at FF) and the
  views' accuracy, both measured on the seventeenth top: see the table above.
  Flat timing, which missed by 30.6 ps there, read no failing endpoint on the
  nineteenth top at `b416be1` (hold +0.3 ps at FF), so its pending row is
  gone; main's tree of `b1d17af` changes the `cd_valid` wires, and flat
  timing has to be read again on that top. The old partition views carried
  no derate inside the partition, ignored the slew at a data pin and assumed
  an ideal clock edge, so the top's sign-off passed where the flat analysis
  misses. Main's views mend that for the input checks, and their one clock to
  output table reads the earliest output up to 28.4 ps late at SS.
- The budgets: no one set derived from the seventeenth top covers
  `halo_west_in` (one pin register takes both the column 0 link and the
  direct link into `u_slice_x3`), `samples_in` and the partial sums. The hold
  chains on the inputs come from the pin registers' late clocks, and clocking
  them ahead of the mean was not tried.
- The clock trunk along the spine beat the stock tree on a placed top but
  missed setup by 205 ps after global routing, so the top keeps the stock tree
  with the partition pin buffers (runs/timing_recovery_clock_trunk.rst).
- The weaknesses of the AXI reset hold named above.
- Build time: on the twentieth run's machine the partition took 2 h 24 min,
  the top 2 h 35 min to its ECO stage and 4 h 29 min more for its first
  repair round (two sessions, after a DRT-1231 stop); on the twenty-first
  run's, 2 h 03 min and 2 h 51 min to the ECO stage (the top's detailed
  route alone 2 h 02 min), then 1 h 47 min and 1 h 47 min for the two
  repair rounds, 8 min for the flavour ECO and 1 h 33 min for the slew
  stage. Both levels from an empty folder take longer
  than one session of the machine.

Not run: `signoff run --release` at the top since release 1.0 (the
partition's passed in the twentieth run); the view
accuracy, the clock report, the layout figures, the scan simulation and the
hand-off on the seventeenth top; the view accuracy, the clock report, the
hand-off and the partition contexts on the nineteenth top at `b416be1`; on
the twentieth run's top (`b1d17af`), every stage after its first repair
round, its sign-off and our own checks, since its tree misses timing; on
the twenty-first run's top (`526fe1a`, slew stage at `b304f60`), its
sign-off and our own checks, since it misses setup;
`make signoff` as one command to its end on this project's machine (the
sign-off of `ef911db` above ran elsewhere, and the shapes of its routing
markers were not read); a whole top with `--record` since the sixteenth
run; a
drop analysis with the chip's own bump map; DRC and LVS with the banks'
layout. The partition's detailed routing does not repeat exactly from build to
build (195,160, 195,169 and 195,174 um of wire in the sixteenth, fifteenth and
thirteenth builds; the eighteenth and nineteenth repeated the sixteenth, the
twentieth the fifteenth). On
the nineteenth top the repair stage's router stopped at DRT-1231 in its first
two sessions, at a different pin each time, so the stage runs up to four
sessions.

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
| `make ndr-spacing-probe PROBE_SPACING=0.064` | the `cd_valid` tree's wide rule on the kit alone, in a strip of 21 nets routed in the flow's order of sessions and in one session, with the nearest M6 wires beside a wide one (runs/ndr_spacing_probe.rst) |
| `make pin-registers` | checks that every partition port has a register of its own, on sign-off's layout |
| `make shift-constrained`, `make shift-constrained-final` | checks that the top's shift constraints leave no register endpoint untimed with the kit's stock library, on the synthesized netlist (partitions as black boxes) and on sign-off's netlist with the partition's slow view |
| `python3 scripts/loop_gain_sweep.py` | the loop gains at which a 0.9-sample step drives the phase accumulator into an end, on the reference model (specification, loop) |
| `make unit-tables` | the specification's tables of cells by unit, from a synthesis that keeps every module |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and the port budgets as JSON of both levels, with a manifest, into `build/handoff` (point `HANDOFF_TOP_SPEF` and `HANDOFF_SLICE_SPEF` at `build/signoff/LEVEL/parasitics` for sign-off's extraction) |
| `make view-accuracy` | each level's views against its routed database at the ports, at SS and FF, on sign-off's outputs and the hand-off's views (fails beyond 10 ps) |
| `make signoff` | both levels from RTL to GDS, the `signoff` command at each level, then our own checks |
| `make slice-picture`, `make top-picture`, `make top-eco-picture` | the layout pictures in `runs/` (the last: the top at its ECO stage) |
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
