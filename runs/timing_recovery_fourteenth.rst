timing_recovery: the fourteenth run, buffered partition clock pins and more of M6
===================================================================================

The fourteenth run starts the top again from its tree stage, on the placed
database of the thirteenth run (the release build of 1.0), in the same clone
and build folder, with the changes of the flow below. The partition, its views and
the top's stages up to placement are those of the thirteenth run, unchanged by
content, so the flow did not run them again.

What the thirteenth run showed
------------------------------

The partitions' clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder's log of the thirteenth run::

   [INFO CTS-0011]  Clock net "clk" for macros has 11 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3165 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 347.3 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 3.

The eleven sinks of the macro tree are the eight partitions' ``clk`` pins and
the three clock gates of the estimator: the tree builder puts every sink that
is not a register on that tree. It grouped them into three clusters of up to
347 um across, one leaf buffer each, and its clock net repair then buffered
the long legs. The driver chains in the placed tree (``4_1_cts.odb``, from the
pin back towards the port):

::

   u_slice_x1 <- wire12122(363.0,90.9) <- delaybuf_26 ... <- clkbuf_leaf_0_clk(430.5,90.9)
   u_slice_x3 <- wire12123(581.2,90.9) <- max_length12124(431.5,90.6) <- clkbuf_leaf_0_clk(430.5,90.9)
   u_slice_y1 <- wire12121(448.6,74.7) <- clkbuf_leaf_1_clk(471.2,74.4)
   u_slice_y3 <- wire12120(581.2,73.3) <- clkbuf_leaf_1_clk(471.2,74.4)

