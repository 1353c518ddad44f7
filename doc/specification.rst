Burst-mode timing recovery: specification
=========================================

The subsystem sits in one PON port of the OLT receiver, between CD compensation
(north) and the MIMO equalizer (south). Upstream is dual-polarization QPSK at
8 GBd with two samples per symbol. Every 1 ns cycle it takes 16 complex 8-bit
samples per polarization, finds each upstream burst inside the window that the
MAC announces, estimates the burst's timing phase over 1,024 symbols, and
delivers the same 512 bits per cycle resampled at that phase. A Gardner loop
then tracks the phase for the rest of the burst. ONU transmitters are loop-timed
to the OLT, so there is no frequency offset and one coefficient set serves all
16 output samples of a cycle.

The design is a fixed-latency pipeline without stalls. ``eq_valid`` repeats
``cd_valid`` exactly ``LATENCY`` cycles later (169 for four taps), and ``eq_data`` carries the resampled
word of the same input cycle.

The register-level behaviour below is exact. The reference model in
``model/`` follows it bit for bit, and the testbench compares the RTL against
the model.

Levels and parameters
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Partition
     - ``recovery_slice``
     - ``u_slice_x0`` .. ``u_slice_x3``, ``u_slice_y0`` .. ``u_slice_y3``
   * - Top
     - ``timing_recovery``
     - 1

The package ``recovery_pkg`` holds every design constant, and both levels read
it, so the top instantiates the partition without parameter overrides.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``TAPS``
     - 4 (3 to 6 allowed)
     - interpolator taps
   * - ``HALO2_SAMPLES``
     - ``TAPS - 3``, at least 1
     - samples carried on ``halo_west2_in``
   * - ``DELAY_CYCLES``
     - ``156 + TAPS`` (160)
     - read pointer lag behind the write pointer in the replay delay line
   * - ``LATENCY``
     - ``165 + TAPS`` (169)
     - cycles from ``cd_data`` to ``eq_data``
   * - ``DETECT_WINDOW``
     - 8
     - cycles in the detector's sliding sums
   * - ``ESTIMATE_CYCLES``
     - 128
     - cycles (1,024 symbols) in the feedforward estimate
   * - ``ASSUMED_LAG``
     - 8
     - detection lag that the replay delay is sized for

For ``TAPS = 3`` the second halo word carries no sample that the interpolator
needs. The port keeps a width of one sample (16 bits), the top ties it to zero,
and the partition reads nothing from it.

Sample and index conventions
----------------------------

Sample ``k`` (0 is the oldest) of polarization ``p`` (0 is X, 1 is Y) is
``cd_data[256p + 16k +: 16]``. Bits ``[7:0]`` are I and ``[15:8]`` are Q, both
two's complement. ``eq_data`` has the same layout.

Within one polarization, the samples form one stream indexed by ``n = 16c + k``,
where ``c`` is the input cycle. Every cycle holds an even number of samples, so
the parity of ``n`` is the parity of ``k``. Output samples carry the index of
the input cycle that they came from, and even output indices are symbol centres
once the loop has settled.

Partition ``(p, g)`` serves samples ``4g .. 4g+3`` of polarization ``p``. It
owns bits ``[256p + 64g +: 64]`` of ``cd_data`` and of ``eq_data``.

