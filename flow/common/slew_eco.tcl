# Slew ECO on a routed database, timed with the parasitics that sign-off extracted from that same
# database: the driver of each pin over its slew limit takes a stronger size of its own cell, or, where no
# size is enough, the net is split by buffers (see SPLITTING); resized and new cells are legalized with
# every other cell locked, and the nets on them are routed again with the rest in place.
#
# On the sixteenth top, sign-off read 2 pins over the 320 ps limit at SS (repeater_678/A 396 ps and
# wire17498/A 380 ps), each at the end of a 77 um and a 157 um net of about 37 fF of wire driven by a
# BUFx2 that the second repair round inserted (runs/timing_recovery_sixteenth.rst). The repair sessions
# size a buffer that they insert without its wire (EST-0027), and the flavour ECO (eco_signoff.tcl)
# cannot bring such an edge under the limit, so the drive strength or the net has to change, and with
# them the footprint and the wires.
#
# A driver takes the smallest stronger size of the same cell and flavour whose edges at the net's loads
# (the pins' own slews, both corners) stay ECO_SLEW_MARGIN percent under their limit. A size is kept only
# if setup gets no worse than it was (or than zero) and hold stays at ECO_HOLD_FLOOR or its value before.
# A net that no size mends is split.
#
# ECO_ODB (routed database), ECO_SPEF_SLOW, ECO_SPEF_FAST (sign-off's parasitics of it), ECO_SDC (read
# with the tree built), ECO_OUTPUT (database to write), ECO_DRC (the router's report), ECO_SLEW_MARGIN
# (percent), ECO_HOLD_FLOOR (ps), ECO_SLEW_BUFFER (the cell that splits a net)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# As in the repair sessions: the constraints pick their reference registers from the annotated clock
# tree, and a load that they set after the parasitics is timed only once the parasitics are read again.
proc read_parasitics {} {
  foreach corner {slow fast} {
    set spef $::env(ECO_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
      utl::error FLW 980 "slew_eco: no parasitics $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_parasitics

proc setup_wns {} { return [expr {[sta::worst_slack_cmd max] * 1e12}] }
proc hold_wns {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }

# The pins over their slew limit with their limits, from the checker's own report. A report that lists
# fewer pins than the checker counts stops the session.
proc slew_violators {} {
  set count [sta::max_slew_violation_count]
  if {$count == 0} {
    return {}
  }
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      dict set pins $pin [list $limit $slew]
    }
  }
  if {[dict size $pins] == 0} {
    utl::error FLW 981 "slew_eco: $count slew violations counted, none read from the report:\n$text"
  }
  return $pins
}

proc report_state {label} {
  utl::info FLW 982 [format "slew_eco %s: setup %.1f ps, hold %.1f ps, %d slew violations" \
    $label [setup_wns] [hold_wns] [sta::max_slew_violation_count]]
}
report_state before

# What the database held before, without its fillers: each instance's master.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# The pins over the limit itself. Sizes are judged by the edges at the net's loads against the limit
# tightened by the margin.
set violators [slew_violators]
if {![dict size $violators]} {
  utl::info FLW 983 "slew_eco: no pin over its slew limit"
}
set limits [lsort -unique -real [lmap {pin entry} $violators {lindex $entry 0}]]
if {[llength $limits] > 1} {
  utl::error FLW 984 "slew_eco: the pins over their limit have several limits ($limits ps)"
}
set margin $::env(ECO_SLEW_MARGIN)
set hold_floor $::env(ECO_HOLD_FLOOR)
set tight 0
if {[dict size $violators]} {
  set tight [expr {[lindex $limits 0] * (100.0 - $margin) / 100.0}]
  utl::info FLW 986 [format "slew_eco: %d pins over %s ps; sizes tried against %.1f ps" \
    [dict size $violators] [lindex $limits 0] $tight]
}

# The stronger sizes of a cell in its own flavour, weakest first: BUFx2_ASAP7_75t_L gives BUFx3, BUFx4,
# BUFx4f, BUFx5, BUFx6f and on, each in LVT, that the library holds and the flow may use.
proc stronger_sizes {master_name} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master_name -> base drive fast flavour]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $base]x(\\d+)(f?)_ASAP7_75t_${flavour}\$" $name -> other other_fast]
          && ($other > $drive || ($other == $drive && $other_fast ne "" && $fast eq ""))
          && ![dont_use $name]} {
        lappend found [list $other [expr {$other_fast ne ""}] $name]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Whether any load of a net has an edge over the tightened limit.
proc net_over {net_name tight} {
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 985 "slew_eco: no edge at [get_full_name $pin]"
    }
    if {$slew > $tight} {
      return 1
    }
  }
  return 0
}

