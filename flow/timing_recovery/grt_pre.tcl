# M6 keeps more of its tracks than the platform's flat 25% adjustment gives it.
# On the thirteenth top M4 in the spine was full at x = 240 to 300 um (321
# wires across x = 260 um against 312 tracks after the adjustment), while M6
# carried 176 of its 312 tracks there and 14.5% of its tracks over the whole
# strip. The router detoured the group 3 to 0 link over the partitions and
# along the die's edges instead, at 2.5 to 4 times its span, and those nets
# broke the slew limit and missed setup by 45.9 ps
# (runs/timing_recovery_repair_trial.rst, runs/timing_recovery_thirteenth.rst).
# The partitions route up to M5, so M6 is the top's own horizontal layer over
# them and in the spine.
set_global_routing_layer_adjustment M6 0.10

# Repair after global routing buffers long nets at their middle, which for a
# net across a partition lies over the partition, with no row within the
# detailed placer's default reach (DPL-0036). Each repair is legalized here
# with a reach of 60 um across and 100 um up and down, which spans a
# partition's height, before the flow's own detailed_placement.
#
# Repair passes over a net under case analysis, which left the 12 loads of
# test_mode behind its port buffer on one 700 um net (1.489 ns of slew at SS on
# the first signed-off top). The case is lifted for this repair only.
#
# The global route's parasitics read the long nets' slews low: on the eighth
# top the worst pins came out 1.63 times over their estimate after extraction.
# This repair alone keeps 20% on slew and 10% on load, since margins from
# placement on stopped legalization there (DPL-0036).
rename repair_design_helper flow_repair_design_helper
proc repair_design_helper {} {
  unset_case_analysis [get_ports test_mode]
  set ::env(SLEW_MARGIN) 20
  set ::env(CAP_MARGIN) 10
  flow_repair_design_helper
  unset ::env(SLEW_MARGIN) ::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement -max_displacement {60 100}
}

rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper {*}$args
  detailed_placement -max_displacement {60 100}
}
