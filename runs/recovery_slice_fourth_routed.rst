recovery_slice: the 53% outline with a register of its own at every pin
=======================================================================

Flow of commit ca5d0ac. Two changes from the third routed partition:

- The outline shrinks from 174.528 x 73.440 um to 173.664 x 69.120 um
  (12,004 um2), which puts the third run's cells and banks at 53.9% of the
  new core (specification, "Floorplan").
- Synthesis keeps every pin register apart from the internal register that
  takes the same data (``synth_canonicalize.tcl``). Before, Yosys merged
  ``halo_east_out`` with ``o1``, ``samples_out`` and ``interp_east_out`` with
  the Gardner's ``y1``, and ``live_east_out`` with ``a1``, so those 176
  outputs left from registers that also fed logic inside and were placed away
  from their pins. The netlist now has 2,111 flops against 1,951, and 40,845
  cells against 40,992.

``make pin-registers`` traces every port through buffers and inverters to its
register and fails where that register drives or takes anything else (scan
apart). On the third partition it fails on the 176 outputs above; on this one
all 525 ports pass.

Routing and the reroute stage
-----------------------------

Detailed routing ended after 64 iterations with one short that it could not
remove, at pin ``wdata_in[23]`` of bank 1 beside the bank's M4 supply bar:

::

   violation type: Short
       srcs: net:net12332 net:VDD
       bbox = (96.9010, 56.6400) - (97.3040, 56.6640) on Layer M4

Sign-off failed routing and lvs on it (``shorts: VDD to net12332``). The new
reroute stage after the ECO (``flow/common/route_eco.tcl``) removes the wires
of the nets in the router's report, routes them again with the rest in place
and refuses to write a database with any violation left. It took 651 s at 8
threads and left none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third routed partition
     - This run
   * - Die, core (um2)
     - 12,817, 12,286
     - 12,004, 11,484
   * - Cells placed, standard cell area (um2)
     - 47,253, 5,630
     - 47,466, 5,713
   * - Utilization (cells and banks over the core)
     - 50.7%
     - 55.0%
   * - Setup WNS after global routing's repair, SS
     - 
     - -25.4 ps
   * - Setup before the ECO, in the ECO's session
     - 
     - -92.5 ps
   * - Setup, sign-off, SS
     - +3.2 ps
     - +2.6 ps
   * - Hold, sign-off, FF
     - +12.6 ps
     - +16.3 ps
   * - SLVT share after the ECO
     - 24.0%
     - 24.0% (11,391 of 47,466)
   * - Clock latency, skew, port skew at SS (ps)
     - 238, 20, 8.3
     - 238.5, 33.8, 19.3
   * - Static drop (estimate)
     - 0.336%
     - 0.333%
   * - Power on the workload (estimate)
     - 
     - 38.0 mW
   * - Mutants, control mutants
     - 29/30, 16/20
     - 30/30, 20/20

The ECO swapped 1,281 cells: 183 for setup and the clock buffers, and 1,098
from SLVT to LVT, which took the share from 26.31% to 24.00%. The smaller core
cost setup before the ECO (-92.5 ps against the third run's), and the ECO
brought it back.

The sign-off run on the rerouted database passed every check but ``record``,
whose figures still held the old outline (die, core, timed endpoints, wire
length). The run with ``--record`` that renews them is the partition's
sign-off.

Mutants
-------

The five partition mutants that survived the third run (24, 91, 95, 97 and 99,
on the reset values and reset paths of ``corr_real`` and ``corr_imaginary``)
are killed by the new bench run ``slice_ports``, in which a spare partition
beside the top is driven at its own pins and its partial sums are checked
against a reference of the specification's data path every cycle. The top's
sums hide those resets, since the spine zeroes stale partials.

Not done
--------

The port budgets were not changed in this run. The partition's inputs still
take hold buffers, because the budgets count from a reference register near
the mean arrival while the pin registers are clocked 9 ps after the mean at
FF, and with 10 ps of uncertainty, 5.6 ps of hold time, a minimum input delay
of zero and a 20 ps repair margin, each input needs about 45 ps at FF, which
is four to seven BUFx2 (up to 190 ps at SS).