# SIZING
set drivers {}
dict for {name -} $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    utl::error FLW 987 "slew_eco: no pin $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {}} {
    utl::error FLW 987 "slew_eco: no net on $name"
  }
  set net_drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $net_drivers] != 1} {
    utl::error FLW 987 "slew_eco: the net of $name has [llength $net_drivers] drivers"
  }
  dict set drivers [get_full_name [get_cells -of_objects $net_drivers]] [get_full_name $net]
}
set resized 0
set splits {}
dict for {name net_name} $drivers {
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  set wns [setup_wns]
  set hold [hold_wns]
  set kept {}
  foreach master [stronger_sizes $old] {
    replace_cell $name $master
    if {![net_over $net_name $tight] && [setup_wns] >= min($wns, 0.0) - 0.05 && [hold_wns] >= min($hold, $hold_floor)} {
      set kept $master
      break
    }
  }
  if {$kept eq {}} {
    replace_cell $name $old
    utl::info FLW 988 "slew_eco: no size of $old at $name brings $net_name under [format %.1f $tight] ps; the net is split"
    lappend splits $net_name
    continue
  }
  incr resized
  utl::info FLW 989 [format "slew_eco: %s %s to %s for %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    $name $old $kept $net_name $wns [setup_wns] $hold [hold_wns]]
}

# SPLITTING
# A net whose far end stays over the limit with every size of its driver is slow through its own wire:
# on the sixteenth top net18535 carries 6.2 kOhm and 38 fF in sign-off's extraction (80 Ohm a micron,
# on M2 to M7 with 124 segments), where the estimate that the repair sessions size by has 32 Ohm a
# micron. The wire's part of the edge at the load, sqrt(load^2 - driver^2) of the two edges, falls with
# the square of the section's length, so the net gets N - 1 buffers of ECO_SLEW_BUFFER at equal steps
# along its path, with N the smallest count from 2 up that brings the wire's part under half the
# tightened limit. A buffer goes to the nearest point of one of the two L-shaped paths between driver and
# load that lies 0.5 um outside every partition and inside the core, since legalization cannot place a
# cell over a partition (DPL-0036). The new nets have no wires in this session, so its figures after the
# splits are estimates; sign-off's extraction of the result judges them.
proc pin_xy {pin_name} {
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 994 "slew_eco: no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [$inst getLocation] x y
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc legal_point {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$x < [$core xMin] / 1000.0 + 0.5 || $x > [$core xMax] / 1000.0 - 0.5
      || $y < [$core yMin] / 1000.0 + 0.5 || $y > [$core yMax] / 1000.0 - 0.5} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] / 1000.0 - 0.5 && $x < [$box xMax] / 1000.0 + 0.5
        && $y > [$box yMin] / 1000.0 - 0.5 && $y < [$box yMax] / 1000.0 + 0.5} {
      return 0
    }
  }
  return 1
}

# The point at distance s from (x0, y0) along the L-shaped path to (x1, y1), horizontal first (h) or
# vertical first (v).
proc path_point {x0 y0 x1 y1 first s} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$first eq "h"} {
    if {$s <= $dx} {
      return [list [expr {$x0 + $sx * $s}] $y0]
    }
    return [list $x1 [expr {$y0 + $sy * ($s - $dx)}]]
  }
  if {$s <= $dy} {
    return [list $x0 [expr {$y0 + $sy * $s}]]
  }
  return [list [expr {$x0 + $sx * ($s - $dy)}] $y1]
}

