source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures 0
proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS  $name"
    return
  }
  puts "FAIL  $name"
  foreach problem [lrange $problems 0 19] { puts "      $problem" }
  if {[llength $problems] > 20} { puts "      ... [llength $problems] in all" }
  incr failures
}

# PARTITION VIEWS
# Without a Liberty view in each corner the paths into the partitions are not timed at all.
set views [llength [get_lib_cells -quiet */recovery_slice]]
set problems {}
if {$views != [llength $::env(CORNERS)]} {
  lappend problems "$views recovery_slice views for the corners $::env(CORNERS)"
}
verdict "partition timing views" $problems

# CONSTRAINTS
# The committed SDC is read afresh, so that a name that matches nothing shows as a warning.
set messages ""
set problems {}
if {[catch {tee -quiet -variable messages [list read_sdc $::env(SDC_FILE)]} error]} {
  lappend problems "read_sdc stopped: $error"
}
lappend problems {*}[lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
verdict "constraints match the netlist" $problems

# Scan outputs stay unconstrained until the chains are stitched after placement, and the sign-off
# configuration lists them as inserted ports. They are counted in a note and do not fail the check.
tee -quiet -variable messages [list check_setup -verbose]
set findings {}
set warning "check_setup"
foreach line [split [string trim $messages] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    dict set findings $warning {}
  } elseif {[string trim $line] ne ""} {
    dict lappend findings $warning [string trim $line]
  }
}
set problems {}
set unstitched 0
dict for {warning items} $findings {
  if {[llength $items] == 0} { lappend problems $warning }
  foreach item $items {
    if {[string match "*unconstrained endpoints*" $warning] && [regexp {^scan_out\[\d+\]$} $item]} {
      incr unstitched
    } else {
      lappend problems "[string trimright $warning .]: $item"
    }
  }
}
if {$unstitched > 0} {
  puts "NOTE  $unstitched scan outputs are unconstrained until the chains are stitched"
}
verdict "check_setup" $problems

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name reaches outside the die"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps $other"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
        && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      lappend problems "$name covers row [$row getName]"
      break
    }
  }
  lappend boxes $name $box
}
if {[llength $boxes] != 16} {
  lappend problems "[expr {[llength $boxes] / 2}] macros, expected the eight partitions"
}
verdict "macros" $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {tee -quiet -variable messages [list check_power_grid -net $net -floorplanning]} error]} {
    lappend problems "check_power_grid $net: $error"
  }
  foreach line [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}] {
    lappend problems $line
  }
}
verdict "supplies" $problems

if {$failures > 0} {
  puts "top-gpl-check: $failures failed"
  exit 1
}
puts "top-gpl-check: all passed"
