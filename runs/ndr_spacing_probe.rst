Probe of the tree's wide rule on the kit alone
==============================================

Why
---

A sign-off of ``ef911db`` built from a clean checkout with ``make signoff``
(on two machines; not run here, and its figures are those its report gives)
read 8 ``Metal_Spacing`` markers on M6 in its routing check, each between a
net of the ``cd_valid`` tree and another net: ``eco_slew_net_9`` and
``port_tree_net_1`` at (304.009, 80.480) um, ``net11354`` and
``port_tree_net_0`` at (333.456, 71.328), ``net1149`` and ``port_tree_net_0``
at (325.919, 75.136) and 5 more. The flow's stages end only when their router
reports no violation, so the router had accepted those wires.

The tree's rule (flow/common/port_tree.tcl, ``b1d17af``) gives the input
buffer's net and the trunks wires of three times the minimum width on M6 and
M7 (96 nm) and twice the minimum spacing (64 nm). The technology LEF's
spacing table for M6 and M7 asks 72 nm beside any wire wider than 33 nm
(``SPACINGTABLE PARALLELRUNLENGTH 0.0 WIDTH 0.0 0.032 WIDTH 0.033 0.072``),
so the rule asks less than the table. The probe asks whether the router
lets a wire come within the rule's 64 nm of such a wire, and whether a rule
of 72 nm changes what it lays.

What was run
------------

``make ndr-spacing-probe PROBE_SPACING=0.064`` and ``make
ndr-spacing-probe PROBE_SPACING=0.072`` (scripts/ndr_spacing_probe.tcl,
scripts/wire_gaps.py), on this session's machine with OpenROAD 26Q2. In a
strip of 60 x 12 um, 21 nets of a BUFx2 to a BUFx2 50 um east, typed CLOCK
and held to M6 and M7 as the tree's nets are, are routed without a rule
(``field``). A second session gives three of them the rule, takes their
wires off and routes them among the others' wires, as the repair stage
routes the tree on a routed top (``rule``). A third session takes the wires
off the other 18 nets and routes them again beside the wide wires, as the
later stages route their nets beside the tree (``eco``). The fourth
(``one``) routes the field and then the rule's nets in one session, which
no stage of the flow does. The gaps are edge to edge between straight M6
segments that run beside each other, with a rule's width for its nets'
segments that are not tapered.

Both spacings print the same::

   rule: the router's violations: 0
   nearest M6 wire with a rule beside a wide one: 96 nm (n3 beside n10)
   nearest M6 wire without a rule beside a wide one: 128 nm (n16 beside n10)
   eco: the router's violations: 0
   nearest M6 wire with a rule beside a wide one: 96 nm (n3 beside n10)
   nearest M6 wire without a rule beside a wide one: 128 nm (n2 beside n10)
   one: the router's violations: 0
   nearest M6 wire with a rule beside a wide one: -32 nm (n17 beside n10)
   nearest M6 wire without a rule beside a wide one: 64 nm (n2 beside n3)

What it shows and what it does not
----------------------------------

- In the flow's way of working (one route in each session, after the rules
  are made) the router kept wires of the minimum width 128 nm from the wide
  ones, three tracks away on the 64 nm pitch, and wide ones 96 nm apart,
  with 64 nm or 72 nm in the rule: the table, not the rule, set the gap. So
  the rule's spacing below the table does not explain the markers, and the
  rule was not changed.
- With the rule made after the router's first run in the same session, the
  router laid the rule's nets as wires of the minimum width while the
  database gives them the rule's width: a minimum-width wire 64 nm from a
  wide one (the table asks 72 nm), and two wide ones overlapping by 32 nm,
  with no violation reported. No stage of the flow routes before it makes
  a rule in the same session (flow/common/route_repair.tcl builds the tree
  before its one detailed route, and the later stages make no rule), so
  this does not explain the markers either, unless some step does so in a
  way not read here.
- The probe has no partitions, pins on the wide nets' path, congestion or
  global route that gives up the rule (GRT-0273, which the twentieth top's
  first repair round printed for ``port_tree_net_0``). The markers' shapes
  were not read, since no database of that top was at hand: their cause is
  open.
