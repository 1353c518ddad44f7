timing_recovery: the eighteenth run, one make signoff from an empty folder
==========================================================================

The eighteenth run is one ``make signoff`` in a fresh clone of commit
``b6f2064`` whose build folder was an empty link, with the defaults
``SLICE_CORES=8``, ``TOP_THREADS=12`` and ``SIGNOFF_CORES=12``. It started at
17:58 UTC. That commit has the slew stage's wider form and the partition's
old views (before ``8ee7329``). This record was written while the run was
still going, and holds what its log showed by then.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - partition: synthesis, floorplan, placement, tree
     - 150 + 17 + 61 + 217 + 65 + 255
   * - partition: global route, detailed route, finish, ECO, reroute
     - 2,115 + 1,269 + 147 + 246 + 754
   * - top: views, synthesis, floorplan, placement, tree
     - 77 + 83 + 17 + 62 + 230 + 93 + 262
   * - top: global route, detailed route, finish, ECO
     - 1,205 + 3,008 + 184 + 276
   * - top: repair, second repair round, last flavour ECO, slew stage, final copy
     - 2,828 + 2,579 + 411 + 2,416 + 7

Reproduction
------------

Every line of the stages so far that the sixteenth run's record quotes came
out the same:

::

   [INFO FLW-0981] eco before: setup -91.6 ps, hold 13.4 ps
   [INFO FLW-0981] eco after the clock buffers: setup 3.0 ps, hold 13.5 ps
   [INFO FLW-0990] eco share: 1236 cells swapped from SLVT to LVT, 11391 SLVT left (24.00%)
   ...
   [INFO RSZ-0094] Found 138 endpoints with setup violations.
   [INFO FLW-0981] eco before: setup -39.4 ps, hold -19.6 ps
   [INFO FLW-0987] eco clock: clkbuf_pin_u_slice_x3 (capture) BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R, setup -1.7 to 4.9 ps, hold -19.6 to -19.6 ps
   [INFO FLW-0963] repair: 2080 new or resized cells legalized
   [INFO FLW-0964] repair: 3932 nets to route again
   ...
   [INFO FLW-0963] repair: 46 new or resized cells legalized
   [INFO FLW-0964] repair: 93 nets to route again
   [INFO FLW-0942] eco_signoff after the slew swaps: setup 5.2 ps, hold 8.8 ps, 2 slew violations
   [INFO FLW-0982] slew_eco before: setup 5.2 ps, hold 8.8 ps, 2 slew violations
   [INFO FLW-0997] slew_eco: scan_out[33] from scan_out_buffer_33/Y (434.9, 86.8) to scan_out[33] (0.1, 3.9), 518 um, edges 72.5 and 1612.8 ps, wire's part 1611.2 ps: 4 sections

The first block is the partition's ECO stage, the rest the top's global
route, ECO, both repair rounds, last flavour ECO and slew stages. The slew
stage placed its 8 buffers at the places of the seventeenth record's run of
this form, and its detailed routing ended with no violation. The partition's routed database, which the
sixteenth run found to differ slightly from build to build, gave the same
ECO figures here.

Sign-off
--------

The partition's sign-off in the run read ``SIGNOFF PASS recovery_slice: 28
passed``, with setup +0.1 ps, hold +16.2 ps, 195,159.86 um of wire and
5,712.95 um2 of cells, the sixteenth run's figures to the last digit.

Not recorded
------------

The top's sign-off and our own checks had not ended when this record was
written, and the machine was replaced before they did. The build folder went
with it, so their verdicts were never read. The nineteenth run builds the
next RTL from an empty folder instead.
