timing_recovery: the sixteenth run, a build from an empty folder through the last flavour ECO
=============================================================================================

The sixteenth run builds commit ``49632d1`` from RTL to the top's sign-off in
a fresh clone whose build folder was empty, on a machine that held no earlier
build, with the defaults ``SLICE_CORES=8``, ``TOP_THREADS=12`` and
``SIGNOFF_CORES=12``. To fit the build into one working window, the targets
that ``make signoff`` chains ran as separate commands, so that the checks of
one level could run beside the stages of the other:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Beside it
   * - partition
     - ``make slice-final``
     -
   * - top to its ECO stage
     - ``make top-partition-views top-eco``
     - ``signoff run signoff/recovery_slice.toml -j 3``, then ``make
       pin-registers``, ``make sim-reset-x`` and ``make sim-scan-slice``
   * - top, repair rounds, last ECO
     - ``make top-final``
     -
   * - top sign-off
     - ``signoff run signoff/timing_recovery.toml -j 10``
     - ``make layout-figures``, ``sim-scan-top``, ``flat-timing``,
       ``partition-contexts`` and ``top-clock-report`` at
       ``CHECKS_THREADS=4``
   * - hand-off
     - ``make handoff``, then ``make view-accuracy``
     -

A ``make signoff`` started first in the same clone was stopped after one
minute, in the partition's synthesis, to run the steps this way instead.
Every stage ran as the committed flow runs it. No setting was given by hand.
A first form of the chain had the known pin of the fifteenth run's DRT-1231
ready as ``REPAIR_ACCESS_PINS`` for the repair stage; it was replaced before
the repair stage started, once the top's tree stage had shown that this build
follows the fourteenth run and not the fifteenth (below), so the repair stage
ran without it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
   * - partition, synthesis to the reroute after its ECO
     - 83
   * - top: views, synthesis, floorplan, placement, tree
     - 13
   * - top: global route, detailed route, finish, ECO
     - 18 + 46 + 3 + 2
   * - top: repair, second repair round, last ECO, each with sign-off's extraction ahead of it
     - 47 + 35 + 6
   * - top sign-off (``-j 10``, beside the checks)
     - 23

The partition's sign-off (``-j 3``) took 26 minutes beside the top's stages.

Reproduction
------------

The partition's sign-off gives the figures of the thirteenth run, not the
fifteenth: setup +0.1 ps at SS and hold +16.2 ps at FF (fifteenth: +2.6 and
+16.3 ps). Its wire is 195,160 um (thirteenth 195,174, fifteenth 195,169), so
the partition's detailed routing again does not repeat exactly from one build
to the next. Its ECO stage read::

   [INFO FLW-0981] eco before: setup -91.6 ps, hold 13.4 ps
   [INFO FLW-0981] eco after the clock buffers: setup 3.0 ps, hold 13.5 ps
   [INFO FLW-0990] eco share: 1236 cells swapped from SLVT to LVT, 11391 SLVT left (24.00%)
   [INFO FLW-0985] eco: 1554 cells swapped to another flavour

The top then followed the fourteenth run line for line, and not the
fifteenth: the tree stage moved 6 sinks and removed 2 repair buffers, with
axi_clk 10.9 ps from the west clk registers (fifteenth: 9 sinks, 1 buffer,
11.2 ps); global routing found 138 endpoints missing setup; detailed routing
started from 13,117 violations; the ECO went from -39.4 to +4.9 ps with the
same clock buffer swap at ``clkbuf_pin_u_slice_x3``; and both repair rounds
printed the fourteenth run's figures (2,080 cells and 3,932 nets in the
first, 46 cells and 93 nets in the second). The first round's detailed
routing, which stopped at DRT-1231 in the fifteenth run, ended with no
violation in 64 passes or fewer, so its second session (the retry with the
named pins) did not run and is still not seen on a top.

The last flavour ECO on a top
-----------------------------

``top-eco2`` ran for the first time on a top, on the second round's database
and sign-off's extraction of it::

   [INFO FLW-0942] eco_signoff before: setup -20.5 ps, hold 8.8 ps, 2 slew violations
   [INFO FLW-0942] eco_signoff after the setup swaps: setup -20.5 ps, hold 8.8 ps, 2 slew violations
   [INFO FLW-0944] eco_signoff clock: clkbuf_pin_u_slice_y3 (capture) BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R, setup -20.5 to -12.1 ps, hold 8.8 to 8.8 ps
   [INFO FLW-0944] eco_signoff clock: wire12120 (capture) BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, setup -12.1 to -10.2 ps, hold 8.8 to 8.8 ps
   [INFO FLW-0944] eco_signoff clock: wire12123 (capture) BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, setup -10.2 to -4.8 ps, hold 8.8 to 8.8 ps
   [INFO FLW-0944] eco_signoff clock: wire12120 (capture) BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, setup -4.8 to -2.8 ps, hold 8.8 to 8.8 ps
   [INFO FLW-0944] eco_signoff clock: wire12123 (capture) BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R, setup -2.8 to 5.2 ps, hold 8.8 to 8.8 ps
   [INFO FLW-0942] eco_signoff after the slew swaps: setup 5.2 ps, hold 8.8 ps, 2 slew violations
   [INFO FLW-0948] eco_signoff share: 4420 of 37715 cells SLVT (11.72%)
   [INFO FLW-0934] eco_signoff: 6 cells swapped to another flavour

The setup miss was the capture side of ``cd_valid`` into ``u_slice_y3``: a
slower pin buffer at that partition's clk pin and slower flavours of two
buffers that the session found on the capture clock path of the worst paths
(``wire12120`` and ``wire12123``, which this record did not trace further)
give 25.7 ps more setup. The
threshold-voltage pass alone changed three hold buffers and left the worst
path as it was.

