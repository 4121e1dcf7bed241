.. ====================================================================
.. 026_release_1_4_record.rst    recorded sign-off of release 1.4
.. ====================================================================

=====================================
Run 026: release 1.4, recorded
=====================================

Commit 219adc5 was cloned into a new folder with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record``, which wrote the
block's rows of ``runs/signoff.csv``. ``make layout-digest
layout-digest-record``, ``make views check-views check-views-fail
model-changes``, ``make worst-paths stage-drift clock-gate-lead``,
``make rc-port rc-port-fails``, the fast-corner RC measurement and
``make pin-changes spare-picture`` followed. The layout is trial P of
run 025, built again from the same inputs. Figures that involve the
SRAMs rest on their typical-only timing view and are estimates.

1 Sign-off command
==================

The sign-off command gave SIGNOFF PASS for ``tdec`` with 30 checks
passed and four not applicable (frozen, rebuilt, levels, and record,
which this run wrote; ``runs/excerpts/026_signoff.txt``). Equivalence
proved the layout's netlist equal to the synthesis with ``scan_en`` and
``scan_mode`` held low, the goals held the die area to the locked
outline, and each of the seven faults of the stall counter failed the
bench.

The table sets the release against releases 1.3 (run 023) and 1.1 (run
015). Timing is the sign-off command's.

================================  ====================  ====================  ====================
Figure                            Release 1.4           Release 1.3           Release 1.1
================================  ====================  ====================  ====================
setup, func, ss / tt / ff         +2.585 / +4.167 /     +2.681 / +4.381 /     +2.690 / +4.188 /
                                  +4.826 ns             +4.921 ns             +4.856 ns
setup, shift, ss / tt / ff        +20.918 / +22.501 /   +21.329 / +22.715 /   +21.031 / +22.521 /
                                  +23.159 ns            +23.255 ns            +23.189 ns
hold, func, ss / tt / ff          +0.433 / +0.190 /     +0.339 / +0.169 /     +0.335 / +0.177 /
                                  +0.093 ns             +0.084 ns             +0.091 ns
hold, shift, ss / tt / ff         +0.433 / +0.176 /     +0.325 / +0.117 /     +0.335 / +0.166 /
                                  +0.076 ns             +0.082 ns             +0.083 ns
