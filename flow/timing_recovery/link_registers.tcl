namespace eval link_registers {
  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc is_block {iterm} {
    return [[[$iterm getInst] getMaster] isBlock]
  }

  proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
  }

  proc output {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # The partition pin that drives a net, through buffers and inverters.
  proc block_source {net} {
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        return {}
      }
      if {[is_block $driver]} {
        return $driver
      }
      set inst [$driver getInst]
      if {![is_repeater $inst]} {
        return {}
      }
      set net [[$inst findITerm A] getNet]
    }
    return {}
  }

  # The partition pins that an output reaches through buffers and inverters,
  # and those repeaters, or {} where it reaches anything else. Scan inputs are
  # left out, since the chains are stitched again afterwards.
  proc block_loads {iterm} {
    set pins {}
    set repeaters {}
    set front [list $iterm]
    while {[llength $front]} {
      set next {}
      foreach driver $front {
        foreach load [[$driver getNet] getITerms] {
          if {$load eq $driver || [[$load getMTerm] getName] eq "SI"} {
            continue
          }
          if {[is_block $load]} {
            lappend pins $load
            continue
          }
          set inst [$load getInst]
          set out [output $inst]
          if {![is_repeater $inst] || $out eq "NULL" || [$out getNet] eq "NULL" || [llength $repeaters] > 20} {
            return {}
          }
          lappend repeaters $inst
          lappend next $out
        }
      }
      set front $next
    }
    return [list $pins $repeaters]
  }

  # The point is kept 2 um inside the row's end, which leaves room for the
  # register and its inverter.
  proc nearest_row {x y} {
    set best {}
    set best_distance {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
      set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $row_x [$box yMin]]
        set best_distance $distance
      }
    }
    return $best
  }

  # The global placer leaves each register of a link from a high group to a
  # low one beside its source partition, so the whole 550 to 730 um falls into
  # the next cycle (-80.5 ps on the seventh run's top). Each moves, with the
  # repeaters behind it, to the row nearest its link's middle.
  proc run {} {
    set block [ord::get_db_block]
    set moved 0
    set total_before 0.0
    set total_after 0.0
    foreach inst [$block getInsts] {
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
      }
      set driver [block_source [$data getNet]]
      if {$driver eq {}} {
        continue
      }
      set source [centre [$driver getBBox]]

      # The register's output reaches the partitions through repeaters only.
      set out [output $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      lassign [block_loads $out] targets followers
      if {$targets eq {}} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach pin $targets {
        lassign [centre [$pin getBBox]] pin_x pin_y
        set x [expr {$x + double($pin_x) / [llength $targets]}]
        set y [expr {$y + double($pin_y) / [llength $targets]}]
      }
      lassign $source source_x source_y
      lassign [$inst getLocation] old_x old_y
      set total_before [expr {$total_before + max(abs($old_x - $source_x) + abs($old_y - $source_y),
        abs($old_x - $x) + abs($old_y - $y))}]
      lassign [nearest_row [expr {int(($x + $source_x) / 2)}] [expr {int(($y + $source_y) / 2)}]] new_x new_y
      foreach cell [concat [list $inst] $followers] {
        $cell setLocation $new_x $new_y
        $cell setPlacementStatus PLACED
      }
      set total_after [expr {$total_after + max(abs($new_x - $source_x) + abs($new_y - $source_y),
        abs($new_x - $x) + abs($new_y - $y))}]
      incr moved
    }
    if {!$moved} {
      utl::error FLW 990 "link_registers: no register between two partitions"
    }
    set units [$block getDbUnitsPerMicron]
    utl::info FLW 991 [format "link_registers: %d registers moved, longer side %.1f um on average before, %.1f um after" \
      $moved [expr {$total_before / $moved / $units}] [expr {$total_after / $moved / $units}]]
  }
}

link_registers::run
