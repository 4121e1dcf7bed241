.. ====================================================================
.. 031_release_1_6_trials.rst    trial layouts of release 1.6
.. ====================================================================

======================================
Run 031: trial layouts of release 1.6
======================================

Release 1.6 keeps the RTL, outline, macro places, grid, regions, pin
plan, interface cell rule, spare plan and reset protocol of release 1.5,
and takes its two open items, the per-layer RC and the stage margins, to
their common cause. Each trial below was built with ``make layout`` from
commit 59ff56d with the change named, at the placement seed named, in a
build folder of its own, and judged with the block size, stage margin,
stage drift, RC, reset cells, skew and clock slew checks. The release
flow (trial AA) is commit 373f8ee. Figures that involve the SRAMs rest
on their typical-only timing view and are estimates. Drift figures are
the worst endpoint at the placement, clock-tree and route margins
(2.30, 1.70 and 0.60 ns).

1 Trials
========

The trials are listed in the order they were built. A cell count over
24,442 fails the size check (plan 22,220 within 10%), and RC is the
count of the 1,000 worst ``clk_core`` paths beyond 5%.

=====  ====================================================  ==============================================
Trial  Change                                                Result
=====  ====================================================  ==============================================
A      placement's design repair with a 20% transition and   seed 1: 13 endpoints past the clock-tree
       load margin                                           margin (1.829 ns); seed 4: margins met, RC 2
                                                             beyond (+10.49%, ``rec_ready``)
L      A with the long-net layers set before placement's     stopped at placement: 40 port 1 pins about
       repair                                                300 um from their shared tie cells
B      the nets into the macros over 300 um repaired first   margins met at seeds 1 and 4; seed 1 24,697
       with a 60% margin, their repeaters kept               cells; the margin gave eleven weak stages
                                                             of 0.4 to 1.0 ns on ``din0``
C      B from strong repeaters only, 20% margin              margins met at seeds 1 and 4 (1.678 ns at
                                                             the clock tree); seed 1 24,525 cells, RC 1
                                                             beyond; the first pass's inverters stayed
D      whole chains back to their source built again:        margins met at seeds 1 and 4 (worst 1.906 /
       buffers out, inverters made ``inv_8``, strong         1.489 / 0.452 ns); 24,966 and 24,556 cells,
       repeaters at 500 um, antenna diodes alone             463 more diodes than release 1.5
E      D with the chains' antenna repair at placement        stopped at placement: a port 1 tie cell left
                                                             300 um from its pins
F      D with antenna repair as for other nets               margins met at seeds 1 and 4; 24,709 cells
                                                             at seed 1; no route-stage repeater on a kept
                                                             chain
G      F with 14 loads a tree cell                           seed 2: 1 endpoint past the clock-tree margin
                                                             (1.704 ns, ``bridge_rdata[13]``), 24,587
                                                             cells
H      F without the timing-driven pass's netlist changes    23,657 to 23,839 cells, but 24 spare groups
                                                             against 27; ``bridge_rdata`` past the
                                                             clock-tree margin at seeds 1, 2 and 4, and
                                                             seed 3 stopped on 0.604 ns of clock slew
Q, R   H with strong repeaters on every net of up to 8       clock-tree margin missed at seeds 1 and 4
       loads over 1,000 um (R: 600 um)                       (R1 met it), seed 3 stopped on clock slew
S      Q with the kept nets' antennas mended by diodes,      route margin missed at seeds 1, 2 and 4
       10 loads a tree cell                                  (0.654 to 0.758 ns)
T      S with twice the spacing on the kept nets             every margin missed at every seed (up to
                                                             3.72 ns at the clock tree); dropped
U      F with the gated trees built without 16-strength      margins met at seeds 1 to 4; 24,109 to 24,443
       cells under the design's fan-out limit                cells; RC missed at seeds 2 and 3
V      U at 600 um                                           24,134 to 24,329 cells; seed 2: 1 endpoint
                                                             past the clock-tree margin (1.897 ns,
                                                             ``bridge_rdata[13]``)
W      V with any chain over 1,500 um built again as well    margins met at seeds 1 to 4; 24,556 cells at
                                                             seed 2; RC missed at seed 2 (+8.31%)