The input cycle of a word is the value of the cycle counter ``cnt`` during the
clock cycle in which the word is on ``cd_data``. After the core reset,
``cnt`` reads 0 in the clock cycle that follows the second rising edge of
``clk`` at which ``rst_n`` is sampled high, and it counts every cycle from there
(32 bits, wrapping).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - sample I, Q
     - 8-bit signed
     - integer
   * - tap weight ``c_j``
     - 10-bit signed, 8 fraction bits
     - range [-2, 2)
   * - interpolator sum
     - 21-bit signed
     - sum of ``TAPS`` products of 18 bits
   * - ``sums_corr``
     - ``{im[18:0], re[18:0]}``, signed
     - 38 bits
   * - ``sums_energy``
     - 18-bit unsigned
     -
   * - ``sums_line``
     - ``{B[18:0], A[18:0]}``, signed
     - 38 bits
   * - ``sums_ted``
     - 18-bit signed
     -
   * - combined partials
     - corr 22-bit signed each part, energy 21-bit, line 22-bit signed each part, ted 21-bit signed
     - sum of 8 partitions
   * - estimator sums
     - 29-bit signed, two parts
     - 128 cycles of combined line partials
   * - CORDIC
     - x, y 21-bit signed, angle 16-bit (65,536 = one turn)
     -
   * - phase accumulator ``acc``
     - 22-bit unsigned, 20 fraction bits, in samples
     - ``b = acc[21:20]``, ``mu = acc[19:12]``
   * - integrator
     - 24-bit signed, 24 fraction bits, in samples
     -
   * - Farrow intermediate ``h``
     - 16-bit signed, 12 fraction bits
     -

All right shifts of signed values are arithmetic (floor). No intermediate
value overflows its width, which the model checks exhaustively where the
range is finite.

Partition data path
-------------------

The table gives the clock cycle in which each register holds the value of
input cycle ``n``. Registers marked *pin* stand next to their port. The table is for four taps. From ``rd`` onwards every entry moves by
``TAPS - 4``, since ``DELAY_CYCLES`` does.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Content
   * - n+1
     - ``in`` (pin)
     - ``samples_in`` if ``samples_in_valid``, else zero
   * - n+2
     - ``live_east_out`` (pin), ``a1``
     - newest own sample (``4g+3``); ``a1 = in``
   * - n+3
     - ``live_west_in`` (pin), ``a2``
     - west neighbour's newest sample; ``a2 = a1``
   * - n+4
     - ``p1``, ``a3``
     - products of the partials; ``a3 = a2``
   * - n+5
     - ``sums_*`` (pin) except ``sums_ted``
     - partial sums
   * - n+163
     - ``rd``
     - own samples read back from the delay line
   * - n+164
     - ``halo_east_out`` (pin), ``o1``
     - own samples
   * - n+165
     - ``halo_west_in``, ``halo_west2_in`` (pin), ``o2``, coefficient set
     - aligned interpolator window and the set applied to it
   * - n+166, n+167, n+168
     - interpolator stages 1 to 3
     - products, sums, rounded output ``y``
   * - n+169
     - ``samples_out`` (pin), ``interp_east_out`` (pin), ``y1``
     - interpolated samples; ``interp_east_out = {y(4g+3), y(4g+2)}``
   * - n+170
     - ``interp_west_in`` (pin), ``y2``
     - west neighbour's ``{y(4g-1), y(4g-2)}``
   * - n+171
     - ``g1``
     - Gardner products
   * - n+172
     - ``sums_ted`` (pin)
     - partial timing error

Links from a higher group to a lower one (group 3 to group 0 on
``halo_west_in``, ``live_west_in`` and ``interp_west_in``; group 2 to group 0
and group 3 to group 1 on ``halo_west2_in``) pass one more register in the top,
so they deliver the previous input cycle's word, which is exactly the one
needed. All other links are direct port-to-port wires.

Input stage
~~~~~~~~~~~

The input register clears to zero while ``samples_in_valid`` is low, so invalid
words never reach the estimator, the detector or the delay line.

Acquisition partials
~~~~~~~~~~~~~~~~~~~~

At cycle n+3 the partition holds the current word ``x_n`` (``a2``), the previous
word ``x_(n-1)`` (``a3``) and the west neighbour's newest sample ``w``
(``live_west_in``). Write ``x(k)`` for own sample ``k`` of the current word and
``x(-1) = w``. Then, with ``Re{conj(a) b} = aI*bI + aQ*bQ`` and
``Im{conj(a) b} = aI*bQ - aQ*bI``:

- ``corr = sum_k conj(x_(n-1)(k)) x_n(k)``, summed over k = 0..3
- ``energy = sum_k (I^2 + Q^2)`` of ``x_n(k)``
- ``A = |x(0)|^2 - |x(1)|^2 + |x(2)|^2 - |x(3)|^2``
- ``B = r(0) - r(1) + r(2) - r(3)`` with ``r(k) = Re{conj(x(k-1)) x(k)}``

