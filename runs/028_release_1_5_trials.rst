.. ====================================================================
.. 028_release_1_5_trials.rst    trial layouts of release 1.5
.. ====================================================================

======================================
Run 028: trial layouts of release 1.5
======================================

Release 1.5 keeps the RTL, outline, macros, grid, regions, pin plan and
spare plan of release 1.4 and closes its open items at their causes.
Each trial below was built with ``make layout`` from the layout inputs
of the commit named, at the placement seed named, in a build folder of
its own, and judged with the own checks named in each section and
``signoff run --only`` on timing groups (never a sign-off). Figures
that involve the SRAMs rest on their typical-only timing view and are
estimates. Drift figures are the worst endpoint at each stage margin
(placement 2.30, clock tree 1.70, route 0.60 ns).

1 Trials
========

The trials are listed in the order they were built. Seeds 2 to 4 were
built from a clone of the commit with ``place_seed`` changed, and the
release keeps seed 1.

=====  ========  ====================================================  ==============================================
Trial  Commit    Change                                                Result
=====  ========  ====================================================  ==============================================
A      e204685   resets held high in mode ``shift``, clocks planned    seeds 1 and 2 stopped at the clock-tree
                 at release 1.4's measured 4.31 and 4.11 ns            stage on 0.678 and 0.745 ns of slew behind
                                                                       a walker read gate
A2     67ab537   inner tree cells at 0.30 of their capacitance limit   no effect: the same 0.678 ns at seed 1, and
                                                                       seed 3 stopped at the same stage
B      cba6c06   at most 12 loads on a tree cell while the builder     seeds 1 to 3 pass the stage (0.444 to 0.447
                 runs                                                  ns); seed 1 drift 1.809 / 1.490 / 0.341 ns,
                                                                       mean arrival 4.400 and 4.391 ns, gate lead
                                                                       0.312 + 0.150 x log2; sign-off timing groups
                                                                       pass with the held resets
C      9c14f0f   clocks planned at B's measured 4.40 and 4.39 ns       8 endpoints past the clock-tree margin (1.936
                                                                       ns, channel 1 ``din0``); the clock-tree stage
                                                                       added a delay cell on ``hresetn`` at seeds 1
                                                                       and 2
D      14bf210   ``hresetn``'s hold checks planned 0.15 ns early       seed 1: no cell on the resets after placement,
                                                                       drift 1.908 / 1.553 / 0.458 ns, RC 8 paths
                                                                       beyond 5% (+5.67%); seed 3: 4 endpoints past
                                                                       the route margin (0.678 ns, ``din0``)
E      d39a836   route stage repairs setup on one set of wire          seed 1: RC 0 beyond (worst +4.79%), table
                 values (section 3)                                    0.0047 fF/um off its refit (met3, max), drift
                                                                       1.937 / 1.583 / 0.357 ns
F1-F4  7da04f4   table refitted on trial E; ``hresetn`` lead 0.25 ns   section 4
                 (seed 2 at 0.15 ns got a route-stage buffer)
--     --        placement's length bound applied again at the         placement drift 5.19 ns (96 over), 14 past
                 clock-tree stage (trial of F1)                        the clock-tree margin; dropped
--     --        placement's length bound applied again after its      10 past the clock-tree margin (1.989 ns);
                 setup repair (trial of F1)                            dropped
G1-G4  000b2ec   table fitted on the pooled nets of F1 to F4           section 4
=====  ========  ====================================================  ==============================================

2 The core reset in the test modes
==================================

The test protocol holds ``rst_n`` and ``hresetn`` high whenever
``scan_mode`` is high, in shift and in capture (tdec specification,
sections 5.2 and 8.2). Mode ``shift`` sets both to 1 by case analysis,
and the sign-off command's timing groups pass with it (trial B:
parasitics, corners, slack, electrical, constrained, clocks, exceptions
and sdc, 8 of 8). The scan
flush bench drives both resets and stops on a reset that is low while
``scan_mode`` is high. On the release 1.4 netlist it passes, and with
``rst_n`` pulsed for one cycle at shift cycle 300 it fails::

    FAIL  reset low with scan_mode high at 15050 ns: rst_n 0 hresetn 1
    FAIL  scan flush: 1 reset changes against the test protocol

