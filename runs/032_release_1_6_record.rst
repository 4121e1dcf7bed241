.. ====================================================================
.. 032_release_1_6_record.rst    recorded sign-off of release 1.6
.. ====================================================================

=====================================
Run 032: release 1.6, recorded
=====================================

Commit 88547df was cloned into a new folder inside the project's own
folder with an empty build folder and built with ``make signoff
SIGNOFF_ARGS=--record``, which wrote the block's rows of
``runs/signoff.csv``. ``make layout-digest layout-digest-record``, ``make
views check-views check-views-fail model-changes``, ``make worst-paths
stage-drift clock-gate-lead``, ``make cell-kinds cell-kinds-fails
net-caps net-caps-fails``, ``make rc-port rc-port-fails``, the
fast-corner RC measurement and ``make net-layers picture spare-picture``
followed. The layout is trial AA1 of run 031 (placement seed 1), built
again from the same inputs: its final layout equals AA1's component for
component. Figures that involve the SRAMs rest on their typical-only
timing view and are estimates.

1 Sign-off command
==================

The sign-off command gave SIGNOFF PASS for ``tdec`` with 30 checks
passed and four not applicable (frozen, rebuilt, levels, and record,
which this run wrote; ``runs/excerpts/032_signoff.txt``).

The table sets the release against releases 1.5 (run 029), 1.4 (run
026) and 1.1 (run 015). Timing is the sign-off command's.

================================  ====================  ====================  ====================  ====================
Figure                            Release 1.6           Release 1.5           Release 1.4           Release 1.1
================================  ====================  ====================  ====================  ====================
setup, func, ss / tt / ff         +2.507 / +4.340 /     +2.413 / +4.218 /     +2.585 / +4.167 /     +2.690 / +4.188 /
                                  +4.952 ns             +4.904 ns             +4.826 ns             +4.856 ns
setup, shift, ss / tt / ff        +21.172 / +22.674 /   +20.941 / +22.552 /   +20.918 / +22.501 /   +21.031 / +22.521 /
                                  +23.285 ns            +23.237 ns            +23.159 ns            +23.189 ns
hold, func, ss / tt / ff          +0.424 / +0.191 /     +0.489 / +0.202 /     +0.433 / +0.190 /     +0.335 / +0.177 /
                                  +0.101 ns             +0.103 ns             +0.093 ns             +0.091 ns
hold, shift, ss / tt / ff         +0.424 / +0.191 /     +0.434 / +0.198 /     +0.433 / +0.176 /     +0.335 / +0.166 /
                                  +0.096 ns             +0.090 ns             +0.076 ns             +0.083 ns
