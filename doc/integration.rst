Pyrrhotite-SIB integration notes
================================

``sib_top`` is one sparse-scan image accumulator, and the inspection
processor places 16 of them. Four beamlet lanes enter on the west edge, and
the normalized 128 x 128 tile leaves on the east edge, four 16-bit pixels a
cycle. A register port on its own clock sets the block up. The block holds
four copies of the hardened partition ``sib_part`` and 22 SRAM macros.

These notes give what the chip team needs to place and connect the block.
What the ports and registers do is specified in the Pyrrhotite-SIB interface
document, and how the block is built in the Pyrrhotite-SIB plan.

Sign-off state
--------------

This is release 1.0. Both levels are signed off in both steppings by the
project's sign-off command, on the databases that ``make signoff`` rebuilt
from a fresh clone on an empty build folder (r33), each equal byte for byte
to the one signed off first:

==========  ========  ===============================  =================
Level       Stepping  Database                         Release run (r34)
==========  ========  ===============================  =================
sib_part    A         r25                              SIGNOFF PASS
sib_part    B         r28 (ECO on r25's routed copy)   SIGNOFF PASS
sib_top     A         r31, on r25's views              SIGNOFF PASS
sib_top     B         r32, on r28's views              SIGNOFF PASS
==========  ========  ===============================  =================

The C stepping exists as RTL and its tests only (see C stepping): it has not
been laid out, signed off or released, and has no row here.

Worst slack at sign-off (functional mode; hold with 5 ps of uncertainty in
the A stepping and 10 ps in the B stepping):

==========  ========  ==========  ==========  ==========  ==========
Level       Stepping  Setup SS    Setup FF    Hold SS     Hold FF
==========  ========  ==========  ==========  ==========  ==========
sib_part    A         +2.2 ps     +249.8 ps   +30.0 ps    +8.5 ps
sib_part    B         +1.8 ps     +245.0 ps   +25.0 ps    +4.2 ps
sib_top     A         +7.0 ps     +200.0 ps   +35.8 ps    +3.8 ps
sib_top     B         +5.4 ps     +198.1 ps   +30.9 ps    +3.0 ps
==========  ========  ==========  ==========  ==========  ==========

The limits are the specification's. Data transitions stay within 150 ps
(A; the top reaches 148.9 ps at FF) and 110 ps (B; 107.8 ps at the top,
108.0 ps in the partition).

Outline and pins
----------------

The die is 482.112 x 235.680 um (113,624 um2, 2.05 to 1), with partitions of
94.176 x 211.680 um. Signals use M1 to M7, and M8 and M9 carry only power.
The block has no supply pins. Its M8 and M9 mesh is meant to be fed from
bumps on a 45 um square grid centred on the die, alternating VDD and VSS.

=====  ====================================================  =====  ======
Edge   Ports                                                 Count  Layers
=====  ====================================================  =====  ======
west   ``lane_valid``, ``lane_sample``, ``lane_position``    228    M4, M6
east   ``pix_valid``, ``pix_sof``, ``pix_data``              66     M4, M6
north  ``cfg_``, ``ctl_`` and ``scan_`` ports,               127    M3, M5
       ``test_mode``, ``rst_core_n``, ``rst_cfg_n`` and
       ``clk_cfg``, within 42 um of the west end
north  ``clk_core``, at the middle                           1      M5
=====  ====================================================  =====  ======

Clocks and modes
----------------

============  =====================  ========  =====================================
Clock         Functional             Shift     Serves
============  =====================  ========  =====================================
``clk_core``  0.952 ns (1.05 GHz)    10 ns     lanes, tile stream, control, registers
``clk_cfg``   4.0 ns (250 MHz)       10 ns     register port
============  =====================  ========  =====================================

The two clocks are asynchronous to each other. In the functional mode
``test_mode`` and ``scan_en`` are held at 0. In the shift mode ``test_mode``
is 1, which opens every clock gate and holds the internal resets inactive.
There are 20 scan chains, 4 at the top and 4 in each partition.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted low. They may be asserted
asynchronously and are released synchronously inside the block. Each must
stay low for at least 32 ns with both clocks running, and both must be
asserted at power-up. Each can also be used alone, and the interface document
gives what a reset of one domain does to the other. After ``rst_core_n``
rises, the block clears its banks and raises ``ctl_ready`` 256 to 300 core
cycles later. Until then it discards lane data and ignores
``ctl_readout_start``.

Register port
-------------

The register port is a four-phase handshake in ``clk_cfg``. The master
drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, raises ``cfg_req`` and
holds them all until ``cfg_ack`` rises. ``cfg_rdata`` is valid while
``cfg_ack`` is high and 0 otherwise. The master then lowers ``cfg_req``, the
block lowers ``cfg_ack``, and the next request may start once ``cfg_ack`` is
seen low. With both domains out of reset, ``cfg_ack`` rises within 16
``clk_cfg`` cycles of the edge that captures ``cfg_req``, except that an
access to the reciprocal tables and, in the C stepping, an access to NODATA
wait while a readout runs.

Port budgets
------------

Every data input and output is registered at the boundary, with no logic
between the pin and the flop. The budgets below are the delays outside the
block, counted from the mean clock arrival at the port registers. The minimum
delay outside is 0 on every port. Inputs are timed as driven by a
``BUFx2_ASAP7_75t_R``.

==========================================  ============  ===========  ============  ============
Ports                                       Clock         Input delay  Output delay  Load outside
==========================================  ============  ===========  ============  ============
``lane_``                                   ``clk_core``  380 ps                     4 fF
``pix_``                                    ``clk_core``               430 ps        10 fF
``ctl_``                                    ``clk_core``  380 ps       430 ps        10 fF
``cfg_``                                    ``clk_cfg``   2.0 ns       2.0 ns        10 fF
``scan_in[3]``, ``scan_out[3]`` (shift)     ``clk_cfg``   3.0 ns       3.0 ns        10 fF
other ``scan_`` ports, ``scan_en`` (shift)  ``clk_core``  3.0 ns       3.0 ns        10 fF
==========================================  ============  ===========  ============  ============

``scan_en`` is not registered and reaches the scan flops within 7 ns of the
shift clock edge. The first word of a readout is loaded into the ``pix_``
registers 12 cycles after ``ctl_readout_start`` is captured (the stitcher
allows 14), and the other 4,095 words of the tile follow without a gap.

The partition's own budgets leave 55% of the 952 ps period outside it on each
side, 523.6 ps before its input registers and 523.6 ps after its output
registers, so that a channel register and its wire fit between two
partitions or between a partition and the top's logic. In shift mode each
side has 5.5 ns of the 10 ns period.

Clock insertion delay
---------------------

The clock trees are built and balanced in the block; the chip's tree drives
each ``clk_core`` and ``clk_cfg`` pin of ``sib_top``. The delays below are
from the sign-off of the routed databases with extracted parasitics (r31 and
r25 for the A stepping, r32 and r28 for the B stepping; the B stepping's
figures differ by under 0.3 ps).

``sib_part``'s clock pin, as its Liberty views give it (rising edge,
``min_clock_tree_path`` and ``max_clock_tree_path``):

