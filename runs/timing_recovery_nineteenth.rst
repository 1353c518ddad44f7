timing_recovery: the nineteenth run, the AXI reset hold on the new views
========================================================================

The nineteenth run builds both levels in a fresh clone whose build folder was
an empty link, on a machine that held no earlier build, with the defaults
``SLICE_CORES=8``, ``TOP_THREADS=12`` and ``SIGNOFF_CORES=12`` (the partition's
sign-off with ``-j 3``, beside the top's stages). The partition was started
from commit ``f14139e``. The clone then moved to commit ``87144cf`` before the
top's first stage, which changes no input of the partition's stages. The top
is the first built on the RTL with the AXI handshake hold (``aaaf669``) and on
the partition views with check tables (``8ee7329``). The steps of ``make
signoff`` ran as separate commands: ``make slice-final``, then ``make
top-partition-views top-final`` beside the partition's sign-off, then the
top's sign-off and our own checks.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - partition: synthesis, floorplan, placement, tree
     - 151 + 15 + 62 + 198 + 58 + 262
   * - partition: global route, detailed route, finish, ECO, reroute
     - 2,045 + 1,084 + 109 + 185 + 641

Partition
---------

The partition's stages gave the sixteenth and eighteenth runs' lines again:

::

   [INFO FLW-0981] eco before: setup -91.6 ps, hold 13.4 ps
   [INFO FLW-0981] eco after the clock buffers: setup 3.0 ps, hold 13.5 ps
   [INFO FLW-0990] eco share: 1236 cells swapped from SLVT to LVT, 11391 SLVT left (24.00%)

The partition's sign-off read ``SIGNOFF PASS recovery_slice: 28 passed``, with
setup +0.1 ps, hold +16.2 ps, 195,159.86 um of wire and 5,712.95 um2 of cells,
the sixteenth run's figures to the last digit. Its layout picture, written again from
this run's database, is the committed runs/recovery_slice.png byte for byte. ``make pin-registers`` found a
register of its own at all 525 ports, and ``make sim-scan-slice`` shifted all
4 chains (527 and 528 flops).

Top on the views of ``8ee7329``
-------------------------------

The first top of the run stopped in its global route. Its placement had
already read far outside the usual figures:

::

   logic cells 30565, taps and endcaps 5620
   setup endpoints failing at slow: 1182
   worst slack max -1495.8
   worst slack min -1370.3

The worst paths were ``cd_valid`` into ``samples_in_valid`` of every
partition, with a macro clock tree delay of -1,674.1 ps. The views of
``8ee7329`` give the clock tree path as a table over the edge at the ``clk``
pin, measured at 10, 20 and 40 ps. Before the tree is built the clock net
reaches the partition pins unbuffered, with an edge of several ns, and the
timer extrapolated the table linearly to it. A one-instance session on the
slow view reads -1,266.4 ps of macro clock tree delay at a 5 ns edge. The
placement's repair then buffered these paths, and global routing was still in
its overflow iterations (the second round after a non-default rule was
dropped) after 55 minutes, where the eighteenth run took 20 minutes for the
whole stage. The run was stopped there, since every later stage would have
started from that placement.

Commit ``0f776f8`` ends every table over the clock edge with a copy of its
last column at 2,000 ps, so that it stays flat beyond the edges measured. The
slow view written again from the same margins reads -171.1 ps at a 5 ns edge.

Top on the flat-ended views
---------------------------

The top started again from its views stage in the same folder, at commit
``0f776f8``. Synthesis did not run again, since the abstract was unchanged.

.. list-table::
   :header-rows: 1

   * - Figure after placement
     - Views of ``8ee7329``
     - Flat-ended views
   * - logic cells
     - 30,565
     - 29,694
   * - setup endpoints failing at SS
     - 1,182
     - 11
   * - worst setup slack (ps)
     - -1,495.8
     - -60.9
   * - worst hold slack (ps)
     - -1,370.3
     - +5.4

Its stage times, in seconds: views 79, floorplan 49, global placement 170,
placement 74, tree 185, global route 708 (no overflow), detailed route 2,393,
finish 168, ECO 266. The ECO stage's lines:

::

   [INFO FLW-0981] eco before: setup -62.1 ps, hold -2.7 ps
   [INFO FLW-0981] eco after the clock buffers: setup -26.3 ps, hold -2.7 ps

The sixteenth run's top, on the old views, read setup -39.4 ps and hold
-19.6 ps before its ECO, and its last clock buffer swap ended at setup +4.9 ps
(eighteenth run's record). The worst paths of this top were not read at
this stage.

The repair stage stopped in its first step, sign-off's extraction of the ECO
database, which reads the shift constraints:

::

   Error: constraints/timing_recovery.shift.sdc:12: clock gate clone_1_u_estimator.u_accumulate_gate.u_icg has no source

The constraints of ``8c11d5f`` chose each gate's source clock by a pattern on
its name, and an earlier repair had cloned the accumulator's gate under a new
name. Commit ``86cd9e5`` takes the clock that reaches each gate's clock pin
instead. The same extraction then passed on that database (``--only
parasitics``, 3 of 3), and the top went on from its repair stage, since no
input of the earlier stages had changed.

The repair session on sign-off's extraction of the ECO database read:

::

   [INFO FLW-0960] repair before: setup -35.7 ps, hold -2.7 ps, 23 slew and 0 load violations
   [INFO FLW-0960] repair after hold: setup -35.7 ps, hold 22.4 ps, 0 slew and 0 load violations
   [INFO RSZ-0094] Found 112 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver input588/Y
   [INFO FLW-0960] repair after setup: setup -35.7 ps, hold 18.8 ps, 0 slew and 0 load violations
   [INFO FLW-0960] repair after the second hold pass: setup -35.7 ps, hold 22.4 ps, 0 slew and 0 load violations
   [INFO FLW-0963] repair: 1830 new or resized cells legalized
   [INFO FLW-0964] repair: 3476 nets to route again

The worst endpoint is ``u_slice_x3/samples_in_valid``, on the ``cd_valid`` net
that feeds every partition's valid pin register from one input. Repair
resized 41 cells and left 4 endpoints failing, with setup unchanged at -35.7
ps. That is the path that flat timing read at -30.6 ps on the seventeenth top
(2 ``cd_valid`` endpoints into ``u_slice_x0``) while the old views passed it,
so the new views now show at the top what only the flat analysis showed
before.

The session's router then stopped at DRT-1231 (``u_combine_corr_re.column[57]``
``SE``, a pin without an access point), and the stage started its second
session with that pin's net routed again, as it does for that error. The
session of the machine ended while that second session ran, and the run's
processes ended with it. The top's later stages, its sign-off and our own
checks on it have no figures from this part of the run.

The ``cd_valid`` path
---------------------

A timing session of our own on the ECO database, with sign-off's extraction
of it (the repair stage's ``repair_parasitics``), the flow SDC and both
views, read the path at SS (ps):

::

   u_detector.re_history[112] CLK  749.8   the reference register of the input delay
   input external delay           1149.8   +400.0
   cd_valid (in)                  1166.1
   input588/Y   BUFx12f_SL        1188.2
   place12787/Y BUFx12f_SL        1221.5   wire to place12786 22.6, edge 70.2
   place12786/Y BUFx12f_SL        1273.1   wire to place12785 31.5, edge 96.8
   place12785/Y BUFx12f_SL        1337.6   wire to the pin 40.7
   u_slice_x3/samples_in_valid    1378.4   edge 123.8
   u_slice_x3/clk                 1409.5   required 1342.6 after 30.0 of
                                           uncertainty and 36.9 of setup

.. list-table::
   :header-rows: 1

   * - Endpoint (``samples_in_valid``)
     - Setup at SS (ps)
   * - ``u_slice_x3``, ``u_slice_y3``, ``u_slice_x0``, ``u_slice_y0``
     - -35.7, -31.0, -28.9, -25.0
   * - ``u_slice_x1``, ``u_slice_x2``, ``u_slice_y2``, ``u_slice_y1``
     - +60.1, +83.6, +90.5, +97.2

The pin lies at the middle of the north edge (x = 392.4 um), and each
partition's ``samples_in_valid`` 89 um from its west edge, so the far
partitions' pins lie 273 um (column 0) and 278 um (column 3) along the spine
from it, 72 um below the pin. The placement's repair had buffered the net as a
chain of three BUFx12f. The wires between them, read from the routed
database, lay mostly on M2: 61 um of M2 after ``place12787``, 85 um after
``place12786`` and 95 um after ``place12785``. M2 has 46 ohm/um in the
platform's RC table, M6 12. The partition's setup at that pin follows the
data edge: 36.9 ps at the 124 ps edge, and 3.2 ps at an 8 ps edge in a trial
that left the new nets without wires.

Commit ``551f36b`` builds that net's tree again in the first repair round
(``flow/common/port_tree.tcl``): every buffer behind the input buffer is
removed, and the input buffer drives, at the spine below the pin, one buffer
for the four partitions within 120 um and one trunk each way, with a station
every 90 um or less in equal steps (four steps of 68 to 70 um each way here). The tree's nets are typed CLOCK, so that
the global router keeps them on the clock layers (M5 to M7). Sessions on the
ECO database, each building the tree, legalizing it and routing it with an
incremental global route, read at SS from the global route's estimate (ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - ``x3``
     - ``y3``
     - ``x0``
     - ``y0``
     - Worst hold at FF, ``cd_valid``
   * - the placement's chain (same estimate)
     - -94.8
     - -73.9
     - -13.6
     - -25.8
     - +67.2
   * - three steps each way (stations every 100 um), typed CLOCK
     - +32.8
     - +58.3
     - +5.1
     - -6.1
     - +58.5
   * - four steps each way (68 to 70 um), left SIGNAL
     - -42.1
     - -16.6
     - +65.4
     - +52.6
     - +44.2
   * - four steps each way (68 to 70 um), typed CLOCK
     - +25.7
     - +51.2
     - +68.0
     - +55.0
     - +43.4

The estimate from the global route reads the chain 59.1 ps worse than the
extraction into ``u_slice_x3`` and 15.3 ps better into ``u_slice_x0``, so the
table compares trees and does not predict sign-off. In the global route's
guides, with three steps the net between the first two west stations took
102 um of M2. Left SIGNAL, two of the east trunk's nets took 70 and 71 um of
M2. Typed CLOCK with four steps, the six nets between stations lay on M6
(69 to 76 um each), the last east station's net 70 um of M6, and the last west station's net, to its three loads,
took 61 um of M4. The four-step rows came from spacings of 75 and 90 um,
which give the same stations here.

Top from the repair stage on commit ``551f36b``
-----------------------------------------------

The clone moved to ``551f36b`` and ``make top-partition-views top-final``
started again: every stage through the ECO found its inputs unchanged, and the
repair stage ran again with the new tree:

::

   [INFO FLW-0960] repair before: setup -35.7 ps, hold -2.7 ps, 23 slew and 0 load violations
   [INFO FLW-0927] port_tree: cd_valid, 10 buffers removed, 9 added for 9 loads (3 west, 4 near, 2 east)
   [INFO FLW-0960] repair after slew and load: setup -0.4 ps, hold -14.8 ps, 0 slew and 0 load violations
   [INFO FLW-0960] repair after hold: setup 0.5 ps, hold 10.0 ps, 0 slew and 0 load violations
   [INFO FLW-0960] repair after the second hold pass: setup 0.3 ps, hold 6.9 ps, 0 slew and 0 load violations

Its first session stopped at DRT-1231 on ``u_window_queue.opening_length[0]``
``D``, and the second, with that pin's net routed again, at
``u_combine_corr_re.column[57]`` ``SE``, where the stage gave up. Commit
``ee5f419`` lets the stage run up to four sessions, each from its input
database with the nets of every pin named so far, and keeps those pins under
the stage's input hash. The two pins were written to that file by hand for
the same inputs, and the stage's next session, with both nets routed again,
finished (2,397 s for the stage). The second round's session on sign-off's
extraction of it then read:

::

   [INFO FLW-0960] repair before: setup -250.8 ps, hold 12.7 ps, 4 slew and 0 load violations
   [INFO RSZ-0094] Found 76 endpoints with setup violations.

The worst path, read in a session of our own on that database and
extraction, ran from the pin through four hold buffers (BUFx2):

::

   cd_valid (in)                1157.1
   hold18721/Y   BUFx2_R        1197.2   between the pin and the input buffer
   input588/Y    BUFx12f_SL     1223.0
   hold18722/Y   BUFx2_R        1284.5
   port_tree_1/Y BUFx12f_SL     1312.9
   hold18723/Y   BUFx2_R        1387.0
   port_tree_2/Y BUFx12f_SL     1432.9
   hold18724/Y   BUFx2_R        1521.3
   port_tree_3/Y BUFx12f_SL     1581.4
   port_tree_4/Y BUFx12f_SL     1632.9
   u_slice_x0/samples_in_valid  1647.1   slack -250.8

The first round's session times the tree's new nets without wires, since
sign-off's extraction that it reads predates them, so the paths through the
tree looked fast to its hold repair (hold -14.8 ps at
``u_valid_delay.stages[0]`` before it, with 25 ps of hold margin), and it put
its buffers on the shared nets. The last west station also drives a spine
gate (``_37722_`` ``B``, at x = 98 um). Commits ``da79b47`` and ``832932f``
make the port's net, the input buffer's net and the trunks' nets dont_touch,
so that hold buffers go behind the trunks' loads; the buffer for the four
near partitions stays open to repair. The top started again from the repair
stage on ``832932f`` (its stage inputs changed, so its first session runs
without pins).

Repair stage on ``832932f``
---------------------------

The stage's first session stopped at DRT-1231 on the same pin as before
(``u_window_queue.opening_length[0]`` ``D``), its second, with that net, on
``u_combine_corr_re.column[57]`` ``SE``, and its third, with both, finished:
7,412 s for the stage. Its hold repair left the tree as built (no hold buffer
on it). The second round's session on sign-off's extraction of the result
read:

::

   [INFO FLW-0960] repair before: setup -35.6 ps, hold 11.9 ps, 2 slew and 0 load violations
   [INFO FLW-0960] repair after setup: setup -35.6 ps, hold 9.7 ps, 0 slew and 0 load violations

A session of our own on the same database and extraction read ``cd_valid``
at SS (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint (``samples_in_valid``)
     - Placement's chain (ECO database)
     - New tree (first repair round)
   * - ``u_slice_x3``, ``u_slice_y3``
     - -35.7, -31.0
     - +20.0, +43.4
   * - ``u_slice_x0``, ``u_slice_y0``
     - -28.9, -25.0
     - -35.6, -28.4
   * - ``u_slice_x1``, ``u_slice_y1``, ``u_slice_x2``, ``u_slice_y2``
     - +60.1, +97.2, +83.6, +90.5
     - +88.5, +29.4, +117.8, +130.7

Hold at FF on these paths is +78.5 ps or more. The east trunk's nets lay on
M6 (57 to 68 um each), and its stations took 32.6, 44.9, 37.1 and 30.8 ps,
each with the wire into it, with a 25 ps edge at ``u_slice_x3``. Of the west
trunk's four nets, the first lay mostly on M4 (45 um, with 13 of M6), the
second on 33 um of M6 with 17 of M4, 11 of M2 and 7 of M3, the third on M6
(63 um), and the last, to the partitions and to ``_37722_`` ``B`` 21 um beyond
their pins, on 65 um of M4 and 32 of M5. Its stations took 32.4, 61.9, 67.7
and 52.2 ps, each with the wire into it, with a 68 ps edge at
``u_slice_x0``. The CLOCK type therefore did not keep the west trunk on M5
and above in the detailed route. The
west needs about 40 ps more: wider wires on the trunk's nets (a non-default
rule) or more stations there are the candidates, and neither has been tried
in the flow. A scratch session on the first repair round's database that gave
the west trunk's four nets a rule of twice the width and spacing and routed
them again crashed in its detailed route (broken connectivity reported on
many nets it had not touched, then a segmentation fault) and gave no figure.
That session removed the fillers and routed without the repair stage's other
preparation, which is the likelier cause.

Global routes of the tree on the ECO database
---------------------------------------------

Sessions of our own (the last row, and the row without a near buffer with
default wires again, with ``make top-port-tree-trial``,
scripts/port_tree_trial.tcl, which gave that row's figures to the digit; the
other rows with its scratch forerunners) took the ECO
database (the repair stage's input), removed
the fillers, sourced the platform's global route settings, started an
incremental global route, built the tree with ``flow/common/port_tree.tcl``,
legalized its cells with every other cell locked, ended the incremental route
and wrote the guides. Each then read the functional constraints and timed
``cd_valid`` on the global route's estimate (``estimate_parasitics
-global_routing`` for every net, so that clock arrivals differ from the
extraction's: these slacks rank trees and predict nothing for sign-off). The
tree's nets in the guides, in um by layer (under 4 um left out), and the
slack at SS (ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - Guides
     - ``x0``, ``y0``
     - ``x3``, ``y3``
     - ``x1``, ``y1``
   * - near buffer within 120 um, stations at most 90 um, default wires
     - near net M6 161, M5 47, M4 27; trunks M6 69 to 76 each, but the last
       west net M4 60, M5 25, M6 17
     - +116.1, +1.7
     - +72.9, +17.8
     - +125.4, +159.3
   * - same, M6 adjustment 0.10 as in the global route stage
     - identical guides
     -
     -
     -
   * - same, stations at most 60, 50, 45 um
     - (not read)
     - +86.9, -27.5 / +97.7, -16.8 / +81.4, -33.2
     - +62.7, +7.5 / +48.0, -7.1 / +35.1, -20.1
     - +126.5, +160.4 / +124.9, +158.7 / +125.4, +159.3
   * - near buffer, wide rule (twice width and spacing, M4 to M7) on the
       input buffer's net and the trunks
     - second west net lost the rule (GRT-0273) and took M2 to M4 in part;
       near net M4 247, M5 198, M6 51
     - +139.8, +25.2
     - +88.4, +33.2
     - +9.2, +43.3
   * - no near buffer, default wires
     - last west net M4 62; others M6 69 to 77
     - +117.8, +4.1
     - +66.6, +11.4
     - +124.4, +161.7
   * - no near buffer, wide rule
     - first west net lost the rule (GRT-0273): M6 58, M5 29, M4 23; every
       other net M6 69 to 78
     - +135.2, +20.7
     - +87.7, +32.5
     - +123.0, +156.3
   * - no near buffer, wide rule on M6 and M7 only (``b416be1``)
     - first west net lost the rule (GRT-0273): M6 59, M5 29, M4 21, M2 5;
       every other net M6 69 to 77
     - +118.8, +5.5
     - +80.0, +24.9
     - +110.1, +142.9

On this estimate the stations' buffers cost more than shorter wires save, the
near buffer's net crowds the spine's M6 (with the wide rule it detoured to
496 um of guides), and the west end of the spine is the crowded part: the
rule was dropped there in both wide trials. Commit ``dedfe45`` builds the
last tree (``REPAIR_PORT_TREE_NEAR=0``, ``REPAIR_PORT_TREE_WIDE=1``). The
detailed router is not bound to the guides, so only the extraction after the
repair stage can say whether the west trunk kept M6.

The scratch session with the wide rule that crashed (above) also ran the
flow's own extraction before its detailed route, which the repair stage
does not.

Repair stage on ``dedfe45``
---------------------------

With the last tree above (no near buffer, the wide rule on M4 to M7), the
repair session read, before and after its steps:

::

   [INFO FLW-0960] repair before: setup -35.7 ps, hold -2.7 ps, 23 slew and 0 load violations
   [INFO FLW-0927] port_tree: cd_valid, 10 buffers removed, 8 added for 9 loads (5 west, 0 near, 4 east)
   [INFO FLW-0960] repair after the second hold pass: setup 0.3 ps, hold 6.9 ps, 0 slew and 0 load violations
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: port_tree_net_2

Its first two sessions stopped at DRT-1231 on the same two pins as on
``832932f``. In the third, the detailed router fell from 11,148 violations
to 99 by its 13th iteration and then stayed between 75 and 122 up to its
21st, all of them RECTONLY (9 on M4, 69 on M5 at the 21st), at up to 37.8 GB.
No earlier repair stage had ended with a violation. The kit's technology LEF
sets RECTONLY on M2 to M7. That stage was stopped there, and commit
``b416be1`` sets the rule on M6 and M7 only, where none of the violations
lay. The stage then started again on ``b416be1``; its pins file was seeded
with the two pins that both earlier stages had named, and the second round's
with the pin that its first session on ``832932f`` had named
(``u_detector.re_history[45]`` ``SE``), so that each can finish in its first
session.

Repair stage on ``b416be1``
---------------------------

The session's steps read as on ``dedfe45`` (the tree does not change the
repair's own timing, which sees its nets without wires). With both seeded
pins it finished in its first session: the detailed router went from 10,127
violations to 610, 455, 15, 3, 3 and 0 (three RECTONLY on M6 at the fifth
iteration), and the stage took 3,023 s. ``make top-port-tree-report`` on its
database with the extraction that the second round read (SS, ps):

.. list-table::
   :header-rows: 1

   * - Endpoint (``samples_in_valid``)
     - Setup
     - Hold (FF)
   * - ``u_slice_x3``, ``u_slice_y3``
     - +7.6, +31.1
     - +166.8, +128.2
   * - ``u_slice_x0``, ``u_slice_y0``
     - +21.9, +35.5
     - +166.0, +122.4
   * - ``u_slice_x1``, ``u_slice_y1``, ``u_slice_x2``, ``u_slice_y2``
     - +95.5, +137.0, +111.8, +121.6
     - +95.0, +73.0, +105.9, +85.7

The rule did not keep the trunks on M6 either: of the eight trunk nets, two
lay on M5 to M7 alone (the first west net, 75 um of M6, and the last east
one, 69 um), and the other six took 7 to 35 um of M4 and up to 7 um of M2
besides 34 to 68 um of M6. The last west
net, to ``u_slice_x0``, ``u_slice_y0`` and ``_37722_``, lay on 42 um of M6,
27 of M4, 33 of M5 and 10 of M2 and M3.

The same extraction read the wrap links into the west partitions far
worse than any earlier round had: the second round's session began at setup
-434.7 ps with 61 slew violations. The worst endpoints:

::

   g_links[0].interp_wrap[30] QN -> u_slice_x0/interp_west_in[30]   -434.7
   u_slice_x0/halo_east_out[51] -> u_slice_x2/halo_west2_in[3]      -399.1
   g_links[1].halo_wrap[1] QN   -> u_slice_y0/halo_west_in[1]       -223.8
   g_links[0].halo_wrap[23] QN  -> u_slice_x0/halo_west_in[23]      -212.2
   g_links[1].live_wrap[9] QN   -> u_slice_y0/live_west_in[9]       -190.2

These links run the length of the spine, where the wide trunks took more
tracks on M6. On the worst path (read in a scratch session on the same
database and extraction), the net from ``wire18551`` at x = 229 um to
``repeater_620`` at x = 114 um lay
on 291.6 um of M2 and 195.8 um of M3, and ``repeater_620`` took 548.9 ps; the
net before it climbed to M7 (73.8 um) and M5 (83.7 um) for 36 um along the
spine. The other links' wires were not read. The second
round's own steps read:

::

   [INFO FLW-0960] repair before: setup -434.7 ps, hold 12.9 ps, 61 slew and 0 load violations
   [INFO FLW-0960] repair after slew and load: setup -212.2 ps, hold 12.9 ps, 18 slew and 0 load violations
   [INFO FLW-0960] repair after setup: setup 0.7 ps, hold 10.7 ps, 15 slew and 0 load violations
   [INFO FLW-0963] repair: 148 new or resized cells legalized
   [INFO FLW-0964] repair: 280 nets to route again

Its first session routed the seeded pin's net again (FLW-0903).

Second round, ECOs and sign-off on ``b416be1``
-----------------------------------------------

The second round's first session finished with its seeded pin (1,842 s for
the stage; the router went from 4,116 violations to 0 in four iterations, and
the top's wire from 678,456 to 669,324 um). ``scripts/port_tree_report.tcl``
on its database, with the extraction that the flavour ECO read, gave
``cd_valid`` setup +6.7 ps (``u_slice_x3``), +21.0 (``u_slice_x0``), +32.0
(``u_slice_y3``) and +37.1 (``u_slice_y0``), hold +71.4 ps and more, and the
wrap links into the west partitions at -63.1 ps (``g_links[1]`` into
``u_slice_y0/halo_west_in[36]``) and seven more endpoints down to -6.0 ps.
The flavour ECO swapped 32 cells (251 s), and the slew stage then read setup
+5.4 ps, hold +10.6 ps and five slew violations on sign-off's extraction of
that result. It sized or split 12 nets and routed 28 again (2,205 s).

``signoff run signoff/timing_recovery.toml -j 12 --record`` on the result
(about 16 minutes, in the run's clone, which has no lock folder beside it,
so that its lock check read not applicable)::

   SIGNOFF FAIL timing_recovery (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Nineteenth run, ``b416be1``
   * - setup at SS
     - +5.1 ps (``cd_data[115]`` to ``u_slice_x1/samples_in[51]``)
   * - hold at FF
     - +11.8 ps (``u_slice_x3/sums_line[20]`` to
       ``u_combine_line_b.column[61]``)
   * - worst slew
     - 315.8 ps at ``wire18658/A`` (limit 320 ps)
   * - wire
     - 668,680 um
   * - cells
     - 37,738 standard cells, 4,927.3 um2 (outside the partitions)
   * - power
     - 326.21 mW
   * - DRC
     - 26 markers: ``M6.W.3`` (12, "M6 vertical width may not be an even
       integer multiple of its minimum width") and ``M7.W.3`` (14), at
       (302.67, 86.29), (393.64, 78.93), (300.50, 92.34), (247.25, 92.34)
       and more, on 259 of the die's 1,292 windows

The 26 markers lie in the spine between x = 245 and 394 um, at the
``cd_valid`` tree's stations (245.1, 392.7 and 394.0 um), at its branch to
``u_slice_x1`` (302.7 um) and along its west trunk, and each marks a wire
0.064 um wide: the rule's wires on M6 and M7 are twice the minimum width,
which the kit's deck forbids (an even multiple). The markers were read from
the deck's list by position only, not traced to nets. Every other check
passed, the slack check among them. ``--record`` wrote the run's figures to
runs/signoff.csv in the clone; they are not copied, since the run did not
pass.

Our own checks on the result, in the clone:

- ``make layout-figures``: passes (die 757.656 x 164.240 um, channels
  9.984 to 10.032 um, spine columns 20.040 um; 37,738 standard cells,
  SLVT 11.1%, LVT 24.7%, RVT 64.2% by count).
- ``make sim-reset-x``: RESET X PASS (control outputs known over 1,380
  cycles after reset).
- ``make sim-scan-top``: SCAN SHIFT PASS, 35 chains, 3,706 shift cycles.
- ``make shift-constrained-final``, its first run: it stopped at "32
  partition instances, not 8", since 32 instances of sign-off's netlist match
  ``u_slice_*``. Commit ``3b74e4f`` finds the partitions by their cell and
  counts apart the endpoints that the mode holds constant (every scan flop's
  SE, which ``scan_en`` drives under the shift mode's case analysis), which
  the script had listed as untimed (3,706 of them). It then read 13,033
  register endpoints, 9,301 timed, 3,732 held constant, 0 untimed; with the
  shift constraints before ``8c11d5f`` it read 983 untimed and failed.
- ``make flat-timing`` (both netlists with sign-off's parasitics, one corner
  a session):

  ::

     mode   corner  setup worst      setup tns  failing   hold worst       hold tns  failing
     func   fast          192.1            0.0        0          0.3            0.0        0
     func   slow            3.2            0.0        0         16.0            0.0        0
     shift  fast          907.9            0.0        0          0.3            0.0        0
     shift  slow          812.1            0.0        0         16.0            0.0        0

  The worst functional setup path at SS runs from ``u_coef_gen.coef[17]``
  into ``u_slice_x3/coef[17]``; the worst hold path at FF from
  ``u_slice_x3/sums_line[20]`` into ``u_combine_line_b.column[61]``, which
  the hierarchical sign-off read at +11.8 ps. Worst by crossing at FF: the
  group 3 to 0 link +100.2 ps of hold, partition to partition +36.3 ps,
  ``cd_data[295]`` into ``u_slice_y0`` +8.2 ps. The seventeenth top had read
  -30.6 ps of setup on five endpoints (three on the group 3 to 0 link, two
  on ``cd_valid``).
- ``make partition-contexts`` had not finished at the time of this record.

Default wires on ``a1b3caf``
----------------------------

Commit ``a1b3caf`` builds the same tree with default wires and opens it to
the second round's repair (``port_tree::release``: the port's net, the input
buffer's net and the eight trunk nets lose dont_touch; on the ``b416be1``
second round's database it released 10 of 10). The run went on from its
repair stage on that commit, with the same two pins seeded, and was in that
stage at the time of this record. The machine's session ended with the stage
running, and the next session's machine held no build folder, so this top
has no figure after its ECO stage, and partition contexts on the ``b416be1``
top have none either. The twentieth run (runs/timing_recovery_twentieth.rst)
builds both levels again on the tree of ``b1d17af``.
