Release notes
=============

Release 1.0
-----------

Release 1.0 is the burst-mode timing recovery of one PON port as a hard macro
for the chip: ``timing_recovery``, a strip of eight ``recovery_slice``
partitions on a top spine in ASAP7 at 1.0 GHz, with the hand-off files of both
levels. The figures below are those of the latest runs and will be replaced by
the final run's. Each names its run:

- eighth top run: the record "timing_recovery: link registers at their links'
  middles" and its sign-off
- third partition run: the record "recovery_slice: clock buffer flavours and
  the SLVT share in the ECO" and its sign-off

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - RTL of both levels
     - frozen at commit ``ceec435``, four taps, 169 cycles of latency
   * - partition layout
     - flow of commit ``be7969f``, third partition run
   * - top layout
     - flow of commit ``78d0277``, eighth top run
   * - hand-off files of both levels
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of the
       functional and shift modes, and a manifest (``make handoff``)
   * - documents
     - the specification, the interface, the design review, the pin order of
       the north and south edges, the chip integration notes and the run
       records
   * - verification
     - the reference model and its tests, the self-checking testbench with
       coverage and mutants, the four-state reset run and the gate-level scan
       shift of all 35 chains

Sign-off state
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Run
   * - ``recovery_slice``
     - SIGNOFF PASS, 27 checks passing; setup +3.2 ps at SS, hold +12.6 ps
       at FF
     - third partition run
   * - ``timing_recovery``
     - SIGNOFF OPEN, 26 checks passing (among them drc, lvs, levels, clocks
       and routing), electrical, slack and ir open
     - eighth top run

Only SIGNOFF PASS is signed off, so the top is not yet signed off.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - partition outline
     - 12,817 um2 (174.528 x 73.440 um) against 11,700 to 12,300 um2; the
       next run builds 173.664 x 69.120 um (12,004 um2)
     - third partition run
   * - top outline
     - 131,580 um2 (761.112 x 172.880 um) against at most 128,000 um2; the
       new partition gives 757.656 x 164.240 um (124,437 um2)
     - eighth top run
   * - setup at SS
     - -7.7 ps on 3 of 9,272 endpoints (``u_slice_x1/sums_line[19]`` into
       ``u_combine_line_b.column[39]``)
     - eighth top run
   * - hold at FF
     - -2.5 ps on 3 of 9,302 endpoints (``bw_valid`` into
       ``u_window_queue.queue_length[50]``)
     - eighth top run
   * - slew and load
     - 114 pins over the 320 ps limit at SS (36 at TT, 20 at FF), worst 520
       ps; ``place10668/Y`` at 94.74 fF against 92.16 fF
     - eighth top run
   * - static drop of the top
     - VDD 2.629% (18.4 mV) against the top's 2.6% share
     - eighth top run
   * - flat timing over both levels
     - setup -146.4 ps at SS on 41 endpoints, hold -10.8 ps at FF on 19
       endpoints (``make flat-timing``)
     - eighth top run
   * - partition budgets in the eight contexts
     - 38 pins miss at SS (worst -78.2 ps), 91 at FF (worst input hold -35.8
       ps) (``make partition-contexts``)
     - eighth top run
   * - axi_clk against the west-end ``clk`` registers
     - +39.5 ps at SS and -21.2 ps at FF against 30 ps (``make
       top-clock-report``)
     - eighth top run

Limits of the hand-off
~~~~~~~~~~~~~~~~~~~~~~

- The SRAM banks have a typical timing view and a LEF abstract only. Paths
  through them, power (37.4 mW per partition, 318.5 mW for the strip) and the
  static drop are estimates, and the banks are empty cells in both GDS files.
- The drop rests on the bump plan that the integration notes propose.
- The timing views hold ``test_mode`` low, so the reset bypass of the shift
  mode is timed inside the strip only.
- The top's views carry a ``min_clock_tree_path`` on ``clk`` above their
  ``max_clock_tree_path`` at FF (374.5 against 317.3 ps), so the chip balances
  against the register arrivals of the integration notes instead.

Not run
~~~~~~~

- ``make handoff`` on a top routed by the flow. It ran on the saved databases
  of the eighth top run and the third partition run, with the top's SPEF and
  GDS remade from its database, since the run kept neither.
- ``make signoff`` as one target from a clean checkout.
- The top's ECO stage on the routed database.
- ``signoff run --release`` (the release bars) at either level.
- The new outlines and the new clock trunk, which change every outline, pin
  position, clock, power and drop figure above.
- A drop analysis with the chip's own bump map, and DRC and LVS with the
  banks' layout.
