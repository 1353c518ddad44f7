# ORFS sources this file inside a procedure, so the values that the procedures below share are global.
global block tech dbu partitions pin_length
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Nearest track of the layer in its preferred direction, in microns.
proc on_track {layer_name value} {
  global block tech dbu
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {max(0, min($count - 1, round(($value * $dbu - $origin) / double($step))))}]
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
puts "Partition outline $slice_width x $slice_height um"

# Y partitions are mirrored about the x axis below the spine, so that every inner edge faces it.
# place_macro moves each one onto the track grid, by at most one M4 pitch.
set margin $::env(EDGE_MARGIN)
set spine_top [expr {$margin + $slice_height + $::env(SPINE)}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$::env(WEST_REGION) + $column * ($slice_width + $::env(CHANNEL))}]
  place_macro -macro_name [[dict get $partitions x$column] getName] -location [list $x $spine_top] -orientation R0
  place_macro -macro_name [[dict get $partitions y$column] getName] -location [list $x $margin] -orientation MX
}
dict for {name inst} $partitions {
  $inst setPlacementStatus FIRM
}

# NORTH AND SOUTH PINS
# The bits of each column are spread over the column in the order of the partition pins that they
# meet, so that the straight routes over the partitions never cross. An X bit and a Y bit at the same
# partition pin position stand side by side, X to the west.
set pin_length 0.3
set die [$block getDieArea]

proc column_bits {column partition_port top_port} {
  global partitions
  set order {}
  foreach polarization {x y} offset {0 256} {
    set inst [dict get $partitions $polarization$column]
    for {set bit 0} {$bit < 64} {incr bit} {
      set box [[$inst findITerm "$partition_port\[$bit\]"] getBBox]
      set name [format "%s\[%d\]" $top_port [expr {$offset + 64 * $column + $bit}]]
      lappend order [list [expr {[$box xMin] + [$box xMax]}] $offset $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] { lindex $entry 2 }]
}

# position is x on the north and south edges and y on the west edge.
proc place_edge_pin {name edge position} {
  global tech pin_length block
  set die [$block getDieArea]
  set layer [dict get {north M5 south M5 west M4} $edge]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / [$block getDbUnitsPerMicron]}]
  set top [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
  switch $edge {
    north { place_pin -pin_name $name -layer $layer -location [list [on_track $layer $position] [expr {$top - $pin_length / 2}]] -pin_size [list $width $pin_length] }
    south { place_pin -pin_name $name -layer $layer -location [list [on_track $layer $position] [expr {$pin_length / 2}]] -pin_size [list $width $pin_length] }
    west { place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] [on_track $layer $position]] -pin_size [list $pin_length $width] }
  }
}

for {set column 0} {$column < 4} {incr column} {
  set box [[dict get $partitions x$column] getBBox]
  set left [microns [$box xMin]]
  set span [microns [$box getDX]]
  foreach edge {north south} partition_port {samples_in samples_out} top_port {cd_data eq_data} {
    set names [column_bits $column $partition_port $top_port]
    set pitch [expr {$span / [llength $names]}]
    set index 0
    foreach name $names {
      place_edge_pin $name $edge [expr {$left + ($index + 0.5) * $pitch}]
      incr index
    }
  }
}

# The valid bits enter and leave over the middle channel, since they serve all eight partitions and
# the delay line in the spine.
set middle [microns [expr {([[[dict get $partitions x1] getBBox] xMax] + [[[dict get $partitions x2] getBBox] xMin]) / 2}]]
place_edge_pin cd_valid north $middle
place_edge_pin eq_valid south $middle

# WEST PINS
# Clocks and resets enter level with the spine, the register port above it, and the window port and
# the test ports below it. Each group is spread evenly from the top of its range.
proc west_group {patterns low high} {
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] { $term getName }]] {
      if {[string match $pattern $name]} { lappend names $name }
    }
  }
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    place_edge_pin $name west [expr {$high - ($index + 0.5) * $pitch}]
    incr index
  }
}

set spine_low [microns [[[dict get $partitions y0] getBBox] yMax]]
set spine_high [microns [[[dict get $partitions x0] getBBox] yMin]]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
west_group {clk axi_clk rst_n axi_rst_n} [expr {$spine_middle - 2}] [expr {$spine_middle + 2}]
west_group {s_axi_*} [expr {$spine_high - 4}] [microns [expr {[$die yMax] - round($margin * $dbu)}]]
west_group {bw_* scan_en test_mode scan_in* scan_out*} $margin [expr {$spine_low + 4}]
