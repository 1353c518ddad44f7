timing_recovery: the nineteenth run, the AXI reset hold on the new views
========================================================================

The nineteenth run builds both levels in a fresh clone whose build folder was
an empty link, on a machine that held no earlier build, with the defaults
``SLICE_CORES=8``, ``TOP_THREADS=12`` and ``SIGNOFF_CORES=12`` (the partition's
sign-off with ``-j 3``, beside the top's stages). The partition was started
from commit ``f14139e``. The clone then moved to commit ``87144cf`` before the
top's first stage, which changes no input of the partition's stages. The top
is the first built on the RTL with the AXI handshake hold (``aaaf669``) and on
the partition views with check tables (``8ee7329``). The steps of ``make
signoff`` ran as separate commands: ``make slice-final``, then ``make
top-partition-views top-final`` beside the partition's sign-off, then the
top's sign-off and our own checks.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - partition: synthesis, floorplan, placement, tree
     - 151 + 15 + 62 + 198 + 58 + 262
   * - partition: global route, detailed route, finish, ECO, reroute
     - 2,045 + 1,084 + 109 + 185 + 641

Partition
---------

The partition's stages gave the sixteenth and eighteenth runs' lines again:

::

   [INFO FLW-0981] eco before: setup -91.6 ps, hold 13.4 ps
   [INFO FLW-0981] eco after the clock buffers: setup 3.0 ps, hold 13.5 ps
   [INFO FLW-0990] eco share: 1236 cells swapped from SLVT to LVT, 11391 SLVT left (24.00%)
