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
the gated clock nets as data. On the netlist of this run the placed
worst slack with ideal clocks was -0.172 ns.

Placement is now repaired to 0.70 ns. Every net that reaches a clock
pin is marked dont_touch for the repair and freed again before the tree
(commit 1231c0a). The placed worst slack with ideal clocks is
+1.348 ns.

The clock tree stage now builds the trunk itself (``flow/clock_trunk.tcl``).
It finds the macro clusters and the spine by query, runs ``clkbuf_16``
stages along the middle of the spine, hangs one tap on the trunk for
every part of the block of at most 800 um and one for each cluster's
macro clock pins, and lets the builder grow the trees below them. Early
taps are padded with ``clkbuf_2`` cells ahead of their tap buffer.
Section 9.6 gives the structure and its figures. The stage reports it
as below.

.. code-block:: text

   report: clock trunk of 8 segments and 8 taps on the spine at y 600.2 um
   report: leaf trees on 86 nets behind gates and drivers, then on 9 tap and clock nets
   report: clock tap channel0_macros tree 1.826 ns, padded by 16 cells to 4.406 ns
   report: clock tap centre_3 tree 4.432 ns, padded by 0 cells to 4.367 ns
   report: clock tap channel1_1 tree 4.350 ns, padded by 1 cells to 4.504 ns

Four faults of the builder showed on the way. Given a list of nets to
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
against it.

1 Structures tried
==================

Each structure was judged at the clock tree stage on the placement
estimate, and the promising ones were routed and checked with
``make check-clock-slew check-clock-skew``. Tries 1 to 3 ran on the
placement before its repair, tries 4 to 7 on the repaired placement, and
tries 6 and 7 after the merge of main (macro pin drivers, scan-enable
repair). The tree stage's latency is the slow corner's, as the stage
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
6    as 5, after the merge                               28     4.24 to 4.73     0.604 / 0.352 /       +1.034
                                                                                 0.235, 0.735 slow
                                                                                 with the macros
7    as 6, macro taps, taps padded in rounds             50     4.29 to 4.59     0.480 / 0.270 /       +1.170
                                                                                 0.181, macros within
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
tap as first measured. It is the structure that is kept (commit
6b810e2).

2 Before and after
==================

The figures below compare the builder's own tree on main at the merge
(commit c639334, built from the same synthesized netlist) with try 7,
both routed and extracted. Skew and
insertion count the macro clock pins among the sinks. Clock power is
the clock group of ``report_power`` at the typical corner with the data
inputs at an activity of 0.2, as the flow's drop analysis takes them.

