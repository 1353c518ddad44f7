# ORFS sources this file inside a procedure, so the values that the procedures below share are global.
global block tech dbu partitions pin_length
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Nearest track of a layer's preferred direction, in microns.
proc on_track {layer_name value} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set layer [$tech findLayer $layer_name]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[regexp {^u_slice_([xy])([0-3])$} [$inst getName] -> polarization column]} {
    dict set partitions $polarization$column $inst
  }
}
if {[dict size $partitions] != 8} {
  error "found [dict size $partitions] partitions named u_slice_\[xy\]\[0-3\], expected 8"
}

set master [[dict get $partitions x0] getMaster]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]
set west_region $::env(WEST_REGION)
set channel $::env(CHANNEL)
set spine $::env(SPINE)
set margin $::env(EDGE_MARGIN)
puts "Partition outline $slice_width x $slice_height um"

# Y partitions are mirrored about the x axis below the spine, so both inner edges face it.
set spine_bottom [expr {$margin + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_region + $column * ($slice_width + $channel)}]
  place_macro -macro_name [[dict get $partitions x$column] getName] -location [list $x $spine_top] -orientation R0
  place_macro -macro_name [[dict get $partitions y$column] getName] -location [list $x $margin] -orientation MX
}
dict for {name inst} $partitions {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# NORTH AND SOUTH PINS
# Each column's bits are spread over the column in the order of the partition pins they feed, so the
# straight routes over the partitions never cross. X and Y bits at one pin position alternate.
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set die_right [microns [$die xMax]]
set pin_length 0.3

proc column_pins {column partition_port top_port} {
  global partitions
  set order {}
  foreach polarization {x y} offset {0 256} {
    set inst [dict get $partitions $polarization$column]
    for {set bit 0} {$bit < 64} {incr bit} {
      set box [[$inst findITerm "$partition_port\[$bit\]"] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend order [list $x $offset [format "%s\[%d\]" $top_port [expr {$offset + 64 * $column + $bit}]]]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] { lindex $entry 2 }]
}

proc place_edge_pin {name layer x y} {
  global pin_length
  set layer_width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set size [list $layer_width $pin_length]
  } else {
    set size [list $pin_length $layer_width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$west_region + $column * ($slice_width + $channel)}]
  foreach {edge_y partition_port top_port} [list $die_top samples_in cd_data 0 samples_out eq_data] {
    set names [column_pins $column $partition_port $top_port]
    set pitch [expr {$slice_width / [llength $names]}]
    set index 0
    foreach name $names {
      place_edge_pin $name M5 [on_track M5 [expr {$x0 + ($index + 0.5) * $pitch}]] $edge_y
      incr index
    }
  }
}

# The valid bits enter and leave in the middle channel, so that the broadcast to the eight partitions
# and the delay line in the spine start from the centre of the strip.
set middle [expr {$west_region + 2 * $slice_width + 1.5 * $channel}]
place_edge_pin cd_valid M5 [on_track M5 $middle] $die_top
place_edge_pin eq_valid M5 [on_track M5 $middle] 0

# WEST PINS
# Clocks and resets enter at the spine, the register port above it, and the window port and test
# ports below it.
proc west_group {patterns low high} {
  set names {}
  foreach pattern $patterns {
    foreach term [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] { $term getName }]] {
      if {[string match $pattern $term]} { lappend names $term }
    }
  }
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name [lreverse $names] {
    place_edge_pin $name M4 0 [on_track M4 [expr {$low + ($index + 0.5) * $pitch}]]
    incr index
  }
}

set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
west_group {clk axi_clk rst_n axi_rst_n} [expr {$spine_middle - 2}] [expr {$spine_middle + 2}]
west_group {s_axi_*} [expr {$spine_top - 4}] [expr {$die_top - $margin}]
west_group {bw_* scan_en test_mode scan_in* scan_out*} $margin [expr {$spine_bottom + 4}]
