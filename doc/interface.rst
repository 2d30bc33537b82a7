Pyrrhotite-SIB interface
========================

Pyrrhotite-SIB (``sib_top``) is the sparse-scan image accumulator of the
multi-beam SEM inspection processor. Four beamlet lanes enter on the west edge.
The block integrates each lane's detector samples into dwells and adds each
dwell into one pixel of a 128 x 128 tile. On command it sends the tile east,
four normalized 16-bit pixels per cycle, and clears it as it goes. A 32-bit
request/acknowledge port on a separate clock sets the block up and reads its
status counters.

This document gives what is seen at the ports and registers, in enough detail
to predict the outputs. The internal structure is in the plan.

Steppings
---------

The block is built in three steppings. A and B have the same function and
ports; B differs only in its layout. C adds one register, NODATA, the value
that a pixel with no hits is sent as (see Normalizer and Registers). With
NODATA at 0, its value after a core reset, C behaves exactly as B. Where this
document says "C only", A and B read the NODATA address as 0 and ignore writes
to it, as for any address not listed.

Clocks and modes
----------------

============  ===================  =========================================
Clock         Period               Serves
============  ===================  =========================================
``clk_core``  0.952 ns (1.05 GHz)  lanes, tile stream, control, all
                                   registers and counters
``clk_cfg``   4.0 ns (250 MHz)     register port
============  ===================  =========================================

The two clocks are asynchronous to each other. ``clk_cfg`` may be slower
than 250 MHz, and each reset then lasts at least 8 ``clk_cfg`` cycles. Outside
a reset either clock may stop while no register access is outstanding and no
readout runs. Nothing is defined before the first reset, so both resets are
asserted at power-up. In the functional mode
``test_mode`` and ``scan_en`` are 0. In the shift mode both clocks run at
10 ns and ``test_mode`` is 1.

Each data input and output goes through a register at the boundary, with no
logic between the pin and the flop. An input is therefore taken at the rising
edge at which its port register captures it, and an output changes just after
the edge that loads its register. Throughout this document "edge t" means a
rising edge of ``clk_core`` and "cycle t" the cycle that follows it. A
number of cycles before or after a change of a ``cfg_`` or reset pin counts
the ``clk_core`` edges between the change and the event. Clocks, resets,
``scan_en`` and ``test_mode`` are not registered.

Ports
-----

The budget is the delay outside the block, counted from the clock at the port
registers.

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 10 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock
   * - ``clk_cfg``
     - in
     - 1
     -
     -
     - register port clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - core reset, asserted low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     -
     - register port reset, asserted low
   * - ``lane_valid``
     - in
     - 4
     - clk_core
     - 380 ps
     - bit i is 1 when the samples and the position of lane i are valid
   * - ``lane_sample``
     - in
     - 96
     - clk_core
     - 380 ps
     - lane i at [24i+23:24i], the earlier sample in [24i+11:24i], both
       unsigned
   * - ``lane_position``
     - in
     - 128
     - clk_core
     - 380 ps
     - lane i at [32i+31:32i] as {y[15:0], x[15:0]}, unsigned
   * - ``ctl_readout_start``
     - in
     - 1
     - clk_core
     - 380 ps
     - one-cycle pulse that starts a tile readout
   * - ``ctl_ready``
     - out
     - 1
     - clk_core
     - 430 ps
     - banks cleared after a core reset
   * - ``ctl_readout_busy``
     - out
     - 1
     - clk_core
     - 430 ps
     - readout in progress
   * - ``pix_valid``
     - out
     - 1
     - clk_core
     - 430 ps
     - ``pix_data`` holds a tile word
   * - ``pix_sof``
     - out
     - 1
     - clk_core
     - 430 ps
     - first word of a tile
   * - ``pix_data``
     - out
     - 64
     - clk_core
     - 430 ps
     - pixel j at [16j+15:16j], 0 while ``pix_valid`` is 0
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - 2.0 ns
     - four-phase request
   * - ``cfg_we``
     - in
     - 1
     - clk_cfg
     - 2.0 ns
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - clk_cfg
     - 2.0 ns
     - byte address, bits [1:0] ignored
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - 2.0 ns
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - 2.0 ns
     - four-phase acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - 2.0 ns
     - read data, valid while ``cfg_ack`` is 1
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in the shift mode
   * - ``scan_en``
     - in
     - 1
     - shift
     -
     - scan enable, reaches the scan flops within 7 ns
   * - ``scan_in``
     - in
     - 20
     - shift
     - 3.0 ns
     - chains 0 to 3 at the top, chains 4+4k to 7+4k in partition k
   * - ``scan_out``
     - out
     - 20
     - shift
     - 3.0 ns
     - as ``scan_in``, tied to 0 in the RTL