The last leg to each of these pins ends on a block pin, so the global router
takes it for a leaf net and routes it on the signal layers (M2 and M4). This
is the cause of the slow edges found before (record "timing_recovery: slow
edges at the partitions' pins, and two repair trials").

Two settings of the tree builder were tried on the thirteenth run's placed
database, each in a scratch work folder at 4 threads:

- ``-macro_clustering_size 1``: the tree builder crashed (signal 11 in
  ``writeClockNetsToDb``, after it had reported ``Maximum number of buffers in
  the clock path: -2147483648``).
- ``-macro_clustering_size 2 -macro_clustering_max_diameter 40``: six
  clusters, but one leaf (``clkbuf_leaf_2_clk`` at x = 576.8 um) still drove
  the pins of ``u_slice_x2`` and ``u_slice_x3``, 184 um apart, and the skew
  over the top's clk registers at SS rose from 91.1 to 192.2 ps.

Neither was kept. The tree stage now puts a buffer of the tree's own cell
(``BUFx24_ASAP7_75t_L``) beside each partition's ``clk`` pin after the tree is
built (``flow/timing_recovery/block_clock_pins.tcl``). The long leg then ends
on a buffer, so the router takes it for a net inside the tree and routes it on
the clock layers, and only a few um of leaf net remain at the pin.

The first version of the script also took one stage out of the tree builder's
delay chain ahead of the register tree's root. That moved the top's registers
23.4 ps earlier at SS while the partitions' pins moved 26 to 46 ps later, so
it widened the gap instead of closing it. The chain now gets one stage more
(``delaybuf_pin_clk``). On the placed tree, with the placement estimate:

.. list-table::
   :header-rows: 1

   * - Figure at SS (placement estimate)
     - thirteenth run
     - with the pin buffers
   * - slew at the partitions' ``clk`` pins
     - 17.8 to 281.8 ps (x1 95.1, x3 132.9, y1 281.8, y3 131.3)
     - 17.4 to 29.7 ps
   * - arrival at the partitions' ``clk`` pins
     - 576.0 to 618.3 ps
     - 600.5 to 650.7 ps
   * - mean clock of the top's registers outside the clock gates
     - e.g. ``u_combine*`` 806.3 ps
     - 830.1 ps (+23.8)
   * - mean clock of the estimator's gated registers
     - 800.1 ps
     - 793.8 ps

The estimator's registers behind the clock gates hang on the macro tree and
do not follow the chain, so they now sit about 30 ps earlier against the
other registers than before; hold repair covers the paths that leave them.

The link's detours
~~~~~~~~~~~~~~~~~~

Wires that cross the spine (y = 72.2 to 92.1 um) on the horizontal layers, at
a cut every 10 um, counted in the thirteenth run's routed DEF:

::

   x (um)   M2   M4   M6   all
    240    181  305  179   665
    260    163  321  176   660
    270    199  319  189   707
    280    220  291  183   694
    300    159  311  204   674

The spine is 20 um tall, so it holds 416 M4 tracks, of which the platform's
flat adjustment of 25% leaves 312 to the global router: M4 is full at x = 240
to 300 um, while M6 uses 176 to 204 of its 312 tracks there. The partitions
route only up to M5, so M6 is the top's own horizontal layer over them as
well. The global route now takes 10% off M6 instead of 25%
(``flow/timing_recovery/grt_pre.tcl``).

The hold miss
~~~~~~~~~~~~~

The repair session of the thirteenth run read its worst hold path at +10.1
ps, at its margin of 10 ps, and sign-off read it at -10.6 ps. The repair
stage now keeps 25 ps.

The run
-------

In the clone of the thirteenth run (``f3c1845``) with the flow files of this
commit copied in, ``make top-final`` at 12 threads ran the tree stage and all
later stages again; every earlier stage reported its inputs unchanged. The
second repair round (below) was added to the flow after sign-off of the first
round's result and ran as ``make top-final`` in the same folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - tree, global route, route, finish
     - 280 + 998 + 2,339 + 132
   * - repair, with sign-off's extraction ahead of it
     - 2,343

Tree stage::

   [INFO FLW-0984] far_sinks: 6 sinks moved, 2 repair buffers removed
   [INFO FLW-0978] block_clock_pins: 8 partition clk pins buffered, delaybuf_pin_clk added to the register tree's delay chain
   [INFO FLW-0973] axi_balance: 23 buffers, axi_clk now 10.9 ps from the west clk registers

Global route, against the thirteenth run (``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - thirteenth run
     - fourteenth run
   * - demand M2 / M4 / M6 (usage)
     - 35.3% / 38.7% / 14.5%
     - 32.3% / 36.5% / 15.6%
   * - total demand
     - 1,159,783
     - 1,144,875
   * - extra iterations to remove overflow
     - 12
     - 16
   * - endpoints missing setup before repair
     - 424
     - 138
   * - setup after repair at global route
     - -99.6 ps, 6 endpoints
     - -48.1 ps, 4 endpoints
   * - hold after repair at global route
     - +14.5 ps
     - -14.1 ps (``bw_valid`` into ``u_window_queue.queue_length[16]``, RSZ-0064)

Detailed routing started from 13,117 violations after its first pass (14,195
in the thirteenth run) and ended with none.

ECO and first repair round::

   [INFO FLW-0981] eco before: setup -39.4 ps, hold -19.6 ps
   [INFO FLW-0987] eco clock: clkbuf_pin_u_slice_x3 (capture) BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R, setup -1.7 to 4.9 ps, hold -19.6 to -19.6 ps
   [INFO FLW-0981] eco after the clock buffers: setup 4.9 ps, hold -19.6 ps
   [INFO FLW-0960] repair before: setup -6.2 ps, hold -19.6 ps, 34 slew and 0 load violations
   [INFO FLW-0960] repair after slew and load: setup -6.2 ps, hold -19.6 ps, 0 slew and 0 load violations
   [INFO FLW-0960] repair after hold: setup -6.2 ps, hold -2.9 ps, 0 slew and 0 load violations
   [INFO FLW-0960] repair after the second hold pass: setup -6.2 ps, hold -3.4 ps, 0 slew and 0 load violations
   [INFO FLW-0963] repair: 2080 new or resized cells legalized
   [INFO FLW-0964] repair: 3932 nets to route again

The ECO stage of the thirteenth run had started from setup -145.0 ps.

Sign-off of the first round's database (``signoff run
signoff/timing_recovery.toml -j 12``)::

   fail setup/func/SS: -0.020373 ns (at least 0), bw_valid to u_window_queue.queue_start[90]$_DFFE_PP_/D; 13 of 9272 endpoints miss, by 0.08297 ns in all
   fail slew/func/SS: 13 pins over; worst repeater_1063/A 0.4627 ns (at most 0.32), hold19951/A 0.4141 ns (at most 0.32)
   fail pending/hold/*/FF: nothing fails under the pending row timing_recovery:slack:hold/*/FF: remove the row
   SIGNOFF FAIL timing_recovery (not signed off): 27 passed; failed: slack, record; open: electrical

Hold passed (+7.6 ps), and the group 3 to 0 link no longer misses setup. The
repair session had read setup -6.2 ps and no slew violation; the 2,080 new or
resized cells and 3,932 rerouted nets moved the figures. Hence the second
repair round, which runs the same repair on the first round's database with
sign-off's extraction of it, and leaves the axi_clk chain and the port
registers' clock pins as they are.

``make flat-timing`` on the first round's database read setup -35.4 ps at SS
(17 endpoints: 13 from the top into partitions, worst -16.9 ps on
``u_coef_gen.coef[10]`` into ``u_slice_y3``; 3 on the group 3 to 0 link,
-35.4 ps; 1 from a partition into the top, -0.9 ps) and hold -1.6 ps at FF on
one endpoint inside the top. The thirteenth run read -79.0 ps (27 endpoints)
and -13.3 ps (46 endpoints).

Second repair round, first setting (hold margin 25 ps, not kept)
----------------------------------------------------------------

The second round first ran with the first round's margins::

   [INFO FLW-0960] repair before: setup -21.3 ps, hold 6.6 ps, 13 slew and 0 load violations
   [INFO RSZ-0038] Inserted 32 buffers in 46 nets.
   [INFO FLW-0960] repair after slew and load: setup -21.3 ps, hold 6.6 ps, 1 slew and 0 load violations
   [INFO RSZ-0032] Inserted 31 hold buffers.
   [INFO FLW-0960] repair after hold: setup -21.3 ps, hold 25.0 ps, 1 slew and 0 load violations
   [INFO FLW-0960] repair after setup: setup -19.3 ps, hold 18.7 ps, 1 slew and 0 load violations
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0960] repair after the second hold pass: setup -19.3 ps, hold 25.0 ps, 1 slew and 0 load violations
   [INFO FLW-0963] repair: 181 new or resized cells legalized
   [INFO FLW-0964] repair: 341 nets to route again

