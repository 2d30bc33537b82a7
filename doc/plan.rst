Pyrrhotite-SIB plan
===================

Pyrrhotite-SIB is the sparse-scan image accumulator of our multi-beam SEM
inspection processor, and the processor holds 16 of them. Each block serves
four beamlets that sweep interleaved Lissajous paths over one 128 x 128 pixel
tile. It integrates each beamlet's detector samples into dwells, adds each
dwell into its pixel, and on command streams the tile east, normalized by the
hit count of each pixel. The block is built in ASAP7 for 1.05 GHz at SS,
0.63 V and 100 C, with about 108,000 placed cells and 22 SRAM macros.

The block is one top level, ``sib_top``, with four copies of one hardened bank
partition, ``sib_part`` (``u_part0`` to ``u_part3``). What is seen at the
ports and registers is specified in the interface document. This plan
describes how the block is built and derives its sizes and margins. Measured
figures name the run that gave them (r01 to r05, as in the run records).
Figures through the SRAM macros rest on their typical-only models and are
estimates.

Block overview
--------------

::

                  north strip: slot bus, read requests, scan
         +-------+  +------+    +------+    +------+    +------+  +------------+
    lane | front |  | part |    | part |    | part |    | part |  | normalizer |  pix
    ---> | end   |  | 0    | ch | 1    | ch | 2    | ch | 3    |  | and tables | --->
         +-------+  +------+    +------+    +------+    +------+  +------------+
                  south strip: read return, partition status

Data moves from west to east. The front end registers the four lanes, delays
the positions to match the detector latency, integrates samples into dwells
and maps each dwell to a pixel. A crossbar merges dwells that hit the same
pixel in one cycle and broadcasts up to four hits a cycle along the north
strip. Each partition takes the hits addressed to it into one reorder queue
per bank, and each bank adds them into its single-port macro with a
read-modify-write pipeline. For a readout, a sequencer in the front end sends
one word request a cycle along the same strip. The addressed bank reads and
clears the word, and the word returns east along the south strip to the
normalizer, which divides each pixel's sum by its count and drives the tile
stream. The register port and the control registers sit at the north end of
the front end.

Data flow and pipeline
----------------------

Hit path
~~~~~~~~

The hit path has no backpressure. Each stage takes a new input every cycle,
and a bank queue absorbs the bursts. The edges below are counted from the
lane port register and are the plan for the RTL. The RTL sets the final
depth, and the reference model follows it.

=========  ===============================================================
Edge       Stage
=========  ===============================================================
0          lane port registers (valid, samples, position)
1          delay line write and read, or the bypass register for d = 0,
           with the samples and valid bits held alongside
2          usable check and integrator add, dwell closes
3          dwell value shift and clamp, pixel subtraction and shift,
           off-tile and not-ready checks
4          crossbar compares of the four pixels
5          merged slots in the slot bus register
6 + k      slots in the input register of partition k, placed in the
           bank queues in the cycle that follows
7 + k on   entries in the queues, then issue, read and write in the bank
=========  ===============================================================

The readout rules of the interface document assume at least three registers
between the lane port register and the slot bus register, which this plan
has.

Readout path
~~~~~~~~~~~~

The readout path is fixed, because the stitcher expects the first word within
14 cycles of the start. Edge 0 is the edge at which the port register
captures ``ctl_readout_start``. The request path to partition k has k channel
registers and the return path 3 - k, so all partitions have the same round
trip.

=========  ===============================================================
Edge       Event
=========  ===============================================================
0          ``ctl_readout_start`` in its port register
1          sequencer issues word 0
2 + k      request in the input register of partition k
3 + k      bank starts no accumulate read
4 + k      bank R slot, reads the word
5 + k      bank W slot writes zero, read data registered at the
           partition edge
8          word at the normalizer input, count addresses the tables
9          table data out, sum held
10, 11     multiplier stages
12         ``pix_data`` register, first word visible
=========  ===============================================================

The plan is 12 cycles against a limit of 14. Word w follows w cycles after
word 0, so a tile takes 4,096 cycles with no gap.

Partition timing contract
~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition sees the readout relative to its input register. A read
request captured there at edge T for bank b and word a is served as follows.

* R of word a at T + 2, W of zero to word a at T + 3.
* ``read_data`` and ``read_valid`` registered at the partition edge at T + 3.
* No accumulate R at T + 1 or T + 3, and no forwarded W-only access at T + 2
  or T + 3, so no accumulate access can collide with the two readout slots.

At the top T = 2 + k, so the word leaves partition k at 5 + k and reaches the
normalizer input at edge 8 after 3 - k return registers. With the Gray-coded
map a partition receives a request at most every other cycle, and the same
bank at most every other cycle too (the reference model checks this over the
whole raster order). The partition must still be correct for requests to
different banks in consecutive cycles, since nothing at its ports prevents
them.

A slot captured by the partition input register at edge T is placed by the
queue rules below in cycle T, so it is in its queue, merged or dropped at edge
T + 1. The reference model follows the same timing.

Units
-----

Front end
~~~~~~~~~

Each lane registers its inputs at the west pins. The positions of lanes 0 and
1 go into one ``fakeregfile_128x64`` and those of lanes 2 and 3 into the
other. Both are written every cycle at a common write pointer. The macros
hold positions only, so each lane's valid bit is delayed beside them in a
4 x 128 flop array with the same pointers. A delay d of 1 to 127 is a RAM
residency. For d = 0 a register bypass is used, because a circular buffer of
128 entries cannot read the entry that it writes in the same cycle. The
samples take a fixed register delay that matches the bypass, so the pairing
is the same at all delays.

The integrator keeps one open dwell per lane, a sample count and an 18-bit
sum. With an odd N a pair can close one dwell with its earlier sample and open
the next with its later one, so a lane closes at most one dwell a cycle. The
dwell keeps the delayed position of its first sample. After the value shift
and clamp, the pixel is computed with a 17-bit signed subtraction and an
arithmetic shift, and dwells off the tile or before ``ctl_ready`` are counted
and discarded here. A restart of the delay line (after reset or a DELAY write)
masks the pairs until d positions have been written.

Crossbar
~~~~~~~~

Six comparators find lanes whose dwells hit the same pixel in one cycle. The
values and counts of such lanes are summed into the lowest lane's slot (value
18 bits, count 3 bits) and the other slots are cleared, so no two slots of a
cycle hold the same pixel. Each slot is 36 bits, from the top bit down:

=============  ======  ===========================================
Field          Bits    Content
=============  ======  ===========================================
valid          35      slot holds a hit
partition      34:33   p of the map
bank           32:31   b of the map
word           30:23   word address a
pixel          22:21   pixel in word j
value          20:3    sum of the merged dwell values
count          2:0     number of merged dwells, 1 to 4
=============  ======  ===========================================

Slot i sits at bits [36i+35:36i] of the 144-bit slot bus. The bus is
broadcast east along the north strip, and partition k sees it after k channel
registers. Each partition takes the slots whose partition field equals its
``part_id``.

The pixel map is given in the interface document, and the readout sequencer
uses the same function as the hit path. The Gray code in the partition keeps
two consecutive raster words out of one partition. With y[6:5] itself in place
of gy, the last word of row 63 and the first word of row 64 fell in one bank
of one partition on consecutive cycles, which a single-port macro cannot
serve.

Bank partition
~~~~~~~~~~~~~~

Inputs enter on the north edge and outputs leave on the south edge. All
ports are registered inside the partition edge, ``part_id`` included, since
it feeds the slot decode and would otherwise add a top-level wire to the
queue paths (r01).

