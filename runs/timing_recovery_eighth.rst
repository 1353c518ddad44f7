timing_recovery: link registers at their links' middles
========================================================

This run rebuilds the top of the RTL of commit ceec435 from its floorplan to
GDS with the flow of commit 78d0277 (``make top-final``, 12 threads) on the
same partition views as the seventh run, and runs the whole sign-off on it
(``signoff run signoff/timing_recovery.toml -j 12 --record``). Three fixes
from the seventh run's sign-off (runs/timing_recovery_seventh.rst) are in:

- the 256 link registers and their output inverters move to the row nearest
  the middle of their link before the chains are stitched
  (``link_registers.tcl``; longer side 413.2 um on average before, 358.9 um
  after),
- one VDD strap on M8 runs along each end of the core,
- repair after global routing buffers the test_mode net with its case analysis
  lifted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Global placement, link registers, chains
     - 257
     -
   * - Repair, detailed placement
     - 79
     - setup -1.8 ps (1 endpoint), hold +12.8 ps
   * - Clock tree, far sinks, axi_clk balance, repair
     - 216
     - skew 98.9 ps at SS; 8 sinks moved
   * - Global route and repair
     - 497
     - no overflow, setup +0.1 ps, hold +1.2 ps
   * - Detailed route
     - 2,060
     - 9,572 violations in the first pass, none at the end
   * - Final report, GDS and merge
     - 143
     -

One build stopped before this one with FLW-0990 at the end of global
placement: the timing-driven placer keeps the buffers of its virtual repair,
so no link register's data came straight from a partition pin. The step now
traces the source and the loads through buffers and inverters (commit
78d0277).

Sign-off
--------

SIGNOFF FAIL, 26 checks pass, among them drc (no judged marker in the 278 of
1,386 windows that the deck ran on), lvs, levels, clocks and routing. The
setup miss fell from -80.5 to -7.7 ps and the hold miss from -17.0 to -2.5
ps, both now on other paths, and the VDD drop from 2.965% to 2.629%.
Electrical still fails. With the rows of this record in the pending list, a
second run of the command on the same database
(``signoff run signoff/timing_recovery.toml -j 12 --record``) gave SIGNOFF
OPEN, 26 checks passing and electrical, slack and ir open, with the same
figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Seventh run
     - This run
   * - setup at SS
     - -80.5 ps, 22 endpoints
     - -7.7 ps, 3 endpoints (``u_slice_x1/sums_line[19]`` into
       ``u_combine_line_b.column[39]``)
   * - hold
     - -17.0 ps at SS, -4.1 ps at FF
     - +7.9 ps at SS, -2.5 ps at FF, 3 endpoints (``bw_valid`` into
       ``u_window_queue.queue_length[50]``)
   * - slew at SS
     - 114 pins, worst 1.489 ns (test_mode)
     - 114 pins, worst 0.520 ns (``place11309/A``)
   * - load
     - none over
     - 1 pin, ``place10668/Y`` 94.74 fF (limit 92.16)
   * - VDD drop
     - 2.965%
     - 2.629% (18.4 mV at ``clkbuf_4_8__f_clk_regs``, 397.1, 67.8 um)

The slew misses are now all on long nets that repair buffered at placement
and passed after global routing. ``place11309`` in the channel between y2 and
y3 is driven over 206 um from the spine's east end, and ``place10668`` drives
409 um to ``u_slice_y0``. Extracted, such nets come out up to 1.63 times over
the 320 ps limit, so repair now overfixes slew by 50% and load by 10%
(commit 33a463c). That change stopped the next build at detailed
placement (DPL-0036): with the margins from placement on, repair inserted
1,695 buffers, some over the partitions out of the placer's reach. It was
reverted, and a margin for the repair after global routing alone, which
``grt_pre.tcl`` legalizes with a longer reach, was not tried. The drop's
worst point moved to a clock buffer in the
channel between x1 and x2 next to the spine, 0.03 points over the share.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup / hold at FF (ps)
     - +204.8 / -2.5
   * - Top's placed cells, cell area (um2)
     - 33,595, 4,599
   * - Wire length (um)
     - 627,013
   * - Power on the workload (mW, estimate)
     - 318.5
   * - Clock latency, skew, port skew at SS (ps)
     - 682, 88.7, 27.7
   * - Coverage, lines / branches
     - 99.3% / 96.4%
   * - Mutants (control)
     - 93.3% (100%)

The gate-level scan shift of the top's final netlist with the partition's
(``make sim-scan-top``) flushed all 35 chains. Power, drop and every path
through a bank rest on the SRAM models and are estimates.

Our own checks
--------------

Flat timing over both levels with sign-off's netlists and parasitics
(``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup worst (ps), failing
     - Hold worst (ps), failing
   * - func, SS
     - -146.4, 41
     - +6.1, 0
   * - func, FF
     - +159.2, 0
     - -10.8, 19
   * - shift, SS
     - +771.9, 0
     - +6.1, 0
   * - shift, FF
     - +889.0, 0
     - -10.8, 19

The worst flat path is the group 3 to 0 link into
``u_slice_x0/interp_west[10]``: ``place10608`` drives 76 fF of top wire
unbuffered (230 ps of slew at its output) into the partition, where the
input's own hold buffers add 160 ps. The budgets passed it at the top.

In the eight placed contexts (``make partition-contexts``), 38 pins miss
their group's budget at SS, worst -78.2 ps on ``halo_east_out[53]`` of
``u_slice_y0`` (output) and -77.6 ps on ``rst`` of ``u_slice_y3`` (input),
and 91 at FF, worst input hold -35.8 ps on ``samples_in[39]`` of
``u_slice_x3``.

The routed clock report (``make top-clock-report``) gives 88.7 ps of skew
over the top's 3,642 clk registers at SS. axi_clk reaches its registers 39.5
ps after the mean of the 178 west-end clk registers at SS and 21.2 ps before
it at FF, against the 30 ps that the specification allows; the balance at the
clock tree read -9.5 ps, so routing moved the two trees apart.

Our layout figures (``make layout-figures``) give channels of 9.98 to 10.03
um. ``make handoff`` was not run on this top.
