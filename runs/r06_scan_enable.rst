r06 and r07: scan enable tree and partition growth
===================================================

A shift-mode timing session on the r04 partition (the flow reports only the
functional mode) showed the scan enable unbuffered:

::

   mode shift level sib_part
   worst slack max -28470.3
   Startpoint: scan_en (input port clocked by clk_core)
     5078 25491.4 30991.4 ^ scan_en (in)

Diagnosis. The flow's stages read the SDC in functional mode, where
``scan_en`` and ``test_mode`` are held at 0 by case analysis. Electrical
repair leaves a constant net alone, so the scan enable reached all 5,078 scan
flops, and test mode all clock gates, from the port with no buffer. The top
had the same fault (-361 ns in shift).

Fix (5dc589f). Global placement repairs those two nets with the case
analysis released and sets it again afterwards. In r06 this added 924
buffers in five nets, and the partition's utilization rose to 56.4%, which the
floorplan check failed. The strip now allows 7% growth in place of 4%, and
r07 lands at 54.7%.

::

   r07  floorplan: cell area 6222.8 um2, 2560 taps, strip 72.16 um, die 110.160 x 177.120 um
   r07  summary: wns -15.6 ps, tns -2064.4 ps, cells 49147 (scan flops 5078), area 6786.1 um2
   r07  mode shift level sib_part: worst slack max 2466.6, worst slack min 15.2
   r07  check_floorplan: sib_part utilization 54.7% (6842.1 um2 of cells and taps over 12510.7 um2 outside macros and halos)

=========================  ==========  ==========  ==========
figure                     r04         r06         r07
=========================  ==========  ==========  ==========
shift setup WNS (ps)       -28,470     not kept    +2,466.6
func setup WNS (ps)        -20.2       -20.5       -15.6
func TNS (ns)              -1.85       -4.45       -2.06
utilization                55.8%       56.4%       54.7%
strip width (um)           70.16       70.16       72.16
=========================  ==========  ==========  ==========

Hold in both modes is positive with ideal clocks. Not run: clock tree,
routing, IR drop.
