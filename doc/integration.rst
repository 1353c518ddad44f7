Chip integration
================

``timing_recovery`` goes into the chip as a hard macro. It is a strip of eight
hardened ``recovery_slice`` partitions on a top spine, with CD compensation
abutting its north edge (``cd_data``, ``cd_valid``) and the MIMO equalizer
abutting its south edge (``eq_data``, ``eq_valid``). The partition can also be
placed as a block of its own. Ports and registers are in the interface note
(Interface), and the data path in the specification.

Figures below name the run that gave them:

.. list-table::
   :header-rows: 1

   * - Run
     - Record
   * - thirteenth run
     - "timing_recovery: the release build of 1.0", the build of release 1.0
       (tag v1.0), with the sign-off of both levels and
       ``make top-clock-report`` and ``make layout-figures`` on its outputs
   * - hand-off views
     - ``make handoff`` on the thirteenth run's final databases of both
       levels, the same that sign-off judged, with sign-off's parasitics of
       each level
   * - view accuracy
     - ``make view-accuracy`` on the thirteenth run's sign-off databases and
       parasitics against the hand-off views

The partition has its 53% outline of 173.664 x 69.120 um, and the strip
follows at 757.656 x 164.240 um. Both levels were built from an empty build
folder in the thirteenth run. The partition gave SIGNOFF PASS with 29 checks.
The top gave SIGNOFF FAIL with 27 checks passing and the slack and record
checks failing. Hold at FF misses by 10.6 ps on one endpoint
(``u_estimator.load_gain[5]`` into ``u_loop.integral_shift[0]``), and setup
at SS misses by 45.9 ps on 4 endpoints of the group 3 to 0 link into
``u_slice_x0``, which is an open item. The record check fails on that setup
figure against the recorded -8.6 ps. The electrical check stays open with 15
pins over the slew limit at SS (worst 514 ps). The hand-off files were written
from that run's databases.

