# Probe of cd_valid's wide rule (flow/common/port_tree.tcl) on the kit alone, without the top.
#
# PROBE_PHASE=field: 21 nets, each from a BUFx2 to a BUFx2 about 50 um east of it, in seven rows of a
# strip 60 x 12 um, typed CLOCK and held to M6 and M7 as the tree's nets are, are routed in full with
# no rule; the session writes PROBE_OUT/field.odb.
# PROBE_PHASE=rule: a new session on that database gives nets n3, n10 and n17 (the middle column)
# wires of three times the minimum width on M6 and M7 with a spacing of PROBE_SPACING um, takes their
# wires off and routes them again among the others' wires, as the repair stage's session routes the
# tree on a routed top. It writes PROBE_OUT/rule.def and rule.odb, and the router's last violations
# to rule_drc.rpt.
# PROBE_PHASE=eco: a new session on rule.odb takes the wires off every net without the rule and
# routes them again beside the wide wires, as the later stages route their nets beside the tree. It
# writes PROBE_OUT/eco.def and eco_drc.rpt.
# PROBE_PHASE=one: the field's route and the rule's in one session, which no stage of the flow does
# (each stage routes once in a session of its own, after its rules are made). It writes
# PROBE_OUT/one.def and one_drc.rpt.
# scripts/wire_gaps.py reads the DEFs.
#
# Run with FLOW_HOME, PROBE_OUT, PROBE_PHASE and PROBE_SPACING set (make ndr-spacing-probe).
set platform $::env(FLOW_HOME)/platforms/asap7

proc layers {} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_thread_count 4
}

proc field {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
  set count 21
  set stream [open $::env(PROBE_OUT)/probe.v w]
  puts $stream "module probe ();"
  for {set i 0} {$i < $count} {incr i} {
    puts $stream "  wire a$i, n$i, z$i;"
    puts $stream "  BUFx2_ASAP7_75t_R d$i (.A(a$i), .Y(n$i));"
    puts $stream "  BUFx2_ASAP7_75t_R l$i (.A(n$i), .Y(z$i));"
  }
  puts $stream "endmodule"
  close $stream
  read_verilog $::env(PROBE_OUT)/probe.v
  link_design probe
  set block [ord::get_db_block]
  initialize_floorplan -die_area {0 0 60 12} -core_area {1.08 1.08 58.92 10.92} -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  set units [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {int((1.08 + 0.54 * ($i % 7)) * $units)}]
    set column [expr {$i / 7}]
    [$block findInst d$i] setLocation [expr {int((2.0 + 0.54 * $column) * $units)}] $y
    [$block findInst l$i] setLocation [expr {int((52.0 + 0.54 * $column) * $units)}] $y
    [$block findInst d$i] setPlacementStatus PLACED
    [$block findInst l$i] setPlacementStatus PLACED
    [$block findNet n$i] setSigType CLOCK
  }
  detailed_placement
  layers
  global_route
  detailed_route -droute_end_iter 30 -verbose 0
}

# Takes the wires off the nets that pass the filter and routes them again among the others.
proc reroute {name filter} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[{*}$filter $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(PROBE_OUT)/${name}_drc.rpt -droute_end_iter 30 -verbose 1
  write_def $::env(PROBE_OUT)/$name.def
}

proc wide {net} {
  return [expr {[$net getNonDefaultRule] ne "NULL"}]
}
proc narrow {net} {
  return [expr {[$net getNonDefaultRule] eq "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc rule {name} {
  set block [ord::get_db_block]
  create_ndr -name probe_wide -width {M6:M7 *3} -spacing [list M6 $::env(PROBE_SPACING) M7 $::env(PROBE_SPACING)]
  foreach i {3 10 17} {
    assign_ndr -ndr probe_wide -net n$i
  }
  reroute $name wide
}

switch $::env(PROBE_PHASE) {
  field {
    field $platform
    write_db $::env(PROBE_OUT)/field.odb
  }
  rule {
    read_db $::env(PROBE_OUT)/field.odb
    layers
    rule rule
    write_db $::env(PROBE_OUT)/rule.odb
  }
  eco {
    read_db $::env(PROBE_OUT)/rule.odb
    layers
    reroute eco narrow
  }
  one {
    field $platform
    rule one
  }
  default {
    error "ndr_spacing_probe: PROBE_PHASE is $::env(PROBE_PHASE), not field, rule, eco or one"
  }
}
