timing_recovery: the seventeenth run, a slew stage after the last flavour ECO
=============================================================================

The seventeenth run adds one stage to the top's flow, ``top-slew``
(``flow/common/slew_eco.tcl``), after the last flavour ECO, and runs it on the
sixteenth run's database (runs/timing_recovery_sixteenth.rst) in the same
clone and build folder. Every stage before it printed ``inputs unchanged``,
so this run is the sixteenth build with one more stage, and not a build from
an empty folder. It ran with the defaults ``TOP_THREADS=12`` and
``SIGNOFF_CORES=12``.

Cause
-----

Sign-off of the sixteenth top read 2 pins over the 320 ps slew limit at SS
and TT::

   slew/func/SS  2 pins over; worst repeater_678/A 0.3956 ns (at most 0.32), wire17498/A 0.3803 ns (at most 0.32)

A session on the same database with sign-off's extraction traced both. Each
pin ends a net with one load that a BUFx2 in LVT drives, one that the second
repair round inserted:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, load
     - Length (um)
     - Wire R (kOhm), C (fF)
     - Edge at driver, load, SS (ps)
   * - ``net18535``
     - ``wire18537`` (329.5, 73.3), ``repeater_678/A`` (257.3, 77.9)
     - 77
     - 6.2, 38.4
     - 260.1, 395.6
   * - ``net20852``
     - ``wire20854`` (388.7, 147.6), ``wire17498/A`` (289.3, 90.9)
     - 156
     - 5.5, 34.3
     - 243.1, 380.3

The wire carries 80 Ohm a micron in sign-off's extraction (layers M2 to M7,
124 segments on ``net18535``), where the estimate that the repair sessions
size by uses 32 Ohm a micron. The wire's part of the edge at the load,
sqrt(load^2 - driver^2), is 298 and 292 ps, so no driver can bring the load
under the limit. The slew pass of the flavour ECO could not either, because
it only changes flavour.

Fix
---

The stage extracts the flavour ECO's database with sign-off (``--only
parasitics``). It then tries each stronger size of the driver, weakest first,
and keeps the first one whose loads stay 20% under the limit (256 ps). For a
net that no size mends, it inserts N - 1 buffers (``BUFx4_ASAP7_75t_L``)
along the net, with N the smallest count that brings the wire's part under
half of 256 ps. Each buffer goes at an equal step along an L-shaped path and
must stay outside the partitions. New and resized cells are legalized with
every other cell locked, and their nets are routed again with the rest in
place. The session read::

   [INFO FLW-0982] slew_eco before: setup 5.2 ps, hold 8.8 ps, 2 slew violations
   [INFO FLW-0988] slew_eco: no size of BUFx2_ASAP7_75t_L at wire18537 brings net18535 under 256.0 ps; the net is split
   [INFO FLW-0988] slew_eco: no size of BUFx2_ASAP7_75t_L at wire20854 brings net20852 under 256.0 ps; the net is split
   [INFO FLW-0998] slew_eco: eco_slew_020884 (BUFx4_ASAP7_75t_L) on net18535 at (291.1, 73.3)
   [INFO FLW-0998] slew_eco: eco_slew_120885 (BUFx4_ASAP7_75t_L) on net20852 at (367.4, 90.9)
   [INFO FLW-0992] slew_eco: 4 nets to route again: eco_slew_net_020882 eco_slew_net_120883 net18535 net20852

The detailed router ended with 0 violations. The stage took 2,223 s, most of
it in the detailed router, which walks the whole top even for 4 nets.

Sign-off
--------

``signoff run signoff/timing_recovery.toml -j 12`` on the result, with the
slew row removed from ``signoff/pending``, read SIGNOFF PASS (20 minutes)::

   SIGNOFF PASS timing_recovery: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The row was removed after ``--only parasitics,electrical`` on the same
database had failed it as obsolete ("nothing fails under the pending row").

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixteenth run
     - Seventeenth run
   * - setup at SS
     - +5.4 ps
     - +5.8 ps (``bw_data[18]`` to ``u_window_queue.queue_start[90]``)
   * - hold at FF
     - +9.2 ps
     - +9.5 ps (``bw_valid`` to ``u_window_queue.queue_start[37]``)
   * - worst slew, SS
     - 395.6 ps (2 pins over)
     - 306.7 ps at ``repeater_765/A`` (none over)
   * - wire
     - 670,443 um
     - 670,260 um
   * - drop on VDD
     - 2.516%
     - 2.516%, estimate

The record check passed against the sixteenth run's figures, so
``runs/signoff.csv`` was not written again.

Flat timing
-----------

``make flat-timing CHECKS_THREADS=3`` on this run's sign-off outputs, beside
the run of the branch below, gave in the functional mode::

   mode   corner  setup worst      setup tns  failing   hold worst       hold tns  failing parasitics clocks
   func   fast          178.1            0.0        0          2.6            0.0        0 spef       propagated
   func   slow          -26.5         -109.0        6         25.1            0.0        0 spef       propagated

The 6 failing endpoints are 3 on the group 3 to 0 link (worst -26.5 ps,
``g_links[0].halo_wrap[3]`` into ``u_slice_x0``) and 3 of ``cd_valid`` into
``u_slice_x0`` (worst -25.8 ps). The sixteenth run had -25.0 ps on 6
endpoints and hold +3.3 ps. The shift mode passes at both corners (setup
+708.1 ps at SS, hold +2.6 ps at FF).