=======  ======================  =====================  ===================
Corner   Shortest path to a      Longest path to a      Mean arrival at the
         register or macro       register or macro      partition's
                                                        registers
=======  ======================  =====================  ===================
SS       225.6 ps                359.8 ps               335.8 ps
TT       171.5 ps                280.0 ps               257.9 ps
FF       141.3 ps                235.7 ps               214.1 ps
=======  ======================  =====================  ===================

``sib_top``, from its clock ports to its own registers (mean arrival, as
sign-off measures the budgets' reference; skew over all of them 79.9 ps at
SS):

=======  ===================  ===================
Corner   ``clk_core``         ``clk_cfg``
=======  ===================  ===================
SS       576.3 ps             90.1 ps
TT       439.8 ps             67.9 ps
FF       362.3 ps             55.4 ps
=======  ===================  ===================

The top's tree balances each partition's clock pin against its own
registers with the insertion delay that the partition's views give. Flat
timing of the top with its four partitions, from both levels' sign-off
netlists and extractions, meets every mode and corner with no endpoint left
untimed (r31 and r32, again in r33).

Power and IR drop
-----------------

The block's rail budget of 3% of VDD is shared: 0.5% inside a partition and
2.5% in the top's grid from the bumps to the partitions' pins, with the rest
left to the chip. Static drops at sign-off, on the workload's average
current at TT, with the top fed from bumps on the 45 um grid:

