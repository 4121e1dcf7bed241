.. ====================================================================
.. 002_first_placement.rst    first placement on the designed floorplan
.. ====================================================================

=================================
Run 002: first placement
=================================

The synthesized netlist of run 001 was placed on the designed floorplan
at commits c2d461a and 28b0715: the 4:1 outline sized from 45%
utilization with scan flip-flops, the two macro clusters, pins by edge,
the met4 and met5 grid, scan swap, timing-driven global placement, scan
stitching by location and detailed placement.

The results are listed below.

==========================================  ==============================================
Item                                        Figure
==========================================  ==============================================
Die                                         4819.42 x 1204.96 um (4.00:1)
Utilization at floorplan / after placement  44.89% / 45.27%
Placed cells (taps, fill, decap left out)   21,981
Scan                                        8 chains of 731 to 732, 5 lockup latches
Worst setup slack, slow, ideal clocks       +0.182 ns (``u_ch0/u_walker/end_source_q[1]``)
Total negative slack                        0
Static IR drop (flow's own estimate)        0.47% VDD, 0.40% VSS
==========================================  ==============================================

The worst path is the walker's cycle 2, from the read-data registers to a
window-end register, as the specification expects. The unpacker and
register bank paths that read -3.4 ns after synthesis met after repair.
The placed count is 61% of the plan's 36,000 (run 001 gives the cause),
and stands in the pending list. The early sign-off run on the placed DEF
passed lock, constrained, exceptions, sdc and the tap rule, and the
placed netlist was proved equal to the RTL with ``scan_en`` held at 0.
