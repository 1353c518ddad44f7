set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_CHECK_ODB)
set block [ord::get_db_block]

# UNMATCHED CONSTRAINTS
# Every object query in the SDC must find something, so the queries are
# wrapped while the file is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::all_$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set found [::sta::all_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
  if {[info commands ::$command] ne ""} {
    rename ::$command ""
  }
  interp alias {} ::$command {} ::sta::$command
}
read_sdc $::env(SLICE_CHECK_SDC)
foreach query $unmatched {
  fail "[file tail $::env(SLICE_CHECK_SDC)]: $query matches nothing"
}

# UNCONSTRAINED ENDPOINTS
# Arguments: no input delay, no output delay, multiple clocks, no clock,
# unconstrained endpoints, loops, generated clocks.
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  fail "[lindex $error 0] [lrange $error 1 10]"
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
if {![llength $macros]} {
  fail "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "$name overlaps row [$row getName]"
      break
    }
  }
}

# SUPPLY PINS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins are not connected"
}

# After global placement the cells are off the rows, so the grid is only
# checked to reach every macro and tap pin.
set grid_options [expr {$::env(SLICE_CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "placement_check: [llength $failures] failures"
  exit 1
}
puts "placement_check: passed"