==================  ====  =====  ==================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==================================================
``clk_core``        in    1      clock
``rst_core``        in    1      synchronous reset, asserted high, a registered
                                 copy of the top's synchronized core reset
``test_mode``       in    1      shift mode
``scan_en``         in    1      scan enable
``scan_in``         in    4      chains
``scan_out``        out   4      chains, tied to 0 in the RTL
``part_id``         in    2      partition index, tied at the top
``slot_bus``        in    144    crossbar slots
``read_request``    in    13     {valid[12], partition[11:10], bank[9:8],
                                 word[7:0]}
``read_data``       out   128    returned word
``read_valid``      out   1      ``read_data`` valid
``drop_count``      out   5      dwells dropped for a full queue this cycle
``saturate_count``  out   12     dwells discarded by count saturation this cycle
``ready``           out   1      clear after reset finished
==================  ====  =====  ==================================================

A word of a bank is 128 bits. Pixel j sits at [32j+31:32j] as a 24-bit sum in
[32j+31:32j+8] and an 8-bit count in [32j+7:32j].

**Queue.** Each bank has a circular queue of ``QUEUE_DEPTH`` entries, issued
oldest first, with one-hot head and tail pointers. An entry holds a word
address, four pixel increments (24-bit sum and 8-bit count each, 136 bits in
all) and a valid bit. The slots of one cycle for bank b are taken in slot
order 0 to 3, and each follows the first rule that applies:

1. If a waiting entry holds the slot's word and its count for the slot's
   pixel plus the slot's count stays at or below 255, the slot is added into
   the youngest such entry. A waiting entry is valid and neither issued nor
   being issued in this cycle.
2. If a lower slot of the same cycle with the same word took a new entry, the
   slot joins that entry.
3. If an entry was free at the start of the cycle, after those already taken
   in this cycle, the slot takes a new entry at the tail. An entry freed by an
   issue in this cycle can be reused only in the next.
4. Otherwise the slot is dropped and ``drop_count`` grows by its count.

The crossbar has merged equal pixels, so no pixel field takes two adds in one
cycle. The counts are added in the placement cycle, so that the room check of
each slot sees the slots before it. The sums follow one cycle later in one
adder per slot lane and bank, which reads the target pixel field of the
entry and writes the result back. This keeps the 24-bit adders out of the
entries.

A beamlet that stays on one word for many cycles needs two entries, not one.
In the cycle in which its entry is issued, its next hit cannot join that
entry and opens a new one, and the entry freed by the issue can be reused only
in the next cycle. The load on a bank is still the number of distinct words
that reach it, not the number of hits.

**Read-modify-write pipeline.** Each bank owns one ``fakeram_256x128``, a
single-port macro with registered read data. The queue head moves into an
issue register when that register is empty or being emptied. Each cycle the
pipeline chooses the single access of the next edge, in this order: the clear
sweep, a readout read or clear, the write that follows an accumulate read, or
the entry in the issue register. An entry issued at edge t reads its word in
the R slot at t and writes it back in the W slot at t + 1. With the issue
register and the write in progress, a bank holds up to ``QUEUE_DEPTH`` + 2
entries that have been accepted and not yet written.

The accumulate path takes one cycle, from the macro's read data through the
read-or-forward select, four 24-bit adds and the count check to ``wd_in``.
The select and the clear are driven from registers, and the increments come
from a register loaded one cycle ahead, so only the adds and the count check
wait for the read data. The select and the clear each come from eight copies
of their register, one for every 16 bits of the word, because a single
register needed about 150 ps of buffers to reach 128 loads (r09). For each pixel the new count is the old count plus
the increment. If it would pass 255 the pixel keeps its old sum and
count and ``saturate_count`` grows by the increment's count. Otherwise the sum
and count take the new values. Because a count never passes 255, a sum
cannot pass 255 x 65535, which fits in 24 bits.

**Forwarding.** A forward register holds the word address and data of the
last write to the macro. Every write updates it: accumulate writes, the clear
sweep and readout clears. Whenever the word in the issue register equals the
last written word, the entry is issued as a W-only access that takes the
forward register in place of read data. A run of entries for one word then
costs one cycle each. A readout clear becomes the new forward value, so an
accumulate right after a clear starts from zero.

**Readout slots.** The bank reserves its slots by the partition timing
contract above. A bank serves a readout in 2 of every 4 cycles while its rows
stream and accumulates in the others. A hit on a word being read falls in
exactly one of the outgoing tile and the next, decided by its queue position.

**Clear after reset.** When ``rst_core`` falls, each bank writes zero to
words 0 to 255, one per cycle, and ``ready`` rises when all four are done. No
slot or read request is sent before that, because the top discards dwells
(counted as not ready) and ignores readout starts while ``ctl_ready`` is low.
The top ANDs the four ``ready`` outputs one register per channel along the
south strip, so ``ctl_ready`` rises four cycles later than a single AND would
give. In simulation it rises 268 cycles after ``rst_core_n``, counted as the
interface document counts (the ``clk_core`` edges from the rise of the pin to
the edge that loads ``ctl_ready`` with 1), inside its window of 256 to 300
cycles.

**Status.** ``drop_count``, ``saturate_count`` and ``ready`` are registered at
the partition edge. ``drop_count`` needs 5 bits for up to 16 dwells, four
slots of up to four merged dwells. ``saturate_count`` needs 12 bits because
four banks can each discard four pixel increments of up to 255 dwells in one
cycle (4 x 4 x 255 = 4,080). The top adds the partitions' totals one channel
at a time along the south strip, so DROPPED_DWELLS and SATURATED_DWELLS count
an event 1 to 3 cycles after the partition reports it. The interface
document's rules for counters at rest and around a clear allow for that.

Readout sequencer and return bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted start makes the sequencer issue words 0 to 4095 in raster order,
one per cycle from edge 1. Each request carries the partition, bank and word
of the map, and travels east on the north strip through one register per
channel. The return is one 128-bit bus along the south strip. The register in
the channel east of partition k takes either the word from the west or the
word of partition k. Only one partition returns in a cycle, since each word
reaches the same register at the same edge whichever partition it came from.
The valid bit travels with the word and selects the source.

``ctl_readout_busy`` rises at edge 1 and falls when the last word leaves, at
edge 12 + 4096. A start captured while it is high, or while ``ctl_ready`` is
low, is ignored.

Normalizer
~~~~~~~~~~

Four ``fakeram7_256x32`` tables hold the reciprocals, one per pixel lane, all
written with the same values. The count of each pixel addresses its table at
edge 8, the sum is held while the table reads, and a two-stage multiplier
forms the full 24 x 32 bit product. The rounded and clamped result of the
interface document is loaded into the ``pix_data`` register at edge 12. The
bits of the product below 2^31 matter only through their carry, but they do
change the result near the rounding point, so none are dropped. The
multiplier recodes the reciprocal in radix-4 Booth digits. ``pix_data`` is
loaded with 0 when no word is valid.

The tables are single-port, so a register access to them starts only while
no readout runs. The register block sits in the north-west corner, about
630 um of wire away, so the table request and the read data are registered
beside the tables (r02), and a table access takes 5 core cycles. An access
that starts in the cycle in which a readout is accepted reaches the tables at
edge 3, well before the first look-up at edge 8.