==========  =============  =============  ===============================
Level       VDD drop       VSS drop       Power on the workload (TT)
==========  =============  =============  ===============================
sib_part    0.35% (limit   0.31%          45.9 mW, 35.9 mW of it in the
            0.5%)                         four bank macros
sib_top     1.75% (limit   1.93%          238.1 mW (A), 238.7 mW (B),
            2.5%)                         the partitions and SRAMs
                                          included
==========  =============  =============  ===============================

The partition's power was measured on the system workload's activity at
partition 0 (r25, 45.9 mW); the release runs measure it from the partition
bench's replay of the same inputs (r34, 45.96 mW A and 45.97 mW B). The SRAM macros' power comes from their
typical-only views, so the power figures are estimates.

Figures that rest on typical-only SRAM views
--------------------------------------------

The three SRAM macros (``fakeram_256x128``, ``fakeregfile_128x64``,
``fakeram7_256x32``) have a typical timing and power view only. Sign-off
times them at every corner on that view with a 10% early and late derate.
Every timing figure on a path through a macro is therefore an estimate:
the top's worst setup at SS (+7.0 ps, A; +5.4 ps, B) starts at a
reciprocal table's read data, the partition's macro input hold at FF, and the power of
both levels (the macros draw three quarters of it).

B stepping
----------

The B stepping takes the low-voltage aging guidance: the hold uncertainty
rises from 5 to 10 ps and the data transition limit falls from 150 to
110 ps (both in ``flow/sdc`` and the stand-alone SDC files of the B
stepping). It is a post-route ECO on a copy of each level's routed A
database, with the clock tree, ports, pins, outline and macros frozen:

==========  ===========  =============  ===========  ==============
Level       Cells added  Cells resized  Cells moved  Nets rerouted
==========  ===========  =============  ===========  ==============
sib_part    56           91             0 (0%)       603
sib_top     99           63             0 (0%)       244
==========  ===========  =============  ===========  ==============

The added cells are repeaters on data nets for transition and hold; the
resized ones are threshold-voltage swaps. No standard cell moved (limit 4%).
Figures are from the sign-off of the B databases (r28, r32).

C stepping
----------

The C stepping adds one register and keeps everything else of the B
stepping, its 10 ps of hold uncertainty and 110 ps of data transition
included. NODATA (0x038, bits [15:0], cleared by the core reset) is the value
sent for a pixel with no hits, in place of 0. At its reset value the block
behaves as the B stepping. Like a reciprocal table access, an access to
NODATA waits while a readout runs, so the value is the same in every word of
a readout.

Its RTL is in ``rtl_c/`` (the register block, the normalizer and the top file
that connects them; every other source is the released RTL), and it passes
the system testbench, whose ``test=nodata`` run checks the register. It has
not been laid out, signed off or released. The build holds it as an ECO on a
copy of each level's B database before fill (the ``ceco`` stage of
``flow/run.sh``, ``make stepping-c``), followed by the B stepping's repair
rounds, fill and views, with spare cells at both levels for later metal-only
fixes, and sign-off by ``signoff/sib_part_c.toml`` and
``signoff/sib_top_c.toml``; none of these has run on the design, so no C
figure, view or spare count is given here.

Partition views
---------------

The top is built and timed on the partition's abstract LEF and on one
Liberty timing model per corner. Each model is written in an OpenROAD session
of its own, with only that corner's libraries loaded, because with several
corners loaded the fast model takes the slow clock-to-output and hides hold
misses at the top. The models are written from the partition's SDC without
its ``set_driving_cell``, since the model would otherwise count the input
driver into every arc. The final views come from the routed partition with
extracted parasitics and a propagated clock, so the clock pin carries the
partition's insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``), which the top's clock tree balances against its own
registers.

