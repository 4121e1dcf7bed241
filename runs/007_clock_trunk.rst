.. ====================================================================
.. 007_clock_trunk.rst    clk_core trunk on the spine, placement margin
.. ====================================================================

===================================================
Run 007: clock trunk and placement to its margin
===================================================

Section 9.6 of the specification stated a ``clk_core`` trunk along the
spine, but the clock tree stage gave the whole clock to the tree builder
with a buffer list, a skew target and a sink slew, so the structure was
whatever the builder made. Placement stated a setup margin of 0.70 ns
and was not repaired to it, because repair before the tree had buffered
the gated clock nets as data. On main at commit 0f07c7f the placed worst
slack with ideal clocks is +0.610 ns.

Placement is now repaired to 0.70 ns. Every net that reaches a clock
pin is marked dont_touch for the repair and freed again before the tree
(commit 1231c0a). The placed worst slack with ideal clocks is
+1.768 ns.

The clock tree stage now builds the trunk itself (``flow/clock_trunk.tcl``).
It finds the macro clusters and the spine by query, runs ``clkbuf_16``
stages along the middle of the spine, hangs one tap on the trunk for
every part of the block of at most 800 um and one for each cluster's
macro clock pins, and lets the builder grow the trees below them. Early
taps are padded with ``clkbuf_2`` cells ahead of their tap buffer.
Section 9.6 gives the structure and its figures. The stage reports it
as below.

.. code-block:: text

   report: clock trunk of 7 segments and 8 taps on the spine at y 600.2 um
   report: leaf trees on 86 nets behind gates and drivers, then on 9 tap and clock nets
   report: clock tap channel0_macros tree 1.517 ns, padded by 20 cells to 4.744 ns
   report: clock tap centre_3 tree 4.816 ns, padded by 0 cells to 4.751 ns
   report: clock tap channel1_1 tree 4.635 ns, padded by 1 cells to 4.789 ns

Five faults of the builder showed on the way. Given a list of nets to
build, it took ``buf_16`` and ``inv_16`` cells for roots and inner
levels in spite of the buffer list (116 cells, which the final stage
refused), so every other buffer and inverter is barred while it runs.
Given only the tap nets, it left the gated nets unbuilt (7.9 ns of slew
at a register), so the gated nets are built first and the taps after.
With the flow's skew limit of 0.5 ns it spent up to 355 ps of skew on
purpose inside each tap tree, on top of the spread between taps, so the
tap trees get a limit of 0.30 ns (commit c0e86e9). A long leaf wire
into a macro clock pin drew a ``buf_1`` antenna load from the route
stage's antenna repair, so each macro clock pin has a ``clkbuf_4``
against it. A ``clkbuf_2`` leaf that delays ungated registers reached
157 ps of slew at the typical corner after routing, over sign-off's
150 ps, so the tap trees are built to a sink slew of 0.22 ns at the slow
corner in place of the flow's 0.27 ns (commit e95e2a1).

1 Structures tried
==================

Each structure was judged at the clock tree stage on the placement
estimate, and the promising ones were routed and checked with
``make check-clock-slew check-clock-skew``. Tries 1 to 3 ran on the
placement before its repair and tries 4 to 9 on the repaired one. Main
was merged before try 6 (macro pin drivers, scan-enable repair) and
again before try 8 (long nets on met3 and met4, scan chains from their
ports). The tree stage's latency is the slow corner's, as the stage
reports it. The routed skew counts the registers only, except where the
macros are named.

===  ==================================================  =====  ===============  ====================  ==========
Try  Structure                                           Pads   Tree stage (ns)  Routed skew, slow /   Setup slow
                                                                                 typical / fast (ns)   (ns)
===  ==================================================  =====  ===============  ====================  ==========
1    every gated tree padded to the latest               404    5.86 to 6.02     not routed            --
2    one tap for each region, a trunk stage at each tap  8      4.77 to 5.04     0.545 / 0.241 /       +0.979
                                                                                 0.159
