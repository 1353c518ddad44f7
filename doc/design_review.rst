Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. The first
table holds the findings that could be shown, with the fix that the
specification now carries. The second holds the cases of a second reading of
the plan, and the third the review of the amended plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At six taps an output needs six samples from the west. Relaying two of
       them through the west neighbour costs a pin register out and one in, so
       they arrive two cycles after the direct ones, and no fixed delay aligns
       both.
     - serious
     - ``halo_east_out`` carries only the partition's own word. A second port,
       ``halo_west2_in``, takes the newest ``TAPS-3`` samples of the partition
       two groups west directly, and links from a higher group to a lower one
       pass one top register.
     - ``test_halo_matches_stream`` at TAPS 3 to 6; every bench run compares
       with the model bit for bit
   * - R2
     - Keeping only three of the four cross-term pairs of a partition leaves the
       stationary part of ``Re{conj(x(n)) x(n+1)}`` in the spectral-line sum.
       A noise-free check gave -0.23 symbol of error at offsets of 0 and 0.125
       symbol.
     - serious
     - All pairs are kept. Each partition takes its west neighbour's newest
       live sample on ``live_west_in``, and group 0 takes group 3's of the
       previous cycle through a top register.
     - ``test_initial_phase_is_unbiased`` (roll-offs 0.1, 0.2, 0.5); bench
       checks of each load's phase against the model
   * - R3
     - With the phase held modulo one symbol, an initial phase of 1.99 samples
       and a loop step of +0.02 wrap to 0.01, and the equalizer receives one
       symbol twice.
     - serious
     - The accumulator covers [0, 3) samples with ``b`` in {0, 1, 2}, the
       initial phase is placed in [0.5, 2.5), and the accumulator saturates at
       its ends with the integrator held.
     - bench run ``acquire_edges``; ``test_phases_near_the_ends_do_not_wrap``,
       ``test_accumulator_saturates_with_integrator_held``
   * - R4
     - A pending initial set applied by strobe was overwritten by sets computed
       from the previous burst for five more cycles, and Gardner errors of the
       previous burst's tail reached the filter up to eight cycles later.
     - moderate
     - No pending register. The accumulator takes the new phase and the
       integrator clears so that the set reaches the partitions with the
       burst's first sample, and errors computed with older sets are held off.
     - bench run ``back_to_back`` at the shortest guard, checked sample by
       sample
   * - R5
     - AXI masters hold their valids low in reset, so a clock gate enabled by
       traffic stays shut and its registers never see the synchronous reset.
     - serious
     - The clock-gate wrapper ORs its domain's reset into the enable. AXI
       handshake registers are not gated.
     - bench runs ``core_reset`` and ``axi_reset``; the four-state Icarus run
       ``make sim-reset-x`` (no control output unknown after reset, through
       a write, a burst and a read of every register; it fails without the
       reset in the clock-gate enable)
   * - R6
     - With the delay and the gains in ``axi_clk`` registers, an AXI reset alone
       in mid-burst moves the read pointer, and the equalizer receives repeated
       samples marked valid.
     - serious
     - The replay delay is a design constant. The core keeps ``clk``-domain
       copies of the settings, reset by ``rst_n`` alone.
     - bench run ``axi_reset`` (output checked bit for bit) and ``registers``
   * - R7
     - A detection in the last cycle of a window holds the single estimator
       for 127 cycles into an abutting window, whose burst is lost. A
       descriptor whose start has passed waits for the counter to wrap.
     - moderate
     - A window that opens takes the estimator, and a running estimate is
       abandoned and counted as a miss. Starts are compared by signed
       difference.
     - bench run ``late_detect``
   * - R8
     - 25,000 cells at 0.11 um2 and two SRAMs already fill 53% of 120 x 52 um
       before scan, and scan and routing bring it to 64 to 71%.
     - serious
     - The 53% is measured on the routed partition. The first outline is the
       first synthesis's area plus 20% and is corrected until RTL freeze.
     - ``scripts/check_floorplan_slice.tcl`` on every placed partition
   * - R9
     - The west-end ``clk`` registers carry the trunk to the centre and back
       plus the partition insertion, about 450 ps, against 60 to 100 ps for a
       local ``axi_clk`` tree, so cross-domain setup drops to about 650 ps
       and hold needs about 2,000 buffers at FF.
     - moderate
     - ``axi_clk`` is rooted beside ``clk`` and balanced to the west-end
       ``clk`` registers within 30 ps.
     - sign-off timing in ``func`` at both corners and the flat timing run,
       after the clock trees (not run yet)
   * - R10
     - At 1.7 to 2.4 W/mm2, one source point per bump at 50 um gives 2.9 to
       4.0% of drop, above the top's share.
     - moderate
     - The partition takes 0.4% and the top 2.6%. IR runs feed pad-sized
       source regions at a 50 um pitch per rail, with each partition's power
       from the sustained workload.
     - sign-off ``ir`` at both levels (not run yet)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - On the periodic preamble ``- + + + - - + +``, keeping only the Gardner
       terms of midpoints ``4g+1`` counts three equal-symbol pairs, whose terms
       have a negative slope, so the sum has the wrong sign at the correct phase
       and the loop pushes a correct initial phase towards its limit. A burst
       one symbol later sees the opposite sign.
     - serious
     - Each partition also takes its west neighbour's last two outputs on
       ``interp_west_in`` and sums the terms of both its midpoints, so every
       midpoint of the strip counts once. Two more register stages make the
       loop 18 of 20 cycles.
     - ``test_gardner_needs_every_midpoint``; bench run ``loop_step``
   * - S2
     - Settings loaded only while no window is open and no burst is in the
       delay line never load when bursts follow each other at less than about
       150 cycles, so a written threshold reads back but is never used.
     - serious
     - The threshold is copied when each window opens and the loop gains when
       the accumulator takes an initial phase.
     - bench run ``registers`` (writes land on window-open edges under
       continuous windows)
   * - S3
     - ``|C|^2 / E^2`` is not bounded by 1 when the energy changes inside the
       sums. After a loud burst, the cross term of noise and the loud tail
       reaches a ratio of 0.78, above that of a real preamble at 5 dB SNR.
     - serious
     - The detector compares ``|C|^2`` with ``T * E(t) * E(t-1)``, which the
       Cauchy-Schwarz inequality bounds by 1.
     - ``test_power_never_exceeds_product``,
       ``test_loud_burst_then_noise_stays_below_threshold``; bench run
       ``loud_noise``
   * - S4
     - A core reset alone restarts the cycle counter while the MAC keeps its
       time base, so a descriptor on the old time base waits up to 8.4 ms and
       three more block the queue.
     - serious
     - After its reset the core stays disarmed until software writes ENABLE
       again, which it does after realigning the scheduler to the new counter.
       While disarmed it takes and drops descriptors (see A6).
     - bench run ``core_reset`` (a descriptor held across the reset is dropped)

