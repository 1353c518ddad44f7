namespace eval clock_trunk {
  variable buffer_master BUFx16f_ASAP7_75t_R
  variable taps {}

  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc length {points} {
    set total 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      incr total [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $total
  }

  # The point at a given wire length along a path of waypoints.
  proc along {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set step [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$distance <= $step && $step > 0} {
        set share [expr {double($distance) / $step}]
        return [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
          [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
      }
      set distance [expr {$distance - $step}]
    }
    return [lindex $points end]
  }

  proc add_buffer {name net point} {
    variable buffer_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # Buffers at even steps of wire along each path. A buffer at the same depth
  # within a few microns of the point is shared, so the paths run as one trunk
  # until they part. Paths are {tap points stages}. Returns the tap nets.
  proc build {clock paths} {
    set block [ord::get_db_block]
    set share [expr {10 * [$block getDbUnitsPerMicron]}]
    set source [[$block findBTerm $clock] getNet]
    set made [dict create]
    set count 0
    set ends {}
    foreach {tap points stages} $paths {
      set total [length $points]
      set net $source
      for {set depth 0} {$depth <= $stages} {incr depth} {
        set point [along $points [expr {round(double($total) * $depth / $stages)}]]
        set inst ""
        if {$depth < $stages && [dict exists $made $depth]} {
          foreach {at candidate} [dict get $made $depth] {
            if {abs([lindex $at 0] - [lindex $point 0]) + abs([lindex $at 1] - [lindex $point 1]) <= $share
                && [[$candidate findITerm A] getNet] eq $net} {
              set inst $candidate
              break
            }
          }
        }
        if {$inst eq ""} {
          set name ${clock}_trunk_${depth}_$count
          if {$depth == $stages} {
            set name ${clock}_tap_$tap
          }
          set inst [add_buffer $name $net $point]
          dict lappend made $depth $point $inst
          incr count
        }
        set net [output_net $inst]
      }
      lappend ends $tap $net
    }
    utl::info FLW 990 "clock_trunk: $clock has $count trunk and tap buffers"
    return $ends
  }

  proc move_sinks {sinks net} {
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
  }

  # PRE CTS
  proc plan {} {
    variable taps
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($::env(CLOCK_TRUNK_PITCH) * $dbu)}]

    # Partitions and spine
    set columns {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set pin [centre [[$inst findITerm clk] getBBox]]
        dict lappend columns [lindex $pin 0] $inst
      }
    }
    set column_x [lsort -integer [dict keys $columns]]
    set spine_low 0
    set spine_high [[$block getDieArea] yMax]
    set west_edge [[$block getDieArea] xMax]
    foreach x $column_x {
      foreach inst [dict get $columns $x] {
        set box [$inst getBBox]
        set west_edge [expr {min($west_edge, [$box xMin])}]
        if {[$inst getOrient] eq "R0"} {
          set spine_high [expr {min($spine_high, [$box yMin])}]
        } else {
          set spine_low [expr {max($spine_low, [$box yMax])}]
        }
      }
    }
    set spine_y [expr {($spine_low + $spine_high) / 2}]

    # Sinks by tap
    # Each column has two taps: one for the partitions' clk pins alone and one
    # for the spine registers. Each clock gate has a tap of its own, so that
    # its gated branch can be delayed apart from the free one.
    set sinks [dict create]
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      set inst [$iterm getInst]
      set at [centre [$inst getBBox]]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend sinks gate_[dict size $sinks] $iterm
        continue
      }
      if {[lindex $at 0] < $west_edge} {
        dict lappend sinks west $iterm
        continue
      }
      set best 0
      foreach x $column_x index [lsearch -all $column_x *] {
        if {abs([lindex $at 0] - $x) < abs([lindex $at 0] - [lindex $column_x $best])} {
          set best $index
        }
      }
      if {[[$inst getMaster] isBlock]} {
        dict lappend sinks partition_$best $iterm
      } else {
        dict lappend sinks $best $iterm
      }
    }
    set axi_sinks [[[$block findBTerm axi_clk] getNet] getITerms]
    dict for {tap group} $sinks {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [centre [[$iterm getInst] getBBox]] x y
        incr sum_x $x
        incr sum_y $y
      }
      dict set points $tap [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set axi_x 0
    set axi_y 0
    foreach iterm $axi_sinks {
      lassign [centre [[$iterm getInst] getBBox]] x y
      incr axi_x $x
      incr axi_y $y
    }
    set axi_tap [list [expr {$axi_x / [llength $axi_sinks]}] [expr {$axi_y / [llength $axi_sinks]}]]

    # Column paths
    # The trunk runs along the spine to the middle of the outer columns and
    # splits there into two pairs, so every column tap sits at the same wire
    # length from the port.
    set entry [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]
    set start [list [lindex $entry 0] $spine_y]
    set middle [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
    set half [expr {[llength $column_x] / 2}]
    set west_pair [expr {([lindex $column_x 0] + [lindex $column_x $half-1]) / 2}]
    set east_pair [expr {([lindex $column_x $half] + [lindex $column_x end]) / 2}]
    set routes {}
    set direct {}
    dict for {tap point} $points {
      if {$tap eq "west"} {
        continue
      }
      if {[string match partition_* $tap]} {
        set point [list [lindex $column_x [string range $tap 10 end]] $spine_y]
      }
      set x [lindex $point 0]
      if {[string match gate_* $tap]} {
        dict set direct $tap [list $entry $start [list $x $spine_y] $point]
        continue
      }
      set pair [expr {$x < $middle ? $west_pair : $east_pair}]
      dict set routes $tap [list $entry $start [list $middle $spine_y] [list $pair $spine_y] [list $x $spine_y] $point]
    }
    set reach 0
    dict for {tap route} $routes {
      set reach [expr {max($reach, [length $route])}]
    }

    # Folded paths
    # The west register taps of clk and axi_clk are nearer the ports than any
    # column, so their paths run east along the spine and fold back, to the
    # same wire length and stage count as the columns' own. Delay then tracks
    # the columns' at every corner.
    set folded [list west clk $entry [dict get $points west] 0 axi axi_clk \
      [centre [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]] $axi_tap [expr {2 * $dbu}]]
    foreach {tap clock from to offset} $folded {
      set track [expr {$spine_y + $offset}]
      set legs [expr {abs([lindex $from 1] - $track) + abs($track - [lindex $to 1])}]
      set fold [expr {($reach - $legs + [lindex $from 0] + [lindex $to 0]) / 2}]
      dict set fold_paths $tap [list $from [list [lindex $from 0] $track] [list $fold $track] \
        [list [lindex $to 0] $track] $to]
    }
    dict set routes west [dict get $fold_paths west]

    set stages [expr {int(ceil(double($reach) / $pitch))}]
    set paths {}
    dict for {tap route} $routes {
      lappend paths $tap $route $stages
    }

    # Gate paths
    # The gated trees span up to three columns from a single ICGx1, so their
    # registers lag the gate by far more than a column's leaf tree. Each gate
    # is fed straight along the spine instead, with as few stages as its
    # distance needs, and balance delays it to the others.
    dict for {tap route} $direct {
      set steps [expr {max(1, int(ceil(double([length $route]) / $pitch)))}]
      lappend paths $tap $route $steps
    }
    utl::info FLW 991 [format "clock_trunk: spine at y %.2f um, %d columns, %.1f um of wire to each tap, %d stages of %.1f um" \
      [expr {double($spine_y) / $dbu}] [llength $column_x] [expr {double($reach) / $dbu}] $stages \
      [expr {double($reach) / $stages / $dbu}]]

    # Trunks and sinks
    set taps [build clk $paths]
    set taps [concat $taps [build axi_clk [list axi [dict get $fold_paths axi] $stages]]]
    foreach {tap net} $taps {
      if {$tap eq "axi"} {
        move_sinks $axi_sinks $net
      } else {
        move_sinks [dict get $sinks $tap] $net
      }
      utl::info FLW 992 "clock_trunk: tap $tap drives [llength [$net getITerms]] pins on [$net getName]"
    }

    # Leaf trees
    # Only the listed nets get a tree. The nets behind the clock gates must be
    # listed as well, or their registers hang on the gate unbuffered.
    set nets {}
    foreach {tap net} $taps {
      if {![string match partition_* $tap] && ![string match gate_* $tap]} {
        lappend nets [$net getName]
      }
    }
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[output_net $inst] getName]
      }
    }
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
      -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $nets]
  }

  # POST CTS
  # The registers below a net, through buffers, inverters and clock gates.
  proc registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lappend found {*}[registers $below]
        }
        continue
      }
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return $found
  }

  proc mean_arrival {latencies clock names corner} {
    set wanted [dict create]
    # Database names escape brackets and STA's do not.
    foreach name $names {
      dict set wanted [string map {\\ ""} $name] 1
    }
    set sum 0.0
    set count 0
    if {[dict exists $latencies $clock]} {
      dict for {pin corners} [dict get $latencies $clock] {
        if {[dict exists $wanted [string map {\\ ""} [sta::get_full_name $pin]]] && [dict exists $corners $corner]} {
          set sum [expr {$sum + [dict get $corners $corner]}]
          incr count
        }
      }
    }
    return [expr {$count ? $sum / $count * 1e12 : 0.0}]
  }

  # The partition's insertion delay at a corner, midway between the min and
  # max clock tree path of its view, in ps.
  proc insertion {corner} {
    set file [open $::env([expr {$corner eq "slow" ? "SLICE_SLOW_LIB" : "SLICE_FAST_LIB"}])]
    set text [read $file]
    close $file
    foreach side {min max} {
      set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
      if {![regexp $side$pattern $text -> value($side)]} {
        utl::error FLW 995 "clock_trunk: no ${side}_clock_tree_path rise in the $corner view of the partition"
      }
    }
    return [expr {($value(min) + $value(max)) / 2}]
  }

  # Mean arrival of each tap's sinks at both corners: the registers below it,
  # or the partitions' internal registers (clk pin and insertion delay).
  proc report {{file_name ""}} {
    variable taps
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set lines [list [format "%-12s %-8s %6s %10s %10s" tap clock sinks "slow (ps)" "fast (ps)"]]
    set result {}
    foreach {tap net} $taps {
      set clock [expr {$tap eq "axi" ? "axi_clk" : "clk"}]
      if {[string match partition_* $tap]} {
        set figures {}
        set count 0
        foreach corner {slow fast} {
          set sum 0.0
          set count 0
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            set sum [expr {$sum + [dict get $at $clock $corner] * 1e12 + [insertion $corner]}]
            incr count
          }
          lappend figures [expr {$sum / $count}]
        }
      } else {
        set names [registers $net]
        set count [llength $names]
        set figures [list [mean_arrival $latencies $clock $names slow] [mean_arrival $latencies $clock $names fast]]
      }
      dict set result $tap $figures
      lappend lines [format "%-12s %-8s %6d %10.1f %10.1f" $tap $clock $count {*}$figures]
    }
    if {$file_name ne ""} {
      set file [open $file_name w]
      puts $file [join $lines \n]
      close $file
    }
    puts [join $lines \n]
    return $result
  }

  proc arrival {name clock corner} {
    set pin [sta::find_pin $name]
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $at $clock $corner] * 1e12}]
  }

  # The delay buffers ahead of a tap, nearest first.
  proc delays {clock tap} {
    set found {}
    set inst [[ord::get_db_block] findInst ${clock}_tap_$tap]
    while 1 {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ${clock}_delay_${tap}_* [[$driver getInst] getName]]} {
        return $found
      }
      set inst [$driver getInst]
      lappend found $inst
    }
  }

  # The partitions' internal registers are the latest sinks of the trunk,
  # because the view's insertion delay (187 ps at SS) exceeds a leaf tree, and
  # the far column's partitions sit at the full trunk length. Every other tap
  # is therefore delayed to the partitions: a column's spine tap to its own
  # column's partitions, the west, axi_clk and gate taps to the mean of all
  # partitions. A delay buffer adds about 1.8 times as much at SS as at FF,
  # against 1.4 for the view, so the count of buffers is the one that leaves
  # the smaller of the two corners' errors. Each buffer's delay is measured on
  # the tap's own chain, and a tap that overshoots gives buffers back.
  proc balance {} {
    variable taps
    set block [ord::get_db_block]

    # Clock gate clones
    # The tree builder clones a clock gate whose registers spread far, after
    # the list of nets was made, so the clone's net gets no tree, and a second
    # clock_tree_synthesis in the same session fails (CTS-0065). The clone's
    # registers get a buffer for every 20 of them, by position along the spine,
    # behind a root buffer instead.
    set listed [lindex $::env(CTS_ARGS) [expr {[lsearch $::env(CTS_ARGS) -clk_nets] + 1}]]
    set clones 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set gated [output_net $inst]
      if {[lsearch -exact $listed [$gated getName]] >= 0} {
        continue
      }
      set sinks {}
      foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend sinks [list [lindex [centre [[$iterm getInst] getBBox]] 0] $iterm]
        }
      }
      set sinks [lsort -integer -index 0 $sinks]
      set groups [dict create]
      set size [expr {int(ceil([llength $sinks] / ceil([llength $sinks] / 20.0)))}]
      foreach entry $sinks index [lsearch -all $sinks *] {
        dict lappend groups [expr {$index / $size}] [lindex $entry 1]
      }
      set tap clone_[incr clones]
      set root [add_buffer clk_${tap}_root $gated [centre [$inst getBBox]]]
      dict for {column group} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [centre [[$iterm getInst] getBBox]] x y
          incr sum_x $x
          incr sum_y $y
        }
        set leaf [add_buffer clk_${tap}_$column [output_net $root] \
          [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
        move_sinks $group [output_net $leaf]
      }
      utl::info FLW 997 "clock_trunk: [$gated getName] of [$inst getName] has [dict size $groups] leaf buffers"

      # The gate's own registers, on the tree builder's tree, come out earlier
      # than the clone's, so buffers go ahead of whichever gate is early.
      foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [string match ICG* [[$other getMaster] getName]]} {
          set_propagated_clock [all_clocks]
          estimate_parasitics -placement
          set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
          set gap [expr {[mean_arrival $latencies clk [registers [output_net $inst]] slow] \
            - [mean_arrival $latencies clk [registers [output_net $other]] slow]}]
          set early [expr {$gap > 0 ? $other : $inst}]
          set count [expr {int(round(abs($gap) / 25.0))}]
          set input [[$early findITerm CLK] getNet]
          for {set index 0} {$index < $count} {incr index} {
            set buffer [add_buffer clk_${tap}_delay_$index $input [centre [$early getBBox]]]
            set input [output_net $buffer]
          }
          [$early findITerm CLK] disconnect
          [$early findITerm CLK] connect $input
          utl::info FLW 998 [format "clock_trunk: %s %.1f ps early at SS, %d buffers ahead of it" [$early getName] [expr {abs($gap)}] $count]
          break
        }
      }
    }
    detailed_placement

    set added 0
    set removed 0
    set default {slow 25.0 fast 13.5}
    for {set round 0} {$round < 8} {incr round} {
      set means [report]
      set reference {0.0 0.0}
      set partitions 0
      dict for {tap figures} $means {
        if {[string match partition_* $tap]} {
          set reference [list [expr {[lindex $reference 0] + [lindex $figures 0]}] \
            [expr {[lindex $reference 1] + [lindex $figures 1]}]]
          incr partitions
        }
      }
      set reference [list [expr {[lindex $reference 0] / $partitions}] [expr {[lindex $reference 1] / $partitions}]]
      set done 1
      foreach tap [dict keys $means] {
        if {[string match partition_* $tap]} {
          continue
        }
        set target $reference
        if {[dict exists $means partition_$tap]} {
          set target [dict get $means partition_$tap]
        }
        set clock [expr {$tap eq "axi" ? "axi_clk" : "clk"}]
        set tap_inst [$block findInst ${clock}_tap_$tap]
        set chain [delays $clock $tap]
        set step $default
        if {[llength $chain]} {
          set first [[lindex $chain end] getName]
          foreach corner {slow fast} {
            dict set step $corner [expr {([arrival [$tap_inst getName]/A $clock $corner] - \
              [arrival $first/A $clock $corner]) / [llength $chain]}]
          }
          set default $step
        }
        set gap_slow [expr {[lindex $target 0] - [lindex [dict get $means $tap] 0]}]
        set gap_fast [expr {[lindex $target 1] - [lindex [dict get $means $tap] 1]}]
        set count 0
        set error [expr {max(abs($gap_slow), abs($gap_fast))}]
        for {set trial [expr {-[llength $chain]}]} {$trial <= 40} {incr trial} {
          set trial_error [expr {max(abs($gap_slow - $trial * [dict get $step slow]), \
            abs($gap_fast - $trial * [dict get $step fast]))}]
          if {$trial_error < $error - 0.5} {
            set error $trial_error
            set count $trial
          }
        }
        if {$count == 0} {
          continue
        }
        set done 0
        set input [[$tap_inst findITerm A] getNet]
        set at [$tap_inst getLocation]
        for {set index 0} {$index < $count} {incr index} {
          set buffer [add_buffer ${clock}_delay_${tap}_$added $input $at]
          [$tap_inst findITerm A] disconnect
          [$tap_inst findITerm A] connect [output_net $buffer]
          set input [output_net $buffer]
          incr added
        }
        foreach buffer [lrange $chain 0 [expr {-$count - 1}]] {
          set input [[$buffer findITerm A] getNet]
          set output [output_net $buffer]
          [$tap_inst findITerm A] disconnect
          [$buffer findITerm A] disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          [$tap_inst findITerm A] connect $input
          incr removed
        }
        utl::info FLW 993 [format "clock_trunk: tap %s %+.1f/%+.1f ps from its target at SS/FF, %+d buffers of %.1f/%.1f ps" \
          $tap $gap_slow $gap_fast $count [dict get $step slow] [dict get $step fast]]
      }
      if {$done} {
        break
      }
      detailed_placement
    }
    utl::info FLW 994 "clock_trunk: [expr {$added - $removed}] delay buffers ahead of the taps"
  }
}