The sign of each term is ``(-1)^n`` of the sample that it ends on. Every pair is
kept, so the stationary part of ``r`` cancels over the strip. Register ``p1``
holds the per-sample products and pair terms, and the ``sums_*`` registers hold
the four-term sums.

The spine drives ``ctrl_acquire`` from a register that is high in cycle t+1 if,
in cycle t, the queue holds a descriptor, a window is open or an estimate runs.
``p1`` and the ``sums_*`` registers of the acquisition partials sit behind a
clock gate whose enable is the ``ctrl_acquire`` pin register. When the enable is
low they keep their values. The model reproduces this: register ``p1`` at cycle
``t+1`` takes the new value only if ``ctrl_acquire`` was high at the partition's
pin register in cycle ``t``, and likewise the sums.

Replay delay line
~~~~~~~~~~~~~~~~~

Two ``fakeregfile_128x64`` banks hold 256 cycles of the partition's samples. A
write pointer ``wp`` (8 bits) counts every cycle after reset. The ``in``
register is written into bank ``wp[0]`` at address ``wp[7:1]``. The read
pointer is ``wp - DELAY_CYCLES``. The read address is presented one cycle
before the data appears at the bank output, and the ``rd`` register takes the
output of the bank that was read. Both banks are read and written on alternate
cycles, and a read never meets a write at the same address. The read lags the
write by 160 cycles, which puts input cycle n in ``rd`` at n+163.

Until the read pointer reaches the first slot written after a reset, the banks
return undefined data. The ``rd`` register therefore takes zero while the write
pointer is below ``DELAY_CYCLES`` (the first ``DELAY_CYCLES`` reads after
reset), so samples before the partition's first write read as zero. The first
input cycle that the partition writes is the one on ``cd_data`` in the cycle
after its reset ends (``cnt = 2``).

Halo
~~~~

``halo_east_out`` carries the partition's own word (``rd`` delayed once) and
nothing relayed. The interpolator window at cycle n+165 is, with ``x(i)`` for
stream index ``i`` relative to ``4g``:

- ``x(0) .. x(3)`` from ``o2``
- ``x(-4) .. x(-1)`` from ``halo_west_in``
- ``x(-4-HALO2_SAMPLES) .. x(-5)`` from ``halo_west2_in``, which the top wires
  to the upper ``16*HALO2_SAMPLES`` bits of ``halo_east_out`` of the partition
  two groups west

Interpolator
~~~~~~~~~~~~

The coefficient set is ``ctrl_coef = {c_(TAPS-1), .., c_0}`` (10 bits each) and
``ctrl_offset = b``, both registered at the pin. The set in the pin register at
cycle n+165 applies to the window of input cycle n. For output ``i`` (0..3):

``s(i) = sum_j c_j * x(i - b - j)``, j = 0..TAPS-1, computed separately on I and Q

``y(i) = sat8((s(i) + 128) >>> 8)``

where ``sat8`` clips to [-128, 127]. The output at index ``i`` is the input
interpolated at time ``i - K - acc``, with ``K = TAPS/2 - 1``.

Gardner partial
~~~~~~~~~~~~~~~

With the west neighbour's ``y(-2)``, ``y(-1)`` from ``interp_west_in`` and the
partition's own ``y(0) .. y(2)``, both aligned at n+170:

``ted = Re{conj(y(-1)) (y(0) - y(-2))} + Re{conj(y(1)) (y(2) - y(0))}``

Both odd outputs are midpoints between symbols, so every midpoint of the strip
is counted exactly once. A positive value means that the samples are taken
late.

Top data path
-------------

Combine tree
~~~~~~~~~~~~

The four ``sums_*`` words of the eight partitions are summed in three registered
stages: the two partitions of a column (cycle n+6), columns 0+1 and 2+3 (n+7),
and the total (n+8). The ted word follows the same tree three cycles later, so
the combined timing error of input cycle n, ``e``, is registered at n+175.

