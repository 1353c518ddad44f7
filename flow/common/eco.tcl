# Timing ECO on a routed database, with parasitics extracted from it.
#
# Repair may only swap the threshold voltage of cells.
# The flavours of an ASAP7 cell share their layout but for the implant, so no
# wire moves. A detailed route of the whole block in a fresh session reroutes
# every net over the old wires, so the ECO stays metal-free.
#
# ECO_ODB, ECO_SDC (read with the tree built), ECO_OUTPUT (database to write),
# ECO_SETUP_MARGIN (ps), ECO_CLOCK_FLAVOURS (0 or 1), ECO_HOLD_FLOOR (ps),
# ECO_SLVT_SHARE (percent)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file,
# as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_OUTPUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc slack_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 981 "eco $label: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}
slack_report before

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)

# The global router watches every master swap and crashes unless it is in
# incremental mode. This session's database only finds the swaps, and is not
# written.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
proc repair_flavours {} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -verbose
}
repair_flavours

slack_report "after repair"

# FLAVOUR STEPS
# replace_cell keeps timing and the watching router up to date. The swaps are
# read back from the masters afterwards.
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

proc setup_wns {} { return [expr {[sta::worst_slack_cmd max] * 1e12}] }
proc setup_tns {} { return [expr {[sta::total_negative_slack_cmd max] * 1e12}] }
proc hold_wns {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }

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

# A slower buffer at a failing path's capture register or a faster one at its
# launch register moves that clock edge. A swap stays only if the worst setup
# slack rises and hold stays at ECO_HOLD_FLOOR or its old value.
if {$::env(ECO_CLOCK_FLAVOURS)} {
  set hold_floor $::env(ECO_HOLD_FLOOR)
  foreach pass {1 2 3 4} {
    set wns [setup_wns]
    if {$wns >= 0} {
      break
    }
    # The buffers at the capture and launch ends of the failing paths.
    set tries {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      set end [get_property $path endpoint]
      set start [get_property $path startpoint]
      foreach pin [list $end $start] side {capture launch} {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq {}} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        # A buffer already at the end of the flavour range hands the try to
        # the buffer that drives it.
        set buffer [clock_driver $inst]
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
      set order [dict get {capture {SL L L R R {}} launch {R L L SL SL {}}} $side]
      if {![dict exists $order [flavour $old]]} {
        continue
      }
      set next [dict get $order [flavour $old]]
      if {$next eq {}} {
        continue
      }
      set wns [setup_wns]
      set hold [hold_wns]
      swap_to $inst [with_flavour $old $next]
      set new_wns [setup_wns]
      set new_hold [hold_wns]
      if {$new_wns > $wns + 0.05 && $new_hold >= min($hold, $hold_floor)} {
        incr kept
        utl::info FLW 987 [format "eco clock: %s (%s) %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          $name $side $old [with_flavour $old $next] $wns $new_wns $hold $new_hold]
      } else {
        swap_to $inst $old
      }
    }
    utl::info FLW 988 "eco clock: pass $pass kept $kept of [dict size $tries] clock buffer swaps"
    if {!$kept} {
      break
    }
    repair_flavours
  }
  slack_report "after the clock buffers"
}

# SLVT SHARE
# SLVT cells with the most setup slack go to LVT in batches. A batch stays if
# the worst setup slack keeps its value or ECO_SETUP_MARGIN, whichever is lower,
# and the total negative slack does not grow.
set share_target $::env(ECO_SLVT_SHARE)
set cells 0
set slvt 0
set ranked {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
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
  if {[flavour [$master getName]] ne "SL"} {
    continue
  }
  incr slvt

  # Clock buffers keep their flavour.
  if {[string match clkbuf* [$inst getName]]} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  lappend ranked [list $inst $slack]
}
set allowed [expr {int(floor($share_target / 100.0 * $cells))}]
set excess [expr {max(0, $slvt - $allowed)}]
utl::info FLW 989 [format "eco share: %d of %d cells SLVT (%.2f%%), %d over %.1f%%" \
  $slvt $cells [expr {100.0 * $slvt / $cells}] $excess $share_target]
if {$excess > 0} {
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set floor [expr {min([setup_wns], $::env(ECO_SETUP_MARGIN))}]
  set batch 256
  set index 0
  set done 0
  while {$done < $excess && $index < [llength $ranked]} {
    set size [expr {min($batch, $excess - $done, [llength $ranked] - $index)}]
    set group [lrange $ranked $index [expr {$index + $size - 1}]]
    set tns [setup_tns]
    foreach entry $group {
      set inst [lindex $entry 0]
      swap_to $inst [with_flavour [[$inst getMaster] getName] L]
    }
    if {[setup_wns] >= $floor - 0.01 && [setup_tns] >= $tns - 0.01} {
      incr done $size
      incr index $size
      set batch [expr {min(256, 2 * $batch)}]
      continue
    }
    foreach entry $group {
      set inst [lindex $entry 0]
      swap_to $inst [with_flavour [[$inst getMaster] getName] SL]
    }
    if {$size > 1} {
      set batch [expr {max(1, $size / 2)}]
    } else {
      incr index
    }
  }
  utl::info FLW 990 [format "eco share: %d cells swapped from SLVT to LVT, %d SLVT left (%.2f%%)" \
    $done [expr {$slvt - $done}] [expr {100.0 * ($slvt - $done) / $cells}]]
  slack_report "after the share"
}

# FOOTPRINTS
# Any change but a flavour swap would leave wires on moved pins.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 982 "eco: repair added $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_cell
  if {$old_cell ne $new_cell} {
    utl::error FLW 983 "eco: $name went from $old to $new"
  }
  dict set swaps $name $new
}
if {[llength [dict keys $before]] != [llength [$block getInsts]]} {
  utl::error FLW 984 "eco: repair removed cells"
}

# APPLYING THE SWAPS
# The global router rips the wires of every net on a swapped cell when it
# leaves incremental mode, so the swaps go into a second copy of the routed
# database, which no tool watches.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(ECO_ODB)
set copy_block [[$copy getChip] getBlock]
dict for {name master_name} $swaps {
  set inst [$copy_block findInst $name]
  set master [$copy findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 986 "eco: could not swap $name to $master_name"
  }
}
utl::info FLW 985 "eco: [dict size $swaps] cells swapped to another flavour"
dict for {name master_name} $swaps {
  puts "eco swap: $name [dict get $before $name] $master_name"
}
odb::write_db $copy $::env(ECO_OUTPUT)