3    taps for parts of 800 um on one trunk               27     4.24 to 4.65     0.573 / 0.398 /       +1.276
                                                                                 0.275
4    as 3, fed from the middle with equal arms           13     latest tap 4.87  not routed            --
5    as 3, tap trees held to 0.30 ns, macro drivers      28     4.31 to 4.74     0.433 / 0.284 /       +1.233
                                                                                 0.206
6    as 5, after the first merge                         28     4.24 to 4.73     0.604 / 0.352 /       +1.034
                                                                                 0.235, 0.735 slow
                                                                                 with the macros
7    as 6, macro taps, taps padded in rounds             50     4.29 to 4.59     0.480 / 0.270 /       +1.170
                                                                                 0.181, macros within
8    as 7, after the second merge                        68     4.71 to 5.09     0.533 / 0.262 /       +0.908
                                                                                 0.157
9    as 8, tap trees built to a sink slew of 0.22 ns     66     4.68 to 5.01     0.574 / 0.274 /       +0.643
                                                                                 0.180
===  ==================================================  =====  ===============  ====================  ==========

Try 1 padded every tree behind a gate to the latest one and was dropped
at the tree stage. In try 2 the centre's single tap served the whole
centre region, so its tree spanned both channels' queues and arrived
last, at 4.92 ns on the estimate against 4.40 ns for the latest tap of
try 3. Try 4 needed fewer pads, because the taps near the entry no
longer arrive early, but its latest tap came 0.4 ns later than that of
the single trunk on the same placement (4.87 against 4.48 ns), so it was
not routed. In try 6 the macros hung on the register taps, and the
latest arrived 0.13 ns after the latest register, which took the skew
with the macros to 0.735 ns at the slow corner. Try 7 gives each
cluster's macros a tap of their own, padded like the others, and
measures every tap again after each round of pads against the latest
tap as first measured (commit 6b810e2). Try 8 failed sign-off's clock
slew at the typical corner (157 ps on 4 pins), and try 9 is the
structure that is kept.

2 Before and after
==================

The figures below compare the builder's own tree on main at commit
0f07c7f, built from the same synthesized netlist, with try 9, both
routed and extracted. Skew and insertion count the macro clock pins
among the sinks. Clock power is the clock group of ``report_power`` at
the typical corner with the data inputs at an activity of 0.2, as the
flow's drop analysis takes them.

==========================================  =======================  =======================
Figure                                      Before (builder's tree)  After (trunk)
==========================================  =======================  =======================
placed worst slack, ideal clocks            +0.610 ns                +1.768 ns
clock tree cells                            522                      663
insertion delay at the slow corner          3.573 to 3.993 ns        4.689 to 5.262 ns
skew, slow / typical / fast                 0.419 / 0.212 / 0.132    0.574 / 0.274 / 0.180
worst clock slew, slow / typical / fast     0.466 / 0.247 / 0.180    0.498 / 0.301 / 0.221
clock power at the typical corner           2.871 mW of 33.39 mW     3.245 mW of 33.25 mW
setup slow, hold fast (final stage)         +1.309 ns, +0.095 ns     +0.643 ns, +0.079 ns
==========================================  =======================  =======================

The skew and insertion by region at the slow corner are below. The
sink counts are those after, and differ from those before by at most
one.

==============  ======  =====================  ==========  =====================  ==========
Region          Sinks   Before, insertion      Skew        After, insertion       Skew
==============  ======  =====================  ==========  =====================  ==========
west column     31      3.920 to 3.939 ns      0.019 ns    4.912 to 4.943 ns      0.031 ns
channel 0       1,650   3.761 to 3.993 ns      0.231 ns    4.906 to 5.160 ns      0.254 ns
centre          2,925   3.573 to 3.932 ns      0.359 ns    4.689 to 5.262 ns      0.574 ns
channel 1       1,167   3.760 to 3.937 ns      0.177 ns    4.903 to 5.065 ns      0.161 ns
==============  ======  =====================  ==========  =====================  ==========

By tap, the mean arrival at the slow corner after routing runs from
4.862 ns (centre, second part) to 5.146 ns (centre, first part), and the
skew inside a tap is at most 0.345 ns (centre, third part). The pads
were set on the placement estimate, where the taps lay within 0.11 ns.

Of the 3.25 mW after, the builder's cells take 2.05 mW (2.60 mW
before), the trunk with its entry and tap buffers 0.59 mW, the 66 pads
0.19 mW and the macro drivers 0.04 mW. The sign-off command's timing
checks on the final layout (``--only slack,electrical,clocks``) passed
all three, with setup +0.548 ns, hold +0.087 ns, a ``clk_core`` skew of
0.545 ns, a latency of 4.79 ns and a clock slew at the typical corner of
135.5 ps against its limit of 150 ps.

