r10: partition RTL for the clock tree, and its first tree sized at FF
=====================================================================

Two paths failed in the first clock tree of the partition (r09). The reset
reached the clock gates' enables straight from the ``rst_core`` port, and the
gates sit about 150 ps ahead of the registers in the tree. The read select of
the accumulate came from one register, which reached its 128 loads through
about 150 ps of buffers and then paid the whole macro clock offset into
``wd_in`` (-91 ps). The RTL now registers ``rst_core`` once inside the
partition (ed754ed), and the read and clear selects of the accumulate come
from eight kept copies each, one for every 16 bits of the word.

The first placement of that RTL missed setup by 68.5 ps (TNS -69 ns). The
failing paths ran from the pixel selects through the queue's slot adders into
the entry sums, and the 24-bit adds had been mapped as ripple chains of MAJ
cells. The four slot adders of each bank are now kept modules (4a5365a), which
synthesis maps as prefix adders, as it already did for the accumulate.

::

   placed, ed754ed   wns -68.5 ps, tns -68998.3 ps, cells 49992
   placed, 4a5365a   wns -6.6 ps, tns -174.1 ps, cells 51263

The clock tree stage now sizes the macros' early branch by the hold slack at
the macro inputs at FF, which is what the offset is for, instead of a fixed
offset. With no delay buffer that slack was 60.2 ps, and three buffers
brought it to 31.4 ps, inside the 15 to 35 ps window of the settings. The
tree also gained one buffer at the clock port, since the SDC's BUFx2 driver
on the port could not drive the three roots under the 150 ps transition limit.

::

   macro branch: hold slack at the memory inputs 60.2 ps
   macro branch: 3 delay buffers, hold slack at the memory inputs 31.4 ps

==========================================  =================  ==================
figure                                      after the tree     after global route
==========================================  =================  ==================
setup WNS / TNS at SS                       -39.5 / -16.3 ns   -84.7 / -59.0 ns
hold WNS                                    +9.7               -18.5
register insertion at SS, mean (ps)         283.8              302.8
register spread at SS / FF (ps)             46.7 / 30.7        67.0 / 56.3
macro offset at FF, mean bank register      42 to 44           46 to 63
global-route overflow                                          0
==========================================  =================  ==================

Hold repair added 1,977 buffers, 144.1 um2 or 1.90% of the cell area. The
setup repair after the tree took 54 minutes for 2,158 failing endpoints and
gained 15 ps, so the post-route repair is limited to the worst paths.

The worst path after global route runs from a queue entry's pending bit
through the slot adder into the pipeline's increment register, whose gated
clock arrives 57 ps before the launching register's. Timing is not closed in
this run.
