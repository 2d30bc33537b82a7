r01: first placement of the partition
=====================================

The first full-size partition (QUEUE_DEPTH 8, the first RTL before the
partition ID was registered at the edge) was synthesized with ORFS and taken
through our own stages to detailed placement. Setup repair was limited to the
worst path, because a full repair on a design a whole period short ran for
more than 12 minutes without finishing a pass.

::

   worst slack max -903.1
   tns max -4156654.5
   Startpoint: part_id[0] (input port clocked by clk_core)
   Endpoint: g_bank[0].u_bank.u_queue.g_entry[0].u_entry.g_pixel[1].pixel[31]$_SDFF_PP0_
   [INFO GPL-1014] Final placement area: 12325.09 (+29.68%)

Diagnosis. Four path groups failed. The partition ID went from the port into
the queue match logic with no register. Slot insertion (word match, merge
decision and add into the entry) took one cycle and missed by 534 ps. The
queue head mux fed the accumulate adders directly (-437 ps), and the
accumulate loop itself missed by 305 ps. Synthesis counted 67,115 cells,
nearly three times the plan, and the strip came out 102.5 um wide.

Fix. The partition ID is registered at the edge, the issued entry is held in
an issue register, and QUEUE_DEPTH went from 8 to 5, the reference model's
drop-free depth (r03).

=========================  ==========  ==========
figure                     r01         r03
=========================  ==========  ==========
QUEUE_DEPTH                8           5
cells at synthesis         67,115      49,321
WNS (ps)                   -903.1      -153.5
TNS (ns)                   -4157       -154.6
strip width (um)           102.5       75.0
=========================  ==========  ==========

Not checked in this run: hold, clock tree, routing, IR drop.