The session's extraction agreed with sign-off before the round (setup -21.3
against -20.4 ps, hold +6.6 against +7.6 ps, 13 slew pins in both). Sign-off
of the result::

   fail setup/func/SS: -0.043534 ns (at least 0), bw_valid to u_window_queue.queue_start[81]$_DFFE_PP_/D; 55 of 9272 endpoints miss, by 1.271 ns in all
   fail slew/func/SS: 2 pins over; worst wire17498/A 0.4119 ns (at most 0.32), repeater_678/A 0.3957 ns (at most 0.32)
   hold_slack_ns 0.022165

Hold rose to +22.2 ps and slew fell to 2 pins, but setup on the input paths
of ``bw_valid`` fell from -20.4 to -43.5 ps. The session times a net that a
repair has just made without wires (EST-0027, "no estimated parasitics. Using
wire load models"), so hold repair, which may not break setup, saw no setup
cost in its 31 buffers on those paths; once placed and routed they cost
about 23 ps. The round was not kept. It now keeps hold at zero only, so that
it repairs slew and setup and leaves the first round's hold buffers as they
are.

The input paths of ``bw_valid``
-------------------------------

The worst setup path of the first round's sign-off, ``bw_valid`` into
``u_window_queue.queue_start[90]`` at SS: the input delay of 550 ps counts
from the late clock of the reference register that ``at_mean_arrival`` picks
(``u_detector.triple_product[25]``, 736.3 ps), and the capture register is
clocked early (656.0 ps); the two clock paths share the port, the tree's
delay chain and its first stages, and the report shows no reconvergence
credit for the input delay's reference pin (``clock reconvergence pessimism
0.0000``), so the derates on the shared 470 ps cost about 80 ps. The data
path holds four hold buffers (``hold12163``, ``hold17787``, ``hold20775``,
``hold19840``, 123 ps at SS together), which hold repair put there for the
same window's hold side at FF, where the same derates count the other way.
The window of ``bw_valid`` at the window queue is therefore about 160 ps
narrower than its budget of 550 ps suggests, and setup and hold repair trade
it back and forth. A shorter tree, or a smaller set of hold buffers placed on
the branches that need them, would widen it; neither was tried.

Second repair round as kept (hold at zero)
------------------------------------------

``make top-final`` with the second round's hold margin at zero, on the same
first-round database and extraction::

   [INFO FLW-0960] repair before: setup -21.3 ps, hold 6.6 ps, 13 slew and 0 load violations
   [INFO RSZ-0038] Inserted 32 buffers in 46 nets.
   [INFO FLW-0960] repair after slew and load: setup -21.3 ps, hold 6.6 ps, 1 slew and 0 load violations
   [INFO FLW-0960] repair after hold: setup -21.3 ps, hold 6.6 ps, 1 slew and 0 load violations
   [INFO FLW-0960] repair after setup: setup -19.3 ps, hold -8.2 ps, 1 slew and 0 load violations
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0960] repair after the second hold pass: setup -19.3 ps, hold 2.8 ps, 1 slew and 0 load violations
   [INFO FLW-0963] repair: 46 new or resized cells legalized
   [INFO FLW-0964] repair: 93 nets to route again