Register port and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The port is a four-phase handshake in ``clk_cfg``. All registers and counters
live in ``clk_core``, so each access crosses between the clocks. The cfg side
holds the access fields in registers and raises a request level, which reaches
the core through a two-flop synchronizer. The core side performs the access
once, holds the read data and raises an acknowledge level, which returns
through a two-flop synchronizer. Both levels return to zero, so all-zero is
idle on both sides, and the cfg side takes a new request only when its request
level and the acknowledge level it sees are both low. When the core side sees
the request level, it copies the fields into registers of its own and performs
the access from that copy in the next cycle, so the address decode and the
read select run inside ``clk_core``. The fields and the read data are held
while the other side samples them, and are timed with a bound of one
``clk_core`` period. The copy adds one ``clk_core`` cycle to an access, and the
worst case from ``cfg_req`` to ``cfg_ack`` went from 5 to 6 ``clk_cfg`` edges
on the bench, inside the interface's bounds.

The reset rules need the most care.

* Each domain's reset is synchronized in that domain by a reset synchronizer
  with asynchronous assertion and synchronous release. The other domain's
  reset reaches it only through a plain two-flop synchronizer, so a domain
  that keeps running sees a clean synchronous reset and its flops cannot go
  metastable.
* ``rst_cfg_n`` alone clears the cfg side. The core side, on the
  synchronized cfg reset, clears its acknowledge level and cancels an access
  it has not performed.
* ``rst_core_n`` alone clears the core. A ``cfg_ack`` already high stays high
  until ``cfg_req`` is seen low, because only ``cfg_req`` low or the cfg
  reset clear it. While the cfg side sees the core reset it lowers its
  request level, and it raises it again when the reset ends, so an
  unacknowledged access is performed after the reset. If the core had
  performed it just before the reset, the reset has cleared its effect, so
  it takes effect once in the state after the reset.
* After a core reset the core side ignores a request level until it has seen
  it low once. Otherwise a level still in its synchronizer from before the
  reset would run an acknowledged access a second time.
* After a cfg reset the core side is ready at once, because the cfg reset
  clears the request level at its source. If the core side waited to see the
  level low, a request raised in the first cycle after the reset could be
  high again before the core side saw the cfg reset end, and each side would
  wait for the other.
* An access that the core performed just before a core reset may still have
  its acknowledge in the synchronizer. ``cfg_ack`` can then rise up to 3
  ``clk_cfg`` edges after ``rst_core_n`` falls, and a register write
  acknowledged this way has been undone by the reset.
* The cfg side's request field registers, the core side's copy of them and
  its read-data register have no reset and no clock gate. A reset of the fields would let a
  request outstanding at ``rst_cfg_n`` run with cleared fields, and a reset of
  the read data would return cleared data for a read acknowledged as
  ``rst_core_n`` falls.
* ``cfg_rdata`` is 0 whenever ``cfg_ack`` is low, after a reset and for a
  write, so the unreset read data is never visible at the port.

Protocol models
~~~~~~~~~~~~~~~

The bridge and one bank pipeline are model-checked in Murphi with rumur
(``make model``, C compiled with -O2 -mcx16). In the bridge model each rule is
one edge of one clock, so the two domains interleave freely, either reset pin
may fall at any time, and the first flop of every synchronizer may keep its
old value for one edge. The bank model steps one bank edge by edge with its
queue, forward register, readout slots and count saturation, and checks that
every hit ends in exactly one place, that no edge has two accesses, and that
the queue drains when hits stop, with and without readouts.

=======================================  ==========  ======  ======
Model                                    States      Time    Result
=======================================  ==========  ======  ======
bridge, three request tags               185,926     11 s    pass
bank, depth 2, count saturating at 3     1,592,952   136 s   pass
bank, depth 3, count saturating at 2     2,247,605   241 s   pass
=======================================  ==========  ======  ======

The depth-3 run is an optional target outside ``make model``. To check that
the models can fail, we broke each on purpose, and every break was caught.

========================================================  ==============================
Break                                                     Reported
========================================================  ==============================
no request drop on the cfg side during a core reset       deadlock
core takes the request fields on the raw request level    fields taken while they changed
bank starts an accumulate read at T + 1                   two accesses on one edge
forward register ignores readout clears                   hit counted twice
hit added into the entry being issued                     hit lost
========================================================  ==============================

The bridge model also caught a one-cycle ``cfg_ack`` and a cfg side that
takes a request while ``cfg_ack`` is high. Several of the reset rules above
came out of these models, and each has a testbench run that covers it (see
the design review).

The models leave these out:

* Bridge. There is no clock ratio. The edges of the two clocks interleave
  in any order, and reset lengths are counted in edges, not time. A request
  is a tag with no contents, kind or address. The wait of a table access
  during a readout is an arbitrary delay. ``test_mode`` is not modelled, and
  metastability lasts at most one edge.
* Bank. Only counts are modelled, not sums, and in the default run a slot
  carries a single hit. The input register, the clear sweep, the reset
  and the read-data register shared by the four banks are left out. The drain
  check looks at word 0 of a readout only, and starvation under back-to-back
  readout requests is not checked.

Resets
~~~~~~

``rst_core_n`` and ``rst_cfg_n`` are asserted low and asynchronously. Each
enters a ``sib_reset_sync`` in its clock (two ``DFFASRHQNx1`` cells),
whose output drives the synchronous resets of that domain. The core's
synchronized reset is registered once more and sent to the partitions as
``rst_core``. Each synchronized reset also enters the other domain through a
``sib_sync``. ``test_mode`` forces both synchronized resets inactive.

Every functional flop has a synchronous reset or none, because ASAP7 has no
scan flop with an asynchronous reset. Only the reset synchronizers use
asynchronous flops, and they stay out of the scan chains.

Each reset must be low for at least 32 ns. The interface document derives
this from the bridge model. After the pin falls the reset needs one edge of
its own clock, then the other domain's synchronizer and two more edges of the
other clock with the reset visible there, about 22 ns for ``rst_core_n`` and
12.8 ns for ``rst_cfg_n``. The core flops must also reach their reset values
within 16 core edges of the synchronized reset, including the register tree
that carries the reset to each region, a clock-gate latch and the deepest
gated pipeline. The tree has one register for each unit of the front end,
the register block, the sequencer and the normalizer, one for each channel
along the north and south strips and one inside each partition, so no reset
net crosses more than one region.

Clock gating
~~~~~~~~~~~~

Clock gates sit behind the ``sib_clock_gate`` wrapper, an
``ICGx1_ASAP7_75t_R`` whose enable is the functional enable OR the
synchronized reset and whose test enable is ``test_mode``. We gate each
queue entry (open when the entry is written), each bank pipeline (open while
an access is in flight), the readout path and the normalizer.

The reset term in the enable lets the gated flops see clock edges during
reset, so synchronous resets act. Note that a gated flop whose data input is
not its own output also loads during reset. Such a flop needs a reset value,
or must stay off the gate if it has to keep its value through a reset, as the
bridge's read data does.

Scan
~~~~

The design is full scan. Flops are swapped for scan flops and stitched by
location in the flow, four chains at the top and four in each partition,
20 in all. The top's ``clk_cfg`` flops take chain 3 alone, so no chain
passes between the two clocks. No chain ends on the first stage of a
synchronizer. In the shift mode both clocks run at 10 ns, ``test_mode`` holds
the synchronized resets inactive and opens the clock gates, and ``scan_en``
goes to the scan flops without a register and is timed to reach them within
7 ns.

Each partition has four chains of about 1,273 flops each (r03), stitched in
bands from north to south. At the top, chains 0 to 2 hold the ``clk_core``
flops and chain 3 holds only the 82 ``clk_cfg`` flops. The kit's scan flop
(SDFH) has only an inverted output, so the chains invert at every stage, and
the scan shift simulation expects that.

Memories
--------