Detector
~~~~~~~~

Let ``C(n)``, ``E(n)`` be the combined correlation and energy of input cycle n.
The sliding sums are ``SC(n) = sum C(n-7..n)`` and ``SE(n) = sum E(n-7..n)``,
registered at n+9 with a history that clears on reset. Then

- ``cr = |SC_re| >> 6``, ``ci = |SC_im| >> 6`` (magnitudes, 18-bit unsigned)
- ``e1 = (SE(n) + 63) >> 6``, ``e2 = (SE(n-1) + 63) >> 6`` (rounded up, 18-bit
  unsigned)
- ``P = cr^2 + ci^2``, ``Q = e1 * e2``
- ``fire(n) = (256 * P > T * Q)``, with ``T`` the threshold copy of the window
  that holds decision n

``fire(n)`` is registered at n+14. By the Cauchy-Schwarz inequality
``|SC(n)|^2 <= SE(n) SE(n-1)``, and the magnitudes are truncated while the
energies are rounded up, so ``P <= Q`` for every input, and the ratio never
exceeds 1, however the signal level changes inside the sums. A near-silent
guard gives ``P = 0`` and never fires.

The partials of input cycle n are fresh only if the partitions' gate was open
for both of their registers (``ctrl_acquire`` register high in cycles n+2 and
n+3). The spine zeroes the combined correlation, energy and line partials of
every input cycle that was not fresh before they enter the sliding sums and
the estimator, so no decision and no estimate uses held values.

Cycle n+14 is the decision cycle for input cycle n. The rules below are
written per input cycle ``m = cnt - 14`` and applied in the order of ``m``.
Because ``T`` enters the compare pipeline three cycles before the decision, the
RTL evaluates the opening of windows on ``cnt - 11`` and carries the window
state three stages down to the decision, so that the first decision of a
window already uses the threshold copied at its opening.

Window queue
~~~~~~~~~~~~

The MAC's scheduler sends 48-bit descriptors on ``bw_data`` with a valid/ready
handshake: start ``[23:0]`` (input cycle, low 24 bits of ``cnt``), length
``[39:24]`` in cycles (0 is taken as 1), tag ``[47:40]`` (kept, not used). A
four-entry queue holds them. ``bw_ready`` is low while the core is in reset.
Out of reset, it is high while the core is disarmed, and descriptors taken then
are dropped and counted in DROP_COUNT, so that a descriptor held on the port
across a core reset never enters the queue on the old time base. While armed,
``bw_ready`` is high when the queue holds fewer than four descriptors. It is low
when the queue is full, even in a cycle that pops one.

The full detector history needs the partials of the eight input cycles before
a decision. Descriptors should therefore reach the queue at least 20 cycles
before their start. A later one still opens, and its first decisions see zeros
for the input cycles whose partials were not computed.

In every decision cycle, the head of the queue opens if
``signed24(start - m[23:0]) <= 0``, so a descriptor whose start has passed opens
at once. Opening pops the head, and then, in that same cycle:

- the previous window closes; if it had no detection, one miss is counted
- an estimate whose accumulation is still running is abandoned and one miss
  is counted (an estimate whose 128 cycles are complete always loads)
- the threshold copy ``T`` and a pending copy of LOOP_GAIN are taken from their
  registers
- the window covers decisions ``m .. m+length-1``, starting with this one

A window that reaches its last decision without a detection (that decision
included) counts one miss. A one-cycle window that abandons an estimate and
does not detect counts two misses for the same decision, so MISS_COUNT can step
by two. The BURST_COUNT register counts loads of the phase accumulator. A
window takes at most one detection. The counters step in the decision cycle.

Detection and estimator
~~~~~~~~~~~~~~~~~~~~~~~

A detection happens in a decision cycle inside an open window that has not yet
detected, when ``fire(m)`` is set. Call its input cycle ``n_det = m``. The
LAST_DETECT register takes ``n_det`` (32 bits), and the estimate keeps the
pending gain copy of its window.