The ``lane_`` and ``cfg_`` budgets are the specification's. The ``ctl_``
inputs and outputs share the ``lane_`` and ``pix_`` budgets. The scan chains
are stitched in the layout flow, so a testbench on the RTL sees ``scan_out``
at 0. After layout each ``scan_out`` carries the last flop of its chain, and
its value in the functional mode is not specified.

Lanes
-----

Each lane carries a pair of 12-bit samples and a beam position in each valid
cycle. The beam cannot stall, so the lanes have no backpressure. Lanes are
independent of each other up to the point where their dwells meet on one
pixel.

Delay and usable pairs
~~~~~~~~~~~~~~~~~~~~~~

The detector samples arrive later than the position that produced them. The
DELAY register holds a delay d from 0 to 127. The samples captured at edge t
are paired with the position and the ``lane_valid`` bit captured at edge
t - d. The pair is usable when all of these hold:

* ``lane_valid[i]`` was 1 at edge t,
* ``lane_valid[i]`` was 1 at edge t - d,
* the position of edge t - d was captured after the delay line last
  restarted.

The delay line restarts when the core leaves reset and when DELAY is written.
After a restart the next d cycles give no usable pair. With d = 0 a restart
has no effect. The position is taken as it stood d cycles earlier, so a
change of DELAY also changes which position goes with which sample.

Dwells
~~~~~~

Each lane adds its usable samples, the earlier one of a pair first, into an
open dwell. A dwell closes when it holds N samples (the DWELL length, 2 to
64), and the next sample opens a new one. An odd N splits some pairs between
two dwells, but a lane closes at most one dwell in a cycle. When N is 2, each
usable pair is one dwell.

* The dwell's position is the delayed position paired with its first sample.
* Its value is min(sum >> s, 65535), where sum is the sum of its N samples (at
  most 18 bits) and s is the DWELL shift, 0 to 15.

As an example, take N = 3, d = 0 and usable pairs (a0, a1), (b0, b1) and
(c0, c1) at edges t, t+1 and t+2. The first dwell is a0 + a1 + b0 at the
position of edge t. The second is b1 + c0 + c1 at the position of edge t+1.

A cycle whose pair is not usable discards the lane's open dwell if it holds at
least one sample, and GAP_DISCARDS counts one. The next usable pair opens a
new dwell with its earlier sample. A write to DELAY, DWELL, PIXEL_SHIFT or
ORIGIN discards the open dwell of each lane in the same way and counts each
one in GAP_DISCARDS.

Pixel and off-tile rule
~~~~~~~~~~~~~~~~~~~~~~~

The pixel (x, y) of a dwell comes from its position and the ORIGIN and
PIXEL_SHIFT registers::

    dx = pos_x - origin_x            17-bit signed
    x  = dx >>> pixel_shift          arithmetic shift
    dy = pos_y - origin_y            17-bit signed
    y  = dy >>> pixel_shift

The dwell is on the tile when x and y both lie in 0 to 127. A dwell off the
tile is discarded and counted in OFFTILE_DWELLS. Because the difference is
signed, a position just below the origin gives a negative pixel at any
shift. For example, with origin_x = 1000 and pixel_shift = 9, pos_x = 999
gives x = -1 and the dwell is off the tile, where a 16-bit difference would
have given 65535 >> 9 = 127. With pixel_shift = 3, pos_x from 1000 to 2023
gives x = 0 to 127, and 2024 gives 128, again off the tile.