======================  =============  =====  =======================  ================  ===
Macro                   Size (um)      Count  Where                    Use               mW
======================  =============  =====  =======================  ================  ===
``fakeram_256x128``     16.72 x 84.00  16     4 in each partition      pixel banks       6
``fakeregfile_128x64``  8.36 x 33.60   2      front end                position delay    3
``fakeram7_256x32``     8.36 x 42.00   4      normalizer               reciprocal table  2
======================  =============  =====  =======================  ================  ===

The power figures are the specification's estimates per macro, 110 mW in all.
Each macro sits behind a wrapper (``sib_bank_ram``, ``sib_delay_ram``,
``sib_recip_ram``) with a behavioural model whose ports match the LEF. The kit
ships no model with the right ports for ``fakeregfile_128x64``, so we write
one. The kit's ``fakeram`` model ORs a write into the old data, and ours
writes it. The models give registered read data, and a read during a write
returns the old data. The macros have a typical view only, so timing figures
through them are estimates and carry a 10% derate.

All three macros have their signal pins on M4 along one long edge and
obstruct M1 to M4, so M5 and M6 pass over them. Their supply pins are M4
stripes across the macro.

Throughput and queue sizing
---------------------------

At minimum dwell (N = 2) each lane closes one dwell a cycle, so four dwells a
cycle reach the crossbar before merging. A bank retires one word every two
cycles whatever the number of hits in it, and one a cycle in a run of
forwarded entries. The 16 banks can therefore retire 8 words a cycle against
at most 4 arriving, if the hits spread evenly.

The hits do not spread evenly, so the map and the queue carry the load. A
beamlet moving along x at v pixels a cycle changes word every 4 / v cycles and
changes partition with every word, so alone it brings any one bank far less
than the bank's rate. Beamlets that share a bank on different words add up.
The map puts beamlets a quarter tile apart in x, in y or on the diagonal into
different banks, and the queue covers the overlaps that remain.

A readout takes 2 of every 4 slots of a bank while that bank's rows stream, and
512 of its 4,096 cycles over a whole tile, 12.5%. Readouts run during the
trajectory in the sizing runs, so their load is counted.

The reference model generates the workload and runs the same map, merge,
queue and slot rules as the RTL. The workload is 40,000 cycles of four
beamlets on one Lissajous path. The x period is 533 cycles and the y period
3,911 cycles, so the peak speed is 0.75 pixel a cycle. Each beamlet is a
quarter of the x period and three tenths of the y period ahead of the one
before. Beamlet i is at x = 64 + 63.96 sin(2πt/533 + πi/2 + 0.3) and
y = 64 + 63.96 sin(2πt/3911 + 0.6πi + 1.1) pixels in input cycle t, and its
position is the origin plus floor(16x) and floor(16y). The samples do not
affect drops. The sweep turns 0.04 pixel inside the tile edges, so every dwell
lands in the tile and loads the banks. The registers are set as follows.

=================  ===============  =======================================
Register           Value            Meaning
=================  ===============  =======================================
DELAY              16               samples 16 cycles behind the position
DWELL              0x502            N = 2, shift 5
PIXEL_SHIFT        4                16 position steps a pixel
ORIGIN             0x0A501230       origin_x 0x1230, origin_y 0x0A50
RECIPROCAL         0xFFFFFFFF       every entry, so a pixel reads its sum
=================  ===============  =======================================

Readouts start at input cycles 2,900, 7,290, 12,020, 16,230, 21,210, 25,680,
29,980 and 34,840, and a last one at 40,216 reads what is left after the
queues drain. The model also runs the trajectory without readouts and with
the readouts moved to four other start phases.

==========================================  ===============================
Result                                      Value
==========================================  ===============================
dwells                                      160,000
sum of the dwell values, all read out       16,686,428
most hits on one pixel in one tile          125
queue high-water mark of each bank          4 or 5
smallest depth with no drop, in every run   5
dwells dropped at depth 4, with readouts    37
==========================================  ===============================

No pixel comes near 255 hits between two readouts, so the workload has no
saturated dwell. ``QUEUE_DEPTH`` is therefore 5 (see Sizes).

Sizes
-----

The specification's estimate is 23,000 cells per partition and 16,000 at the
top, 108,000 in all. The design is about twice that. The counts below come
from ORFS synthesis of the flat level, with LVT and RVT cells and the buffers
that synthesis inserts. The second partition RTL (shared slot adders,
pipelined placement) was counted in a quick synthesis estimate and, at depth
5, in the flow (r04).

===============  ========================  ==============================
``QUEUE_DEPTH``  ``sib_part``, first RTL   ``sib_part``, second RTL
                                           (estimate)
===============  ========================  ==============================
4                40,485                    not counted
5                49,321 (r03)              44,687 (r04), estimate 42,121
8                67,115 (r01)              59,476
16               121,188                   not counted
===============  ========================  ==============================

``sib_top`` alone, with the partitions as black boxes, has 32,908 cells after
ORFS synthesis (r05), and 26,765 in a quick estimate without the synthesis
buffers. After placement it has 34,861 cells and each partition 48,345, so the
block places about 228,000 cells. The four exact 24 x 32 multipliers of the normalizer are about
12,700 of them.

Two things put the design above the estimate. First, a queue entry must take
up to four hits in a cycle. Each entry compares its word with all four slots,
checks the room left in the pixel count for each slot, and selects which
slot's increment goes into each pixel field. Each step of depth adds about
5,800 cells to a partition with the second RTL (6,700 with the first), about
1,450 per bank entry, of which only 137 are the entry's own flops. Second,
the normalizer forms the full product, because the specified rounding
depends on the carry out of every low bit, and its multipliers alone are
close to the whole top estimate. At depth 5 the second RTL's estimate gives
4 x 42,121 + 32,781 = 201,265 cells, 1.9 times the specification's figure.

``QUEUE_DEPTH`` is set to come nearest the planned size, but never below the
smallest depth with no drop. That depth is 5, and every allowed depth is
already above 23,000 cells, so ``QUEUE_DEPTH`` is 5.

Floorplan
---------

Outline and columns
~~~~~~~~~~~~~~~~~~~

From west to east the die holds the front end column, the four partitions in
one row with a channel between neighbours, and the normalizer column. A 12 um
strip runs along the north edge and another along the south edge, above and
below the partitions. Positions step in 0.432 um, a common multiple of the
site and the M3 and M5 pitches, so the channels are 11.664 um, the 12 um limit
rounded down to that step.

The first layouts kept the partition 172.8 um tall (640 rows) and sized its
width from the cell area. With about twice the planned cells that made the
partition 112.3 um wide and the die 554.688 x 201.120 um, 2.76 to 1, where the
requirements ask for about twice as wide as tall. At the freeze the partition
was therefore made taller and narrower at about the same area. Its core is
768 rows (207.36 um), 2.16 um inside the die edges north and south and
0.864 um east and west, and the die width is fixed at 94.176 um (218 steps of
0.432 um). With 2.16 um margins on every edge no shape reaches 54% inside the
area goal, so the east and west margins stay at 0.864 um.

=======================  ===============================================  ==============  ==============
Figure                   Formula                                          r10             freeze outline
=======================  ===============================================  ==============  ==============
partition cell area A_p  synthesis, after the scan swap                   6,398 um2       6,398 um2
partition core           rows x 0.27 um high                              W x 172.80 um   92.448 x 207.36 um
partition die            core + margins                                   112.320 x       94.176 x
                                                                          177.120 um      211.680 um
free area A_f            core less macros and keep-outs                   12,884 um2      12,464 um2
utilization              (A_p + taps) / A_f                               50.2% (54.6%    52.2% (r15)
                                                                          placed)
