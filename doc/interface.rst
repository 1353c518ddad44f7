Interface
=========

This note gives what is seen at the ports and registers of both levels. The
timing of the data path is in the specification.

Top ports (``timing_recovery``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 500 MHz, rising edges aligned with every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register file reset, active low
   * - ``cd_data``
     - in
     - 512
     - ``clk``
     - samples from CD compensation
   * - ``cd_valid``
     - in
     - 1
     - ``clk``
     - ``cd_data`` holds samples
   * - ``eq_data``
     - out
     - 512
     - ``clk``
     - interpolated samples to the MIMO equalizer
   * - ``eq_valid``
     - out
     - 1
     - ``clk``
     - ``cd_valid`` delayed by ``LATENCY`` cycles
   * - ``bw_valid``, ``bw_data``, ``bw_ready``
     - in, in, out
     - 1, 48, 1
     - ``clk``
     - burst window descriptors from the bandwidth-map scheduler
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``axi_clk``
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axi_clk``
     - read data channel
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (reset synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35, 35
     - ``clk``, ``axi_clk``
     - scan chains; outputs tied low until insertion

Partition ports (``recovery_slice``)
------------------------------------

Every port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - inner
     - clock; synchronous reset, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - inner
     - test enable of the clock gates; bypass of the reset pin register
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - inner
     - scan chains
   * - ``samples_in``, ``samples_in_valid``
     - in
     - 64, 1
     - inner
     - the partition's four samples and the word's valid
   * - ``samples_out``
     - out
     - 64
     - inner
     - four interpolated samples
   * - ``ctrl_coef``
     - in
     - ``10*TAPS``
     - inner
     - tap weights ``{c_(TAPS-1) .. c_0}``
   * - ``ctrl_offset``
     - in
     - 2
     - inner
     - integer offset ``b``
   * - ``ctrl_acquire``
     - in
     - 1
     - inner
     - enable of the acquisition partials
   * - ``sums_corr``, ``sums_energy``, ``sums_line``, ``sums_ted``
     - out
     - 38, 18, 38, 18
     - inner
     - partial sums
   * - ``halo_west_in``, ``halo_west2_in``, ``live_west_in``, ``interp_west_in``
     - in
     - 64, ``16*HALO2_SAMPLES``, 16, 32
     - west
     - west neighbour's delayed word, samples from two groups west, west
       neighbour's newest live sample, west neighbour's last two outputs
   * - ``halo_east_out``, ``live_east_out``, ``interp_east_out``
     - out
     - 64, 16, 32
     - east
     - own delayed word, own newest live sample, own last two outputs

The partition carries no output valid. The spine's valid delay is the one copy.

Register map
------------

The AXI4-Lite port has a 12-bit byte address and 32-bit data. Registers sit on
word addresses. Any other address reads as zero and ignores writes, and so do
bits outside the listed fields. Every response is OKAY. Writes honour
``s_axi_wstrb`` byte by byte, and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE: the window queue may accept descriptors
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] ARMED, [1] WINDOW_OPEN, [2] ESTIMATING, [3] TRACKING, [6:4] queue level
   * - 0x008
     - THRESHOLD
     - RW
     - 0x80
     - [7:0] detection threshold ``T``, the ratio ``T/256``
   * - 0x00C
     - LOOP_GAIN
     - RW
     - 0x0C03
     - [4:0] KP (proportional shift), [12:8] KI (integral shift); any
       shift from 0 to 31 is accepted, and at any gains ``acc`` can rest at
       an end until the next load (specification, Loop)
   * - 0x010
     - CYCLE_COUNT
     - RO
     - 0
     - [31:0] the cycle counter ``cnt``
   * - 0x014
     - BURST_COUNT
     - RO
     - 0
     - [31:0] phase loads since the core reset
   * - 0x018
     - MISS_COUNT
     - RO
     - 0
     - [31:0] misses since the core reset
   * - 0x01C
     - LAST_PHASE
     - RO
     - 0
     - [21:0] the last initial phase, in 2^-20 sample
   * - 0x020
     - LAST_DETECT
     - RO
     - 0
     - [31:0] input cycle ``n_det`` of the last detection
   * - 0x024
     - INFO
     - RO
     - constant
     - [7:0] TAPS, [23:8] LATENCY
   * - 0x028
     - DROP_COUNT
     - RO
     - 0
     - [31:0] descriptors taken and dropped while disarmed

CTRL, THRESHOLD and LOOP_GAIN are in the ``axi_clk`` domain and are reset by
``axi_rst_n``. STATUS and the counters are in the ``clk`` domain, reset by
``rst_n``, and a read returns their value at the ``axi_clk`` edge that takes
the read. Each STATUS field and counter changes as follows, where a window's
decision cycles run from ``first`` to ``last`` of its descriptor, ``n_det`` is
the decision cycle of a detection and ``L`` the cycle of its phase load:

.. list-table::
   :header-rows: 1

   * - Field or counter
     - Value or change
   * - WINDOW_OPEN
     - high from the cycle after the window's descriptor is popped
       (``cnt = first + 12``) through its last decision cycle
       (``cnt = last + 14``), or until a later window opens
   * - ESTIMATING
     - high from the cycle after the detection (``n_det + 15``) through the
       cycle before the load (``L - 1``)
   * - TRACKING
     - high from the first phase load after the core reset (cycle ``L``)
   * - queue level
     - the level after each push and pop
   * - MISS_COUNT, LAST_DETECT
     - at the end of the decision cycle
   * - BURST_COUNT, LAST_PHASE
     - at the end of cycle ``L - 1``
   * - DROP_COUNT
     - at the end of the cycle after the drop's handshake

The core never uses THRESHOLD or LOOP_GAIN directly. It copies both when a
window opens. The threshold copy serves the window's decisions, and the gain
copy takes effect when the window's estimate loads the phase accumulator. Every
burst therefore sees constant settings, and neither a write nor an AXI reset
changes a burst in flight.

AXI4-Lite transfers
-------------------

The slave accepts one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` rise together for one cycle, the cycle after both
``s_axi_awvalid`` and ``s_axi_wvalid`` are seen high with no write response
pending. The register takes the data at that handshake, and ``s_axi_bvalid``
rises in the next cycle and stays high until ``s_axi_bready``. Reads work the
same way on ``s_axi_arready``, with ``s_axi_rdata`` and ``s_axi_rvalid`` in the
cycle after the handshake. A response that is taken at the same edge as a new
request still counts as pending, so ready rises one cycle later.

Arming and the window queue
---------------------------

The core is armed by the handshake of an AXI write to CTRL with
``s_axi_wstrb[0]`` and ENABLE set, taken while the core is out of reset. It is
disarmed while ENABLE is clear and by the core reset. Arming and disarming
apply to descriptors handshaked from the second ``clk`` edge after the CTRL
write's handshake. Descriptors already in the queue when ENABLE clears stay
queued and open as usual. Note that a core reset
restarts ``cnt`` from zero while the MAC's scheduler keeps its own time, so
descriptors on the old time base would wait for up to 2^23 cycles. The core
therefore stays disarmed after its reset until software has read the new
counter, realigned the scheduler, and written ENABLE again.

``bw_ready`` is low while the core is in reset, from the second rising ``clk``
edge after ``rst_n`` falls until the second after it rises. While the core is out of reset
and disarmed, ``bw_ready`` is high and every descriptor offered is taken and
dropped, and DROP_COUNT counts it. That flushes a descriptor held on the port
across a core reset. While armed, ``bw_ready`` is high when the queue holds
fewer than four descriptors, and a descriptor offered while it is low waits on
the port.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What returns to its reset value
     - What is kept
     - Ports during and after
   * - ``rst_n`` alone
     - the whole data path, the queue, windows, estimate, loop, the cycle
       counter, STATUS and the counters, the core's copies of the settings
     - CTRL, THRESHOLD, LOOP_GAIN
     - ``bw_ready`` low in reset, then high with descriptors dropped until a
       fresh ENABLE write; ``eq_valid`` low until the pipeline refills; AXI
       reads return the counters as held in reset
   * - ``axi_rst_n`` alone
     - CTRL, THRESHOLD, LOOP_GAIN, the AXI handshake state
     - the data path, the core's copies of the settings, the counters
     - AXI ready and valid outputs low from the fall of ``axi_rst_n`` until
       the register file has taken its reset, and no response until a request
       is taken after the release; ENABLE clears, so the core disarms and
       drops further descriptors; a burst in flight completes unchanged, since
       its settings were copied when its window opened

``axi_rst_n`` must be low across at least two rising ``axi_clk`` edges. The
handshake outputs then fall with the pin itself, within 500 ps inside the
block, and stay low until the register file leaves its reset, which it takes
from the third edge after the fall. A reset across a single edge is held
through as well, unless its fall comes so close to that edge that the
synchronizer and the hold's own flop of the pin sample it differently. An AXI reset drops every
outstanding response. At the first edge after the fall the port already shows
ready low, but the register file still takes a request whose valids are high
there. AXI keeps the master's valids low during reset, so this needs a master
that does not share ``axi_rst_n``.

After each reset ends, the first transfer is accepted normally: an AXI request
presented in the first cycle after ``axi_rst_n`` is synchronized high is taken
by the usual handshake, and a descriptor is accepted as soon as ``bw_ready``
rises.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AXI write and read of one register in the same ``axi_clk`` cycle
     - the read returns the value before the write
   * - write of THRESHOLD in the cycle a window opens
     - the window takes the value before the write
   * - write of LOOP_GAIN in the cycle a window opens
     - the window's pending gain copy takes the value before the write; the
       gains apply from that window's phase load
   * - CTRL write with ENABLE set while the core is in reset
     - the write updates CTRL, but the core stays disarmed (CTRL reads 1,
       STATUS.ARMED reads 0) until another such write after the reset
   * - a window opens in the cycle of a phase load, or while the CORDIC runs
     - the load completes; only an estimate still accumulating is abandoned
   * - write to a read-only register
     - ignored, OKAY response
   * - descriptor offered while the queue is full
     - waits, since ``bw_ready`` is low
   * - descriptor offered while disarmed
     - taken and dropped, DROP_COUNT counts it
   * - push and pop in the same cycle
     - both happen
   * - two descriptors due in the same decision cycle
     - only the head opens; the next opens in the next decision cycle
   * - a window opens while another is open (overlap)
     - the open one closes at once; a miss if it had no detection
   * - a window opens in the cycle after another ends (abutting)
     - independent windows; a running estimate is abandoned and counted
   * - descriptor whose start has passed
     - opens in the first decision cycle it is at the head
   * - a window opens while an estimate accumulates
     - the estimate is abandoned, one miss; the new window may detect at once