Dwell fates and counters
~~~~~~~~~~~~~~~~~~~~~~~~

Every dwell that closes is counted in DWELLS and then meets exactly one of
these fates, checked in this order:

1. If ``ctl_ready`` is low, it is discarded and counted in NOTREADY_DWELLS.
2. If it is off the tile, it is discarded and counted in OFFTILE_DWELLS.
3. If its bank's queue is full, it is dropped and counted in DROPPED_DWELLS.
   Which dwells find their queue full depends on the banks' issue timing and
   is not specified; the balance holds.
4. If its pixel's count would pass 255, it is discarded and counted in
   SATURATED_DWELLS.
5. Otherwise it is accumulated in its pixel.

Dwells discarded for a gap never close, so they are counted only in
GAP_DISCARDS. At rest, after the lanes have been idle for 128 cycles, the
counters include all events, and the counts balance (modulo 2^32)::

    DWELLS = NOTREADY_DWELLS + OFFTILE_DWELLS + DROPPED_DWELLS
           + SATURATED_DWELLS + accumulated

The balance holds from a core reset, which clears both the counters and the
tile. Accumulated is then the sum of the pixel counts of all tiles read out
since, plus the counts still in the tile.

The not-ready rule applies around the edge R at which ``ctl_ready`` rises. A
dwell whose last sample was captured at edge R - 16 or earlier is counted as
not ready. A dwell whose first sample was captured at edge R or later is
accumulated. A dwell in between meets one of the two fates.

Accumulation
~~~~~~~~~~~~

Each pixel holds a 24-bit sum and an 8-bit count. A dwell adds its value to
the sum and 1 to the count. When several lanes close dwells on the same pixel
in one cycle, they are merged first, and the pixel receives the sum of their
values and their number as one addition.

A pixel's count never passes 255. The banks add hits in groups, because hits
on one word that wait together in a bank queue are combined. A group whose
count would take the pixel past 255 is discarded whole, and SATURATED_DWELLS
counts its dwells. A pixel that receives at most 255 dwells between two clears
is therefore exact, and its sum cannot overflow (255 x 65535 < 2^24). Beyond
255 the split between accumulated and saturated dwells depends on the queue
grouping described in the plan, which the reference model reproduces.

The order in which dwells reach one pixel is free. The result depends only on
which dwells were accumulated.

Pixel map
~~~~~~~~~

The tile is held in 16 single-port banks of 256 words, four banks in each of
four partitions. A word holds four horizontally adjacent pixels. The map is
not visible in the data, but it decides which dwells compete for one bank
queue and so decides drops. With gy = {y[6], y[6] xor y[5]}, the Gray code of
y[6:5]:

===================  ==================================
Field                Value
===================  ==================================
partition p          x[3:2] xor gy
bank b               y[1:0] xor x[6:5]
word address a       {y[6:2], x[6:4]} (8 bits)
pixel in word j      x[1:0]
===================  ==================================

The word address holds y[6:5] and x[6:5], so the map is one to one. For
example, pixel (37, 70) has gy = 3 and lies in partition 2, bank 3, word 138,
pixel 1.

Along a raster row the partition changes with each word, and thanks to the
Gray code two consecutive words of the raster order never share a partition,
also across row boundaries. Beamlets a quarter tile apart in x, in y or on
the diagonal fall in different banks.

Readout
-------

Start
~~~~~

A pulse on ``ctl_readout_start`` captured at edge E0 starts a readout when,
in cycle E0, ``ctl_ready`` is 1 and ``ctl_readout_busy`` is 0. Otherwise the
pulse is ignored and leaves no trace. A pulse held for several cycles acts as
a pulse in each of them, and each is accepted or ignored by this rule.

Word order and format
~~~~~~~~~~~~~~~~~~~~~

A readout sends the 4,096 words of the tile in raster order. Word w holds row
y = w div 32 and pixels x = 4 (w mod 32) + j for j = 0 to 3, with pixel j in
``pix_data[16j+15:16j]``. Each pixel is the normalized value of that pixel
(see below). Reading a word clears it, so after a readout the tile holds only
hits that went to the next tile. Accumulation goes on during a readout.

