recovery_slice: clock buffer flavours and the SLVT share in the ECO
====================================================================

This run rebuilds the partition from RTL to GDS with the RTL of commit ceec435
and the flow of commit be7969f (``make slice-final``, 8 threads), and runs the
whole sign-off on it (``signoff run signoff/recovery_slice.toml -j 3
--record``). Every stage up to the final report gave the same results as the
second routed run (runs/recovery_slice_second_routed.rst): setup -29.9 ps on
47 endpoints after global routing and repair, 9,212 violations in the first
pass of the detailed route and none at the end. Only the ECO is new.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis (with ABC)
     - 133
   * - Floorplan, scan swap, grid
     - 46
   * - Global placement, chains
     - 152
   * - Repair, detailed placement
     - 46
   * - Clock tree and repair
     - 212
   * - Global route and repair
     - 518
   * - Detailed route
     - 830
   * - Final report and GDS
     - 111
   * - ECO and its final report and GDS
     - 228

Cause and fix
-------------

The flavour repair of the ECO stops at -26.4 ps. Every failing path runs from
the pin register of ``ctrl_offset`` into the interpolator's products, and its
cells are already at their fastest flavour, so the ECO now moves the clock
edges instead. At the ends of the failing paths it tries a slower flavour on
the clock buffer of the capture register and a faster one on that of the
launch register, walking up the tree where a leaf is already at the end of the
range, and keeps a swap only where the worst setup slack rises and hold stays
above 10 ps. The flavour repair runs again after each pass. From ``eco.log``::

   eco clock: clkbuf_leaf_45_clk_regs (capture) BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R, setup -26.4 to -18.0 ps
   eco clock: clkbuf_leaf_76_clk_regs (launch) BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, setup -17.9 to -11.8 ps
   eco clock: clkbuf_3_6_0_clk_regs (capture) BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R, setup -11.9 to -3.7 ps, hold 14.6 to 12.7 ps
   eco clock: clkbuf_3_1_0_clk_regs (launch) BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, setup -1.9 to 4.4 ps
   eco share: 13382 of 47253 cells SLVT (28.32%), 2042 over 24.0%
   eco share: 2042 cells swapped from SLVT to LVT, 11340 SLVT left (24.00%)
   eco after the share: setup 4.4 ps, hold 12.6 ps

The share step then swaps the SLVT cells with the most setup slack to LVT, in
batches that must keep the worst and total slack, until 24% of the cells are
SLVT. Five clock buffers and 2,194 logic cells changed flavour in all, with no
wire moved.

Sign-off
--------

The first run of the command failed only on the pending row of the setup miss,
which no longer fails. With the row removed, the second run gave SIGNOFF PASS,
27 checks passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed run
     - This run
   * - Setup at SS (ps)
     - -26.5
     - +3.2
   * - Hold at FF (ps)
     - +14.6
     - +12.6
   * - Static drop (%)
     - 0.317 VDD, 0.284 VSS
     - 0.336
   * - Placed cells, cell area (um2)
     - 47,253, 5,630
     - 47,253, 5,630
   * - Utilization (sign-off)
     - 50.7%
     - 50.7%
   * - SLVT share of the cells
     - 28.3%
     - 24.0% (``eco.log``)
   * - Power on the workload (mW, estimate)
     - 37.5
     - 37.4
   * - Clock latency, skew, port skew at SS (ps)
     - 238, 20, 8.3
     - 239, 26.2, 13.8
   * - Coverage, lines / branches
     - 100% / 96.2%
     - 100% / 96.2%
   * - Mutants (control)
     - 29/30 (16/20)
     - 29/30 (16/20)

Power, drop and every path through a bank rest on the SRAM models and are
estimates. Hold inside the partition is 12.6 ps at FF, and flat timing reads
hold inside a block a few picoseconds worse than the block alone, so the
margin is thinner than the second run's. The scan shift simulation of the
final netlist (``make sim-scan-slice``) flushed all four chains of 488 flops.