X      W at 2,000 um                                         margins met; 24,459 cells at seed 4; RC
                                                             missed at seeds 1 to 3
Y      X with the clock-tree and route stages' design        margins met (worst 1.683 / 1.359 / 0.530 ns);
       repair kept off the chains' nets                      24,447 and 24,489 cells at seeds 2 and 4
Z      Y with the chains into the macros alone               seed 2: 1.897 ns at the clock tree; RC missed
                                                             at seeds 1 to 3
AA     Y without a transition margin in the chains' pass     the release flow: section 4
AB     AA with the chains out of the macros over 300 um      24,531 to 24,564 cells at seeds 1, 3 and 4;
                                                             RC missed at seeds 1 to 3; dropped
=====  ====================================================  ==============================================

The trials at the other seeds of each row were built from a clone with
``place_seed`` changed. The release flow at seeds 2 to 4 was built
again from commit 88547df, whose layout inputs are those of 373f8ee, and
its final layouts equal trial AA's at each seed component for
component.

2 The estimate along the north macro row
========================================

Each net's estimated capacitance (the RC check's global-route estimate,
written by ``scripts/net_estimate.tcl``) was set against its extraction
at the slow corner with the max rules, ground and coupling apart, with
its drawn length per layer on the routed layout and the length the
estimate counts on each layer (``make net-caps``). The estimate over
the extraction is the product of four factors: the crowding weight, the
global-route length over the drawn length, the layer mix, and the
table's price of the drawn wire over its extraction. The nets of the
worst routed path to ``u_ch1/u_sram3/u_macro/din0[17]`` on the release
1.5 layout are given below (fF and um).

=====================  ======  ======  ======  ========  ============  ============  ======  =====  =======
Driver                 Est.    Ext.    Ground  Coupling  Drawn met3/4  Counted 3/4   Weight  G/D    Est/ext
=====================  ======  ======  ======  ========  ============  ============  ======  =====  =======
``wdata_value[17]``    74.4    104.0   42.1    61.9      326 / 107     415 / 6       1.16    0.84   0.716
``load_slew4612``      168.9   203.7   97.1    106.5     628 / 235     851 / 115     1.18    0.95   0.830
``rebuffer1453``       143.1   140.2   45.5    94.7      640 / 65      816 / 0       1.29    0.90   1.020
``rebuffer1451``       205.7   257.3   85.0    172.3     947 / 140     1158 / 0      1.22    0.89   0.800
``rebuffer1455``       69.2    83.2    28.9    54.3      314 / 25      386 / 6       1.12    1.04   0.831
``rebuffer1450``       186.8   173.9   115.1   58.7      501 / 648     517 / 577     0.92    1.03   1.075
path                   848.1   962.2   413.7   548.5                                  1.13    0.94   0.881
=====================  ======  ======  ======  ========  ============  ============  ======  =====  =======

The counted length is weighted by crowding, so it exceeds the drawn
length where the weight is above 1.

Four of the six nets are 17 to 28% light and two are 2% and 8% heavy.
Summed over all 32 bits, channel 1's write data is not light (1.003),
and its spread is the population's: 20 of its 208 nets over 200 um lie
below 0.85 and 30 above 1.15, against 88 and 187 of the 1,036 long met3
nets. The nets of the seed 3 RC miss, ``u_ch1/u_sram1/u_macro/dout0[26]``
to ``window_data_q[122]``, are given below (fF and um). None has wire
within 10 um of a macro or in a gcell that a macro covers in part.

==============================  ======  ======  ======  ========  ======  ======  =====  =======
Driver                          Est.    Ext.    Ground  Coupling  Drawn   Weight  G/D    Est/ext
==============================  ======  ======  ======  ========  ======  ======  =====  =======
``u_sram1`` ``dout0[26]``       6.3     7.3     7.3     0.0       52      0.67    1.18   0.855
``u_sram1/rebuffer2976``        53.7    45.5    21.9    23.6      314     0.95    1.03   1.181
``u_sram1/rebuffer2977``        147.9   131.3   47.2    84.0      659     1.23    1.05   1.127
``u_walker/_5321_``             19.0    13.1    7.0     6.1       66      1.02    1.76   1.454
``u_walker/_5396_``             16.8    11.8    6.9     4.9       75      1.34    1.00   1.424
path                            243.6   208.9   90.4    118.6     1,166                  1.166
==============================  ======  ======  ======  ========  ======  ======  =====  =======

