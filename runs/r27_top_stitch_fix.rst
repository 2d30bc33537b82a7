r27: the top rebuilt with the scan stitch fix, lost at the ECO
==============================================================

The top was built again from synthesis on the r25 views at e1b0fe7, where the
stitch moves a chain's last flop that matches no exclusion to its end. The
register-port chain now ends on ``u_bridge_cfg.cfg_rdata[23]`` (r26: on
``u_bridge_cfg.u_core_reset_sync.first_stage``); the other three chains end
as before. The tree stage came out as r26's (1,715 hold buffers, setup +1.8
ps, hold +10.0 ps). Stage times on 8 threads: synthesis 65 s, global
placement 243 s, clock tree 113 s, global route 1,546 s, detailed route
1,713 s (13,838, 2,453, 1,750, 151, 11, 0 markers), ECO 1,209 s, final 94 s, views 80 s.

=============================  ==============  ==============
figure at SS (flow)            r26             r27
=============================  ==============  ==============
setup after global route       +0.8 ps         -209.6 ps
setup after detailed route     -15.9 ps        -114.1 ps
setup in the ECO after swaps   -62.1 ps        +5.7 ps
setup routed after the ECO     +18.1 ps        -79.6 ps
hold at FF routed after ECO    +4.6 ps         +3.9 ps
=============================  ==============  ==============

The global-route stage's repair started from about the same place in both
runs (-1,432 and -1,440 ps before repair) and ended 210 ps apart: the worst
paths of r27 run from the east reciprocal table's read data
(``u_normalizer.gen_table[0].u_table.u_macro/rd_out[11]``), a net of 62
loads and 74.5 fF straight from the macro pin, into the normalizer's scale
adders. The wire of that net alone puts 374 ps on its first gate at SS.

The ECO's threshold-voltage swaps read +5.7 ps in its own session, and the
routed and extracted result read -79.6 ps. A session with the ECO's netlist on
the pre-ECO extraction also reads -79.6 ps, and a threshold-voltage swap in
that session keeps the extraction (a swap there and back returns the same
slack), so the ECO's +5.7 ps was not timed on the extraction. The likely
cause, not proven, is that ``repair_timing`` estimates the parasitics again
from placement, which on the macro's 62-load net is far below the
extraction. The ECO then saw no negative slack and skipped its repair with new
and resized cells. Two fixes follow for the next run: the ECO reads the
extraction again after each repair step and repairs on what it then reads,
and the macro read data gets buffered before the tree, since a 62-load net
from a macro pin is the cause at the root of this path.

Sign-off
--------

``signoff run signoff/sib_top.toml`` on r27 with the r25 partition (lock
compared, 6 jobs, 47 minutes) ends with SIGNOFF FAIL: 28 checks pass,
``crossings`` among them, and ``slack`` fails on this path alone
(``runs/r27/sib_top_signoff.txt``)::

    fail setup/func/SS: -0.079616 ns (at least 0),
    u_normalizer.gen_table[0].u_table.u_macro/rd_out[11] to
    u_normalizer.gen_scale[0].u_scale.byte_sum[1][12]$_DFF_P_/D;
    73 of 11428 endpoints miss, by 2.776 ns in all

The B ECO ran on a copy of the same routed database with the r28 partition's
views (its data-net repeaters, 10 ps of hold uncertainty, 110 ps).
``signoff run signoff/sib_top_eco.toml`` ends with SIGNOFF FAIL: 28 checks
pass, ``frozen`` among them, and ``slack`` (the same path, -79.4 ps) and
``electrical`` fail (``runs/r27/sib_top_eco_signoff.txt``)::

    fail slew/func/SS: 5 pins over; worst u_crossbar.slot_key[1][4]$_DFF_P_/D
    0.124 ns (at most 0.11), place10451/Y 0.1191 ns (at most 0.11)

==============================  ========================  ========================
figure at sign-off              r27 (A)                   r27 B ECO
==============================  ========================  ========================
setup, func, SS / TT / FF       -79.6 / +30.0 / +63.3 ps  -79.4 / +30.2 / +63.4 ps
setup, shift, SS                +693.9 ps                 +694.0 ps
hold, func, SS / TT / FF        +35.8 / +21.5 / +3.9 ps   +30.9 / +16.4 / +3.2 ps
hold, shift, FF                 +3.9 ps                   +2.8 ps (10 ps)
port skew, clk_core, SS         26.2 ps                   26.0 ps
clock-pin slew at TT            32.0 ps                   32.0 ps
IR drop, VDD / VSS              1.75 / 1.93%              1.75 / 1.93%
power on the workload           238.1 mW                  238.7 mW
==============================  ========================  ========================

The own checks pass on both (``runs/r27/sib_top_own_checks.txt`` and
``runs/r27/sib_top_b_own_checks.txt``): the tree's inputs read at most 79.2 ps
at SS on the extraction (r24: 120.5 ps), under the B stepping's 110 ps, hold
buffers 5.70% of cell area, SLVT 1.36% at the top and 3.94% over all levels,
scan shift through all 20 chains, no macro moved by the B ECO. Flat timing
with the four r25 partitions (``runs/r27/flat_timing.txt``) reads the same
miss, -79.6 ps at SS in the functional mode, and meets every other mode and
corner (shift +276.6 ps at SS, hold +3.9 ps at FF), with no endpoint untimed.