Timing
~~~~~~

Word w is on ``pix_data`` in cycle E0 + L + w, where L is the readout latency.
L is 12, against a limit of 14. The words follow in 4,096 consecutive cycles
with no gap.

=================  ====================  =============  ===========  ============
Cycle              ``ctl_readout_busy``  ``pix_valid``  ``pix_sof``  ``pix_data``
=================  ====================  =============  ===========  ============
E0                 0                     0              0            0
E0+1 to E0+11      1                     0              0            0
E0+12              1                     1              1            word 0
E0+12+w            1                     1              0            word w
E0+4107            1                     1              0            word 4095
E0+4108            0                     0              0            0
=================  ====================  =============  ===========  ============

``ctl_readout_busy`` rises at edge E0 + 1 and falls at edge E0 + L + 4096,
together with ``pix_valid``. ``pix_sof`` is 1 with word 0 only.

The latency is counted between two register loads. The testbench drives
``ctl_readout_start`` high in cycle E0 - 1, so that the port register
captures it at edge E0, and ``pix_valid`` first becomes 1 at edge E0 + L. A
testbench that samples outputs at the rising edge, as a flop does, first sees
``pix_valid`` at 1 at edge E0 + 13, one edge after the load, and subtracts
one. The figure
``readout_latency_cycles`` is L, and ``readout_gap_cycles`` is the largest
number of cycles without ``pix_valid`` between the first and the last word of
one readout.

Normalizer
~~~~~~~~~~

Each output pixel is computed from the pixel's sum and count and a 256-entry
table of 32-bit reciprocals R, indexed by the count::

    pixel = NODATA                                         if count = 0
    pixel = min(floor((sum * R[count] + 2^31) / 2^32), 65535)  otherwise

NODATA is the register of that name in the C stepping, and 0 in A and B.
It stands only for a pixel of the word with no hits: a pixel with hits whose
result is 0 is sent as 0, and ``pix_data`` is 0 in every cycle in which
``pix_valid`` is 0, whatever NODATA holds. NODATA cannot change during a
readout (see Registers), so every pixel with no hits in one readout is sent
with the same value. The product is the full 24 x 32 bit product, with no bits
dropped. R[0] is never used. The table is written through the register port, and its contents
are undefined until written. Two settings are common:

* The mean: R[1] = 0xFFFFFFFF and R[c] = round(2^32 / c) for c = 2 to 255.
  The result is the mean rounded to the nearest integer, and a tie can go
  either way. For example, sum 1000 and count 3 with R[3] = 0x55555555 give
  333.
* The raw sum: R[c] = 0xFFFFFFFF for all c gives min(sum, 65535), which lets a
  testbench check sums directly.

Note that round(2^32 / 1) does not fit in 32 bits, which is why the mean table
uses 0xFFFFFFFF for a count of 1. It gives the exact sum because
sum / 2^32 < 0.5 for any 24-bit sum.

Register port
-------------

The port is a four-phase handshake in ``clk_cfg``.

1. With ``cfg_ack`` low, the master drives ``cfg_we``, ``cfg_addr`` and, for a
   write, ``cfg_wdata``, and raises ``cfg_req``. It holds all four until it
   sees ``cfg_ack`` high.
