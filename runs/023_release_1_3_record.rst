.. ====================================================================
.. 023_release_1_3_record.rst    recorded sign-off of release 1.3
.. ====================================================================

=====================================
Run 023: release 1.3, recorded
=====================================

Commit 9e99000 was cloned into a new folder with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record``, which wrote the
block's rows of ``runs/signoff.csv``. ``make layout-digest
layout-digest-record``, ``make views check-views check-views-fail
model-changes``, ``make worst-paths stage-drift clock-gate-lead`` and the
fast-corner RC measurement followed, and then ``make rc-port``. The same
inputs without the spare stage were built for the comparison of the
specification, section 13.7. Figures that involve the SRAMs rest on
their typical-only timing view and are estimates.

1 Sign-off command
==================

The sign-off command gave SIGNOFF PASS for ``tdec`` with 30 checks
passed and four not applicable (frozen, rebuilt, levels, and record,
which this run wrote; ``runs/excerpts/023_signoff.txt``). Equivalence
proved the layout's netlist, spare cells included, equal to the
synthesis with ``scan_en`` and ``scan_mode`` held low, the goals held
the die area to the locked outline, and each of the seven faults of the
stall counter failed the bench.

The table sets the release against releases 1.2.1 (run 020) and 1.1
(run 015, whose layout run 021 rebuilt). Timing is the sign-off
command's.

================================  ====================  ====================  ====================
Figure                            Release 1.3           Release 1.2.1         Release 1.1
================================  ====================  ====================  ====================
setup, func, ss / tt / ff         +2.681 / +4.381 /     +2.071 / +4.165 /     +2.690 / +4.188 /
                                  +4.921 ns             +4.843 ns             +4.856 ns
setup, shift, ss / tt / ff        +21.329 / +22.715 /   +20.992 / +22.498 /   +21.031 / +22.521 /
                                  +23.255 ns            +23.177 ns            +23.189 ns
hold, func, ss / tt / ff          +0.339 / +0.169 /     +0.335 / +0.180 /     +0.335 / +0.177 /
                                  +0.084 ns             +0.092 ns             +0.091 ns
hold, shift, ss / tt / ff         +0.325 / +0.117 /     +0.335 / +0.167 /     +0.335 / +0.166 /
                                  +0.082 ns             +0.083 ns             +0.083 ns
