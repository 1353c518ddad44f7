timing_recovery: the twenty-first run, cd_valid's tree built in the clock tree stage
====================================================================================

What was run
------------

Both levels from an empty build folder on this session's machine (15 cores),
the partition with ``make slice-final`` at ``b73063b`` (8 threads; its inputs
have not changed since ``49632d1``), then the top with ``make top-place`` and
``make top-eco`` at ``526fe1a`` (12 threads), whose clock tree stage builds
``cd_valid``'s buffer tree before its repair (flow/timing_recovery/cts_post.tcl).
The later commits of the session change documents only.

Partition
---------

Stage times (s): yosys 212, synth 19, floorplan 85, gpl 284, place 88, cts 391,
grt 2,622, route 2,138, final 156, eco 272, reroute 1,118; 2 h 03 min in all.
``signoff run signoff/recovery_slice.toml -j 3`` on it::

   SIGNOFF PASS recovery_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=5713 wire_length_um=1.9517e+05 power_mw=38.005 period_ns=1
            setup_slack_ns=0.002572 hold_slack_ns=0.016315 timed_endpoints=9350 exceptions=4

the fifteenth build's figures again (setup +2.6 ps, hold +16.3 ps). ``make
slice-picture`` on it wrote runs/recovery_slice.png byte for byte as committed.

Top
---

Stage times (s): views 137, yosys 119, synth 20, floorplan 82, gpl 293,
place 112, cts 347, grt 1,294. The placement read the twentieth run's figures
(28 failing endpoints, -77.1 ps, hold +6.6 ps). The clock tree stage read::

   [INFO FLW-0927] port_tree: cd_valid, 7 buffers removed, 8 added for 9 loads (5 west, 0 near, 4 east)

and its repair, on the placement's estimate with the tree in place, left
setup at +0.5 ps (worst ``u_combine_corr_re.column[78]``) and hold at
-42.9 ps. The global route had no overflow (711,497 um) and took no rule off
(no GRT-0273); its repair left setup at +0.1 ps (worst
``u_estimator.angle[15]``), so ``cd_valid`` is not among the worst paths on
that estimate, and hold at -18.5 ps, which the ECO and repair stages take
(25 ps margin in the first repair round).

The detailed router (route stage 7,324 s) went from 8,427 violations to
1,642, 1,173 and 91 in its first optimization passes, stayed at 29 to 31
(M2 and M3 spacing and shorts, 6 M6 spacing) through its guide passes, and
ended at 0 in its seventh (stubborn tiles) pass; 656,515 um of wire, 141,381
of it on M6. Finish took 213 s and the ECO of flavour swaps 317 s::

   [INFO FLW-0981] eco before: setup -68.7 ps, hold -78.7 ps
   [INFO FLW-0981] eco after repair: setup 5.2 ps, hold -78.7 ps
   [INFO FLW-0989] eco share: 3880 of 35675 cells SLVT (10.88%), 0 over 25.0%

(the twentieth run: -65.9 ps and -3.1 ps before, +3.2 ps and -3.1 ps after).
Hold is left to the first repair round, which keeps 25 ps.

