timing_recovery: pipelined CORDIC and weight table
==================================================

The first placement of the top missed 1 GHz at SS by 176.8 ps, before any
repair, in two spine units: the CORDIC, which ran its 16 iterations on one
stage with variable shifts, and the coefficient generator, whose Horner steps
each held a 16 x 8 multiply and an add. This run changes both and places the
top again with ``make top-place`` (6 threads), on the same partition views.

- The CORDIC is now eight stages with fixed shifts, two iterations each, with
  the half-turn flip folded into the first iteration. Each add or subtract
  computes both directions and the sign of ``y`` picks one.
- The weights depend on the 8-bit ``mu`` alone. A constant function runs the
  Horner arithmetic for all 256 values at elaboration, and the first stage
  looks the weights up. The other stages only delay them, so the set reaches
  the partitions in the same cycle as before.

Both units are cycle for cycle the same at the ports: the testbench passes
through ``signoff run --only lock,design,bench`` with the same figures (phase
latency 23, loop latency 18), and the model's 44 tests pass. The table made the
flow's memory guard stop synthesis, so ``SYNTH_MEMORY_MAX_BITS`` is raised to
16,384 for the top, with its reason in the configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - WNS at SS (ps)
     - -176.8
     - -66.5
   * - TNS at SS (ns)
     - -11.13
     - -1.52
   * - Failing setup endpoints
     - 161
     - 50
   * - Worst hold slack, ideal clocks (ps)
     - 8.6
     - 9.2
   * - Top's own cells after synthesis
     - 24,935
     - 26,183
   * - Top's own area after synthesis (um2)
     - 3,380
     - 3,520
   * - Flip-flops
     - 3,448
     - 3,703
   * - SLVT share after synthesis
     - 16%
     - 18%

All 50 failing endpoints are now registers of the fourth CORDIC stage::

   u_estimator.g_stage[3].stage_reg[12]$_DFF_P_/D  954.20 1020.66  -66.46 (VIOLATED)
   u_estimator.g_stage[3].stage_reg[14]$_DFF_P_/D  953.93 1019.60  -65.67 (VIOLATED)

The threshold-copy path of the first placement no longer fails. No setup
repair has run yet (the ORFS place stage buffers only for slew and load), and
the figures still rest on partition views without a clock tree and on the
banks' typical view, so they are estimates. The clock tree, repair and routing
are the next runs.