clock latency (sign-off's, ss)    4.239 ns              4.258 ns              4.108 ns              4.444 ns
skew within ``clk_core`` (own)    0.531 ns              0.521 ns              0.416 ns              0.665 ns
clock skew (sign-off's)           0.503 ns              0.493 ns              0.400 ns              0.630 ns
placed logic cells, spares        24,323 (1.095), 432   24,347 (1.096), 432   24,011 (1.081), 432   24,002 (1.091), --
cell area, wire                   309,031 um2,          303,749 um2,          295,341 um2,          290,863 um2,
                                  1,854 mm              1,853 mm              1,843 mm              1,793 mm
power (estimate), IR drop         71.8 mW, 0.03%        71.8 mW, 0.03%        71.4 mW, 0.03%        71.2 mW, 0.03%
RC worst, slow (1,000 paths)      +4.92%, 0 beyond 5%   +4.82%, 0 beyond 5%   +5.65%, 11 beyond     +4.85%
RC worst, fast (no target)        +5.76%, 1 beyond      -5.05%, 1 beyond      +6.23%, 2 beyond      +10.41%, 37 beyond
stage drift, place / CTS / route  +1.604 / +1.190 /     +2.061 / +1.584 /     +2.612 / +1.654 /     +1.955 / +1.472 /
                                  +0.440 ns, 0 over     +0.671 ns, 4 over     +0.516 ns, 2 over     +0.493 ns, 0 over
capacitance table against refit   0.0028 fF/um          0.0043 fF/um          0.0051 fF/um          0.0034 fF/um
cells on the resets after         0                     0                     11 (``rst_n``), 1     not measured
placement                                                                     (``hresetn``)
pins at the plan                  264 of 264            264 of 264            264 of 264            --
interface cells, worst distance   55.6 um, 181.4 um     96.0 um, 194.7 um     49.3 um, 173.0 um     not measured
and routed length
``clk_core`` minimum period       11.004 ns             11.218 ns             10.615 ns             10.909 ns
(models, ss)
DRC, LVS, antennas                0, clean, 0           0, clean, 0           0, clean, 0           0, clean, 0
================================  ====================  ====================  ====================  ====================

The setup slack rose by 0.09 ns against release 1.5 and the models'
minimum period fell by 0.21 ns. The worst path is still channel 0's
walk-loop cycle 3, now from ``end_stop_q`` (section 2). The cell area
rose by 5,300 um2 with the ``inv_8`` and strength-8 repeaters of the
long chains, while the count fell by 24.

2 Worst paths
=============

The worst setup path of each walk-loop cycle, of the stall counter and
of each port group at the slow corner of mode ``func``, on the project's
own extraction (``runs/excerpts/032_worst_paths.txt``), is given below,
against release 1.5 (run 029).

==========================================  ============================================  ==========  ===========
Part                                        Worst path in release 1.6                     Slack       1.5
==========================================  ============================================  ==========  ===========
walk loop cycle 1, channel 0 (macro read)   ``u_ch0/u_sram0`` to ``window_data_q[125]``   +2.982 ns   +2.610 ns
walk loop cycle 2, channel 0                ``window_data_q[16]`` to ``end_walked_q[2]``  +2.963 ns   +2.851 ns
walk loop cycle 3, channel 0                ``end_stop_q`` to ``u_ch0/u_sram2``           +2.508 ns   +2.417 ns
walk loop cycle 1, channel 1                ``u_ch1/u_sram1`` to ``window_data_q[111]``   +3.357 ns   +3.082 ns
walk loop cycle 2, channel 1                ``window_data_q[37]`` to ``end_source_q[1]``  +3.182 ns   +2.864 ns
walk loop cycle 3, channel 1                ``end_q`` to ``u_ch1/u_sram2``                +2.889 ns   +2.944 ns
counter increment                           ``stall_count[2]`` to ``stall_count[31]``     +3.553 ns   +3.260 ns
stall register to the counter's gate        ``record_stall`` to ``u_stall_gate``          +10.418 ns  +10.462 ns
trace in                                    ``trc1_valid`` to ``count[1]``                +3.994 ns   +4.105 ns
trace ready out                             ``trc_ready`` to ``trc0_ready``               +6.022 ns   +6.114 ns
record out                                  ``rec_data[0]`` register to its port          +5.480 ns   +5.521 ns
``rec_ready`` in                            ``rec_ready`` to ``record_stall``             +3.227 ns   +3.198 ns
AHB-Lite in                                 ``haddr[15]`` to ``state[1]``                 +5.333 ns   +5.283 ns
AHB-Lite out                                ``hrdata[31]`` register to its port           +8.064 ns   +8.108 ns
==========================================  ============================================  ==========  ===========

The hold of the port groups at the fast corner is +0.100 to +0.267 ns
(release 1.5: +0.104 to +0.217 ns), and the worst hold of mode
``shift`` is +0.096 ns.

3 Own checks
============

Every own check failed on its bad input and passed on the layout.

========================================  ==============================================  ======
Check                                     Result                                          Status
========================================  ==============================================  ======
scan flush                                8 of 8 chains, 746 cells, resets held           pass
four-state run, RTL and netlist           0 of 4,934 samples unknown                      pass
block size                                24,323 logic cells, ratio 1.095, 432 spares     pass
                                          apart; 44.91% at the floorplan
clock slew, every corner and mode         0.498 ns slow                                   pass
macro pin slew                            0.120 ns slow                                   pass
scan data exception                       5,967 SCD pins, SCE held                        pass
skew within ``clk_core``                  0.531 / 0.253 / 0.187 ns (ss / tt / ff)         pass
per-layer RC, 1,000 paths, slow           +4.92% worst, 0 beyond 5%                       pass
capacitance table against its refit       0.0028 fF/um                                    pass
stage margins                             1.604 / 1.190 / 0.440 ns, 0 over, 0 escapes,    pass
                                          0 endpoints timed on one side
spare cells                               27 groups, 432 cells, every kind wired as       pass
                                          planned, reach 1,052 / 1,189 / 267 um
port interface cells                      55.6 um worst distance, 181.4 um worst length   pass
pins against the plan                     264 of 264, in order, on the tracks, 12         pass
                                          tracks beside each clock pin, no marker
cells on the resets after placement       0 on ``rst_n`` (3 cells) and ``hresetn`` (7)    pass
========================================  ==============================================  ======

The worst drift at each stage is ``u_ch0/u_sram0`` ``addr0[1]`` at
placement (0.720 ns of it the clock part), ``u_reg_bank/bridge_rdata[0]``
at the clock tree and a formatter register of channel 0 at route, all
without an inserted cell (``make stage-drift``). The image path's
endpoints carry hold cells alone after placement, on channel 0's write
data beside its macros (0.357 ns at most). The net capacitance table
gives 0.985 for channel 1's ``din0`` paths, 1.026 for the read nets of
``u_ch1/u_sram1`` and 1.004 for the 1,191 long met3 nets
(``runs/excerpts/032_net_caps.txt``), and ``make cell-kinds`` the table
of ``runs/excerpts/032_cell_kinds.txt``: 24,323 placed logic cells, 888
of them the clock trees' in release 1.5 and 746 now.

4 Port paths
============

``make rc-port`` measures the worst path from every data input and to
every data output (``runs/excerpts/032_rc_port.txt``). At the slow
corner the record link's 82 ports lie between +1.46% and +3.20% (release
1.5: +0.95% to +3.51%), and the mean over the 241 ports is +1.21%
(release 1.5: +0.91%). The largest net of the ``rec_ready`` to
``record_stall`` path now has 1,628 um of global route, a net of the
timing-driven pass that setup repair's cell moves stretched past the
length bound and antenna repair split; its path lies at +1.46%. One
trace input lies beyond 5%, ``trc1_sync`` to its word synchronizer at
+6.92% (2.090 ns estimated, 1.954 ns extracted), whose largest net,
89.7 um in the unpacker's input stage, the estimate gives 12.19 fF
against 8.80 fF extracted. Release 1.5's ``trc1_data[14]`` now lies at
+0.48%. ``scan_in[1]`` in mode ``shift`` lies at +0.10%.

The port cell check finds every interface cell within 55.6 um of its
pin (``trc0_data[14]``) and at most 181.4 um of routed net between them
(``trc1_sync``, ``runs/excerpts/032_port_cells.txt``). The farthest cell
of ``trc0_data[29]`` stands 19.5 um from its pin (release 1.5: 96.0
um). The port paths carry 111 delay (hold) cells and 190 buffers.

5 Planned clock arrival
=======================

``make clock-gate-lead`` on the release layout measures mean arrivals
of 4.447 ns (``clk_core``) and 4.202 ns (``hclk``) and a gate lead of
0.361 + 0.132 x log2(registers) ns, with an rms error of 0.162 ns for the
planned lead. Placement plans 4.40 and 4.39 ns and 0.31 + 0.15 x
log2(registers) ns, so the plan lies 0.05 ns early for ``clk_core`` and
0.19 ns late for ``hclk``. The sign-off command's clock latency is
4.239 ns.

6 Views and models
==================

The views and their checks pass, the LEF check with the pin plan
(``PASS  pin plan  264 signal pins at their planned layer and rectangle
within 0.0005 um``). ``make model-changes`` compares 1,584 port figures
with release 1.5's (run 030's clean build of commit ac458f3,
``runs/excerpts/030_port_figures.txt``): 1,323 moved by more than 20 ps,
no arc was lost and none added (``runs/excerpts/032_model_changes.txt``).
The largest move is ``trc0_data[29]``'s setup and hold at the slow
corner, -2.347 and 3.347 ns in release 1.5 and -1.727 and 3.193 ns now,
and no other figure moved by more than 0.5 ns. The ``clk_core`` minimum
period of the models is 11.004 ns at the slow corner (5.832 ns typical,
4.067 ns fast), and their ``clk_core`` latency 3.938 to 4.422 ns.

7 Not checked
=============

The sign-off command and the own checks ran in full on this layout.
The per-layer RC at placement seeds 2 to 4 comes from run 031, where
seed 2 misses by two paths, and the item stays open in
``signoff/pending``. The fast-corner RC figure has no target and was
measured, not judged.
