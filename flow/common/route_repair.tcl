# Repair on a routed database with sign-off's parasitics: slew and load, the clock pins of port registers
# that lie too far ahead of the mean, setup and hold. New and resized cells are legalized with every other
# cell locked, the nets on them lose their wires, and global and detailed routing give those nets new
# wires with the rest in place.
#
# The flow's own extraction read setup 48 ps better and hold 31 ps worse than sign-off on the eleventh
# top (runs/timing_recovery_eleventh.rst), so this session reads the parasitics that sign-off extracted
# from the same database, one file a corner.
#
# REPAIR_ODB (routed database), REPAIR_PORT_TREES (see PORT TREES), REPAIR_SPEF_SLOW, REPAIR_SPEF_FAST (sign-off's parasitics of it),
# REPAIR_SDC (read with the tree built), REPAIR_OUTPUT (database to write), REPAIR_DRC (the router's
# report), REPAIR_SLEW_MARGIN and REPAIR_CAP_MARGIN (percent), REPAIR_SETUP_MARGIN and
# REPAIR_HOLD_MARGIN (ps), REPAIR_SKEW_TARGET (ps from the mean of the port registers' clock arrival
# at SS beyond which a register's clock pin gets a delay buffer), REPAIR_SKEW_BUFFER (cell), and for a
# clock balanced at its port REPAIR_BALANCE_CELLS, REPAIR_BALANCE_CLOCK, REPAIR_BALANCE_REFERENCE and
# REPAIR_BALANCE_MASTERS (see CLOCK BALANCE; no balance when REPAIR_BALANCE_CELLS is empty)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(REPAIR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The constraints pick their reference registers from the annotated clock tree, and a load that they set
# after the parasitics is timed only once the parasitics are read again.
source [file join [file dirname [file normalize [info script]]] signoff_parasitics.tcl]
read_signoff_timing $::env(REPAIR_SPEF_SLOW) $::env(REPAIR_SPEF_FAST) $::env(REPAIR_SDC)

proc report_state {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 960 [format "repair %s: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
    $label $setup $hold $slews $caps]
}
report_state before

# What the database held before: each instance's master and location.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# PORT TREES
# Each port in REPAIR_PORT_TREES gets its buffer tree built again (flow/common/port_tree.tcl), with
# REPAIR_PORT_TREE_NEAR and REPAIR_PORT_TREE_SPACING in um, and with wires of REPAIR_PORT_TREE_WIDTH times
# the minimum width (an odd number; 1 for default wires). Its new cells and nets are legalized and
# routed with the repair's own below. The extraction that this session reads has no parasitics for the
# new nets, so the session times them as pin loads only; the next round reads them extracted.
if {[info exists ::env(REPAIR_PORT_TREES)] && $::env(REPAIR_PORT_TREES) ne ""} {
  source [file join [file dirname [file normalize [info script]]] port_tree.tcl]
  foreach port $::env(REPAIR_PORT_TREES) {
    port_tree::build $port $::env(REPAIR_PORT_TREE_NEAR) $::env(REPAIR_PORT_TREE_SPACING) \
      $::env(REPAIR_PORT_TREE_WIDTH)
  }
}

# PORT REGISTERS
# The registers that a port's path starts or ends at, in the functional mode, on clk. A register clocked
# further ahead of their mean at SS than REPAIR_SKEW_TARGET gets a buffer in front of its clock pin.
proc port_registers {clock} {
  set sources {}
  foreach each [all_clocks] {
    foreach source [get_property $each sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set registers {}
  set ends {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq {}} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    dict set registers [$inst getName] $inst
  }
  set found {}
  dict for {name inst} $registers {
    set pin [sta::find_pin $name/CLK]
    if {$clock ni [lmap each [get_property $pin clocks] {get_property $each name}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend found [list $inst $arrival]
    }
  }
  return $found
}

set target $::env(REPAIR_SKEW_TARGET)
set registers [port_registers clk]
if {[llength $registers]} {
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 1}]] / [llength $registers]}]
  set delayed 0
  foreach entry $registers {
    lassign $entry inst arrival
    if {$arrival >= $mean - $target} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    lassign [$inst getOrigin] x y
    insert_buffer -buffer_cell $::env(REPAIR_SKEW_BUFFER) -net [$net getName] \
      -load_pins [list [sta::find_pin [$inst getName]/CLK]] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name repair_skew_$delayed -net_name repair_skew_net_$delayed
    utl::info FLW 961 [format "repair skew: %s clocked %.1f ps ahead of the mean of %d port registers" \
      [$inst getName] [expr {$mean - $arrival}] [llength $registers]]
    incr delayed
  }
  utl::info FLW 962 [format "repair skew: mean %.1f ps at SS, %d clock pins delayed" $mean $delayed]
}

