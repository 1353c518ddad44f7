recovery_slice: scan, clock tree, routing, ECO and sign-off
===========================================================

This run takes the partition from RTL to GDS with scan, a clock tree and
routing, repairs its last setup miss by an ECO, and runs the whole sign-off.
The flow is that of commit bad04a7 (8 threads); the ECO stage is that of
commit ac3e02c and later, run by hand with the same settings as
``make slice-eco``, since the chains were meanwhile reordered by clock gate
(a change that the partition has not been rebuilt with). The RTL of the
partition is unchanged since commit a23decc.

.. code-block:: sh

   make slice-final
   signoff run signoff/recovery_slice.toml -j 6 --record

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis (Yosys and database)
     - 356
     - 40,334 cells, 1,950 flops
   * - Floorplan, scan swap, grid
     - 114
     - 1,950 flops to SDFH
   * - Global placement, chains
     - 409
     - 4 chains of 487 to 488 flops
   * - Repair, detailed placement
     - 84
     -
   * - Clock tree and repair
     - 289
     - setup +34 ps, 2,595 hold buffers
   * - Global route and repair
     - 2,762
     - no overflow, setup -2.7 ps, 419 hold buffers
   * - Detailed route
     - 2,263
     - 9,171, 956, 529, 5 and 0 violations in five passes
   * - Final report and GDS
     - 223
     -
   * - ECO and its final report and GDS
     - 262
     - 3 cells to SLVT, setup -25.4 to +9.0 ps

Repair after global routing took 2,492 s: about 1,600 setup passes over all
339 failing endpoints, then 140 hold passes at the SRAM write-data pins,
whose hold time is about 50 ps at every corner (from -57.5 ps to +20.0 ps,
one buffer and a legalization in each pass). The log does not split the time
between the two.

Sign-off before the ECO found two setup misses at SS, both in the partials'
pair sums, whose adders synthesis had made ripple chains::

   Endpoint: u_partials.pair[3][15]$_SDFF_PP0_
   -0.0254   slack (VIOLATED)

The ECO (``flow/common/eco.tcl``) extracts the routed block, runs repair with
flavour swaps only, and applies the swaps to a second copy of the database.
Its first form also resized cells, added 6 hold buffers and routed the 22
touched nets again with an incremental global route and ``detailed_route``; in
a fresh session the detailed router took up every net over the old wires
(449,216 violations at 30% of its first pass) and was stopped.
Its first version applied them in the session itself, and the global router,
which must be in incremental mode for a swap not to crash, ripped the wires
of the ten nets on the swapped cells when it left that mode. Sign-off's trace
showed the ten opens, and the second version keeps every wire.

.. list-table:: Sign-off of the routed partition after the ECO
   :header-rows: 1

   * - Figure
     - Value
   * - Verdict
     - SIGNOFF OPEN: 26 checks pass, ``ir`` open
   * - Setup slack, func, SS
     - +9.0 ps
   * - Hold slack, func, FF
     - +8.6 ps
   * - Setup and hold slack, shift, SS and FF
     - +4,090 ps and +9.4 ps
   * - Clock latency at SS, skew, port register skew
     - 239 ps, 20 ps, 10.6 ps
   * - Placed cells, cell area
     - 45,242, 5,473 um2
   * - Utilization (cells, taps and macros over the core)
     - 49.5%
   * - SLVT share (own script)
     - 23.6% of the cells, 24.8% of the cell area
   * - Power, sustained workload at 1 GHz, TT
     - 36.9 mW (17.1 mW in the two SRAM banks, an estimate)
   * - Static IR drop on VSS
     - 0.407% against 0.4% (open)
   * - DRC, LVS, routing
     - clean (10,031 markers in 10 rules that stock blocks break too)
   * - Coverage, mutants
     - 100% lines, 95.8% branches; 29 of 30 mutants, 16 of 20 in control

Not done here: the drop on VSS is 2.85 mV at a clock delay buffer beside the
east SRAM bank, where the M5 straps stop at the banks; the grid has not been
changed. The power and IR figures rest on the banks' Liberty and the
specification's 3 mW per bank, so they are estimates, as are the bank delays
(typical view with 10% derates).
