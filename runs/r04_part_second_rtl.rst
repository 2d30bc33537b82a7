r04: partition with the second RTL
==================================

The second partition RTL places slots over two cycles (placement decision,
then the sum add one cycle later into the entry), shares one 24-bit adder per
slot lane and bank instead of four in every entry, loads the issued
increments into a register a cycle ahead, and keeps only the read-or-forward
select, the adds and the saturation select in the accumulate loop. The
accumulate module carries ``keep_hierarchy``, so that ABC maps it on its own.
Flat, its adders came out as ripple chains in r03.

::

   floorplan: cell area 6222.8 um2, 2560 taps, strip 70.16 um, die 108.000 x 177.120 um
   [INFO GPL-1014] Final placement area: 7490.38 (+13.74%)
   summary: wns -20.2 ps, tns -1850.2 ps, cells 48345 (scan flops 5078), area 6713.0 um2, LVT 15314, RVT 33031, SLVT 0 (0.0%)
   check_floorplan: sib_part utilization 55.8% (6769.0 um2 of cells and taps over 12137.5 um2 outside macros and halos)
   check_floorplan: sib_part passed (5078 scan flops on 4 chains)

The remaining failures start at the slot placement select register of one
bank and end at the sum registers of queue entries in another bank, 20 ps
short. The accumulate loop no longer appears among the worst paths.

=========================  ==========  ==========
figure                     r03         r04
=========================  ==========  ==========
cells at synthesis         49,321      44,687
cells after placement      not kept    48,345
WNS (ps)                   -153.5      -20.2
TNS (ns)                   -154.6      -1.85
strip width (um)           74.97       70.16
utilization                58.3%       55.8%
=========================  ==========  ==========

Open: the last 20 ps, expected to move with the clock tree and repair after
it. Not run: clock tree, hold, routing, IR drop.
