source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SUMMARY
report_design_area
foreach corner {slow fast} {
  puts [format "%s setup WNS %.1f ps" $corner [sta::worst_slack -scene $corner -max]]
  puts [format "%s hold WNS %.1f ps" $corner [sta::worst_slack -scene $corner -min]]
}
report_tns -max -digits 1
report_tns -min -digits 1

# WORST SETUP PATHS AT SS
report_checks -scenes slow -path_delay max -group_path_count 40 -format end
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