The estimate accumulates the combined line partials ``A`` and ``B`` of input
cycles ``n_det+7 .. n_det+134`` (the 128 cycles whose partials reach the
combine output right after the decision). The last of them, ``s = n_det+134``,
is the last sample of the estimator window. The sums ``XA``, ``XB`` are complete
at cycle s+9.

CORDIC and scaling
~~~~~~~~~~~~~~~~~~

Vectoring mode on ``x = XA >>> 10``, ``y = XB >>> 10`` in 21-bit registers:

1. If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 32768``; else ``z = 0``.
2. For i = 0..15: if ``y >= 0``: ``x += y >>> i``, ``y -= x_old >>> i``,
   ``z += ATAN[i]``; else ``x -= y >>> i``, ``y += x_old >>> i``,
   ``z -= ATAN[i]``. ``z`` is 16 bits and wraps.

``ATAN[i] = round(65536 * atan(2^-i) / (2 pi))``. Step 1 and iterations 0 and 1
form the first of eight stages, two iterations each, registered at s+10 ..
s+17. ``z`` is the angle of ``XA + j XB``, and the symbol centres lie at
``-z / 32768`` samples (modulo 2).

Scaling gives the initial phase ``r = (z - K*32768) mod 65536`` in units of
2^-15 sample, then adds 65,536 if ``r < 16384``, so that the phase lies in
[0.5, 2.5) samples. The accumulator takes ``r << 5`` at s+18. That is the load
cycle ``L``.

Loop
~~~~

The filter input is the combined timing error ``e`` (21-bit signed), with the
gain copies ``KP``, ``KI`` (5-bit shifts). Per cycle:

- stage F1: ``p = e >>> KP``, ``q = e >>> KI`` (24-bit)
- stage F2: ``v = p + (integ >>> 4)``; ``integ = sat24(integ + q)`` unless held
- accumulator: ``acc = clamp(acc + v, 0, 3*2^20 - 1)`` unless held

``v`` uses the integrator value from before its own update. The integrator is
held while ``acc`` is at either end, so that a saturated loop does not wind up.

At the load cycle ``L``, ``acc`` takes the initial phase, ``integ`` clears, the
gains ``KP`` and ``KI`` take the estimate's pending copy (taken when its window
opened), and the loop becomes active. Errors computed with the previous
coefficient sets are still in flight. Group 0's first term after the load also
uses group 3's samples of the previous input cycle, which the old set made. The
integrator therefore takes its first update from ``q`` of cycle L+TAPS+13 and
the accumulator its first from ``v`` of cycle L+TAPS+14 (L+17 and L+18 for four
taps). Those are the first values computed wholly from the new set.
Before the first load after reset, the loop is inactive and ``acc`` holds
``2 - K`` samples (1.0 for four taps), so that the output is the input delayed
by exactly two samples.

Coefficient generator
~~~~~~~~~~~~~~~~~~~~~

With ``mu`` the 8-bit value ``acc[19:12]``, each weight is the Lagrange
polynomial of degree ``TAPS-1`` through nodes 0..TAPS-1, evaluated at
``K + mu/256``, written as ``sum_d a_(j,d) mu^d``. Its constants are
``A_(j,d) = round(4096 * a_(j,d))`` (round half away from zero). Horner steps,
one register stage each:

- ``h = A_(j,TAPS-1)``
- for d = TAPS-2 down to 0: ``h = ((h * mu) >>> 8) + A_(j,d)``

The TAPS-1 steps are registered at L+1 .. L+TAPS-1 (three for TAPS = 4), and
``b`` travels beside them. The weights depend on the 8-bit ``mu`` alone, so the
RTL evaluates these steps at elaboration for all 256 values and looks the
weights up in the first stage; the other stages only delay them. A 16 x 8
multiply and an add per stage did not fit the cycle at SS. The broadcast stage registers
``c_j = sat10((h + 8) >>> 4)`` and ``b`` in the spine, and the partitions'
pin registers take them one cycle later, at L+TAPS+1.

Valid delay
~~~~~~~~~~~

