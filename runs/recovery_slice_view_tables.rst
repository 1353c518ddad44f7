recovery_slice: timing views with check tables over the pin edges
==================================================================

The top's sign-off times the eight partitions through their Liberty views.
On the seventeenth top those views read the link into ``u_slice_x0`` 56 ps
better than the flat analysis (+25.6 ps against -30.6 ps on
``g_links[0].halo_wrap[3]`` into ``halo_west_in[3]`` at SS), so the top's
repair never saw a miss that the flat design has. This record covers the
change to the views and a trial of it on the seventeenth run's databases.

Cause
-----

``write_timing_model`` moves the design's derates aside while it builds the
model, and it times every input check at the edges that are set on the ports,
which the view session leaves at zero for the data pins and at an ideal clock
edge. Each input check then is one number. The routed top delivers edges of 7
to 318 ps at the partitions' data pins and 11 to 25 ps at their clk pins
(session below, both corners), and the partition's own paths from a pin to its
register carry the 5% derates in the flat analysis. The record of flat timing
traced the same two causes on release 1.0.

Change
------

The partition's view is now built by ``flow/common/view_tables.tcl`` and
``flow/common/view_tables.py``, in the same one-corner session as before:

- The model is written at three clock edges (10, 20 and 40 ps). Its clock to
  output delays and clock insertion become tables over the clock edge, and
  over the load as before.
- Each input's setup and hold margin is timed again from the pin's own slack,
  with an input delay of zero, no uncertainty and the partition's derates, at
  each pair of clock edge and data edge (10, 40, 80, 160 and 320 ps). The
  view holds them as tables over the constrained and related pin transitions,
  so the level above looks up the edges that it delivers.
- A first pass without derates and with a sharp data edge must repeat the
  model's own margins to 0.01 ps, or the stage stops. On the sixteenth
  partition all 968 margins repeated at both corners with a largest difference
  of 0.000 ps. The first form of the pass failed there on ``test_mode``, which
  case analysis holds and the model gives no arc. Such a port now reads zero
  slack both ways and is left out.
- ``tests/test_view_tables.py`` runs the merge on a small model. It checks the
  tables, and that the merge stops on a margin off the model, an arc that the
  model lacks, and a line that it cannot read. The test of the first case
  failed as it should with the tolerance raised to 10 ps.

The top's own view has two clocks and keeps the plain model.

Trial on the seventeenth run
----------------------------

Views of the sixteenth run's partition (the one that the seventeenth top
holds) were written in a scratch folder and read by an sta session of the
top with sign-off's netlist and extraction of the slew-ports form, the
functional SDC and propagated clocks, once with the old views and once with
the new. The flat figures are those of ``make flat-timing`` on the same
databases.

.. list-table::
   :header-rows: 1

   * - Path
     - Old view
     - New view
     - Flat
   * - link into ``u_slice_x0/halo_west_in[3]``, setup at SS
     - +25.6
     - -28.8
     - -30.6
   * - ``cd_valid`` into ``u_slice_x0/samples_in_valid``, setup at SS
     - +18.8
     - -41.5
     - -26.3 (port delays from another reference register)
   * - ``cd_data[30]`` into ``u_slice_x0``, hold at FF
     - +38.1
     - +27.4
     - +22.2 (port delays from another reference register)
   * - ``u_slice_y2`` sums into ``u_combine_corr_im.column[53]``, hold at FF
     - +16.7
     - +18.5
     - +6.9

With the new views the top's session finds 9 partition pins missing setup at
SS, worst -41.5 ps, where the old views found none. Those are the misses of
the flat analysis, which the top's repair can now see. The link is within 1.8
ps of the flat figure.

In the same session, four drivers on the link sized up by hand
(``wire20852`` and ``wire20851`` from BUFx2 to BUFx6f, ``repeater_1126`` and
``repeater_1127`` from BUFx4 to BUFx12f), with the wires' extraction kept,
took the link from -28.8 to +45.6 ps. This is an estimate, since the new
cells were neither placed nor routed, but it shows that the miss lies in
drivers that the top's repair can change once it sees it. ``cd_valid`` into
``u_slice_x0`` reaches the pin with a 188.5 ps edge and was not tried.

Accuracy at the ports
---------------------

``make view-accuracy`` timed the partition's views without derates, which
now would set the views' derated checks against an underated database. The
check takes the level's own derates on both sides since this change, as the
level above applies them, and stops on an SDC that sets none (seen on a copy
of the partition's SDC without its derate lines). Its partition sessions on
the sixteenth partition's sign-off outputs, run once with the views of the
hand-off of that build and once with the new views (scratch folders, not
``make handoff``), read in ps, view minus routed database:

.. list-table::
   :header-rows: 1

   * - Figure, worst port
     - Old views, SS
     - New views, SS
     - Old views, FF
     - New views, FF
   * - input setup
     - -62.5 (``scan_en``)
     - -8.1 (``samples_in[43]``)
     - -43.4 (``scan_en``)
     - -4.2
   * - input hold
     - -33.7 (``halo_west_in[56]``)
     - +4.2
     - -14.7
     - +2.9
   * - latest output
     - -19.0 (``scan_out[1]``)
     - +4.4
     - -9.0
     - -3.7
   * - earliest output
     - +12.8 (``sums_energy[1]``)
     - +28.4
     - +10.4
     - +15.2

A negative input figure or a positive earliest output is optimistic. The new
views meet the 10 ps limit on every figure but the earliest output. There
the view has one table for both analyses, and the routed database reaches
``sums_energy[1]`` 28 ps sooner on its early path (343.9 ps) than the view's
derated table gives (372.2 ps), where the latest figures agree within 3.3 ps.
``make view-accuracy`` therefore still fails at both corners.

Open
----

- Outputs still have one table for both setup and hold, so hold from a
  partition output into the top reads 11.6 ps better than flat at FF. The
  clock edge made it 1.8 ps worse than before.
- The new views have not been through a build. The top's floorplan and every
  later stage read them, so the next build of the top is the first that
  repairs against them.
- Each pin register's input still carries up to six hold buffers (about 210 ps at SS on
  ``halo_west_in[3]`` of ``u_slice_x0``), which set the link's setup. They come
  from the partition's hold budget and not from the views.
