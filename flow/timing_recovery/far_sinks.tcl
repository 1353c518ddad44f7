namespace eval far_sinks {
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # A buffer that the tree builder did not name: one of the clock net repair's.
  proc repair_buffer {inst} {
    set master [$inst getMaster]
    return [expr {[string match BUF* [$master getName]] && ![string match clkbuf_* [$inst getName]]}]
  }

  # The sinks below a leaf's net, through repair buffers: a list of {iterm buffers}.
  proc sinks {net {through {}}} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repair_buffer $inst]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lappend found {*}[sinks $below [concat $through [list $inst]]]
        }
        continue
      }
      lappend found [list $iterm $through]
    }
    return $found
  }

  # The tree builder can hang an outlying register on a distant leaf, and the
  # clock net repair then buffers the long wire, so that register's clock comes
  # late (90 ps on the sixth run's top). Sinks further than CTS_BUF_DISTANCE
  # from their leaf move to a leaf of the same clock net at under half the
  # distance.
  proc run {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$::env(CTS_BUF_DISTANCE) * $dbu}]

    # Leaves by the clock net that their tree serves.
    set leaves [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
        set net [output_net $inst]
        if {$net ne "NULL"} {
          dict lappend leaves $tree [list $inst $net [centre $inst]]
        }
      }
    }
    if {[dict size $leaves] == 0} {
      utl::error FLW 980 "far_sinks: the tree has no clkbuf_leaf buffers"
    }

    set moved 0
    set emptied {}
    foreach tree [dict keys $leaves] {
      set group [dict get $leaves $tree]
      foreach leaf $group {
        lassign $leaf leaf_inst leaf_net leaf_at
        foreach sink [sinks $leaf_net] {
          lassign $sink iterm through
          set inst [$iterm getInst]
          if {[[$inst getMaster] getType] ne "CORE"} {
            continue
          }
          set at [centre $inst]
          set far [distance $at $leaf_at]
          if {$far <= $limit} {
            continue
          }
          set best {}
          set best_distance $far
          foreach other $group {
            set near [distance $at [lindex $other 2]]
            if {$near < $best_distance} {
              set best $other
              set best_distance $near
            }
          }
          if {$best eq {} || $best_distance > $far / 2} {
            utl::info FLW 981 [format "far_sinks: %s/%s stays %.1f um from %s, no leaf of %s lies nearer than half that" \
              [$inst getName] [[$iterm getMTerm] getName] [expr {double($far) / $dbu}] [$leaf_inst getName] $tree]
            continue
          }
          $iterm disconnect
          $iterm connect [lindex $best 1]
          incr moved
          foreach buffer $through {
            lappend emptied [$buffer getName]
          }
          utl::info FLW 982 [format "far_sinks: %s/%s moved from %s (%.1f um) to %s (%.1f um)" \
            [$inst getName] [[$iterm getMTerm] getName] [$leaf_inst getName] [expr {double($far) / $dbu}] \
            [[lindex $best 0] getName] [expr {double($best_distance) / $dbu}]]
        }
      }
    }

    # Repair buffers left without loads; a pass frees the buffer above each one removed.
    set removed 0
    set pending [lsort -unique $emptied]
    set changed 1
    while {$changed} {
      set changed 0
      set left {}
      foreach name $pending {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set net [output_net $inst]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend left $name
          continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
        utl::info FLW 983 "far_sinks: removed the repair buffer $name, which drove nothing"
      }
      set pending $left
    }
    utl::info FLW 984 "far_sinks: $moved sinks moved, $removed repair buffers removed"
  }
}

far_sinks::run