partition die area       width x height                                   19,894 um2      19,935 um2
die width                30.24 + 4 W_p + 3 x 11.664 + 40.176 um,          554.688 um      482.112 um
                         rounded up
die height               partition height + 2 x 12 um                     201.120 um      235.680 um
die area                 width x height                                   111,559 um2     113,624 um2
aspect ratio             width / height                                   2.76            2.05
=======================  ===============================================  ==============  ==============

The free area excludes the two macro columns with their keep-outs,
2 x (16.72 + 2.16) um wide and 2 x 84.0 + 4 x 2.4 um tall. The utilization
target applies to the scan netlist as it enters placement, taps included, and
the layout's own figure, with the repair, tree and hold cells that come later,
is reported beside it. The sign-off goals are a partition of at most
20,300 um2, a top of at most 115,000 um2, and an aspect ratio between 1.8 and
2.2.

The front end column holds the lane port registers, the two delay-line macros
beside the lane pins, the integrators, the pixel map, the crossbar, the
readout sequencer and, at its north end, the register port, the bridge and
the control registers. The macros stand 4.32 um inside the core edge, so that
lane pins behind them can reach the logic over them on M6, and are mirrored
so that their pins face east into the column's logic. One sits just north of
the middle of the die and the other just south of it.

The normalizer column holds the four tables stacked along the east edge
(4 x 42.0 = 168 um), pins facing west into the logic, which holds the last
return register, the multipliers, the table request and read-data registers
and the ``pix_`` registers. The ``pix_`` pins reach the registers on M6 over
the tables. The top's macros have keep-outs of 2.16 um east and west and
1.08 um north and south.

Each channel holds the registers of the buses that cross it. The slot bus
and request registers sit at its north end and the return and status
registers at its south end, so a bus leaves its strip only for the height of
a register row.

Strips and channels
~~~~~~~~~~~~~~~~~~~

Top routing uses M1 to M7, and M7 is vertical. The partitions block M1 to M6,
so no horizontal top net can cross a partition, and the east-west buses run
in the strips on M4 and M6. The track count of a 12 um strip follows from the
routing pitches of the technology LEF.

=====  ==========  ==========  ================
Layer  Direction   Pitch (um)  Tracks in 12 um
=====  ==========  ==========  ================
M4     horizontal  0.048       250
M6     horizontal  0.064       187
Total                          437
=====  ==========  ==========  ================

The top's M6 supply straps, a 0.288 um pair every 5.4 um, take about 27 of
the M6 tracks in a strip, which leaves about 410. M2 is left to the cells.

The busiest section of the north strip lies west of ``u_part0``. It carries
the slot bus (144), the read request (13), the partitions' scan inputs (16),
the four registered copies of the core reset, ``scan_en`` and ``test_mode``,
179 nets or 44% of the free tracks. The south strip carries the return bus
(128 and the valid bit) east, and the partitions' scan outputs (16) and the
status west. The status totals are summed one channel at a time, so the strip
carries one running total of 22 bits (7 for drops, 14 for saturation and the
ready AND) instead of four partitions' 18 bits. Its busiest section, over
``u_part0``, holds about 167 nets, 41%.

Each channel holds about 157 register bits at the north end and 151 at the
south end, with the return merge, the status adders and the ready AND. Their
cell area has not been measured apart from the rest of the top.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The four macros of a partition stand in two columns of two, along its west and
east core edges. The 84.0 um macros leave 4.8 um between the two of a column,
which the 2.4 um keep-outs north and south of each macro fill. Toward the
strip the keep-out is 2.16 um. The east column is placed R0 and the west
column mirrored (MY), so the pins of all four macros face a central logic
strip, and each bank's pipeline sits beside the pins of its macro.

Each column is centred on the core's height, which leaves 17.28 um of rows
beyond each end of it. With both macros of a column pushed to one end, a bank
at the other end would have only its half of the strip beside its macro, about
2,170 um2 for 1,540 um2 of logic or 71% locally. Centred, every bank has rows
beside and beyond its macro at about 52%, and the bands at the north and south
ends hold the input and output registers next to the pins.

Partition utilization is cell area, taps included and fill excluded, over the
core area less the macros and their keep-outs, and its target is 54%. After
placement r03 reached 58.3%, because timing repair added 16.6% to the cell
area where the floorplan allowed 4%. Up to r13 the strip width was sized with
a growth factor for that repair, which brought the placed partition to 54.7%
(r07) and 54.6% (r10). Since the freeze the outline is fixed, the target holds
the scan netlist as it enters placement, and the placed and final figures are
reported beside it.

The partition's inputs are on its north edge and its outputs on its south
edge, on M3 and M5 over the logic strip, with the clock pin on M5 at the
middle of the north edge. That puts 167 pins on the north edge (slot bus,
request, scan inputs, test and reset pins, ``part_id`` and the clock) and 151
on the south edge. Over a strip of about 55 um they stand about 0.65 um apart
on each layer. The supply pins are on M6.

Pins of the top
~~~~~~~~~~~~~~~

=====  ==================================================  =====  ======
Edge   Pins                                                Count  Layers
=====  ==================================================  =====  ======
west   ``lane_``                                           228    M4, M6
east   ``pix_``                                            66     M4, M6
north  ``cfg_``, ``ctl_``, ``scan_``, ``test_mode``,       127    M3, M5
       resets and ``clk_cfg``, above the front end and
       the first channel
north  ``clk_core``, at the middle                         1      M5
=====  ==================================================  =====  ======

Clocking
--------

``clk_core`` enters on the north edge near the middle, where a BUFx24 root
buffer drives two trunks along the north strip. The trunks are chains of
BUFx12f buffers at most 100 um apart, which stop over each partition's clock
pin and over the middle of each column and channel. The flow finds these
positions from the placed partitions and the core. ``clk_cfg`` clocks only the
cfg side of the bridge and its synchronizers, next to its pin, and the tree
builder builds its small tree whole.

The early trunk drives each partition's clock pin directly, so that the
partition's own insertion delay brings its registers level with the top's. We
take that delay from the partition's timing view, as the latency of its latest
register, and the tree stage stops if the view was written before the
partition's tree was built. The late trunk serves the top's registers. At each
tap a spine runs down the channel or column to the bands that hold registers,
the north strip, the partition row and the south strip. A leaf root stands in
the middle of each group of registers, and a group is split wherever two
registers lie more than 40 um apart. The tree builder builds only the trees
below these leaf roots. The first routed top, whose whole tree came from the
tree builder, spread its registers over 311 ps, because upper levels in one
channel drove leaves 300 um away (r12).

A clock gate stands on the late trunk at the tap that gives the shortest path
from the clock pin to its farthest register, and a buffer beside the gate
drives a gated trunk of its own to the taps it serves. Chains of BUFx4 bring
every leaf's mean register latency, and every partition's latest register, to
a common insertion delay at both SS and FF. A chain ahead of the late trunk, a
gate or a spine takes what all the leaves below it need, and the leaf roots and
partition pins take the rest. Each top memory has a buffer beside its clock
pin, fed from the early trunk, and each branch is lengthened until the hold
slack at its memories' inputs, with no hold buffer, is between 15 and 35 ps.
The reciprocal tables then clock about 165 ps ahead of the registers at SS, and
the register-to-table setup pays for that.

On the freeze outline with the earlier partition views, on placement wires
(estimates), the tree gave these figures.

=====================================================  ===============  ===============
figure at the tree stage                               SS               FF
=====================================================  ===============  ===============
``clk_core`` register insertion, min / mean / max      559 / 585 /      341 / 361 /
                                                       605 ps           380 ps