``cd_valid`` passes a ``LATENCY``-stage shift register in the spine that clears on the
core reset, and leaves as ``eq_valid``. Its input is held low until the
partitions' input registers leave reset (input cycles 0 and 1, ``cnt`` below
2), so ``eq_valid`` never marks a word that the partitions did not take.

Loop and acquisition timing
---------------------------

Loop latency counts register stages from a coefficient set entering the
interpolators to the first set that depends on it (TAPS = 4):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - interpolator
     - 3
   * - interpolated-sample link (out and in pin registers)
     - 2
   * - Gardner (second at the pin)
     - 2
   * - combine
     - 3
   * - filter
     - 2
   * - accumulator
     - 1
   * - coefficient generator
     - 3
   * - broadcast
     - 1
   * - partition coefficient register
     - 1
   * - total
     - 18

Initial phase latency counts from the cycle in which the last sample of the
estimator window is on ``cd_data`` to the set in all eight partitions' pin
registers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register
     - 1
   * - live-sample link
     - 2
   * - partials (second at the pin)
     - 2
   * - combine
     - 3
   * - estimator accumulator
     - 1
   * - CORDIC
     - 8
   * - scaling into the accumulator
     - 1
   * - coefficient generator
     - 3
   * - broadcast
     - 1
   * - partition coefficient register
     - 1
   * - total
     - 23

Both stay within the limits of 20 and 26 cycles, and each grows by one cycle
per tap above 4.

Derivation of the replay delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst whose first word is input cycle ``f`` is detected at ``n_det = f + l``,
where ``l`` is the detection lag. In a noise-free guard the detector fires as
soon as the sums hold three preamble words (``l = 2``) at the default threshold
(the ratio is exactly 1/2 at ``l = 1``, and the compare is strict), and at low
SNR later. We size the delay for ``l = ASSUMED_LAG = 8``, so the new
set must apply from input cycle ``n_det - 8``.

The set reaches the partitions at ``s + 23 = n_det + 157``, and a set at the
partitions in cycle t applies to input cycle ``t - 165``. So the set applies
from input cycle ``n_det - 8``, as required, and
``165 = 1 (input) + DELAY_CYCLES + 2 (read and rd register) + 2 (halo link)``
fixes ``DELAY_CYCLES = 160``. The total latency is
``165 + 3 (interpolator) + 1 (output register) = 169`` cycles.

A burst detected with ``l < 8`` takes its phase ``8 - l`` cycles before its first
word, in the guard. The previous burst keeps its phase to its last sample as
long as the guard time is at least 8 cycles (64 symbols). A burst detected with
``l > 8`` keeps the previous phase for its first ``l - 8`` preamble words.

Clocks, resets and test
-----------------------

``clk`` is the 1.0 GHz core clock. ``axi_clk`` runs at 500 MHz, divided from
the same source outside, with rising edges aligned with every second ``clk``
edge. Paths between the two are timed as synchronous, so settings cross
directly and no synchronizer is needed for data. ``scan_en`` selects the
shift mode, in which every clock runs at 100 MHz.

``rst_n`` and ``axi_rst_n`` are asynchronous inputs. Each passes a two-flop
synchronizer in its own domain (``test_mode`` bypasses both). Every
flip-flop that needs a defined start has a synchronous reset, and none has an
asynchronous one, so that each can take a scan flop. Pure data registers that
are overwritten before use have no reset. The core reset reaches each
partition's ``rst`` through one register in the top and the partition's own pin
register (``test_mode`` bypasses both).

The clock-gate wrapper ORs its domain's reset into the enable, so gated
registers see their reset, and takes ``scan_en`` as the test enable. Gated
registers are the acquisition partials (``ctrl_acquire``), the estimator and
CORDIC (while no estimate runs) and the settings registers of the register
file (written only by AXI writes).

Scan ports stand in the RTL with outputs tied low: four chains per partition,
two ``clk`` chains and one ``axi_clk`` chain in the top, 35 in all. Chain
``4k + i`` of the top's ``scan_in``/``scan_out`` is chain ``i`` of partition
``k`` in the order ``x0, x1, x2, x3, y0, y1, y2, y3``; chains 32 and 33 are the
top's ``clk`` chains and chain 34 its ``axi_clk`` chain.