The candidates compare as below, for the nets over 200 um.

====================================  ================================================  ===========
Candidate                             Figure                                            Explains
====================================  ================================================  ===========
coupling to the bus's own bits        light ``din0`` nets 0.0473 fF/um, heavy 0.0463    no
coupling to all neighbours            the 4 light nets extract 0.037 fF/um above the    yes, with
                                      population, 0.034 of it coupling, while their     the weight
                                      weight rises 7.7% against 18.5%
layers priced                         layer mix +0.5% on the light nets, -0.6% on the   no
                                      seed 3 read nets
drawn met4 jogs                       light nets draw 18 to 21% on met4 against 4 to    yes, light
                                      7% counted; global over drawn 0.93 against 1.07   side
macro edge, pins, ring                the light nets have no wire within 10 um of a     no
                                      macro; population +0.4% with such wire, +2.5%
                                      without
gcells a macro covers in part         none on the light nets or the seed 3 path;        no
                                      population +1.6% with, +2.3% without
the weight's response                 rises with extracted fF/um at a slope of 0.56     yes
                                      in logarithms (seeds 1 and 3)
====================================  ================================================  ===========

The weight follows a net's own surroundings only half way. A net among
more neighbours than its gcells show is counted light, and the read
nets, which have fewer (0.180 fF/um extracted against 0.200 for the
population), keep a population weight and are counted heavy. The
estimate is the router's, and no setting gives it a net's neighbours,
so the cause is not mended in the estimate, and no override names a
net. The table and the long-net rule are unchanged, so no refit was
due. What is mended is how much the delay of the long chains follows
the estimate (section 3). The sets' sums at each seed are given below,
estimate over extraction, for channel 1's ``din0`` paths and the read
nets of ``u_ch1/u_sram1`` (release 1.5 at seed 2 is trial H2 of run 028).

===============================  ========  ========  ========  ========
Set, release                     Seed 1    Seed 2    Seed 3    Seed 4
===============================  ========  ========  ========  ========
``din0`` paths, 1.5              1.003     1.024     1.004     1.010
``din0`` paths, 1.6              0.985     0.986     0.977     0.989
``dout0`` reads, 1.5             1.028     1.069     1.072     1.059
``dout0`` reads, 1.6             1.026     1.044     1.037     1.034
long met3 nets, 1.5              1.006     1.008     1.003     1.009
long met3 nets, 1.6              1.004     1.005     0.991     1.007
===============================  ========  ========  ========  ========

3 The write bus before the clock tree
=====================================

At seed 4 of release 1.5 the route stage's design repair, which buffers
nets that meet their limits narrowly for what routing may add
(``RSZ-9914``), inserted ``load_slew8731`` (``buf_2``) into the write
data of channel 1 and made ``load_slew4746`` a ``buf_2``: 0.92 ns of the
1.907 ns drift at the clock-tree stage. The chain came from
placement's repairs, which buffer with the weakest cells that meet the
limit, and the route stage's estimate, heavier on long met3 nets than
placement's (0.175 fF/um and a weight of about 1.1, against 0.161
fF/um), put them within its reach.
Antenna repair put further repeaters (``antbuf``) on such chains at the
route stage. Placement's 800 um bound applied again did not help,
because it buffered the chains again with the same weak cells: applied
at the clock-tree stage, its cells came after placement had timed the
paths (placement drift 5.19 ns), and applied after placement's setup
repair, the chains stayed as sensitive to their wires as before (1.989
ns at the clock tree).