worst port register from the mean                      19.6 ps          19.2 ps
worst register clock-pin transition                    40.7 ps          29.1 ps
hold buffers after the stage's repair                  2.3% of cell     (both corners)
                                                       area
=====================================================  ===============  ===============

Inside a partition the four macro clock pins are on an early branch taken off
near the partition clock pin, ahead of the register tree. The reason is hold
at the macro inputs, which is 50 ps in the macro's model, and the B stepping
raises the hold uncertainty from 5 to 10 ps. We size the branch at the fast
corner because buffer delays in this kit are about twice as long at SS as at
FF, so an offset sized at SS to 50 ps would leave about 27 ps at FF and little
hold margin after the B stepping. The flow measures the hold slack at the
macro inputs at FF, with no hold buffer on them, and lengthens the branch one
buffer at a time while that slack is above 35 ps. It stops with an error if a
buffer takes the slack below 15 ps, which leaves the B stepping's 5 ps, the
4 to 6 ps that flat timing reads below a block's own, and a few picoseconds
for routing. One buffer moves the slack by about 10 ps at FF. On the first
tree the slack was 60 ps with no delay buffer, and three buffers brought it
to 31 ps (r10).

The offset costs setup on paths from registers into the macros. Most of them
keep about 650 ps, but the select, clear and increment registers of the
accumulate also launch into ``wd_in`` through the adds, so they pay the offset
in full. That is why the selects are copied. The read data itself starts and
ends at the macro clock pin and sees none of the offset, and paths from the
macros into registers gain it.

The partition registers ``rst_core`` once more before it reaches any unit.
The clock gates sit near the root of the tree, about 150 ps ahead of the
registers, and the reset enters each gate's enable, so a reset straight from
the port missed setup at the gates by 132 ps (r09).

Power grid and IR drop
----------------------

Each partition has M1 and M2 followpins, and straps on M5 (0.12 um) and M6
(0.288 um) in VDD and VSS pairs every 5.4 um. The M5 pairs are offset so that
one pair stands just inside each edge of the logic strip, because a clock
buffer at the end of a strip row, 3 um from the nearest pair, dropped 0.63%
on the r13 layout. Each edge pair stands 0.12 um clear of the macro keep-out.
On the keep-out's edge, pdngen left out the vias of every rail that shares an
M4 track with a macro pin (225 of 385 on the west VSS strap), and the memory
clock leaf buffer on such a rail dropped 0.51% on VSS against 0.39% on VDD
(r19). The M5 straps also run over the macros to reach their M4
supply stripes. The partition's supply pins are on M6. The top has the same
rails and M5 and M6 straps for its own cells, with an extra M5 pair inside
each row end beside a keep-out, M7 straps (0.544 um every 10.8 um) over the
whole die joined to the partitions' M6 pins, and an M8 and M9 mesh of 2.0 um
straps every 7.2 um, the widest the technology allows. The top has no supply
pins. It is fed on M9 at bumps on a 45 um square grid centred on the die,
alternating VDD and VSS, and each bump feeds the M9 straps of its supply
under a 16 um pad at points 2 um apart.

Two via arrays are set by hand. The M6 to M7 vias use a cut pitch of
0.078 um, because the stock arrays stand 34 nm apart, under the deck's 45 nm.
The M8 to M9 vias use 0.114 um, because the stock arrays fail the GDS wire
check.

The static drop limit is 3% per rail, 21 mV of the 0.70 V supply at the
typical corner. Drops of the two levels add, so we split it 0.5% (3.5 mV)
inside a partition, which is fed over its M6 pins, and 2.5% (17.5 mV) at the
top. The top takes the larger share because its current crosses the whole mesh
from the feed points, while a partition's only crosses its straps.

The first drops were measured on the r13 layouts with sign-off's workload
at the typical corner. The top figures count the partitions at their own
45.4 mW, which sign-off takes from the partition's run.

===========  =============  ===========  ========================  =========================
Level        Power          Limit        Drop on the r13 grid      Drop on this grid
===========  =============  ===========  ========================  =========================
partition    45.4 mW        0.5%         0.63% VDD, 0.61% VSS      0.35% VDD, 0.39% VSS
                                                                   (r21 sign-off, 45.8 mW)
top          58.7 mW        2.5%         4.23% VDD, 3.77% VSS      1.75% VDD, 1.93% VSS
             and 4 x 45.4                                          (r24 sign-off, partitions
                                                                   at 45.8 mW)
===========  =============  ===========  ========================  =========================

On the r13 grid the top's drop sat where no bump reached: the front end with
its delay-line macros west of the first bump column, and the normalizer east
of the last. The denser M8 and M9 mesh took most of it, and the bump array now
covers the whole die. The estimate for this grid comes from the flow's own
drop analysis on the placed top of the freeze outline, with the r13 power
spread over its cells, and the same method gave sign-off's figure exactly on
the r13 layout. Its worst node is the lower delay-line macro.

Timing budgets
--------------

The clock is 952 ps with 30 ps setup and 5 ps hold uncertainty, 5% OCV on
cells and nets and 10% on the macros.

======================================  ================================================
Path                                    Budget
======================================  ================================================
accumulate loop (macro to macro)        952 - 240 clock to read data (218 x 1.1)
                                        - 55 setup (50 x 1.1) - 30 = 627 ps, of which
                                        about 600 ps for the adds, the count check
                                        and the write-data select
register to macro                       about 650 ps after the 130 ps macro offset
partition input and output              55% of the period, 524 ps, outside on each
                                        side, 398 ps inside less setup
``lane_`` and ``ctl_`` inputs           380 ps outside, 542 ps to the port register
``pix_`` and ``ctl_`` outputs           430 ps outside, 492 ps from the port register
``cfg_`` inputs and outputs             2.0 ns outside of 4.0 ns
``scan_``                               3.0 ns outside of 10 ns, ``scan_en`` 7 ns
bridge crossings                        one ``clk_core`` period, no hold check
======================================  ================================================

The accumulate loop is the critical path of the design. If it took two
cycles, each write would no longer follow its read and the bank would lose a
third of its rate. Inside a partition the inputs and outputs are registered at
its edge, so the 55% outside leaves room for a channel register and its wire.
The crossbar merge and the multiplier come next, and both are pipelined as
above. SLVT cells, at most 28% of the cells, go first to the accumulate loop.

Setup after placement, at SS with estimated wires and ideal clocks:

=====  ============================================  ========
Run    Design                                        WNS (ps)
=====  ============================================  ========
r01    ``sib_part``, depth 8, first RTL              -903.1
r03    ``sib_part``, depth 5, first RTL              -153.5
r04    ``sib_part``, depth 5, second RTL             -20.2
r02    ``sib_top``, first RTL                        -124.3
r05    ``sib_top``, reset tree, on the r04 view      +1.8
=====  ============================================  ========

In r03 the accumulate loop and slot insertion failed. The second partition
RTL pipelines slot placement and leaves only the adds and the saturation
select behind the read data, and the accumulate module is kept whole in
synthesis so that its adders are mapped for speed. In r04 the last 20 ps lie
between one bank's placement select and the entry sums of another bank. The
top's failing paths in r02 crossed the die, and the top RTL now registers them
along the way (the table request and read data, the status totals, the ready
AND, and the core reset through a tree of registers, r05).

ECO readiness
-------------