Since release 1.0 the top's flow buffers each partition's ``clk`` pin beside
the pin and repairs the routed top in two rounds. Its fourteenth run, from the
tree stage on the thirteenth run's placement, is not signed off either (setup
-19.5 ps on 2 endpoints, 2 slew pins; hold passes); its figures are in the
README and its record ("timing_recovery: the fourteenth run, buffered
partition clock pins and more of M6"). The figures in this note remain those
of release 1.0.

The seventeenth run adds a last stage to the top that splits nets whose wire
is too slow for any driver. Its top gives SIGNOFF PASS with 30 checks (setup
+5.8 ps at SS, hold +9.5 ps at FF), on the sixteenth run's build
("timing_recovery: the seventeenth run, a slew stage after the last flavour
ECO"). That top still drives ``scan_out[33]`` with a 1,613 ps edge and
``scan_out[32]`` with 728 ps at SS into the 3 fF load of the constraints,
since no limit covers a port; a receiving flop at the chip level should be
timed with these edges until a later build mends them. No hand-off files were
written from that run.

Hand-off files
--------------

``make handoff`` writes each level into ``build/handoff/recovery_slice`` and
``build/handoff/timing_recovery``, and ``build/handoff/manifest.json`` beside
them. The input databases and the output folder are make variables
(``HANDOFF_SLICE_ODB``, ``HANDOFF_TOP_SPEF``, ``HANDOFF_OUT`` and so on).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout; the top's holds the partition's layout in all eight places
   * - ``LEVEL.lef``
     - abstract with the outline, the signal pins, the supply pins and
       obstructions on every layer that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF
   * - ``LEVEL.v``
     - netlist of the final database, without fill, tap and other
       physical-only cells
   * - ``LEVEL.spef``
     - parasitics of the routed database (one file per corner, named like the
       views, when a folder of sign-off's per-corner files is given)
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and shift modes
   * - ``LEVEL.budgets.json``
     - the functional port budgets of the committed SDC: ports, clock,
       reference, maximum and minimum in ps, and the SDC line of each. The
       exceptions are not in it: the scan ports' setup is false in the
       functional mode, and ``rst_n`` and ``axi_rst_n`` carry a maximum delay
       with a false hold, as the SDC says
   * - ``manifest.json``
     - sha256 of every file and input, the commit, the tool versions, the
       corners and the estimates

The SRAM banks (``fakeregfile_128x64``) are empty cells in both GDS files. The
platform gives them a LEF abstract and a typical timing view only, so the
chip's bank layout must be placed into those cells before DRC and LVS.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - strip outline
     - 757.656 x 164.240 um
     - thirteenth run
   * - orientation
     - R0, north edge to CD compensation, south edge to the MIMO equalizer,
       no pins on the east edge
     -
   * - partition outline
     - 173.664 x 69.120 um
     - thirteenth run
   * - partitions
     - ``u_slice_x0`` .. ``u_slice_x3`` R0 above the spine, ``u_slice_y0`` ..
       ``u_slice_y3`` MX below it, column 0 at the west end
     -
   * - spine, channels between partitions
     - 20.04 um, 9.98 to 10.03 um
     - thirteenth run
   * - west region (register file, window queue, synchronizers, clock entry),
       east margin
     - 30 um, 3 um
     - thirteenth run

The strip's cells stay 2.7 um inside its outline, and its M9 straps 2.69 um
inside the north and south edges, so the neighbours can abut it.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and shape
   * - north
     - ``cd_data[511:0]``, ``cd_valid``
     - M5, 0.024 x 0.300 um, touching the edge
   * - south
     - ``eq_data[511:0]``, ``eq_valid``
     - M5, 0.024 x 0.300 um, touching the edge
   * - west, level with the spine
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - M4, 0.300 x 0.024 um
   * - west, above the spine
     - ``s_axi_*``
     - M4, 0.300 x 0.024 um
   * - west, below the spine
     - ``bw_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4, 0.300 x 0.024 um
   * - top face
     - ``VDD``, ``VSS``
     - M9 straps, see the power grid below

The x position of every north and south pin is listed in the pin order note
(Pin order of the north and south edges). Each column's bits lie over that
column in the order of the partition pins that they meet, and ``cd_valid`` and
``eq_valid`` sit over the middle channel. CD compensation and the MIMO
equalizer must place their pins at the same x positions, so that the routes
across the abutment are straight. The note holds for the current outline and
is written again whenever the outline or the partition's pin plan changes.

The partition used alone has every pin but the links on its inner edge on M5
at a 0.432 um step, with ``clk`` on the track nearest the middle. The link pins
are on M4 at a 0.384 um step, inputs on the west edge and outputs on the east
edge. Its supply pins are its M5 straps (0.12 um at a 4.32 um pitch).

Keep-outs and routing layers
----------------------------

The strip routes its signals on M2 to M7 and carries its supply mesh on M8 and
M9. Its abstract obstructs M1 to M9 over the whole outline, so the chip routes
no signal over the strip and reaches it only at the edge pins. Note that the
obstructions of the hand-off's abstract end 0.22 um short of the east edge,
where the strip has no pins. The bumps land
on the M9 straps from above.

The partition alone uses M1 to M5, and its abstract obstructs those layers.
M6 and above are free over it, as the strip itself uses them (signals on M6
and M7, supply on M8 and M9 with stacks down to the partition's M5 straps).

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - rails of the top's own rows
   * - M5
     - 0.12 um at a 5.4 um pitch over the top's rows
   * - M8, east to west
     - 0.4 um at a 10.8 um pitch for each rail (VSS at 2.4 + 10.8 k um from
       the core's lower edge, VDD 5.4 um above each), a pair of 0.8 um straps
       over the middle of each partition row, and one more strap at each end
       of the core
   * - M9, north to south
     - 2 um straps 1 um apart, VDD and VSS alternating, a 6 um pitch for each
       rail over the whole height; these are the supply pins

Stacks join the M8 straps to the partitions' M5 straps, and a 0.5 um grid halo
above and below each partition lets the spine's M5 straps reach the rails at
the spine's edges.

The drop figures assume this bump plan, which we propose to the chip:

- a 25 um lattice centred on the strip, with as many points as fit with every
  pad inside the strip
- VDD where a point's column and row are both even (the first point is VDD),
  VSS where both are odd, so each rail's bumps are 50 um apart in x and y
- 45 VDD and 45 VSS bumps on the current outline, 15 columns by 3 rows for
  each rail
- each 16 um pad feeds every M9 strap of its rail under it, at points 2 um
  apart

Which rail takes the lattice's first point moved the drop by 5 mV in our own
grid study (the record "timing_recovery: static drop of the top's grid"), so a
different bump map needs a new drop analysis.

Power and drop
--------------

Power is that of the sustained workload (512 bits per cycle), and the drop is
static. Of the 3% allowed per rail from the bump pads inward, the partition
takes 0.4% and the top 2.6%, since their drops add. On VDD the two levels
together take 2.85%. The package and the chip's grid above the pads come on
top. Every figure below is an estimate, since the banks' power comes from
their typical view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power of one partition
     - 38.0 mW
     - thirteenth run
   * - power of the eight partitions, of the top's own logic
     - 304.0 mW, 22.1 mW
     - thirteenth run
   * - power of the strip
     - 326.1 mW, so 466 mA on each rail at 0.70 V
     - thirteenth run
   * - drop in the partition (share 0.4%)
     - VDD 0.333% (2.3 mV), VSS 0.315% (2.2 mV)
     - thirteenth run
   * - drop in the top (share 2.6%)
     - VDD 2.516% (17.6 mV), VSS 1.862% (13.0 mV)
     - thirteenth run

Clocks
------

``clk`` runs at 1.0 GHz. ``axi_clk`` runs at 500 MHz and must be divided
outside from the same source, with its rising edges on every second rising
edge of ``clk`` at the pins. The constraints declare both with their first
edge at zero and no clock group, so paths between them are timed as
synchronous and settings cross without a synchronizer. Any phase offset that
the chip leaves between the two pins adds to the skew of that crossing,
which reads +25.8 ps at SS and -15.9 ps at FF against the 30 ps allowed
(mean arrival of the axi_clk registers less that of the west-end ``clk``
registers, thirteenth run, ``make top-clock-report``). At the strip's pins the
``axi_clk`` edge may therefore come at most 4.2 ps after the ``clk`` edge and
at most 14.1 ps before it.

Mean clock arrival at the top's own registers, from the pin (thirteenth run,
sign-off):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 682.9
     - 537.9
     - 456.1
   * - ``axi_clk``
     - 718.3
     - 544.1
     - 447.9

The skew over the top's ``clk`` registers is 131.1 ps at SS (thirteenth run,
sign-off and ``make top-clock-report``), and each partition's own tree adds
238 ps on average at SS behind its ``clk`` pin (thirteenth run, the
partition's sign-off).

The port arcs of the views count from the clock pins, and the strip's
registers see their clock well after the pin. The inputs therefore need a long
hold at the pin (``cd_data`` 309 to 460 ps at SS, hand-off views), and
``eq_data`` changes 749 to 998 ps after the ``clk`` edge at SS into 2.88 fF
(hand-off views). The chip's clock tree must reach the strip's ``clk`` pin
earlier than the neighbours' registers by about the strip's own latency.

The top's views are not fit for this through their clock-tree attributes,
because the timer writes ``min_clock_tree_path`` on ``clk`` without the
partitions' own trees. At SS the slow view gives 410 ps, while the earliest
registers of the strip are partition internals at about 579 ps. That is 419
ps to the earliest partition ``clk`` pin without derates (thirteenth run, our
own timing session on sign-off's database and parasitics) and at least 161 ps
inside the partition (its slow view). The chip must balance against the
register arrivals above, not against those attributes. The partition's own
views are consistent (161 to 246 ps at SS).

Resets and enable sequence
--------------------------

``rst_n`` resets the core and ``axi_rst_n`` the register file, both active
low. Each is asserted and released through a two-flop synchronizer in its own
domain. The synchronized reset is active from the second rising edge of its
clock after the pin falls, and the partitions take the core reset two ``clk``
edges later. A pulse that spans no rising edge is not seen. The AXI handshake
outputs are low from the fall of ``axi_rst_n`` itself until the register file
has taken its reset. Every register with a defined start has a synchronous
reset, so both clocks must run while the resets are low. Hold each reset low
across at least two rising edges of its own clock, with both clocks running.
The testbench holds both low for 8 ``clk`` cycles at the start of each test.
Its reset tests also apply a core reset across a single ``clk`` edge, and
``axi_rst_n`` across one to five ``axi_clk`` edges.

After reset:

#. Release ``axi_rst_n`` and ``rst_n`` in either order. The cycle counter
   ``cnt`` reads 0 in the cycle after the second rising edge of ``clk`` at
   which ``rst_n`` is sampled high.
#. The core is disarmed. ``bw_ready`` is high, and every descriptor offered
   is taken and dropped (DROP_COUNT counts them). ``eq_valid`` stays low until
   words taken after the reset have passed the 169-cycle pipeline.
#. Software may write THRESHOLD and LOOP_GAIN, then reads CYCLE_COUNT and
   aligns the scheduler's time base to it.
#. An AXI write to CTRL with ``s_axi_wstrb[0]`` and ENABLE set arms the core.
   From then on descriptors enter the four-entry queue, and each should arrive
   at least 20 cycles before its start.

The scheduler must also space the windows. A burst gets its own phase only if
the next window opens at decision ``n_det + 129`` or later, about 1,050 symbols
after its first word at a detection lag of 2. An earlier opening abandons its
estimate, and the burst keeps the previous phase.

A core reset alone disarms the core again, and the sequence restarts from step
2. An AXI reset alone clears ENABLE, which also disarms the core, while a burst
in flight completes with its copied settings.

Test
----

Shift mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at 100
MHz. ``test_mode`` bypasses both reset synchronizers and the partitions' reset
registers, so ``rst_n`` and ``axi_rst_n`` drive the resets straight from the
pins. In functional operation both are low. Every port has 4 ns of the shift
period outside the strip on each side. The shift constraints put a combinational generated
clock on the output of each of the top's clock gates, from the clock that
reaches the gate, because OpenSTA passes no edge through the kit's ICG while
its test enable is held high. The partition's shift constraints do the same
for its gates. Without them the registers behind the gates are untimed in
shift mode with the stock library.

.. list-table::
   :header-rows: 1

   * - Chains
     - Content
     - Clock
     - Flops per chain
     - Run
   * - ``4k + i``, k = 0 .. 7, i = 0 .. 3
     - chain i of partition k, in the order ``x0`` .. ``x3``, ``y0`` ..
       ``y3``
     - ``clk``
     - 527 or 528 (2,111 per partition)
     - thirteenth run
   * - 32, 33
     - the top's ``clk`` flops
     - ``clk``
     - 1,820, 1,821
     - thirteenth run
   * - 34
     - the top's ``axi_clk`` flops
     - ``axi_clk``
     - 57
     - thirteenth run

The counts are those that scan insertion reports when it stitches the chains
after global placement, and the final netlists of the hand-off hold the same
2,111 and 3,698 scan flops. The first stage of each reset synchronizer, and
the AXI handshake hold's flop of ``axi_rst_n``, take no scan input and end no
chain. The scan flops have an inverting output only,
so a chain of odd length returns its pattern inverted. ``scan_en`` has no
timing target of its own: the hand-off views give it 5.5 ns of setup to
``clk`` at SS, so it must settle a whole shift period before the capture
edge.

Timing views and corners
------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Process, voltage, temperature
   * - ``LEVEL_slow.lib``
     - SS
     - slow, 0.63 V, 100 C
   * - ``LEVEL_typical.lib``
     - TT
     - typical, 0.70 V, 25 C
   * - ``LEVEL_fast.lib``
     - FF
     - fast, 0.77 V, 0 C

Units are ps and fF. Each view is written in a session with its corner alone,
from the routed database with its SPEF and propagated clocks, under the
functional constraints with these changes:

- ``set_driving_cell`` is left out, since the timer would count the driver of
  the clock port into every arc
- ``scan_en`` is left free, so that the scan ports keep their arcs for the
  shift mode, while ``test_mode`` stays low
- the top's views take the partition's views of the same corner

The reset bypass of ``test_mode`` is therefore not in the views. The shift SDC
bounds it inside the strip (5 ns from ``rst_n`` and ``axi_rst_n``).

The SDC files are the committed constraints of each mode as the timer reads
them on the routed database. Their port budgets count from the mean clock
arrival at the registers, and in the hand-off files that arrival is a named
reference register, chosen with all three corners loaded, so the files need
nothing but the netlist. In our own timing of the thirteenth run at SS, on
sign-off's database and parasitics, the hand-off's functional SDC gave the
committed file's setup and hold slack in sign-off (-45.9 and +6.3 ps), and its
shift SDC gave those of the committed shift file (+710.3 and +6.3 ps). Note
that the reference register of a hand-off file need not be the one that a
session with the slow corner alone finds, and the slack can then differ
slightly from sign-off's.

ASAP7 has one set of extraction rules, so one SPEF serves every corner, and the
corners differ in their cells alone.

The views assume an ideal clock edge at ``clk``, and they hold one delay for
each arc, so they differ from the routed databases at the ports. The record
"timing_recovery: flat timing and view accuracy of release 1.0" gives their
accuracy, from ``make view-accuracy`` on the thirteenth run's databases. The
main figures are these:

- the partition's views are 14 to 18 ps early on its outputs at SS, and ask
  up to 13 ps less hold at its inputs than the routed partition needs
- the top's views are up to 86 ps early on ``scan_out`` of the chains through
  the partitions at SS (80 ps at FF)
- the top's views are 57 ps early on ``eq_data`` at SS (36 ps at FF), ask
  50 ps less setup on ``cd_data`` at SS than the routed top needs, and ask
  12 ps less hold on ``cd_valid`` at FF
- the earliest change of an output is later in the top's views than on the
  routed top, by up to 50 ps on ``bw_ready`` and 22 ps on ``eq_valid`` at SS,
  so hold checks on the outputs with the views are optimistic by that much

The chip's margins on these ports must cover those errors.

The flow after release 1.0 writes the partition's views differently (record
"recovery_slice: timing views with check tables over the pin edges"). Each
input check is a table over the edge at the data pin and the edge at
``clk``, timed with the partition's 5% derates, and each clock to output
delay is a table over the edge at ``clk`` and the load. The clock edges are
measured at 10, 20 and 40 ps, and each table stays flat from 40 ps on (its
last point, at 2,000 ps, repeats the 40 ps values), so a slow or unbuffered
clock edge does not extrapolate the delays. The level above
applies its own derates to the delays and not to the checks. Timed with the
partition's derates on both sides, those views come within 8.1 ps of the
routed partition on every input check and latest output, and read the
earliest output up to 28.4 ps late at SS (15.2 ps at FF), since one table
serves both analyses. A hold check on a partition output must keep that
margin. The top's own views keep the plain form above. No hand-off has yet
been written from a build with the new views.

Estimates
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Why it is an estimate
   * - setup and hold of paths through an SRAM bank inside the partition
     - the banks are timed by their typical view at every corner, derated by
       10% early and late
   * - power of both levels (38.0 mW and 326.1 mW, thirteenth run)
     - the banks' power comes from their typical view
   * - static drop of both levels (0.333% and 2.516% on VDD, thirteenth run)
     - it follows from the power, and the bump plan above is our proposal
   * - DRC and LVS inside the banks
     - the banks are empty cells in the GDS

The views carry no arc through a bank, since every partition port has its own
register beside the pin, so they do not rest on the bank model.
