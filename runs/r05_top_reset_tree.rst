r05: top with the reset tree
============================

An intermediate top run, on the RTL of 145013e with the r04 partition view,
failed on the synchronous reset distribution:

::

   worst slack max -445.9
   Startpoint: u_core_reset_sync.u_second
   Endpoint: u_registers.origin_y[7]$_SDFFE_PP0P_
   -138.5 slack (VIOLATED)   path delay: u_core_reset_sync.u_second -> u_bridge_cfg.u_core_reset_sync.first_stage

Diagnosis. The synchronized core reset drove every core register of the top
from one flop, through about 900 ps of buffers across the 556 um die, and the
same net fed the clk_cfg synchronizer of the core reset, so the crossing
carried the whole buffer tree into its 952 ps bound.

Fix (2635ce1). Each region takes its reset from a local register, one to four
cycles after the synchronizer (one register per front-end unit, register
block, sequencer and normalizer, one per channel along both strips), and each
foreign-reset synchronizer starts at a dedicated register beside the bridge.
The reset-length derivation in the interface document follows this.

::

   floorplan: die 537.408 x 201.120 um, partitions 108.000 x 177.120 um
   [INFO GPL-1014] Final placement area: 5865.08 (+13.30%)
   summary: wns 1.8 ps, tns 0.0 ps, cells 34861 (scan flops 5206), area 5185.1 um2, LVT 6303, RVT 28558, SLVT 0 (0.0%)
   check_floorplan: sib_top passed (5206 scan flops on 4 chains)

=========================  ================  ==========
figure                     before (145013e)  r05
=========================  ================  ==========
WNS clk_core (ps)          -445.9            +1.8
crossing bound slack (ps)  -138.5            +9.1
TNS (ns)                   -39.96            0.0
=========================  ================  ==========

The top is timed against the partition's view from r04, written from its
placed database with estimated wires, so these figures hold only until the
partition is routed. Not run: clock trees, hold, routing, IR drop.
