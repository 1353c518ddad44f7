# Sign-off's parasitics and the flow's constraints, read into a session on a routed database: one SPEF a
# corner (slow, fast), each with its own path divider. The constraints pick their reference registers
# from the annotated clock tree, and a load that they set after the parasitics is timed only once the
# parasitics are read again, so the parasitics are read before and after them.
# Sourced by flow/common/route_repair.tcl, eco_signoff.tcl and slew_eco.tcl, and by
# scripts/port_tree_report.tcl.
proc read_signoff_parasitics {slow fast} {
  foreach corner {slow fast} spef [list $slow $fast] {
    if {![file exists $spef]} {
      utl::error FLW 940 "no parasitics $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

proc read_signoff_timing {slow fast sdc} {
  read_signoff_parasitics $slow $fast
  set ::clock_tree_built 1
  read_sdc $sdc
  read_signoff_parasitics $slow $fast
}
