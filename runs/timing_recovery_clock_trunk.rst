timing_recovery: a clock trunk in place of the stock tree
=========================================================

The stock tree of the eighth run gave 682 ps of latency and 88.7 ps of skew
at SS after routing, and axi_clk landed 39.5 ps after the west-end clk
registers (21.2 ps before them at FF), against 30 ps. Both trunk attempts
below ran the flow's CTS stage (``do-4_1_cts``, 3 threads) on the eighth
run's placed database, with the partition views of that run, and were judged
with placement parasitics after the stage's repair. Nothing here was routed.

First attempt
-------------

A trunk of BUFx16f every 85 to 100 um along the spine, each column tap 709
um and 8 stages from the port, a tap per column for the two partition clk
pins and one for the spine registers, a tap per clock gate, folded trunks of
the same length for the west clk and axi_clk taps, and delay buffers ahead of
the early taps.

.. list-table::
   :header-rows: 1

   * - SS / FF (ps)
     - stock tree
     - first attempt
   * - clk mean latency
     - 665.1 / 447.4
     - 740.2 / 471.9
   * - clk skew, top registers
     - 98.9 / 83.2
     - 175.8 / 133.9
   * - axi_clk minus west clk registers
     - +9.5 / -56.7
     - -1.5 / -6.0
   * - partition internals minus their column's spine registers
     - -63 to -20 / -7 to +28
     - +80 to +168 / +59 to +124
   * - setup out of the partitions, SS
     - -9.8
     - -139.2

The trunk was slower than planned. A stage took about 55 ps at SS against
the 14 ps of the first estimate, so the taps stood 450 ps behind the port.
The accumulate gate's branch came out latest (906 ps) and set the target for
every other tap, and the delay step assumed 14 ps a buffer where a buffer
adds about 25 ps. The trunk was left off.

Second attempt
--------------

The stage delay was measured before anything else. The trunk nets are timed
as clock nets with M5's resistance. A BUFx16f every 89 um takes 53 ps at SS
(40 ps in the cell at 48 ps of input slew, 13 ps in the wire). BUFx24 every
118 um took 73 ps and every 177 um 110 ps, the same 0.6 ps per um, so
stronger and fewer stages do not move the taps. The changes:

- Buffers at the same depth within 10 um are shared (clk trunk from 69 to 38
  buffers).
- The tree builder clones the accumulate gate during its run, and the clone's
  net (97 registers) got no tree, because a net can't be listed for the
  builder before it exists (CTS-0056) and a second call fails (CTS-0065).
  The script gives the clone a root buffer and one buffer per 20 registers,
  and the original gate five buffers ahead of it, whose registers had come out
  129 ps early.
- Every tap is delayed to the partitions, whose internal registers are the
  latest sinks (187 ps of insertion at SS in the view, against about 135 ps
  for a leaf tree below a tap).
- The delay step measures its buffers (24.9 ps at SS and 13.8 ps at FF on a
  chain) and takes the count with the smaller error over both corners.

.. list-table::
   :header-rows: 1

   * - SS / FF (ps)
     - stock tree
     - second attempt
   * - clk mean latency
     - 665 / 447
     - 718 / 452
   * - clk skew, top registers and partition internals
     - 123.3 / 83.2
     - 63.8 / 61.6
   * - axi_clk minus west clk registers
     - +9.5 / -56.7
     - -2.7 / -7.1
   * - axi_clk skew
     - 2.8 / 6.1
     - 48.9 / 27.2
   * - partition internals minus their column's spine registers
     - -63 to -20 / -7 to +28
     - -21 to -6 / +19 to +25
   * - setup into / out of the partitions, SS
     - -10.4 / -9.8
     - +3.0 / +0.4
   * - hold into / out of the partitions, FF
     - +40.3 / -26.1
     - +25.5 / +20.2
   * - hold at the top's input ports, FF
     - 20.5
     - 6.3
   * - CTS stage after repair, setup / hold WNS
     - -10.4 / -34.9
     - +0.4 / -12.8
   * - clock buffers
     - 343
     - 388

The trunk then became the flow's default (``CLOCK_TRUNK``) for the tenth
run. What it left on the eighth run's database:

- A delay buffer adds 1.8 times as much at SS as at FF, and the view's
  insertion delay only 1.4 times, so whole buffers can't hold a partition
  within 20 ps of its column at both corners (column 2 is 6 ps early at SS
  and 25 ps late at FF).
- The register file's settings gate sits under the axi_clk tap without a
  delay of its own, which gives axi_clk 49 ps of skew and the thinner input
  hold at FF.
- The mean latency is 53 ps longer than the stock tree's at SS.

Third attempt: the tenth top run
--------------------------------

The tenth run built the new outline (757.656 x 164.240 um) with the repeater
stations and the second attempt's trunk. After the tree the figures looked
like the trial's:

.. list-table::
   :header-rows: 1

   * - after the tree, SS / FF (ps)
     - ninth run, stock tree
     - tenth run, trunk
   * - clk mean, skew (top registers)
     - 685.1, 110.8 / 458.5, 89.5
     - 721.8, 81.9 / 453.8, 55.5
   * - axi_clk mean minus the west clk registers' mean
     - 
     - +18.8 / +4.9

After global routing the trunk's stages took 70 to 100 ps each at SS with the
global route's parasitics, against 53 ps at placement, and hold repair put 743
buffers into paths at the partitions' outputs, among them the carry chains of
the combine tree. Setup after the repair at global routing was -205.4 ps
(``u_detector.power[35]``), against -64.4 ps in the ninth run with the stock
tree. The worst path, with placement parasitics on the globally routed
database:

::

   Startpoint: u_slice_y2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_combine_line_a.column[59]$_DFF_P_
     753.4 ^ clk_tap_partition_2/Y
    1072.9 v u_slice_y2/sums_line[0] (recovery_slice)
    ... 9 hold buffers among 18 MAJx2 of the carry chain ...
    1996.4   data arrival time
    1790.2 ^ u_combine_line_a.column[59]$_DFF_P_/CLK
    -239.8   slack (VIOLATED)

The partitions' sums launch at the column's partition tap and are captured by
combine registers behind the column's spine tap, five delay buffers and a
three-level leaf tree. Paths from the nearest partitions were then short
against that capture clock, and their hold buffers lengthened the carry chain
that the far partitions' sums also use.

The run was stopped at the start of detailed routing, and the stock tree is
the default again. What a fourth attempt needs: the combine registers on the
partitions' own tap level (or the partition taps delayed with them), and the
trunk's stage delay measured with the global route's parasitics.
