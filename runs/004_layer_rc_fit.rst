.. ====================================================================
.. 004_layer_rc_fit.rst    per-layer RC against extraction
.. ====================================================================

===============================
Run 004: per-layer RC fit
===============================

The project's RC check compares, on the routed layout, the delay of the
1,000 worst ``clk_core`` paths with per-layer RC estimates against the
same paths with parasitics extracted from the layout. On the first routed
layout the estimate was high on nearly every path.

The cause was the net capacitance. Estimated capacitance was 18% above
extraction in total, because global routes run 12% longer than the
detailed routes (40% on met3) and the rule-based value assumed more
crowding than this layout has. Wire resistance agreed with extraction to
0.1%, and via resistance is worth about 0.4% of path delay.

The unit capacitance of met1 to met4 is now a least-squares fit of each
extracted net's capacitance against its global-route length on each
layer, per rules set, with clock nets left out (commit efa6bf6). The
figures at the slow corner before and after are below, on the same
routed layout.

====================================  ========  =========  =======  ===========
Estimate                              Mean      99th pct   Worst    Beyond 5%
====================================  ========  =========  =======  ===========
Rule-based values                     +7.07%    12.40%     +15.49%  893
Fitted values                         +0.68%    3.16%      +3.84%   0
====================================  ========  =========  =======  ===========

Clock arrival at the ``clk_core`` sinks moved from 0.361 ns above
extraction to 0.026 ns above. At the fast corner, 75 short input paths
from ``trc*_data`` stay beyond 5%, because the detailed router put their
nets on met4 where the global route used met2; per-layer values cannot
mend that, and the target names the slow-corner worst paths only. The
fitted values belong to this floorplan and layer set, and must be fitted
again when either changes. The fit was made with scripts kept outside
the repository, so the values in the technology set-up are typed in from
this run.
