timing_recovery: first routed top of the frozen RTL and its full sign-off
==========================================================================

This run builds the top of the RTL of commit ceec435 from synthesis to GDS
(``make top-partition-views top-final``, 12 threads) on the views of the
signed-off partition (runs/recovery_slice_third_routed.rst), with the grid of
commit bfa0813, the far-sink step of commit ed655a9 and the test_mode port
buffer of commit 9a77a57, and runs the whole sign-off on it
(``signoff run signoff/timing_recovery.toml -j 10 --record``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Partition views, three corners
     - 56
     -
   * - Synthesis (database step)
     - 16
     - 25,727 cells
   * - Floorplan, scan swap, grid
     - 54
     -
   * - Global placement, chains
     - 227
     -
   * - Repair, detailed placement
     - 80
     - setup -2.2 ps (1 endpoint), hold +12.8 ps
   * - Clock tree, far sinks, axi_clk balance, repair
     - 202
     - skew 98.2 ps at SS over 3,642 clk registers
   * - Global route and repair
     - 644
     - no overflow, setup -38.6 ps (27 endpoints), hold +20.0 ps
   * - Detailed route
     - 2,084
     - 9,590 violations in the first pass, none at the end
   * - Final report, GDS and merge
     - 163
     -

One build stopped before this one: at the end of global placement,
``insert_buffer`` refused the test_mode buffer with EST-0104, since the chains
stitched just before had changed the netlist after the placer's estimate. An
estimate ahead of it mends that (commit 9a77a57).

The far-sink step moved 14 registers onto nearer leaves, among them two of
``u_window_queue.queue_length`` that hung 120 um from their leaf, and the
skew over the top's registers fell from the sixth run's 220.0 ps to 98.2 ps
at SS after the tree (``clock_tree.txt``). Sign-off reads 75.2 ps of skew on
the routed top and passes the clock checks.

Sign-off
--------

SIGNOFF FAIL, 26 checks pass, among them drc (no judged marker in the 278 of
1,386 windows that the deck ran on), lvs,
levels (the partition's run passes), clocks, routing, equiv and the gate-level
simulation. Three checks fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -80.5 ps at SS, 22 of 9,272 endpoints; hold -17.0 ps at SS, -3.8
       ps at TT, -4.1 ps at FF, from ``scan_in[32]`` into the scan input of
       ``u_estimator.load_gain[1]``
     - the link registers sit beside their source partitions
   * - electrical
     - 114 pins over the 320 ps slew limit at SS, worst 1.489 ns at
       ``_41271_/A``
     - the test_mode net is unbuffered, and the long link wires
   * - ir
     - VDD 2.965% (20.8 mV at ``wire17203``, 390.8, 169.8 um), budget 2.6%
     - the channels' top rows lie 8 um from the nearest VDD strap

The worst setup path runs from ``u_slice_x3/halo_east_out[59]`` through
733 ps of buffered wire into ``g_links[0].g_halo2.halo2_wrap[0][27]``. The
global placer puts each register of a link from a high group to a low one
beside its source partition (``halo2_wrap[0]`` at x = 575 um, beside x2's
east pins at 573 um), so the whole 550 to 730 um of the link falls into the
cycle after it. Most of the slew misses are on those long wires too.

The two worst slew pins are loads of ``test_mode``. The port now has a buffer,
but repair passes over a net under case analysis, so that one buffer drove
all 12 loads over 700 um. On a copy of this run's routed database,
``repair_design`` left the net at 12 loads with the case in place, and split
it to 3 with the case lifted.

The VDD drop sits among the input buffers at the top end of the channel
between x1 and x2. The regular M8 straps put VSS at 166.9 um but VDD only at
161.5 um, 8 um below the core's top row.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup / hold at SS (ps)
     - -80.5 / -17.0
   * - Setup / hold at FF (ps)
     - +169.3 / -4.1
   * - Static drop VDD (%)
     - 2.965 (VSS passes)
   * - Top's placed cells, cell area (um2)
     - 33,705, 4,637
   * - Wire length (um)
     - 642,474
   * - Power on the workload (mW, estimate)
     - 319.3
   * - Clock latency, skew, port skew at SS (ps)
     - 683, 75.2, 33.0
   * - Coverage, lines / branches
     - 99.3% / 96.4%
   * - Mutants (control)
     - 93.3% (100%)

Power, drop and every path through a bank rest on the SRAM models and are
estimates. The fixes went into the next run: the link registers move to their
links' middles before the chains are stitched (commit 74529b1), one VDD strap
runs along each end of the core (the same commit), and repair after global
routing lifts the case analysis of test_mode (commit 444f737).