Amended plan
------------

The amended plan (both Gardner midpoints, the interpolated-sample links, the new
detector ratio, settings copied per window, the arming rule, the delay sized
for an assumed lag) had the same kind of review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Floor shifts of a negative correlation sum and of a small energy break
       the Cauchy-Schwarz bound. A lone sample pair gives ``P = 1`` and
       ``Q = 0``, so the detector fires in a near-silent guard at any threshold.
     - moderate
     - Correlation magnitudes truncate and energies round up, so ``P <= Q``.
     - ``test_near_silent_input_never_fires``,
       ``test_power_never_exceeds_product``; bench run ``loud_noise``
   * - A2
     - The threshold enters the compare pipeline three cycles before the
       decision, so the first decisions of a window used the previous copy.
     - moderate
     - Window opening is evaluated three cycles ahead and its state is carried
       to the decision.
     - bench run ``registers``
   * - A3
     - After the gate opens, decisions and the estimate used partials held
       from long before, and a re-issued descriptor could fire on a held
       preamble word.
     - moderate
     - Partials of input cycles that were not computed are zeroed in the
       spine. A lead time of 20 cycles is stated.
     - bench run ``late_detect`` (descriptor whose start has passed)
   * - A4
     - The valid delay took ``cd_valid`` two cycles before the partitions left
       reset, so ``eq_valid`` marked words that were never taken.
     - moderate
     - The valid delay's input is held low until the partitions leave reset.
     - bench run ``core_reset`` (a descriptor held across the reset is dropped)
   * - A5
     - Reads of never-written slots of the delay line are unknown, so a burst
       detected soon after reset fed unknown errors into the loop and every
       later output was unknown.
     - moderate
     - ``rd`` reads zero until the read pointer reaches the first written slot.
     - bench run ``core_reset``; the four-state Icarus run does not reach the
       case, since its idle phase fills the delay line with zeros first
   * - A6
     - A descriptor held on the port across a core reset was taken on the old
       time base once ENABLE was written, and blocked the queue for 4 ms.
     - moderate
     - While disarmed and out of reset, the core takes and drops descriptors
       and counts them.
     - bench run ``core_reset``
   * - A7
     - An AXI reset between a burst's detection and its phase load replaced the
       gains of that burst.
     - minor
     - The gains are copied when the window opens and apply from its load.
     - bench run ``axi_reset``
   * - A8
     - Group 0's first Gardner term after a load uses samples of the previous
       input cycle made with the old set.
     - minor
     - The loop's first updates come one cycle later.
     - ``test_first_updates_after_load``; bench comparison with the model
   * - A9
     - The detection lag at the default threshold is two cycles, not one, since
       the ratio is exactly 1/2 after one pair and the compare is strict.
     - minor
     - Text corrected.
     - none needed
   * - A10
     - For odd tap counts the idle phase of 1.0 sample is not a pure delay.
     - minor
     - The idle phase is ``2 - K`` samples.
     - model at TAPS 3 to 6 (the idle set is a pure delay)
   * - A11
     - A window opening in the cycle of a phase load had no stated outcome.
     - minor
     - Only an estimate still accumulating is abandoned, so the load wins.
     - collision table in the interface
   * - A12
     - A window opened shortly after a short burst abandoned an estimate whose
       accumulation had ended.
     - minor
     - Same fix as A11.
     - bench run ``back_to_back``
   * - A13
     - An ENABLE write taken while the core is in reset had no stated outcome.
     - minor
     - Arming needs the write's handshake out of reset; the case is in the
       collision table.
     - bench run ``core_reset``