The chains are now built again at placement from strong repeaters and
kept (tdec specification, section 10.7). The clock-tree and route
stages hold the kept chains' nets from design repair, and hold and
antenna repair still reach them. After the clock tree, only hold cells
were added on the image path: on channel 0's write data beside its
macros, up to 0.357 ns, at seeds 1 to 3. Antenna repair put one
``antbuf`` on a kept chain at each seed, each on a branch to a scan data
input (a spare flip-flop's at seed 1) that mode ``func`` does not time,
and none on a path to a macro pin or a stage register. The endpoints
that only one side times were 0 at every stage and seed, in release 1.5
and in 1.6.

The drift of ``din0[17]`` of channel 1 (the worst of its four macros)
and of the worst endpoint of each seed are given below by part, in ns:
clock, hold cells, other inserted cells, resized cells and the same
cells and nets (tdec specification, section 10.3).

=====  ===============  =================================  =================================
Seed   Stage            ``din0[17]``, 1.5 / 1.6            Worst endpoint, 1.5 / 1.6
=====  ===============  =================================  =================================
1      placement        2.061 (0.565, 0, 0, 0, 1.496) /    the same / 1.604 ``u_ch0`` ``addr0[1]``
                        1.253 (0.362, 0, 0, 0, 0.891)      (0.720, 0, 0, 0, 0.883)
1      clock tree       1.584 (0.121, 0, 0, 0, 1.463) /    the same / 1.190 ``bridge_rdata[0]``
                        0.944 (0.089, 0, 0, 0, 0.855)      (0.230, 0, 0, 0, 1.127)
1      route            0.671 (0.020, 0, 0, 0, 0.651) /    the same / 0.440 ``u_ch0`` formatter
                        0.093 (0.019, 0, 0, 0, 0.074)      (0.090, 0, 0, 0, 0.331)
2      placement        1.599 / 1.023                      1.928 ``din0[3]`` / 1.675
                                                           ``bridge_rdata[7]``
2      clock tree       1.212 / 0.674                      1.544 ``din0[3]`` (0.090, 0, 0, 0,
                                                           1.454) / 1.435 ``bridge_rdata[7]``
                                                           (0.013, 0, 0, 0, 1.368)
2      route            0.006 / 0.033                      0.369 / 0.330
3      placement        1.593 / 1.347                      1.985 ``din0[18]`` / 1.725
                                                           ``bridge_rdata[1]``
3      clock tree       1.297 / 0.929                      1.690 ``din0[18]`` (0.115, 0, 1.524,
                                                           -0.361, 0.413) / 1.319
                                                           ``bridge_rdata[9]`` (-0.064, 0, 0, 0,
                                                           1.348)
3      route            0.044 / 0.188                      0.349 / 0.500
4      placement        1.227 / 1.096                      2.231 ``din0[6]`` / 1.546 ``u_ch0``
                                                           ``addr0[0]``
4      clock tree       0.900 / 0.780                      1.907 ``din0[6]`` (0.107, 0, 0.915,
                                                           0.180, 0.705) / 1.061 ``din0[13]``
                                                           (0.058, 0, 0, 0, 1.003)
4      route            below 0 / 0.126                    0.455 / 0.463
=====  ===============  =================================  =================================

The worst drift of the block moved to the image read data into the
register bridge (``bridge_rdata``), chains of 3 mm that the rule now
builds again too. Their drift is the same cells and nets alone (1.13 to
1.37 ns at the clock tree), with no inserted cell.

4 The flow at placement seeds 1 to 4
====================================

The release flow at each seed is given below, against release 1.5's
(run 028 section 4; seed 2 there is trial H2, the release flow). Setup
and hold are the sign-off command's slack groups (``signoff run --only
slack,clocks,electrical``, which passed at every seed); the other
figures are the own checks'.

=================================  ===================  ===================  ===================  ===================
Figure, 1.5 / 1.6                  Seed 1               Seed 2               Seed 3               Seed 4
=================================  ===================  ===================  ===================  ===================
placed logic cells                 24,347 / 24,323      -- / 24,295          -- / 24,250          -- / 24,281
capacitance table, largest off     0.0043 / 0.0028      0.0036 / 0.0025      0.0032 / 0.0038      0.0025 / 0.0042
RC, beyond 5% and worst            0, +4.82% /          0, +3.69% /          1, +5.99% /          1, +5.06% /
                                   0, +4.92%            2, +5.77%            0, +4.88%            0, +4.91%
