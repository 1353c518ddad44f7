read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# EDGE PINS
set north {}
set south {}
foreach term [$block getBTerms] {
  if {![regexp {^(cd|eq)_} [$term getName]]} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set width [expr {[$box dx] / $units}]
  set depth [expr {[$box dy] / $units}]
  if {[$box yMax] == [$die yMax]} {
    lappend north [list $x [$term getName]]
  } else {
    lappend south [list $x [$term getName]]
  }
}

proc table {channel title pins} {
  puts $channel "$title\n[string repeat - [string length $title]]\n"
  puts $channel ".. csv-table::\n   :header: \"x (um)\", \"Port\"\n   :widths: 10, 20\n"
  foreach pin [lsort -real -index 0 $pins] {
    puts $channel [format "   %.3f, ``%s``" {*}$pin]
  }
  puts $channel ""
}

set master [[$block findInst u_slice_x0] getMaster]
set outline [format "%.3f x %.3f" [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]

set channel [open $::env(PIN_ORDER_FILE) w]
puts $channel "Pin order of the north and south edges
======================================

\`\`timing_recovery\`\` takes \`\`cd_data\`\` and \`\`cd_valid\`\` on its north edge, where CD
compensation abuts it, and gives \`\`eq_data\`\` and \`\`eq_valid\`\` on its south edge, where the MIMO
equalizer abuts it. The tables list every pin of both edges from west to east. They are written by
\`\`make top-pin-order\`\` from the floorplan database, in which \`\`flow/timing_recovery/floorplan.tcl\`\`
places the pins, for a partition outline of $outline um. They must be written again whenever the
partition outline or its pin plan changes.

Every pin is a [format %.3f $width] x [format %.3f $depth] um rectangle on $layer that touches the edge,
centred at the x position given, which counts from the west edge of the die. The die is
[format %.3f [expr {[$die dx] / $units}]] x [format %.3f [expr {[$die dy] / $units}]] um.

The bits that partition (p, g) serves, \`\`\[256p + 64g +: 64\]\`\`, lie over its column g, in the order
of the partition pins that they meet. The routes over the partitions therefore never cross. Where an
X bit and a Y bit meet the same partition pin position, the X bit is to the west. \`\`cd_valid\`\` and
\`\`eq_valid\`\` sit over the middle channel, since they serve all eight partitions.
"
table $channel "North edge" $north
table $channel "South edge" $south
close $channel
puts "wrote $::env(PIN_ORDER_FILE): [llength $north] north and [llength $south] south pins"