# CLOCK BALANCE
# A chain of buffers at a clock's port (REPAIR_BALANCE_CELLS, a pattern of instance names) brings that
# clock's registers to the mean arrival of another clock's registers (REPAIR_BALANCE_REFERENCE, clock and
# register pattern). Built at placement for the slow corner, the chain of BUFx4 LVT made axi_clk 13.8 ps
# early at SS and 61.5 ps early at FF on the eleventh top: an LVT buffer at light load is 0.61 as fast
# at FF as at SS, the clk tree's path 0.655. The chain's cells take the masters among
# REPAIR_BALANCE_MASTERS that bring the worse of the two corners' offsets closest to zero, first all
# alike; cells are added at the chain's head while that helps, and then each cell is sized on its own.
source [file join [file dirname [file normalize [info script]]] clock_report.tcl]
proc balance_offsets {} {
  lassign $::env(REPAIR_BALANCE_REFERENCE) reference pattern
  set clock $::env(REPAIR_BALANCE_CLOCK)
  set own [clock_report::summary *]
  set other [clock_report::summary $pattern]
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[lindex [dict get $own $clock $corner] 2] - [lindex [dict get $other $reference $corner] 2]}]
  }
  return $offsets
}
proc balance_cost {} {
  lassign [balance_offsets] slow fast
  return [expr {max(abs($slow), abs($fast))}]
}
# Tries each master on one cell and keeps the best, if it lowers the cost by more than 0.1 ps.
proc balance_size {inst cost} {
  set kept [[$inst getMaster] getName]
  foreach master $::env(REPAIR_BALANCE_MASTERS) {
    if {$master eq $kept} {
      continue
    }
    replace_cell [$inst getName] $master
    set new_cost [balance_cost]
    if {$new_cost < $cost - 0.1} {
      set cost $new_cost
      set kept $master
    }
  }
  replace_cell [$inst getName] $kept
  return $cost
}

if {[info exists ::env(REPAIR_BALANCE_CELLS)] && $::env(REPAIR_BALANCE_CELLS) ne ""} {
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match $::env(REPAIR_BALANCE_CELLS) [$inst getName]]} {
      lappend chain $inst
    }
  }
  if {![llength $chain]} {
    utl::error FLW 966 "repair balance: no cell matches $::env(REPAIR_BALANCE_CELLS)"
  }
  lassign [balance_offsets] slow fast
  utl::info FLW 967 [format "repair balance before: %s %.1f ps at SS, %.1f ps at FF from %s, %d chain cells" \
    $::env(REPAIR_BALANCE_CLOCK) $slow $fast $::env(REPAIR_BALANCE_REFERENCE) [llength $chain]]

  # All chain cells alike.
  set cost [balance_cost]
  set kept [lmap inst $chain {[$inst getMaster] getName}]
  foreach master $::env(REPAIR_BALANCE_MASTERS) {
    foreach inst $chain {
      replace_cell [$inst getName] $master
    }
    set new_cost [balance_cost]
    if {$new_cost < $cost} {
      set cost $new_cost
      set kept [lmap inst $chain {string cat $master}]
    }
  }
  foreach inst $chain master $kept {
    replace_cell [$inst getName] $master
  }

  # More cells at the head of the chain, while one of the masters lowers the cost. The resizer's
  # remove_buffers took chain cells with it here, so a cell that does not help is taken out by hand.
  set port [$block findBTerm $::env(REPAIR_BALANCE_CLOCK)]
  set box [[lindex [$port getBPins] 0] getBBox]
  set added 0
  while {$added < 8} {
    set port_net [$port getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(REPAIR_BALANCE_MASTERS) 0]] \
      repair_balance_$added]
    set net [odb::dbNet_create $block repair_balance_net_$added]
    $net setSigType CLOCK
    set loads [$port_net getITerms]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    set new_cost [balance_size $inst 1e9]
    if {$new_cost >= $cost - 0.1} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
    set cost $new_cost
    lappend chain $inst
    incr added
  }

  # Each cell on its own.
  foreach inst $chain {
    set cost [balance_size $inst $cost]
  }
  lassign [balance_offsets] slow fast
  utl::info FLW 968 [format "repair balance after: %.1f ps at SS, %.1f ps at FF with %d cells added; chain %s" \
    $slow $fast $added [lsort [lmap inst $chain {[$inst getMaster] getName}]]]
}

