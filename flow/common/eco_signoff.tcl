# Flavour ECO on a routed database, timed with the parasitics that sign-off extracted from that same
# database: the last setup misses and slew violations that the repair rounds leave.
#
# Only the threshold-voltage flavour of a cell changes. The flavours of an ASAP7 cell share their layout
# but for the implant, so no wire moves and sign-off's parasitics still describe the database after the
# ECO. The repair sessions (flow/common/route_repair.tcl) add cells and route new nets, which the session
# times without wires (EST-0027), so their last figures disagree with sign-off; this session adds none,
# and its figures are sign-off's up to the pin capacitances of the swapped cells.
#
# Passes, each kept only if the worst hold slack stays at ECO_HOLD_FLOOR or its value before the pass:
# 1. setup: repair_timing with threshold-voltage swaps only, to ECO_SETUP_MARGIN;
# 2. clock: a slower buffer at a failing path's capture register, or a faster one at its launch
#    register (as in flow/common/eco.tcl);
# 3. slew: a faster flavour for the driver of each pin over its slew limit, kept if the number of
#    violations falls and setup does not get worse.
# The SLVT share of the cells must stay within ECO_SLVT_SHARE, or the session stops.
#
# ECO_ODB (routed database), ECO_SPEF_SLOW, ECO_SPEF_FAST (sign-off's parasitics of it), ECO_SDC (read
# with the tree built), ECO_OUTPUT (database to write), ECO_SETUP_MARGIN and ECO_HOLD_FLOOR (ps),
# ECO_SLVT_SHARE (percent)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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

# The pins over their slew limit, from the checker's own report. A report that lists fewer pins than
# the checker counts stops the session.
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
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} {
    utl::error FLW 941 "eco_signoff: $count slew violations counted, none read from the report:\n$text"
  }
  return $pins
}

proc report_state {label} {
  utl::info FLW 942 [format "eco_signoff %s: setup %.1f ps, hold %.1f ps, %d slew violations" \
    $label [setup_wns] [hold_wns] [sta::max_slew_violation_count]]
}
report_state before

# What the database held before.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)

# The global router watches every master swap and crashes unless it is in incremental mode. This
# session's database only finds the swaps, and is not written.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return {}
}

proc with_flavour {master_name flavour} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$flavour" name
  return $name
}

proc swap_to {inst master_name} {
  replace_cell [$inst getName] $master_name
}

# The instances whose master differs from the one at the start of a pass, and back.
proc masters {} {
  set now {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set now [$inst getName] [[$inst getMaster] getName]
  }
  return $now
}

proc restore {saved} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set old [dict get $saved [$inst getName]]
    if {[[$inst getMaster] getName] ne $old} {
      swap_to $inst $old
      incr count
    }
  }
  return $count
}

set hold_floor $::env(ECO_HOLD_FLOOR)

# 1. SETUP
set saved [masters]
set hold [hold_wns]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -verbose
if {[hold_wns] < min($hold, $hold_floor)} {
  utl::info FLW 943 [format "eco_signoff setup: hold fell to %.1f ps, %d swaps undone" [hold_wns] [restore $saved]]
}
report_state "after the setup swaps"

# 2. CLOCK BUFFERS
# The buffer that drives a register's clock pin or a clock buffer's input.
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && $pin ne "CLK"
        && !([string match BUF* [[$inst getMaster] getName]] && $pin eq "A")} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
      }
    }
  }
  return NULL
}