drift placement (over 2.30)        2.061 / 1.604        1.928 / 1.675        1.985 / 1.725        2.231 / 1.546
drift clock tree (over 1.70)       1.584 / 1.190        1.544 / 1.435        1.690 / 1.319        1.907 (4) / 1.061
drift route (over 0.60)            0.671 (4) / 0.440    0.370 / 0.330        0.349 / 0.500        0.455 / 0.463
cells added on the resets          0 / 0                0 / 0                0 / 0                0 / 0
setup, hold (sign-off groups)      +2.413, +0.090 /     +2.754, +0.085 /     +2.632, +0.085 /     +2.942, +0.084 /
                                   +2.507, +0.096       +2.601, +0.086       +2.592, +0.085       +2.473, +0.097
skew slow, clock slew slow         0.521, 0.456 /       0.326, 0.446 /       0.460, 0.425 /       0.388, 0.443 /
                                   0.531, 0.498         0.358, 0.436         0.478, 0.457         0.451, 0.460
mean arrival ``clk_core``, hclk    4.466, 4.282 /       4.456, 4.355 /       4.500, 4.217 /       4.448, 4.244 /
                                   4.447, 4.202         4.269, 4.093         4.460, 4.250         4.268, 3.954
counted/drawn, long signal nets    1.134 / 1.149        1.124 / 1.129        1.126 / 1.135        1.124 / 1.136
=================================  ===================  ===================  ===================  ===================

The stage margins pass at all four seeds, with no repeater added to the
write bus after placement. The capacitance table and the reset cells
check pass at all four. The RC check passes at seeds 1, 3 and 4 and
misses at seed 2 by two paths: ``u_ch1/u_sram1/u_macro/dout0[25]`` to
``u_ch1/img_rdata[25]`` (+5.77%, estimated 6.708 against 6.342 ns) and
``rec_ready`` to ``u_record_arbiter/rec_valid`` (-5.17%, 1.217 against
1.283 ns). The first is a macro read on nets that the weight counts
heavy (section 2), the second a 1.3 ns port path on which 66 ps is 5%.
The gated trees without 16-strength cells stopped at no seed (worst
clock slew 0.46 ns), where trial H with twelve loads stopped at seed 3.
The measured ``hclk`` arrival lies 0.04 to 0.44 ns before its planned
4.39 ns at seeds 2 to 4, and the plan was not renewed.

5 What release 1.5 left untraced
================================

Release 1.5 is not the netlist of release 1.4: synthesis reads the
capacitance table through the flow's wire values (tdec specification,
section 10.6), and 1.5's pooled refit gave 17,910 synthesized cells
against 17,796. Synthesizing the 1.5 sources with 1.4's table gave 1.4's
netlist byte for byte, and with 1.5's table 1.5's. The moves below all
rest on that new draw, and on two settings of the clock tree.

The setup slack fell from +2.585 to +2.413 ns. Release 1.4's worst path,
a falling-edge macro read of channel 0, has +3.209 ns in 1.5, and 1.5's
is walk-loop cycle 3 of channel 0, ``end_q`` to ``u_ch0/u_sram2``
``addr0[8]``. Timed on both layouts at every stage, that path lost 0.677
ns routed: 0.447 ns of data, two wire hops of about 235 um where 1.4
made one, and 0.230 ns of clock, ``end_q`` launched 0.184 ns later
behind deeper trees (twelve loads a tree cell) and the channel 0 macro
tap padded to 0.10 ns before the latest tap. No cell of the path was
inserted or resized after placement, and its slack stayed above every
stage margin, so no repair made it worse. Release 1.6 has +2.507 ns at
seed 1 (run 032).

The models' ``clk_core`` minimum period, 10.615 and 11.218 ns, is set by
that same path in both releases (``end_stop_q`` and ``end_q`` into
``addr0[8]``), since 1.4's worse paths launch at the falling edge. Of
the 0.603 ns, 0.504 ns is the path on the project's extraction and
0.099 ns that the views' extraction times it 0.20 ns (1.4) and 0.30 ns
(1.5) slower than the project's.

The placed count rose by 336 cells. The clock-tree stage took 329 of
them, 316 in the tree builder (888 cells against 572, mostly
``clkinv_16``) under the bound of twelve loads a tree cell. The route
stage took 56 more hold buffers (122 endpoints padded for narrow hold)
and 50 fewer diodes, and synthesis 54 fewer cells that survived. The
cells of release 1.6 against 1.5 by kind and by the stage that added
them are given below (``make cell-kinds``, seed 1).