``make partition-contexts CHECKS_THREADS=3`` on the same outputs: 101 pins
outside their budget at SS (worst -54.6 ps, ``u_slice_x0``
``halo_west_in[50]``) and 110 at FF (worst -15.2 ps, ``u_slice_x0``
``samples_in[41]``, input hold); column mean clocks 649.7 to 701.4 ps at SS and
441.0 to 468.0 ps at FF. The sixteenth run had 100 and 109 pins.

Weakness found on the way
-------------------------

Sign-off's slew check reads the libraries' limits, which cover cell pins
only. A session that put the same 320 ps on the whole design
(``set_max_transition 320 [current_design]``) found four more pins over it,
with no limit of their own: the output ports ``scan_out[33]`` (1,613 ps, at
the end of a 518 um net from its buffer in the spine to the west edge) and
``scan_out[32]`` (728 ps), and the partition pins
``u_slice_y1/samples_in[48]`` and ``[54]`` (351 and 332 ps). These are open
after this run.

A wider form of the stage (branch ``slew-ports``)
-------------------------------------------------

Commit ``1919da1`` (branch ``slew-ports``) holds the whole design to the
libraries' 320 ps in the stage's session (``ECO_SLEW_LIMIT``), so that the
four pins above are mended too. It finds each net through the database, so
that a port can be the load. It inserts each buffer at the driver's end, so
that a port's net keeps its name. When both L-shaped paths cross a partition,
it may take a path through the middle of the spine. A first form placed the
two buffers of ``scan_out[32]`` on different L-shaped paths, one in the
channel at (207.9, 4.5) and one west of ``u_slice_x0`` at (3.5, 106.0), so
its middle section would have been 305 um long. The path through the spine
was added for that reason.

On the sixteenth run's database, with the seventeenth run's extraction of it,
the session of this form read::

   [INFO FLW-0989] slew_eco: input380 BUFx2_ASAP7_75t_L to BUFx5_ASAP7_75t_L for net379, setup 5.2 to 5.2 ps, hold 8.8 to 8.8 ps
   [INFO FLW-0997] slew_eco: scan_out[33] from scan_out_buffer_33/Y (434.9, 86.8) to scan_out[33] (0.1, 3.9), 518 um, edges 72.5 and 1612.8 ps, wire's part 1611.2 ps: 4 sections
   [INFO FLW-0997] slew_eco: scan_out[32] from scan_out_buffer_32/Y (210.3, 106.0) to scan_out[32] (0.1, 4.5), 312 um, edges 119.1 and 727.8 ps, wire's part 718.0 ps: 3 sections
   [INFO FLW-0997] slew_eco: net372 from input373/Y (389.2, 157.3) to u_slice_y1/samples_in[48] (323.9, 71.9), 151 um, edges 202.3 and 351.0 ps, wire's part 286.8 ps: 2 sections
   [INFO FLW-0992] slew_eco: 15 nets to route again: ...

It then placed 8 buffers and resized 1 driver. The detailed router's passes
went 446, 5, 5 and 0 violations, where the first form had 4 after its first
pass, and the stage took 2,643 s. Main had landed before this run ended,
so main keeps the first form; the figures below are the branch's.

``signoff run signoff/timing_recovery.toml -j 10 --out build/signoff/round2``
read SIGNOFF PASS with 30 checks: setup +6.0 ps, hold +9.6 ps, 670,290 um of
wire. A session on that database with its extraction, holding the whole
design to 320 ps, found no pin over it, where the first form's top had the 4
above. At 256 ps it found 35.

On the branch's top, ``make flat-timing`` read setup -30.6 ps at SS on 5
endpoints (3 on the link into ``u_slice_x0``, worst -30.6 ps; 2 ``cd_valid``
into ``u_slice_x0``, -26.3 ps), hold +3.0 ps at FF, and the shift mode passing.
The link is 4.1 ps worse than on the first form's top. A flat session at SS on
the first form's top (sign-off's netlist and extraction from that run, the
same script) gives the same path at -26.5 ps, with every cell and wire equal
except two nets: ``repeater_net_1127``, from the last spine repeater into
``u_slice_x0``, reads 24.18 fF in the branch's extraction against 23.32 fF,
and ``net20850``, further up the same link, 21.54 fF against 21.17 fF. Their
wires are the same (57 and 20 resistors, 3,104.9 and 3,064.0 Ohm in both);
the added capacitance is coupling. In the branch's extraction,
``repeater_net_1127`` couples 0.84 fF to ``eco_slew_net_2``, the section of
``scan_out[33]`` that the stage routes west along the spine between
``eco_slew_1`` and ``eco_slew_2``, and ``net20850`` gains 5 coupling entries.
So the spine path, which the branch takes for ``scan_out[33]``, runs beside
the link's last net into ``u_slice_x0``, and the edge at that partition's pin
slows from 75.9 to 78.2 ps. The stage has no rule that keeps its sections off
the tracks of timing-critical nets. ``make partition-contexts`` read 99
pins at SS (worst -54.1 ps) and 106 at FF (worst -14.4 ps). ``make
top-clock-report`` read axi_clk 23.0 ps after the west-end clk registers at SS
and 16.1 ps before them at FF, and 118.3 ps of skew over the clk registers at
SS. The view accuracy, the hand-off, the layout figures, the scan simulation
and ``--release`` were not run on either top.

Main takes the wider form at commit ``b6f2064``, which reverts the revert.
With it, no pin of the design is over 320 ps, and an integrator's receiving
flop no longer sees a 1.6 ns edge at ``scan_out[33]``. The cost is the 4.1 ps
of coupling above, on a link that the flat analysis already fails by 26.5 ps
for reasons inside the partition's views (record of flat timing). The
project's own pending row for the four pins leaves the list. Keeping the
stage's sections off the link's tracks is open.
