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
# Last, the hold misses that the repair rounds leave get buffers at single input pins (see HOLD).
#
# ECO_ODB (routed database), ECO_SPEF_SLOW, ECO_SPEF_FAST (sign-off's parasitics of it), ECO_SDC (read
# with the tree built), ECO_OUTPUT (database to write), ECO_DRC (the router's report), ECO_SLEW_MARGIN
# (percent), ECO_HOLD_FLOOR (ps), ECO_SLEW_BUFFER (the cell that splits a net), ECO_SLEW_LIMIT (ps, see
# LIMIT), ECO_HOLD_TARGET and ECO_HOLD_SETUP_MARGIN (ps), ECO_HOLD_BUFFERS and ECO_HOLD_CHAIN (see HOLD)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# As in the repair sessions: the constraints pick their reference registers from the annotated clock
# tree, and a load that they set after the parasitics is timed only once the parasitics are read again.
source [file join [file dirname [file normalize [info script]]] signoff_parasitics.tcl]
read_signoff_timing $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST) $::env(ECO_SDC)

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

# LIMIT
# Output ports and partition pins carry no limit of their own in the libraries, so sign-off's checker
# leaves them out; the integrator's receiver sees the edge at a port, and the first gate inside a
# partition the edge at its pin, which the partition's views do not check. The session holds the whole
# design to ECO_SLEW_LIMIT, the libraries' own limit, so that the checker reports those pins too. On the
# sixteenth top this adds scan_out[33] (1,613 ps at the end of a 518 um net from its buffer in the
# spine), scan_out[32] (728 ps) and u_slice_y1/samples_in[48] and [54] (351 and 332 ps).
set limit $::env(ECO_SLEW_LIMIT)
set_max_transition $limit [current_design]
set violators [slew_violators]
if {![dict size $violators]} {
  utl::info FLW 983 "slew_eco: no pin over its slew limit"
}
set limits [lsort -unique -real [lmap {pin entry} $violators {lindex $entry 0}]]
if {[llength $limits] > 1 || ([llength $limits] && abs([lindex $limits 0] - $limit) > 0.01)} {
  utl::error FLW 984 "slew_eco: the pins over their limit have the limits $limits ps, not $limit ps alone"
}
set margin $::env(ECO_SLEW_MARGIN)
set hold_floor $::env(ECO_HOLD_FLOOR)
set tight [expr {$limit * (100.0 - $margin) / 100.0}]
utl::info FLW 986 [format "slew_eco: %d pins over %s ps; sizes and splits aim at %.1f ps" \
  [dict size $violators] $limit $tight]

# The stronger sizes of a cell in its own flavour, weakest first: BUFx2_ASAP7_75t_L gives BUFx3, BUFx4,
# BUFx4f, BUFx5, BUFx6f and on, each in LVT, that the library holds and the flow may use.
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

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

# NETS
# A reported pin is a top port (its name alone) or an instance pin (instance/pin). Each net gets its
# driver, an instance's output, and its loads by the names that the checker reports.
proc pin_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    utl::error FLW 987 "slew_eco: no port or instance for the pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 987 "slew_eco: no net on the pin $name"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      utl::error FLW 987 "slew_eco: [$net getName] is driven by the port [$bterm getName]"
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 987 "slew_eco: [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [iterm_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}

# Whether any load of a net has an edge over the tightened limit, read from the checker with the
# design's limit tightened for the question and set back after it.
proc net_over {net} {
  set_max_transition $::tight [current_design]
  set over [dict keys [slew_violators]]
  set_max_transition $::limit [current_design]
  foreach load [net_loads $net] {
    if {$load in $over} {
      return 1
    }
  }
  return 0
}

