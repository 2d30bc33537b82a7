r33: make signoff from a fresh clone on an empty build folder
==============================================================

``make signoff THREADS=6`` (partition stages on 12 threads, the top's on 8)
from a fresh clone of main whose ``build`` is an empty cache folder. A working
session cannot keep a run alive for all of its stages, so the run was started
again from a fresh clone at each session, and every stage that had finished
kept its key and was read up to date:

* from 58d08be: synthesis through the clock tree of the partition (its
  global route was cut off by the end of the session);
* from ca21b2d: the partition's global and detailed route;
* from 8188ff3 (clone beside the specification's lock, so that sign-off's
  ``lock`` check compares it): the partition's ECO through views, its B
  stepping, both its sign-offs and the top's layout through views;
* from e0df214 (clone beside the lock): every layout stage above read up to
  date, then all steps after them, to the end. Between these commits only
  ``scripts/signoff.sh`` (the lanes, 6791423) and documents changed, and
  neither enters a stage's key.

Wall time by stage
------------------

Partition (12 threads; the times of the stages before the global route are
from the stage files' dates, since the first start's step log was written
over):

==================  ===========
stage               wall time
==================  ===========
synth               167 s
scan to pdn         32 s
global_place        503 s
detail_place        151 s
check               52 s
abstract (3 views)  38 s
cts                 1,665 s
global_route        5,879 s
detail_route        6,883 s
eco                 389 s
final               161 s
views (3 corners)   129 s
==================  ===========

The partition's stages add up to about 4.4 hours, 3.5 of them in global and
detailed route.

After the partition, in lanes side by side:

=====================================  ===========
step                                   wall time
=====================================  ===========
partition B ECO, fill and views        1,525 s
partition sign-off, A stepping         2,251 s (beside the B stepping's)
partition sign-off, B stepping         2,286 s
top: synth                             97 s
top: scan to pdn                       39 s
top: global_place                      454 s
top: detail_place, check               138 s
top: cts                               177 s
top: global_route                      2,433 s (beside the partition's
                                       ECO and sign-offs; r27's took
                                       1,544 s)
top: detail_route                      2,327 s
top: eco                               1,438 s (one round)
top: final                             140 s
top: views (3 corners)                 116 s
=====================================  ===========

Against the databases signed off before
---------------------------------------

Compared byte for byte with the builds of the earlier runs (``cmp``):

* partition: ``5_1_global_route.odb``, ``5_2_route.odb``, ``5_3_eco.odb``,
  ``6_final.odb``, the final netlist, the LEF and the three Liberty views are
  r25's; the SPEF differs only in its date line, and the GDS differs only in
  its structures' dates (KLayout's layout comparison finds the two equal);
* partition B stepping: ``6_final.odb``, the netlist, the LEF and the three
  Liberty views are r28's;
* top: ``2_1_scan.odb``, ``3_2_detail_place.odb``, ``4_1_cts.odb``,
  ``5_1_global_route.odb`` and ``5_2_route.odb`` are r27's, and
  ``5_3_eco.odb``, ``6_final.odb``, the final netlist, the LEF and the three
  Liberty views are r31's; the SPEF differs from r31's only in its date line.
  The ECO's one round added 24 cells and swapped 24 in threshold voltage, and
  its 34 nets routed to 0 router markers, as in r31.

Sign-off
--------

Both partition sign-offs compared the lock and end with SIGNOFF PASS
(``runs/r33/sib_part_signoff.txt``, ``runs/r33/sib_part_eco_signoff.txt``):

========================  ===========================  ===========================
figure at sign-off        A stepping                   B stepping
========================  ===========================  ===========================
verdict                   SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks
setup, func, SS / TT /    +2.2 / +196.2 / +249.8 ps    +1.8 / +196.5 / +251.1 ps
FF
hold, func, SS / TT / FF  +30.0 / +21.1 / +8.5 ps      +25.0 / +16.1 / +4.2 ps
                          (5 ps uncertainty)           (10 ps uncertainty)
setup, shift, SS / TT /   +1,504.7 / +2,318.5 /        +1,506.2 / +2,318.4 /
FF                        +2,770.5 ps                  +2,771.5 ps
hold, shift, SS / TT /    +30.0 / +20.6 / +8.5 ps      +25.0 / +15.6 / +4.2 ps
FF
IR drop                   0.35%                        0.35%
power on the workload     45.9 mW                      45.9 mW
cells moved               (none frozen)                0%
========================  ===========================  ===========================

The ``record`` check found every recorded figure within its bound of
``runs/signoff.csv`` in both runs.

The last start, to the end
--------------------------

From a fresh clone at e0df214 beside the lock, ``make signoff THREADS=6`` ran
from 08:23:56 to 12:35:45 (4 h 12 min) and ended ``47 passed, 0 failed``
(``runs/r33/make_signoff_steps.txt``). The layout steps read up to date in 1 to
4 s each. Then, in lanes:

=====================================  ===========
step                                   wall time
=====================================  ===========
partition sign-off, A stepping         2,715 s (beside the B stepping's)
partition sign-off, B stepping         2,776 s
top: B ECO, fill and views             2,831 s (two rounds)
top sign-off, A stepping               3,837 s (beside the B ECO)
top sign-off, B stepping               4,210 s
own checks and flat timing             the rest (12 flat runs of
                                       208 to 332 s, two at a time)
=====================================  ===========

The top's B ECO database (``5_3_eco.odb``), final database, netlist, LEF and
three Liberty views are r32's byte for byte (``cmp``). Every sign-off compared
the lock and its ``record`` check found each figure within its bound:

==========================  ==========================  ==========================
figure at sign-off          sib_top (A)                 sib_top_eco (B)
==========================  ==========================  ==========================
verdict                     SIGNOFF PASS, 30 checks     SIGNOFF PASS, 31 checks
setup, func, SS / TT / FF   +7.0 / +140.6 / +200.0 ps   +5.4 / +138.0 / +198.1 ps
hold, func, SS / TT / FF    +35.8 / +21.5 / +3.8 ps     +30.9 / +16.4 / +3.0 ps
                            (5 ps uncertainty)          (10 ps uncertainty)
recovery, SS                +274.1 ps                   +273.9 ps
IR drop VDD / VSS           1.75% / 1.93%               1.75% / 1.93%
power on the workload       238.1 mW                    238.7 mW
worst data transition       148.9 ps at FF (limit 150)  107.8 ps at SS (limit 110)
==========================  ==========================  ==========================

The partition's sign-offs gave the figures of the table above again. The top's
``levels`` check, N/A in the r31 run on its own, passes here with the
partition's sign-off beside it, so the top counts 30 checks (31 in the B
stepping with ``frozen``). Verdicts and figures are in
``runs/r33/sib_top_signoff.txt`` and ``runs/r33/sib_top_eco_signoff.txt``.

The own checks and flat timing (``runs/r33/own_checks.txt``) all passed:

* flat timing, A stepping (r31 top, r25 partitions): func setup +2.3 / +140.6
  / +200.0 ps and hold +30.0 / +21.1 / +3.8 ps at SS / TT / FF; shift setup
  +274.1 / +444.6 / +540.4 ps, hold +30.0 / +21.1 / +3.8 ps;
* flat timing, B stepping (r32 top, r28 partitions): func setup +1.8 / +138.0
  / +198.1 ps and hold +25.0 / +16.1 / +3.0 ps; shift setup +273.9 / +444.1 /
  +540.2 ps, hold +25.0 / +16.1 / +3.0 ps;
* utilization 64.2% on the partition's layout, 52.0% on its scan netlist, 27.3%
  on the top's; hold buffers 5.24% of cell area (partition), 5.70% (top);
  SLVT 4.39% (partition), 1.37% (top), 3.94% over all levels; worst clock
  transition 63.0 ps (partition) and 79.4 ps (top) against 150 ps; scan shift
  through every chain of both levels in both steppings; macros unmoved by
  both B ECOs.

A correction: the B stepping's setup at FF is +251.1 ps (0.25105 ns in r28's
report and in this run's); an earlier edit of this record and of r28's gave
+245.0 ps by a misreading.
