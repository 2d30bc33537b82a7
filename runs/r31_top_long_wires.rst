r29 to r32: the top's ECO on the extraction, and its long wires buffered
========================================================================

The r27 top missed setup by 79.6 ps at SS on one net, the east reciprocal
table's read data bit 11 (``u_normalizer.gen_scale[0].u_scale.reciprocal[11]``).
The scale unit that reads table 0 was placed in the south strip below the
partitions, so the net's 62 loads lie up to 152 um west of the macro pin,
between x = 319 and 454 um. On the extraction the net holds
37.4 fF of wire and 8.6 kOhm from the pin to its farthest load, an Elmore delay
of 336 ps (325 ps on the timer's wire arc, 339.5 ps with the derate). Its
placement estimate gives about the same wire capacitance but about 230 ps.

Every run here starts from a copy of r27's routed database and runs only the
ECO, fill and views (8 threads), with the r25 partition's views.

The ECO judged on the extraction
--------------------------------

The r27 ECO read +5.7 ps after its threshold-voltage swaps. r29 read the
extraction into both scenes again after the swaps, and its session then read
-79.6 ps, the figure of the routed result. This confirms the cause given in
r27: ``repair_timing`` estimates every net at a cell that it swaps from
placement. A swap keeps pins and wires, so the extraction still fits every net,
and the ECO now reads it again after the swaps (4382c65).

With the miss in view, r29's repair with new and resized cells sized one gate
on the path and read +6.4 ps, again on the estimate of the net it changed.
Routed and extracted it read -65.9 ps.

Long wires
----------

r30 put one repeater on the net, half way to its far loads, as the B stepping's
data-net repeaters do. The far loads then read up to 300 ps of transition,
since they spread over 135 um, and the run was stopped before its routing
ended.

r31 (4382c65) finds, on every path that misses setup, each net whose wire
alone takes over 100 ps, and buffers it with repair_design's own net repair
with wires of at most 60 um. Two nets were found, bits 11 and 3 of table 0's
read data (401.4 and 351.4 ps on the pre-ECO extraction), and got 3 and 4
buffers. No other net qualified on a second pass.

=================================  ==============  ==============  ==============
figure at SS (flow, r27's route)   r27             r29             r31
=================================  ==============  ==============  ==============
setup in the ECO after the swaps   +5.7 ps         -79.6 ps        -79.6 ps
setup in the ECO before routing    +5.7 ps         +6.4 ps         +6.4 ps
setup routed after the ECO         -79.6 ps        -65.9 ps        +7.0 ps
hold at FF routed after the ECO    +3.9 ps         +3.9 ps         +3.8 ps
slew violations routed             0               0               0
cells added, resized               17, 0           17, 1           24, 0
=================================  ==============  ==============  ==============

The r31 ECO took 1,246 s, and its 34 new and changed nets routed to 0 markers.

Sign-off of the A stepping
--------------------------

``signoff run signoff/sib_top.toml`` on r31 with the r25 partition (lock
compared, 6 jobs, recorded) ends with SIGNOFF PASS, 29 checks
(``runs/r31/sib_top_signoff.txt``). A first run stopped at ``gatesim``,
``size`` and ``equiv``, since the copied build held no synthesis netlist; the
r27 build's netlist, from which r31's routed database comes, was copied in
and the whole run made again.

==============================  ==============================
figure at sign-off              r31
==============================  ==============================
setup, func, SS / TT / FF       +7.0 / +140.6 / +200.0 ps
setup, shift, SS / TT / FF      +693.9 / +783.7 / +832.5 ps
recovery, SS                    +274.1 ps
hold, SS / TT / FF              +35.8 / +21.5 / +3.8 ps
port skew, clk_core, SS         26.2 ps (at most 47.6)
clock-pin slew at TT            32.0 ps
worst data slew                 148.9 ps at FF (at most 150)
IR drop, VDD / VSS              1.75 / 1.93%
power on the workload           238.1 mW
==============================  ==============================

The worst data transition is at ``_33382_/A1``, a load of a long-wire buffer's
net, 1.1 ps under the limit at FF. The own checks pass
(``runs/r31/sib_top_own_checks.txt``): tree inputs at most 79.2 ps at SS,
hold buffers 5.70% of cell area, SLVT 1.37% at the top and 3.94% over all
levels, 20 scan chains shift through. Flat timing with the four r25
partitions meets every mode and corner (``runs/r31/flat_timing.txt``): func
setup +2.3 / +140.6 / +200.0 ps, inside a partition at SS, and hold +30.0 /
+21.1 / +3.8 ps.

The ECO run again at 40f715b on a fresh copy of r27's routed database made no
second round and gave r31's ECO database, final netlist, DEF, views and SPEF
(but its date) byte for byte.

The B stepping in rounds
------------------------

The B stepping's ECO at 4382c65 (r31 B, with the r28 partition's views) put
repeaters on the same 61 data nets and output ports as the r27 B ECO,
buffered the same two long wires, and routed to +5.5 ps at SS and +2.5 ps at FF, but left
53 pins over 110 ps, up to 143.3 ps. They are the loads of the long-wire
buffers' nets, which the placement estimate had put under the limit (for
example ``wire20303``, a BUFx12f driving 27 loads over 39 um). The net of
``place10451``, whose driver and load read 119 and 124 ps after the r27 B ECO,
was again within 2 ps of the limit or over it.

