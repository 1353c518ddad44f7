timing_recovery: the new outline, routed and signed off with the stock tree
===========================================================================

Flow of commit e2afb59, on the partition of the fourth partition run after
its reroute. The strip is 757.656 x 164.240 um (124,437 um2), with repeater
stations on the long nets, the stock clock tree, a margin of 20% on slew and
10% on load for the repair after global routing, and the new ECO stage of
flavour swaps on the routed database.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - repeater stations
     - 1,368 BUFx4 on 780 nets, every 150.3 um
   * - placement (ideal clocks)
     - WNS -4.1 ps, hold +12.8 ps; repair found 3 slew violations
   * - clock tree (stock)
     - clk skew 93.0 ps at SS and 73.0 ps at FF; axi_clk 12.5 ps before the
       west-end clk registers at SS and 70.2 ps before them at FF
   * - global routing, repair with the margin
     - 335 slew violations, 578 buffers in 332 nets; setup -75.5 ps after
       repair (``u_slice_y3/rst``); hold repair stopped after 10 buffers at
       -32.6 ps against its 20 ps margin
   * - detailed routing
     - 2,615 s at 12 threads, no violation left
   * - ECO (its own session, both corners)
     - setup -111.9 ps before, -16.0 ps after the flavour repair, +1.8 ps
       after the clock buffers; 216 cells swapped; SLVT 14.19% (5,232 of
       36,869 cells)

Sign-off
--------

The first run of the command gave SIGNOFF FAIL with 24 checks passing.

::

   FAIL  electrical   7 of 14 items passed
           fail slew/func/SS: 35 pins over; worst repeater_131/A 0.7833 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed
           fail setup/func/SS: -0.046405 ns (at least 0), bw_data[29] to u_window_queue.queue_length[21]$_DFFE_PP_/D; 161 of 9272 endpoints miss
           fail hold/func/FF: -0.006501 ns (at least 0), u_detector.im_high_square[12]$_DFF_P_/QN to u_detector.im_square[31]$_DFF_P_/D; 6 of 9302 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.056015 ns (at most 0.05), u_valid_delay.stages[168]$_SDFF_PP0_/CLK at 0.6371, mean 0.6931
   OPEN  ir           1 of 2 items passed
           error drop/VDD: power.sources: ['M9', 15.7, 163.44] lies on no wire of VDD

With the bump plan written again and the pending list brought to this run,
a second run of the command with ``--record`` gave SIGNOFF OPEN, 26 checks
passing (drc, lvs, levels, goals and ir among them) and slack, clocks and
electrical open, and renewed the recorded figures.

The drop check of the first run read the bump plan of the old outline, since
``signoff/timing_recovery.power.toml`` is written by ``make
top-power-sources`` from the floorplan and had not been written again. With
the new plan the drop on VDD is 2.517% (17.6 mV, estimate), within the top's
2.6% share. The outline goal (124,437 um2 against at most 128,000), the load
limits and the drop now pass, and their pending rows are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth run (old outline)
     - This run
   * - Die (um2)
     - 131,580
     - 124,437
   * - Setup, SS
     - -7.7 ps, 3 endpoints
     - -46.4 ps, 161 endpoints
   * - Hold, FF
     - -2.5 ps, 3 endpoints
     - -6.5 ps, 6 endpoints
   * - Pins over the slew limit at SS, worst
     - 114, 520 ps
     - 35, 783 ps
   * - Loads over the limit
     - 1
     - 0
   * - Static drop on VDD (estimate)
     - 2.629%
     - 2.517%
   * - Port skew at SS
     - within 50 ps
     - 56.0 ps
   * - DRC, LVS
     - clean
     - clean
   * - Clock skew, latency at SS (sign-off)
     - 
     - 199.6 ps, 693.1 ps
   * - Power on the workload (estimate)
     - 318.5 mW
     - 326.2 mW

Causes
------

- The worst slew pins are repeater inputs (``repeater_131/A``,
  ``repeater_510/A``). The stations take the next spine row in turn, so a
  station can land one row off its net's straight path, and detailed
  placement moved some further; the nets between stations then run longer than
  the 150 um pitch.
- The setup miss is at the window queue's inputs from the ``bw_data`` port,
  which the repair after global routing left with 75.5 ps to go elsewhere.
- The hold misses are inside the detector, where repair after global routing
  stopped after 10 buffers.
- The port skew miss is one register of the valid delay line at the spine's
  west end, 56 ps ahead of the mean of the port registers.

The gate-level scan shift of the final netlists (``make sim-scan-slice
sim-scan-top``) flushed the partition's four chains of 527 and 528 flops and
all 35 chains of the top.

Flat timing
-----------

``make flat-timing`` times both levels flat, with sign-off's extracted
parasitics of each level, one session per mode and corner:

::

   mode   corner  setup worst      setup tns  failing   hold worst       hold tns  failing
   func   fast          172.3            0.0        0        -10.8          -33.9        7
   func   slow          -41.7        -1948.3      162         20.4            0.0        0
   shift  fast          885.0            0.0        0        -10.8          -33.9        7
   shift  slow          750.2            0.0        0         20.4            0.0        0

.. list-table::
   :header-rows: 1

   * - Crossing
     - Failing setup endpoints at SS, worst (ps)
     - Failing hold endpoints at FF, worst (ps)
   * - inside the top
     - 141, -20.2
     - 5, -6.5
   * - inside a partition
     - 2, -1.6
     - 0
   * - top into a partition
     - 16, -41.7
     - 0
   * - partition into the top
     - 3, -16.9
     - 2, -10.8 (``u_combine_corr_re.column[59]``)
   * - partition to partition
     - 0
     - 0

On the eighth run flat setup read -146.4 ps on the group 3 to 0 link, 139 ps
worse than the hierarchical sign-off, because an unbuffered 76 fF top net
drove the partition's input with a slew beyond the view's tables and through
the partition's input hold buffers. The repeater stations buffer that net, and
flat and hierarchical setup now differ by less than 5 ps at the worst
endpoint. Flat hold at FF reads 4.3 ps worse than sign-off's on a path from a
partition's partial sums into a combine register, which the partition's fast
view does not show.

Mutants at the top
------------------

The top's mutant run keeps 28 of 30 (control 20 of 20). The two survivors are
equivalent at the top's ports in functional mode:

- Mutant 7 makes ``primed`` of the delay line in ``u_slice_y1`` compare the
  write pointer with 161 instead of 160, so slot 0 is read as zero one cycle
  later. Slot 0 is written in the first cycle after reset from the input
  register, which the same reset clears together with ``in_valid``, so the word
  in slot 0 is zero in every input sequence, with or without ``test_mode``, and
  the mutant replaces zero with zero. The equivalence proof could not show it
  because the register-file instance is cut out and its read data is free.
  A build with ``primed`` late in all eight partitions passed every bench run,
  ``first_word`` included.
- Mutant 20 drops the carry into bit 18 of the adder for ``x + (y>>>9)`` in
  stage 4, iteration 9 of the estimator's CORDIC. That changes ``x`` only when
  the sum reaches 2^18 = 262,144 with both operands non-negative. Per cycle the
  combined partials are bounded by 2 x 8 x 32,768 and 2 x 16 x 32,768, so
  their magnitude is at most 1,172,344, and after 128 cycles and the shift by
  10, at most 146,545. After nine iterations the worst case of
  ``x9 + (y9>>>9)`` is 1.6468 x 146,545 plus rounding, about 241,350, and a
  sweep of the iterations gave at most 241,327. This holds in functional mode,
  where the accumulation stops after 128 cycles; with ``scan_en`` high the
  gates stay open and the specification defines no function.