Sign-off (``signoff run signoff/timing_recovery.toml -j 12``)::

   fail slew/func/SS: 2 pins over; worst repeater_678/A 0.3956 ns (at most 0.32), wire17498/A 0.3803 ns (at most 0.32)
   fail slew/func/TT: 2 pins over; worst repeater_678/A 0.339 ns (at most 0.32), wire17498/A 0.3319 ns (at most 0.32)
   fail pending/hold/*/FF: nothing fails under the pending row timing_recovery:slack:hold/*/FF: remove the row
   fail setup/func/SS: -0.019514 ns (at least 0), cd_valid to u_slice_y3/samples_in_valid; 2 of 9272 endpoints miss, by 0.02872 ns in all
   SIGNOFF FAIL timing_recovery (not signed off): 27 passed; failed: slack, record; open: electrical

Hold passes at +9.2 ps, so the pending row for hold failed as obsolete and is
removed. The record check failed against the thirteenth run's figures (hold
+9.2 against -10.6 ps, wire 670,443 against 686,126 um); ``signoff run
--only slack,routing --record`` then wrote this run's figures to the record.
With the new pending list, ``signoff run --only
parasitics,slack,electrical`` on this database reads slack and electrical
OPEN. The worst setup path is ``cd_valid`` into ``u_slice_y3``: 266 ps of
input buffers and repeaters from the north port to the east end after an
input delay of 400 ps that counts from the reference register's late clock
(740.1 ps), against the partition's pin clocked at 405.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - thirteenth run
     - fourteenth run
   * - top setup at SS
     - -45.9 ps, 4 endpoints (group 3 to 0 link)
     - -19.5 ps, 2 endpoints (``cd_valid`` into ``u_slice_y3``)
   * - top hold at FF
     - -10.6 ps, 1 endpoint
     - +9.2 ps
   * - slew
     - 15 pins at SS, worst 514 ps
     - 2 pins at SS and TT, worst 396 ps; none at FF
   * - wire, cells, SLVT share (``make layout-figures``)
     - 686,126 um, 36,406, 13.5%
     - 670,443 um, 37,715, 11.7%
   * - skew over the top's clk registers at SS, FF (``make top-clock-report``)
     - 131.1 ps, -
     - 117.9 ps, 91.3 ps
   * - axi_clk against the west-end clk registers, SS / FF
     - +25.8 / -15.9 ps
     - +22.9 / -15.9 ps
   * - power (estimate), drop on VDD (estimate)
     - 326.1 mW, 2.516%
     - 326.2 mW, 2.516%
   * - flat setup at SS, func (``make flat-timing``)
     - -79.0 ps, 27 endpoints
     - -25.0 ps, 14 endpoints (11 top to partition, worst -18.4 ps ``cd_valid``
       into ``u_slice_x0``; 3 on the group 3 to 0 link, -25.0 ps)
   * - flat hold at FF, func
     - -13.3 ps, 46 endpoints
     - +1.2 ps
   * - partition contexts (``make partition-contexts``)
     - 71 pins at SS (worst -94.8 ps), 384 at FF (worst -50.0 ps)
     - 171 pins at SS (worst -76.0 ps, ``u_slice_y3`` ``ctrl_offset[0]``),
       115 at FF (worst -20.1 ps, ``u_slice_y3`` ``sums_energy[7]``)
   * - columns' mean clock at FF
     - 431.3 to 507.2 ps
     - 434.5 to 469.2 ps
   * - views against the routed databases (``make view-accuracy`` after
       ``make handoff`` with sign-off's parasitics)
     - partition 18 ps, top 86 ps
     - partition 18.1 ps, top 70.6 ps (``scan_out[21]`` at FF)

The contexts fail on more pins at SS than before and on far fewer at FF. The
budgets were set for the columns' clocks of earlier runs and were not derived
again from this top. The columns' mean clock at SS spans 631.5 ps (column 3)
to 702.5 ps (column 0), and most of the pins outside their budget are inputs
of columns 0 and 3. Deriving the budgets from this top, and writing the views
with the edge that the pin buffers deliver, were not done.

``make layout-figures`` and ``make sim-scan-top`` (35 chains) pass on this
database. ``make flat-timing`` fails on func at SS only: shift mode passes at
SS (setup +708.1 ps, hold +21.0 ps) and at FF (setup +865.1 ps, hold +1.2 ps).