``signoff run signoff/timing_recovery.toml --only routing -j 3 -D
top_odb=build/timing_recovery/results/asap7/timing_recovery/base/6_final.odb``
on the routed database (its own ``--out``; the ECO's swaps move no wire)::

   FAIL  routing      6 of 7 items passed, 303 s
           fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row timing_recovery:routing:rules/Metal_Spacing/M6: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

with ``rules`` 0 violations, ``shorts`` 0 and ``opens`` 0 of 38,511 signal
nets: no marker on M6 beside the tree after the main route, and the check
itself asks for the pending row to go, so it was removed. The repair rounds
and the slew stage route nets again beside the tree, and the markers of
``ef911db`` lay between the tree and nets that those stages route (one of
them ``eco_slew_net_9``, made by the slew stage), so the routing check after
those stages is still to be read. The same check again with the row
removed (``-j 12``, another ``--out``) read ``PASS  routing  6 of 6 items
passed``.

``make top-eco-picture`` draws the ECO's database as
runs/timing_recovery_eco.png.

The tree on the ECO's database
------------------------------

``signoff run signoff/timing_recovery.toml --only parasitics -j 12 -D
top_odb=build/timing_recovery/results/asap7/timing_recovery/eco/6_final.odb``
(its own ``--out``), then ``make top-port-tree-report`` with
``PORT_TREE_ODB`` the ECO's database and ``PORT_TREE_PARASITICS`` that
extraction, gave ``cd_valid`` at SS (setup) and FF (hold), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint (``samples_in_valid``)
     - Setup at SS
     - Hold at FF
   * - ``u_slice_x0``, ``u_slice_y0``
     - +10.4, +31.4
     - +167.7, +119.7
   * - ``u_slice_x3``, ``u_slice_y3``
     - +38.9, +42.6
     - +129.1, +113.1
   * - ``u_slice_x1``, ``u_slice_y1``
     - +82.9, +123.6
     - +106.5, +75.8
   * - ``u_slice_x2``, ``u_slice_y2``
     - +132.7, +124.5
     - +86.8, +75.9

against -35.6 and -38.7 ps into ``u_slice_x0`` and ``u_slice_y0`` on the
twentieth run's first repair round. The path into ``u_slice_x0``: the input
buffer 25.6 ps, the stations ``port_tree_0`` to ``port_tree_3`` 34.2, 31.7,
38.2 and 31.8 ps, and the last net 9.1 ps with a 33.2 ps edge at the pin
(85.8 ps on the twentieth). Every trunk net has 67.3 to 74.0 um on M6, under
the rule, and at most 3.5 um on M2 to M4; the drops to the stations and
partition pins take about 20 um of M5, and the input buffer's net runs
42.9 um on M5 from the pin to the spine. The repair rounds may not touch the
trunks, so these figures change only by the routes around them.

Hold on the ECO's database
--------------------------

The same extraction of the ECO's database, read in a scratch session with
the functional constraints (3 threads, not part of the build), gave hold at
FF -49.7 ps, with 258 endpoints under 25 ps: 86 of them
``u_window_queue.queue_start``, 50 ``queue_length``, 29 ``u_combine_ted``, 19
``u_combine_energy``, 13 ``u_detector.im_square`` and the rest in the
queue's and detector's other registers. The worst paths run from ``bw_valid``
(``bw_valid -> u_window_queue.queue_start[73]``, -49.7 ps) and from the AXI
registers into the queue (``u_axi_regs.arm_request -> armed``, -49.3 ps;
``threshold[5] -> threshold_copy[5]``, -47.5 ps). The window's inputs count
from the mean clock arrival, and the queue's registers sit on the west half
of the register tree: at FF ``queue_start[74]`` is clocked at 581.5 ps and
the reference register ``u_combine_line_b.column[16]`` at 474.8 ps, with
``clkbuf_1_0_0_clk_regs`` at 54.3 ps against 35.3 ps for its east twin. The
routed clock nets of that half leave their guides: ``clknet_0_clk_regs``
has 94.5 of its 168.7 um on M2 to M4 and ``clknet_1_0_1_clk_regs`` 58.0 of
72.7 um, where the global router's guides put their horizontal runs on M6
(the base variant's routed database reads the same). The clock tree stage
had already met this before any routing: its repair began at -74.0 ps
(``threshold_copy[3]``) and stopped with RSZ-0064 at -49.4 ps after 257 hold
buffers. Why those two nets left their guides was not read.

For ``queue_start[46]`` (-32.6 ps at FF) the hold path runs from ``bw_valid``
through the queue's write enable (``_39632_``, AND3x4, 15 loads) into pin A2
of the AO21 ``_39806_`` of the register's data mux, whose setup slack at SS
is +93.6 ps; the setup path of ``bw_data[22]``, with nine hold buffers of
earlier stages, leaves the same AO21 at +31.8 ps, and the write enable's
input pin at ``bw_valid`` has +4.5 ps. So a buffer at the gate's output or on
the enable's shared net costs setup that is not there, while one at pin A2
alone does not.

First repair round
------------------

``make top-final`` resumed from the ECO's stamp. The first round
(flow/common/route_repair.tcl on sign-off's extraction of the ECO's
database), 6,407 s in all, the detailed route 1 h 23 min with 0 violations
left and 671,658 um of wire::

   [INFO FLW-0960] repair before: setup -28.2 ps, hold -49.7 ps, 20 slew and 0 load violations
   [INFO FLW-0968] repair balance after: 31.5 ps at SS, -31.6 ps at FF with 5 cells added; ...
   [INFO FLW-0960] repair after hold: setup -28.2 ps, hold -24.9 ps, 0 slew and 0 load violations
   [INFO FLW-0960] repair after setup: setup -4.3 ps, hold -35.6 ps, 0 slew and 0 load violations
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0960] repair after the second hold pass: setup -4.3 ps, hold -35.6 ps, 0 slew and 0 load violations

The second hold pass stayed at -35.6 ps on ``queue_start[46]`` through 350
iterations (5 buffers). The second round (margin 0) repeats the same repair.

Hold buffers at single pins
---------------------------

flow/common/hold_pins.tcl, called from the slew stage (flow/common/slew_eco.tcl,
settings ``ECO_HOLD_TARGET=5 ECO_HOLD_SETUP_MARGIN=10``, cells
``BUFx2_ASAP7_75t_R``, ``_L`` and ``_SL`` in that order, at most 6 a pin),
puts buffers at the one input pin on an endpoint's hold path whose setup
slack pays for them. Trial sessions (3 threads, scratch, before any routing,
not part of the build):

- On the ECO's database with its sign-off extraction, RVT buffers only and
  no wire delays added back: 1,118 buffers at 888 pins, and the timer still
  read -49.8 ps, since the first buffer's input has no node in the old net's
  extracted network and takes the driver's arrival. Read at ``_39806_/A2``,
  one buffer put in and taken out again: the pin's arrival fell from the
  wire's end (1,494.5 ps at SS) to the driver's (1,481.5 ps), 13.0 ps at SS
  and 8.7 ps at FF, while the net's other loads moved by under 1 ps.
- The same with the wire delays added back, RVT only: 919 buffers at 457
  pins; ``_39806_/A2`` took 3 buffers, hold -32.6 to -0.5 ps and setup +93.6
  to +19.0 ps, and ``_39806_/B`` 2 more; the timer's worst hold, without the
  wires added back, -10.1 ps.
- The form in the build, on the first round's database with the second
  round's sign-off extraction (before: setup -100.9 ps, hold -30.6 ps):
  339 buffers at 261 pins in three passes (143, 117 and 109 endpoints under
  5 ps); ``_39806_/A2`` took 3 buffers, hold -30.6 to +3.7 ps, setup +89.8
  to +13.5 ps. 77 pins took none, since even the SLVT buffer would have left
  under 10 ps of setup. The timer's worst hold without the wires added back
  was -15.0 ps at ``queue_length[46]``, whose pin ``_39601_/A2`` lies 38.9 ps
  (SS) and 23.7 ps (FF) of wire from its driver, +9.0 ps with it added back;
  the worst with the wire added back and no pin left was ``queue_start[39]``
  near -4 ps.

These are estimates before routing; sign-off's extraction of the slew
stage's result judges them.

Second round, flavour ECO and slew stage
----------------------------------------

The second round (6,413 s; its detailed route 1 h 34 min, 0 violations,
669,987 um), on sign-off's extraction of the first round's database::

   [INFO FLW-0960] repair before: setup -100.9 ps, hold -30.6 ps, 13 slew and 0 load violations
   [INFO FLW-0960] repair after hold: setup -74.3 ps, hold -2.3 ps, 1 slew and 0 load violations
   [INFO FLW-0960] repair after setup: setup 4.9 ps, hold -12.8 ps, 1 slew and 0 load violations
   [INFO FLW-0960] repair after the second hold pass: setup 2.2 ps, hold -2.3 ps, 1 slew and 0 load violations

The setup repair began at ``u_slice_y0/halo_west_in[7]`` (-74.3 ps) and ended
with ``u_slice_x0/samples_in_valid`` (``cd_valid``) as its worst endpoint at
+4.9 ps. The flavour ECO (506 s) on sign-off's extraction of that database
read setup -41.1 ps and hold -2.9 ps; its setup swaps took hold to -8.1 ps
and were undone (51 swaps), so it left setup at -41.1 ps, and one slew swap
cleared the last slew violation.

Read on the same extraction in a scratch session, the setup misses are the
window queue's registers again, 22 of the 25 worst, and three partition pins:
``queue_start[15]`` -41.1 ps, ``queue_start[16]`` -40.2 ps,
``queue_start[18]`` -38.1 ps, ``u_slice_y0/halo_west_in[33]`` -35.6 ps,
``queue_length[3]`` -34.1 ps, down to ``u_slice_x3/ctrl_coef[31]`` -10.9 ps and
``ctrl_acquire`` -8.3 ps. The path into ``queue_start[15]`` runs from
``bw_valid`` (550 ps after the reference register's clock) through the write
enable and four hold buffers of the repair rounds (``hold23129``,
``hold23172``, ``hold23124`` at 47.2, 33.4 and 43.1 ps at SS); its hold path
from ``bw_data[15]`` carries nine hold buffers. The register is clocked
741.9 ps after the edge at SS (early derate) against 802.1 ps at the
reference register ``u_combine_line_b.column[14]`` (late derate), and
591.5 ps at FF (late) against 477.5 ps (early): the window between the two
checks is 174 ps narrower there than at a register clocked with the
reference. The branch ``clkbuf_1_0_0`` to ``clkbuf_leaf_5`` takes 296 ps at
SS and 255 ps at FF, the reference's ``clkbuf_1_1_0`` to ``clkbuf_leaf_72``
297 ps and 181 ps: the queue's branch slows less from FF to SS, as a branch
whose delay lies in its wires does. The queue stands at the west end of the
spine (its write enable ``_39632_`` at x = 9 um), the tree's root
``clkbuf_0_clk_regs`` at x = 333 um.

In the base variant's routed database, the M6 tracks of the root net's
guides (y = 83.2 to 83.8 and 87.2 to 87.8 um, x = 287 to 392 um) carry long
signal runs (``net10763`` from x = 284.8 to 403.6 um at y = 83.3 to 83.7 um,
``repeater_net_235`` from 247.9 to 396.3 um, ``net10214``), and the root net,
whose rule asks for twice the spacing, weaves through M2 to M7 in steps of a
few microns there. Whether the tree's wide trunks on M6, which the routers
route with the whole design since ``526fe1a``, pushed those nets onto the
clock's rows was not read; on the twentieth top, whose tree came after the
main route, the ECO had left hold at -3.1 ps and the first round began at
+7.8 ps. The global router's guides for those nets lie on M6 (121 um of
``clknet_0_clk_regs``'s guide), and a global-route trial on the clock tree
stage's database with the clock nets allowed up to M8 (3 threads, scratch,
no detailed route) put them on M6 again, with no overflow; so the weaving is
the detailed router's, and keeping the root nets on their guides is the
open question for the next top.

The slew stage (flow/common/slew_eco.tcl with hold_pins.tcl) on sign-off's
extraction of the flavour ECO's database::

   [INFO FLW-0982] slew_eco before: setup -41.1 ps, hold -2.9 ps, 0 slew violations
   [INFO FLW-0986] slew_eco: 7 pins over 320 ps; sizes and splits aim at 256.0 ps
   [INFO FLW-0913] hold_pins round 1: 97 endpoints under 5.0 ps before the wires' delays are added back
   [INFO FLW-0913] hold_pins round 2: 40 endpoints under 5.0 ps before the wires' delays are added back
   [INFO FLW-0913] hold_pins round 3: 32 endpoints under 5.0 ps before the wires' delays are added back
   [INFO FLW-0916] hold_pins: 87 buffers at 87 pins
   [INFO FLW-0982] slew_eco after the hold buffers (new nets without wires): setup -41.1 ps, hold -10.6 ps, 0 slew violations

The 7 pins over the limit are scan outputs (``scan_out[33]``, ``[32]``,
``[11]``, ``[24]``, ``[12]``, ``[20]``, ``[13]``), split by 11 buffers. 73
pins took no hold buffer, since even the SLVT one would have left less than
10 ps of setup; -10.6 ps is the timer's figure without the wires' delays
added back. 144 nets go to the router. The stage took 5,561 s, its detailed
route 1 h 20 min with 0 violations left and 670,423 um of wire, and the final
stage (14 s) merged the partition's GDS. runs/timing_recovery_twenty_first.png
is the final database drawn by the generator of ``make top-picture``
(scripts/layout_picture.py, run as ``make -o top-final top-picture`` and the
output renamed, so that runs/timing_recovery.png stays the nineteenth top's);
the cells at the die's west edge beside the first partition are the window
queue and the AXI registers. The stage cannot mend the setup
misses of the window queue, and this top will not pass sign-off's setup
check as it stands.

Not run yet
-----------

The top's sign-off and the project's own checks on this top's final
database; since the flavour ECO leaves setup at -41.1 ps and the slew stage
does not mend setup, this top cannot pass sign-off's setup check. Main's global route
takes the clock tree builder's rule off the clock nets since ``1dc2e0f``,
for the cause read above; no top has been built with that. The build folder
lies under /var/cache, outside the repository; the stages resume from their
stamps only where that folder survives.
