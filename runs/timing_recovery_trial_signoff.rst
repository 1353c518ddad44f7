timing_recovery: first routed top and its full sign-off
=======================================================

This run took the fifth run's clock tree database (flow of commit 4ad09bf, RTL
of commit 970abab, views of the routed partition of commit bad04a7) through
global and detailed routing, the final report and GDS, so that every class of
violation at the top is known before the flow is final. It ran the stock
stages by hand at 8 threads in a variant of its own, with
``SKIP_INCREMENTAL_REPAIR=1`` (no repair after global routing, since that
repair had run for over an hour in the fifth run) and
``GDS_ALLOW_EMPTY=recovery_slice``. The command then ran whole on a checkout of
commit 970abab with these results (``signoff run signoff/timing_recovery.toml
-j 8``).

Routing
-------

Global routing had no overflow. Detailed routing took 1 h 56 min and ended
with no violation, after 9,409 violations in the first pass, most of them on
M2 in the spine (end-of-line keep-out 2,667, recheck 1,953, short 948). The
wire length is 621,581 um.

Two faults of the flow showed before any check could run, and both are mended
in the flow now:

- The axi_clk balance buffers and their nets had the same names
  (``axi_clk_balance_N``), which Yosys refuses in the written netlist. The nets
  are now ``axi_clk_balance_net_N``. For this run the nets were renamed in the
  database by an odb script in scratch.
- The top's GDS holds empty partition cells, and sign-off's LVS compares them
  with the partition's own GDS ("recovery_slice is not drawn as in its
  library"). ``make top-final`` now merges the partition's GDS into the top's
  (``scripts/merge_gds.py``), which this run's GDS got by the same script.

Sign-off
--------

SIGNOFF FAIL, 21 checks pass. The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and state
   * - structure
     - 4 constant outputs, 29 unread inputs
     - the AXI responses are always OKAY, and the descriptor tag and unused
       write data and strobes are not read; now listed under ``[[allow]]``
   * - crossings
     - 34 crossings unlisted
     - the two reset synchronizers and the partitions' scan inputs; now
       listed under ``[[crossing]]``
   * - slack
     - setup -161.7 ps (CORDIC stage), 244 endpoints; hold -73.0 ps at SS, -7.5
       ps at FF
     - no repair after global routing in this run
   * - electrical
     - 211 pins over the 320 ps slew limit, worst 1.16 ns
     - long nets across the partitions, unbuffered for the same reason
   * - clocks
     - one clock pin at 84.2 ps of slew at TT (limit 60)
     - a leaf of the CORDIC's gated clock
   * - ir
     - VSS 7.11% (49.8 mV at ``u_slice_y2``, budget 2.6%); VDD not analysed
     - VDD: the feed points of the top row lay 0.4 um above the end of the M9
       straps, which stop at the core's edge (fixed in
       ``scripts/power_sources.tcl``). VSS: the grid above the partitions is too
       weak, open
   * - drc
     - M6.W.2, 541 markers in 278 of 1,386 windows
     - M6 pads of the M5 to M8 via stacks are as tall as the 0.8 um M8 straps,
       over the 640 nm maximum width; open
   * - levels
     - OPEN
     - the partition's own run was OPEN (its IR drop)
   * - record
     - no row
     - the run was not recorded, since it is not of the current commit

Passing: lock, design, size, grid, placement, parasitics, corners, macros,
equiv, bench, coverage, power (314 mW, estimate), gatesim, lvs, exceptions,
constrained, sdc, rtl, mutants, goals; antenna, frozen, rebuilt and faults do
not apply. The figures rest on the partition's abstract and timing views and
on the SRAM models, so power, drop and the timing through the partitions are
estimates.

Flat timing
-----------

Flat timing over both levels (``make flat-timing`` with CHECKS_SIGNOFF on this
run's sign-off outputs and those of its own partition, extracted parasitics,
propagated clocks) agrees with the top's sign-off on the worst paths:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup worst (ps)
     - Failing
     - Hold worst (ps)
     - Failing
   * - func, SS
     - -163.5
     - 364
     - -73.0
     - 40
   * - func, FF
     - +146.0
     - 0
     - -9.2
     - 24
   * - shift, SS
     - +760.7
     - 0
     - -73.0
     - 40
   * - shift, FF
     - +886.0
     - 0
     - -9.2
     - 24

Of the setup misses at SS, 217 lie in the top, 128 end on a partition (worst
-90.0 ps) and 19 start in one (worst -121.3 ps); none lies inside a partition
or runs between two. The hold misses are in the top but for three at FF into a
partition (worst -1.5 ps). Flat timing counts 364 failing setup endpoints at
SS where the top's sign-off, timed through the partition views, counted 244.
All rest on a top without repair after global routing.

Not done on this run: the scan shift simulation of the routed top and the
top's own ECO.