Scan is inserted by our own scripts, since the flow's own scan commands fail on
this platform. After the floorplan, every flop becomes the scan flop of the
same drive (``SDFH``, with ``SE`` on ``scan_en``), except the first stage of each
reset synchronizer, which takes no scan input and ends no chain. After global
placement the flops of each clock are split west to east into as many strips
as the clock has chains, and each strip is ordered clock gate by clock gate, in
a serpentine within each gate's group, because branches of the clock tree
behind different gates are balanced only coarsely. Each chain begins and ends
with a buffer at its ports. ``SDFH`` has only an inverting output, so a chain of
odd length returns its pattern inverted.

The top's clock tree starts its registers late enough to meet the partitions'
registers, whose own insertion delay its views give. ``axi_clk`` then gets a
chain of buffers at its port until its mean arrival lies within 15 ps of the
mean arrival of the ``clk`` registers of the register file (review finding
R9).

Floorplan
---------

Partition
~~~~~~~~~

The outline is sized so that the routed partition holds its cells and SRAMs at
53% of the core, with 20% of cell growth from synthesis to routing for scan,
the clock tree and repair. The first synthesis gave 4,954 um2 of standard
cells, and the two banks take 561.8 um2:

``core area = (1.2 x 4,954 + 561.8) / 0.53 = 12,277 um2``

The core is 172.368 x 71.280 um (12,286 um2) and the die 174.528 x 73.440 um,
with a margin of 1.08 um (four rows). The height is a multiple of 2.16 um (eight
rows, 45 M4 tracks) and the width a multiple of 0.432 um (eight sites, nine M5
tracks), so that mirrored copies stay on the rows and tracks of the top. This
is larger than the first estimate of 132 x 56 um because the partition
synthesizes to about 40,000 cells instead of the 25,000 planned.

The routed partition holds 5,473 um2 of standard cells and the banks, 49.5% of
the core. At 53% the same content would need a core of
``(5,473 + 562) / 0.53 = 11,387 um2``.

- The two banks stand flush with the north (outer) edge, centred, 5.032 um
  apart. Their signal pins are on one side edge and their supply bars run east
  to west on M4. The west bank is placed R0 and the east bank MY, so each faces
  the logic on its own side. Turned by 90 degrees they would face south, but
  their supply bars would then run parallel to the M5 straps, and no strap
  could cross them.
- Rows stop 2.5 um east and west of each bank and 2.16 um below it.
- Every pin but the links is on the inner (south) edge on M5 at a 0.432 um
  step, with ``clk`` on the track nearest the middle. The link pins are on M4
  at a 0.384 um step, inputs on the west edge and outputs on the east edge,
  each output level with the input it drives in the next partition.

Top
~~~

The strip follows from the partition's outline and the planned spacings:

- width = 30 (west region) + 4 x 174.528 + 3 x 10 (channels) + 3 (east
  margin) = 761.112 um
- height = 3 + 73.440 + 20 (spine) + 73.440 + 3 = 172.880 um, so the strip is
  4.40 times as wide as it is tall

X partitions (``u_slice_x0`` .. ``u_slice_x3``) are placed R0 above the spine
and Y partitions MX below it, column 0 at the west end, each moved onto the
track grid, which leaves the spine at 20.04 um and the channels at 9.98 to
10.03 um. A spine of 14 um, the first plan, overflowed the horizontal layers at
global routing, since every route of the top's own logic runs along it. The core is inset by 2.7 um so that the partitions lie inside it. The
register file, window queue, synchronizers and clock entry sit in the west
region. ``cd_data`` and ``cd_valid`` enter on the north edge and ``eq_data`` and
``eq_valid`` leave on the south edge on M5, each column's bits over that column
in the order of the partition pins that they meet (``doc/pin_order.rst``), and
every other port enters on the west edge. Signals route on M2 to M7, and M8
and M9 carry a supply mesh over the whole strip with stacks down to the
partitions' M5 straps.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every port of the partition has its own register beside the pin, so one set of
budgets serves all eight placed contexts. Delays outside the partition count
from the mean clock arrival at the registers, at SS, with 60 ps of clock to
output and 50 ps per 100 um of buffered top wire. An input's figure is its
latest arrival outside the partition, and an output's figure is the time that
the path outside needs. The placed figures are the latest that the flat
analysis of the placed top found in any of the eight contexts.

