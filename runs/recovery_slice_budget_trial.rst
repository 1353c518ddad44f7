recovery_slice: a trial of the budgets derived from the routed top
=================================================================

The specification derives one set of partition port budgets from the eight
routed contexts of the seventeenth top (section "Budgets derived from the
routed top"). This trial built the partition against that set to see whether
it closes, and what the raised minimums do to the hold chains on its inputs.

Setup
-----

A clone of commit ``1e4437b`` with the derived set in place of the PORT
BUDGETS section of ``constraints/recovery_slice.func.sdc`` (each group named
once on each side, as the table gives it) ran ``make slice-final
SLICE_CORES=3`` in a build folder of its own, and then ``signoff run
signoff/recovery_slice.toml -j 3`` into a folder of its own. The shift mode's
SDC and the port bars in ``signoff/recovery_slice.toml`` were left as they
are. Everything else is the committed flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed budgets (eighteenth build, as the sixteenth)
     - Trial
   * - hold buffers, tree stage
     - 3,114
     - 1
   * - hold buffers, global route stage
     - 408
     - 475
   * - ECO stage, before
     - setup -91.6, hold +13.4 ps
     - setup -81.2, hold -5.6 ps
   * - ECO stage, after
     - setup +3.2, hold +13.4 ps
     - setup -2.0, hold -5.7 ps
   * - sign-off, setup at SS
     - +0.1 ps
     - -2.0 ps (4 endpoints, ``offset[0]`` into
       ``u_interpolator.product_quadrature[3][52]``)
   * - sign-off, hold at FF, func
     - +16.2 ps
     - -0.6 ps (``halo_west_in[11]``)
   * - sign-off, hold, shift
     - passing
     - -43.2 ps at SS on 17 endpoints (``halo_west2_in[3]``)

At the tree stage the hold repair first inserted 2,626 buffers, stuck at
-13.0 ps on ``halo_west[8]`` against setup, and ended with one buffer in
place (``Inserted 1 hold buffers``). The global route stage then left 325
endpoints with hold to repair where the committed budgets left 159.

Sign-off read ``SIGNOFF FAIL recovery_slice (not signed off): 25 passed;
failed: slack, sdc, record``, with 5,690.6 um2 of cells (5,713.0 in the
sixteenth partition), 194,390 um of wire and DRC passing. The record check
failed only because hold moved from the recorded figure. The other two:

::

   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.001968 ns (at least 0), offset[0]$_DFF_P_/QN to u_interpolator.product_quadrature[3][52]$_DFF_P_/D; 4 of 4383 endpoints miss
           fail hold/func/FF: -0.000579 ns (at least 0), halo_west_in[11] to halo_west[11]$_DFF_P_/D; 1 of 4383 endpoints miss
           fail hold/shift/SS: -0.043222 ns (at least 0), halo_west2_in[3] to g_west2.halo_west2[3]$_DFF_P_/D; 17 of 4383 endpoints miss
   FAIL  sdc          19 of 20 items passed
           fail input_delay/func: halo_west2_in[0], ... : [0.126, 0.7] ns against the mean clock arrival at SS (min at most 0, max at least 0.7); ...

Cause
-----

- The ``sdc`` failure is the partition's own port bar in
  ``signoff/recovery_slice.toml``, an input minimum of at most 0. It states
  the rule that the budgets were built on (an input may change at the clock
  edge), and the trial did not change it. A raised minimum needs that rule
  changed in the specification first.
- The shift mode keeps minimums of 0, and its paths from the west pins are the
  same wires, so the hold chains that the functional minimums removed are
  missing there (-43.2 ps). A raised minimum has to hold in both modes.
- ``halo_west_in`` gets -4 ps and ``samples_in`` -32 ps as minimums, since
  they arrive before the mean clock in ``u_slice_x3`` and ``u_slice_x0``, so
  their chains grow, and the tree stage's repair could not fit them against
  setup. This is the group that the derivation already showed cannot close.
- The setup miss of -2.0 ps lies inside the interpolator, on a path that the
  budgets do not touch. The trial's placement and routing differ from the
  sixteenth build from the tree stage on.

The layout of the trial partition is ``recovery_slice_budget_trial.png``.

Verdict: the derived set does not close the partition. With the input
minimum held at 0 by the specification, the hold chains stay, and they come
from the pin registers' clocks (an early reference register, pin registers on
late leaves and the late derate, together 29.4 ps at FF before the hold
uncertainty and hold time). Clocking the input pin registers ahead of the
partition's mean clock is the change that would shorten them. It was not
tried.
