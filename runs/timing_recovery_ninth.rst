timing_recovery: the new outline with repeater stations, stopped after global routing
=====================================================================================

Flow of commit 909881a, with the partition of the fourth partition run
(173.664 x 69.120 um, own pin registers) before its reroute, and the stock
clock tree. The strip is 757.656 x 164.240 um (124,437 um2).

Repeater stations
-----------------

``repeaters.tcl`` buffers every net longer than 80% of the reach of a BUFx4
at the slew limit. The resizer's own search gave 187.8 um with the placement
estimate, so stations stand every 150.3 um in the spine rows:

::

   [INFO FLW-0995] repeaters: BUFx4_ASAP7_75t_L reaches 187.8 um at the slew limit, stations every 150.3 um
   [INFO FLW-0996] repeaters: 1357 buffers on 770 nets

On the eighth run's database after global placement, the same script took
the slew violators after detailed placement from 59 (worst 1,866 ps) to 1
(338 ps), and repair at placement from 135 violations to 4.

The first placement of the new outline stopped in repair at placement:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'repeater_6/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _03896_

The stations were marked dont_touch so that setup repair would not take them
out. They are now left free, and ``SKIP_BUFFER_REMOVAL`` keeps repair from
removing any buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement (ideal clocks)
     - WNS -167.4 ps, hold +13.0 ps; 4 slew violations in repair
   * - clock tree (stock)
     - clk skew 110.8 ps at SS and 89.5 ps at FF; axi_clk mean 695.4 ps
       against 685.1 ps for all clk registers at SS
   * - global routing, repair
     - 157 slew violations, 289 buffers in 156 nets; setup WNS -64.4 ps
       after repair (``u_slice_x3/samples_in_valid``), 617 hold buffers

Global routing took 1,144 s, about twice the eighth run's, with the
partition's reroute, a sign-off and two scratch sessions on the same cores.

The run was stopped at the start of detailed routing. The partition it used
had a short at bank 1 (below), and the clock trunk had just become better
than the stock tree on the same placed database
(runs/timing_recovery_clock_trunk.rst), so the tenth run takes both.

ECO on the eighth run's database
--------------------------------

The top's new ECO stage (``flow/common/eco.tcl``, flavour swaps only) ran on
the eighth run's routed database in a scratch folder. In its own session it
took setup from -7.7 ps to +6.5 ps with five flavour swaps, and its SLVT step
found the top at 18.86% (6,336 of 33,595 cells), under 25%.

A hold step that swapped data cells to slower flavours was tried in the same
script and taken out again. ``find_timing_paths -path_delay min`` crashed
OpenROAD when its paths were read (signal 11 in ``PathExpanded::expand``),
and the version that walked back from the failing register inputs left the
session reading -2,234 ps of hold after its first rejected swap, which was not
diagnosed. The ECO's session also reads hold differently from sign-off: -33.2
ps at FF on the eighth database, against sign-off's -2.5 ps, because its
reference pin for the port budgets is chosen over both corners at once.

Partition reroute
-----------------

The fourth partition run's detailed routing ended with one short that 64
iterations did not remove:

::

   violation type: Short
       srcs: net:net12332 net:VDD
       bbox = (96.9010, 56.6400) - (97.3040, 56.6640) on Layer M4

``net12332`` reaches pin ``wdata_in[23]`` of bank 1, beside the bank's M4
supply bar. The new reroute stage (``flow/common/route_eco.tcl``) removed the
net's wires, gave it new guides and ran the detailed router again with the
rest in place. It ended with no violation after 17 minutes at 4 threads.