foreach pass {1 2 3 4} {
  if {[setup_wns] >= 0} {
    break
  }
  set tries {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [list [get_property $path endpoint] [get_property $path startpoint]] side {capture launch} {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq {}} {
        continue
      }
      # A buffer already at the end of the flavour range hands the try to the buffer that drives it.
      set buffer [clock_driver [sta::sta_to_db_inst $cell]]
      set extreme [dict get {capture R launch SL} $side]
      while {$buffer ne "NULL" && [flavour [[$buffer getMaster] getName]] eq $extreme} {
        set buffer [clock_driver $buffer]
      }
      if {$buffer ne "NULL" && ![dict exists $tries [$buffer getName]]} {
        dict set tries [$buffer getName] $side
      }
    }
  }
  set kept 0
  dict for {name side} $tries {
    set inst [[ord::get_db_block] findInst $name]
    set old [[$inst getMaster] getName]
    set order [dict get {capture {SL L L R} launch {R L L SL}} $side]
    if {![dict exists $order [flavour $old]]} {
      continue
    }
    set wns [setup_wns]
    set hold [hold_wns]
    swap_to $inst [with_flavour $old [dict get $order [flavour $old]]]
    if {[setup_wns] > $wns + 0.05 && [hold_wns] >= min($hold, $hold_floor)} {
      incr kept
      utl::info FLW 944 [format "eco_signoff clock: %s (%s) %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $name $side $old [[$inst getMaster] getName] $wns [setup_wns] $hold [hold_wns]]
    } else {
      swap_to $inst $old
    }
  }
  utl::info FLW 945 "eco_signoff clock: pass $pass kept $kept of [dict size $tries] clock buffer swaps"
  if {!$kept} {
    break
  }
}
report_state "after the clock buffers"

# 3. SLEW
# The driver of a pin over its limit takes the next faster flavour while it has one.
foreach pass {1 2} {
  set kept 0
  set drivers {}
  foreach name [slew_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq {}} {
      utl::error FLW 946 "eco_signoff: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  dict for {name -} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set old [[$inst getMaster] getName]
    set next [dict get {R L L SL SL {} {} {}} [flavour $old]]
    if {$next eq {}} {
      continue
    }
    set count [sta::max_slew_violation_count]
    set wns [setup_wns]
    set hold [hold_wns]
    swap_to $inst [with_flavour $old $next]
    if {[sta::max_slew_violation_count] < $count && [setup_wns] >= min($wns, 0.0) - 0.05
        && [hold_wns] >= min($hold, $hold_floor)} {
      incr kept
      utl::info FLW 947 [format "eco_signoff slew: %s %s to %s, %d to %d violations" \
        $name $old [[$inst getMaster] getName] $count [sta::max_slew_violation_count]]
    } else {
      swap_to $inst $old
    }
  }
  if {!$kept} {
    break
  }
}
report_state "after the slew swaps"

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [flavour [$master getName]] eq {}} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    continue
  }
  incr cells
  incr slvt [expr {[flavour [$master getName]] eq "SL"}]
}
set share [expr {100.0 * $slvt / max(1, $cells)}]
utl::info FLW 948 [format "eco_signoff share: %d of %d cells SLVT (%.2f%%)" $slvt $cells $share]
if {$share > $::env(ECO_SLVT_SHARE)} {
  utl::error FLW 949 [format "eco_signoff: SLVT share %.2f%% over %s%%" $share $::env(ECO_SLVT_SHARE)]
}

# FOOTPRINTS
# Any change but a flavour swap would leave wires on moved pins.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 930 "eco_signoff: repair added $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  if {[with_flavour $old L] ne [with_flavour $new L]} {
    utl::error FLW 931 "eco_signoff: $name went from $old to $new"
  }
  dict set swaps $name $new
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 932 "eco_signoff: repair removed cells"
}

# APPLYING THE SWAPS
# The global router rips the wires of every net on a swapped cell when it leaves incremental mode, so
# the swaps go into a second copy of the routed database, which no tool watches.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(ECO_ODB)
set copy_block [[$copy getChip] getBlock]
dict for {name master_name} $swaps {
  set inst [$copy_block findInst $name]
  set master [$copy findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 933 "eco_signoff: could not swap $name to $master_name"
  }
  puts "eco_signoff swap: $name [dict get $before $name] $master_name"
}
utl::info FLW 934 "eco_signoff: [dict size $swaps] cells swapped to another flavour"
odb::write_db $copy $::env(ECO_OUTPUT)
