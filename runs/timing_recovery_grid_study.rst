timing_recovery: static drop of the top's grid
==============================================

The first routed top read 7.11% of static drop on VSS against the top's 2.6%
(runs/timing_recovery_trial_signoff.rst). We studied the grid with our own
OpenROAD analysis (``analyze_power_grid`` with voltage sources at the bump
points of ``scripts/power_sources.tcl``), on copies of that run's database
with the grid rebuilt by pdngen from each variant. Each partition drew 36.9 mW
and the top's 58 mW was spread over its cells by area. The analysis is ours,
not sign-off's, and all figures are estimates. These runs were made in
scratch and the grid of the flow is unchanged.

Two load models were used for the partitions: all of a partition's current at
the middle of each of its M5 supply pins (the analysis's default, which gave
53.7 mV on VSS at ``u_slice_y2`` against sign-off's 49.8 mV), and the current
spread along the pins.

Cause
-----

Making one part of the grid ideal at a time (pin model, current grid):

.. list-table::
   :header-rows: 1

   * - Part made ideal
     - VDD (mV)
     - VSS (mV)
   * - none
     - 48.6
     - 52.6
   * - M9
     - 39.2
     - 36.6
   * - M8
     - 38.1
     - 42.4
   * - via stacks
     - 45.6
     - 49.5
   * - M5
     - 11.9
     - 17.3

Most of the drop is along the partitions' 0.12 um M5 straps between the top's
stacks and the straps' middles: the nearest M8 strap of each rail crosses them
8.6 to 9.3 um from their middle. M9 at one strap per rail every 43.2 um and
M8 at 21.6 um come next. A second fault is the VDD rail at the bottom of the
spine (y = 77.49 um): with the partition grid's 1 um halo, the spine's VDD M5
straps stop short of it, and its cells read up to 379 mV of drop (four stacks
on the whole rail); a halo of 0.5 um above and below gives it 135.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - M8 share over the partitions
     - Bumps
     - VDD / VSS, pin model (mV)
     - VDD / VSS, spread (mV)
   * - current grid
     - 7.6%
     - 122
     - 49.6 / 53.7
     - 58.6 / 47.1
   * - M8 0.8 um at 10.8 um
     - 15.2%
     - 122
     - 32.5 / 22.5
     -
   * - M9 4.8 um, M8 0.4 um at 10.8 um, one more VDD M9 strap at the east end
     - 7.6%
     - 126
     - 29.5 / 23.5
     - 18.3 / 15.9 (with the 0.5 um halo)
   * - M9 3.2 um at 21.6 um, M8 0.4 um at 10.8 um, 0.5 um halo
     - 7.6%
     - 245
     - 23.1 / 17.3
     - 11.1 / 12.0
   * - the same with M9 4.8 um and an M8 pair over each partition row's middle
     - 9.8%
     - 245
     - 11.7 / 9.3
     - 10.4 / 9.6

The last line reads 1.7% on VDD and 1.3% on VSS. It doubles the bumps, since
the bump rule places them along each M9 strap, and the M6 share over the
partitions rises from 7.6% to 9.8%. With the bump count kept, no variant met
2.6% in the pin model. Not checked: the new grid's DRC, global routing with
16 narrower M6 bands per partition row, and whether the package takes twice
the bumps at 21.6 um between rails.

Second study: a grid within the rules and a bump plan
------------------------------------------------------

The variants above with M9 of 3.2, 4.8 or 8 um break the deck's maximum
width of M9 (M9.W.5, 2 um), and their bumps follow the straps (one bump
every 50 um along each strap of a rail), so that more M9 straps meant more
bumps. The second study used the same analysis and database (the first
routed top), with two changes to the feed points: each bump's 16 um pad feeds
its strap at nine points 2 um apart, and in the last rows the bumps stand on
a fixed grid of their own, 50 um apart in x and y for each rail, whatever
the straps' pitch (``scripts/power_sources.tcl`` as committed: a 25 um
lattice centred on the strip with every pad inside it, VDD where a point's
column and row are both even, VSS where both are odd; 60 VDD and 45 VSS
bumps). All runs have the
0.5 um partition halo. Figures are estimates from our own analysis, with the
partitions' power at the middle of their M5 pins (sign-off's model; it read
49.8 mV where this analysis read 53.7 mV on the first routed top).

.. list-table::
   :header-rows: 1

   * - Grid
     - Bumps
     - VDD / VSS (mV)
   * - current grid, 0.5 um halo
     - on the straps
     - 49.0 / 53.3
   * - M8 0.4 um at 10.8 um, M9 2 um at 10.8 um (3.4 um apart)
     - on every fourth strap of a rail
     - 27.7 / 23.3
   * - the same with an M8 pair over each partition row's middle
     - on every fourth strap of a rail
     - 18.6 / 13.6
   * - the same
     - 50 um grid, VDD first, its rows at y = 12.5 um and every 50 um (1.06 um off the script's)
     - 18.6 / 20.6
   * - M8 as above with the pairs, M9 2 um at 6 um (1 um apart)
     - 50 um grid, VDD first
     - 15.9 / 16.9
   * - the same
     - 50 um grid, VSS first
     - 21.0 / 14.5

The flow's grid is now the fifth row (``flow/timing_recovery/pdn.tcl``):
2.3% on VDD and 2.4% on VSS against the top's 2.6%, with the worst points at
the strip's ends (VDD at the east end, VSS at the west end), the farthest
from a bump of their rail. M9 covers 64% of the strip; the M6 share over the
partitions is 9.8% (7.6% before). Which rail takes the lattice's first point
changes the result by 5 mV, so the bump plan is an assumption for the
integration notes, and the sign-off figure comes from the routed top with the
feed points that the script writes from that top's floorplan.
