r25: the partition's clock tree built for the B stepping's 110 ps
=================================================================

The r21 partition's frozen tree keeps the B stepping from passing
``electrical``: once clocks are propagated the timer holds the tree's pins to
the 110 ps data-path limit too, and 10 pins read 110 to 144 ps at SS on the
sign-off extraction. All 10 are tree buffer inputs, on three nets where the
tree builder's last H-tree level drives 10 to 13 leaf buffers from one BUFx24
over 46 to 95 um, and on the port's 103 um net to the root buffer. Their
transition is set by the wire: it reads nearly the same at TT and FF, and on
those nets the extraction holds about 34 fF and 5.2 kohm.

Clock wire estimate
-------------------

The flow times clock wires at M5's resistance (19.3 ohm/um, 0.17 fF/um). On
the r21 final layout the placement estimate gave 72 ps where the extraction
gave 143.9 ps at the worst pin. Scaling the estimate's resistance, the worst
pins matched the extraction at about 2.5 to 2.75 times M5's, that is, the
platform's own clock estimate of 51.4 ohm/um, at 0.19 fF/um (143.9, 135.9,
121.8 ps extracted; 153, 173, 135 ps estimated at 51.4 ohm/um; the estimate
runs high on some other nets). That estimate is used below to judge trees
before routing; the flow's own stages keep M5's.

Trees tried on the r20 placement (probes, not layout runs)
----------------------------------------------------------

Each probe built the tree on the r20 placed database as the clock tree
stage does, up to the port buffer, and read every tree input's transition at
SS on the estimate above, and the registers' insertion delay spread. The
probe scripts were one-off sessions and are not kept in the repository; the
committed stage gives the last row again (see the r25 tree below).

==============================================  ==================  =========================
tree                                            worst tree input    register spread at SS
                                                (ps, 51.4 ohm/um)   (ps, M5 estimate)
==============================================  ==================  =========================
as built (r20)                                  173                 48.5
``configure_cts_characterization -max_slew``    173                 not read
75 or 90 ps, clock wire at 51.4 ohm/um
``-distance_between_buffers`` 30 / 20 um        173 / 173           not read
sink clusters of 30 um and 12 sinks             209                 not read
``repair_clock_nets`` 40 / 35 / 25 um           82 / under 80 /     not read (the r25 tree
after the tree                                  under 80            with it: 114)
driver copies per 20 um load group, half way,   109                 48.0
root repeater (the stage as committed)
==============================================  ==================  =========================

The tree builder's own options left the worst inputs where they were.
Repeaters after the tree met the transition, but they add stages to some
branches only: the first r25 tree (flow at 1146b00, repeaters on wires over
35 um at 51.4 ohm/um, 36 buffers on 18 nets) spread the registers' insertion
delay over 114 ps at SS against 47.9 ps in r20, and hold repair at the tree
stage stopped at -11.3 ps (RSZ-0064). That run was stopped at global route.

The committed stage (``flow/scripts/cts_split.tcl``, 1985804) splits each
tree net whose loads span more than 20 um, or lie more than 10 um from its
driver, into groups by bisection, and gives each group a copy of the driver
on the driver's own input net, half way from the driver to the group's
centre; a driver whose nearest group lies away from it moves half way to it.
Nets below clock gates and the root are left as built, and the port's net to
the root gets one BUFx12f half way (53.8 um from the port). Copies add no
stage, so the branches stay balanced.

The r25 partition
-----------------

The partition from synthesis at the current constraints (flow at b21d2f5,
12 threads) placed every instance exactly where r20 placed it. Its clock tree
stage at 1985804 split 13 nets with 20 driver copies and 8 moved drivers, then
repaired as before:

=============================================  ===============  ===============
figure at the tree stage                       r20              r25
=============================================  ===============  ===============
registers' insertion at SS, min / mean / max   284.3 / 308.7 /  292.8 / 315.1 /
                                               332.2 ps         337.8 ps
spread at SS / FF                              47.9 / 35.5 ps   45.0 / 31.5 ps
setup WNS after repair (SS)                    -0.8 ps          -1.0 ps
hold WNS after repair (FF)                     +9.9 ps          +9.9 ps
hold buffers                                   2,333 (2.25%)    2,193 (2.11%)
worst tree input, 51.4 ohm/um estimate         173 ps           109 ps (memory
                                                                branch trunk; 98
                                                                ps elsewhere)
=============================================  ===============  ===============

Global route (6,549 s, 12 threads; r20 took 5,487 s), on global-route
parasitics:

=============================================  ===============  ===============
figure after global route                      r20              r25
=============================================  ===============  ===============
setup WNS / TNS at SS                          -6.6 / -17.8 ps  -0.9 / -1.5 ps
hold WNS at FF                                 +19.7 ps         +18.8 ps
registers' spread at SS / FF                   69.3 / 57.3 ps   66.4 / 51.2 ps
overflow                                       0                0
wire length                                    550,003 um       548,426 um
=============================================  ===============  ===============

Detailed route, ECO and sign-off
--------------------------------

Detailed routing took 6,314 s on 12 threads (27,382 markers after the first
pass, 0 after the last; r20 took 6,741 s). The routed extraction read -13.1 ps
(TNS -177.7 ps) at SS in the ECO stage, against r20's -2.0 ps, and the ECO's
81 threshold-voltage swaps (no cell added or moved) took it to +2.2 ps. The
views were written from the final layout, one session a corner.

``signoff run signoff/sib_part.toml -D part_views=build/flow/sib_part_r25``
(lock compared, ``--record``, at 998ba46) ends with SIGNOFF PASS, 28 checks
(``runs/r25/sib_part_signoff.txt``). The own checks pass
(``runs/r25/sib_part_own_checks.txt``).

=============================================  ===============  ===============
figure at sign-off                             r21              r25
=============================================  ===============  ===============
setup, func, SS / TT / FF                      +2.9 / +137.2 /  +2.2 / +196.2 /
                                               +211.4 ps        +249.8 ps
setup, shift, SS / TT / FF                     +1,532 / +2,330  +1,505 / +2,319
                                               / +2,775 ps      / +2,771 ps
hold, func, SS / TT / FF                       +24.1 / +14.6 /  +30.0 / +21.1 /
                                               +6.5 ps          +8.5 ps
hold, shift, SS / TT / FF                      +24.1 / +14.6 /  +30.0 / +20.6 /
                                               +6.5 ps          +8.5 ps
clock-pin slew at TT (sign-off)                52.7 ps          50.6 ps
worst pin slew at SS (sign-off)                143.9 ps (tree)  123.7 ps (data)
tree input slew, extracted, SS (own check)     143.9 ps         63.0 ps
IR drop, VDD / VSS                             0.35 / 0.39%     0.35 / 0.31%
power on the workload (TT)                     45.8 mW          45.9 mW
hold buffers (own check)                       6,094 (5.58%)    5,703 (5.24%)
SLVT share (own check)                         5.79%            4.39%
utilization, final layout                      64.4%            64.2%
=============================================  ===============  ===============

Every tree input now reads at most 63.0 ps at SS on the extraction, in both
modes and at every corner, under the B stepping's 110 ps, where r21 read 10
pins at 110 to 144 ps. The clock-tree splitting therefore cleared the B
stepping's clock-pin transitions without an extra stage. The data pins over
110 ps (worst 123.7 ps at SS) remain for the B ECO's repeaters, as planned.
r25 replaces r21 as the A stepping's partition.
