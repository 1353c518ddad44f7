timing_recovery: prefix difference in the window queue and the clock tree on M5
===============================================================================

This run takes the top through placement, the clock tree and its repair with
the RTL of commit ceec435 and the flow of commit b414716 (``make top-cts``, 8
threads), on the partition views of the routed partition of the fifth run
(the partition's own change in that commit, the valid's pin register, is not
in these views yet).

Window queue
------------

The fifth run's worst path after placement was the pop of the window queue
(-108.2 ps): the head selects a queued start, a 24-bit difference with the
cycle count follows, then the sign or zero test, and the result enables the
threshold copy. Synthesis builds the difference as a ripple chain of MAJ cells
(about 45 ps a bit at SS). A first try computed the compare a cycle early for
every entry into registered flags, which is exact but puts the push from
``bw_valid`` (550 ps input budget) ahead of the difference: it placed at
-359.0 ps, so it was dropped before any further stage. The difference is now a
Sklansky prefix tree. A SAT proof in Yosys showed it equal to ``a - b`` for
every input, and a miter of the module against the one of commit 970abab
passed k-induction at depth 2 with SymbiYosys (a copy with the carry-in flipped
fails at step 4). Both were one-off runs in scratch and are not in the
repository.

The partition's change (the valid's own pin register, the mask after the
registers) was checked the same way on a cut-down miter of the reset and input
register sections of both versions: ``in_word`` is equal from the second
cycle on, by k-induction, and a copy with the valid register reset to one
fails at step 2. A miter of the whole partition did not finish (stopped after
25 minutes in the base case), so that the other outputs are equal rests on
``in_word`` being the only signal that the change touches.

Clock tree
----------

With the platform's estimate of 51 ohm/um for clock wires, the tree builder
buffered the 761 um strip eight to nine deep and left 140 ps of skew over the
top's registers. We built the tree again on the fifth run's placed database,
with repair left out, to find the cause before the next full run:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - clk insertion at SS, min / mean / max (ps)
     - Skew at SS (ps)
   * - flow as in the fifth run
     - 802 / 840 / 942
     - 140.3
   * - ``-balance_levels``
     - 802 / 840 / 942
     - 140.2
   * - clock wires at M5's resistance
     - 702 / 727 / 788
     - 85.8
   * - M5, clusters of 20 within 20 um
     - 683 / 719 / 792
     - 109.4
   * - M6's resistance
     - 659 / 697 / 747
     - 87.2
   * - M5, buffers at most 60 um apart
     - 638 / 668 / 720
     - 81.2

The last line is now the flow's (``cts_pre.tcl``, ``CTS_BUF_DISTANCE``), with
clock nets routed on M5 and above so that the estimate holds. The largest
arrivals are a few link registers of group 3 to 0 (``g_links[1]``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run
     - This run
   * - Cells after synthesis (own logic)
     - 26,183
     - 26,568
   * - WNS at SS after placement (ps)
     - -108.2
     - +4.2 (no failing endpoint)
   * - clk insertion at SS, min / mean / max (ps)
     - 802 / 841 / 942
     - 639 / 666 / 729
   * - clk skew at SS over the top's registers (ps)
     - 140.3
     - 89.9
   * - axi_clk against the west clk registers (ps)
     - +3.6
     - +8.0
   * - WNS at SS after the clock tree and repair (ps)
     - -89.7
     - -67.4 (``u_slice_y3/samples_in_valid``)
   * - Worst hold after the clock tree and repair (ps)
     - -62.4
     - -37.3 (``u_window_queue.armed``)

The worst setup path is the ``cd_valid`` broadcast, which the partition's own
change removes once its views are written from the new partition. Hold repair
ended at -37.3 ps with -0.18 ns of hold TNS, the worst into
``u_window_queue.armed``.

Global routing
--------------

The first try of global routing stopped in its repair: buffers that repair
put at the middle of long nets across the partitions had no row within the
detailed placer's default reach (DPL-0036, 8 instances). The flow now
legalizes each repair with a longer reach (``grt_pre.tcl``), and the stage then
ran through in 973 s with no overflow. Repair ended at -138.9 ps setup on 7
endpoints, all on partition pins: the group 3 to 0 link into
``u_slice_y0/halo_west2_in[4]`` (-138.9 and -70.1 ps) and the ``cd_valid``
broadcast (-51.5 ps), with the CORDIC next at -46.2 ps. Hold was met with the
20 ps margin.

With the new partition
----------------------

The same flow on the views of the second routed partition
(runs/recovery_slice_second_routed.rst), written with test_mode held low
(``make top-final``, flow of this landing), placed at -6.7 ps with one failing
endpoint (``u_axi_regs.miss_count[31]``). A first try wrote the views with
test_mode free, and the arc of each partition's ``rst`` then held the test
bypass to every synchronous reset (295 ps of setup), which missed by 101.6 ps
at placement; the bypass only runs in the shift mode's 10 ns period, so the
views now leave test_mode low.

After the clock tree and its repair this run reads -31.2 ps setup at SS on 6
endpoints, the worst the ``cd_valid`` broadcast into ``u_slice_y3``: with the
partition's arc now that of one flop, what remains is the top's own wire from
the pin to the east end. The tree has 220.0 ps of skew over the top's
registers at SS (598 / 662 / 818 ps), against 89.9 ps on the earlier views,
the late end being a few registers of ``u_axi_regs``, and hold repair left
-88.3 ps at ``u_axi_regs.drop_count[25]`` (scan input). Neither cause was
found before that landing.

Both come from one register. The tree builder hung
``u_axi_regs.drop_count[25]``, placed in the west region at (13.2, 125.0) um,
on the leaf ``clkbuf_leaf_64_clk_regs`` at (205.7, 139.9) um, and the clock
net repair then put a buffer (``wire12277``) halfway along the 190 um wire.
The register's clock arrives at 817.8 ps at SS, 90 ps after any other, and
its scan input from ``burst_count[25]`` on a near leaf misses hold. In a
scratch copy of the clock tree database, moving that one sink onto the
nearest leaf (``clkbuf_leaf_63_clk_regs``, 3.4 um away) and removing the
buffer gave:

.. list-table::
   :header-rows: 1

   * - clk at the top's registers
     - SS min / mean / max (ps)
     - SS skew (ps)
     - FF skew (ps)
   * - as built
     - 597.7 / 661.8 / 817.8
     - 220.0
     - 166.4
   * - far sink moved
     - 597.7 / 661.8 / 728.2
     - 130.5
     - 83.2

The flow does not yet move such sinks; the routed tops of this landing carry
the 220 ps tree.

Global routing then ran in 788 s with no overflow (M2 27.3%, M4 30.9%, M6
21.8% in use). Its repair ended at -43.0 ps setup on 2 endpoints, both the
group 3 to 0 link into ``u_slice_y0/halo_west2_in[5]``, and met hold with its
20 ps margin (196 buffers), so the register file's hold miss after the tree
is repaired there. The run was in detailed routing at the landing.
