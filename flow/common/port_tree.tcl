# Buffer tree of an input port that feeds pins far apart along the spine, built again for delay.
#
# The placement's repair buffers such a net as a chain, which its later rounds cannot rebuild
# ("makeBufferedNet failed"), and the router takes the chain's long nets on M2. On the nineteenth top,
# cd_valid ran from its input buffer through three BUFx12f in a row with 85 to 95 um of M2 between
# them (46 ohm/um against 12 on M6), reached u_slice_x3 with a 124 ps edge, and missed setup there by
# 35.7 ps at SS; the partition's setup at that pin is 36.9 ps at that edge and 3.2 ps at an 8 ps edge
# (runs/timing_recovery_nineteenth.rst).
#
# port_tree::build removes every buffer behind the port's input buffer and builds a tree in their
# place: the input buffer drives, at the spine below the port, one buffer for the loads within NEAR um
# of the port and one trunk each way for the loads beyond. A trunk has a station at the spine every
# SPACING um or less, in equal steps up to its farthest load, and each load hangs off the last station
# before it. The tree's nets are typed CLOCK as each is made, so that the global router gives them the
# clock layers (set_routing_layers -clock), as it does for a clock net without a register clock pin. In
# a session on the nineteenth top's ECO database with stations every 68 to 70 um, the trunks' guides
# lay on M6 when typed CLOCK; left SIGNAL, two of the east trunk's nets took 70 um of M2 each, and
# u_slice_x3 read -42.1 ps against +25.7 ps in the estimate from the global route. The detailed router
# is not bound to those layers: in the nineteenth top's repair stage it laid the east trunk on M6 but
# part of the west trunk on M4, and u_slice_x0 read -35.6 ps after extraction. The cells are only
# placed here: the caller legalizes them and routes their nets. With a WIDTH above 1, the input
# buffer's net and the trunks get wires of WIDTH times the minimum width, and twice the spacing, on M6
# and M7 (see the end of build).
#
# spine_y repeats the spine's placement from flow/timing_recovery/repeaters.tcl, which the global
# placement stage sources; sharing it would change that stage's inputs and rebuild the top from there.
namespace eval port_tree {
  variable cell BUFx12f_ASAP7_75t_SL
  variable count 0

