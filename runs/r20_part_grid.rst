r20: the partition on a corrected power grid, with hold repaired for routing
=============================================================================

The partition (``build/flow/sib_part``, RTL at c24ad46, flow at 5041693, the ECO at d37ce80) was
built again from synthesis on 12 threads, on a machine with no other
layout run until its detailed route. Two changes from r19 went in before
placement:

* The grid's M5 pitch stands 0.12 um clear of the macro keep-out. In r19 the
  west edge VSS strap started on the keep-out's edge, and pdngen left out the
  M2 to M5 vias of every rail that shares an M4 track with a macro pin (160 of
  385 kept). The memory clock leaf buffer's VSS rail had none, where it
  dropped 0.51% on VSS against 0.39% on VDD. Every strip strap now has 385
  (VSS) or 384 (VDD) via stacks, and the grid stage fails if the strap nearest
  either strip edge stands outside 0.12 to 1.2 um inside it (seen to fail
  with the old offset). This is G1 in the design review.
* The global-route stage repairs hold to 20 ps in place of 10, since r19's
  +8.7 ps at FF on global-route estimates read -4.3 ps routed and extracted,
  and the ECO's routing of 47 hold buffers swept the whole block in every
  pass without converging in an hour.

Stage times on 12 threads: synthesis 207 s, global placement 418 s, detailed
placement 149 s, clock tree 1,818 s, global route 5,487 s, detailed route
6,741 s (0 violations after 9 passes: 27,464, 8,100, 7,764, 660, 126, 20, 7,
7, 0). The global-route stage's two hold repairs to 20 ps took most of its
91 minutes (the first alone about 45), against 42 minutes for the whole stage
in r19. A top was global-routing beside the partition from its tree stage on,
on three threads.

==========================================  ===========  ===========  ===========
figure at SS (setup) and FF (hold), flow    tree         global       routed and
                                                         route        extracted
==========================================  ===========  ===========  ===========
setup WNS                                   -0.8 ps      -6.6 ps      -2.0 ps
setup TNS                                   -1.3 ps      -17.8 ps     -2.7 ps
hold WNS                                    +9.9 ps      +19.7 ps     +11.3 ps
register insertion, mean at SS              308.7 ps     353.7 ps     349.1 ps
register spread at SS                       47.9 ps      69.3 ps      74.8 ps
==========================================  ===========  ===========  ===========

Global route had no overflow (M2 54.7%, M3 64.1% of their adjusted capacity
before repair). The partition has 59,678 cells after routing, 3,342 more
than r19, most of them the hold buffers of the larger margin.

Routed hold at FF fell 8.4 ps from the global-route estimate (r19: 13 ps), so
the margin of 20 ps left +11.3 ps where r19 read -4.3 ps, and the ECO needed
no hold buffer.

The ECO
-------

Two threshold-voltage swaps took setup from -2.0 ps to +0.2 ps, and hold at
FF from +11.3 ps to +6.5 ps. The ECO then stopped: with no cell added or moved
it had no net to route, but 11 nets of the swapped cells had lost their wires
(``design_is_routed -verbose`` named them, one a clock leaf net), though a
swap keeps the footprint and the pins. The ECO now routes every net left
without a wire (d37ce80), and its detailed route was run on those 11 nets.
A first attempt at that route was stopped by the kernel's out-of-memory
kill, with a paused top run still holding its memory. The second was stopped
in its first pass, which sweeps the whole block, because it could not end in
the time left. The ECO'd partition therefore has no sign-off yet.

Sign-off of the routed layout before the ECO
--------------------------------------------

As in r19, the routed database was also taken through fill, GDS and views
alone (``build/flow/part_pre``, ``5_2_route.odb`` copied as the ECO's
output) and given a whole ``signoff run`` (``--out build/signoff/part_pre``,
44 minutes on 5 jobs beside the ECO):

* SIGNOFF FAIL with 26 checks passed: lock, placement, size, structure,
  grid, design, lvs, crossings, equiv, macros, parasitics, electrical,
  corners, coverage, routing, bench, power (45.8 mW), gatesim (20 of 20),
  drc, exceptions, constrained, clocks (port-register skew 38.0 ps,
  clock-pin transition 52.7 ps at TT against 60), sdc, mutants, rtl and
  goals. ``record`` is open, since no run has been recorded.
* ``ir`` passed every item and failed only on its stale pending row, now
  removed: VDD 0.35% and VSS 0.39% against 0.5%, where r19 read 0.39% and
  0.51%.
* ``slack``: 35 of 36 items. Setup misses at SS in func by 2.0 ps on 3 of
  11,383 endpoints (a queue entry's stored sum into the pipeline's increment
  register), the flow's own figure. Hold is met everywhere, +11.3 ps at worst
  at FF.

==========  ========================  ========================
mode        setup, SS / TT / FF (ps)  hold, SS / TT / FF (ps)
==========  ========================  ========================
func        -2.0 / +132.4 / +207.5    +35.5 / +24.3 / +11.3
shift       +1532 / +2330 / +2775     +35.5 / +24.3 / +11.3
==========  ========================  ========================

Own checks on that layout (``build/checks_r20``): utilization 52.0% on the
scan netlist and 64.4% on the final layout, hold buffers 5.58% of cell area
(6,094), SLVT 5.70% (3,404 of 59,678), clock-path slew 143.9 ps at worst
against 150, and all four chains shift through on the routed netlist. The floorplan check
stopped with an unclear stream error when pointed at the copied build, which
holds no tap-stage database; it passed on the partition's own build folder.

What was not run
----------------

The top was built on this partition's global-route views
(``scripts/views_at_global_route.tcl``) as a trial while the partition
routed. On placement estimates its tree put the four partitions' latest
registers at 554 to 575 ps at SS and 361 to 377 ps at FF, against 563 to
608 ps and 342 to 366 ps for its own leaves' mean registers. Its global
route ended at setup +1.5 ps and hold +19.1 ps with 4,863 hold buffers, and its detailed route was stopped in its second
pass to free memory for the partition's ECO. No top on the final partition
views, no flat timing and no B stepping has run on this partition yet.
