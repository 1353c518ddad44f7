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

# The clock tree builder gives some of the register tree's nets a non-default rule of twice the spacing
# (CTS_NDR_*). On the twenty-first top, whose cd_valid tree the routers route with the whole design, the
# detailed router laid those nets through M2 to M7 in steps of a few microns beside the long signal runs
# on their M6 guide rows (clknet_0_clk_regs: 94.5 of its 168.7 um on M2 to M4, where the guides had
# 121 um of M6), while the tree's nets without the rule lay on M6. The west half of the register tree
# then reached the window queue's registers 60.2 ps before the reference register at SS and 114.0 ps
# after it at FF, and that top missed setup there by 41.1 ps (runs/timing_recovery_twenty_first.rst).
# The rule is taken off the clock tree's nets before global routing; cd_valid's tree keeps its own.
set freed {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
    lappend freed [$net getName]
  }
}
utl::info FLW 906 "grt_pre: the clock tree's rule taken off [llength $freed] nets: [lsort $freed]"
