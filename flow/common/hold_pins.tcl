# Hold repair at single input pins, for the hold misses that repair_timing -hold leaves (RSZ-0064).
#
# repair_timing buffers a driver's net for the loads that miss hold, and keeps a buffer only if setup
# at those loads allows it. Where a register's data input and a shared enable meet in one gate, the
# worst hold path and a setup-critical path can pass the same pins, and the repair stops. On the
# twenty-first top the first repair round's hold repair stayed at -35.6 ps on
# u_window_queue.queue_start[46] through 350 iterations. On that top's ECO database with sign-off's
# extraction, the register's hold path runs from bw_valid through the queue's write enable into the AO21
# of its data mux (pin A2, setup slack +93.6 ps at SS), and the setup path of bw_data[22] leaves that AO21
# with +31.8 ps, so a buffer at the gate's output or on the enable's shared net costs setup that is not
# there. A delay at the pin A2 alone mends the first and leaves the second as it is
# (runs/timing_recovery_twenty_first.rst).
#
# hold_pins::repair takes each endpoint under the target, walks its worst hold path back from the
# endpoint over the input pins of standard cells, and picks the first pin whose setup slack can pay for
# the delay that the pin needs (the hold shortfall times hold_pins::ratio, the slow corner's delay of a
# buffer over the fast one's), or else the pin with the most setup slack. Buffers go in at that pin one
# at a time, each between the pin and its net, at the pin's place, until the pin's hold slack reaches the
# target; a buffer that takes the pin's setup slack under the setup margin is taken out again and a
# faster cell tried in its place, and once none fits the pin is not used again. Only paths through that one pin get slower, so no other endpoint loses hold,
# and setup changes only on paths through the pin.
#
# The new nets have no wires in the session, and the first buffer's input has no node in the old net's
# extracted network, so the timer gives it the driver's own arrival: the wire's delay from the driver to
# the pin drops out of every path through the pin (13.0 ps at SS and 8.7 ps at FF at _39806_/A2 above,
# read in a trial session). That wire stays in the routed result, so its delay, read at the pin before
# the first buffer, is added back: to the pin's hold slack and to that of the paths through it, and taken
# from its setup slack. The figures stay estimates until the new nets are routed and extracted.
#
# Arguments: the target and the setup margin in ps, the buffer cells from the slowest to the fastest
# (where the slowest would take the pin under the setup margin, a faster one may still fit), the most
# buffers at one pin, and a prefix for the names of the new cells and nets. Returns the new cells.

namespace eval hold_pins {
  variable ratio 2.3
}

# The odb terminal of an instance pin given by name, or {} for a port, a pin of a macro or partition,
# or a name that the database does not hold.
proc hold_pins::cell_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    return {}
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return {}
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} {
    return {}
  }
  return $iterm
}

