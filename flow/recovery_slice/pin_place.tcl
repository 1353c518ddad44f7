# Bits of a port from the netlist, lowest first.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      lappend bits [list 0 $bit]
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $bit -> base index] && $base eq $name} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 902 "Port $name is not in the netlist."
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Places the bits of the ports one step apart from start, up (1) or down (-1)
# the edge, and returns the next free position.
proc place_row {names edge start step direction} {
  set block [ord::get_db_block]
  set east [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set position $start
  foreach name $names {
    foreach bit [port_bits $name] {
      switch $edge {
        south { place_pin -pin_name $bit -layer M5 -location [list $position 0] -pin_size {0.024 0.480} -force_to_die_boundary }
        west { place_pin -pin_name $bit -layer M4 -location [list 0 $position] -pin_size {0.480 0.024} -force_to_die_boundary }
        east { place_pin -pin_name $bit -layer M4 -location [list $east $position] -pin_size {0.480 0.024} -force_to_die_boundary }
      }
      set position [expr {$position + $direction * $step}]
    }
  }
  return $position
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]

# INNER EDGE
# clk takes the M5 track nearest the middle (tracks at 0.012 + n * 0.048 um).
# West of it run the test pins, then the interpolator and Gardner pins, and
# east of it the input and the partials.
set step 0.432
set gap 1.728
set clock [expr {0.012 + round(($die_width / 2.0 - 0.012) / 0.048) * 0.048}]
place_row {clk} south $clock $step 1

set next [place_row {rst test_mode scan_en scan_in scan_out} south [expr {$clock - $step}] $step -1]
set next [place_row {sums_ted} south [expr {$next - $gap}] $step -1]
set next [place_row {samples_out} south [expr {$next - $gap}] $step -1]
place_row {ctrl_offset ctrl_coef} south [expr {$next - $gap}] $step -1

set next [place_row {samples_in_valid samples_in} south [expr {$clock + $step + $gap}] $step 1]
set next [place_row {ctrl_acquire sums_energy} south [expr {$next + $gap}] $step 1]
place_row {sums_corr sums_line} south [expr {$next + $gap}] $step 1

# WEST AND EAST EDGES
# Each east output bit is level with the west input bit that it drives in the
# neighbour. halo_west2_in comes from two groups west and has rows of its own,
# which stay empty on the east edge.
set step 0.384
set gap 1.536
set west [place_row {interp_west_in} west 1.164 $step 1]
set east [place_row {interp_east_out} east 1.164 $step 1]
set west [place_row {live_west_in} west [expr {$west + $gap}] $step 1]
set east [place_row {live_east_out} east [expr {$east + $gap}] $step 1]
set west [place_row {halo_west_in} west [expr {$west + $gap}] $step 1]
set east [place_row {halo_east_out} east [expr {$east + $gap}] $step 1]
place_row {halo_west2_in} west [expr {$west + $gap}] $step 1