set split_count 0
foreach net_name $splits {
  set net [get_nets $net_name]
  set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
  set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_full_name $pin}]
  if {[llength $loads] != 1} {
    utl::error FLW 995 "slew_eco: $net_name has [llength $loads] loads; only a net with one load is split"
  }
  set load [lindex $loads 0]
  set driver_slew [get_property [get_pins $driver] slew_max]
  set load_slew [get_property [get_pins $load] slew_max]
  set wire [expr {sqrt(max(0.0, $load_slew * $load_slew - $driver_slew * $driver_slew))}]
  set sections 2
  while {$wire / ($sections * $sections) > $tight / 2.0} {
    incr sections
  }
  lassign [pin_xy $driver] x0 y0
  lassign [pin_xy $load] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set points {}
  for {set k 1} {$k < $sections} {incr k} {
    set ideal [expr {$length * $k / $sections}]
    set found {}
    for {set step 0} {$step <= $length / $sections / 2.0 && $found eq {}} {incr step} {
      foreach s [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
        foreach first {h v} {
          if {$found eq {} && $s >= 0 && $s <= $length} {
            lassign [path_point $x0 $y0 $x1 $y1 $first $s] x y
            if {[legal_point $x $y]} {
              set found [list $x $y]
            }
          }
        }
      }
    }
    if {$found eq {}} {
      utl::error FLW 996 "slew_eco: no point outside the partitions near section $k of $sections on $net_name"
    }
    lappend points $found
  }
  utl::info FLW 997 [format "slew_eco: %s from %s (%.1f, %.1f) to %s (%.1f, %.1f), %.0f um, edges %.1f and %.1f ps, wire's part %.1f ps: %d sections" \
    $net_name $driver $x0 $y0 $load $x1 $y1 $length $driver_slew $load_slew $wire $sections]
  # The buffer nearest the load first; each next one drives the one before.
  set load_pins [list [sta::find_pin $load]]
  foreach point [lreverse $points] {
    set buffer_name eco_slew_$split_count
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net_name -load_pins $load_pins \
      -location $point -buffer_name $buffer_name -net_name eco_slew_net_$split_count
    # The resizer adds a number to the name it is given, so the new buffer is found as the driver of the
    # load's new net.
    set new_net [get_nets -of_objects [lindex $load_pins 0]]
    set new_buffer [get_full_name [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]]
    if {![string match eco_slew_* $new_buffer]} {
      utl::error FLW 998 "slew_eco: the load of $net_name is driven by $new_buffer after the split"
    }
    utl::info FLW 998 [format "slew_eco: %s (%s) on %s at (%.1f, %.1f)" $new_buffer $::env(ECO_SLEW_BUFFER) \
      $net_name {*}$point]
    set load_pins [list [sta::find_pin $new_buffer/A]]
    incr split_count
  }
}
# A split net keeps its old wire's parasitics up to the first new buffer, and the new nets have none,
# so the pins listed here are not a verdict.
report_state "after sizing and splitting (split nets with their old parasitics, new nets without wires)"
dict for {pin entry} [slew_violators] {
  utl::info FLW 999 [format "slew_eco after the splits: %s %.1f ps against %.1f ps (old or no parasitics)" $pin {*}[lreverse $entry]]
}

# LEGALIZATION
# Only the resized and new cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match eco_slew_* $name]} {
      utl::error FLW 990 "slew_eco: the session added $name"
    }
    lappend changed $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[dict size $before] + $split_count != [llength [$block getInsts]]} {
  utl::error FLW 990 "slew_eco: the session removed cells"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  utl::info FLW 991 "slew_eco: [$inst getName] [[$inst getMaster] getName] legalized at [$inst getOrigin]"
}

# ROUTING
# The nets on a resized or new cell lose their wires and get new ones, with the rest in place.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 992 "slew_eco: [dict size $nets] nets to route again: [lsort [dict keys $nets]]"
global_route -end_incremental
if {[dict size $nets]} {
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
}
set left 0
if {[file exists $::env(ECO_DRC)]} {
  set report [open $::env(ECO_DRC)]
  set left [regexp -all -line {^violation type:} [read $report]]
  close $report
}
if {$left} {
  utl::error FLW 993 "slew_eco: $left routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