=====================  =======  =======  =======  =======  =======
Kind                   scan     place    cts      route    total
=====================  =======  =======  =======  =======  =======
synthesized logic      -28      0        0        0        -28
repair rebuffer        0        -259     0        0        -259
repair remap           0        -64      0        0        -64
repair load_slew       0        +147     0        0        +147
repair max_length      0        +144     0        0        +144
repair max_cap         0        +17      0        +1       +18
repair fanout          0        +94      -3       0        +91
hold cells             0        0        +16      +22      +38
clock tree builder     0        0        -142     0        -142
clock trunk and pads   0        0        -2       0        -2
antenna diodes         0        0        0        +46      +46
antenna repeaters      0        0        0        -7       -7
antenna loads          0        0        0        -6       -6
placed logic cells     -28      +79      -131     +56      -24
=====================  =======  =======  =======  =======  =======

Placement, the clock tree and the route stage resized 1,506, 110 and 3
cells (release 1.5: 1,333, 113 and 8), and both releases hold 432 spare
cells apart. The flip-flops, ties, clock gates, scan cells, macro pin
drivers and port buffers are the same in number.

The timing models moved on 1,488 port figures against release 1.4, 30
of them by more than 0.5 ns, in five groups traced on both layouts.

===============================  =========================================  ==========================================
Moved figures                    Path that changed                          What it asks of the chip
===============================  =========================================  ==========================================
``scan_in[0]`` hold at ss 1.678  release 1.4's route stage put ten hold     ``scan_in[0]`` must stay stable 3.62 ns
to 3.622 ns, setup -0.740 to     buffers (2.20 ns) on it, which its own     after the clock edge at the slow corner,
-2.827 ns (tt, ff alike)         mixed estimate asked for and the layout    about 2 ns longer, with as much more
                                 did not; 1.5 has none                      setup room
``rst_n`` setup in ``func``      nine route-stage hold buffers of 1.4       nothing new: its deassertion may come
-0.953 to -2.640 ns              gone, since ``shift`` holds the resets     1.69 ns later
``haddr[6, 8 to 11, 13]`` setup  the address decode synthesized anew, and   the master presents these bits 0.55 to
up 0.55 to 0.72 ns               one clock-tree hold buffer before          0.72 ns earlier, within its budget
                                 ``state[1]``
``trc0_data[14, 16, 28]`` hold   the clock-tree stage sized their port      the trace source holds them 0.5 ns
up 0.5 ns                        buffers to ``clkdlybuf4s25_1`` (0.50 ns)   longer (3.46 ns at ss)
                                 where 1.4 took ``clkdlybuf4s50_1``, and
                                 their registers clock 0.24 ns later
``scan_out[7]`` clock to output  a route-stage hold buffer after its        none: the 50 ns shift period takes the
up 0.7 ns in ``shift``           output buffer, and a later last flop       0.7 ns
===============================  =========================================  ==========================================

The other moves follow the ``clk_core`` latency of the models, 3.816 to
4.222 ns in 1.4 and 4.032 to 4.516 ns in 1.5. Why the clock-tree stage
chose the smaller delay cells on the trace inputs was not traced. The
worst interface cell, 96.0 um from ``trc0_data[29]``'s pin on release
1.5 (21.8 um on 1.4), is ``u_ch0/u_unpacker/remap8304``, a cell that
placement's repair made after the interface cells were held, so the
rule does not hold it. On release 1.6 the farthest cell of
``trc0_data[29]`` stands 19.5 um from its pin (127.6 um routed), and the
worst of all ports 55.6 um (``trc0_data[14]``; run 032).

6 Not checked
=============

The trials were judged with the own checks named above and not signed
off; only the release flow's seeds 2 to 4 ran the sign-off command's
slack, clocks and electrical groups, and views were built for none of
them. The fan-out bound's share of the clock latency and of release
1.5's tree cells is read from the tree's make-up and from trial U, not
from a trial that changed it alone. Why release 1.4's route stage padded
``scan_in[0]`` was inferred from a per-corner estimate of its clock-tree
layout, not from its own mixed estimate.