2. The block performs the access once and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` holds the data while ``cfg_ack`` is high. For a write it is
   0. Whenever ``cfg_ack`` is low, ``cfg_rdata`` is 0, also after a reset.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack`` within two ``clk_cfg`` edges after the edge
   that captures ``cfg_req`` low.
5. The master may raise the next request as soon as it sees ``cfg_ack`` low.

With both domains out of reset, ``cfg_ack`` rises within 16 ``clk_cfg``
cycles of the edge that captures ``cfg_req`` high. This holds for a request
raised right after the previous ``cfg_ack`` fell, because the block holds the
new request until its crossing is idle. An access to the reciprocal tables
also waits while a readout runs, which can add up to 4,108 ``clk_core``
cycles, and so does an access to NODATA in the C stepping.

A write takes effect at one ``clk_core`` edge after ``cfg_req`` rises and
before ``cfg_ack`` rises. A read returns the register as it stood at one such
edge. The block performs each access once, however closely accesses follow
each other. Reads have no side effect. After a reset the block may perform a
write a second time (see Resets), which leaves the same register value but
repeats its discard of open dwells or its clearing of the counters.

Registers
---------

All registers and counters are 32 bits wide and live in ``clk_core``. Bits
[1:0] of the address are ignored. Addresses not listed read 0 and ignore
writes, and reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 42 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x51B0_0001
     - 0x51B0_0001
   * - 0x004
     - DELAY
     - RW
     - [6:0] delay d
     - 0
   * - 0x008
     - DWELL
     - RW
     - [6:0] length N, [11:8] shift s
     - 0x0000_0002
   * - 0x00C
     - PIXEL_SHIFT
     - RW
     - [3:0] pixel_shift
     - 0
   * - 0x010
     - ORIGIN
     - RW
     - [15:0] origin_x, [31:16] origin_y
     - 0
   * - 0x014
     - STATUS
     - RO
     - [0] ready, [1] readout_busy
     -
   * - 0x018
     - COUNTER_CLEAR
     - WO
     - [0] 1 clears all six counters, reads 0
     -
   * - 0x020
     - DWELLS
     - RO
     - dwells closed
     - 0
   * - 0x024
     - OFFTILE_DWELLS
     - RO
     - dwells off the tile
     - 0
   * - 0x028
     - GAP_DISCARDS
     - RO
     - open dwells discarded by a gap or a settings write
     - 0
   * - 0x02C
     - NOTREADY_DWELLS
     - RO
     - dwells closed while ``ctl_ready`` was low
     - 0
   * - 0x030
     - DROPPED_DWELLS
     - RO
     - dwells dropped for a full bank queue
     - 0
   * - 0x034
     - SATURATED_DWELLS
     - RO
     - dwells discarded because a pixel count would pass 255
     - 0
   * - 0x038
     - NODATA
     - RW
     - [15:0] value of a pixel with no hits (C only)
     - 0
   * - 0x400 to 0x7FC
     - RECIPROCAL
     - RW
     - R[count] at 0x400 + 4 count
     - undefined

Notes on the registers:

* DWELL length is clamped when written. A value of 0 or 1 is stored as 2, and
  65 to 127 as 64. It reads back as stored.
* STATUS gives ``ctl_ready`` and ``ctl_readout_busy`` as they stood when the
  read was performed.
* The counters are 32-bit and wrap. Writing COUNTER_CLEAR with bit 0 set
  clears all six, and writing it with bit 0 clear does nothing.
* A write to RECIPROCAL goes to all four tables (one per pixel lane), and a
  read returns table 0. The tables keep their contents through both resets.
* Writes to DELAY, DWELL, PIXEL_SHIFT and ORIGIN discard the open dwells, even
  when the value does not change. Writes to ID, STATUS and the counters are
  ignored.
* NODATA (C only) holds 16 bits. Bits [31:16] of a write are ignored and read
  0. An access to NODATA is performed like a table access: it waits while a
  readout runs and completes after ``ctl_readout_busy`` falls, so NODATA is
  constant from the first to the last word of every readout. A write to
  NODATA leaves every reciprocal table as it was, and a write to a table
  leaves NODATA as it was.
* The core reset clears NODATA to 0. A NODATA write not yet acknowledged when
  ``rst_core_n`` fell is performed after the core leaves reset, as any held
  request is (see Resets), and then sets NODATA. The register port reset
  alone leaves NODATA as it is; a NODATA write outstanding when ``rst_cfg_n``
  fell may or may not have taken effect (either), as for any write.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is given
below. Where it says "either", the order is free and a testbench must accept
both outcomes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more lanes close dwells on one pixel in one cycle
     - Merged into one addition of their summed values and their number.
       Exact.
   * - Lanes hit different pixels of one word, in one cycle or in different
       cycles
     - All are added. A bank queue combines waiting hits on one word, so this
       costs the bank one access. Exact.
   * - One pixel is hit again before the previous hit was written
     - Both are added. The bank forwards its last write to the next access of
       the same word. Exact.
   * - A hit and the readout clear on one word (word w of a readout started
       at E0)
     - The hit counts in exactly one of the outgoing tile and the next tile.
       A dwell whose samples were all captured 128 or more cycles before edge
       E0 + 1 + w goes to the outgoing tile. A dwell whose first sample was
       captured at edge E0 + 1 + w or later goes to the next tile. Either in
       between.
   * - Lanes run during a readout
     - Accumulation goes on, with the rule above for each word.
   * - ``ctl_readout_start`` while a readout runs
     - Ignored.
   * - ``ctl_readout_start`` during a core reset or the clear after it
     - Ignored, since ``ctl_ready`` is low.
   * - ``ctl_readout_start`` in the cycle that ``ctl_ready`` or
       ``ctl_readout_busy`` changes
     - Decided by their values in cycle E0 (see Start).
   * - A table or NODATA access while a readout runs
     - The access waits until ``ctl_readout_busy`` falls, then completes.
   * - A table or NODATA access outstanding when a readout starts
     - Either it completes before the readout's first table look-up and a
       write applies to that readout, or it waits for the readout to end. A
       table or NODATA write acknowledged before the start pulse is captured
       applies to the readout.
   * - Any other register access during a readout
     - Proceeds without waiting.
   * - A write to DELAY, DWELL, PIXEL_SHIFT or ORIGIN while lanes run
     - Open dwells are discarded and counted in GAP_DISCARDS. A DELAY write
       also restarts the delay line. Dwells closed shortly before the write
       may be mapped with the old or the new setting (either).
   * - Lane traffic near a settings write
     - Exact results hold for dwells whose last sample was captured 16 or more
       cycles before ``cfg_req`` rises, and for dwells whose samples and
       positions were all captured 16 or more cycles after ``cfg_ack`` rises.
       With N above 2 this holds from each lane's first unusable cycle after
       the window, since the write's free edge sets where its next dwells
       begin. Between the two, either setting and either state of the delay
       line can apply, and only the balance of the counters holds.
   * - COUNTER_CLEAR while events happen
     - An event within 128 cycles of the clear (a dwell's event is the
       capture of its last sample, a gap's the unusable cycle) counts before
       or after it (either).
   * - Back-to-back register accesses
     - Each access is performed once, in the order the master issued them.
   * - A core reset during a readout
     - The readout stops and the rest of the tile is lost (see Resets).
   * - A reset of one domain during a register access
     - See Resets.

Resets
------

Both resets are asserted low and asynchronously and released synchronously
inside the block. Each is synchronized in its domain and reaches the
other domain through a plain two-flop synchronizer. Both clocks must run
while either reset is low.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` low clears the core domain.

