.. ====================================================================
.. 014_release_1_1.rst    clean sign-off run of release 1.1
.. ====================================================================

==========================================
Run 014: release 1.1
==========================================

Commit 2821a4e was cloned into a new folder with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record``: the technology
set-up, synthesis, every layout stage to GDS, the ECO stage, the
sign-off command, the project's own checks and each check on its bad
input. The recorded ``runs/signoff.csv`` was then put aside and the
clone restored, so that the tree was clean again, before ``make views
check-views check-views-fail``, then ``make stage-drift
stage-drift-fails clock-gate-lead rc-port worst-paths``, the RC check at
the fast corner (``make check-rc-correlation RC_CORNERS=fast``) and
``make picture``. All of it took 32 minutes. The layout is the same as
layout F of run 013. Figures that involve the SRAMs rest on their
typical-only view and are estimates.

1 Sign-off command
==================

The sign-off command gave SIGNOFF PASS with 29 checks passed and five
not applicable (``runs/excerpts/014_signoff.txt``) and recorded its
figures in ``runs/signoff.csv``. The main figures are below.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup, func, ss / tt / ff           +2.690 / +4.188 / +4.856 ns
setup, shift, ss                    +21.031 ns
hold, func, ff / tt / ss            +0.091 / +0.177 / +0.335 ns
hold, shift, ff / tt / ss           +0.083 / +0.166 / +0.335 ns
clock skew, clock latency           0.630 ns, 4.444 ns (slow)
clock slew at the typical corner    121 ps (limit 150 ps)
power (estimate)                    71.2 mW, 64.7 mW of it in the macros
static IR drop                      0.58 mV, 0.03%
DRC, LVS, antennas                  0, clean, 0
placed cells, utilization           24,002, 45.70%
wire                                1,793 mm
exceptions, excepted endpoints      10, 6,035 of 18,743 timed
==================================  ==========================================

2 Worst paths
=============

``runs/excerpts/014_worst_paths.txt`` holds the paths as the timer prints
them on the project's own extraction (``make worst-paths``, commit
2821a4e with a clean tree). With the scan data out of mode ``func``, the
worst ``clk_core`` paths are the walk loop's. The worst path of each
report is below.

==============================================  ============================================  =========
Report                                          Worst path                                    Slack
==============================================  ============================================  =========
``clk_core`` setup, ss, func                    ``u_ch0/u_walker/end_q`` to                   +2.692 ns
                                                ``u_ch0/u_sram2`` ``addr0[7]``
``hclk`` setup, ss, func                        ``haddr[7]`` to ``u_ahb_slave/hresp``         +6.035 ns
walk loop cycle 2, channel 0: read data to      ``window_data_q[17]`` to                      +3.254 ns
boundary finding and branch count               ``end_source_q[2]``
walk loop cycle 3, channel 0: window end to     ``end_q`` to ``u_ch0/u_sram2`` ``addr0[7]``   +2.692 ns
next fetch address
walk loop cycle 2, channel 1                    ``window_data_q[0]`` to ``end_cause_q[1]``    +3.131 ns
walk loop cycle 3, channel 1                    ``end_delta_q[1]`` to ``u_ch1/u_sram2``       +3.629 ns
                                                ``addr0[8]``
shift setup, ss                                 ``u_ch0/u_sram0`` read data to                +21.031 ns
                                                ``u_ch0/u_walker/window_data_q[84]``
hold, ff, func                                  ``haddr[13]`` to                              +0.091 ns
                                                ``u_ahb_slave/bridge_address[11]``
hold, ff, shift                                 ``u_ch0/img_rdata[2]`` to                     +0.083 ns
                                                ``u_ch0/read_macro[0]``
==============================================  ============================================  =========

The read of cycle 1 (``u_ch0/u_sram0`` to ``window_data_q[84]``,
+2.698 ns) and the address of cycle 3 lie within 6 ps of each other at
the top of the ``clk_core`` list. The window-end registers are the
walker's ``end_*`` registers.

3 Project checks
================

Every own check passed, and each failed on its bad input. The figures
are below.

==========================================  =====================================================
Check                                       Figure
==========================================  =====================================================
scan data exception, func                   5,853 SCD pins named, SCE at 0 at every one, no D,
                                            macro or functional port; 2 hops left timed
