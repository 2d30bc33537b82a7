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

Sign-off of r27 and of its B ECO (``build/flow/sib_top_r27b``, same routed
database, 10 ps hold uncertainty and 110 ps) ran on these layouts; their
results are in ``runs/r27/``.
