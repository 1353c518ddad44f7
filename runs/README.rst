Runs
====

Each row is one run of the flow. WNS and TNS are setup at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps uncertainty, hold is the worst
hold slack at the fast corner where it was timed, and area is the standard
cell area without fill. A dash means the figure does not exist at that stage.
Figures that rest on the SRAM abstracts are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - recovery_slice, first placement
     - uncommitted
     - recovery_slice
     - detailed placement
     - -25.4
     - -0.19
     - -8.7
     - -
     - -
     - 4,979
     - recovery_slice_first_place.rst
   * - partition at three taps (trial)
     - scratch copy
     - recovery_slice
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 4,353
     - taps_choice.rst
   * - timing_recovery, first placement
     - 54b80cd
     - timing_recovery
     - detailed placement
     - -176.8
     - -11.13
     - 8.6
     - -
     - -
     - 3,380 (synthesis)
     - timing_recovery_first_place.rst
   * - timing_recovery, pipelined CORDIC and weight table
     - a23decc
     - timing_recovery
     - detailed placement
     - -66.5
     - -1.52
     - 9.2
     - -
     - -
     - 3,520 (synthesis)
     - timing_recovery_second_place.rst
   * - timing_recovery, CORDIC angle lag and prefix adders
     - 93c1225
     - timing_recovery
     - detailed placement
     - -50.2
     - -0.50
     - 12.6
     - -
     - -
     - 4,233
     - timing_recovery_third_place.rst
   * - timing_recovery, scan flops sizable
     - bad04a7
     - timing_recovery
     - detailed placement
     - -85.1
     - -2.35
     - 12.9
     - -
     - -
     - 4,280
     - timing_recovery_third_place.rst
   * - recovery_slice, routed, before the ECO
     - bad04a7
     - recovery_slice
     - GDS, sign-off
     - -25.4
     - -0.04
     - 8.6
     - 0
     - 0
     - 5,473
     - recovery_slice_routed.rst
   * - recovery_slice, after the ECO
     - ac3e02c (ECO)
     - recovery_slice
     - GDS, sign-off OPEN (ir)
     - +9.0
     - 0
     - 8.6
     - 0
     - 0
     - 5,473
     - recovery_slice_routed.rst
   * - timing_recovery, clock tree and global route on the routed partition's views
     - eb561b2
     - timing_recovery
     - global route (overflow)
     - -81.7
     - -
     - -125.7
     - 1,397
     - -
     - -
     - timing_recovery_fourth_place.rst
   * - timing_recovery, 20 um spine and 0.8 um M8 straps (trial)
     - 5390aea and the change
     - timing_recovery
     - global route
     - -
     - -
     - -
     - 0
     - -
     - -
     - timing_recovery_congestion.rst
   * - timing_recovery, 20 um spine, clock tree and global route
     - 4ad09bf
     - timing_recovery
     - global route
     - -89.7
     - -
     - -62.4
     - 0
     - -
     - 4,282 (placement)
     - timing_recovery_fifth_place.rst
   * - timing_recovery, first detailed route and sign-off (no repair after global route)
     - 970abab
     - timing_recovery
     - GDS and sign-off
     - -161.7
     - -
     - -73.0 (SS)
     - 0
     - 0 (router); 541 M6.W.2 (deck)
     - 4,701
     - timing_recovery_trial_signoff.rst
   * - timing_recovery, prefix difference, clock tree on M5 (earlier partition views)
     - ceec435, b414716
     - timing_recovery
     - global route
     - -138.9
     - -
     - +20.0
     - 0
     - -
     - 4,207 (placement)
     - timing_recovery_sixth.rst
   * - recovery_slice, valid pin register, budgets per group, strap pairs
     - 6d87ff8
     - recovery_slice
     - GDS, ECO and sign-off
     - -26.5
     - -0.04
     - 14.6
     - 0
     - 0
     - 5,630
     - recovery_slice_second_routed.rst
   * - timing_recovery on the second routed partition's views
     - this landing
     - timing_recovery
     - global route (placement -6.7 ps, clock tree -31.2 ps, hold -88.3 ps)
     - -43.0
     - -0.07
     - +20.0
     - 0
     - -
     - 4,208 (placement)
     - timing_recovery_sixth.rst
   * - timing_recovery, pop compare a cycle early per queue entry (dropped)
     - uncommitted
     - timing_recovery
     - detailed placement
     - -359.0
     - -1.80
     - 12.8
     - -
     - -
     - 4,312
     - timing_recovery_sixth.rst
   * - timing_recovery, clock tree settings on the fifth run's placement (six trees, no repair)
     - b1886d8 and settings
     - timing_recovery
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_sixth.rst
   * - recovery_slice, 700 ps inputs with test_mode and scan_en free (stopped)
     - 2bea0fe, df144cf
     - recovery_slice
     - global route (stopped in repair)
     - -88.1 (clock tree)
     - -1.00
     - 20.0
     - -
     - -
     - -
     - recovery_slice_second_routed.rst
   * - recovery_slice, scan_en setup false, test_mode still free (stopped)
     - uncommitted flow SDC
     - recovery_slice
     - clock tree
     - -69.0
     - -0.09
     - 6.5
     - -
     - -
     - -
     - recovery_slice_second_routed.rst
   * - timing_recovery on the new views written with test_mode free (stopped)
     - 1050d7f (views as before 78022f3)
     - timing_recovery
     - detailed placement
     - -101.6
     - -0.22
     - 13.0
     - -
     - -
     - 4,208
     - timing_recovery_sixth.rst
   * - recovery_slice, clock buffer flavours and SLVT share in the ECO
     - be7969f
     - recovery_slice
     - GDS, sign-off (PASS)
     - +3.2
     - 0.00
     - 12.6
     - 0
     - 0
     - 5,630
     - recovery_slice_third_routed.rst
   * - timing_recovery, first routed top of the frozen RTL
     - 9a77a57
     - timing_recovery
     - GDS, sign-off (FAIL: slack, electrical, ir)
     - -80.5
     - -0.29
     - -17.0 (SS)
     - 0
     - 0
     - 4,637
     - timing_recovery_seventh.rst
   * - timing_recovery, link registers at their links' middles
     - 78d0277
     - timing_recovery
     - GDS, sign-off (FAIL: electrical; open: slack, ir)
     - -7.7
     - -0.02
     - -2.5 (FF)
     - 0
     - 0
     - 4,599
     - timing_recovery_eighth.rst
   * - timing_recovery, repair margins of 50% slew and 10% load (stopped)
     - 33a463c
     - timing_recovery
     - detailed placement (DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_eighth.rst
   * - timing_recovery, test_mode buffer without a fresh estimate (stopped)
     - be7969f
     - timing_recovery
     - global placement (EST-0104)
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_seventh.rst
   * - timing_recovery, link registers traced without repeaters (stopped)
     - 74529b1
     - timing_recovery
     - global placement (FLW-0990)
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_eighth.rst
   * - clock trunk, first attempt (CTS stage only)
     - scratch copy
     - timing_recovery
     - clock tree
     - -139.2
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_clock_trunk.rst
   * - clock trunk, second attempt (CTS stage only)
     - scratch copy
     - timing_recovery
     - clock tree
     - +0.4
     - -
     - -12.8
     - -
     - -
     - -
     - timing_recovery_clock_trunk.rst
   * - timing_recovery, repeater stations marked dont_touch (stopped)
     - 3cc5e36
     - timing_recovery
     - placement (RSZ-3006)
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_ninth.rst
   * - ECO with a hold step on the eighth top's database (trial)
     - scratch copy
     - timing_recovery
     - ECO (crash, then hold read -2,234 ps)
     - +6.5
     - -
     - -33.2
     - -
     - -
     - -
     - timing_recovery_ninth.rst
   * - timing_recovery, new outline with repeater stations (stopped)
     - 909881a
     - timing_recovery
     - global routing
     - -64.4
     - -
     - -
     - -
     - -
     - 4,288 placed
     - timing_recovery_ninth.rst
   * - recovery_slice, 53% outline and own pin registers
     - ca5d0ac
     - recovery_slice
     - GDS, ECO and reroute, sign-off
     - +2.6
     - 0
     - +16.3
     - 0
     - 0
     - 5,713
     - recovery_slice_fourth_routed.rst
   * - timing_recovery, clock trunk on the new outline (stopped)
     - 8a8740d
     - timing_recovery
     - global routing
     - -205.4
     - -54.1
     - -
     - -
     - -
     - -
     - timing_recovery_clock_trunk.rst
   * - timing_recovery, new outline with the stock tree, signed off
     - e2afb59
     - timing_recovery
     - GDS, ECO, sign-off
     - -46.4
     - -5.50
     - -6.5
     - 0
     - 0
     - 4,895
     - timing_recovery_eleventh.rst
   * - timing_recovery, repair on the routed eleventh top (trial, stopped before writing)
     - 8bdade6 (script in progress)
     - timing_recovery
     - repair and reroute, no database written
     - +2.9 (session's estimate)
     - -
     - +5.0 (session's estimate)
     - -
     - 0
     - -
     - timing_recovery_repair_trial.rst
   * - timing_recovery, clean build with the repair stage
     - 7d2fc90
     - timing_recovery
     - GDS, ECO, repair, sign-off
     - -8.6
     - -0.04
     - +8.3
     - 0
     - 0
     - 4,914
     - timing_recovery_twelfth.rst
   * - timing_recovery, repair stage of f3c1845 on the twelfth build (failed: killed for lack of memory in detailed routing)
     - f3c1845
     - timing_recovery
     - repair, no database written
     - +2.9 (session's estimate)
     - -
     - +10.1 (session's estimate)
     - -
     - -
     - -
     - timing_recovery_clock_pin_trial.rst
   * - timing_recovery, repair trial with a buffer at each far partition clock pin
     - uncommitted copy of the repair stage
     - timing_recovery
     - repair and reroute of the twelfth ECO database, sign-off's timing checks
     - -143.1
     - -1.69
     - -11.1
     - -
     - 0
     - -
     - timing_recovery_clock_pin_trial.rst
   * - timing_recovery, repair trial with useful skew and a block hold uncertainty
     - uncommitted copy of the repair stage
     - timing_recovery
     - repair of the twelfth ECO database (same figures as the stage as committed)
     - +2.9 (session's estimate)
     - -
     - +10.1 (session's estimate)
     - -
     - 0
     - -
     - timing_recovery_clock_pin_trial.rst
   * - recovery_slice and timing_recovery, release build of 1.0 from an empty build folder
     - f3c1845 (v1.0)
     - both
     - GDS, ECO, repair, sign-off, hand-off
     - -45.9 (top), +0.1 (partition)
     - -0.11 (top)
     - -10.6 (top), +16.2 (partition)
     - 0
     - 0
     - 4,864 (top), 5,713 (partition)
     - timing_recovery_thirteenth.rst, timing_recovery_flat_timing.rst
   * - timing_recovery, tree builder with macro sinks clustered one by one (trial)
     - scratch copy of the tree stage
     - timing_recovery
     - tree stage on the thirteenth run's placement: crashed (signal 11 in writeClockNetsToDb)
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_fourteenth.rst
   * - timing_recovery, tree builder with macro sinks in pairs within 40 um (trial)
     - scratch copy of the tree stage
     - timing_recovery
     - tree stage on the thirteenth run's placement (one leaf still drove two pins 184 um apart; skew at SS 192.2 ps against 91.1)
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_fourteenth.rst
   * - timing_recovery, partition pin buffers with one delay stage taken out of the register tree (trial)
     - scratch copy of the tree stage
     - timing_recovery
     - tree stage on the thirteenth run's placement (the top's registers moved 23.4 ps earlier at SS while the partitions' pins moved 26 to 46 ps later, so the chain gets a stage instead)
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_fourteenth.rst
   * - timing_recovery, fourteenth run: partition clock pins buffered, M6 adjustment 0.10, first repair round
     - d3615e5 (from the tree stage, on the thirteenth run's placement)
     - timing_recovery
     - GDS, ECO, repair, sign-off
     - -20.4 (13 endpoints, ``bw_valid``)
     - -0.08
     - +7.6
     - 0
     - 0
     - 4,929
     - timing_recovery_fourteenth.rst
   * - timing_recovery, fourteenth run, second repair round with a 25 ps hold margin (not kept)
     - d3615e5
     - timing_recovery
     - second repair round, sign-off
     - -43.5 (55 endpoints, ``bw_valid``)
     - -1.27
     - +22.2
     - 0
     - 0
     - 4,942
     - timing_recovery_fourteenth.rst
   * - timing_recovery, fourteenth run, second repair round keeping hold at zero (kept)
     - d3615e5 and the next commit
     - timing_recovery
     - second repair round, sign-off, hand-off, flat timing and contexts
     - -19.5 (2 endpoints, ``cd_valid``)
     - -0.03
     - +9.2
     - 0
     - 0
     - 4,931
     - timing_recovery_fourteenth.rst
   * - recovery_slice, fifteenth run: build from an empty folder
     - 535c9ca
     - recovery_slice
     - GDS, ECO, reroute, sign-off (SIGNOFF PASS, 28 checks), pin registers, scan shift
     - +2.6
     - 0
     - +16.3
     - 0
     - 0
     - 5,713
     - timing_recovery_fifteenth.rst
   * - timing_recovery, fifteenth run: build from an empty folder
     - 535c9ca
     - timing_recovery
     - ECO stage; the repair stage stopped in detailed routing (DRT-1231 on an untouched net)
     - -14.5 (repair session, before repair)
     - -
     - -10.5 (repair session)
     - 0
     - -
     - -
     - timing_recovery_fifteenth.rst
   * - timing_recovery, fifteenth run resumed with the router retry inside the session (not kept)
     - 4a76135 (from the repair stage)
     - timing_recovery
     - repair stage: the second routing attempt stalled at 583 violations (FLW-0965)
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_fifteenth.rst
   * - eco_signoff.tcl on a copy of the fifteenth run's partition, tightened constraints (trial)
     - scratch copy, c483df9's script
     - recovery_slice
     - flavour ECO only (setup -7.8 to +2.2 ps under 40 ps more uncertainty; 341 swaps)
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_fifteenth.rst
   * - timing_recovery, fifteenth run with the retry as a second session
     - 4f440b5 (from the repair stage, the known pin given by hand)
     - timing_recovery
     - repair stage running at the time of the record
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_fifteenth.rst
   * - recovery_slice, sixteenth run: build from an empty folder
     - 49632d1
     - recovery_slice
     - GDS, ECO, reroute, sign-off (SIGNOFF PASS)
     - +0.1
     - 0.00
     - +16.2
     - 0
     - 0
     - 5,713
     - timing_recovery_sixteenth.rst
   * - timing_recovery, sixteenth run: build from an empty folder, both repair rounds, last flavour ECO
     - 49632d1
     - timing_recovery
     - GDS, ECO, two repair rounds, last ECO, sign-off (slew open), checks, hand-off
     - +5.4
     - 0.00
     - +9.2
     - 0
     - 0
     - 4,931
     - timing_recovery_sixteenth.rst
   * - timing_recovery, seventeenth run: slew stage on the sixteenth run's database
     - 0c2cb79
     - timing_recovery
     - slew stage, sign-off (SIGNOFF PASS)
     - +5.8
     - 0.00
     - +9.5
     - 0
     - 0
     - 4,932
     - timing_recovery_seventeenth.rst
   * - timing_recovery, seventeenth run: wider slew stage (ports and partition pins)
     - 1919da1 (branch slew-ports)
     - timing_recovery
     - slew stage, sign-off (SIGNOFF PASS), flat timing, contexts
     - +6.0
     - 0.00
     - +9.6
     - 0
     - 0
     - 4,932
     - timing_recovery_seventeenth.rst
   * - recovery_slice, budget trial: the set derived from the seventeenth top's contexts
     - 1e4437b with the derived budgets (not committed)
     - recovery_slice
     - GDS, ECO, reroute, sign-off (SIGNOFF FAIL: slack, sdc, record; shift hold -43.2 ps)
     - -2.0
     - -0.004
     - -0.6
     - 0
     - 0
     - 5,691
     - recovery_slice_budget_trial.rst
   * - timing_recovery, eighteenth run: one make signoff from an empty folder
     - b6f2064
     - both
     - partition sign-off (SIGNOFF PASS, +0.1 ps setup, +16.2 ps hold); the top's sign-off did not end before the machine was replaced, and its results were lost
     - -
     - -
     - -
     - 0
     - -
     - -
     - timing_recovery_eighteenth.rst
   * - recovery_slice, nineteenth run: main's partition from an empty folder
     - f14139e (partition inputs as in 49632d1)
     - recovery_slice
     - GDS, ECO, reroute, sign-off (SIGNOFF PASS, 28 checks), pin registers, scan shift
     - +0.1
     - 0.00
     - +16.2
     - 0
     - 0
     - 5,713
     - timing_recovery_nineteenth.rst
   * - timing_recovery, nineteenth run, first top: the AXI reset hold on the views of 8ee7329
     - 87144cf
     - timing_recovery
     - placement (-1,495.8 ps from the clock tree path extrapolated to the unbuffered clock edge); stopped in global routing, still iterating on overflow after 55 minutes
     - -1,495.8
     - -1,363.9
     - -1,370.3
     - not converged
     - -
     - 4,405
     - timing_recovery_nineteenth.rst
   * - timing_recovery, nineteenth run, second top: flat-ended views
     - 0f776f8, then 86cd9e5 from the repair stage
     - timing_recovery
     - ECO stage (setup -26.3 ps, hold -2.7 ps); first repair round at setup -35.7 ps, hold +22.4 ps on cd_valid into u_slice_x3; the repair stage had stopped once on the shift constraints' gate name pattern; its second session (after DRT-1231) ended with the machine's session
     - -35.7
     - -
     - +22.4
     - 0
     - -
     - 4,314 at placement
     - timing_recovery_nineteenth.rst
   * - timing_recovery, nineteenth run, second top from its repair stage: cd_valid's tree built again
     - 551f36b, then ee5f419, then 832932f
     - timing_recovery
     - on 551f36b the repair stage stopped at DRT-1231 at two pins in turn; with both nets routed again (ee5f419) it finished, and the second round read setup -250.8 ps into u_slice_x0 from four hold buffers that the first round had put on the tree; from the repair stage again on 832932f (trunks dont_touch): the stage finished after three sessions (DRT-1231 at the same two pins in turn), and the second round read setup -35.6 ps into u_slice_x0 (the west trunk on M4; the east ones +20.0 ps and more), hold +11.9 ps; running when recorded
     - -35.6
     - -
     - +11.9
     - 0
     - -
     - -
     - timing_recovery_nineteenth.rst
   * - timing_recovery, nineteenth run, second top from its repair stage: cd_valid's tree with wide wires
     - dedfe45, then b416be1
     - timing_recovery
     - on dedfe45 (no near buffer, twice the width and spacing on M4 to M7) the repair stage's router stalled at 75 to 122 RECTONLY violations on M4 and M5 and was stopped; on b416be1 (the rule on M6 and M7) every stage finished, cd_valid +6.7 ps and more after the second round; sign-off failed DRC only, on 26 M6.W.3 and M7.W.3 markers at the tree's wires of twice the minimum width
     - +5.1
     - -
     - +11.8
     - 0
     - 26
     - 4,927
     - timing_recovery_nineteenth.rst
   * - timing_recovery, nineteenth run, second top from its repair stage: cd_valid's tree with default wires
     - a1b3caf
     - timing_recovery
     - in its first repair round when recorded; ended with the machine's session, and its build folder was lost with the machine
     - -
     - -
     - -
     - -
     - -
     - -
     - timing_recovery_nineteenth.rst
   * - recovery_slice, twentieth run: main's partition from an empty folder on a new machine
     - 29bc22c (partition inputs as in 49632d1)
     - recovery_slice
     - GDS, ECO, reroute, sign-off (SIGNOFF PASS, 28 checks); the fifteenth build's figures
     - +2.6
     - 0.00
     - +16.3
     - 0
     - 0
     - 5,713
     - timing_recovery_twentieth.rst
   * - timing_recovery, twentieth run: cd_valid's tree with wires of three times the width
     - b1d17af, af9c5d6
     - timing_recovery
     - first repair round routed clean; on sign-off's extraction its worst setup is the wrap links (-199.7 ps) and cd_valid reads -38.7 ps into u_slice_y0, which the second round's repair leaves; the second round was stopped during its routing
     - -199.7
     - -
     - +20.3
     - 0
     - 0 (router)
     - -
     - timing_recovery_twentieth.rst
   * - probe of the tree's wide rule on the kit alone (21 nets in a 60 x 12 um strip)
     - 98978a5
     - none (probe)
     - global and detailed route, three sessions and one; with 64 nm or 72 nm in the rule the router kept minimum-width M6 wires 128 nm from the wide ones, and 64 nm only when the rule was made after its first run in the session
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
     - ndr_spacing_probe.rst
   * - timing_recovery, trial: cd_valid's tree built after the clock tree, on placed partition views
     - b73063b with the flow change of 526fe1a
     - timing_recovery
     - clock tree stage, stopped in its hold repair (RSZ-0060 after 7,331 buffers, hold -3,384 ps): a placed partition has no clock tree, so its views' clock latency is meaningless
     - -
     - -
     - -3384.5
     - -
     - -
     - -
     - timing_recovery_tree_at_cts.rst
   * - timing_recovery, trial: cd_valid's tree built after the clock tree
     - b73063b with the flow change of 526fe1a
     - timing_recovery
     - global route, on views from the partition's clock tree database; trunk guides 69 to 75 um on M6 each, no overflow, no rule taken off; cd_valid -67.1 ps into u_slice_x3 on the global route's estimate
     - -67.1
     - -
     - -69.6
     - 0
     - -
     - -
     - timing_recovery_tree_at_cts.rst
   * - recovery_slice, twenty-first run: both levels from an empty folder
     - b73063b
     - recovery_slice
     - GDS, ECO, reroute, sign-off (SIGNOFF PASS, 29 checks)
     - +2.6
     - 0.00
     - +16.3
     - 0
     - 0
     - 5,713
     - timing_recovery_twenty_first.rst
   * - timing_recovery, twenty-first run: cd_valid's tree built in the clock tree stage
     - 526fe1a
     - timing_recovery
     - detailed route (no violation) and the ECO of flavour swaps; sign-off's routing check on the routed database read no marker; cd_valid +10.4 ps at worst on sign-off's extraction of the ECO's database; no repair round or sign-off yet
     - +5.2
     - -
     - -78.7
     - 0
     - 0 (router, routing check)
     - -
     - timing_recovery_twenty_first.rst
   * - timing_recovery, twenty-first run: repair rounds and flavour ECO
     - 526fe1a; slew stage at b304f60
     - timing_recovery
     - first and second repair rounds, flavour ECO, slew stage with hold buffers at single pins (b304f60) and final stage, each router 0 violations; figures from sign-off's extraction of the second round's database read by the flavour ECO; setup misses on the window queue's registers (queue_start[15] -41.1 ps), whose clock branch is 174 ps off the reference's window; no sign-off
     - -41.1
     - -
     - -2.9
     - 0
     - 0 (router)
     - -
     - timing_recovery_twenty_first.rst
   * - timing_recovery, trials: hold buffers at single pins (scratch sessions, 3 threads)
     - ab0b03c and b304f60
     - timing_recovery
     - before routing, on the twenty-first top's ECO database (919 buffers at 457 pins with the wire delays added back; 1,118 and still -49.8 ps without) and its first round's database (339 at 261); these decided the wire correction and the LVT and SLVT fallbacks
     - -
     - -
     - -10.1 (ECO db, timer without the wires)
     - -
     - -
     - -
     - timing_recovery_twenty_first.rst
   * - timing_recovery, trial: clock nets allowed up to M8 at global route (scratch, 3 threads)
     - 526fe1a
     - timing_recovery
     - global route on the clock tree stage's database; the root nets' guides stayed on M6, so the weaving is the detailed router's (led to 1dc2e0f)
     - -
     - -
     - -
     - 0
     - -
     - -
     - timing_recovery_twenty_first.rst