``make check-reset-cells`` follows each reset port through buffers,
inverters and delay cells in the DEF of every stage. The cells on each
port are given below, release 1.4 (run 027's build) against trial G1.

=========  =============  =====================  =====================
Port       Stage          Release 1.4            Trial G1 (seed 1)
=========  =============  =====================  =====================
``rst_n``  placement      4 (1 delay cell)       3 (no hold cell)
``rst_n``  clock tree     4                      3
``rst_n``  route, final   15 (11 hold buffers)   3
hresetn    placement      4 (1 delay cell)       7 (2 delay cells)
hresetn    clock tree     5 (1 delay cell)       7
hresetn    route, final   5                      7
=========  =============  =====================  =====================

With the resets held, the padding of ``rst_n`` is gone at every seed.
What remained was the skew of the registers behind ``hresetn`` at the
fast corner, which placement's one planned arrival hides. In trial C
the AHB spare flops that ``hresetn`` resets took their clock 0.122 ns
after the mean at the fast corner (1.344 against 1.222 ns), and the
clock-tree stage added a ``dlygate4sd1_1``. At seed 2 the same flops
lay 0.16 ns after the mean, and with a lead of 0.15 ns the route stage
still padded the port, since it pads every endpoint within about 0.03
ns of its 0.05 ns margin (removal slack 0.069 ns). Placement now starts
``hresetn``'s hold checks 0.25 ns early, and ``rst_n`` has no hold check
left in either mode.

The planned arrival is set from trial B's measurement (4.40 and 4.39
ns, lead 0.31 + 0.15 x log2). The 4.8 ns rounding is gone, since the
padding that called for it is. The plan against each seed's measurement
is in section 4.

The clock-tree stop of trial M in run 025 recurred at every seed once
the plan moved (trials A and A2). The tree behind each walker's read gate had
one ``clkinv_16`` drive sixteen ``clkinv_16`` leaves over 212 by 206 um
(0.614 pF, 0.68 to 0.75 ns at the slow corner). The builder bounds the
slew at registers (``-max_sink_slew``) but not inside a tree, and
``-max_slew``, ``-load_ratio``, ``-no_inverters``, a capacitance share
and a sink cluster size of 24 left the net as it was (0.69 to 0.75 ns).
It does keep to the design's fanout limit: with 12 loads at most while
it runs, twelve ``clkinv_16`` inputs come to 0.46 pF, and the worst tree
pin came to 0.44 ns at seeds 1 to 3, with the spread of ``clk_core``
arrivals at seed 2 falling from 0.27 to 0.15 ns.

3 The estimate's length
=======================

