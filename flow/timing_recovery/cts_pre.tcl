# The platform estimates clock wires at 51 ohm/um, more than twice what M5 and
# above give, and the tree builder then buffers the 760 um strip eight deep and
# leaves 140 ps of skew. Clock nets route on M5 and above (MIN_CLK_ROUTING_LAYER),
# so the tree is built and repaired with M5's resistance.
set_wire_rc -clock -layer M5

# With CLOCK_TRUNK = 1 the trunks and taps are built here, and the tree
# builder then grows only the leaves below the taps (CTS_ARGS lists their nets).
if {$::env(CLOCK_TRUNK)} {
  source $::env(TOP_HOOKS)/clock_trunk.tcl
  clock_trunk::plan
}