  proc spine_y {block} {
    set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set lower_top {}
    set upper_bottom {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] > $die_middle} {
        if {$upper_bottom eq {} || [$box yMin] < $upper_bottom} {
          set upper_bottom [$box yMin]
        }
      } elseif {$lower_top eq {} || [$box yMax] > $lower_top} {
        set lower_top [$box yMax]
      }
    }
    if {$upper_bottom eq {} || $lower_top eq {}} {
      utl::error FLW 920 "port_tree: no partitions on both sides of the spine"
    }
    return [expr {($lower_top + $upper_bottom) / 2}]
  }

  proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [string match BUF* [$master getName]]}]
  }

  proc point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # The loads behind a net, through any buffers, which are destroyed with their output nets.
  proc collect {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          utl::error FLW 921 "port_tree: buffer [$inst getName] drives no net"
        }
        set loads [concat $loads [collect $out]]
        foreach load [$out getITerms] {
          $load disconnect
        }
        $iterm disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
      } else {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          utl::error FLW 922 "port_tree: [$inst getName]/[[$iterm getMTerm] getName] is a clock pin"
        }
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc add {block net x y} {
    variable cell
    variable count
    while {[$block findInst port_tree_$count] ne "NULL" || [$block findNet port_tree_net_$count] ne "NULL"} {
      incr count
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 923 "port_tree: no master $cell"
    }
    set inst [odb::dbInst_create $block $master port_tree_$count]
    set output [odb::dbNet_create $block port_tree_net_$count]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr count
    return [list $inst $output]
  }

  # One trunk from x0 toward its loads ({iterm x} pairs, all on one side), returns the buffers added.
  proc trunk {block net x0 y loads spacing} {
    set direction [expr {[lindex $loads 0 1] < $x0 ? -1 : 1}]
    set far 0
    foreach load $loads {
      set far [expr {max($far, abs([lindex $load 1] - $x0))}]
    }
    set steps [expr {max(1, int(ceil(double($far) / $spacing)))}]
    set step [expr {double($far) / $steps}]
    set stations {}
    set current $net
    for {set k 0} {$k < $steps} {incr k} {
      set x [expr {$x0 + $direction * $k * $step}]
      lassign [add $block $current $x $y] inst current
      lappend stations [list $x $current $inst]
    }
    foreach load $loads {
      lassign $load iterm x
      set chosen [lindex $stations 0 1]
      foreach station $stations {
        if {abs([lindex $station 0] - $x0) <= abs($x - $x0) + 1} {
          set chosen [lindex $station 1]
        }
      }
      $iterm connect $chosen
    }
    return [lmap station $stations {lindex $station 2}]
  }

  proc build {port_name near spacing width} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set near [expr {$near * $units}]
    set spacing [expr {$spacing * $units}]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
      utl::error FLW 924 "port_tree: no port $port_name"
    }
    set input_buffer {}
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend input_buffer [$iterm getInst]
      }
    }
    if {[llength $input_buffer] != 1 || ![is_buffer [lindex $input_buffer 0]]} {
      utl::error FLW 925 "port_tree: $port_name does not drive exactly one buffer"
    }
    set net [[[lindex $input_buffer 0] findITerm Y] getNet]
    $net setSigType CLOCK
    set before [llength [$block getInsts]]
    set loads [collect $net]
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {[llength $loads] < 2} {
      utl::error FLW 926 "port_tree: $port_name has [llength $loads] loads"
    }
    foreach iterm $loads {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }

    # Loads near the port, to the west and to the east.
    lassign [point [lindex [$port getBPins] 0]] port_x -
    set y [spine_y $block]
    set groups {near {} west {} east {}}
    foreach iterm $loads {
      lassign [point $iterm] x -
      set side [expr {$x < $port_x - $near ? "west" : ($x > $port_x + $near ? "east" : "near")}]
      dict lappend groups $side [list $iterm $x]
    }
    set added {}
    set near_buffers {}
    dict for {side members} $groups {
      if {$members eq {}} {
        continue
      }
      if {$side eq "near"} {
        lassign [add $block $net $port_x $y] inst branch
        foreach member $members {
          [lindex $member 0] connect $branch
        }
        lappend added $inst
        lappend near_buffers [$inst getName]
      } else {
        lappend added {*}[trunk $block $net $port_x $y $members $spacing]
      }
    }
    # A repair session that times the new nets without wires sees the paths through the tree as fast,
    # and hold repair put its buffers on them: on the nineteenth top, whose repair stage built the tree
    # on an extraction made before it, one before the input buffer, one after it and two between the
    # west stations took u_slice_x0 to -250.8 ps at SS after extraction. The port's net, the input
    # buffer's net and the trunks are therefore dont_touch for every later repair, and hold buffers go
    # behind the trunks' loads.
    [$port getNet] setDoNotTouch 1
    $net setDoNotTouch 1
    set trunk_nets {}
    foreach inst $added {
      if {[$inst getName] ni $near_buffers} {
        set trunk [[$inst findITerm Y] getNet]
        $trunk setDoNotTouch 1
        lappend trunk_nets [$trunk getName]
      }
    }
    # The detailed router does not keep to the global route's layers. In the nineteenth top's repair
    # stage it laid 45 um of the west trunk's first net on M4 and part of its second on M2 to M4,
    # where the global route had given both M6, and those stages took 62 to 68 ps at SS against 37 to
    # 45 on the east trunk's M6. A wider wire has less resistance, and twice the spacing keeps its
    # coupling down: the input buffer's net and the trunks get that rule on M6 and M7. The kit's deck
    # forbids a width that is an even multiple of the minimum (M6.W.3, M7.W.3: 26 markers on the
    # nineteenth top's wires of twice the width), so WIDTH must be odd. Twice the minimum spacing is
    # 64 nm, less than the 72 nm that the technology LEF's spacing table asks beside any wire wider than
    # 33 nm, so the table, not this rule, sets how near a neighbour may run: on the 64 nm pitch, with the
    # neighbour's half-width of 16 nm, a wire of three times the width (half-width 48 nm) keeps it three
    # tracks away (128 nm), and one of twice the width (32 nm) two tracks away (80 nm). The router takes
    # the rule, and with it the table's gap, only when the rule is made before its first run in the
    # session, as here (make ndr-spacing-probe).
    # With the rule on M4 to M7 as well, the detailed router of the nineteenth top's repair stage was
    # left with 78 RECTONLY violations on M4 (9) and M5 (69) after 21 iterations, and none on M6.
    if {$width != 1} {
      if {$width < 1 || $width % 2 == 0} {
        utl::error FLW 930 "port_tree: width $width is not an odd multiple of the minimum width"
      }
      set name port_tree_width_$width
      if {[$block findNonDefaultRule $name] eq "NULL"} {
        create_ndr -name $name -width [list M6:M7 *$width] -spacing {M6:M7 *2}
      }
      foreach net_name [concat [list [$net getName]] $trunk_nets] {
        assign_ndr -ndr $name -net $net_name
      }
    }
    utl::info FLW 927 [format "port_tree: %s, %d buffers removed, %d added for %d loads (%d west, %d near, %d east)" \
      $port_name $removed [llength $added] [llength $loads] [llength [dict get $groups west]] \
      [llength [dict get $groups near]] [llength [dict get $groups east]]]
  }
}
