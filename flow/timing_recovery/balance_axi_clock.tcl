# The tree builder balances each clock on its own, and the top's clk tree also
# waits for the partitions' insertion delay. axi_clk is divided from the source
# of clk and its registers exchange data with the clk registers of the
# register file at the west end, so a chain of buffers at the axi_clk port
# brings its mean arrival to theirs, within 15 ps at the slow corner.

source $::env(TOP_HOOKS)/../common/clock_report.tcl

namespace eval axi_balance {
  proc mean {clock pattern} {
    set figures [clock_report::summary $pattern]
    if {![dict exists $figures $clock slow]} {
      utl::error FLW 970 "axi_balance: no $clock register matches $pattern"
    }
    return [lindex [dict get $figures $clock slow] 2]
  }

  proc offset {} {
    estimate_parasitics -placement
    return [expr {[mean clk u_axi_regs.*] - [mean axi_clk *]}]
  }

  # More buffers between the port and everything that it drove, placed at the
  # port for legalization to spread.
  proc add_buffers {first count} {
    set block [ord::get_db_block]
    set port [$block findBTerm axi_clk]
    set port_net [$port getNet]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set box [[lindex [$port getBPins] 0] getBBox]
    for {set index $first} {$index < $first + $count} {incr index} {
      set buffer [odb::dbInst_create $block $master "axi_clk_balance_$index"]
      set net [odb::dbNet_create $block "axi_clk_balance_net_$index"]
      $net setSigType CLOCK
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation [$box xMax] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
    detailed_placement
  }
}

set_propagated_clock [all_clocks]
set offset [axi_balance::offset]
utl::info FLW 971 "axi_balance: axi_clk arrives [format %.1f $offset] ps before the west clk registers"

# Each round adds half the buffers that the last measured step calls for, so
# that the chain approaches the target from below.
set count 0
set step 20.0
while {$offset > 15.0 && $count < 80} {
  set more [expr {max(1, int(floor($offset / $step / 2.0)))}]
  axi_balance::add_buffers $count $more
  incr count $more
  set moved [axi_balance::offset]
  if {$offset - $moved > 1.0} {
    set step [expr {($offset - $moved) / $more}]
  }
  set offset $moved
}
if {$offset > 15.0 || $offset < -15.0} {
  utl::warn FLW 972 "axi_balance: [format %.1f $offset] ps left after $count buffers"
}
utl::info FLW 973 "axi_balance: $count buffers, axi_clk now [format %.1f $offset] ps from the west clk registers"