mean insertion, ``clk_core``,     4.108 / 3.912 ns      4.494 / 4.204 ns      4.444 / 4.222 ns
``hclk`` (sign-off's, ss)
skew within ``clk_core`` (own)    0.416 ns              0.483 ns              0.665 ns
clock skew (sign-off's)           0.400 ns              0.459 ns              0.630 ns
placed logic cells, spares        24,011, 432           23,778, 416           24,002, --
cell area, wire                   295,341 um2,          295,923 um2,          290,863 um2,
                                  1,843 mm              1,834 mm              1,793 mm
power (estimate), IR drop         71.4 mW, 0.03%        71.6 mW, 0.03%        71.2 mW, 0.03%
RC worst, slow (1,000 paths)      +5.65%, 11 beyond     -6.23%, 2 beyond 5%   +4.85%
                                  5% (table misses)
RC worst, fast (no target)        +6.23%, 2 beyond      +6.97%, 11 beyond     +10.41%, 37 beyond
stage drift, place / CTS / route  +2.612 / +1.654 /     +1.952 / +1.598 /     +1.955 / +1.472 /
                                  +0.516 ns, 2 over     +0.425 ns, 0 over     +0.493 ns, 0 over
capacitance table against refit   0.0051 fF/um          0.0031 fF/um          0.0034 fF/um
pins at the plan                  264 of 264            --                    --
interface cells, worst distance   49.3 um, 173.0 um     1,397.8 um,           not measured
and routed length                                       1,403.6 um
delay (hold) cells on port paths  112, with 163         84, with 347          not measured
                                  buffers               buffers
``clk_core`` minimum period       10.615 ns             10.823 ns             10.909 ns
(models, ss)
DRC, LVS, antennas                0, clean, 0           0, clean, 0           0, clean, 0
================================  ====================  ====================  ====================

2 Worst paths
=============

The worst setup path of each walk-loop cycle, of the stall counter and
of each port group at the slow corner of mode ``func``, on the project's
own extraction (``runs/excerpts/026_worst_paths.txt``), is given below,
against release 1.3 (runs 023 and 024). Release 1.1's records hold
neither the walk loop's first cycle nor the port groups; they are marked
as such.

==========================================  ============================================  ==========  ===========  ===========
Part                                        Worst path in release 1.4                     Slack       1.3          1.1
==========================================  ============================================  ==========  ===========  ===========
walk loop cycle 1, channel 0 (macro read)   ``u_ch0/u_sram0`` to ``window_data_q[116]``   +2.586 ns   +2.992 ns    not recorded
walk loop cycle 2, channel 0                ``window_data_q[16]`` to ``end_source_q[2]``  +3.418 ns   +3.026 ns    +3.254 ns
walk loop cycle 3, channel 0                ``end_stop_q`` to ``u_ch0/u_sram2``           +2.918 ns   +2.824 ns    +2.692 ns
walk loop cycle 1, channel 1                ``u_ch1/u_sram1`` to ``window_data_q[112]``   +3.157 ns   +3.229 ns    not recorded
walk loop cycle 2, channel 1                ``window_data_q[40]`` to ``end_cause_q[2]``   +3.100 ns   +3.205 ns    +3.131 ns
walk loop cycle 3, channel 1                ``end_onehot_q[4]`` to ``u_ch1/u_sram2``      +3.225 ns   +3.132 ns    +3.629 ns
counter increment                           ``stall_count[0]`` to ``stall_count[31]``     +3.553 ns   +3.581 ns    --
stall register to the counter's gate        ``record_stall`` to ``u_stall_gate``          +9.116 ns   +10.500 ns   --
trace in                                    ``trc1_valid`` to ``count[1]``                +4.127 ns   +3.755 ns    not recorded
trace ready out                             ``trc_ready`` to ``trc1_ready``               +6.152 ns   +5.633 ns    not recorded
record out                                  ``rec_valid`` register to ``rec_valid``       +5.295 ns   +3.896 ns    not recorded
``rec_ready`` in                            ``rec_ready`` to channel 1's formatter        +3.330 ns   +2.912 ns    not recorded
                                            ``count[2]``
AHB-Lite in                                 ``haddr[0]`` to ``hresp``                     +5.523 ns   +5.415 ns    +6.035 ns
AHB-Lite out                                ``hrdata[31]`` register to its port           +8.064 ns   +7.851 ns    not recorded
==========================================  ============================================  ==========  ===========  ===========

Every port group gained slack but ``rec_ready``'s stayed the tightest
port path: the record link's ready runs into both formatters, which
stand under the record span with the arbiter. The hold of the port
groups at the fast corner is +0.093 to +0.217 ns (release 1.3: +0.084 to
+0.290 ns).

3 Own checks
============

Every own check passed on the layout and failed on its bad input, but
the three below. The pin check's bad DRC report failed to fail: its
marker beside ``rec_data[0]`` still stood at the pin's place before
``rec_valid`` and ``rec_ready`` moved to the middle of the record span.
The marker was moved to the pin's place in commit a4a3c34, which changed
no layout input, and the check then failed on it as it must (CI and run
027).

========================================  ==============================================  ======
Check                                     Result                                          Status
========================================  ==============================================  ======
scan flush                                8 of 8 chains, 746 cells                        pass
four-state run, RTL and netlist           0 of 4,934 samples unknown                      pass
block size                                24,011 logic cells, ratio 1.081, 432 spares     pass
                                          apart; 44.90% at the floorplan
clock slew, every corner and mode         0.428 ns slow                                   pass
macro pin slew                            0.120 ns slow                                   pass
scan data exception                       5,967 SCD pins, SCE held                        pass
skew within ``clk_core``                  0.416 / 0.250 / 0.171 ns (ss / tt / ff)         pass
per-layer RC, 1,000 paths, slow           +5.65% worst, 11 beyond 5%                      fail
capacitance table against its refit       0.0051 fF/um (met1, max rules)                  fail
stage margins                             2.612 / 1.654 / 0.516 ns, 2 over the            fail
                                          placement margin, 0 escapes
spare cells                               27 groups, 432 cells, every kind wired as       pass
                                          planned, reach 1,026 / 1,136 / 266 um
port interface cells                      49.3 um worst distance, 173.0 um worst length   pass
pins against the plan                     264 of 264, in order, on the tracks, 12         pass
                                          tracks beside each clock pin, no marker
========================================  ==============================================  ======

The capacitance table misses its refit by 0.0051 fF/um on met1 at the
max rules (0.1722 against 0.1671 fF/um). The RC check's misses are
channel 1 macro reads, as on every trial (run 025, section 5), and do
not count while the table misses. The two placement misses are the core
reset synchronizer's ``async_stage`` recovery endpoints (2.612 ns, with
13.9 ns of routed slack). The cells inserted after placement, the hold
buffers on ``rst_n``, make 1.710 ns of the worst drift. The three items stay open in
``signoff/pending``.

4 Port paths
============

``make rc-port`` measures the worst path from every data input and to
every data output (``runs/excerpts/026_rc_port.txt``). At the slow
corner the record link's 82 ports lie between +1.87% and +2.91%, with
their largest nets 13.8 to 117.3 um long. On release 1.3 they lay
between -2.04% and +6.54%, with nets up to 830.2 um, and ``rec_ready``'s
path to ``rec_valid`` at -6.23% (run 023). The mean is +1.37% over the
241 ports. On two other trial layouts of the same flow (run 025) the
record link's ports lay between +1.24% and +2.82% (trial Q, whose table
passes its check; no port beyond 5%) and between +0.78% and +2.35%
(trial N, placement seed 3; three trace inputs beyond 5%, worst -6.17%).
Trial Q's worst path from ``rec_ready`` is not the one through the
repair detour of run 025, section 4, which the 1,000-path check puts at
+8.06%. On the release layout four trace input paths lie beyond 5%:

