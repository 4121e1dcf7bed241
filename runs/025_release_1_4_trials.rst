.. ====================================================================
.. 025_release_1_4_trials.rst    trial layouts of release 1.4
.. ====================================================================

======================================
Run 025: trial layouts of release 1.4
======================================

Release 1.4 draws the pins from a designed pin plan and holds each data
port's interface cells at its pin (tdec specification, sections 9.4 and
9.7), with the RTL of release 1.3. The trials below were built with
``make layout`` and judged with ``make own-checks`` (``make
check-port-cells check-pins clock-gate-lead`` for trials A to E), each
from the layout inputs of the commit named, in a build folder of its
own where the change was not yet committed. Figures that involve the
SRAMs rest on their typical-only timing view and are estimates.

1 Trials
========

The trials are listed in the order they were built. Drift figures are
the worst endpoint of each stage margin (placement 2.30, clock tree
1.70, route 0.60 ns). Trials A to F ran with the capacitance table of
release 1.3, so their RC figures do not count.

=====  ================  ===================================================  ==============================================
Trial  Commit            Change                                               Result
=====  ================  ===================================================  ==============================================
A      61217e8           pins drawn from the plan, interface cells held at    table 0.0100 fF/um off its refit (met2, met4);
                         their pins                                           a formatter register at 2,278 um gave the
                                                                              centre's second part a tap; 30 record outputs
                                                                              over 300 um with scan wire; 14 endpoints past
                                                                              the placement margin (worst 2.91 ns)
B      A and 3ff21fd     record span 50 um west                               an unpacker register at 2,645 um gave the
                                                                              centre's second part a tap