The slew pass kept no swap. The two pins over the limit are the inputs of
``repeater_678`` and ``wire17498``, and both nets are driven by a BUFx2 in
LVT that repair inserted (``wire18537``, about 72 um from its load, and
``wire20854``, about 156 um away along the two axes). A faster flavour of a
BUFx2 does not bring those edges under 320 ps; they need a larger driver,
which changes the footprint and so needs legalization and routing again,
which this stage does not do by design.

Sign-off
--------

``signoff run signoff/timing_recovery.toml -j 10`` with the pending list
without its setup row (the row would fail as obsolete once setup passes,
which the last ECO's own figure made likely)::

   OPEN  electrical   9 of 13 items passed, 74 s
           fail slew/func/SS: 2 pins over; worst repeater_678/A 0.3956 ns (at most 0.32), wire17498/A 0.3803 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 74 s
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.00541, recorded as -0.019514 (within 0.02)
   SIGNOFF FAIL timing_recovery (not signed off): 28 passed; failed: record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Setup passes at every corner and mode for the first time on the top (+5.4
ps at SS, ``u_slice_x3`` into ``u_combine_energy.column[74]``), and hold
passes at +9.2 ps at FF. The lock compared equal. The record check failed
only because setup moved by 24.9 ps from the recorded figure;
``signoff run signoff/timing_recovery.toml --only
parasitics,slack,electrical,routing --record -j 4`` then renewed the record
(``SIGNOFF PARTIAL``, slack and routing passing, electrical open). With that
record and this pending list the whole sign-off would read OPEN, with slew
the only open item; that whole run was not repeated. With this commit's
pending list, ``--only parasitics,slack,electrical`` reads slack passing and
electrical OPEN.

The partition (``signoff run signoff/recovery_slice.toml -j 3``)::

   SIGNOFF PASS recovery_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable there because the clone had no locked limits
beside it at that time; the top's run, started later, had them.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Fourteenth run
     - Sixteenth run
   * - top setup at SS (sign-off)
     - -19.5 ps, 2 endpoints
     - +5.4 ps
   * - top hold at FF (sign-off)
     - +9.2 ps
     - +9.2 ps
   * - slew (sign-off)
     - 2 pins at SS and TT, worst 396 ps
     - the same 2 pins, 396 ps
   * - ``make flat-timing``, func at SS
     - -25.0 ps, 14 endpoints
     - -25.0 ps, 6 endpoints (3 on the group 3 to 0 link, 2 ``cd_valid``
       into ``u_slice_x0`` at -24.3 ps, 1 partition to top at -0.3 ps)
   * - ``make flat-timing``, hold at FF
     - +1.2 ps
     - +3.3 ps
   * - ``make partition-contexts`` at SS
     - 171 pins, worst -76.0 ps
     - 100 pins, worst -51.9 ps (``u_slice_x0`` ``halo_west_in[50]``)
   * - ``make layout-figures``, ``make sim-scan-top``
     - pass
     - pass (SLVT 11.7%, channels 9.98 to 10.03 um)
   * - ``make pin-registers``, ``make sim-reset-x``, ``make sim-scan-slice``
     - pass (thirteenth run)
     - pass

Flat setup at SS still misses. The hierarchical sign-off reads +5.4 ps where
the flat analysis reads -25.0 ps, on the same paths that the flat timing
record traced on the thirteenth run: the partition views carry no derate
inside the partition and ignore the slew at the data pin. Delaying
``u_slice_y3``'s clock moved the cd_valid miss to ``u_slice_x0`` in the flat
analysis, where the views hid it. Flat timing in shift mode passes at both
corners (setup +708.1 and +865.1 ps, hold +25.8 and +3.3 ps).

Across the contexts the columns' mean clocks at SS span 650.9 to 702.7 ps
(fourteenth: 631.5 to 702.5 ps), since the slower pin buffer moved
``u_slice_y3`` from 631.5 to 663.8 ps. The links into column 0 (x0 and y0 are
the late ones) and ``ctrl_offset`` of the far columns remain outside their
budgets.

At FF, 109 pins are outside their budget (fourteenth: 115), worst -15.4 ps
(``u_slice_x0`` ``samples_in[41]``, input hold; fourteenth -20.1 ps), and the
columns' mean clocks span 442.2 to 469.2 ps (fourteenth: 434.5 to 469.2 ps).
The budgets were not derived again from this top; ``make partition-contexts``
fails at both corners.

``make top-clock-report`` gives the fourteenth run's figures: axi_clk lies
+22.9 ps from the west-end clk registers at SS and -15.9 ps at FF, and
sign-off reads 117.9 ps of skew over the top's clk registers at SS.

``make handoff`` wrote the views of both levels from these databases (its
manifest names commit ``49632d1`` and lists the pending list, the record and
the picture as changed since). ``make view-accuracy`` then fails as in the
fourteenth run: 12 of its 16 worst figures exceed 10 ps, the partition views
read outputs up to 18.1 ps early at SS (``scan_out[1]``), and the top's view
up to 70.6 ps (``scan_out[21]`` at FF) and 63.7 ps on input setup at SS
(``cd_data[374]``).

The picture ``runs/timing_recovery.png`` was drawn again from this run's
final database by ``make top-picture``.

Not run or not finished
-----------------------

- ``make signoff`` as one command: its steps ran as listed above, in the same
  order of dependencies, with the checks beside the stages.
- The top's whole sign-off with the renewed record.
- ``signoff run --release`` at either level.
- The retry session after DRT-1231 did not run, since the first session
  routed clean.