3 Placement margin
==================

Placement is closed to its stated margin rather than given a new one.
``make check-stage-margins`` on the layout of try 9 gives the drift of
every endpoint from each stage to routed extraction, below.

=========  =======  ===========  ===========  ==================  ========================
Stage      Margin   Worst drift  99th pct     Endpoints over the  Of them, less than 2 ns
                                              margin              above the margin there
=========  =======  ===========  ===========  ==================  ========================
placement  0.70 ns  +6.865 ns    +1.487 ns    1,772               13, up to 1.272 ns
CTS        0.40 ns  +2.352 ns    +0.813 ns    712                 23, up to 0.829 ns
=========  =======  ===========  ===========  ==================  ========================

No endpoint that met a margin failed after routing, but the margins do
not cover every endpoint's drift. The near ones from placement are the
scan inputs of the register bank's ``wdata`` registers (placed slack
1.82 ns, routed 0.55 ns), and from the tree the address pins of two
channel 0 macros (2.29 ns after the tree, 1.47 ns routed). The stage
margin check as merged from main judges every endpoint's drift, and
fails at all three stages, as it does on the builder's tree of main at
0f07c7f, below.

==========  ===================================  ===================================
Stage       Endpoints over the margin, before    Endpoints over the margin, after
==========  ===================================  ===================================
placement   340                                  1,772
CTS         809                                  712
route       12                                   99
==========  ===================================  ===================================

4 Open and unchecked
====================

The trunk meets every limit, but the builder's own tree did better on
every clock figure. The trunk adds 1.27 ns of insertion delay, 0.16 ns
of skew and 0.37 mW (13%) of clock power at the typical corner, and the
final stage's setup slack at the slow corner falls from +1.309 ns to
+0.643 ns. The spread of the taps' means after routing (0.28 ns) and
the skew inside the centre's taps make most of the skew. The macro tap
of channel 0 took 20 pads, the round limit. The clock slew at the
typical corner leaves sign-off 14.5 ps.

``make own-checks`` on the final layout, with the checks merged from
main, passed the scan flush (8 of 8 chains), both four-state runs, the
placed cells against the corrected plan (22,898 against 22,000), clock
slew, macro pin slew, skew and the RC check (none of the 1,000 worst
paths beyond 5%, worst +3.65%). Two checks failed. The stage margin
check fails as in section 3. The capacitance table's reproduction check
finds met2 at the max rules 0.0053 fF/um off its refit on this layout
(0.1494 against 0.1441 fF/um), over its 0.0050 fF/um tolerance, where
main's layout stays within 0.0038 fF/um. The table is fitted on the
layout, so the new clock nets move it, and it was not refitted here.

``flow/clock_report.tcl`` is a report, not a check, and has no make
target. It was run as ``openroad -exit -no_init flow/clock_report.tcl``
with the ``CHECK_*`` variables that ``tools/checks.mk`` gives the clock
checks, on the final netlist, DEF and each corner's extraction. The
whole sign-off was not run. The parts of the block are the west column,
the clusters and the centre between the first and the last cluster, so
a block with more than two clusters needs a further rule. The README's
target table still gives the skew and slew of run 006.