C      d9fc37d and B     scan bands in strips, clock parts with fewer than    no tap in the second part; table 0.0073 off;
                         8 sinks joined to a tap, inverters passed            ``rec_ready`` 648.5 um (its gate's net ran 629
                         to the interface cells                               um to the arbiter's logic at the formatters)
D      C and region      record arbiter and formatters under the record       ``rec_ready`` 343.2 um (328 um from the span's
                         span                                                 west end), ``rec_valid`` 300.8 um (hop to the
                                                                              chain's tail)
E      D and middle      ``rec_valid`` and ``rec_ready`` in the middle of     ``hrdata[31]`` 319.4 um (the ``hclk`` head's
                         the span, no port register ends a band               walk); mean arrival 4.321 and 4.139 ns, gate
                                                                              lead 0.226 + 0.146 x log2 ns
F      a8c8c8f           clocks planned at 4.4 and 4.2 ns, gate lead          table 0.0092 off; 5 endpoints past placement
                         0.23 + 0.15                                          (``rst_n`` into the slave's synchronizer,
                                                                              2.62 ns), 7 past the clock tree
G      19ffffe           table the mean of trial F's table and its refit      table 0.0048 off (passes); RC +5.59%, 3 paths
                                                                              beyond 5%; drift 2.64 / 1.94 / 0.68 ns; port
                                                                              cells and pins pass
H      G, seed 2         placement seed 2                                     table 0.0124 off; drift 2.33 / 1.83 / 0.68 ns
I      G, ``hclk`` 4.4   ``hclk`` planned at 4.4 ns                           table 0.0045 off (passes), RC +4.04% (passes);
                                                                              drift 2.40 / 1.97 ns (``rst_n`` into the core
                                                                              reset synchronizer: 1.93 ns of hold cells)
J      dfa9b42, 07ca98e  ``hclk`` head in strips, both clocks planned at      table 0.0080 off; RC +4.87%; drift 1.85 /
                         4.8 ns                                               1.58 / 0.61 ns
K      dfa9b42, 4.4      both clocks planned at 4.4 ns                        table 0.0091 off; RC +5.38%; drift 2.28 /
                                                                              1.81 ns
L      0b4ae3d           table the mean of trial G's table and trial J's      table 0.0062 off; RC +4.90%; drift 3.09 /
                         refit                                                2.08 / 0.58 ns (``rst_n`` into the core
                                                                              reset synchronizer)
M      L, seed 2         placement seed 2                                     the clock-tree stage stopped: 0.676 ns of
                                                                              clock slew on a channel 1 walker leaf
N      L, seed 3         placement seed 3                                     table 0.0072 off; RC +5.90%, 10 paths beyond
                                                                              5%
O      095635d           table the mean of trial L's table and its refit      table 0.0073 off (met1); RC +5.68%; drift
                                                                              2.09 / 1.76 / 0.45 ns (channel 1 ``din0``)
P      219adc5           table the mean of trial O's table and its refit      table 0.0051 off (met1); RC +5.65%, 11 paths
                                                                              beyond 5%; drift 2.61 / 1.65 / 0.52 ns; port
                                                                              cells and pins pass; recorded as run 026
Q      P and its refit   table the mean of trial P's table and its refit      table 0.0029 off (passes); RC +8.06% on
                                                                              ``rec_ready`` to ``rec_valid``; port cells
                                                                              fail (``rec_ready`` 595.3 um); drift 2.22 /
                                                                              1.77 / 0.46 ns
=====  ================  ===================================================  ==============================================

2 Pins and interface cells
==========================

The plan puts each span over the logic that it serves (tdec
specification, section 9.4). Trial A's record span, centred in the
centre's first clock part, drew the second formatter past the part's
east edge, and one of its ungated registers took a tap of its own with
14 padding cells. Trial B moved the span 50 um west, and then an
unpacker register pulled towards the register bank crossed into the
same part. Both are stray registers, not interface cells, so a part
with fewer than 8 sinks now hangs them on the nearest tap (trial C on).
No part holds so few sinks in trials C to L, and the trunk keeps the
seven taps of release 1.3.

Trial A's record outputs carried 300 to 400 um of scan wire on their
port nets. A band's two halves were 300 um tall there, so the chain
alternated between the record registers at the north edge and the
formatters. Bands are now walked in strips no taller than 40 um. The
hop from a band's last register to the chain's tail, and from the
``hclk`` head's last register to the lockup latch, then fell on a port
register (``rec_valid`` in trial D, ``hrdata[31]`` in trial E), so no
register that drives an output port ends a band or the head, and the
head is walked in strips as well (trial J on).

In trial C the gate of ``rec_ready`` stood at the pin but its output
ran 629 um to the arbiter's control logic, which placement kept beside
the formatters at the spine: release 1.3's fault in a new place. The
record arbiter and both formatters now form a region under the record
span (trial D), and ``rec_valid`` and ``rec_ready`` stand in the middle
of the span, where that logic lies (trial E). ``rec_ready``'s total
was 648.5 um in trial C and 343.2 um in trial D, and has stayed within
300 um since (278.4 um in trial L).

3 Planned clock arrival
=======================

``make clock-gate-lead`` on trial E measured mean arrivals of 4.321 ns
(``clk_core``) and 4.139 ns (``hclk``) and a gate lead of 0.226 + 0.146
x log2(registers) ns (rms error 0.178 ns). Planned at 4.4 and 4.2 ns
(trials F and G), placement saw the ports captured by ``hclk`` 0.2 ns
early. The global route then found 0.25 ns of hold missing on ``rst_n``
into the slave's synchronizer at the fast corner, the route stage padded
it with buffers worth 1.96 ns at the slow corner, and the endpoint
drifted 2.62 to 2.64 ns past placement. With ``hclk`` planned at 4.4 ns (trials I and K) that path
kept its slack, but the route stage padded ``rst_n`` into the core reset
synchronizer instead (1.93 ns of hold cells in trial I). The interface
registers and synchronizers stand at their pins with almost no wire
ahead of them, so their hold at the fast corner turns on their own
clock arrival against the mean that the budget counts from. Planned at
4.8 ns for both, as in release 1.3, trial J kept every endpoint within
its margin but the route's (0.61 ns). Trial L, the same flow with the
next table, drifted 3.09 ns on the core reset synchronizer again, so
the plan alone does not settle it.

4 Capacitance table
===================

Trial A, the first layout with the new pins, missed release 1.3's
table by 0.0100 fF/um (met4 max 0.1581 against 0.1681, met2 max 0.1457
against 0.1526). The wires that move the fit were found first: met2
length grew from 405,803 to 467,408 um and met4 from 257,780 to 304,295
um, and the long met2 nets are the unpackers' word-register outputs,
which now run about 300 um from the input stage at the south pins to
the aligner in parallel bundles. Without the 247 nets that run 120 um
or more mostly on met2, met2 refits to 0.1449. The table of trial G is
the mean of trial F's table and its refit (release 1.3's rule), and
trial G reproduces it within 0.0048 fF/um. The flow changes of trials I
to L moved the refit again, by 0.0045 to 0.0124 fF/um, and trials J, L,
O and P were each followed by a damped refit. Trial P, 0.0051 fF/um
off, was recorded as run 026 while trial Q was built from its refit.
Trial Q reproduces its table within 0.0029 fF/um, but on it repair hung
an inverter pair 470 um south of the pins on the net of the
``rec_ready`` gate, which failed the port cell check and put the RC of
``rec_ready`` to ``rec_valid`` at +8.06%, so its table was not taken.
Over the 13 layouts whose fit was measured, the refit lay 0.0029 to
0.0124 fF/um from the table that each was built with, so the 0.005
fF/um of the reproduction check is passed or missed by the layout, not
by the table.

5 Per-layer RC
==============

Trial G's three paths beyond 5% are all channel 1 macro reads
(``u_ch1/u_sram1/u_macro/dout0[25]`` to ``window_data_q[121]``, +5.59%:
6.884 ns estimated, 6.519 ns extracted). Before the table or the flow
was touched, the path was split by stage. The clock to the macro is
estimated 0.145 ns late, and the trunk's segments 0.02 to 0.16 ns late,
as far as the channel 1 taps. The rest lies on the two repeaters after
the macro pin: the estimate counts 887.9 um of met3 for net3026, whose
own global route reports 634.8 um and which is drawn as about 620 um
of met3 along the lower edge of the north macro row, and it gives the
net 0.1617 pF against 0.1193 pF extracted (0.671 against 0.514 ns on
its inverter). Over the 3,468 nets of 200 um or more, the estimate's
length lies between 0.70 and 1.24 times the global route's own (5th to
95th percentile), and up to 1.50. The error is the estimate's length
on single nets, not the table, so it comes and goes with the layout:
trials H to J and L have no path beyond 5% (worst +4.04 to +4.90%),
while trials K, N, O and P have 1 to 11 (+5.38 to +5.90%), all channel 1
macro reads.

6 Stage margins
===============

The endpoints past a margin all have 4.5 to 16 ns of routed slack. Two
kinds recur. The ``rst_n`` paths into the reset synchronizers take hold
buffers after placement (section 3). The write data to channel 1's
macros (``din0``) and the read data back (``bridge_rdata``) run 3 mm
along the lower edge of the north macro row, where the estimates at
the clock-tree stage and on the global route miss the routed delay by
1.6 to 1.8 and 0.5 to 0.7 ns. In trial G the register that launches
``din0[9]`` of channel 1 stands at x 1,125 um, and its output and
three repeaters run at y 748 um to x 4,260 um. Both kinds came and went
with the layout: trial J had neither past a margin.
