Runs
====

One row per run that decided something. Timing is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 10% on the macros and 30 ps of setup
uncertainty. Up to r08 it is on placement-estimated wires and ideal clocks,
from r09 on the stage's own wires (global-route estimates, or extraction
after detailed routing) with the clock tree built. DRC is the router's
count. Area is standard-cell area at the stage reached.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01
     - working tree before 37edad9, QUEUE_DEPTH 8
     - sib_part
     - detailed placement
     - -903.1
     - -4157
     - not run
     - not run
     - not run
     - 12,325
   * - r02
     - working tree before 145013e
     - sib_top
     - detailed placement
     - -124.3
     - -1.69
     - not run
     - not run
     - not run
     - 6,139
   * - r03
     - ba1d131, QUEUE_DEPTH 5
     - sib_part
     - detailed placement
     - -153.5
     - -154.6
     - not run
     - not run
     - not run
     - 8,211
   * - r04
     - 96afe5b, QUEUE_DEPTH 5
     - sib_part
     - detailed placement
     - -20.2
     - -1.85
     - not run
     - not run
     - not run
     - 6,713
   * - r05
     - 2635ce1
     - sib_top
     - detailed placement
     - +1.8
     - 0.0
     - not run
     - not run
     - not run
     - 5,185
   * - r06
     - 5dc589f with 4% growth
     - sib_part
     - detailed placement
     - -20.5
     - -4.45
     - not run
     - not run
     - not run
     - 6,790
   * - r07
     - 5dc589f
     - sib_part
     - detailed placement
     - -15.6
     - -2.06
     - +15.2 (shift, ideal clocks)
     - not run
     - not run
     - 6,786
   * - r08
     - 5dc589f, r07 view
     - sib_top
     - detailed placement
     - +1.2
     - 0.0
     - +35.6 (func, ideal clocks)
     - not run
     - not run
     - 5,278
   * - r09
     - 5dc589f, r06 placement
     - sib_part
     - global route
     - -131.6
     - -191.2
     - -3.8 (FF)
     - 0
     - not run
     - 7,300
   * - r10
     - 4a5365a RTL, flow at 2390214
     - sib_part
     - global route
     - -84.7
     - -59.0
     - -18.5 (FF)
     - 0
     - not run
     - 7,567
   * - r11
     - 4a5365a RTL, flow at 0e3e5f8, r10 tree views
     - sib_top
     - global route
     - -89.3 (tree)
     - -4.1 (tree)
     - -371.2 (tree, FF)
     - 0
     - not run
     - 6,147
   * - r12
     - r10 routed, flow at cc1cb95
     - sib_part
     - detailed route
     - +51.9
     - 0.0
     - -12.4 (FF)
     - 0
     - 0
     - 7,567
   * - r12
     - r11 routed, flow at 0e3e5f8
     - sib_top
     - detailed route
     - -306.6
     - -73.3
     - -258.3 (FF)
     - 0
     - 0
     - 6,147
   * - r13
     - 4a5365a RTL, flow at 226305f
     - sib_part
     - sign-off, no ECO
     - -88.1
     - -55.6
     - -15.8 (FF)
     - 0
     - 0 (router)
     - 7,567
   * - r13
     - 4a5365a RTL, flow at 226305f
     - sib_top
     - sign-off, no ECO
     - -696.7
     - -114.6
     - -665.8 (FF)
     - 0
     - 0 (router)
     - 6,147
   * - r14
     - r12 layout, flow at 226305f, timed again
     - sib_part
     - timing only
     - -88.1 (was +51.9)
     - -55.6
     - -15.8 (FF)
     - 0
     - 0
     - 7,567
   * - r15
     - c24ad46 RTL, flow at e326ee0
     - sib_part
     - detailed placement
     - -0.2
     - -0.0002
     - not run
     - not run
     - not run
     - 6,959
   * - r16
     - r11 placement and the freeze outline, flow at 515c014
     - sib_top
     - clock tree
     - +0.6 (tree)
     - 0.0 (tree)
     - +10.0 (tree, FF)
     - not run
     - not run
     - 5,556
   * - r17
     - c24ad46 RTL, flow at e326ee0 and 9c13585
     - sib_part
     - sign-off, no ECO
     - -14.9
     - -0.214
     - -0.5 (FF)
     - 0
     - 0 (router)
     - 7,707
   * - r18
     - flow at b6872a7 on the r17 partition views
     - sib_top
     - sign-off, routed
     - +25.2
     - 0
     - -6.4 (FF); shift -460.5
     - 0
     - 0 (router)
     - 5,827
   * - r18
     - the same, post-route ECO at 4da9b50
     - sib_top
     - sign-off, after the ECO
     - +24.4
     - 0
     - +2.5 (FF); shift -44.7
     - 0
     - 0 (router)
     - 5,834
   * - r19
     - c24ad46 RTL, flow at b6872a7
     - sib_part
     - sign-off, routed, before the ECO
     - -3.9
     - -0.010
     - -4.3 (FF)
     - 0
     - 0 (router)
     - 7,727
   * - r20
     - c24ad46 RTL, flow at 5041693
     - sib_part
     - sign-off, routed, before the ECO
     - -2.0
     - -0.004
     - +11.3 (FF)
     - 0
     - 0 (router)
     - 7,960
   * - r21
     - c24ad46 RTL, flow at 889f82a (ECO)
     - sib_part
     - sign-off, after the ECO (SIGNOFF PASS)
     - +2.9
     - 0
     - +6.5 (FF)
     - 0
     - 0 (rule deck)
     - 7,960
   * - r22
     - c24ad46 RTL, flow at a6577f9 (ECO), top built at 1205093
     - sib_top
     - sign-off, after the ECO (27 checks passed; slack, exceptions failed)
     - +11.8
     - 0
     - -6.9 (FF, shift)
     - 0
     - 0 (rule deck)
     - 6,043
   * - r22b
     - as r22, ECO at 2cefdf3
     - sib_top
     - sign-off slack only, after the ECO again
     - +11.8
     - 0
     - +3.3 (FF)
     - 0
     - 0 (router)
     - 6,044
   * - r23
     - c24ad46 RTL, flow at a6577f9, B stepping
     - sib_part
     - ECO routed and extracted (flow)
     - -9.2
     - -0.022
     - +6.8 (FF, 10 ps)
     - 0
     - 0 (router)
     - 7,966
   * - r24
     - c24ad46 RTL, top built at 191ed8e on the r21 partition's corrected views
     - sib_top
     - sign-off, after the ECO (SIGNOFF PASS); flat timing met
     - +6.4
     - 0
     - +4.2 (FF)
     - 0
     - 0 (rule deck)
     - 5,977
   * - r25
     - c24ad46 RTL, flow at 1985804 (tree split by driver copies)
     - sib_part
     - sign-off, after the ECO (SIGNOFF PASS)
     - +2.2
     - 0
     - +8.5 (FF)
     - 0
     - 0 (rule deck)
     - 7,936
   * - r26
     - c24ad46 RTL, top built at ee2d65f (tree repeaters 70 um apart) on the r25 partition's views
     - sib_top
     - sign-off, after the ECO (SIGNOFF FAIL: crossings, a scan chain ended on a synchronizer's first stage)
     - +18.1
     - 0
     - +4.6 (FF)
     - 0
     - 0 (rule deck)
     - 5,972
   * - r28
     - B stepping ECO (a3c5716) on the r25 partition's routed database
     - sib_part
     - sign-off of the B stepping (SIGNOFF PASS)
     - +1.8
     - 0
     - +4.2 (FF, 10 ps uncertainty)
     - 0
     - 0 (rule deck)
     - 7,945
   * - r27
     - c24ad46 RTL, top built at e1b0fe7 (scan stitch fix) on the r25 partition's views; its B ECO on the same routed database
     - sib_top
     - sign-off, after the ECO (SIGNOFF FAIL: slack; B stepping also electrical)
     - -79.6
     - -2.78
     - +3.9 (FF)
     - 0
     - 0 (rule deck)
     - 5,974
   * - r29
     - ECO with the extraction read again after the swaps, on a copy of r27's routed database
     - sib_top
     - ECO, routed and extracted (flow)
     - -65.9
     - -2.34
     - +3.9 (FF)
     - 0
     - 0
     - 5,974
   * - r31
     - ECO at 4382c65 (long wires buffered) on a copy of r27's routed database, r25 partition
     - sib_top
     - sign-off, after the ECO (SIGNOFF PASS)
     - +7.0
     - 0
     - +3.8 (FF)
     - 0
     - 0 (rule deck)
     - 5,975
   * - r32
     - B stepping ECO in rounds (40f715b) on a copy of r27's routed database, r28 partition views
     - sib_top
     - sign-off of the B stepping (SIGNOFF PASS)
     - +5.4
     - 0
     - +3.0 (FF, 10 ps uncertainty)
     - 0
     - 0 (rule deck)
     - 5,986
   * - r33
     - make signoff from a fresh clone on an empty build folder (58d08be, ca21b2d, 8188ff3, e0df214)
     - sib_part
     - sign-off of both steppings (SIGNOFF PASS), databases equal to r25's and r28's
     - +2.2
     - 0
     - +8.5 (FF)
     - 0
     - 0 (rule deck)
     - 7,936
   * - r33
     - the same run, to its end at e0df214: 47 steps passed, 0 failed
     - sib_top
     - sign-off of both steppings (SIGNOFF PASS), databases equal to r31's and r32's; own checks and flat timing passed
     - +7.0 (A), +5.4 (B)
     - 0
     - +3.8 (A), +3.0 (B, 10 ps uncertainty)
     - 0
     - 0 (rule deck)
     - 5,975
   * - r34
     - release 1.0: ``signoff run --release`` on the r33 databases; partition bench with the workload replay as the partition's main bench (71004bf)
     - sib_part
     - release bars of both steppings (SIGNOFF PASS); sign-off with ``--record`` SIGNOFF PASS in both
     - +2.2 (A), +1.8 (B)
     - 0
     - +8.5 (A), +4.2 (B, 10 ps uncertainty)
     - 0
     - 0 (rule deck)
     - 7,936
   * - r34
     - the same release; ``make handoff`` and the stand-alone SDC read-back (65766df)
     - sib_top
     - release bars of both steppings (SIGNOFF PASS); SDC read-back within 0.5 ps at the top, 5 partition port-path figures over 1 ps
     - +7.0 (A), +5.4 (B)
     - 0
     - +3.8 (A), +3.0 (B, 10 ps uncertainty)
     - 0
     - 0 (rule deck)
     - 5,975
   * - r35
     - rebuild on a new machine from an empty build folder, clones of 49062bb then e73c84d; stage keys of A and B at 4137413 and e73c84d (``scripts/stage_keys.sh``)
     - sib_part
     - global route (detailed route cut off); nine stages built at 49062bb read up to date at e73c84d; 64 of 64 keys equal
     - -0.9
     - -0.0015
     - +18.8
     - not run
     - not run
     - not run

Each run that decided something has a record beside this table, named after
the run (r06 and r07 share one).

Pictures of the placed levels: ``sib_top_placed.png`` (r08) and
``sib_part_placed.png`` (r07). Pictures of the routed and filled levels:
``sib_top_routed.png`` (r31) and ``sib_part_routed.png`` (r25), each from
its final database.
