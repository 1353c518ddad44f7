# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps serve the top's own rows. The M8 and M9 mesh covers the whole strip, and M9 carries
# the supply pins for the bumps above.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# Every M8 strap takes a band of M6 tracks as wide as itself over the partitions, where the stacks to their
# M5 straps stand every 4.32 um. At 1.6 um those bands overflowed M6 over the middle columns. Straps of
# 0.4 um at 10.8 um take the same share of M6 as 0.8 um at 21.6 um and halve the run along the
# partitions' M5 straps to the nearest stack.
add_pdn_stripe -grid top -layer M8 -width 0.4 -spacing 5.0 -pitch 10.8 -offset 2.4

# Offsets count from the core's lower edge to a strap's centre. The regular straps are VSS at
# 2.4 + 10.8 k and VDD 5.4 um above each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set regular {}
foreach {net first} {VSS 2.4 VDD 7.8} {
  for {set centre $first} {$centre + 0.2 <= $core_height} {set centre [expr {$centre + 10.8}]} {
    lappend regular $centre
    dict set last $net $centre
  }
}

# Centre of the first strap of a pair of 0.8 um straps 0.4 um apart, as near as possible to target
# and at least 1 um clear of every regular strap, since pdngen drops a strap that comes closer.
proc pair_offset {target regular} {
  for {set step 0} {$step < 1100} {incr step} {
    foreach candidate [list [expr {$target + $step * 0.01}] [expr {$target - $step * 0.01}]] {
      set clear 1
      foreach centre $regular {
        if {$centre + 0.2 + 1.0 > $candidate - 0.4 && $centre - 0.2 - 1.0 < $candidate + 1.6} {
          set clear 0
          break
        }
      }
      if {$clear} { return [format %.2f $candidate] }
    }
  }
  utl::error FLW 998 "pdn: no room for a strap pair near $target um"
}

# The static analysis hangs each partition strap's current at the strap's middle, so one pair per
# partition row crosses there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "recovery_slice"} {
    set box [$inst getBBox]
    dict set rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 1
  }
}
foreach middle [dict keys $rows] {
  set offset [pair_offset [expr {$middle - $core_bottom - 0.6}] $regular]
  add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 0.4 -pitch 93.48 -offset $offset -number_of_straps 1
}

# The rail whose last regular strap stands further from the core's top edge gets one more strap there,
# and VDD one at the bottom edge: on the first signed-off top, VDD 8 um short of the ends dropped 2.965%
# at the channels' input buffers.
set far [expr {[dict get $last VDD] < [dict get $last VSS] ? "VDD" : "VSS"}]
if {$core_height - [dict get $last $far] > 3.0} {
  add_pdn_stripe -grid top -layer M8 -width 0.4 -pitch 10.8 -offset [expr {$core_height - 0.6}] \
    -number_of_straps 1 -nets $far
}
add_pdn_stripe -grid top -layer M8 -width 0.4 -pitch 10.8 -offset 0.4 -number_of_straps 1 -nets VDD

# M9 carries no signals and is at most 2 um wide (M9.W.5), so it is a dense set of 2 um straps 1 um
# apart (M9.S.8): each bump's pad lands on two or three straps of its rail wherever the bump grid falls,
# and the straps between bump columns spread the current along the strip.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays break the V6 and V8 spacing rules of the deck, so those cuts get a wider pitch.
# The M6 and M7 pads of a full stack under a 0.8 um M8 strap are 0.76 um tall, over M6's 0.64 um
# maximum width (M6.W.2), so the stacks keep seven rows of cuts.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions bring their own straps on M5. Stacks join them to the M8 straps above.
# With a 1 um halo above and below, the spine's VDD M5 straps stopped short of the VDD rail at y = 77.49 um,
# which was then fed only from the west region and the channels (379 mV in our own analysis). A 0.5 um
# halo lets them reach it.
define_pdn_grid -name partition -macro -cells recovery_slice -voltage_domains CORE -halo {1 0.5 1 0.5}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
