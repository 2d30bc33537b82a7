r18: the top routed on the freeze outline
=========================================

The top level (``build/flow/top_g``, flow and RTL at b6872a7) went from
synthesis through its scripted clock tree, global route with the re-buffering
of repeater trees that span a partition, detailed routing, fill, GDS and
views, on the timing views of the r17 partition (``build/flow/part_r17``, a
copy of r17's build). A whole ``signoff run`` followed on that layout, with
the r17 partition as its level below. The partition has since been rebuilt
with the fixes that r17 called for (r19); its pins and outline are those of
r17, so the top's layout stands, and only its timing against the new views
is left to repeat.

Stage times on 6 threads, on a machine shared with the partition's run:
synthesis 105 s, global placement 425 s, clock tree 158 s, global route
1,678 s, detailed route 2,767 s (0 violations after eight passes: 13,566,
2,395, 2,022, 89, 5, 2, 2, 0), fill and GDS 115 s, views 110 s.

==========================================  ===========  ===========  ===========
figure                                      tree         global       routed and
                                                         route        extracted
==========================================  ===========  ===========  ===========
setup WNS at SS (flow)                      +1.4 ps      +0.1 ps      +25.2 ps
hold WNS at FF (flow)                       +10.0 ps     +9.2 ps      -10.7 ps
register insertion, mean at SS              598.0 ps     627.9 ps     583.2 ps
register spread at SS                       47.0 ps      53.7 ps      82.0 ps
register spread at FF                       33.9 ps      44.8 ps      64.2 ps
==========================================  ===========  ===========  ===========

Global route had no overflow (M2 25.8%, M3 18.6%). On global-route wires
setup read -1,706 ps before repair: repair_design found 744 slew violations
and added 2,123 buffers, and setup repair then took -565 ps to +0.1 ps. Hold
repair added 2,140 buffers at the tree and 653 at global route.

The routed clock wires moved the early registers 40 ps earlier at FF while
the late ones stayed, so the spread grew from 45 ps at global route to 64 ps,
and the lane input registers, clocked late, lost hold against the input ports'
budget at the mean arrival: -10.7 ps in the flow (TNS -0.411 ns).

Sign-off (``signoff run signoff/sib_top.toml -D part_views=build/flow/part_r17
-D top_build=build/flow/top_g``) ended SIGNOFF FAIL with 23 checks passed:
size, structure, design, crossings, grid, equiv, lvs, placement, parasitics,
corners, power, coverage, exceptions, constrained, sdc, routing, bench, macros,
gatesim (20 of 20), rtl, mutants, drc and goals (die 113,620 um2, aspect
2.0456). The run was made from a scratch checkout outside the project tree,
so its lock check had nothing to compare (N/A). The rest:

* ``clocks`` and ``ir`` passed every item but failed on their stale pending
  rows. Port-register skew at SS is 36.5 ps for ``clk_core`` (limit 47.6) and
  3.0 ps for ``clk_cfg``; the worst clock-pin transition at typical is
  31.8 ps (limit 60). Static drop is 1.71% on VDD and 1.89% on VSS (limit
  2.5%), with the partitions counted only as far as their Liberty views give
  power, which is none.
* ``slack``: setup passes in every mode and corner (+25.2 ps at SS in func).
  Hold at FF in func misses by 6.4 ps on three scan inputs of the normalizer's
  request register. In shift mode every core scan enable pin missed hold, by
  up to 460 ps at SS: the constraints counted ``scan_en`` from ``clk_cfg`` as
  well, whose registers are clocked some 500 ps before the core's. The
  constraints now count it from ``clk_core`` alone (4da9b50).
* ``electrical``: ``scan_out[1]``, ``[2]``, ``[7]`` and ``[8]`` over the
  150 ps limit, up to 439 ps, each driven by one buffer placed near its chain's
  end, up to 285 um from its pin on the north edge.
* ``levels``: the partition's own run failed (r17).
* ``record``: no row yet.

Power on the workload is 54.6 mW at TT for the top's own cells and its SRAMs
(37.4 mW of it in the macros), without the partitions.

Post-route ECO
--------------

The ECO stage (flow at 4da9b50, on 4 threads) then ran on this routed
database (``build/flow/top_g_eco``, a copy of the build):

* Setup needed no swap (+25.2 ps).
* Four scan outputs over the transition limit got 13 repeaters on the line
  from their driver to their pin (``scan_out[2]``: 285 um, 5 repeaters).
* Slower threshold voltages on 234 cells of the hold paths took hold at FF
  from -10.7 ps (TNS -0.411 ns) to -8.5 ps (TNS -0.208 ns), and 75 hold
  buffers then took it to +0.1 ps on placement estimates.
* The detailed router in its incremental mode routed the 167 changed nets in
  39 minutes: 605, 114 and 1 markers after its first passes, then none. Each
  pass swept the whole die.
* On the ECO's own extraction: setup +24.4 ps, hold -0.7 ps at FF (TNS
  -1.6 ps), no slew violation. The new nets' routes cost 0.8 ps against their
  estimate, so the ECO now repairs hold to 3 ps.

Own checks on this layout: hold buffers 3.56% of cell area (2,852 buffers),
SLVT 1.64% of the top's cells and 5.26% of all levels' cells, clock-path slew
108.1 ps at worst at SS against 150 (every corner and mode), all scan chains
shift through, floorplan check passed (channels and chains).

Sign-off on the ECO'd layout (``-D top_build=build/flow/top_g_eco``, from the
project tree, lock compared, 60 minutes on 6 threads) ended SIGNOFF FAIL with
24 checks passed: lock, size, design, structure, crossings, placement, grid,
parasitics, corners, equiv, coverage, constrained, exceptions, sdc, lvs,
routing, power, bench, macros, gatesim, rtl, mutants, drc and goals.
``electrical``, ``clocks`` and ``ir`` passed every item and failed only on
their stale pending rows, which this record removes; ``levels`` and
``record`` stay open. Static drop with each partition counted at 45.4 mW is 1.75% on
VDD and 1.93% on VSS. Hold misses in shift mode only: -44.7 ps at SS (-39.4 ps
at FF) from ``scan_in[0]`` to the scan inputs of four lane input registers.
The flow had never timed those paths, since the top's constraints gave the
scan inputs their arrival in shift mode only; the flow's functional mode now
gives them the same early arrival (no top run has used it yet).

Flat timing of this top with the four r17 partitions (their sign-off netlists
and parasitics):

==========  ========================  =======================
mode        setup WNS, SS / TT / FF   hold WNS, SS / TT / FF
==========  ========================  =======================
func        -14.8 / +133.3 / +174.3   +0.1 / -8.7 / -27.6
shift       +184.2 / +377.4 / +487.5  +5.6 / -6.4 / -27.6
==========  ========================  =======================

The setup miss is r17's inside the partition (-14.9 ps at its own sign-off),
which the rebuilt partition closes (r19). The hold misses are on paths from
the top's slot channel registers into the partitions' input registers: the
partition's capture clock arrives 139 ps after the launch at FF in flat
timing, which the partition's timing view did not show to the top. This is
not explained yet.
