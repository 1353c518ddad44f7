# A trial of an input port's buffer tree (flow/common/port_tree.tcl) at global route, on a routed top.
#
# Takes the database as the repair stage does (fillers removed, the platform's global route settings,
# an incremental global route), builds the tree, legalizes its cells with every other cell locked, ends
# the incremental route, and prints for each of the tree's nets its guides in um by layer (pieces of 4 um
# or more). It then reads the functional constraints and prints the setup and hold slack at SS of every
# endpoint of the port on the global route's estimate. The estimate takes every net from the global
# route, the clock tree's too, so its slacks rank trees against each other and predict nothing for
# sign-off. Nothing is written back.
#
# Run in the flow's environment (make top-port-tree-trial), with TRIAL_ODB, TRIAL_SDC, TRIAL_PORT,
# TRIAL_NEAR and TRIAL_SPACING (um), TRIAL_WIDTH (an odd multiple of the minimum width) and TRIAL_GUIDES (file to write the guides to).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(TRIAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source [file join [file dirname [file normalize [info script]]] .. flow common port_tree.tcl]
port_tree::build $::env(TRIAL_PORT) $::env(TRIAL_NEAR) $::env(TRIAL_SPACING) $::env(TRIAL_WIDTH)

# The tree's nets: those on the new cells' pins.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set tree_nets [$net getName] $net
      }
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name net} $tree_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
write_guides $::env(TRIAL_GUIDES)

# Guides of the tree's nets, from the file: a net's name, then "(", one box a line
# (x1 y1 x2 y2 layer, in database units), then ")".
set units [$block getDbUnitsPerMicron]
set stream [open $::env(TRIAL_GUIDES)]
set lines [split [read $stream] \n]
close $stream
set found 0
for {set i 0} {$i < [llength $lines] - 1} {incr i} {
  set name [string trim [lindex $lines $i]]
  if {![dict exists $tree_nets $name] || [string trim [lindex $lines [expr {$i + 1}]]] ne "("} {
    continue
  }
  set lengths {}
  for {set j [expr {$i + 2}]} {[string trim [lindex $lines $j]] ne ")"} {incr j} {
    if {$j >= [llength $lines]} {
      error "port_tree_trial: guides of $name do not end"
    }
    lassign [lindex $lines $j] x1 y1 x2 y2 layer
    set previous [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    dict set lengths $layer [expr {$previous + double(max($x2 - $x1, $y2 - $y1)) / $units}]
  }
  set shown {}
  foreach layer [lsort [dict keys $lengths]] {
    if {[dict get $lengths $layer] >= 4} {
      lappend shown [format "%s %.0f" $layer [dict get $lengths $layer]]
    }
  }
  set rule [[dict get $tree_nets $name] getNonDefaultRule]
  puts "guides $name rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]: [join $shown {, }]"
  incr found
  set i $j
}
if {$found != [dict size $tree_nets]} {
  error "port_tree_trial: guides for $found of [dict size $tree_nets] tree nets"
}

set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
estimate_parasitics -global_routing
foreach {label delay} {setup max hold min} {
  set out "$::env(TRIAL_PORT) $label:"
  foreach path [find_timing_paths -from [get_ports $::env(TRIAL_PORT)] -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
    append out [format " %s=%.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  puts $out
}
