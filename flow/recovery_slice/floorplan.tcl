set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 2} {
  utl::error FLW 901 "Expected two SRAM banks, found [llength $banks]."
}
set banks [lsort -index 0 $banks]

# BANK POSITIONS
# The pair stands flush with the north edge around the middle, on a 0.432 um
# grid (sites and M5 tracks). The LEF puts the pins on the west side. The west
# bank stays R0 and the east bank is mirrored (MY), so both face the logic
# beside them, and their M4 supply bars stay horizontal under the M5 straps.
set grid 0.432
set spacing 5.0   ;# least gap between the banks
set master [[lindex $banks 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pitch [expr {ceil(($width + $spacing) / $grid) * $grid}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set west [expr {floor(($middle - ($pitch + $width) / 2.0) / $grid) * $grid}]
set south [expr {[$die yMax] / double($dbu) - $height}]

# The banks reach past the core margin to the die edge, which place_macro
# refuses, so they are placed through odb.
foreach bank $banks x [list $west [expr {$west + $pitch}]] orient {R0 MY} {
  set inst [lindex $bank 1]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($south * $dbu)}]
  $inst setPlacementStatus FIRM
}