The B stepping raises hold uncertainty to 10 ps and tightens the maximum data
transition to 110 ps, with the clock tree, macros, pins and outline frozen,
and at most 4% of the standard cells moved per level. At the present counts
that is about 2,400 cells in a partition and 1,600 at the top. The 110 ps is
set as a limit on data paths (``set_max_transition -data_path`` on every
clock), but once clocks are propagated the timer applies a data-path limit to
the pins of the clock tree as well, and a clock-path limit to none (tested on
the r21 partition). With the tree frozen, the B stepping therefore needs a
base tree whose pins meet 110 ps at every corner. The r20 partition's tree
does not: 10 of its pins read 110 to 144 ps (the own clock-path check's 143.9
ps at SS), so its B stepping cannot pass ``electrical`` until the base tree is
built to that limit. Those pins are the inputs of the leaf buffers, where the
tree builder's last H-tree level drives 10 to 13 of them from one BUFx24 over
46 to 95 um, and the root buffer, 103 um from the port. Their transition is
set by the wire: the routed tree extracts at about 50 ohm/um, where the tree
builder times M5 at 19, so it reads about half of it at placement. Repeaters on
the long wires (``repair_clock_nets``) added stages to some branches only and
spread the registers' insertion delay over 114 ps at SS against 48 ps (r25, its
first tree, stopped at global route). The tree stage therefore splits each
such net's loads into groups of at most 20 um and gives each group a copy of
the net's driver, fed from the driver's own input net and placed half way from
the driver to the group's centre, so that every branch keeps its number of
stages; the port's net to the root buffer, which every register shares, gets
one repeater half way. On the r21 placement, with the wire timed at the
platform's clock estimate (51.4 ohm/um, which the extraction matches on the
worst nets), the worst tree input fell from 173 to 109 ps and the spread stayed
at 48 ps. The base is
built with data slew repaired to about 100 ps on global-route estimates and
with free sites spread through the core at 54% utilization, so that hold and
slew fixes can go in place. Routed and extracted, 40 data nets of the r20
partition read 110 to 129 ps under the B limit: long nets whose wire, not
their driver, sets the transition. The early macro branch already covers
macro hold at 10 ps uncertainty, so the ECO's hold fixes fall on register
paths. The ECO is a script on the frozen database, and each ECO netlist is
proved equivalent to the frozen RTL.

The post-route ECO (``flow/scripts/eco.tcl``, part of ``make layout``) works
on the routed database with the detailed-route stage's own extraction, read
into both scenes, and reads the constraints again once the extraction is in,
so that the port budgets count from the register at the extracted mean
arrival, as sign-off's do. Every wire is held off its net while the repairs
run and put back after them: ``repair_timing``'s threshold-voltage swaps
took the wires off every net of the cells they swapped (r20). It repairs in
these steps, each only where the one before left a miss:

1. Threshold-voltage swaps for setup (``repair_timing -sequence vt_swap``)
   to a 5 ps margin, for what remains between the flow's and sign-off's
   port budgets (the flow times both corners in one session, sign-off one a
   run). A swapped cell keeps its footprint, pins and wires, so nothing is
   routed again. On the r20 partition 52 swaps took setup from -2.0 ps to
   +2.9 ps, routed and extracted, with no new cell. ``repair_timing``
   estimates every net at a cell it swaps from placement, so the extraction
   is read again after the swaps: on the r27 top the swaps read +5.7 ps on
   those estimates and -79.6 ps on the extraction (r29).
2. Repeaters: along the line from driver to port for outputs over the
   transition limit, and one half way to the far loads of each data net
   over it. ``repair_design`` judges by the placement estimate, on which
   those nets meet the limit, so it changes nothing there.
3. Long wires: each net on a path that misses setup whose wire alone takes
   over 100 ps gets ``repair_design``'s net repair with wires of at most
   60 um. On the r27 top, the read data of the reciprocal table whose scale
   unit was placed in the south strip had 62 loads up to 152 um from the
   macro pin and 325 ps of wire, which the placement estimate put at about
   230 ps, so the repair with new cells sized one gate and left it (r29,
   -65.9 ps once routed). Two such nets got 3 and 4 buffers, and the ECO
   routed to +7.0 ps (r31).
4. Slower threshold voltages for hold, cell by cell back from each endpoint
   under the hold margin, kept only where the endpoint gains and no setup
   or slew check is lost.
5. Setup and hold repair with new and resized cells.

Each round of these steps is routed and extracted, and another round
follows on the new extraction while a slew, setup or hold violation
remains, up to three rounds. The top's B stepping needed two: its first
round left 53 pins at up to 143 ps against 110 ps on the nets that the
long-wire buffers drive, and the second put repeaters on 6 nets and routed
to none (r32).

New cells are legalized around the others, which stay where they are, and
their nets are routed by the detailed router. The router cannot be bounded to
a region: each of its passes sweeps the whole block. On a routed block read
back from its database it marked the clock root nets' double spacing to rails
and other nets across the whole block and could not clear it (the r22 top: 92
of 104 markers after two passes, beside 3 shorts on the new nets; the r20
partition: 1,011 after the first pass). Sign-off's rule deck holds these nets
to the LEF's spacing, so the ECO takes their rule off them for its route,
leaving their wires as they are; the top's 19 new nets then routed to 0
markers in 4 passes, and the partition's 81 (B stepping) in 5. The ECO runs
at most 7 passes, writes the router's markers out, and leaves the layout to
sign-off's ``drc`` and ``lvs`` checks. The ECO does not extract the database
in its own session before routing: r12 did, and its router then read 10^5 to
10^6 markers.

Stepping C
----------

After release 1.0 the block takes one functional change as a third stepping,
C, built on the B stepping and keeping its values: 10 ps of hold uncertainty
and 110 ps of data transition, every other target as in the base. The A and B
steppings stay as released: their stage keys, databases and sign-off are
unchanged, and ``make signoff`` still rebuilds them.

The change
~~~~~~~~~~

A pixel with no hits is sent as a programmable no-data value instead of 0, so
that the stitcher can tell an unvisited pixel from a dark one. The value is
the 16-bit register NODATA at address 0x038 (word 0x00E, the first free word
after SATURATED_DWELLS), in ``clk_core``, cleared by the core reset and kept
through a reset of the register port alone. It is written and read through
the register port. With NODATA at 0 the block behaves exactly as the B
stepping, and ``pix_data`` stays 0 while no word is valid. A zero count
implies a zero sum, so the normalizer's result for such a pixel is already 0,
and the change is one term at each ``pix_data`` register input: the B input
ORed with NODATA where the pipeline's zero-count flag at the multiplier's last
stage and the word's valid (``rounded_valid``, outside reset) are set. The C
RTL carries that flag beside the unchanged scale units; it equals each scale
unit's own ``product_zero`` register, which the ECO uses.

Where the register sits
~~~~~~~~~~~~~~~~~~~~~~~

NODATA sits beside the reciprocal tables at the east edge, not in the register
block in the north-west corner, about 630 um away. It is reached over the
tables' registered request and read-data path, which carries only an 8-bit
table address, so the request gains one select bit, ``table_nodata``. The
register block decodes word 0x00E as part of the table window (so the wait
for a readout, the completion and the read-data capture serve it unchanged)
and registers the select bit with the other request fields; the normalizer registers it again
in its request register. Without the select bit a write of 0xFFFF to NODATA
would arrive as table address 14 and set R[14] in all four tables (design
review, C1). The tables' write enable is blocked for a NODATA access inside
the normalizer's request register (``request_write`` takes
``table_write && !table_nodata``), so no gate stands in front of the macro
pins, and a NODATA write is carried by a register of its own beside it. The
read data register beside the tables takes NODATA, zero-extended, in place of
table 0's data for a NODATA read. Like a table access, an access to NODATA
waits while a readout runs, so the value is constant through every readout,
and the path from the register to the pixel registers needs no exception. The
new flops are clocked from the ungated ``clk_core`` leaf that clocks the
normalizer's request registers, not from the normalizer's gated clock, which
is off outside readouts and resets (C5).

