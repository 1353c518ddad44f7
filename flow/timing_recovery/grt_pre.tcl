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
