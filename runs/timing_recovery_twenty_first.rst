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

Not run in this session
-----------------------

The repair rounds, the flavour ECO on sign-off's extraction, the slew stage,
the top's sign-off and the project's own checks on it; the whole design's
slack on sign-off's extraction of the ECO's database was not read. The build folder lies
under /var/cache, outside the repository; the stages resume from their stamps
only where that folder survives.