The C RTL
~~~~~~~~~

The C RTL lies in ``rtl_c/``: the three files of the top level that change
(``sib_registers``, ``sib_normalizer`` and ``sib_top``, which only carries the
select bit between them). Every other file is the released RTL under ``rtl/``;
``designs/sib_top_c.json`` lists the set. No file under ``rtl/`` changes.

How it is built
~~~~~~~~~~~~~~~

C changes only the top's logic. It is a scripted ECO stage on a copy of the B
stepping's routed top database: the C RTL is synthesized; the new register,
the select bit's registers and decode, the write-enable block inside the
normalizer's request register, the read-data select and the 64 pixel-input
terms are copied into the database, register names matching, and nothing else
of the B logic is replaced (C2). The new cells are placed in free sites near
their loads with no start cell moved, and only the touched nets are routed.
The B stepping's repair rounds (``flow/scripts/eco.tcl``, at most three) then
run on the extraction for setup, hold at 10 ps and transition. The new flops
are scan flops stitched into the nearest top chain, so scan stays full (C3).
The select bit's net crosses about 630 um of the north strip and is buffered
like the other request bits, to 110 ps. Clock tree, macros, pins, pin order
and outline stay frozen, and the new flops are named, with their reason, among
the frozen check's exceptions. The partitions keep their B logic.

Keeping A and B as released
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both level SDC files accept only the A and B steppings, ``flow/run.sh``
hashes all of ``rtl/`` into synthesis and every non-stage file of
``flow/scripts`` and the level's folder into every later stage, so naming a
stepping C in either would rebuild A and B from synthesis (C4). C therefore
runs its flow and sign-off modes with ``SIB_STEPPING=B``, since it keeps B's
values, and is told apart by its build folder (``build/flow/sib_part_c``,
``build/flow/sib_top_c``) and configuration (``signoff/sib_part_c.toml``,
``signoff/sib_top_c.toml``). Its RTL is in ``rtl_c/`` and its scripts are
files of a stage ``ceco`` that comes after every A and B stage, which no A or
B key reads. A ``make signoff`` after the change reads every A and B stage up
to date.

Spares
~~~~~~

Since C opens all layers, it also places spare cells for later metal-only
fixes at both levels: about 1% of each level's cells, in clusters of two
inverters, a two-input NAND, a two-input NOR, an AND-OR (AO21), a buffer and
a scan flop, on a grid that leaves every standard cell within about 25 um of
a cluster, denser in the front end, the channel registers and the normalizer.
The grid's pitch is the one whose cluster count comes nearest 1% while every
cell stays within reach, and the dense regions take 0.7 of it. In the
partition that gives 1% at a pitch of about 15 um. At the top the cells lie in
narrow strips and channels around the partitions, so the reach decides: on a
placed top the widest pitch that keeps every cell within 25 um (35 um, 24.5 um
in the dense regions) gave 99 clusters, 2.2% of its cells.
Each cluster has a tie-low cell that ties its gates' inputs; the gates are
dont_touch. Spare flops have data, scan enable, scan input and clock tied,
are on no chain, and carry the prefix ``spare_``, which the project's scan
check accepts with that reason. The partition's spares are added by the same
kind of stage on a copy of its B database, and its views are written again
for the top. A metal-only fix later connects a spare's inputs and output in
place of its ties and keeps every base layer.

Verification
------------

The specification and the reference model come before the RTL. The reference
model generates the trajectory and the expected results, and the self-checking
testbench is written from the interface document. Its runs are
``test=workload`` (the sustained trajectory with readouts, which gives the
throughput figures and the activity for power), ``test=map``,
``test=delay``, ``test=dwell``, ``test=saturate``, ``test=regs``,
``test=readout``, ``test=queue``, ``test=reset_core``, ``test=reset_cfg`` and
``test=reset_both``. For the C stepping the bench is compiled with
``SIB_STEPPING_C`` defined, and one more run, ``test=nodata``, checks NODATA
in five parts (the bench's twelve-run bound leaves room for one): NODATA
written and read back, then R[14] read back (C1); a readout with pixels of
every count, zero included, at a non-zero NODATA; NODATA at 0 against the B
behaviour; a NODATA write issued during a readout, completed after it, the
readout sent with the old value; and a core reset that clears NODATA while a
register port reset keeps it. CI runs it with every other run on the C
RTL, beside every run on the released RTL. The workload run prints these figures on the RTL.

==========================  ========  =====
Figure                      RTL       Limit
==========================  ========  =====
trajectory_dwells           160000
dropped_dwells              0         0
dwells_per_cycle            4.0000    4
readout_latency_cycles      12        14
readout_gap_cycles          0         0
==========================  ========  =====

``test=saturate`` first sends 300 or 600 dwells to each of five pixels, at
least one in each partition, so that every partition discards dwells at the
count limit. The tile is read out, and SATURATED_DWELLS must have grown by the
dwells sent less the counts that the five pixels hold, which checks each
partition's term of the saturation total along the south strip.

``test=queue`` drives four new words into one bank at once and then merges
every lane into pixels of the entries still waiting, for 20 rounds in each of
the 16 banks, so that each slot's merge meets every queue position. It then
sends dwells of 18 samples near full scale, clamped to 65535 each, three or
four to a slot, which gives slot sums above 2^17. The tile is read out and
compared with the bench's own model of the front end, and the six counters
with theirs.

The partition's bench of its own (``sib_part_tb``) drives the slot bus and the
read requests directly, and is the partition level's main bench, which is the
one a release counts. Its ``test=workload`` run replays partition 0's inputs
from the system testbench's workload run, cycle by cycle, and checks every
output against the bench's own reference of the four banks, so that the
partition's power, IR drop and gate simulations keep the workload's activity.
The system testbench stays the partition's extra bench and the top's main
bench. With the system testbench alone the partition's draw is caught 25 of
30 over all modules (26 required) and 20 of 20 in control logic (a sign-off
mutant run of the partition without the partition bench, once ``test=queue``
was added; 23 of 30 before). These five
are not reached from the top's ports:

* bit 2 of a queue entry's count on the slot 3 pixel 0 path. A count of four
  comes only from four lanes on one pixel, and then the crossbar leaves every
  slot with the same pixel field, so that path never carries it.
* the youngest-entry select (``below_moved[2]``) and the tail update of a bank
  queue. Both matter only when two waiting entries hold the same word, which
  needs a pixel count of about 252 in one entry. At the top a bank takes an
  entry at least every second cycle, so an entry waits about 30 cycles and
  collects about 120 at most.
* the lost reset of a bank pipeline's ``saturated`` flag. The flag is loaded
  again every cycle, and the top's shortest reset (32 ns) holds the counter
  that reads it in reset for many cycles after.
* bit 4 of the first three slots' partial drop count, which is at most 12.

The partition bench reaches the first three, since it drives the slot fields
directly, holds read requests on one bank every other cycle and applies a
one-cycle reset, none of which the top does. The fourth survives both
benches. The partition bench alone catches 29 of 30 and 20 of 20, with 100%
of lines and branches (r34). The sign-off
runs of both levels give the mutant figures with both benches, and the runs
of the testbench on the synthesized and final netlists (see the run records).

The Murphi models are described under Register port and bridge. Short scripts
of the project check utilization, channel width, SLVT share and hold-buffer
area on the layout, and run the scan shift, the four-state reset simulation
and flat timing across the hierarchy.
