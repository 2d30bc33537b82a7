r19: the partition rebuilt with r17's fixes, routed and put through the ECO
===========================================================================

The partition (``build/flow/sib_part``, RTL at c24ad46, flow at b6872a7 for
synthesis to detailed routing, the ECO and the stages after it at 4da9b50 with
the ECO's hold margin of 3 ps) was built again from synthesis with every fix
that r17 called for: scan port buffers named without brackets, a buffer per
macro column in the memory clock branch, ``test_mode`` repaired from
placement on, and the global-route stage that repairs outside the incremental
route and then routes afresh and repairs again.

Stage times on 8 threads, on a machine shared with the top's runs: synthesis
204 s, global placement 360 s, detailed placement 124 s, clock tree 2,145 s,
global route 2,544 s, detailed route 9,443 s (0 violations after 17 passes:
27,235, 7,695, 7,199, 485, 71, 12, then a single stubborn marker for eight
passes).

==========================================  ===========  ===========  ===========
figure at SS (setup) and FF (hold), flow    tree         global       routed and
                                                         route        extracted
==========================================  ===========  ===========  ===========
setup WNS                                   -1.0 ps      -2.0 ps      -3.9 ps
setup TNS                                   -2.6 ps      -3.7 ps      -9.7 ps
hold WNS                                    +9.9 ps      +8.7 ps      -4.3 ps
hold TNS                                    0            0            -18.9 ps
register insertion, mean at SS              310.6 ps     348.3 ps     350.3 ps
register spread at SS                       55.1 ps      59.0 ps      67.8 ps
==========================================  ===========  ===========  ===========

Global route had no overflow (M2 54.9%, M3 64.2% of their adjusted
capacity). Hold repair added 2,305 buffers at the tree (2.22% of cell area).
After routing the flow reads no slew or capacitance violation: the two macro
clock leaf inputs of r17 (166.8 ps) are gone with the buffer per column.

The ECO (its log is ``logs/eco.log`` in the build):

* 6 threshold-voltage swaps took setup from -3.9 ps to 0.0 ps, with no
  routing.
* Slower threshold voltages on 28 cells left hold at -4.3 ps: the short
  paths' cells are RVT already.
* 47 hold buffers took hold to +3.0 ps at FF on placement estimates; their
  94 nets were then routed by the detailed router in its incremental mode.

Sign-off of the routed layout before the ECO
--------------------------------------------

So that the figures that r17 could not give (parasitics, power, IR) and the
electrical check are measured while the ECO's routing runs, the routed
database was also taken through fill, GDS and views alone, as if the ECO had
changed nothing (``build/flow/part_c2_pre``, ``5_2_route.odb`` copied as the
ECO's output), and given a whole ``signoff run`` (``--out
build/signoff/part_c2_pre``, 25 minutes on 8 threads):

* SIGNOFF FAIL with 23 checks passed: lock, placement, size, structure,
  design, grid, lvs, macros, equiv, corners, coverage, routing, crossings,
  bench, gatesim (20 of 20), drc, mutants, exceptions, clocks (port-register
  skew 23.9 ps at SS against 47.6; clock-pin transition 59.0 ps at TT against
  60), constrained, sdc, rtl and goals.
* ``parasitics``, ``electrical`` and ``power`` passed every item and failed
  only on their stale pending rows, now removed: every net has parasitics,
  no pin is over the transition or capacitance limit at any corner, and the
  workload draws 45.7 mW at TT.
* ``slack``: setup -3.9 ps at SS in func (6 of 11,383 endpoints, from the
  queue's count fields to ``before_tail``), hold -4.3 ps at FF in both modes
  (12 endpoints, scan inputs of the pipeline's forward word). These are the
  flow's own figures after routing to 0.1 ps, as r14 found.
* ``ir``: VDD 0.39%, VSS 0.51% against 0.5%, at ``clock_macro_leaf_0``,
  the macro clock leaf buffer near the middle of the west column.

Own checks on that layout: utilization 52.0% on the scan netlist and 62.6% on
the final layout, hold buffers 2.77% of cell area (2,931), SLVT 4.95% (2,791 of
56,336), clock-path slew 146.1 ps at worst at SS against 150, all four chains
shift through.

The ECO's routing
-----------------

The detailed router's incremental passes over the 94 new nets left 1,502
markers after its first pass (28 minutes), 975 after its second (21 minutes)
and 953 after its third (12 minutes), each pass sweeping the whole partition
on 8 threads beside the other runs; the passes that repair markers had just
begun. The
run had not ended when this record was written; its database and sign-off are
left to the next run.