* Within 3 edges of ``rst_core_n`` falling, ``pix_valid``, ``pix_sof``,
  ``pix_data``, ``ctl_ready`` and ``ctl_readout_busy`` are 0. A readout in
  progress stops there, and the rest of its tile is lost.
* The registers return to their reset values (NODATA to 0 in the C
  stepping), the counters to 0, and the bank queues are emptied. Open dwells are discarded without being counted.
* The reciprocal tables keep their contents. A table write not yet
  acknowledged when ``rst_core_n`` fell takes effect, before or after the
  reset.
* When the core leaves reset, each bank writes zero to its 256 words.
  ``ctl_ready`` rises when that is done, between 256 and 300 cycles after
  ``rst_core_n`` rises. Until then dwells are counted as not ready and
  ``ctl_readout_start`` is ignored.
* On the register port, a ``cfg_ack`` already high stays high with its
  ``cfg_rdata`` until ``cfg_req`` is seen low. A request not yet acknowledged
  is held, and the block performs it after the core leaves reset, so a write
  then lands after the reset. Its ``cfg_ack`` rises within 20 ``clk_cfg``
  cycles after ``rst_core_n`` rises. ``cfg_ack`` does not rise while the cfg
  side sees the core in reset.
* The core reset reaches the cfg side through a synchronizer, and the
  acknowledge of an access performed in the last cycles before
  ``rst_core_n`` fell may already be in its own synchronizer. ``cfg_ack`` can
  then still rise up to 3 ``clk_cfg`` edges after ``rst_core_n`` fell. A
  register write acknowledged this way was performed before the reset, and
  the reset has undone it.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_cfg_n`` low clears the cfg side of the port.

