set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set failures 0

proc check {name condition detail} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  global units
  return [expr {$value / $units}]
}

set limits [read [open [file join [file dirname [info script]] .. signoff timing_recovery.limits.toml]]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> routing_limit
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> supply_limit

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[regexp {^u_slice_([xy])([0-3])$} [$inst getName] -> polarization column]} {
    dict set partitions $polarization$column $inst
  }
}
check "partitions" {[dict size $partitions] == 8} "[dict size $partitions] instances named u_slice_\[xy\]\[0-3\]"
if {[dict size $partitions] != 8} {
  exit 1
}

foreach polarization {x y} orient {R0 MX} {
  for {set column 0} {$column < 4} {incr column} {
    set inst [dict get $partitions $polarization$column]
    check "orientation [$inst getName]" {[$inst getOrient] eq $orient} "[$inst getOrient], expected $orient"
    check "fixed [$inst getName]" {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} [$inst getPlacementStatus]
  }
}

for {set column 0} {$column < 4} {incr column} {
  set upper [[dict get $partitions x$column] getBBox]
  set lower [[dict get $partitions y$column] getBBox]
  set spine [um [expr {[$upper yMin] - [$lower yMax]}]]
  check "mirrored pair $column" {[$upper xMin] == [$lower xMin] && $spine > 0} \
    [format "x %.3f and %.3f, spine %.3f um" [um [$upper xMin]] [um [$lower xMin]] $spine]
}

set max_channel 12.0
foreach polarization {x y} {
  set west [um [expr {[[[dict get $partitions ${polarization}0] getBBox] xMin] - [$die xMin]}]]
  check "west region $polarization" {$west >= $::env(WEST_REGION)} [format "column 0 starts %.3f um from the west edge" $west]
  for {set column 1} {$column < 4} {incr column} {
    set previous [[dict get $partitions $polarization[expr {$column - 1}]] getBBox]
    set current [[dict get $partitions $polarization$column] getBBox]
    set channel [um [expr {[$current xMin] - [$previous xMax]}]]
    check "channel $polarization[expr {$column - 1}]-$polarization$column" {$channel > 0 && $channel <= $max_channel} \
      [format "%.3f um, at most %.1f" $channel $max_channel]
  }
}

# PIN SIDES
proc side {term} {
  global die
  set box [$term getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set misplaced {}
set outside_column {}
set counted 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  incr counted
  if {[regexp {^(cd|eq)_(data\[(\d+)\]|valid)$} $name -> prefix - bit]} {
    set wanted [expr {$prefix eq "cd" ? "north" : "south"}]
    if {$bit ne ""} {
      set inst [dict get $partitions [expr {$bit < 256 ? "x" : "y"}][expr {($bit % 256) / 64}]]
      set box [$term getBBox]
      set span [$inst getBBox]
      if {[$box xMin] < [$span xMin] || [$box xMax] > [$span xMax]} { lappend outside_column $name }
    }
  } else {
    set wanted west
  }
  if {[side $term] ne $wanted} { lappend misplaced "$name ([side $term])" }
}
check "pin sides" {[llength $misplaced] == 0} "$counted signal pins, misplaced: [lrange $misplaced 0 9]"
check "sample pin columns" {[llength $outside_column] == 0} "outside their column: [lrange $outside_column 0 9]"

# ROUTING LAYERS
set limit_level [[$tech findLayer $routing_limit] getRoutingLevel]
check "routing setting" {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] <= $limit_level} \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit $routing_limit"
set high_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} { lappend high_pins [$term getName] }
    }
  }
}
set high_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      lappend high_wires [$net getName]
      break
    }
  }
}
check "signal layers" {[llength $high_pins] + [llength $high_wires] == 0} \
  "pins above $routing_limit: [lrange $high_pins 0 4], wires above it: [lrange $high_wires 0 4]"

# SUPPLY LAYERS
set supply_level [[$tech findLayer $supply_limit] getRoutingLevel]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M5"} {
          dict for {key inst} $partitions {
            set span [$inst getBBox]
            if {[$box xMin] >= [$span xMin] && [$box xMax] <= [$span xMax]
                && [$box yMin] >= [$span yMin] && [$box yMax] <= [$span yMax]} {
              dict incr landings $key
            }
          }
        }
      } else {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  set top [lindex [lsort -integer [lmap layer [dict keys $layers] { [$tech findLayer $layer] getRoutingLevel }]] end]
  check "$net_name mesh" {[dict exists $layers M8] && [dict exists $layers M9] && $top <= $supply_level} \
    "layers [lsort [dict keys $layers]], limit $supply_limit"
  check "$net_name partition stacks" {[dict size $landings] == 8} \
    "partitions with stacks on their M5 straps: [lsort [dict keys $landings]]"
  set pin_layers {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { dict incr pin_layers [[$box getTechLayer] getName] }
    }
  }
  check "$net_name pins" {[dict keys $pin_layers] eq $supply_limit} "pins on [dict keys $pin_layers]"
}

if {$failures > 0} {
  puts "check_floorplan_top: $failures failed"
  exit 1
}
puts "check_floorplan_top: all passed"