The measurements of this section were made on the release 1.4 layout
(run 027's build), with the scripts that the RC check and the fit use.
``net3026`` of run 025 is a trial's name. The net of that description
on the release layout is ``net7258``, the second repeater after
``u_ch1/u_sram1/u_macro/dout0[26]`` along the lower edge of the north
macro row, whose global route is 634.8 um of met3.

The router has two estimates of a global route. With one set of wire
values for every corner it takes taut routes from pin to pin and
weights each wire's capacitance by how full the global route leaves its
gcells, 0.68 for a lone wire to 1.64 in a full channel (solved from
estimates with the weights set by hand; the help of the setting says
that these estimates ignore it). With values that differ between
corners, as the route stage's ``layer_rc.tcl`` has, it uses wires
between gcell centres and a met1 wire from every pin to the centre of
its gcell, whatever is asked. So the route stage repaired on the
second, while the RC check and the capacitance fit, which read one
corner, measured the first. No overlapping or repeated segment was
found in 261,240 gcell steps, and the long-net layer rule and the
macros bend ``net7258``'s route by about 5 um.

``net7258`` segment by segment (slow corner, max rules) is given below.

====================================  ===========  =================
Measure                               met3 um      fF
====================================  ===========  =================
drawn                                 638.9        123.6 (extracted)
global route segments                 634.8        --
weighted estimate (RC check, before)  851.5        156.9
the same net routed alone             484.2        --
estimate with weight 1                656.1        --
gcell centres (route stage, before)   634.8        119.3
====================================  ===========  =================

The 887.9 um of run 025 was therefore the crowding weight, not length.
The trunk's segments from the clock pin to channel 1 are given below
(slow corner, max rules).

======================  =======  ========  ========  ==========  ========  ========
Net                     drawn    segments  weighted  extracted   weighted  centres
                        um       um        um        fF          fF        fF
======================  =======  ========  ========  ==========  ========  ========
``clock_entry_net``     573.5    572.7     440.5     62.42       78.44     103.02
``clock_trunk_1_net``   584.6    600.3     643.0     94.87       114.32    110.20
``clock_trunk_2_net``   578.2    579.6     737.2     129.22      131.28    104.64
``clock_trunk_3_net``   581.6    572.7     526.3     84.28       93.70     103.40
``clock_trunk_4_net``   573.5    572.7     637.0     71.64       113.46    103.02
``clock_trunk_5_net``   594.4    579.6     529.0     96.07       94.13     105.14
``clock_trunk_6_net``   584.6    586.5     548.3     98.77       97.64     105.47
======================  =======  ========  ========  ==========  ========  ========

The trunk's length is counted within 3% of the drawn wire by both
estimates. It is late at channel 1 (+0.12 to +0.14 ns at the channel 1
tap) because the trunk extracts at 0.157 fF/um on average (0.109 to
0.223 by segment) against the table's 0.178 for met3, which is fitted
on signal nets. The clock nets total 128.36 mm drawn; gcell centres
count 151.41 mm, of which 26.19 mm are pin wires over 7,446 clock pins
(3.52 um each), and the weighted estimate 145.95 mm.

The counted length over the drawn length on each layer is given below,
for the signal nets of 200 um or more drawn (2,379) and the clock nets
(730) of the release 1.4 layout, and for trial G1 after the change.

=====================================  ======  ======  ======  ======  ======  ======
Estimate                               met1    met2    met3    met4    all     clocks
=====================================  ======  ======  ======  ======  ======  ======
route stage before (gcell centres)     1.469   1.181   0.964   0.892   1.012   1.180
RC check and fit before (weighted)     1.340   1.356   1.163   0.885   1.127   1.137
weighted, weight 1 (length alone)      1.273   1.384   0.993   0.881   1.019   1.130
both after, trial G1 (weighted)        1.257   1.329   1.192   0.891   1.134   1.128
=====================================  ======  ======  ======  ======  ======  ======

Neither estimate counts length that the net does not have on long
nets: length alone is within 2% of the drawn wire, and the global route
puts more of it on met1 and met2 than the router draws. The weight is
a real effect: straight met3 nets extract at 0.113 fF/um alone and
0.217 fF/um in a full channel, and a fit on length alone gave 14 to 253
paths beyond 5% where the weighted estimate gave 11. The gcell-centre
estimate's pin wires are the one count of length that a net does not
have, 3.44 um a pin, and no setting removes them: the two-pin net
``u_ch0/u_walker/_2462_``, 6.18 um drawn, counts 13.68 um of met1.

So the route stage now sources the max rules for every corner
(``FLOW_RC_SETUP``) for its global route and setup repair, and each
corner's own values for hold repair at the fast corner. Route repair
and the RC check and fit then share one estimate. The tools notes list
the corner rule and the pin wires as weaknesses of the router.

Giving the checks the route stage's estimate instead was measured too,
and it made 463 of the 1,000 paths miss (worst +12.28%) and every
value of the table miss its refit (0.0281 fF/um). A fit of the
crowding weights per layer with the capacitance (two estimates a layer,
lone and full) left the RC check as it was at seeds 1 to 3 (8, 3 and 3
beyond with the committed capacitance) and its 24 values moved by up to
0.038 fF/um between seeds, so it was not taken.

4 Seeds
=======

The release flow of each row is named in section 1. The capacitance
figure is the largest distance of the refit from the table the layout
was built with; RC is the count beyond 5% and the worst of the 1,000
paths; drift is the worst endpoint at placement, clock tree and route,
with the count past the margin. Setup and hold are the sign-off
command's slack groups. Plan against measurement is the mean arrival
of ``clk_core`` and ``hclk`` on the built tree against 4.40 and 4.39 ns.

=================================  ===============  ===============  ===============  ===============
Figure                             Seed 1 (G1)      Seed 2 (H2)      Seed 3 (G3)      Seed 4 (G4)
=================================  ===============  ===============  ===============  ===============
capacitance table, largest off     0.0043           0.0036           0.0032           0.0025
RC, beyond 5% and worst            0, +4.82%        0, +3.69%        1, +5.99%        1, +5.06%
RC, 99th percentile and mean       3.80%, +1.45%    3.58%, +1.43%    3.98%, +0.72%    3.42%, +1.19%
drift placement (over 2.30)        2.061 (0)        1.928 (0)        1.985 (0)        2.231 (0)
drift clock tree (over 1.70)       1.584 (0)        1.544 (0)        1.690 (0)        1.907 (4)
drift route (over 0.60)            0.671 (4)        0.370 (0)        0.349 (0)        0.455 (0)
cells added on the resets          0                0                0                0
setup, hold (sign-off groups)      +2.413, +0.090   +2.754, +0.085   +2.632, +0.085   +2.942, +0.084
skew slow, clock slew slow         0.521, 0.456     0.326, 0.446     0.460, 0.425     0.388, 0.443
mean arrival clk_core, hclk        4.466, 4.282     4.456, 4.355     4.500, 4.217     4.448, 4.244
gate lead base + step x log2       0.185 + 0.167    0.129 + 0.176    0.228 + 0.161    0.242 + 0.157
counted/drawn, long signal nets    1.134            1.124            1.126            1.124
counted/drawn, clock nets          1.128            1.117            1.119            1.120
=================================  ===============  ===============  ===============  ===============

Seeds 1, 3 and 4 were built from commit 000b2ec and seed 2 from e07b8e7,
whose only layout change, a buffer again at an input port that meets
logic after repair, is inactive at seeds 1, 3 and 4: their layout
digests at e07b8e7 equal those at 000b2ec. At seed 2 without it
(trial G2), setup repair had left the slave's core reset synchronizer
on the ``rst_n`` port beside a new buffer, and the sign-off command's
electrical group failed on it (G2 otherwise: RC 0 beyond at +4.63%,
table 0.0050 off, 4 endpoints past the clock-tree margin at 1.775 ns).

The counted over drawn length per layer on G1 is 1.257, 1.329, 1.192
and 0.891 from met1 to met4 over the 2,325 long signal nets, and 1.962,
1.407, 0.807 and 0.709 over the clock nets, which ``make net-layers``
counts as every net that carries a clock (1,054, against 730 of the
tree in section 3). The 1.13 over all is the crowding weight; length
alone lies within 2% of the drawn wire (section 3).

The capacitance table passes at all four seeds, and the reset cells
check at all four. The RC check passes at seeds 1 and 2 and misses by
one path at seeds 3 and 4: ``u_ch1/u_sram1/u_macro/dout0`` to the walker's
window registers at seed 3 (+5.99%), the channel 1 macro reads of
release 1.4, late by the trunk's clock and by repeater nets along the
north macro row. The estimate's crowding weight follows extraction on
average, within about 0.01 fF/um on long met3 nets, but single nets
spread 15 to 20% around it, both ways: the worst RC paths carry nets
estimated heavier than they extract, and the ``din0`` paths that miss
the stage margins carry nets estimated lighter (on G1, ``din0[17]``'s
five nets by 20 to 37%, 0.58 ns on the path). That spread is what
limits both.

The stage margins miss at seeds 1, 2 (G2) and 4 on one kind of
endpoint, the write data ``din0`` of channel 1's four macros, launched
from the register bank at x 1,025 um and carried 3 mm east along the
lower edge of the north macro row, with 6.5 ns of routed slack. At the
clock-tree stage the drift is route-stage buffers on those nets (0.92
ns on G4) and the same nets' delay (0.69 ns); at route it is the same
nets alone (0.65 ns on G1). Two trials that applied placement's 800 um
length bound again, at the clock-tree stage and after placement's setup
repair, moved the miss to other ``din0`` endpoints (1.99 and 2.01 ns)
and were dropped.

5 Not checked
=============

The per-layer figures of section 3 were measured on release 1.4's
layout only, and the two-factor fit on F1 to F3 only. Trials G1 to G4
were not signed off in full: only the sign-off command's slack, clocks
and electrical groups ran on them, and the views were not built.