scan data exception, shift                  no exception, every SCD pin timed for setup and hold
stage margins (2.30, 1.70, 0.60 ns)         worst drift +1.955 / +1.472 / +0.493 ns, 0 over,
                                            0 escapes
per-layer RC, slow, 1,000 paths             worst +4.85%, 99th percentile 3.95%, mean +1.56%,
                                            0 beyond 5%
clock skew, slow / typical / fast           0.665 / 0.335 / 0.194 ns
clock slew, slow                            0.414 ns, 0 of 7,458 pins over 0.6 ns
macro address and mask pin slew, slow       0.120 ns, 104 pins
placed cells                                24,002, ratio 1.091 to the corrected plan
scan flush                                  8 chains of 731 to 732, no wrong or unknown bit
four-state run                              0 unknown of 4,934 samples, RTL and netlist
capacitance table against its refit         0.0034 fF/um at most
==========================================  =====================================================

4 Measurements
==============

The stage drift of every ``func`` endpoint at the slow corner, split by
part (``make stage-drift``), is below as worst / 99.9th percentile, in
ns. The parts add up to each endpoint's drift within 1 ps.

=========================  ===============  ===============  ===============
Part                       Placement        Clock tree       Route
=========================  ===============  ===============  ===============
clock                      5.880 / 0.851    0.444 / 0.325    5.846 / 0.174
hold cells                 0.917 / 0.571    0.917 / 0.532    0 / 0
other inserted cells       0.505 / 0.329    0.505 / 0.329    0 / 0
resized cells              0.564 / 0.346    0.211 / 0.036    0 / 0
same cells and check       1.409 / 1.360    6.004 / 1.329    0.433 / 0.351
total                      1.955 / 1.906    1.472 / 1.423    0.493 / 0.412
=========================  ===============  ===============  ===============

The worst clock parts after placement and route, and the worst
same-cells part after the clock tree, lie on three unpacker endpoints
whose worst path starts at a port at one stage and at a register at the
other. There the two parts cancel, and the endpoints' drifts are under
0.42 ns.

The clock-gate lead on the built trunk fits 0.149 + 0.169 x
log2(registers) ns (rms 0.269 ns, 78 gates). The planned lead, 0.11 +
0.17 x log2(registers), misses it by 0.271 ns rms and 0.947 ns at most.
The mean register arrival is 4.662 ns for ``clk_core`` and 4.433 ns for
``hclk``, against the planned 4.9 and 4.6 ns.

The ``scan_in[1]`` path into the head of chain 1, timed in mode shift,
lies at -0.25% (slow) and -1.05% (fast) between estimate and extraction
(``make rc-port``). Its port net is 6 um of met1 to a ``clkbuf_1``
against the pin, and a ``buf_4`` then drives 741 um (199 um of met3,
542 um of met4) to the buffers at the chain's head. The port's driving
cell takes 22 ps into the ``clkbuf_1``. In release 1.0 the buffer
against that pin was a ``buf_12``, like ``rec_ready``'s in run 013, into
which the driving cell took 78 ps. That is more than the 50 ps by which
the path missed there (-5.54%), so the booking of the driving cell can
explain that miss, but the release 1.0 layout was not measured again
with the new count. At the fast corner, 37 of the 1,000 worst paths lie
beyond 5% (worst +10.41%, 99th percentile 6.93%), all short
``trc0_data``, ``trc1_data`` and ``rec_ready`` input paths of 0.3 to
0.5 ns. The fast corner has no target.

5 Views
=======

``make views`` built the GDS, the netlists, the SPEF of three corners,
the Liberty models of both modes at three corners, the LEF and the
standalone SDC of both modes, and every view check passed and failed on
its bad input. The standalone SDC of mode ``func`` carries the scan data
exception with its selection procedure. The Liberty models of mode
``func`` still carry setup and hold arcs on ``scan_in`` (at the slow
corner, setup -2.4 ns and hold +3.1 ns against ``clk_core`` on
``scan_in[7]``), because the model writer leaves out exceptions with
``-to``. A chip timing mode ``func`` from the models must set those arcs
aside (integration notes, section 7).