At 40f715b the ECO repairs in rounds: each round is routed and extracted, and
another follows on the new extraction while a violation remains. In r32 B the
second round put repeaters on 6 nets (the three long-wire buffers' nets among
them, and ``net10450`` of ``place10451``) and made 5 threshold-voltage
swaps. The ECO took 2,882 s in all, and both rounds routed to 0 markers.

=================================  ==================  ==================
B stepping, figure at SS (flow)    r31 B (one round)   r32 B (two rounds)
=================================  ==================  ==================
setup routed after the ECO         +5.5 ps             +5.4 ps
hold at FF (10 ps uncertainty)     +2.5 ps             +3.0 ps
pins over 110 ps                   53                  0
cells added                        93                  99
=================================  ==================  ==================

``signoff run signoff/sib_top_eco.toml`` on r32 B (A build r31, the r28
partition's views, recorded) ends with SIGNOFF PASS, 30 checks, ``frozen``
among them with no change to ports, logic, tree, pins, pin order or outline
and no cell moved (``runs/r32/sib_top_eco_signoff.txt``).

==============================  ==============================
figure at sign-off              r32 B
==============================  ==============================
setup, func, SS / TT / FF       +5.4 / +138.0 / +198.1 ps
setup, shift, SS                +694.0 ps
hold (10 ps), SS / TT / FF      +30.9 / +16.4 / +3.0 ps
worst data slew                 107.8 ps at SS (at most 110)
port skew, clk_core, SS         26.2 ps
IR drop, VDD / VSS              1.75 / 1.93%
power on the workload           238.7 mW
==============================  ==============================

The own checks pass on r32 B (``runs/r32/sib_top_b_own_checks.txt``), the
frozen macros and partitions among them, and flat timing of the B stepping
with the four r28 partitions meets every mode and corner
(``runs/r32/flat_timing_b.txt``): func setup +1.8 / +138.0 / +198.1 ps, hold
+25.0 / +16.1 / +3.0 ps with 10 ps of uncertainty.

The partitions
--------------

Neither partition ECO meets a miss after its swaps on the extraction (+2.2
ps), so neither the long-wire step nor a second round runs there. Each was
run again on a copy of r25's routed database and compared with r25 and r28:
the A stepping after the first change, at 4382c65 and at 40f715b, and the B
stepping at an earlier form of 4382c65 whose long-wire step differed only in
what it does once a miss is found, and at 40f715b. Each gave the same ECO
database, final netlist, DEF, LEF and Liberty views byte for byte, and the
same SPEF but its date.
