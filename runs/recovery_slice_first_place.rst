recovery_slice: first placement
===============================

This run takes the partition from RTL to detailed placement at 1.0 GHz in
ORFS on ASAP7, on a floorplan of our own, with 6 threads. The RTL is the work
tree of 13:05, which was not yet committed. The stages are run with:

.. code-block:: sh

   make slice-gpl-check
   make slice-place-check slice-place-report

Each stage runs again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Time (s)
   * - Yosys
     - ``slice-synth``
     - 221
   * - Synthesis database
     - ``slice-synth``
     - 27
   * - Floorplan, tapcells, grid
     - ``slice-floorplan``
     - 99
   * - Global placement
     - ``slice-gpl``
     - 394
   * - Repair and detailed placement
     - ``slice-place``
     - 220
   * - Checks after placement, both modes
     - ``slice-place-check``
     - 143

Synthesis
---------

Flat synthesis maps at SS with LVT first (LVT, RVT and SLVT allowed), without
the stock adder map and with ``-noabc`` in the generic pass. DFFHQx4 is kept
out, so every flop maps to DFFHQN, which has a scan twin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 40,334
   * - Standard cell area
     - 4,876 um2
   * - Flip-flops
     - 1,950 (DFFHQNx1)
   * - Clock gates
     - 1 (ICGx1)
   * - SRAM banks
     - 2, 280.9 um2 each in the LEF

The count is 61% above the 25,000 cells that the plan allowed, and the outline
grows with it. The RTL changed three times while we ran, between 4,876 and
5,163 um2.

Outline
-------

The outline is sized so that the routed partition holds cells and SRAMs at 53%
of the core, with 20% of cell growth from synthesis to routing for scan, the
clock tree and repair::

    core area = (1.2 x 4,954 + 561.8) / 0.53 = 12,277 um2

It was sized on the synthesis of 11:52 (4,954 um2). We keep the specification's
aspect ratio of about 2.4:1. The core height is a multiple of 2.16 um (8 rows
and 45 M4 tracks) and the die width a multiple of 0.432 um (8 sites and 9 M5
tracks), so that mirrored copies stay on the rows and tracks of the top. The
margin is 1.08 um (4 rows) on every side, and the banks reach through the
north margin to the die edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 174.528 x 73.440 um
   * - Core
     - 172.368 x 71.280 um (12,286 um2, 264 rows)
   * - Routed utilization at 4,876 um2 of cells
     - 52.2% (estimate)
   * - Placed utilization
     - 45.4%

The top grows with the partition: four columns take 698 um instead of 528 um,
and a mirrored pair 147 um instead of 112 um.

Floorplan
---------

- The banks stand flush with the north edge, 5.032 um apart, centered on the
  middle. The LEF has its pins on the west side and its supply bars run
  east-west on M4. The west bank stays R0 and the east bank is mirrored (MY),
  so each faces the logic on its own side. Turned by 90 degrees to face south,
  the supply bars would run parallel to the M5 straps, and no strap could
  cross them.
- Rows are cut 2.5 um east and west of each bank and 2.16 um below it, which
  also clears the gap between the banks.
- Pins on the inner (south) edge are on M5 at a 0.432 um step, clk on the
  track nearest the middle. West of it lie rst, test_mode, scan_en, the scan
  ports, sums_ted, samples_out and ctrl_offset with ctrl_coef, and east of it
  samples_in_valid, samples_in, ctrl_acquire and the other sums.
- The link pins are on M4 at a 0.384 um step, from the south: interp, live,
  halo and halo_west2. Each east output is level with the west input that it
  drives next door.
- The grid has M1 and M2 rails and M5 straps of 0.12 um at a 4.32 um pitch,
  which are the supply pins and cross the banks' M4 bars. pdngen places no M4
  straps over the rows: with them it stops with PDN-0179, since it finds no
  room for the M2 to M5 via stacks within about 0.6 um of a strap.

Results
-------

