read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# OWN CELLS
# The partitions are macros here, so they are counted apart from the top's own logic.
set cells 0
set area 0.0
set flops 0
set flavours {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
  if {[$master isSequential]} { incr flops }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}

set report [open $::env(REPORTS_DIR)/top_synth_area.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "own cells      %d" $cells]
  puts $channel [format "own area       %.1f um2" $area]
  puts $channel [format "flip-flops     %d" $flops]
  dict for {flavour count} $flavours {
    puts $channel [format "flavour %-6s %d" $flavour $count]
  }
  puts $channel "macros         [llength $macros]: [lsort $macros]"
}
close $report
