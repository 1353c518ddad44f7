add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Row ends at the core's edges and at the SRAM banks, as {x side} pairs in
# um: side west is a row that ends there, east one that starts there.
proc row_ends {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend ends [$box xMin] [$box xMax]
  }
  set west_edge [tcl::mathfunc::min {*}$ends]
  set east_edge [tcl::mathfunc::max {*}$ends]
  set row_west {}
  set row_east {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west_edge} { lappend row_west [$box xMax] }
    if {[$box xMin] >= $east_edge} { lappend row_east [$box xMin] }
  }
  if {![llength $row_west] || ![llength $row_east]} {
    utl::error FLW 910 "No rows beside the SRAM banks."
  }
  set core [ord::get_db_core]
  return [list [expr {[$core xMin] / double($dbu)}] east \
    [expr {[tcl::mathfunc::max {*}$row_west] / double($dbu)}] west \
    [expr {[tcl::mathfunc::min {*}$row_east] / double($dbu)}] east \
    [expr {[$core xMax] / double($dbu)}] west]
}
set ::pdn_core_x [expr {[[ord::get_db_core] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# CORE GRID
# The M5 straps are the partition's supply pins, and the top lands on them
# from above. There are no M4 straps over the rows: pdngen then finds no room
# for the M2 to M5 via stacks within about 0.6 um of them and stops with
# PDN-0179 (unrepaired channels).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
# Row ends are fed from one side only, and those beside the banks and the
# core's edges lay up to 2.3 um from the nearest strap; the cells there, clock
# buffers at the banks' clock pins among them, read the partition's worst
# drop (runs/recovery_slice_routed.rst). A strap pair stands 0.3 um inside
# each row end.
foreach {row_end side} [row_ends] {
  set offset [expr {$side eq "west" ? $row_end - 0.3 - 0.312 : $row_end + 0.3}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 \
    -offset [expr {$offset - $::pdn_core_x}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM BANKS
# The supply bars of the banks are on M4, and the core M5 straps cross them.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid banks -layers {M4 M5}
