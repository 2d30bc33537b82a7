r26: the top on the r25 partition, with its tree repeated every 70 um
======================================================================

The top was built from synthesis on the r25 partition's final views, with
the tree script changed for the B stepping's 110 ps (ee2d65f): trunk
repeaters at most 70 um apart, where 100 um read up to 116 ps at SS on the
r24 extraction, and each memory column's branch rooted halfway along its
pins with a buffer for each group of pins within 60 um, where one net over a
column's four memories (170 um) read 120.5 ps. The ECO ran at 2457c54. Stage
times on 8 threads: synthesis 67 s, global placement 297 s, detailed
placement 19 s, placement gate 109 s, clock tree 133 s, global route 1,891 s,
detailed route 1,809 s, ECO 1,152 s, final 118 s, views 106 s.

==========================================  ============  ===========  ===========
figure (flow; SS setup, FF hold)            clock tree    global       routed and
                                                          route        extracted
==========================================  ============  ===========  ===========
setup WNS                                   +1.8 ps       +0.8 ps      +18.1 ps
hold WNS                                    +10.0 ps      +19.7 ps     +4.6 ps
hold buffers                                1,715
==========================================  ============  ===========  ===========

The 1,715 hold buffers of the tree stage are 2.24% of cell area (r24:
1,887). Before the ECO the routed top read -15.9 ps (TNS -59.8 ps) at SS. The ECO's
threshold-voltage swaps alone ended at -62.1 ps (the repair's last move, one
cell sized up, made it worse), and its repair with new and resized cells
then took it to +0.7 ps on placement estimates for the changed nets. Ten
repeaters on three scan outputs, 19 nets routed again, 0 router markers.

Sign-off failed on one item
---------------------------

``signoff run signoff/sib_top.toml`` with the r25 partition (lock compared,
6 jobs, 49 minutes) ends with SIGNOFF FAIL: 28 checks pass and
``crossings`` fails (``runs/r26/sib_top_signoff.txt``)::

    fail synchroniser/cfg_reset_crossing: core_reset_crossing to
    u_bridge_cfg.u_core_reset_sync.first_stage: stage 1 of 2
    (u_bridge_cfg.u_core_reset_sync.first_stage) must feed one flip-flop of
    its own clock and nothing else, and feeds scan_out[3],
    u_bridge_cfg.u_core_reset_sync.data_out

The register port's scan chain ended on a reset synchronizer's first stage.
The stitch moved a first stage off a chain's end by swapping the last two
flops, and on this placement the walk ended with two first stages, so the
swap put the other one last. The stitch now moves the last flop that
matches no exclusion to the end (e1b0fe7). The partition excludes no flop,
so its chains do not change. The top is built again with it (r27).

The other figures of this run, for comparison with r24:

==========================  ========================  ========================
figure at sign-off          r24                       r26
==========================  ========================  ========================
setup, func, SS / TT / FF   +6.4 / +163.3 / +212.1    +18.1 / +103.7 / +138.3
hold, func, SS / TT / FF    +19.1 / +16.4 / +4.2      +35.2 / +22.6 / +4.6
setup, shift, SS            +267.8                    +678.2
port skew, clk_core, SS     44.9 ps                   32.2 ps
clock-pin slew at TT        42.5 ps                   34.7 ps
IR drop, VDD / VSS          1.75 / 1.93%              1.75 / 1.93%
power on the workload       238.1 mW                  238.1 mW
==========================  ========================  ========================
