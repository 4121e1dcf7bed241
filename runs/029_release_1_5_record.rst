.. ====================================================================
.. 029_release_1_5_record.rst    recorded sign-off of release 1.5
.. ====================================================================

=====================================
Run 029: release 1.5, recorded
=====================================

Commit 899a655 was cloned into a new folder with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record``, which wrote the
block's rows of ``runs/signoff.csv``. ``make layout-digest
layout-digest-record``, ``make views check-views check-views-fail
model-changes``, ``make worst-paths stage-drift clock-gate-lead``,
``make rc-port rc-port-fails``, the fast-corner RC measurement and
``make net-layers picture spare-picture`` followed. The layout is trial
G1 of run 028 (placement seed 1), built again from the same inputs: its
clock-tree report and every own-check figure equal G1's. Figures that
involve the SRAMs rest on their typical-only timing view and are
estimates. A first attempt from a clone outside the project's folder
passed too, but the sign-off command could not find the locked limits
there and left its lock check out, so it was stopped and run again.

1 Sign-off command
==================

The sign-off command gave SIGNOFF PASS for ``tdec`` with 30 checks
passed and four not applicable (frozen, rebuilt, levels, and record,
which this run wrote; ``runs/excerpts/029_signoff.txt``). Its timing
groups read the shift constraints with both resets held high, and its
exception count rose from 10 to 11 by that case analysis.

The table sets the release against releases 1.4 (run 026) and 1.1 (run
015). Timing is the sign-off command's.

================================  ====================  ====================  ====================
Figure                            Release 1.5           Release 1.4           Release 1.1
================================  ====================  ====================  ====================
setup, func, ss / tt / ff         +2.413 / +4.218 /     +2.585 / +4.167 /     +2.690 / +4.188 /
                                  +4.904 ns             +4.826 ns             +4.856 ns
setup, shift, ss / tt / ff        +20.941 / +22.552 /   +20.918 / +22.501 /   +21.031 / +22.521 /
                                  +23.237 ns            +23.159 ns            +23.189 ns
hold, func, ss / tt / ff          +0.489 / +0.202 /     +0.433 / +0.190 /     +0.335 / +0.177 /
                                  +0.103 ns             +0.093 ns             +0.091 ns
hold, shift, ss / tt / ff         +0.434 / +0.198 /     +0.433 / +0.176 /     +0.335 / +0.166 /
                                  +0.090 ns             +0.076 ns             +0.083 ns
