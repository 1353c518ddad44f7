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

# PORT TREES
# Each port in PORT_TREES gets its buffer tree built again (flow/common/port_tree.tcl), with
# PORT_TREE_NEAR and PORT_TREE_SPACING in um and wires of PORT_TREE_WIDTH times the minimum width, before
# the repair below, so that this repair and every later stage time its nets with wires, and the global
# and detailed routers route them with the whole design, under their rule from their first run. The
# tree's cells are legalized with every other cell locked.
if {[info exists ::env(PORT_TREES)] && $::env(PORT_TREES) ne ""} {
  source $::env(TOP_HOOKS)/../common/port_tree.tcl
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach port $::env(PORT_TREES) {
    port_tree::build $port $::env(PORT_TREE_NEAR) $::env(PORT_TREE_SPACING) $::env(PORT_TREE_WIDTH)
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {60 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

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