===================================================  ===========  ===============================
Path                                                 Difference   Release 1.3
===================================================  ===========  ===============================
``trc0_sync`` to ``u_ch0/u_unpacker/word_sync[1]``   +7.84%       +5.01%
``trc1_data[3]`` to ``joined[3]``                    +7.03%       +0.07% (to ``joined[67]``)
``trc1_data[5]`` to ``joined[5]``                    +6.00%       -0.28% (to ``joined[69]``)
``trc1_data[22]`` to ``joined[54]``                  +5.81%       +2.91% (to ``joined[22]``)
===================================================  ===========  ===============================

These paths are now 1.47 to 1.65 ns long, so 0.1 ns is beyond 5%. Their
largest nets are 27.6 to 69.0 um in the unpacker's input stage, which
the estimate gives 8.8 to 9.3 fF against 6.5 to 7.4 fF extracted: short
nets in the dense input stage, where the per-layer values, fitted over
every net, overstate the capacitance by up to a third. They are listed
as a weakness. ``scan_in[1]`` in mode ``shift`` lies at -0.41%.

The port cell check finds every interface cell within 49.3 um of its
pin and at most 173.0 um of routed net between them
(``runs/excerpts/026_port_cells.txt``; release 1.3 failed 190 ports on
distance and 155 on length, ``runs/excerpts/024_port_cells.txt``). The
port paths carry 112 delay (hold) cells and 163 buffers, against 84 and
347 on release 1.3: short port paths with minimum port delays of 0 take
more hold cells, and the port buffers and repeaters of the long nets
are gone.

5 Planned clock arrival
=======================

``make clock-gate-lead`` on the release layout measures mean arrivals
of 4.309 ns (``clk_core``) and 4.107 ns (``hclk``) and a gate lead of
0.319 + 0.136 x log2(registers) ns, with an rms error of 0.158 ns for the
planned lead. Placement plans 4.8 ns for both clocks and 0.23 + 0.15 x
log2(registers) ns (trial E's measurement, run 025, section 3). The
sign-off command's mean insertion is 4.108 and 3.912 ns.

6 Views and models
==================

The views and their checks pass, the LEF check with the pin plan
(``PASS  pin plan  264 signal pins at their planned layer and rectangle
within 0.0005 um``). ``make model-changes`` compares 1,584 port figures
with release 1.3's (run 024): 1,538 moved by more than 20 ps, none lost,
added or changed in kind (``runs/excerpts/026_model_changes.txt``). The
largest move is ``rec_data[79]``'s clock-to-output, 6.694 to 6.999 ns in
release 1.3 and 4.932 to 5.073 ns now. The ``clk_core`` minimum period
of the models is 10.615 ns at the slow corner (5.690 ns typical, 4.268
ns fast). ``make pin-changes`` lists every pin as moved against releases
1.1 and 1.3 (``runs/excerpts/025_pin_changes.txt``), and the layout
digest was written to ``runs/layout_digest.txt``.