clock latency (sign-off's, ss)    4.258 ns              4.108 ns              4.444 ns
skew within ``clk_core`` (own)    0.521 ns              0.416 ns              0.665 ns
clock skew (sign-off's)           0.493 ns              0.400 ns              0.630 ns
placed logic cells, spares        24,347 (1.096), 432   24,011 (1.081), 432   24,002 (1.091), --
cell area, wire                   303,749 um2,          295,341 um2,          290,863 um2,
                                  1,853 mm              1,843 mm              1,793 mm
power (estimate), IR drop         71.8 mW, 0.03%        71.4 mW, 0.03%        71.2 mW, 0.03%
RC worst, slow (1,000 paths)      +4.82%, 0 beyond 5%   +5.65%, 11 beyond     +4.85%
RC worst, fast (no target)        -5.05%, 1 beyond      +6.23%, 2 beyond      +10.41%, 37 beyond
stage drift, place / CTS / route  +2.061 / +1.584 /     +2.612 / +1.654 /     +1.955 / +1.472 /
                                  +0.671 ns, 4 over     +0.516 ns, 2 over     +0.493 ns, 0 over
capacitance table against refit   0.0043 fF/um          0.0051 fF/um          0.0034 fF/um
cells on the resets after         0                     11 (``rst_n``), 1     not measured
placement                                               (``hresetn``)
pins at the plan                  264 of 264            264 of 264            --
interface cells, worst distance   96.0 um, 194.7 um     49.3 um, 173.0 um     not measured
and routed length
delay (hold) cells on port paths  111, with 187         112, with 163         not measured
                                  buffers               buffers
``clk_core`` minimum period       11.218 ns             10.615 ns             10.909 ns
(models, ss)
DRC, LVS, antennas                0, clean, 0           0, clean, 0           0, clean, 0
================================  ====================  ====================  ====================

The setup slack fell by 0.17 ns and the models' minimum period rose by
0.60 ns against release 1.4, and the worst path is channel 0's
walk-loop cycle 3 (section 2). Placement now plans the clocks at their
measured arrival instead of 4.8 ns, which changes what its repair sees
on every path from a clock; the loss was not traced further.

2 Worst paths
=============

The worst setup path of each walk-loop cycle, of the stall counter and
of each port group at the slow corner of mode ``func``, on the project's
own extraction (``runs/excerpts/029_worst_paths.txt``), is given below,
against release 1.4 (run 026).

==========================================  ============================================  ==========  ===========
Part                                        Worst path in release 1.5                     Slack       1.4
==========================================  ============================================  ==========  ===========
walk loop cycle 1, channel 0 (macro read)   ``u_ch0/u_sram0`` to ``window_data_q[85]``    +2.610 ns   +2.586 ns
walk loop cycle 2, channel 0                ``window_data_q[20]`` to ``end_source_q[0]``  +2.851 ns   +3.418 ns
walk loop cycle 3, channel 0                ``end_q`` to ``u_ch0/u_sram2``                +2.417 ns   +2.918 ns
walk loop cycle 1, channel 1                ``u_ch1/u_sram1`` to ``window_data_q[108]``   +3.082 ns   +3.157 ns
walk loop cycle 2, channel 1                ``window_data_q[6]`` to ``end_pop_q``         +2.864 ns   +3.100 ns
walk loop cycle 3, channel 1                ``end_q`` to ``u_ch1/u_sram2``                +2.944 ns   +3.225 ns
counter increment                           ``stall_count[2]`` to ``stall_count[31]``     +3.260 ns   +3.553 ns
stall register to the counter's gate        ``record_stall`` to ``u_stall_gate``          +10.462 ns  +9.116 ns
trace in                                    ``trc1_valid`` to ``count[1]``                +4.105 ns   +4.127 ns
trace ready out                             ``trc_ready`` to ``trc1_ready``               +6.114 ns   +6.152 ns
record out                                  ``rec_valid`` register to ``rec_valid``       +5.521 ns   +5.295 ns
``rec_ready`` in                            ``rec_ready`` to channel 1's formatter        +3.198 ns   +3.330 ns
                                            ``count[2]``
AHB-Lite in                                 ``haddr[0]`` to ``state[1]``                  +5.283 ns   +5.523 ns
AHB-Lite out                                ``hrdata[31]`` register to its port           +8.108 ns   +8.064 ns
==========================================  ============================================  ==========  ===========

The hold of the port groups at the fast corner is +0.104 to +0.217 ns
(release 1.4: +0.093 to +0.217 ns), and the worst hold of mode
``shift`` is +0.092 ns.

3 Own checks
============

Every own check failed on its bad input, the new reset pulse of the
scan flush and the reset cells' DEF pair among them, and every own
check passed on the layout but the stage margins.

========================================  ==============================================  ======
Check                                     Result                                          Status
========================================  ==============================================  ======
scan flush                                8 of 8 chains, 746 cells, resets held           pass
four-state run, RTL and netlist           0 of 4,934 samples unknown                      pass
block size                                24,347 logic cells, ratio 1.096, 432 spares     pass
                                          apart; 44.91% at the floorplan
clock slew, every corner and mode         0.456 ns slow                                   pass
macro pin slew                            0.121 ns slow                                   pass
scan data exception                       5,967 SCD pins, SCE held                        pass
skew within ``clk_core``                  0.521 / 0.225 / 0.144 ns (ss / tt / ff)         pass
per-layer RC, 1,000 paths, slow           +4.82% worst, 0 beyond 5%                       pass
capacitance table against its refit       0.0043 fF/um                                    pass
stage margins                             2.061 / 1.584 / 0.671 ns, 4 over the route      fail
                                          margin, 0 escapes
spare cells                               27 groups, 432 cells, every kind wired as       pass
                                          planned, reach 1,052 / 1,188 / 267 um
port interface cells                      96.0 um worst distance, 194.7 um worst length   pass
pins against the plan                     264 of 264, in order, on the tracks, 12         pass
                                          tracks beside each clock pin, no marker
cells on the resets after placement       0 on ``rst_n`` (3 cells) and ``hresetn`` (7)    pass
========================================  ==============================================  ======

The four route-margin misses are ``din0[17]`` of channel 1's four
macros, one net from the register bank along the lower edge of the
north macro row, with 6.9 ns of routed slack. Their drift is the same
nets' delay (0.651 ns), whose capacitance the estimate counts 20 to
37% light (run 028, section 4). The item stays open in
``signoff/pending`` with run 028's other seeds.

The 20 worst paths of the RC check split as follows: the two
``rec_ready`` paths (+4.82% and +4.77%) are all data (+0.138 and +0.060
ns), the channel 1 macro reads carry +0.097 ns of clock and +0.14 to
+0.18 ns of data, and the register and unpacker paths +0.05 to +0.12
ns of clock and +0.35 to +0.56 ns of data (``rc_correlation_slow.log``
of the run). At seeds 3 and 4 the one path beyond 5% each is a channel
1 macro read: +5.99% with +0.064 ns of clock and +0.341 ns of data, and
+5.06% with +0.084 and +0.246 ns. Each of these paths is listed in
``runs/excerpts/029_rc_split.txt``.

4 Port paths
============

``make rc-port`` measures the worst path from every data input and to
every data output (``runs/excerpts/029_rc_port.txt``). At the slow
corner the record link's 82 ports lie between +0.95% and +3.51%, with
their largest nets 13.8 to 188.5 um long (release 1.4: +1.87% to
+2.91%). The mean is +0.91% over the 241 ports (release 1.4: +1.37%).
One trace input lies beyond 5%, ``trc1_data[14]`` to
``u_ch1/u_unpacker/joined[46]`` at +7.55% (1.872 ns estimated, 1.740 ns
extracted), whose largest net, 48.3 um in the unpacker's input stage,
the estimate gives 6.99 fF against 4.94 fF extracted. Release 1.4 had
four such paths (worst ``trc0_sync`` at +7.84%), and ``trc0_sync`` now
lies at +3.72%. ``scan_in[1]`` in mode ``shift`` lies at +0.19%.

The port cell check finds every interface cell within 96.0 um of its
pin and at most 194.7 um of routed net between them, both on
``trc0_data[29]`` (``runs/excerpts/029_port_cells.txt``). The port
paths carry 111 delay (hold) cells and 187 buffers.

5 Planned clock arrival
=======================

``make clock-gate-lead`` on the release layout measures mean arrivals
of 4.466 ns (``clk_core``) and 4.282 ns (``hclk``) and a gate lead of
0.185 + 0.167 x log2(registers) ns, with an rms error of 0.124 ns for the
planned lead. Placement plans 4.40 and 4.39 ns and 0.31 + 0.15 x
log2(registers) ns (trial B's measurement, run 028), so the plan lies
0.07 ns early for ``clk_core`` and 0.11 ns late for ``hclk``. The
sign-off command's clock latency is 4.258 ns.

6 Views and models
==================

The views and their checks pass, the LEF check with the pin plan
(``PASS  pin plan  264 signal pins at their planned layer and rectangle
within 0.0005 um``). ``make model-changes`` compares 1,584 port figures
with release 1.4's (run 027's clean build of commit 3e92fdb,
``runs/excerpts/027_port_figures.txt``): 1,488 moved by more than 20 ps,
six arcs were lost and none added
(``runs/excerpts/029_model_changes.txt``). The lost arcs are the setup
and hold of ``rst_n`` and ``hresetn`` in mode ``shift`` at each corner,
which the held resets take out. The largest move is ``scan_in[0]``'s
setup and hold, -0.740 and 1.678 ns in release 1.4 and -2.827 and 3.622
ns now at the slow corner, and ``rst_n``'s setup in mode ``func`` moved
from -0.953 to -2.640 ns. The ``clk_core`` minimum period of the models
is 11.218 ns at the slow corner (5.934 ns typical, 4.173 ns fast), and
its latency 4.032 to 4.516 ns. The layout digest was written to
``runs/layout_digest.txt``.

``make net-layers`` gives the counted over drawn length of the release
layout as trial G1's in run 028 (1.134 over the long signal nets, 1.128
over the clock nets).