# SIZING
set nets {}
dict for {name entry} $violators {
  set net [pin_net $name]
  dict set nets [$net getName] $net
}
set resized 0
set splits {}
dict for {net_name net} $nets {
  set inst [[net_driver $net] getInst]
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set wns [setup_wns]
  set hold [hold_wns]
  set kept {}
  foreach master [stronger_sizes $old] {
    replace_cell $name $master
    if {![net_over $net] && [setup_wns] >= min($wns, 0.0) - 0.05 && [hold_wns] >= min($hold, $hold_floor)} {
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
# the square of the section's length, so the net gets N - 1 buffers of ECO_SLEW_BUFFER, with N the
# smallest count from 2 up that brings the wire's part under half the tightened limit. The buffers go at equal steps along the shortest of the candidate paths (below) on
# which each finds a point within half a step that lies 0.5 um outside every partition and inside the
# core, since legalization cannot place a cell over a partition (DPL-0036). Each buffer goes in at the
# driver's end, so that the net that reaches the load, a port's net among them, keeps its name. The new
# nets have no wires in this session, so its figures after the splits are estimates; sign-off's
# extraction of the result judges them.
proc load_xy {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return [iterm_xy $iterm]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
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

# The candidate paths from (x0, y0) to (x1, y1) as corner lists: the two L shapes, and a path through
# the spine (down or up to its middle, along it, and on to the load), since an L between the partitions'
# rows often crosses a partition, as on scan_out[32] of the sixteenth top, whose buffer sits in the
# channel between x0 and x1 and whose port lies on the west edge below y0.
proc spine_middle {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set below {}
  set above {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 < $middle} {
      lappend below [$box yMax]
    } else {
      lappend above [$box yMin]
    }
  }
  if {![llength $below] || ![llength $above]} {
    return {}
  }
  return [expr {([tcl::mathfunc::max {*}$below] + [tcl::mathfunc::min {*}$above]) / 2000.0}]
}

proc candidate_paths {x0 y0 x1 y1} {
  set paths [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]]
  set spine [spine_middle]
  if {$spine ne {}} {
    lappend paths [list $x0 $y0 $x0 $spine $x1 $spine $x1 $y1]
  }
  return $paths
}

proc path_length {path} {
  set length 0.0
  for {set k 0} {$k + 3 < [llength $path]} {incr k 2} {
    lassign [lrange $path $k [expr {$k + 3}]] xa ya xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

# The point at distance s along a path.
proc path_point {path s} {
  for {set k 0} {$k + 3 < [llength $path]} {incr k 2} {
    lassign [lrange $path $k [expr {$k + 3}]] xa ya xb yb
    set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$s <= $leg || $k + 5 >= [llength $path]} {
      set f [expr {$leg > 0 ? min(1.0, $s / $leg) : 0.0}]
      return [list [expr {$xa + ($xb - $xa) * $f}] [expr {$ya + ($yb - $ya) * $f}]]
    }
    set s [expr {$s - $leg}]
  }
}

# The N - 1 points of a path at equal steps, each moved to the nearest legal point of the path within
# half a step, or {} if one has none.
proc split_points {path sections} {
  set length [path_length $path]
  set points {}
  for {set k 1} {$k < $sections} {incr k} {
    set ideal [expr {$length * $k / $sections}]
    set found {}
    for {set step 0} {$step <= $length / $sections / 2.0 && $found eq {}} {incr step} {
      foreach s [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
        if {$found eq {} && $s >= 0 && $s <= $length} {
          lassign [path_point $path $s] x y
          if {[legal_point $x $y]} {
            set found [list $x $y]
          }
        }
      }
    }
    if {$found eq {}} {
      return {}
    }
    lappend points $found
  }
  return $points
}

set buffer_master [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 995 "slew_eco: no cell $::env(ECO_SLEW_BUFFER)"
}
set split_count 0
foreach net_name $splits {
  set net [dict get $nets $net_name]
  set driver [net_driver $net]
  set loads [net_loads $net]
  if {[llength $loads] != 1} {
    utl::error FLW 995 "slew_eco: $net_name has [llength $loads] loads; only a net with one load is split"
  }
  set load [lindex $loads 0]
  set driver_slew [get_property [get_pins [iterm_name $driver]] slew_max]
  set load_slew [lindex [dict get $violators $load] 1]
  set wire [expr {sqrt(max(0.0, $load_slew * $load_slew - $driver_slew * $driver_slew))}]
  set sections 2
  while {$wire / ($sections * $sections) > $tight / 2.0} {
    incr sections
  }
  lassign [iterm_xy $driver] x0 y0
  lassign [load_xy $net] x1 y1
  # The shortest candidate path on which every point finds a legal place.
  set points {}
  set length 0
  foreach path [lsort -command {apply {{a b} {expr {[path_length $a] < [path_length $b] ? -1 : 1}}}} \
      [candidate_paths $x0 $y0 $x1 $y1]] {
    set points [split_points $path $sections]
    if {$points ne {}} {
      set length [path_length $path]
      break
    }
  }
  if {$points eq {}} {
    utl::error FLW 996 "slew_eco: no path from driver to load on $net_name with $sections sections outside the partitions"
  }
  utl::info FLW 997 [format "slew_eco: %s from %s (%.1f, %.1f) to %s (%.1f, %.1f), %.0f um, edges %.1f and %.1f ps, wire's part %.1f ps: %d sections" \
    $net_name [iterm_name $driver] $x0 $y0 $load $x1 $y1 $length $driver_slew $load_slew $wire $sections]
  # From the driver's end on: the pin that drives the net moves to a new net, which the new buffer
  # takes, and the buffer drives the net.
  foreach point $points {
    set name eco_slew_$split_count
    if {[$block findInst $name] ne "NULL" || [$block findNet eco_slew_net_$split_count] ne "NULL"} {
      utl::error FLW 998 "slew_eco: $name or its net is in the database already"
    }
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set new_net [odb::dbNet_create $block eco_slew_net_$split_count]
    $driver disconnect
    $driver connect $new_net
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm Y] connect $net
    lassign $point x y
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 998 [format "slew_eco: %s (%s) on %s at (%.1f, %.1f)" $name $::env(ECO_SLEW_BUFFER) $net_name $x $y]
    set driver [$buffer findITerm Y]
    incr split_count
  }
}

# A split net keeps its old wire's parasitics, and the new nets have none, so the pins listed here are
# not a verdict.
report_state "after sizing and splitting (split nets with their old parasitics, new nets without wires)"
dict for {pin entry} [slew_violators] {
  utl::info FLW 999 [format "slew_eco after the splits: %s %.1f ps against %.1f ps (old or no parasitics)" $pin {*}[lreverse $entry]]
}

# HOLD
# The hold misses that the repair rounds leave get buffers at single input pins (flow/common/hold_pins.tcl),
# up to ECO_HOLD_TARGET ps in this session's timing, with ECO_HOLD_SETUP_MARGIN ps of setup kept at each
# such pin, at most ECO_HOLD_CHAIN cells a pin from ECO_HOLD_BUFFERS (slowest first). The new nets have no wires here, so
# these figures are estimates; sign-off's extraction of the result judges them.
source [file join [file dirname [file normalize [info script]]] hold_pins.tcl]
set hold_added [hold_pins::repair $::env(ECO_HOLD_TARGET) $::env(ECO_HOLD_SETUP_MARGIN) $::env(ECO_HOLD_BUFFERS) \
  $::env(ECO_HOLD_CHAIN) eco_hold]
report_state "after the hold buffers (new nets without wires)"

# LEGALIZATION
# Only the resized and new cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![string match eco_slew_* $name] && $name ni $hold_added} {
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
if {[dict size $before] + $split_count + [llength $hold_added] != [llength [$block getInsts]]} {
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
