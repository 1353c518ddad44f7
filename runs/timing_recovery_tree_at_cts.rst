Trial: cd_valid's tree built after the clock tree, judged at global route
========================================================================

Why
---

On the twentieth run the first repair round built ``cd_valid``'s buffer tree
on the routed top and routed its nets in an ECO among finished wires: the
detailed router laid 82 to 99% of three trunk nets on M2 to M5 at the default
width, the global router took the rule off ``port_tree_net_0`` (GRT-0273),
and ``cd_valid`` missed setup by 38.7 ps into ``u_slice_y0``
(runs/timing_recovery_twentieth.rst). The trial builds the same tree
(flow/common/port_tree.tcl: a station every 90 um or less, wires of three
times the minimum width and twice the spacing on M6 and M7) in the clock tree
stage (flow/timing_recovery/cts_post.tcl), before that stage's repair, so
that every later repair times it with wires and the global and detailed
routers route it with the whole design.

What was run
------------

A clone of main at ``b73063b`` with the change (the same cts_post.tcl as
``526fe1a``, and the same tree settings, exported from the top's config.mk
there where main passes them on the clock tree stage's command line), built
from its partition
views through global route (``make top-grt TOP_THREADS=6``), with a session
hook after global route (outside the repository) that printed the slack of
every ``cd_valid`` endpoint on the global route's estimate and the guides of
every net with a rule, by layer. The partition views were written from the
partition's database after its clock tree (``4_cts.odb`` of the build that
this session started at ``b73063b``), since its routed database did not
exist yet. A first attempt with views from its placed database stopped in
the clock tree stage's hold repair (RSZ-0060 after 7,331 buffers, hold
-3,384 ps): a placed partition has no clock tree, and its views' clock
latency is meaningless.

Figures
-------

The clock tree stage read
``[INFO FLW-0927] port_tree: cd_valid, 8 buffers removed, 8 added for 9 loads
(5 west, 0 near, 4 east)``. Global route: no overflow on any layer, 714,010 um
of wire, no GRT-0273. Guides of the tree's nets (um):

.. list-table::
   :header-rows: 1

   * - Net
     - M6
     - M5
     - M1 to M4
   * - input buffer's (``net587``)
     - 2.3
     - 45.0
     - 6.8
   * - ``port_tree_net_0`` to ``_7``
     - 69.0 to 75.2
     - 1.1 to 29.1
     - 2.3 to 4.6

``cd_valid`` on the global route's estimate after that stage's repair, setup
at SS: ``u_slice_x3`` -67.1 ps, ``u_slice_x0`` -45.8, ``u_slice_y3`` -35.8,
``u_slice_y0`` -23.9, the other four +2.0 to +46.2; hold at FF +155.9 ps and
more.

What it shows and what it does not
----------------------------------

- Built before global routing, the trunks' guides lie on M6, where the rule
  holds, with M5 only for the drops to the stations and partition pins, and
  the global router kept the rule on every net. The input buffer's net runs
  on M5 from the pin to the spine, outside the rule.
- The slacks rank nothing against sign-off: the estimate takes the layers'
  default widths, and the views came from a partition without routing, under
  which the placement already read 47 failing endpoints, -123.7 ps and hold
  -63.2 ps (the twentieth run's final views: 28, -77.1 ps and +6.6 ps), before
  the tree was built. The build of main takes the tree from here on and is
  judged at sign-off.