mean insertion, ``clk_core``,     4.494 / 4.204 ns      4.448 / 4.223 ns      4.444 / 4.222 ns
``hclk`` (sign-off's, ss)
skew within ``clk_core`` (own)    0.483 ns              0.664 ns              0.665 ns
clock skew (sign-off's)           0.459 ns              0.629 ns              0.630 ns
placed logic cells, spares        23,778, 416           24,204, --            24,002, --
cell area, wire                   295,923 um2,          292,735 um2,          290,863 um2,
                                  1,834 mm              1,808 mm              1,793 mm
power (estimate), IR drop         71.6 mW, 0.03%        71.2 mW, 0.03%        71.2 mW, 0.03%
RC worst, slow (1,000 paths)      -6.23%, 2 beyond 5%   +4.45%                +4.85%
RC worst, fast (no target)        +6.97%, 11 beyond     --                    +10.41%, 37 beyond
stage drift, place / CTS / route  +1.952 / +1.598 /     -- / -- / +0.513 ns   +1.955 / +1.472 /
                                  +0.425 ns, 0 over                           +0.493 ns, 0 over
capacitance table against refit   0.0031 fF/um          0.0049 fF/um          0.0034 fF/um
AHB-Lite input setup arc, slow    -0.473 ns             -1.232 ns             -1.098 ns
``haddr`` to ``hresp``, setup     +5.415 ns             +6.168 ns             +6.035 ns
``clk_core`` minimum period       10.823 ns             11.980 ns             10.909 ns
(models, ss)
DRC, LVS, antennas                0, clean, 0           0, clean, 0           0, clean, 0
================================  ====================  ====================  ====================

2 Worst paths
=============

The worst setup path of each walk-loop cycle and of the stall counter
at the slow corner of mode ``func``, on the project's own extraction
(``runs/excerpts/023_worst_paths.txt``), is given below. Release 1.2.1
kept release 1.1's walk loop, so its walk-loop figures are release
1.1's (run 014); run 014 did not report cycle 1.

==========================================  ============================================  ==========  ===========
Part                                        Worst path in release 1.3                     Slack       1.2.1
==========================================  ============================================  ==========  ===========
``clk_core``, every path                    ``u_ch0/u_walker/pc_q[2]`` to                 +2.686 ns   +2.068 ns
                                            ``u_ch0/u_sram2`` ``addr0[8]``
walk loop cycle 1, channel 0 (macro read)   ``u_ch0/u_sram1`` to ``window_data_q[59]``    +2.992 ns   --
walk loop cycle 2, channel 0                ``window_data_q[46]`` to ``end_retire_q``     +3.026 ns   +3.254 ns
walk loop cycle 3, channel 0                ``end_q`` to ``u_ch0/u_sram2``                +2.824 ns   +2.692 ns
walk loop cycle 1, channel 1                ``u_ch1/u_sram3`` to ``window_data_q[123]``   +3.229 ns   --
walk loop cycle 2, channel 1                ``window_data_q[21]`` to ``end_source_q[2]``  +3.205 ns   +3.131 ns
walk loop cycle 3, channel 1                ``end_stop_q`` to ``u_ch1/u_sram2``           +3.132 ns   +3.629 ns
counter increment                           ``stall_count[0]`` to ``stall_count[31]``     +3.581 ns   +2.068 ns
stall register to the counter's gate        ``record_stall`` to ``u_stall_gate``          +10.500 ns  +8.107 ns
count into the read data                    ``stall_count[25]`` to ``bridge_rdata[25]``   +8.946 ns   +11.108 ns
into the stall register                     ``u_record_arbiter/rec_valid`` to             +8.295 ns   +7.147 ns
                                            ``record_stall``
``hclk`` decode                             ``haddr[1]`` to ``hresp``                     +5.415 ns   +6.168 ns
==========================================  ============================================  ==========  ===========

``record_stall`` stands beside the record arbiter, at x 1,940 um on the
north edge, and its wire of about 1.9 mm to the counter's gate in the
register bank has a whole cycle (+10.500 ns). The ``rec_ready`` setup arc
of the models is -0.643 ns (release 1.2.1: -0.716 ns, release 1.1:
-0.741 ns). The RC check puts the ``rec_ready`` path into
``record_stall`` at -4.87% on this layout (2.496 ns estimated, 2.624 ns
extracted; -5.83% on trial K of run 022); the two paths beyond 5% here
are the arbiter's, listed below. The counter is a ripple of 34 gates, as in
release 1.2.1, and now lies 0.9 ns behind the walk loop.

3 Own checks
============

Every own check passed on the layout and failed on its bad input, but
the RC check, which failed on the layout:

========================================  ==============================================  ======
Check                                     Result                                          Status
========================================  ==============================================  ======
scan flush                                8 of 8 chains, 745 to 746 cells                 pass
four-state run, RTL and netlist           0 of 4,934 samples unknown                      pass
block size                                23,778 logic cells, ratio 1.070, 416 spares     pass
                                          apart; 44.90% at the floorplan
clock slew, every corner and mode         0.522 ns slow                                   pass
macro pin slew                            0.131 ns slow                                   pass
scan data exception                       5,964 SCD pins, SCE held                        pass
skew within ``clk_core``                  0.483 / 0.247 / 0.138 ns (ss / tt / ff)         pass
per-layer RC, 1,000 paths, slow           -6.23% worst, 2 beyond 5%                       fail
capacitance table against its refit       0.0031 fF/um                                    pass
stage margins                             1.952 / 1.598 / 0.425 ns, 0 over, 0 escapes     pass
spare cells                               26 groups, 416 cells, every kind wired as       pass
                                          planned, reach 1,103 / 1,172 / 267 um
========================================  ==============================================  ======

The two RC misses are the record link's. ``rec_ready`` to the arbiter's
``rec_valid`` register is estimated at 1.239 ns and extracted at 1.321
ns: 0.074 ns of the difference lies on the ``nand2_1`` behind the 619 um
net of the ``rec_ready`` gate at the north edge, on met3 and met4 both in
the estimate's global route and in the drawn wires (``make net-layers``),
so the net's own capacitance exceeds the per-layer average. The output
path of ``rec_data[79]`` lies at +5.15%. The item stays open in
``signoff/pending``.

The bad table of the capacitance check still held release 1.1's values
with met3 raised, which lay within 0.005 fF/um of the new refit, so
``make own-checks-fail`` reported it as not caught (it failed on met4
instead of met3). The bad table was written again from the release 1.3
table (commit 9f003dd), and ``make check-layer-capacitance-fails`` then
failed on it for met3 as it must. No layout input changed.

4 Spare cells
=============

The spare stage placed 26 groups by data flow (specification, section
13): 416 cells with their 26 ties, 5,140 um2, 1.7% of the placed logic
cells, and 2.3 nW of leakage at the typical corner (3.3 uW at the slow
corner, 100 C). The check found every group with its mix, every gate
input on its tie and every output open, every flip-flop's D on its tie,
its clock on its port's tree with no gate between, its reset on
``rst_sync_n`` or ``hresetn``, its scan enable on ``scan_en`` and its
place in the chains, and every placed cell within the reach of a spare
of each kind. The 75 ``clk_core`` spare flip-flops joined five of the
seven taps, the three ``hclk`` ones the head of chain 0. Against the
same inputs without the spare stage, skew moved from 0.510 to 0.483 ns
and the latency spread at the tree stage from 0.268 to 0.325 ns. The
picture ``doc/tdec_spares_layout.png`` marks each spare with a ring.

5 Views and digest
==================

Every view check passed and failed on its bad input. The abstract
equals release 1.1's in every statement but the antenna figures, which
differ on 230 of 263 pins (``runs/excerpts/023_lef_antenna_changes.txt``,
``scripts/views/compare_lef.py --antenna-list`` against run 021's
rebuild of release 1.1). The timing models hold the same arcs as
release 1.2.1's, and 1,361 of 1,584 port figures moved by more than
20 ps (``runs/excerpts/023_model_changes.txt``, integration notes,
section 12). The layout's base layers are recorded in
``runs/layout_digest.txt`` (23,778 cells, 416 spares, 45,559 taps,
386,621 fill and decap, 8 macros).

The scan input path of ``rec-port`` lies at +1.30% (slow) and +0.56%
(fast). At the fast corner, which has no target, 11 of 1,000 paths lie
beyond 5% (worst +6.97%).

Release 1.3 is not signed off: the sign-off command gave SIGNOFF PASS,
but the RC check fails on two paths. Run 024 repeats the build from a
clean checkout of the records' commit.
