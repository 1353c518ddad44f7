# After the clock tree: outlying sinks move onto their nearest leaf
# (far_sinks.tcl), with the stock tree each partition's clk pin gets a buffer
# beside it (block_clock_pins.tcl), axi_clk is brought to the clk registers of the register
# file, or with the trunk every tap to the partitions (clock_trunk.tcl), the
# port budgets follow the mean clock arrival at the registers, so the
# constraints are read again with the tree built, and timing is repaired
# against them.
set ::clock_tree_built 1
source $::env(TOP_HOOKS)/far_sinks.tcl
if {$::env(CLOCK_TRUNK)} {
  source $::env(TOP_HOOKS)/../common/clock_report.tcl
  clock_trunk::balance
} else {
  # The trunk has taps of its own at the partitions and no register tree root for the extra stage.
  source $::env(TOP_HOOKS)/block_clock_pins.tcl
  source $::env(TOP_HOOKS)/balance_axi_clock.tcl
}

read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(TOP_HOOKS)/connect_supplies.tcl

# CLOCK REPORT
estimate_parasitics -placement
clock_report::write $::env(REPORTS_DIR)/clock_tree.txt
clock_report::write $::env(REPORTS_DIR)/clock_tree_west.txt u_axi_regs.*
if {$::env(CLOCK_TRUNK)} {
  clock_trunk::report $::env(REPORTS_DIR)/clock_taps.txt
}