Partition budgets per port group
--------------------------------

The budgets per port group and the pin register of the samples' valid were
reviewed in the same way, from the requirements, the plan and the changed
section of the specification alone, with cases worked in ps and um. The
reviewer found the valid change sound (both pin registers take the same edge,
and loop and phase latencies stay as they were). Most findings hold and stay
open until the top of the current RTL is routed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The partial sums need 858 ps outside and get 800, so the two levels
       together take 1,058 ps of the cycle. Only a later clock at the combine
       registers covers it, which the partition's own checks do not see.
     - serious
     - Open. The combine could register column pairs in the spine (about
       320 ps outside), which is an RTL change after the freeze and needs a
       failing flat path first.
     - flat timing of the routed top (not yet run on this RTL)
   * - B2
     - The placed figures were taken with ideal clocks and leave 10 to 49 ps
       in four groups, less than the clock's on-chip variation between the
       spine and a column (about 25 ps).
     - serious
     - Open. Measure the contexts again on the routed top with its clock tree.
     - ``make partition-contexts`` on sign-off's outputs
   * - B3
     - The placed figures are two to four times what the floorplan and the
       wire model give (690 against 310 ps for ``ctrl_*``), which points at
       the top's buffering and pin order, not at the budgets.
     - moderate
     - Open, together with B2.
     - as B2
   * - B4
     - Minimum delays of zero on both sides leave a receiving partition about
       15 ps of late clock for hold at FF, while the text quotes 405 ps of skew
       for setup only.
     - moderate
     - Open. The skew allowance for hold is to be stated and checked at the top.
     - flat hold of the routed top
   * - B5
     - ``samples_out_valid`` would be unconstrained, and ``interp_east_out``
       matches no port of the plan.
     - moderate
     - None needed: the partition has no valid output (the spine makes
       ``eq_valid``) and does have ``interp_east_out``. Sign-off's sdc and
       constrained checks pass on the partition.
     - ``signoff`` sdc and constrained
   * - B6
     - The partial sums leave the partition 20 ps beyond its 150 ps path.
     - minor
     - Goes with B1.
     - as B1
   * - B7
     - The table leaves out ``halo_west2_in`` over partition 1 (about 330 ps
       against 700) and the registered links 2 to 0 and 3 to 1.
     - minor
     - Open (text).
     - none yet
   * - B8
     - The specification does not say that the mask comes before every reader
       of the word, that the valid register is reset, or which cycle after
       reset first takes ``cd_valid``.
     - minor
     - Open (text and a bench case with ``cd_valid`` in the first cycle after
       reset).
     - none yet
   * - B9
     - In shift mode the setup exception on ``scan_en`` is not needed, and the
       chip drives test_mode high there.
     - minor
     - The exception and test_mode held low belong to the partition's flow SDC
       only, where the 1 GHz functional period would otherwise apply; the
       sign-off modes time shift at 10 ns with their own case analysis.
     - ``signoff`` slack in mode shift

