r09: first clock tree and global route of the partition
========================================================

The new ``cts`` and ``global_route`` stages were run on a copy of the placed
partition (the r06 placement). The register tree is built first with the four
macros' clock pins disconnected, and the macros then hang on an early branch
of their own (a BUFx12f below the clock pin driving one buffer per macro
column). Setup and hold are repaired after the SDC is read again with
propagated clocks.

::

   worst slack max -131.6      (after global route, SS)
   worst slack min -3.8        (after global route, FF)
   Startpoint: rst_core (input port clocked by clk_core)
   Endpoint: g_bank[2].u_bank.u_queue.g_entry[2].u_entry.g_pixel[2].u_sum_gate.u_icg
             (rising clock gating-check end-point clocked by clk_core)

================================================  ===============  =================
figure                                            after the tree   after global route
================================================  ===============  =================
setup WNS / TNS at SS                             -100.2 / -101.5  -131.6 / -191.2
hold WNS                                          +10.0            -3.8 (FF)
register insertion delay at SS, mean (ps)         333              373
register skew at SS / FF (ps)                     53 / 34          55 / 44
macro offset at FF to the mean bank register      69 to 72         82 to 98
macro offset at SS to the mean bank register      128 to 135       144 to 163
hold at the macro inputs at FF (ps)               +54.7            +68.3
global-route overflow                                              0
================================================  ===============  =================

Hold repair added 2,046 buffers, 149.2 um2 or 2.0% of the cell area.

Diagnosis. Two kinds of path fail. First, the partition's reset input reaches
the clock gates' enables through logic, since the gate wrapper ORs the reset
into the enable, and the gates sit high in the tree, about 155 ps earlier
than the registers that the port budget counts from. The reset must reach
the gates from a register inside the partition instead. Second, the
accumulate write data is also launched by registers (the pending write and
the increment), not only by the macro's read data, so those paths pay the
early macro branch in full (-91 ps after global route). The plan assumed the
accumulate loop sees none of the offset. Hold at the macro inputs is 55 to
68 ps with no buffer, so a smaller offset would serve, which the plan's R13
sizing has to be weighed against.

Next. Register the reset for the clock gates inside the partition, and
decide the macro offset from the measured hold at the macro inputs. Detailed
routing and extraction were not run.