==========================================  =======================  =======================
Figure                                      Before (builder's tree)  After (trunk)
==========================================  =======================  =======================
placed worst slack, ideal clocks            -0.172 ns                +1.348 ns
clock tree cells                            476                      615
insertion delay at the slow corner          3.299 to 3.734 ns        4.217 to 4.696 ns
skew, slow / typical / fast                 0.435 / 0.264 / 0.166    0.480 / 0.270 / 0.181
worst clock slew, slow / typical / fast     0.443 / 0.269 / 0.195    0.459 / 0.297 / 0.221
clock power at the typical corner           2.818 mW of 32.44 mW     3.448 mW of 33.31 mW
setup slow, hold fast (final stage)         +1.462 ns, +0.071 ns     +1.170 ns, +0.073 ns
==========================================  =======================  =======================

The skew and insertion by region at the slow corner are below. The
sink counts are those after, and differ from those before by at most 7,
because placement moved some registers across a region's edge.

==============  ======  =====================  ==========  =====================  ==========
Region          Sinks   Before, insertion      Skew        After, insertion       Skew
==============  ======  =====================  ==========  =====================  ==========
west column     31      3.474 to 3.484 ns      0.011 ns    4.445 to 4.452 ns      0.007 ns
channel 0       1,708   3.465 to 3.734 ns      0.269 ns    4.440 to 4.696 ns      0.257 ns
centre          2,874   3.299 to 3.629 ns      0.330 ns    4.217 to 4.615 ns      0.399 ns
channel 1       1,160   3.449 to 3.568 ns      0.119 ns    4.459 to 4.672 ns      0.214 ns
==============  ======  =====================  ==========  =====================  ==========

Of the 3.45 mW after, the builder's cells take 2.30 mW (2.55 mW before),
the trunk with its entry and tap buffers 0.58 mW, the 50 pads 0.15 mW
and the macro drivers 0.04 mW. The sign-off command's timing checks on
the final layout (``--only slack,electrical,clocks``) passed all three,
with setup +1.156 ns, hold +0.084 ns, a ``clk_core`` skew of 0.457 ns,
a latency of 4.31 ns and a clock slew at the typical corner of 137.8 ps
against its limit of 150 ps.

3 Placement margin
==================

Placement is closed to its stated margin rather than given a new one.
``make check-stage-margins`` on the layout of try 7 gives the drift of
every endpoint from each stage to routed extraction, below.

=========  =======  ==============  ==============  ====================  ==========================
Stage      Margin   Worst drift     99th pct        Endpoints over the    Least stage slack among
                                                    margin                them
=========  =======  ==============  ==============  ====================  ==========================
placement  0.70 ns  +6.500 ns       +1.222 ns       703                   3.539 ns
CTS        0.40 ns  +2.227 ns       +0.523 ns       448                   3.095 ns
=========  =======  ==============  ==============  ====================  ==========================

No endpoint that met a margin failed after routing. The endpoints whose
slack lay less than 2 ns above a margin drifted by at most 0.29 ns from
placement and 0.04 ns from the tree. The drifts beyond the margins all
lie at endpoints with over 3 ns of slack, so a check that judges every
endpoint's drift against its stage's margin will list them.

4 Open and unchecked
====================

The trunk meets every limit, but the builder's own tree did better on
every clock figure. The trunk adds 0.96 ns of insertion delay, 0.05 ns
of skew and 0.63 mW (22%) of clock power at the typical corner, and
costs 0.29 ns of setup slack at the slow corner. Most of the skew lies
inside the taps' trees (0.34 ns in the centre's first tap). The pads are
set on the placement estimate at the slow corner, and after routing the
region means spread by 0.13 ns there. The clock slew at the typical
corner leaves sign-off 12 ps.

``make own-checks`` on the final layout passed the scan flush (8 of 8
chains), both four-state runs, clock slew, skew and stage margins. Two
checks failed, both on items that stand in ``signoff/pending``. The size
check still judges 22,056 placed cells against 36,000. The RC check
found 3 of the 1,000 worst paths beyond 5%, worst +13.79%, all from the
``scan_in`` and ``rec_ready`` ports, where the builder's tree on main at
the merge had 1, at +28.15%:

.. code-block:: text

   beyond  +13.79 %  estimated 0.716 ns, extracted 0.629 ns  scan_in[1] to u_ch0/u_walker/u_stack/entry_q[503]$_DFF_P_/SCD
   beyond  -8.37 %  estimated 0.837 ns, extracted 0.914 ns  scan_in[0] to u_ch0/u_queue/g_entry[8].held[14]$_DFF_P_/SCD
   beyond  +8.04 %  estimated 2.309 ns, extracted 2.138 ns  rec_ready to u_ch0/u_formatter/read_index[0]$_DFFE_PP_/D

``flow/clock_report.tcl`` is a report, not a check, and has no make
target. It was run as ``openroad -exit -no_init flow/clock_report.tcl``
with the ``CHECK_*`` variables that ``tools/checks.mk`` gives the clock
checks, on the final netlist, DEF and each corner's extraction. The
whole sign-off was not run. The route stage's antenna repair can still
put a ``buf_1`` on any clock net it finds over the antenna ratio, and
the final stage then stops. The README's target table still gives the
skew and slew of run 006.