# REPAIR
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) -verbose
report_state "after slew and load"
# Hold goes first and may not break setup, since on the eleventh top hold buffers allowed to do so took
# setup from +2.9 to -22.0 ps.
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
report_state "after hold"
# A pin swap keeps the master, so its nets would keep their old wires: none are made.
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -skip_pin_swap -skip_last_gasp -verbose
report_state "after setup"
# Setup repair took hold from +10.1 to -1.4 ps on the twelfth top, so hold is repaired once more.
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
report_state "after the second hold pass"

# LEGALIZATION
# Only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master origin
    if {$master eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  }
  lappend changed $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 963 "repair: [llength $changed] new or resized cells legalized"

# Nets on a cell that moved, changed or was removed lose their wires.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set nets [$net getName] $net
  }
}
# The nets of pins that the router of an earlier session of this stage found without an access point
# (REPAIR_ACCESS_PINS, a file with one pin a line; see DETAILED ROUTING) lose their wires too.
proc pin_net {pin} {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 904 "repair: no instance for the pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 904 "repair: no net on the pin $pin"
  }
  return [$iterm getNet]
}
if {[info exists ::env(REPAIR_ACCESS_PINS)] && $::env(REPAIR_ACCESS_PINS) ne ""} {
  set file [open $::env(REPAIR_ACCESS_PINS)]
  set pins [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
  if {$pins eq {}} {
    utl::error FLW 904 "repair: no pins in $::env(REPAIR_ACCESS_PINS)"
  }
  foreach pin $pins {
    set net [pin_net $pin]
    dict set nets [$net getName] $net
    utl::info FLW 903 "repair: $pin had no access point in the last session, net [$net getName] is routed again"
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 964 "repair: [dict size $nets] nets to route again"

global_route -end_incremental

# DETAILED ROUTING
# The router can stop in a search-and-repair pass with DRT-1231, a pin without an access point, on a net
# that this session did not touch: on the fifteenth run, u_estimator.sum_a[24]/SI in the second
# optimization pass, after 3,705 nets had been routed again. Routing again in the same session after
# taking that net's wires off left 583 violations that 60 passes did not touch, so the session writes
# the pins that the router names to REPAIR_OUTPUT.access_pins and stops, and the stage runs the session
# once more with that file as REPAIR_ACCESS_PINS, as the tool notes advise.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPAIR_DRC) -droute_end_iter 64 -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins {}
  foreach line [regexp -all -inline -line {DRT-1231\] Pin \S+ does not have access point} $text] {
    regexp {Pin (\S+) does not} $line -> pin
    lappend pins $pin
  }
  if {$message eq "DRT-1231" && $pins ne {}} {
    set file [open $::env(REPAIR_OUTPUT).access_pins w]
    puts $file [join [lsort -unique $pins] "\n"]
    close $file
    utl::error FLW 905 "repair: DRT-1231 at [join [lsort -unique $pins] {, }]; the pins are in $::env(REPAIR_OUTPUT).access_pins"
  }
  error $message
}

set left 0
if {[file exists $::env(REPAIR_DRC)]} {
  set report [open $::env(REPAIR_DRC)]
  set left [regexp -all -line {^violation type:} [read $report]]
  close $report
}
if {$left} {
  utl::error FLW 965 "repair: $left routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(REPAIR_OUTPUT)
