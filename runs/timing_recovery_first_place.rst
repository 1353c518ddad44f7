timing_recovery: first placement
================================

This run takes the top from RTL to detailed placement at 1.0 GHz in ORFS on
ASAP7, with the eight partitions as fixed macros and 5 threads. The RTL is that of
commit 54b80cd. The partition views were written by
``make top-partition-views`` from the partition's placed database, with ideal
clocks and estimated parasitics, so every figure on a path through a partition
pin is an estimate and leaves out the partition's clock tree. The stages are run
with:

.. code-block:: sh

   make top-partition-views
   make top-gpl-check
   make top-place

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Time (s)
   * - Partition views, three corners
     - ``top-partition-views``
     - 139
   * - Yosys
     - ``top-synth``
     - 124
   * - Synthesis database
     - ``top-synth``
     - 21
   * - Floorplan, macros, tapcells, grid
     - ``top-floorplan``
     - 76
   * - Global placement
     - ``top-gpl-check``
     - 223
   * - Repair and detailed placement
     - ``top-place``
     - 89
   * - ``top-gpl-check`` from a clean tree, checks included
     -
     - 502

Synthesis
---------

The partition is a black box taken from its RTL, and the register file model is
read only so that slang accepts the partition's sources. Mapping is at SS with
LVT first, no stock adder map, ``-noabc`` in the generic pass and DFFHQx4 kept
out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells of the top
     - 24,935
   * - Standard cell area of the top
     - 3,380 um2
   * - Flip-flops
     - 3,448 (DFFHQNx1, LVT)
   * - Clock gates
     - 2 (ICGx1)
   * - Cells by flavour
     - 16,994 RVT, 4,001 SLVT (16%), 3,940 LVT

The count is 78% above the 14,000 cells of the plan. The area still fits easily,
since the top's own rows are set by the partitions and not by its logic.

Outline
-------

The outline follows from the partition's abstract (174.528 x 73.440 um) and the
plan's spacings:

- width = 30 (west region) + 4 x 174.528 + 3 x 10 (channels) + 3 (east margin)
  = 761.112 um
- height = 3 + 73.440 + 14 (spine) + 73.440 + 3 = 166.880 um, so 4.56:1

place_macro moves each partition onto the track grid. The X row lands at
y = 90.480 um, which makes the spine 14.040 um, and the columns at x = 30.000,
214.560, 399.072 and 583.584 um, which makes the channels 10.032, 9.984 and
9.984 um. The core reaches 0.3 um past the partitions into the margins, and the
1 um row halo leaves no rows there.

Cause and fix
-------------

The first floorplan had its core inset by 0.54 um, so that the north and south
margins held five rows each. pdngen could not reach those rows from the M5
straps, which stop at the partitions::

    [WARNING PDN-0178] Remaining channel (23.5800, 164.9920) - (207.3000, 166.3290) on M5 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

With the core stopped at the partitions' edges (3 um), place_macro refused the
X row, which it had moved 0.04 um up onto the track grid::

    [ERROR MPL-0034] Cannot place u_slice_x0 at (30, 90.44) (204.528, 163.88), outside of the core (3.024, 3.24) (758.106, 163.62).

We now inset the core by 2.7 um (ten rows, 50 sites). The partitions fit inside
it, the halo clears the sliver of rows left in the margins, and the grid is
built without a warning. The port buffers then sit next to the partition pins
instead of at the edge.

The first ``top-gpl-check`` failed its supply check on 12,716 supply pins of
the port and placement buffers, which join no net until the stored connection
rules are applied again. A ``global_connect`` after global and detailed
placement fixed it.

In the functional mode the scan ports were first timed at 1 GHz like any other
port. The worst path ran from ``u_slice_y3`` at the east end to ``scan_out[30]``
on the west edge (-356 ps). Since ``scan_en`` is held low in that mode, setup
is no longer timed on the scan ports there, with its reason in the SDC. Hold
still is, and the shift mode times both.

Each ORFS call first took 40 s to read our configuration, against 1 s for a
stock design, because the file list and the outline came from ``$(shell)`` in
recursively expanded variables, which ORFS expands many times over. They are
now expanded once, and the times above are from after that change.

Results
-------

Run A had stand-in arcs for the partitions (an abstract from the partition's
floorplan and a hand-written Liberty file) and timed the scan ports for setup
in the functional mode. Run B has the views from the partition's placed
database and the final SDC. No timing repair has run yet: the place stage of
ORFS only buffers for slew and capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
   * - WNS at SS (ps)
     - -356.2
     - -176.8
   * - TNS at SS (ns)
     - -15.12
     - -11.13
   * - Failing setup endpoints
     - 203
     - 161
   * - Worst hold slack, ideal clocks (ps)
     - 9.1
     - 8.6
   * - Cells after placement, taps included
     - 35,632
     - 35,740
   * - Utilization of the top's rows
     - 24.5%
     - 24.6%

The failing endpoints of run B, by register group::

     44 u_coef_gen.g_tap.g_step.horner_reg
     20 u_estimator.y
     20 u_estimator.x
      9 u_estimator.angle
      8 u_window_queue.threshold_copy
      6 u_detector.energy_product

- The CORDIC stages (``u_estimator.x``, ``y``, ``angle``) and the Horner steps
  (a 16 x 8 product and a sum per stage) are 25 to 30 cells deep at SS and miss
  by 100 to 177 ps before any repair.
- ``threshold_copy`` misses by 163 ps. The queue decides at the west end, next
  to ``bw_data``, while the copy stands by the detector near the middle, and
  the load enable crosses about 300 um through three BUFx6f.
- Paths out of the partitions into the combine tree keep 750 ps or more.
- The tightest path into a partition is ``cd_valid`` to ``samples_in_valid`` of
  ``u_slice_x3``, +30.7 ps: it enters over the middle channel and reaches both
  ends of the strip, and the last wire arrives with 170 ps of slew.

The register file, the window queue and both synchronizers were placed at the
west end, and the spine logic in the spine and the two western channels, so no
region or guide is used.

What was not checked
--------------------

- No clock tree, timing repair, routing, DRC or IR drop. The stacks from M8 to
  the partitions' M5 straps and the M8 to M9 vias use the wider cut pitches,
  but their spacing is judged only by the deck at sign-off.
- The partition views have no clock tree and only a typical view of the SRAMs.
- The partition's scan outputs are tied low, so ``scan_out[31:0]`` of the top is
  not timed until the chains are stitched. ``top-gpl-check`` names them.
- ``signoff run signoff/timing_recovery.toml --early`` on the placed database
  of run B passed lock, placement, sdc, constrained and exceptions (SIGNOFF
  PARTIAL). It notes that the two functional-mode exceptions on the scan ports
  match no path yet, since the partition's scan pins have no arcs before the
  chains are stitched::

      note: no path matches yet, perhaps for want of a macro's Liberty or the scan chains: set_false_path at constraints/timing_recovery.func.sdc:78, set_false_path at constraints/timing_recovery.func.sdc:80
