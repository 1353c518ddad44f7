Choice of the tap count
=======================

The plan asks for the tap count, between 3 and 6, that brings the partition
nearest to 25,000 cells. We synthesized the partition at three and four taps
with the same flow settings (``make slice-synth``, LVT first with RVT and SLVT
allowed, no stock adder map) and ran the model's tests and the testbench at
both.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells after synthesis
     - Standard cell area (um2)
     - Model tests
     - Testbench (``signoff --only lock,design,bench``)
     - Loop latency
     - Phase latency
   * - 3
     - 35,990
     - 4,353
     - 41 passed, 3 failed
     - 13 of 13 passed
     - 17
     - 22
   * - 4
     - 40,334
     - 4,876
     - 44 passed
     - 13 of 13 passed
     - 18
     - 23

No tap count reaches 25,000 cells. Three taps come nearest, but with them the
loop fails its own tests. A quadratic interpolator over the centre interval
has a response at the Nyquist frequency that depends on ``mu``, so the Gardner
loop settles away from the feedforward phase:

.. code-block:: text

   FAILED model/test_loop.py::test_loop_holds_phase_on_noisy_burst
       assert np.abs(settled).max() < 0.06   (0.132 sample)
   FAILED model/test_loop.py::test_loop_converges_from_step[0.2]
       assert inside[0] < 400                (441 cycles)
   FAILED model/test_loop.py::test_loop_converges_from_step[-0.2]
       assert abs(after[0]) > 0.15           (0.090 sample)

An error of 0.13 sample is 0.066 symbol, which the equalizer would see as a
timing offset on every burst. We therefore keep four taps, the smallest count
whose loop meets its tests, and record the cell count as a miss against the
plan: 40,334 cells, 61% over 25,000. The three-tap figures come from a scratch
copy of the tree at the commit that made the loop-step case tap-independent,
with ``TAPS = 3`` in ``recovery_pkg``. They were not committed.
