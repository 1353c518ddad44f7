source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set report $::env(REPORTS_DIR)/top_place_timing.rpt

# OWN AREA
# Taps and endcaps count in the area but not among the logic cells.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / ($units * $units)}]
}
set cell_area 0.0
set logic_cells 0
set physical_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
  if {[$master getType] eq "CORE"} { incr logic_cells } else { incr physical_cells }
}

# TIMING
set violators [exec mktemp]
report_checks -scenes slow -path_delay max -slack_max 0 -group_path_count 100000 -format end > $violators
set violations [llength [regexp -all -inline {VIOLATED} [exec cat $violators]]]
file delete $violators

set channel [open $report w]
puts $channel [format "logic cells %d, taps and endcaps %d" $logic_cells $physical_cells]
puts $channel [format "cell area %.1f um2 in %.1f um2 of rows, utilization %.1f%%" \
  $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts $channel [format "setup endpoints failing at slow: %d" $violations]
close $channel

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -scenes slow -path_delay max -format end -group_path_count 1 >> $report
report_checks -scenes fast -path_delay min -format end -group_path_count 1 >> $report
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $report
check_setup -verbose >> $report
puts [exec head -6 $report]