Hand-off
--------

``make handoff`` collects the views of both levels of the A and B steppings
in ``build/handoff/a`` and ``build/handoff/b`` (none of them is committed);
it needs no C stage. ``make handoff-c`` would collect the C stepping's in
``build/handoff/c`` and has not run.

============  =======================================================
View          Contents
============  =======================================================
GDS           ``sib_top.gds`` with the partitions, and
              ``sib_part.gds``
LEF           abstracts ``sib_top.lef`` and ``sib_part.lef``
Liberty       ``sib_top`` and ``sib_part`` at the slow, typical and
              fast corners
netlist       Verilog of both levels after layout, scan stitched,
              with the physical-only cells (fill, taps, decaps)
SPEF          both levels, one file for every corner, each a copy of
              the one extraction, since the kit has one set of rules
SDC           ``LEVEL_MODE_CORNER.sdc`` for each level, mode
              (func, shift) and corner (slow, typical, fast):
              stand-alone constraints in ps and fF
============  =======================================================

The SDC files stand alone. Each is written with ``write_sdc`` from a timing
session of the hand-off's own netlist, extraction and the Liberty of its
corner alone, after reading the level's constraints with the mode and
stepping set (``scripts/handoff_sdc.sh``). The constraints in ``flow/sdc``
take the mode and stepping from the environment and count the port budgets
from the register whose clock arrival lies nearest the mean; in the written
files that is the clock pin of one named register, given as
``-reference_pin``, and every value is a number. That register differs
between corners, as it does in the sign-off's sessions, one a corner, hence
one file a corner. Release 1.0's hand-off had one file a level and mode,
written with the slow and fast corners loaded together; read back, it gave
the sign-off's worst setup and hold within 0.5 ps at the top and on every
register-to-register path, and five of the partition's port-path figures
1.4 to 2.6 ps off (r34). The files a corner have not yet been written from
the release databases or read back. Three session settings are
not part of an SDC and are needed to time as sign-off does: on-chip
variation analysis, recovery and removal checks, and clock gating checks.
For the shift mode, the kit's clock gate Liberty gives the rising clock edge
on an arc with the condition ``(ENA) + (!ENA * SE)``, which OpenSTA disables
once ``test_mode`` is held at 1, so that every gated register loses its
clock; sign-off and the read-back remove that condition in a copy of the
sequential library.

Rebuilding
----------

From a clean checkout, with the tools the README lists:

============================  ==============================================
Command                       What it builds
============================  ==============================================
``make layout``               both levels of the A stepping to GDS and views
``make stepping-b``           the B stepping's ECO of both levels on copies
                              of the routed A databases
``make handoff``              the A and B steppings, then their hand-off
                              views and stand-alone SDC files
``make signoff``              every stepping, ``signoff run`` on both levels
                              of each, the own checks and flat timing; every
                              A and B step ends before the first C step
``make release``              ``signoff run --release`` on the four A and B
                              configurations
``make handoff-check``        the A and B SDC files read back at SS and FF
                              against the sign-off's worst setup and hold
``make stepping-c``           the C stepping's ECO of both levels on copies
                              of the B databases; has not run
``make handoff-c``            the C stepping's hand-off; has not run
``make release-c``            the release bars of the two C
                              configurations; have not run
``make handoff-check-c``      the C SDC files read back; has not run
============================  ==============================================

Each stage is skipped while its inputs' content is unchanged, and the thread
counts are pinned, so a rebuild repeats the databases byte for byte (r33
compared them with ``cmp``). On an empty build folder the partition's stages
take about 4.4 hours (global and detailed route 3.5 of them), the top's about
2.6 hours beside the partition's B stepping and sign-offs, and ``make
signoff`` with the A and B steppings' sign-offs, own checks and flat timing
about 9 to 10 hours in all (r33, estimated from its stage times, since it ran
across several starts); its C steps come on top and have not run. The release bars take about 1.5 hours more: the partition's
two runs about 25 minutes side by side, the top's about 65 (r34).

