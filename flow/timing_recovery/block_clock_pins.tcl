# A buffer beside each partition's clk pin.
#
# The tree builder clusters the partitions' clk pins with the clock gates into
# three groups of up to 347 um across, and its clock net repair buffers the
# long legs. The last leg to a partition's pin then has a block pin among its
# loads, so the global router takes it for a leaf net and routes it on the
# signal layers: on the twelfth and thirteenth tops four pins hung 64 to 151 um
# from their driver on M2 and M4, with 101 to 277 ps of slew at SS, and the
# partitions' registers were clocked later than their views say
# (runs/timing_recovery_clock_pin_trial.rst). Clustering the pins one by one
# crashed the tree builder, and in pairs it still hung two pins 180 um apart on
# one leaf.
#
# Here every partition's pin gets a buffer of the tree's own cell beside it.
# The long leg then ends on a buffer, so it is a clock net inside the tree and
# is routed on the clock layers, and only a few um of leaf net remain at the
# pin. Every partition gets the same buffer, so the partitions stay balanced
# among themselves. The tree builder delays the register tree by a chain of
# the same cell to make room for the partitions' insertion delay, and that
# chain gets one stage more, so that the top's registers keep their place
# against the partitions'.
namespace eval block_clock_pins {
  variable cell BUFx24_ASAP7_75t_L

  proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # The row position beside the pin, outside the partition on the side that the
  # pin faces.
  proc beside {inst iterm master} {
    set block [ord::get_db_block]
    set pin [$iterm getBBox]
    set part [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    if {abs([$pin yMin] - [$part yMin]) < abs([$pin yMax] - [$part yMax])} {
      set y [expr {[$part yMin] - [$master getHeight]}]
    } else {
      set y [$part yMax]
    }
    return [list $x $y]
  }

  proc add_pin_buffers {} {
    variable cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 974 "block_clock_pins: no cell $cell"
    }
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set iterm [$inst findITerm clk]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 975 "block_clock_pins: [$inst getName] has no connected clk pin"
      }
      set old_net [$iterm getNet]
      set name [$inst getName]
      set buffer [odb::dbInst_create $block $master "clkbuf_pin_$name"]
      set net [odb::dbNet_create $block "clk_pin_$name"]
      $net setSigType CLOCK
      lassign [beside $inst $iterm $master] x y
      $iterm disconnect
      $iterm connect $net
      [input_iterm $buffer] connect $old_net
      [output_iterm $buffer] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      incr count
    }
    return $count
  }

  # One more stage of the same cell right ahead of the register tree's root,
  # where the tree builder's delay chain ends.
  proc add_chain_stage {} {
    variable cell
    set block [ord::get_db_block]
    set root [$block findInst clkbuf_regs_0_clk]
    if {$root eq "NULL"} {
      utl::error FLW 976 "block_clock_pins: no register tree root clkbuf_regs_0_clk"
    }
    set master [[ord::get_db] findMaster $cell]
    set root_input [input_iterm $root]
    set upstream [$root_input getNet]
    if {[$upstream getSigType] ne "CLOCK"} {
      utl::error FLW 977 "block_clock_pins: the register tree's root is not on a clock net"
    }
    set stage [odb::dbInst_create $block $master delaybuf_pin_clk]
    set net [odb::dbNet_create $block delaybuf_pin_clk_net]
    $net setSigType CLOCK
    $root_input disconnect
    $root_input connect $net
    [input_iterm $stage] connect $upstream
    [output_iterm $stage] connect $net
    set box [$root getBBox]
    $stage setLocation [$box xMin] [$box yMin]
    $stage setPlacementStatus PLACED
    $stage setSourceType TIMING
    return [$stage getName]
  }

  proc run {} {
    set count [add_pin_buffers]
    set added [add_chain_stage]
    utl::info FLW 978 "block_clock_pins: $count partition clk pins buffered, $added added to the register tree's delay chain"
  }
}

block_clock_pins::run