* ``cfg_ack`` is 0 from the second ``clk_cfg`` edge after ``rst_cfg_n``
  falls.
* The core side cancels an access that it has not yet performed. A write
  outstanding when ``rst_cfg_n`` fell may or may not have taken effect
  (either).
* Everything else in the core goes on: lanes, accumulation, readout,
  registers and counters.
* A request that is high while ``rst_cfg_n`` is low, or raised in the first
  cycle after it rises, is taken when the cfg side leaves reset, as if raised
  then, and completes like any other. Its ``cfg_ack`` rises within 20
  ``clk_cfg`` cycles after ``rst_cfg_n`` rises, apart from the wait of a table
  or NODATA access during a readout.

Both resets
~~~~~~~~~~~

With both resets low, in any order and overlap, each acts as above. The
register port completes no access until both domains are out of reset.

No transfer in reset
~~~~~~~~~~~~~~~~~~~~

No port takes a transfer while the logic behind it is in reset.

==========================  ====================================================
Port                        While its logic is in reset
==========================  ====================================================
``lane_``                   ignored during a core reset, counted as not ready
                            until ``ctl_ready`` rises
``ctl_readout_start``       ignored until ``ctl_ready`` rises
``cfg_req``                 not acknowledged while either side is in reset
``pix_``, ``ctl_`` outputs  0
==========================  ====================================================

A lane cycle captured within 8 edges after ``rst_core_n`` rises may or may not
be counted, because the counters leave reset a few cycles after the pin.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 32 ns, which is 8 ``clk_cfg`` cycles
and about 34 ``clk_core`` cycles. A shorter pulse has no specified outcome.
Both clocks must run during the reset.

A reset must last until both domains have acted on it. After the pin falls
that takes two edges of the reset's own clock (the synchronizer's first
stage and the register that sends the reset across), then up to three edges
of the other clock for its synchronizer (one to align and two for the flops),
then two more edges of the other clock with the reset visible there.

==============  ========================  ===========================  =======
Reset           Own clock                 Other clock                  Needed
==============  ========================  ===========================  =======
``rst_core_n``  2 ``clk_core`` edges,     3 + 2 ``clk_cfg`` edges,     22 ns
                2.0 ns                    20.0 ns
``rst_cfg_n``   2 ``clk_cfg`` edges,      3 + 2 ``clk_core`` edges,    12.8 ns
                8.0 ns                    4.8 ns
==============  ========================  ===========================  =======

If ``rst_core_n`` ends sooner, a request raised as it ends can be performed
twice. If ``rst_cfg_n`` ends sooner, the core side can still hold the request
from before the reset while the cfg side loads the fields of the next one.
The core flops reach their reset values within 16 ``clk_core`` edges
(15.2 ns), through the register tree that carries the reset to each region
(up to four registers, to partition 3), the partition's own reset register, a
clock-gate latch and the deepest gated pipeline, well inside the 22 ns. 32 ns leaves 10 ns of margin over the
longer need. The clear of the banks is not part of the reset. It
starts when the core leaves reset and ends with ``ctl_ready``.

Test mode
---------

``test_mode`` is 1 only in the shift mode. It holds both synchronized resets
inactive and turns the clock gates on, so that the scan chains shift through
all flops. ``scan_en`` goes to the scan flops without a register. The 20
chains are numbered as in the port table, and they are stitched in the layout
flow. After the shift mode both resets must be applied and the reciprocal
tables written again, because shifting can write them.
