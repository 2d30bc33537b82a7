r08: top on the r07 partition view
==================================

The top was placed again with the scan enable repair of 5dc589f and the view
of the r07 partition (110.16 um wide).

::

   floorplan: die 546.048 x 201.120 um, partitions 110.160 x 177.120 um
   [INFO GPL-1014] Final placement area: 5835.78 (+12.73%)
   summary: wns 1.2 ps, tns 0.0 ps, cells 35824 (scan flops 5206), area 5278.0 um2, LVT 7016, RVT 28808, SLVT 0 (0.0%)
   check_floorplan: sib_top passed (5206 scan flops on 4 chains)

Functional setup and hold (ideal clocks) are met. In shift mode the top
still fails:

::

   mode shift level sib_top
   worst slack max -2446.2
   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_bridge_cfg.access_address[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_cfg)
   Path Group: path delay
                      3000.0 3000.0 ^ input external delay
                       952.0  952.0   max_delay

Diagnosis. The scan enable's input delay is given against ``clk_core``, so
its path to the ``clk_cfg`` flops of chain 3 falls under the 952 ps bound
that the SDC sets between the two clocks, on top of the 3 ns port budget.
The bound is meant for the register crossings. Next: in shift mode, give the
scan ports an input delay against each clock that they reach and keep the
crossing bound to register paths.

=========================  ==========  ==========
figure                     r05         r08
=========================  ==========  ==========
die width (um)             537.408     546.048
func setup WNS (ps)        +1.8        +1.2
func TNS (ns)              0.0         0.0
func hold WNS, ideal (ps)  not kept    +35.6
shift setup WNS (ps)       -361,631    -2,446.2
placed cells               34,861      35,824
=========================  ==========  ==========