proc hold_pins::pin_slacks {name} {
  set pin [get_pins $name]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# A buffer between the pin and its net, at the pin's place.
proc hold_pins::insert {iterm master name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 911 "hold_pins: $name or its net is in the database already"
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Takes out a buffer that insert put in, and gives the pin its net back.
proc hold_pins::remove {iterm buffer} {
  set block [ord::get_db_block]
  set net [[$buffer findITerm A] getNet]
  set new_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  $iterm connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
}

proc hold_pins::arrivals {name} {
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

# The wire's delay from the net's driver to the pin, {slow fast}: the larger of the two edges' late
# arrivals and the smaller of their early ones, so that the correction errs to the safe side.
proc hold_pins::wire_delay {iterm name} {
  set net [$iterm getNet]
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  if {$driver eq {}} {
    utl::error FLW 917 "hold_pins: no driver on the net of $name"
  }
  lassign [arrivals $name] load_max_rise load_max_fall load_min_rise load_min_fall
  lassign [arrivals $driver] drv_max_rise drv_max_fall drv_min_rise drv_min_fall
  set slow [expr {max(0.0, $load_max_rise - $drv_max_rise, $load_max_fall - $drv_max_fall)}]
  set fast [expr {max(0.0, min($load_min_rise - $drv_min_rise, $load_min_fall - $drv_min_fall))}]
  return [list $slow $fast]
}

proc hold_pins::repair {target setup_margin cells chain prefix} {
  variable ratio
  set masters {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 912 "hold_pins: no cell $cell"
    }
    lappend masters $master
  }
  set added {}
  # Pins once chosen, and for each that took buffers its wire's delay {slow fast} (see above).
  set spent {}
  set wires {}
  set count 0
  set buffered 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack]
    utl::info FLW 913 [format "hold_pins round %d: %d endpoints under %.1f ps before the wires' delays are added back" \
      $round [llength $ends] $target]
    if {![llength $ends]} {
      break
    }
    # A path found before a change to the netlist is stale after it, so the endpoints are kept by name
    # and each one's path is found again when its turn comes.
    set endpoints [lmap end $ends {get_full_name [get_property $end endpoint]}]
    set progress 0
    foreach endpoint $endpoints {
      set object [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
      set end [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1]
      if {[llength $end] != 1} {
        continue
      }
      # The path's pins after its startpoint (a register's clock pin or a port). Past a pin that took
      # buffers, the path's slack and each later pin's hold slack get that pin's wire delay back.
      set names [lmap point [lrange [get_property $end points] 1 end] {get_full_name [get_property $point pin]}]
      set back {}
      set correction 0.0
      foreach name $names {
        if {[dict exists $wires $name]} {
          set correction [expr {$correction + [lindex [dict get $wires $name] 1]}]
        }
        lappend back $correction
      }
      set slack [expr {[get_property $end slack] + $correction}]
      if {$slack >= $target} {
        continue
      }
      # The candidates, from the endpoint back: input pins of standard cells.
      set candidates {}
      for {set k [expr {[llength $names] - 1}]} {$k >= 0} {incr k -1} {
        set name [lindex $names $k]
        if {$name in $spent || [dict exists $candidates $name]} {
          continue
        }
        set iterm [cell_iterm $name]
        if {$iterm eq {}} {
          continue
        }
        lassign [pin_slacks $name] setup hold
        set hold [expr {$hold + [lindex $back $k]}]
        if {$hold < $target} {
          dict set candidates $name [list $setup $hold [lindex $back $k]]
        }
      }
      set chosen {}
      set best {}
      dict for {name slacks} $candidates {
        lassign $slacks setup hold
        if {$setup - $setup_margin >= $ratio * ($target - $hold)} {
          set chosen $name
          break
        }
        if {$best eq {} || $setup > [lindex [dict get $candidates $best] 0]} {
          set best $name
        }
      }
      if {$chosen eq {}} {
        set chosen $best
      }
      if {$chosen eq {}} {
        utl::info FLW 914 [format "hold_pins: %s at %.1f ps has no pin left on its path" $endpoint $slack]
        continue
      }
      lappend spent $chosen
      lassign [dict get $candidates $chosen] setup_before hold_before upstream
      set iterm [cell_iterm $chosen]
      lassign [wire_delay $iterm $chosen] wire_slow wire_fast
      # Slacks at the pin as the routed result will have them: this session's, with the wire's delay
      # added back once the first buffer is in, and the upstream pins' wire delays as well.
      set buffers 0
      set setup $setup_before
      set hold $hold_before
      # Each buffer is the first of the cells, slowest first, that keeps the setup margin.
      while {$buffers < $chain && $hold < $target} {
        set kept 0
        foreach master $masters {
          set buffer [insert $iterm $master ${prefix}_$count]
          # Taken out again or not, the pin has lost its node in the old net's network.
          dict set wires $chosen [list $wire_slow $wire_fast]
          lassign [pin_slacks $chosen] setup_after hold_after
          set setup_after [expr {$setup_after - $wire_slow}]
          set hold_after [expr {$hold_after + $wire_fast + $upstream}]
          if {$setup_after >= $setup_margin && $hold_after > $hold} {
            set kept 1
            break
          }
          remove $iterm $buffer
        }
        if {!$kept} {
          break
        }
        lappend added ${prefix}_$count
        incr count
        incr buffers
        set setup $setup_after
        set hold $hold_after
      }
      if {$buffers} {
        set progress 1
        incr buffered
      }
      utl::info FLW 915 [format "hold_pins: %s for %s: %d buffers, hold %.1f to %.1f ps, setup %.1f to %.1f ps (wire %.1f ps at SS, %.1f ps at FF added back)" \
        $chosen $endpoint $buffers $hold_before $hold $setup_before $setup $wire_slow $wire_fast]
    }
    if {!$progress} {
      break
    }
  }
  utl::info FLW 916 [format "hold_pins: %d buffers at %d pins" [llength $added] $buffered]
  return $added
}