Review of the clock trunk
-------------------------

The top's clock plan was changed from the stock tree to buffered trunks with a
tap per column (specification, "Clocks, resets and test"). A reviewer with only
the requirements, the plan and the new clock plan worked cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the trunk off by default, a clean ``make signoff`` builds the
       stock tree, and sign-off judges a tree that is not the planned one.
     - serious
     - Open. The trunk was the flow's default for the tenth top run, which
       missed setup by 205 ps after global routing, so the stock tree is the
       default again and the top is signed off with it.
     - runs/timing_recovery_clock_trunk.rst
   * - C2
     - Shared trunk buffers drive two or three 89 um branches at different
       depths, about 19 ps at SS per extra branch, so columns 2 and 3 can
       reach their partitions up to 38 ps after column 0 (21 ps at FF), which
       a budget that takes the columns as equal hides on the links.
     - moderate
     - Open. The partition taps get no delay buffers, so the spread is
       measured after routing rather than corrected.
     - ``make top-clock-report`` and flat hold on the link inputs at FF
   * - C3
     - A spine tap's path scales by 1.8 from FF to SS and the partition's
       insertion delay by 1.4, so column 2 lands 6 ps early at SS and 26 ps
       late at FF, and the ``ctrl_*`` and ``rst`` inputs need about 48 ps of
       hold margin at FF against the 22 ps a shared latency assumes.
     - moderate
     - Open. Delay by wire instead of buffers was proposed and not tried.
     - ``make partition-contexts`` and flat hold at FF
   * - C4
     - The gate branches split from the trunk after two stages and are
       delayed by cells, so at FF their registers can arrive up to 34 ps
       early against column 0's spine registers, with 50 ps of OCV at SS.
     - moderate
     - Open. Splitting the gate branches off deeper was proposed and not
       tried.
     - flat hold at FF
   * - C5
     - The delay-buffer count can be read as the smallest single-corner
       error, which would leave axi_clk 59.7 ps from the west clk registers.
     - moderate
     - The count minimizes the larger of the two corners' errors, and the
       measured offset is reported after routing.
     - ``make top-clock-report``
   * - C6
     - The trunk is costed with M5's resistance, but M5 runs north to south,
       so the trunk routes on M4 or M6, and a 10% difference in RC over 353
       um moves a column by about 21 ps.
     - moderate
     - Open. The routed latency per tap is the measure.
     - ``make top-clock-report``
   * - C7
     - The chip team is not told the latency at which the port budgets count
       (about 650 ps at SS, 390 to 437 ps at FF).
     - minor
     - The integration notes give the routed mean arrival per corner.
     - integration notes
