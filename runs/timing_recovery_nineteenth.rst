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
before. The path starts 400 ps after the clock at the ``cd_valid`` pin (its
budget outside the strip at SS) and runs to the far partitions through one
input buffer, whose net the repair could not buffer again
(``makeBufferedNet failed``). The paths were read in the repair log only, not
in a timing session of our own.

Not yet run
-----------

At the time of this record the top's repair stage was routing its changes. Its two repair
rounds, the last flavour ECO, the slew stage, the top's sign-off and our own
checks on it (flat timing, the partition contexts, the layout figures, the
scan simulation of the top, ``make shift-constrained-final``) have not given
any figure yet.
