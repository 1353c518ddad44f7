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

Review of the AXI reset hold
----------------------------

We reviewed the hold of the five AXI handshake outputs through the register
file's reset. This covers ``handshake_hold``, its use in ``axi_regs`` and
``timing_recovery``, the new timing exception, the scan exclusions and the
clock-domain-crossing entries. Each case below was worked edge by edge from the
requirements, the plan and the change. E0, E1 and so on are rising edges of
``axi_clk``, 2 ns apart, and "the pin" is ``axi_rst_n``, which falls between E0
and E1 unless a case says otherwise. A reset "across n edges" has the pin low
at E1 to En. AXI rules are those of the AMBA AXI protocol specification,
section A3.1.2 (Reset).

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - Id
     - Case
     - Outcome
     - Fix or remark
   * - A1
     - Reset across n edges (n = 2, 3 and 5), fall and rise at either ``clk``
       phase. The pin holds from the fall, ``pin_low_seen`` from E1 and
       ``axi_reset`` from E2. The registers reset at E3 to E(n+2), and the hold
       ends after E(n+2) with every register at 0. Ready rises at E(n+3) and the
       first transfer is taken at E(n+4).
     - holds
     - An access in the first cycle after the reset is taken two edges later,
       as before the change.
   * - A2
     - Reset across one edge, fall well before E1, rise between E1 and E2. The
       pin holds to the rise, ``pin_low_seen`` to E2 and ``axi_reset`` to E3.
       The registers reset at E3, so a pending ``s_axi_bvalid`` or
       ``s_axi_rvalid`` is not shown after the reset.
     - holds
     - The original fault is removed for this case.
   * - A3
     - Reset across two or more edges with the fall close to E1 or the rise
       close to E(n+1), so that a flop may go metastable. The pin is still low
       at E2, so both flops see it there and either outcome at E1 moves the
       register reset by one edge only. At the rise ``pin_low_seen`` (set at
       En) and ``axi_reset`` keep ``hold`` at 1 while the pin's term changes.
     - holds
     - Either outcome moves the release by one edge.
   * - A4
     - Second reset before the first is released (rise between E1 and E2,
       fall again between E2 and E3). ``hold`` stays 1 throughout. The
       registers reset at E3, run one edge out of reset at E4 with the commits
       off, and reset again from E5.
     - holds
     -
   * - A5
     - Edges where one part of ``held`` clears as another sets or as the
       registers reset (E2 and E3 of a one-edge reset). The outputs can pulse
       for the difference in clock-to-output delay of the flops involved.
     - holds
     - These are register-to-output paths, timed against the 900 ps budget,
       and they settle before the next edge.
   * - A6
     - Reset across one edge with the fall inside the sampling window of E1.
       The two flops sample the pin separately and can disagree, by
       metastability or because the fall reaches their D pins at different
       times (A21). (i) The synchronizer sees the pin low and ``pin_low_seen``
       does not. After the rise and before E2 ``hold`` is 0, so
       ``s_axi_bvalid`` is 1 for a pending B and the master, now out of reset,
       takes at E2 a response it never requested. The registers reset at E3.
       (ii) ``pin_low_seen`` sees the pin low and the synchronizer does not.
       The outputs are low until E2, no register is reset, and the pending B is
       shown from E2.
     - fails
     - State a minimum low time for ``axi_rst_n`` in the interface note: two
       ``axi_clk`` periods, or one period when the rise is synchronous to
       ``axi_clk`` as AXI requires. Both flops then see the pin low at the same
       edge, and we checked that ``hold`` is continuous in every outcome. RTL
       simulation samples both flops alike and cannot show this case, so the
       testbench should assert the low time.
   * - A7
     - Pulse between E0 and E1 that spans no edge. No register takes it and the
       outputs dip only while the pin is low. With the rise less than 1.4 ns
       before E1 the master's sample at E1 is undetermined while the slave
       carries on. For example, with ``s_axi_bready`` high the master sees
       ``s_axi_bvalid`` at 0, ``write_response`` clears, and the B is lost
       without a reset.
     - fails
     - Excluded by the minimum low time of A6.
   * - A8
     - Write from a master that is not in reset (its own reset, or its reset
       synchronizer has not acted yet). E0 sets ``write_ready`` with AW and W
       valid. The pin falls 0.5 ns after E0, so ``s_axi_awready`` and
       ``s_axi_wready`` are 0 at the master at E1. ``handshake_held`` is still
       0 at E1, so ``write_commit`` is 1 at E1. ``write_response`` is set, the
       settings are written through the open gate, ``arm_request`` is high from
       E1 to E2 and the core is armed. E3 then resets the AXI side only. A
       threshold or gain written at E1 can also reach the core's copy, which
       the AXI reset does not clear. When ``pin_low_seen`` misses the fall at
       E1 the same happens at E2.
     - fails
     - Drive ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` with
       ``~handshake_held``, the term the commits use, and keep
       ``~handshake_hold`` on ``s_axi_bvalid`` and ``s_axi_rvalid`` only, the
       outputs that A3.1.2 requires low in reset. Handshake and commit then
       agree at every edge, and the readys are synchronous outputs again. The
       raw pin must stay out of the commits, because it would reach the gate
       enable and 54 flops.
   * - A9
     - Master on the same reset that keeps AWVALID and WVALID high during it,
       against A3.1.2. E1 commits as in A8. From the edge after
       ``pin_low_seen`` is set the commits are off and the readys low, and
       after release the write is taken at E(n+4).
     - fails
     - Fails at E1 only. Same fix as A8.
   * - A10
     - Read with ``read_ready`` set at E0 and ARVALID high at E1.
       ``read_commit`` is 1 at E1 while ``s_axi_arready`` is held at 0, so
       ``read_response`` and ``s_axi_rdata`` load and are cleared at E3. Reads
       have no side effects and the master repeats the read after release.
     - holds
     - Harmless, and made consistent by the fix of A8.
   * - A11
     - B or R pending at the fall, or being accepted at E1 with
       ``s_axi_bready`` or ``s_axi_rready`` high. The registers clear on ready
       alone while the output valid may already be low. The response is lost
       either way, since E3 resets it.
     - holds
     - The interface note must say that a reset of the AXI domain alone drops
       every outstanding response, so a master on its own reset must be idle or
       be reset with it.
   * - A12
     - Separate resets, master out of reset while the slave is in reset. From
       E2 to release the readys are low and the commits off. A write waiting at
       release gets ``write_ready`` at E(n+3) and its handshake at E(n+4).
     - holds
     - Apart from E1, which is A8.
   * - A13
     - Fall later than 0.6 ns after an ``axi_clk`` edge, which includes every
       fall in the second ``clk`` phase. The 1.4 ns bound from the pin to the master delivers the hold at
       the second edge after the fall only. At the first edge the five outputs
       change inside the master's sampling window, and a master out of reset
       can go metastable on them.
     - weakness
     - After the fix of A8 only ``s_axi_bvalid`` and ``s_axi_rvalid`` change
       asynchronously. The interface note should say that they fall with
       ``axi_rst_n`` asynchronously.
   * - A14
     - Settings clock gate, enable ``write_commit | axi_rst``. Both terms are
       registered, so no raw pin reaches the gate's latch. The gate opens for
       the reset from E3 through release.
     - holds
     - A fix that put the raw pin into the commits would put it into this
       enable too, which must be avoided.
   * - A15
     - Arm request to the ``clk`` domain. ``arm_request`` stays a plain
       ``axi_clk`` register whose only new input is the registered
       ``handshake_held``. A commit at E0 completes its two-cycle pulse before
       the reset.
     - holds
     - Apart from the arm at E1 in A8.
   * - A16
     - Read data register. ``s_axi_rdata`` is not held, which A3.1.2 allows,
       loads only on ``read_commit`` and is reset at E3.
     - holds
     -
   * - A17
     - Test mode (``test_mode`` 1, ``scan_en`` 0). ``held`` is 0, ``hold`` and
       ``axi_reset`` are ``~axi_rst_n``. A commit at an edge with the pin low is
       overridden by the reset, which every register takes first, and the gate
       is open.
     - holds
     -
   * - A18
     - Shift mode (``test_mode`` 1, ``scan_en`` 1). ``hold`` is
       ``~axi_rst_n`` and the gate is open on ``scan_en``. ``pin_low_seen`` is
       clocked at 100 MHz, and its state has no effect because ``held`` is 0.
     - holds
     -
   * - A19
     - Four-state simulation from power-up. ``pin_low_seen`` has no reset and
       starts unknown, but with the pin low ``hold`` is 1 from the pin alone.
       After a reset across one or more edges no control output is unknown.
     - holds
     -
   * - A20
     - STA of the new path, ``set_max_delay 1400 -ignore_clock_latency`` from
       ``axi_rst_n`` to the five outputs, taken as 900 ps outside and 500 ps
       inside. Inside it is an inverter, the OR and the output AND in the
       west-end region.
     - holds
     - The split holds only while ``axi_rst_n`` has no input delay, because
       ``set_max_delay`` counts an input delay in the arrival. The exception's
       written reason should give that and the split.
   * - A21
     - STA of the D path to ``pin_low_seen``. The exception bounds
       ``axi_rst_n`` only to the synchronizer's first stage, so this endpoint
       is unconstrained (or an ordinary input path with a hold check), and the
       two D arrivals are not matched, which widens the window of A6.
     - fails
     - Give ``pin_low_seen``'s D the same ``set_max_delay 500
       -ignore_clock_latency`` with no hold check and a written reason, and
       place the two flops together.
   * - A22
     - Claim that the raw pin reaches only the two flops. In ``reset_sync`` the
       pin also drives ``axi_reset`` through the ``test_mode`` mux, so
       structurally it reaches the reset of every AXI register and the gate
       enable.
     - holds
     - Only with ``set_case_analysis 0`` on ``test_mode`` in the functional
       constraints. That must stay there, and the reason should say so.
   * - A23
     - Clock-domain-crossing entries. The "other" entry covers
       ``pin_low_seen``, a single flop on the pin whose output meets the
       synchronizer's in ``held``. This reconvergence of two separate samples
       of one pin causes A6. ``pin_low_seen`` also drives the commits, the gate
       enable and 54 flops, with one ``axi_clk`` period less that logic left
       for resolution.
     - weakness
     - The written reason must state the minimum low time of A6, which makes
       the reconvergence safe, and the resolution time allowed.
   * - A24
     - ATPG of the new logic. In test mode ``~test_mode`` forces ``held`` to 0,
       so ``pin_low_seen``, its inverter and the OR into ``held`` cannot be
       observed. ``held`` stuck at 0 brings back the original fault and is
       untestable. The pin's AND gates at the outputs are testable.
     - weakness
     - Put ``pin_low_seen`` in a chain (in test mode its D is a tester-driven
       input) and drop ``test_mode`` from ``held``, so that ``held`` is seen at
       the outputs and the commits. Otherwise list these faults as untestable
       with the reason.
   * - A25
     - Scan chains. ``pin_low_seen`` and the synchronizer's first stage are
       left out. The plan states full scan and only forbids a chain that ends
       on a synchronizer's first stage.
     - weakness
     - The plan's test section and the CI scan check must list the two
       unscanned flops with the reason, or the flops are scanned as in A24.
   * - A26
     - Synthesis merging. The two flops differ by the inverter on
       ``pin_low_seen``'s D. Yosys merges only cells with identical inputs and
       does not move inverters across flops, so both flops survive in this
       flow.
     - holds
     - The inversion is the only guard, and a tool that absorbs inverters into
       the kit's QN-only flops would make the two identical. Mark both flops
       with ``keep`` and check the netlist for them.
   * - A27
     - Plan, ports of the top: no port accepts a transfer while the logic
       behind it is in reset. The interface note promises readys and valids low
       while ``axi_rst_n`` is asserted. A8 commits at E1 with the pin asserted
       and the readys low.
     - fails
     - With the fix of A8 the readys are low from the first edge after the
       fall. The interface note should define the AXI reset as taking effect
       at that edge, with the valids low from the fall.
   * - A28
     - Plan, resets and test. The plan gives each reset a synchronizer and
       every flop a synchronous reset. The change adds an asynchronous hold of
       outputs, a flop without reset outside the chains, a new exception and a
       second CDC entry, and it needs a minimum low time. The plan states none
       of these.
     - weakness
     - Add them to the plan's reset and test sections and to the interface
       note.

What the design does with each failing case and weakness:

- A6 and A7: the interface note and the specification require ``axi_rst_n``
  low across at least two rising ``axi_clk`` edges, and say that a single-edge
  reset is held through only when its fall is clear of that edge. The RTL is
  unchanged.
- A8, A9 and A27: kept as they are, because the readys must be low at every
  edge at which ``axi_rst_n`` is low, and the fix proposed in A8 raises them at
  the first edge. AXI gives master and slave one reset and keeps the master's
  valids low in it, so the commit at that edge needs a master that breaks
  that rule or does not share ``axi_rst_n``. The interface note states the
  case. It stays a weakness of the design.
- A11 and A13: the interface note says that an AXI reset drops every
  outstanding response and that the outputs fall with the pin.
- A21: does not apply. The bound in the functional constraints is
  ``set_max_delay 500 -ignore_clock_latency -from [get_ports axi_rst_n]``, so
  it covers every path from the pin, the D input of ``pin_low_seen`` included,
  and the false hold path is also taken from the port. The two flops are not
  placed together by the flow.
- A23: the crossing's written reason gives the masking argument. It does not
  give a resolution time.
- A24: kept. The stuck-at-0 fault on ``held`` and the faults of
  ``pin_low_seen`` cannot be tested, since test mode forces ``held`` low.
- A25 and A28: the specification's scan and reset paragraphs name the second
  unscanned flop, the hold and the minimum low time. No CI check lists the
  unscanned flops.
- A26: the two flops are told apart by the inverter alone. The synthesized
  netlist of this commit holds both (``u_axi_reset_sync.meta`` and
  ``u_axi_handshake_hold.pin_low_seen``), and no check looks for them.
