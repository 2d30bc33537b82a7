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

Detailed route, the ECO, the views and sign-off of r25 are to come; the
tree's pins are judged on the routed extraction, and the top is then built
on its views.