Setup is at SS with 5% derates and 30 ps uncertainty, hold at FF with 10 ps.
The clock is ideal and parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
   * - Setup WNS (SS)
     - -25.4 ps
   * - Setup TNS (SS)
     - -188 ps (23 endpoints)
   * - Hold WNS (FF)
     - -8.7 ps
   * - Cells (no taps)
     - 41,388, 4,979 um2
   * - Taps
     - 1,457
   * - Utilization (cells, taps and SRAMs)
     - 45.4%
   * - Overflowed tiles in the placer's routing estimate
     - 4.1%

Both groups of failing paths have a fan-out tree in front of a multiply, and
the stage boundaries of the specification leave no room to move them.

- Interpolator stage 1, from the ``ctrl_offset`` pin register
  (``offset[0]``, ``offset[1]``, cycle n+165) to
  ``u_interpolator.product_in_phase[*]`` and ``product_quadrature[*]``
  (n+166), worst -25.4 ps. The offset selects the window for every tap, output
  and bit, so its two flops drive a buffer tree of three levels (140 ps)
  before the 8x10 multiply. Copies of the offset register, or a one-hot copy
  for each output sample, remove most of the tree.
- Partials stage p1, from ``u_partials.a2[*]`` (n+3) to
  ``u_partials.power[k]``, ``pair[k]`` and ``corr_real[k]`` (n+4), worst
  -12.5 ps. ``a2`` feeds the correlation, energy, pair terms and ``a3``, with a
  buffer tree of 150 ps ahead of two 8x8 products and their sum. A copy of
  ``a2`` for each of these uses would clear it.

At FF, hold fails on 137 paths from input ports to their pin registers
(``ctrl_coef`` to ``coef`` is the worst), since inputs may change at the clock
edge, and on 7 enable and address pins of the banks, whose hold time is 50 ps.
Hold is repaired after the clock tree.

.. code-block:: text

   slow setup WNS -25.4 ps
   fast hold WNS -8.7 ps
   tns max -188.3
   offset[0]$_DFF_P_/QN  u_interpolator.product_quadrature[3][53]$_DFF_P_/D  -25.35
   u_partials.a2[36]$_DFF_P_/QN  u_partials.power[2][15]$_SDFF_PP0_/D  -12.46

Faults found on the way
-----------------------

The first run placed every pin with its centre on the die edge, so half of
each pin lay outside the die. The floorplan check reported all of them, and
``place_pin -force_to_die_boundary`` now keeps them inside.

Timing-driven placement and repair add buffers whose supply pins stay open
until the final report of ORFS. The placement gate found 5,780 open supply
pins, and a hook now runs ``global_connect`` after global placement and after
repair.

In shift mode, ``scan_en`` holds the clock gate open, and OpenSTA then passes
no edge through it, so the 94 outputs behind the gate were unconstrained. The
shift constraints now put a generated clock on the output of every clock gate.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - This run
   * - Pins outside the die
     - 536
     - 0
   * - Open supply pins after placement
     - 5,780
     - 0
   * - Unconstrained endpoints, shift mode
     - 94
     - 0
   * - Setup WNS (SS)
     - -3.7 ps
     - -25.4 ps

The RTL changed between the two runs, so the setup figures do not compare the
fixes, which touch no timing path.

Open and unchecked
------------------

- Setup fails by 25 ps and hold by 9 ps. The place stage repairs no setup, and
  neither is repaired before the clock tree.
- The grid has no M4 straps over the rows (see Floorplan).
- IR drop, routing, antenna and DRC are not run. The overflow above is the
  placer's own estimate.
- The scan chains are not stitched, so the check only finds the scan ports.
- The port budgets rest on wire estimates, not on the top's layout, and
  ``signoff run --early`` was not run, since there is no configuration for the
  partition yet.
- Each check was seen to fail on a bad input and to pass on this run. The bad
  inputs were an SDC with ``get_ports scan_enable``, one without output
  delays, and copies of the placed database with a bank turned, moved off the
  edge and unfixed, with the east bank facing west, with a cell in a keep-out,
  a pin on the wrong edge, a cell cut off its supply and a scan port removed.
  A missing database stops the check with an error.
