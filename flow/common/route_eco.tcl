# The nets of the detailed router's last violations get new wires on the routed database: their old
# wires go, global routing gives them new guides, and the detailed router routes them with the rest
# in place. The database is written only when no violation is left.
#
# ROUTE_ECO_ODB (routed database), ROUTE_ECO_DRC (the router's report of the violations),
# ROUTE_ECO_OUTPUT (database to write), ROUTE_ECO_REPORT (the router's report after the ECO)

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ROUTE_ECO_ODB)
set block [ord::get_db_block]

# NETS
set nets {}
set report [open $::env(ROUTE_ECO_DRC)]
foreach line [split [read $report] "\n"] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 970 "route_eco: no net $name in the database"
    }
    if {[$net getSigType] ni {POWER GROUND} && $name ni $nets} {
      lappend nets $name
    }
  }
}
close $report
utl::info FLW 971 "route_eco: [llength $nets] nets to reroute: $nets"

# ROUTING
if {[llength $nets]} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ROUTE_ECO_REPORT) -droute_end_iter 64 -verbose 1
}

set left 0
if {[file exists $::env(ROUTE_ECO_REPORT)]} {
  set after [open $::env(ROUTE_ECO_REPORT)]
  set left [regexp -all -line {^violation type:} [read $after]]
  close $after
}
if {$left} {
  utl::error FLW 972 "route_eco: $left violations left after the reroute"
}
write_db $::env(ROUTE_ECO_OUTPUT)
