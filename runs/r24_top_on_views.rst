r24: the top on the corrected partition views, signed off, flat timing met
==========================================================================

The partition's views were written again from the r21 final layout with the
views stage that reads the final extraction (78f004f; run by the flow's views
stage alone on the r21 build, whose earlier stages stayed as built). The
abstract LEF came out byte for byte the same; the slow view's clock-to-output
at ``scan_out[1]`` now reads 506 to 738 ps over the table's loads, where the
old view read 358 to 590 ps, and the fast view 312 to 417 ps against 198 to
303 ps.

The top (``build/flow/sib_top``) was built from synthesis on those views
(flow at 191ed8e, 8 threads). Stage times: synthesis 127 s, global placement
563 s, detailed placement 28 s, placement gate 153 s, clock tree 210 s,
global route 3,286 s, detailed route 2,603 s (14,270, 2,374, 1,999, 132, 0
markers), ECO 1,269 s, final 126 s, views 108 s.

==========================================  ============  ===========  ===========
figure (flow; SS setup, FF hold)            clock tree    global       routed and
                                                          route        extracted
==========================================  ============  ===========  ===========
setup WNS                                   +2.9 ps       -5.7 ps      +6.4 ps
hold WNS                                    +9.9 ps       +12.2 ps     -2.6 ps
==========================================  ============  ===========  ===========

The tree stage took each partition's latency from the corrected views and
placed 1,887 hold buffers (2.46% of cell area), against 2,885 on the old
views (r22). The ECO put 14 repeaters on five scan outputs over the
transition limit (99 to 290 um from their drivers) and made 5 threshold-
voltage swaps for hold; its route of the changed nets ended with 0 markers;
routed and extracted, setup +6.4 ps at SS and hold +4.2 ps at FF.

Sign-off
--------

``signoff run signoff/sib_top.toml`` with the r21 partition, lock compared,
``--record``, 6 jobs, 59 minutes (drc the longest, 3,532 s): **SIGNOFF
PASS**, 29 checks passed, none failed; not applicable: frozen, antenna,
rebuilt, faults, record (19 figures written to ``runs/signoff.csv``).
Verdict lines and figures are in ``runs/r24/sib_top_signoff.txt``.

========  ========================  ======================
mode      setup WNS, SS / TT / FF   hold WNS, SS / TT / FF
========  ========================  ======================
func      +6.4 / +163.3 / +212.1    +19.1 / +16.4 / +4.2
shift     +267.8 / +441.8 / +537.9  +19.1 / +16.4 / +4.2
========  ========================  ======================

Worst setup at SS: the normalizer's table address register into its
reciprocal table macro; worst hold at FF: ``u_return1.data[65]`` into the
normalizer's table read data. Port skew 44.9 ps (limit 47.6), clock-pin slew
42.5 ps at TT, IR drop 1.75% VDD and 1.93% VSS, 238.1 mW on the workload.

Own checks on this layout (``runs/r24/sib_top_own_checks.txt``): hold buffers
5.75% of cell area (4,711), SLVT 1.40% (585 of 41,747; 5.14% over all
levels), clock-path slew at most 120.5 ps at SS against 150, floorplan
(5,250 scan flops on 4 chains) and scan shift through all 20 chains passed.

Flat timing
-----------

``scripts/flat_timing.tcl`` on the sign-off netlists and parasitics of this
top and the four r21 partitions, with the top sign-off's effective
constraints, one session per mode and corner (``runs/r24/flat_timing.txt``):

========  ========================  ======================
mode      setup WNS, SS / TT / FF   hold WNS, SS / TT / FF
========  ========================  ======================
func      +2.9 / +163.3 / +212.1    +19.1 / +14.6 / +4.2
shift     +712.5 / +441.8 / +537.9  +19.1 / +16.4 / +4.7
========  ========================  ======================

Every mode and corner is met. The worst setup is the partition's own (queue
pending flag into the accumulate increment, +2.9 ps, as at its sign-off) and
the worst hold the top's own (+4.2 ps); the partition's internal hold reads
+6.5 ps flat, as alone. The r22 misses (setup -113.9 ps into
``scan_out[17]``, hold -26.0 ps into the partitions' input registers) are
gone: ``scan_out[17]`` now meets its 100 ps functional output budget with
101.4 ps to spare at sign-off, and the slot channel paths into the
partitions meet hold. The shift row above came from a flat session that
left 47,736 endpoints untimed at SS (20,962 at TT), found later: the kit's
clock gates have a falling-only arc from CLK to GCLK whose condition
(``ENA + !ENA * SE``) is true with ``test_mode`` at 1, and the timer then
disables the gate's unconditional arc, which carries the rising edge. Every
gated register lost its clock in shift mode, and so did the reference pins of
the port budgets behind the gates, the reset recovery check at the core reset
synchronizer among them (+267.8 ps at the top's sign-off, which removes the
condition before timing). The flat script now removes it too and fails on any
untimed endpoint (998ba46, seen to fail with the stock libraries: 47,736
endpoints). Run again on the same files, one session per mode and corner:

========  ========================  ======================
mode      setup WNS, SS / TT / FF   hold WNS, SS / TT / FF
========  ========================  ======================
func      +2.9 / +163.3 / +212.1    +19.1 / +14.6 / +4.2
shift     +267.8 / +441.8 / +537.9  +19.1 / +14.6 / +4.2
========  ========================  ======================

No endpoint is left untimed in either mode, and shift's worst setup at SS is
now the reset recovery check, as at sign-off.