.. list-table::
   :header-rows: 1

   * - Port group
     - Path outside the partition
     - Needed (ps)
     - Budget (ps)
   * - ``samples_in``
     - top input budget of 400, then 90 um over X and the spine
     - 445
     - input 700
   * - ``samples_in_valid``
     - top input budget of 400, then 370 um to the far partitions
     - 585
     - input 700
   * - ``ctrl_*``, ``rst``
     - spine register up to 300 um away, placed
     - 690
     - input 700
   * - ``*_west_in``, group 3 to 0
     - top register stage, placed
     - 675
     - input 700
   * - ``*_west_in``, direct
     - neighbour's output (720) and 25 um of wire
     - 295
     - input 700
   * - ``samples_out``
     - across the strip to the south edge, then the top output budget of 400, placed
     - 671
     - output 720
   * - ``sums_*``
     - combine of all eight partitions in the spine, placed
     - 858
     - output 800
   * - ``*_east_out``, direct
     - 25 um of wire into the neighbour's input (700)
     - 315
     - output 720
   * - ``*_east_out``, group 3 to 0
     - top register stage, placed
     - 686
     - output 720

All inputs get 700 ps, since each input meets only its pin register inside
the partition. The outputs other than the partial sums, ``scan_out`` included,
get 720 ps, and a direct link between partitions therefore keeps 405 ps for
clock skew. The outputs leave their pin registers through the clock to QN, the
inverter after the scan flop and the pin buffer, which take about 150 ps at
SS.

The partial sums get 800 ps, which leaves the partition 170 ps after the 30 ps
of setup uncertainty for that path. In the placed context ``sums_*`` are therefore 58 ps short of the 858 ps that the
combine takes, and the top's later clock at the combine registers has to cover
them.

Minimum delays are zero on both sides, since inputs may change at the clock
edge and outputs must hold past it. ``make partition-contexts`` compares each
partition pin in the eight contexts with its group's budget.

Power
-----

The partition's grid has M1 and M2 rails and M5 straps of 0.12 um at a 4.32 um
pitch, which cross the SRAMs' M4 supply bars and are the partition's supply
pins. It has no M4 straps over the rows, since pdngen then finds no room for the
M2 to M5 via stacks near them (PDN-0179). The top adds M8 straps of 0.4 um at
a 10.8 um pitch for each pair of rails, one pair of 0.8 um M8 straps over the
middle of each partition row, M9 straps of 2 um with 1 um between them (VDD and
VSS alternating, a 6 um pitch for each rail) over the whole strip, and stacks
down to the partitions' M5 straps. Each M8 strap closes a band of M6 tracks of
its own width over the partitions, so the M8 straps are kept narrow; M9 carries
no signals but may be at most 2 um wide, so it is many narrow straps. A 0.5 um
grid halo above and below each partition lets the spine's M5 straps reach the
rails at the spine's edges.

The top's drop is judged with the bump plan that this block proposes to the
chip: a 25 um lattice centred on the strip with as many points as fit with
every pad inside the strip, VDD bumps where a point's column and row are both
even (the first point among them), VSS bumps where both are odd, so that each
rail's bumps are 50 um apart in x and y (60 VDD and 45 VSS bumps). Each 16 um
pad feeds every M9 strap of its rail under it, at points 2 um apart
(``scripts/power_sources.tcl``). This is an assumption for the integration
notes: which rail takes the lattice's first point moved the drop by 5 mV in
our own analysis (runs/timing_recovery_grid_study.rst). Of the 3% static drop
allowed per rail, the partition takes 0.4% and the top 2.6%, since their drops
add.
