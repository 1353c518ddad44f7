recovery_slice: the valid's pin register, budgets per port group, strap pairs at row ends
=========================================================================================

This run rebuilds the partition from RTL to GDS with the RTL of commit ceec435
(the valid of the samples gets a pin register of its own), the port budgets
per group of commit 2bea0fe, the strap pairs at every row end of commit
df144cf, and the flow SDC and ECO of commit 6d87ff8 (``make slice-final``, 8
threads), and runs the whole sign-off on it
(``signoff run signoff/recovery_slice.toml -j 6 --record``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 34 (database only)
     - 40,992 cells
   * - Floorplan, scan swap, grid
     - 125
     -
   * - Global placement, chains
     - 448
     -
   * - Repair, detailed placement
     - 121
     -
   * - Clock tree and repair
     - 623
     - setup -13.7 ps (1 endpoint), hold +17.9 ps
   * - Global route and repair
     - 1,459
     - no overflow, setup -29.9 ps (47 endpoints), hold +20.0 ps
   * - Detailed route
     - 2,555
     - 9,212 violations in the first pass, none at the end
   * - Final report and GDS
     - 243
     -
   * - ECO and its final report and GDS
     - 324
     - flavour swaps only, setup -32.4 to -26.4 ps

Two tries were stopped and rebuilt before this one. With the 700 ps input
budget and test_mode and scan_en free in the flow SDC, the paths from rst
through the test bypass to every synchronous reset and from scan_en to every
scan enable failed by up to 110 ps at 1 GHz; repair spent itself on them and
left -88 ps after the clock tree. Those paths only see the shift mode's 10 ns
period, so the flow now holds test_mode low, as the top's flow does, and takes
no setup from scan_en. The ECO's repair also sized four cells up in a last
pass, which would move pins under the wires, and stopped on its own check; it
now runs without that pass.

Sign-off
--------

The first run of the command gave SIGNOFF FAIL with 25 checks passing: the
drop now passes on both rails, and its pending row for VSS had to go. With
that row removed and the setup miss listed, the second run gave SIGNOFF OPEN,
26 checks passing and slack open. The one miss is setup at SS, -26.5 ps on 5 of
4,063 endpoints (TNS -0.039 ns), from the pin register of ``ctrl_offset``
through the coefficient select into the interpolator's products::

   offset[0]$_DFF_P_/QN to u_interpolator.product_quadrature[3][52]$_DFF_P_/D

The pin registers now sit at the pins, which the 700 ps input budget asks for,
so the path into the interpolator is longer than in the first routed run
(where it passed). Flavour swaps alone did not close it, and 28.3% of the
cells are already SLVT (our own count, ``make layout-figures``), over the 25%
that the specification allows.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run
     - This run
   * - Setup at SS (ps)
     - +9.0
     - -26.5
   * - Hold at FF (ps)
     - +8.6
     - +14.6
   * - Static drop VDD / VSS (%)
     - under 0.4 / 0.407
     - 0.317 / 0.284
   * - Cells after synthesis
     - 40,334
     - 40,992
   * - Placed cells, cell area (um2)
     - 45,242, 5,473
     - 47,253, 5,630
   * - Utilization (sign-off)
     - 49.5%
     - 50.7%
   * - SLVT share of the cells
     - 23.6%
     - 28.3%
   * - Power on the workload (mW, estimate)
     - 36.9
     - 37.5
   * - Clock latency, skew, port skew at SS (ps)
     - 239, 20, 10.6
     - 238, 20, 8.3
   * - Coverage, lines / branches
     - 100% / 95.8%
     - 100% / 96.2%
   * - Mutants (control)
     - 29/30 (16/20)
     - 29/30 (16/20)

DRC, LVS, routing, electrical, clocks, crossings, equivalence and the gate-level
simulation pass. Power, drop and every path through a bank rest on the SRAM
models and are estimates.

Not done on this run: the scan shift simulation of the new netlist and the
partition contexts on the new top.
