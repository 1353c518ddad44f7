timing_recovery: the fifteenth run, a build from an empty folder, and the last flavour ECO
==========================================================================================

The fifteenth run is the first build of the flow of the fourteenth run from an
empty build folder, on a machine that held no earlier build. ``make signoff
CHECKS_THREADS=6`` ran in a fresh clone of commit ``535c9ca`` with the defaults
``SLICE_CORES=8``, ``TOP_THREADS=12`` and ``SIGNOFF_CORES=12``. It started at
21:36 and stopped after 207 minutes in the top's repair stage, at DRT-1231
(below). The flow then gained two commits, and ``make top-final`` in the same
clone at commit ``4a76135`` ran the repair stage and every later stage again;
every earlier stage reported its inputs unchanged, so the partition and the
top up to the ECO stage are those of the build from the empty folder.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - partition: synthesis, floorplan, placement, tree
     - 136 + 15 + 57 + 212 + 60 + 262
   * - partition: global route, route, final, ECO, reroute
     - 2,224 + 1,196 + 104 + 165 + 650
   * - top: views, synthesis, floorplan, placement, tree
     - 58 + 73 + 17 + 59 + 186 + 74 + 237
   * - top: global route, route, finish, ECO
     - 786 + 3,037 + 172 + 277
   * - top: repair (first attempt, stopped), partition sign-off
     - about 2,460 (with sign-off's extraction ahead of it, until it stopped), 836

The partition's global routing and detailed routing ran beside a test of the
last ECO's script (below) at 2 threads.

Reproduction
------------

The partition came out with 47,466 cells, as in the thirteenth run. Its ECO
stage read::

   [INFO FLW-0981] eco before: setup -92.5 ps, hold 15.0 ps
   [INFO FLW-0981] eco after the clock buffers: setup 5.1 ps, hold 15.1 ps
   [INFO FLW-0989] eco share: 12489 of 47466 cells SLVT (26.31%), 1098 over 24.0%
   [INFO FLW-0985] eco: 1281 cells swapped to another flavour

The top's tree stage gave the same structure as the fourteenth run::

   [INFO FLW-0984] far_sinks: 9 sinks moved, 1 repair buffers removed
   [INFO FLW-0978] block_clock_pins: 8 partition clk pins buffered, delaybuf_pin_clk added to the register tree's delay chain
   [INFO FLW-0973] axi_balance: 23 buffers, axi_clk now 11.2 ps from the west clk registers

Global routing found 138 endpoints missing setup before repair, as in the
fourteenth run, and left -53.6 ps on 4 endpoints after repair (fourteenth:
-48.1 ps on 4), with hold at +16.9 ps and 714,610 um of global route. The ECO
stage::

   [INFO FLW-0981] eco before: setup -29.8 ps, hold -10.5 ps
   [INFO FLW-0981] eco after repair: setup 5.1 ps, hold -10.5 ps
   [INFO FLW-0989] eco share: 4480 of 35840 cells SLVT (12.50%), 0 over 25.0%

The repair stage stopped
------------------------

The repair stage repaired as in the fourteenth run::

   [INFO FLW-0960] repair before: setup -14.5 ps, hold -10.5 ps, 41 slew and 0 load violations
   [INFO FLW-0960] repair after slew and load: setup -14.5 ps, hold -10.5 ps, 4 slew and 0 load violations
   [INFO FLW-0960] repair after the second hold pass: setup -6.6 ps, hold 20.8 ps, 4 slew and 0 load violations
   [INFO FLW-0963] repair: 1947 new or resized cells legalized
   [INFO FLW-0964] repair: 3705 nets to route again

and its detailed routing then stopped in the second optimization pass::

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_estimator.sum_a\[24\]$_DFF_P_/SI does not have access point
   Error: route_repair.tcl, 317 DRT-1231

The pin belongs to a net that the session had not touched: the router rips
up nets around the violations that it repairs, and for this one it had no
access point. The repair script now catches DRT-1231, takes the wires off the
nets of the pins that the router names (inside an incremental global route,
so that they get guides), and routes again, at most three times in all
(``flow/common/route_repair.tcl``, commit ``4a76135``, replaced below). 
In ``make top-final`` at ``4a76135`` the repair session repeated the first
attempt figure for figure, stopped at the same pin, and went on::

   [ERROR DRT-1231] Pin u_estimator.sum_a\[24\]$_DFF_P_/SI does not have access point
   [INFO FLW-0903] repair: routing attempt 1 stopped at u_estimator.sum_a\[24\]$_DFF_P_/SI, net _01286_ loses its wires

The second attempt started detailed routing again from its first pass and
then stalled::

   [INFO DRT-0199]   Number of violations = 15460.     (first pass)
   [INFO DRT-0199]   Number of violations = 584.       (fourth optimization pass)
   [INFO DRT-0199]   Number of violations = 583.       (fifth to 64th pass, each in under a second)
   [ERROR FLW-0965] repair: 583 routing violations left

583 is the count at which the first attempt had stopped, and the passes after
the fifth did no work on them, so routing again inside the stopped session is
not a remedy (284 shorts, 117 metal spacing, 91 end-of-line keep-out, 68 cut
spacing, 20 end-of-line spacing and 3 cut shorts in the router's report).
Commit ``4f440b5`` replaces it with the remedy of the tool notes: a session
that stops at DRT-1231 writes the pins that the router names to
``6_1_fill.odb.access_pins`` and fails, and the stage runs the session once
more with that file as ``REPAIR_ACCESS_PINS``, whose pins' nets lose their
wires with the repaired nets, ahead of the incremental global route. One make
macro (``top_repair_run``) now runs the sessions of both repair rounds.

To save the 40 minutes of a first session that would stop at the same pin
again (the session repeated the first one figure for figure), the repair
stage was then run once by hand as ``REPAIR_ACCESS_PINS=FILE make
top-repair`` with that one pin in FILE, which is what the stage's second
session reads, and ``make top-final`` after it without the setting. That run
was in detailed routing when this record was written; its result, the second
repair round, the last ECO and the top's sign-off are not known here.
The machine was replaced before it finished, and the build was lost with it;
the sixteenth run (runs/timing_recovery_sixteenth.rst) built the flow again
from an empty folder.

The last flavour ECO
--------------------

On the fourteenth run the ECO before the repair rounds left setup at +4.9 ps
in its own extraction, and the repair rounds, which add cells that their
sessions time without wires (EST-0027), ended at setup -19.5 ps and 2 slew
pins in sign-off. A last stage (``top-eco2``, ``flow/common/eco_signoff.tcl``,
commit ``c483df9``) now takes the second round's database with sign-off's own
extraction of it, and swaps flavours only: threshold-voltage swaps for setup
to 5 ps, a slower buffer at a failing path's capture clock or a faster one at
its launch clock, and a faster driver for each pin over its slew limit. Each
pass keeps hold at 5 ps or its old value. No cell is added and no wire moves,
so sign-off's parasitics still describe the result.

The script was tried on a copy of this run's routed partition with its
flow's SPEF and constraints tightened for the trial only (40 ps more setup
uncertainty, a 120 ps slew limit), in a scratch work folder at 2 threads::

   [INFO FLW-0942] eco_signoff before: setup -7.8 ps, hold 16.3 ps, 5918 slew violations
   [INFO FLW-0942] eco_signoff after the setup swaps: setup -2.1 ps, hold 16.3 ps, 5900 slew violations
   [INFO FLW-0944] eco_signoff clock: clkbuf_3_3_0_clk_regs (launch) BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, setup -1.8 to 2.2 ps, hold 16.3 to 16.3 ps
   [INFO FLW-0942] eco_signoff after the slew swaps: setup 2.2 ps, hold 16.3 ps, 4918 slew violations
   [INFO FLW-0948] eco_signoff share: 11668 of 47466 cells SLVT (24.58%)
   [INFO FLW-0954] eco_signoff: 341 cells swapped to another flavour

It took 13.6 minutes, most of it in the slew pass, which counts the
violations again after each swap. A missing SPEF stopped it at once
(FLW-0940). The message numbers were changed afterwards (FLW-0930 to 0934 for
the last five) so that they no longer share scan.tcl's.

The stage has not yet run on a top: the build reaches it only after the
repair stage and the second repair round.

Sign-off
--------

The partition's sign-off ran on this build beside the top's repair stage
(``signoff run signoff/recovery_slice.toml -j 3``, 836 s)::

   SIGNOFF PASS recovery_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was not compared (the clone had no copy of the locked limits beside
it). Setup +2.6 ps at SS, hold +16.3 ps at FF, 195,169 um of wire (195,174
in the thirteenth run), utilization 55.0%, drop 0.333% and power 38.0 mW
(estimates); the record check passed against the fourteenth run's record.
``make pin-registers`` (all 525 ports have a register of their own), ``make
sim-reset-x`` and ``make sim-scan-slice`` (4 chains) pass on it.

The scripts of ``make slice-picture`` (``layout_boxes.tcl`` and
``layout_picture.py``) on this build's partition drew a picture identical, byte
for byte, to the committed ``runs/recovery_slice.png``. The top has no final
database in this run, so ``runs/timing_recovery.png`` stays the fourteenth
run's.

The top has no sign-off in this run yet. Its figures in the README stay those
of the fourteenth run.

Review of the changes, left as they are
---------------------------------------

- ``eco_signoff.tcl`` repeats the clock-flavour pass and the code that
  applies the swaps to a second copy of the database from ``eco.tcl``. One
  shared file would change the input of the partition's ECO stage and so
  rerun both levels; it was not done.
- The retry runs the whole repair session again, which doubles the stage's
  time when it is needed. It removes the stop, not its cause: why the router
  had no access point for an untouched pin in a search-and-repair pass was
  not found. The retry session has not yet been seen to route clean.
- The slew pass of the last ECO counts the violations again after each swap,
  which took most of the trial's 13.6 minutes on 5,918 violations; the top
  had 2 in the fourteenth run.
- ``eco_signoff.tcl`` also repeats the two-pass parasitics reading of
  ``route_repair.tcl`` (parasitics, constraints, parasitics again). A shared
  file would change the repair stage's input while that stage was running
  on this build, so it was not made.
