r03: partition at QUEUE_DEPTH 5
===============================

The reference model found no drop on the workload at a queue depth of 5, with
and without readouts and at five readout start phases, and 4 dropped 37 dwells.
Depth 5 is therefore the smallest allowed depth and the one nearest the
planned 23,000 cells. This run took the committed partition RTL at depth 5
through detailed placement with full setup repair.

::

   floorplan: cell area 6654.4 um2, 2560 taps, strip 74.97 um, die 112.752 x 177.120 um
   [INFO GPL-1014] Final placement area: 8210.81 (+16.60%)
   worst slack max -153.5
   tns max -154566.1
   check_floorplan: sib_part utilization 58.3% (7551.7 um2 of cells and taps over 12958.6 um2 outside macros and halos)

Diagnosis. The worst paths are the bank accumulate loop, from the macro's read
data (240 ps with derate) through 19 levels to ``wd_in`` (-153.5 ps), and slot
insertion into the queue entries (-145 ps). The adders in both paths are
mapped as ripple chains of MAJ cells. ABC maps each combinational cone to the
whole 952 ps clock period, since it sees neither the macro's clock-to-output
delay nor the wires, so a ripple adder looks fast enough to it. Timing repair
then grew the cell area by 16.6%, which puts utilization at 58.3% against the
54% that the floorplan was sized for.

Next. The partition RTL is being restructured so that slot insertion is
pipelined and the accumulate loop holds only the forward select, the adds and
the saturation select. We are also trying a shorter ABC target for the
partition, so that ABC maps the adders for speed.
