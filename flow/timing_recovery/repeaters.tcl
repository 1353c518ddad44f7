namespace eval repeaters {
  variable cell BUFx4_ASAP7_75t_L
  variable max_loads 64
  variable spine_rows {}
  variable spine_y 0
  variable columns {}
  variable count 0

  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # SPINE AND COLUMNS
  # The partitions above the spine are taken as the columns, and the spine is
  # the gap between the two rows of partitions.
  proc read_floorplan {} {
    variable spine_rows
    variable spine_y
    variable columns
    set block [ord::get_db_block]
    set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set lower_top {}
    set upper_bottom {}
    set upper {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] > $die_middle} {
        lappend upper [list [$box xMin] [$box xMax]]
        if {$upper_bottom eq {} || [$box yMin] < $upper_bottom} {
          set upper_bottom [$box yMin]
        }
      } elseif {$lower_top eq {} || [$box yMax] > $lower_top} {
        set lower_top [$box yMax]
      }
    }
    if {$upper eq {} || $lower_top eq {}} {
      utl::error FLW 992 "repeaters: no partitions on both sides of the spine"
    }
    set columns [lsort -integer -index 0 $upper]
    set spine_y [expr {($lower_top + $upper_bottom) / 2}]

    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $lower_top && [$box yMax] <= $upper_bottom} {
        lappend spine_rows [list [$box yMin] [$box xMin] [$box xMax]]
      }
    }
    if {$spine_rows eq {}} {
      utl::error FLW 993 "repeaters: no rows in the spine"
    }
    set spine_rows [lsort -integer -index 0 $spine_rows]
  }

  # Each station takes the next row of the spine in turn, so that stations at
  # the same x of different nets do not pile up for the detailed placer.
  proc station_point {x} {
    variable spine_rows
    variable count
    set candidates {}
    foreach row $spine_rows {
      lassign $row y x_min x_max
      if {$x >= $x_min && $x <= $x_max - 2000} {
        lappend candidates $y
      }
    }
    if {$candidates eq {}} {
      utl::error FLW 994 "repeaters: no spine row at x [expr {$x / 1000.0}]"
    }
    return [list $x [lindex $candidates [expr {$count % [llength $candidates]}]]]
  }

  proc column_of {x} {
    variable columns
    set index 0
    foreach column $columns {
      lassign $column x_min x_max
      if {$x < $x_min} {
        return [expr {$index - 1}]
      }
      if {$x <= $x_max} {
        return $index
      }
      incr index
    }
    return $index
  }

  proc add_buffer {net x} {
    variable cell
    variable count
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    while {[$block findInst repeater_$count] ne "NULL" || [$block findNet repeater_net_$count] ne "NULL"} {
      incr count
    }
    set inst [odb::dbInst_create $block $master repeater_$count]
    set output [odb::dbNet_create $block repeater_net_$count]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    lassign [station_point $x] location_x location_y
    $inst setLocation $location_x $location_y
    $inst setPlacementStatus PLACED
    incr count
    return [list $inst $output]
  }

  proc move_load {load net} {
    $load disconnect
    $load connect $net
  }

  # SOURCES AND LOADS
  proc pin_point {object} {
    return [centre [$object getBBox]]
  }

  # The driver and the loads of a net as {object x y}, or {} where the net is
  # no candidate (clock, supply, ports as loads, or a fanout left to repair).
  proc terminals {net} {
    variable max_loads
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match *clk* [$net getName]]} {
      return {}
    }
    set driver {}
    set loads {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        return {}
      }
      set driver [concat [list $bterm] [pin_point $bterm]]
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK"} {
        return {}
      }
      if {[$iterm isOutputSignal]} {
        set driver [concat [list $iterm] [pin_point $iterm]]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [concat [list $iterm] [pin_point $iterm]]
      }
    }
    if {$driver eq {} || $loads eq {} || [llength $loads] > $max_loads} {
      return {}
    }
    return [list $driver $loads]
  }

  proc span {driver loads} {
    lassign $driver - x y
    set longest 0
    foreach load $loads {
      lassign $load - load_x load_y
      set longest [expr {max($longest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    return $longest
  }

  # PLANNING
  # A net runs down to the spine and along it. Each load hangs off the trunk
  # at its own x, and a column with two or more loads gets a branch buffer
  # there. Every buffer drives at most the length budget of wire, counted as
  # trunk plus the stubs up and down to its loads.
  proc plan {net driver loads budget} {
    variable spine_y
    lassign $driver - driver_x driver_y
    set driver_stub [expr {abs($driver_y - $spine_y)}]

    # Branches
    set taps {}
    set branches 0
    set groups [dict create]
    foreach load $loads {
      lassign $load - x y
      dict lappend groups [column_of $x] $load
    }
    dict for {column members} $groups {
      set xs [lsort -integer [lmap load $members {lindex $load 1}]]
      set reach [expr {[lindex $xs end] - [lindex $xs 0]}]
      foreach load $members {
        set reach [expr {$reach + abs([lindex $load 2] - $spine_y)}]
      }
      set branch_x [lindex $xs [expr {[llength $xs] / 2}]]
      set far [expr {abs($branch_x - $driver_x) > $budget / 2}]
      if {[llength $members] >= 2 && $reach <= $budget && $far} {
        lappend taps [list branch $branch_x 0 $members]
        incr branches
      } else {
        foreach load $members {
          lappend taps [list load [lindex $load 1] [expr {abs([lindex $load 2] - $spine_y)}] [lindex $load 0]]
        }
      }
    }

    # Trunk
    set west {}
    set east_taps {}
    foreach tap [lsort -integer -index 1 $taps] {
      if {[lindex $tap 1] < $driver_x} {
        set west [linsert $west 0 $tap]
      } else {
        lappend east_taps $tap
      }
    }
    set share [expr {($west ne {} && $east_taps ne {}) ? 2 : 1}]
    set first_budget [expr {max(0, ($budget - $driver_stub) / $share)}]
    set stations 0
    foreach side [list $west $east_taps] direction {-1 1} {
      set current $net
      set position $driver_x
      set used [expr {$budget - $first_budget}]
      foreach tap $side {
        lassign $tap kind x stub payload
        set step [expr {abs($x - $position)}]
        while {$used + $step + $stub > $budget && ($used > 0 || $step > 0)} {
          set advance [expr {max(0, min($step, $budget - $used))}]
          set position [expr {$position + $direction * $advance}]
          lassign [add_buffer $current $position] - current
          incr stations
          set used 0
          set step [expr {abs($x - $position)}]
        }
        set used [expr {$used + $step + $stub}]
        set position $x
        if {$kind eq "load"} {
          if {$current ne $net} {
            move_load $payload $current
          }
        } else {
          lassign [add_buffer $current $x] - branch_net
          foreach load $payload {
            move_load [lindex $load 0] $branch_net
          }
        }
      }
    }
    return [list $stations $branches]
  }

  proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
      set slew [get_property [get_pins $pin] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    return $worst
  }

  proc run {} {
    variable cell
    read_floorplan
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set scene [sta::cmd_scene]

    # Length budget
    # Resizer finds the longest wire that the buffer drives into its own input
    # at the slew limit, with the signal wire RC of the placement estimate. A
    # fifth is kept back for pin loads and the estimate's error.
    set longest [rsz::find_buffer_max_wire_length [sta::find_liberty_cell $cell] $scene]
    set budget [expr {int(0.8 * $longest * 1e6 * $units)}]
    utl::info FLW 995 [format "repeaters: %s reaches %.1f um at the slew limit, stations every %.1f um" \
      $cell [expr {$longest * 1e6}] [expr {double($budget) / $units}]]

    # Candidates
    estimate_parasitics -placement
    set candidates {}
    foreach net [$block getNets] {
      set ends [terminals $net]
      if {$ends eq {}} {
        continue
      }
      lassign $ends driver loads
      set length [span $driver $loads]
      if {$length > $budget} {
        lappend candidates [list $net $driver $loads $length \
          [worst_slew [lmap load $loads {[lindex $load 0] getName}]]]
      }
    }

    # Insertion
    set rows {}
    set total 0
    foreach candidate $candidates {
      lassign $candidate net driver loads length before
      lassign [plan $net $driver $loads $budget] stations branches
      incr total [expr {$stations + $branches}]
      lappend rows [list [$net getName] $length [llength $loads] $stations $branches $before $loads]
    }

    # The loads moved by odb keep their old slews otherwise.
    sta::network_changed
    sta::delays_invalid
    estimate_parasitics -placement

    puts [format "%-40s %8s %6s %9s %9s %11s %10s" net length loads stations branches "before ps" "after ps"]
    foreach row $rows {
      lassign $row name length fanout stations branches before loads
      set after [worst_slew [lmap load $loads {[lindex $load 0] getName}]]
      puts [format "%-40s %8.1f %6d %9d %9d %11.1f %10.1f" $name [expr {double($length) / $units}] \
        $fanout $stations $branches $before $after]
    }
    utl::info FLW 996 "repeaters: $total buffers on [llength $candidates] nets"
  }
}

repeaters::run
