r02: first placement of the top
===============================

The top was synthesized with the partition as a hardened macro, using a
timing view written from the partition after global placement, and taken to
detailed placement with full setup repair.

::

   worst slack max -124.3
   tns max -1688.1
   [INFO GPL-1014] Final placement area: 6139.13 (+20.16%)

Diagnosis. The failing paths crossed the die. Table read data from the east
normalizer column reached the register block in the north-west, about 630 um
away, in one cycle (-124 ps), and the saturation counter took the unregistered
sum of the four partitions' totals (-86 ps). The ready AND of the four
partitions and the normalizer's gate enable also spanned the die with little
margin.

Fix (145013e). The register port's table request and the table read data are
registered beside the tables, the partition status totals are registered and
summed one channel at a time along the south strip, and ``ctl_ready`` and the
normalizer enable pass one register per channel. A table access takes two
more core cycles and ``ctl_ready`` rises four cycles later after a reset,
which the specification allows. The figures after the fix are in a later run.

Not checked in this run: hold, clock tree, routing, IR drop. The timing rests
on a partition view from global placement.
