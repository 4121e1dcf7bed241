.. ====================================================================
.. 017_recstall_record.rst    recorded sign-off of the recstall ECO
.. ====================================================================

==========================================
Run 017: the recstall ECO, recorded
==========================================

The base layout of release 1.1 and the recstall ECO on it were built
from the inputs of commit e9b48c6 (ECO stage) and 972f8e2, and signed
off with ``make eco-signoff SIGNOFF_ARGS=--record``, which wrote the ECO
level's rows of ``runs/signoff.csv``. The views followed with ``make
eco-views eco-check-views eco-check-views-fail``. The base layout is
run 015's, unchanged. Paths through the SRAMs rest on their
typical-only timing view, so their figures are estimates.

1 Sign-off command
==================

The sign-off command gave SIGNOFF PASS for ``tdec-recstall`` with 31
checks passed and three not applicable (rebuilt, levels, and record,
which this run wrote). Equivalence proved the final netlist equal to the
patched synthesis, the RTL check matched it to the patched RTL, the
frozen comparison with the base layout passed on ports, pins, pin order,
outline, placement and clock tree with the listed exceptions, and each
of the seven mutants of the new logic failed the bench.

================================  ==========================================
Figure                            Release 1.2 (release 1.1, run 015)
================================  ==========================================
setup, func, ss / tt / ff         +2.497 / +4.085 / +4.799 ns
                                  (+2.690 / +4.188 / +4.856 ns)
setup, shift, ss / tt / ff        +20.831 / +22.418 / +23.132 ns
                                  (+21.031 / +22.521 / +23.189 ns)
hold, func, ff / tt / ss          +0.091 / +0.153 / +0.323 ns
                                  (+0.091 / +0.177 / +0.335 ns)
hold, shift, ff / tt / ss         +0.080 / +0.153 / +0.323 ns
                                  (+0.083 / +0.166 / +0.335 ns)
clock skew, latency               0.648 ns, 4.473 ns (0.630 ns, 4.444 ns)
clock slew, typical corner        122 ps, limit 150 ps (121 ps)
power (estimate), IR drop         71.3 mW, 0.03% (71.2 mW, 0.03%)
placed cells, utilization         24,203, 45.75% (24,002, 45.70%)
wire                              1,867 mm (1,793 mm)
DRC, LVS, antennas                0, clean, 0
cells added, removed              702, 501 (goals: at most 780, 501)
cells resized, moved              0, 0 (goal for moved: 0)
nets rerouted                     2,738 (recorded, no bound)
================================  ==========================================

2 What the ECO stage did
========================

The stage found 34 new registers and clock gates in the patched netlist
(``record_stall``, ``stall_count[31:0]`` and ``u_stall_gate``) and took
the 35 changed registers from the ECO's list (``bridge_rdata[31:0]``,
the slave's ``state[1:0]`` and ``hresp``). It copied 451 cone cells,
removed the 501 base cells that then drove nothing, and added 215
repair buffers and two clock buffers of the counter's tree. Repair
resized 119 of the new cells and no base cell, and no base cell moved.

Nine tenths of the new cells stand within (573, 646) to (2598, 709) um,
along the spine beside the register bank, with their median 115 um from
the register bank's. The rest are read-mux gates beside the channel
registers they read. ``record_stall`` and its two gates stand beside
the record arbiter's ``rec_valid`` flip-flop, 688 um from the
``rec_ready`` port's buffer, so the wire to the counter's gate, about
1.5 mm, is a register-to-gate path with +7.853 ns of slack.

The counter's gate joins ``clknet_leaf_1_clock_tap_channel0_1_net`` and
``record_stall`` joins ``clknet_leaf_0_clock_tap_centre_1_net``. The new
registers arrive at 4.486 to 4.544 ns at the slow corner on the flow's
estimate, inside the base registers' 4.214 to 4.896 ns, and the joins
moved base registers by at most 0.111 ns. The own skew check reads
0.683 ns against 0.665 ns on the base layout. Its larger part is the
router's: on the flow's extraction the earliest base register arrives
19 ps and the latest 47 ps later than on the base layout, since the
router moved clock wires beside the new ones.

The new flip-flops went into the chains between neighbours of their
clock. The chains hold 738, 732, 738, 738, 732, 738, 732 and 739
flip-flops (732 or 731 before), within 0.95% of each other, and the
scan flush passes all eight.

3 Worst paths
=============

The worst path of each part of the new logic, setup at the slow corner
of mode ``func`` on the project's own extraction (``make
eco-worst-paths``), is given below.

==============================================  ============================================  =========
Part                                            Worst path                                    Slack
==============================================  ============================================  =========
counter increment                               ``stall_count[1]`` to ``stall_count[31]``     +2.788 ns
stall register to the counter's gate            ``record_stall`` to ``u_stall_gate``          +7.853 ns
count into the read data                        ``stall_count[0]`` to ``bridge_rdata[0]``     +8.127 ns
into the stall register                         ``u_reset_sync`` to ``record_stall``          +6.982 ns
``hclk`` decode                                 ``haddr[6]`` to ``hresp`` (+6.035 ns before)  +5.116 ns
==============================================  ============================================  =========

The block's worst setup path is still the walk loop's read data
(+2.497 ns). At the fast corner the new ``rec_ready`` port path into
``record_stall`` is the worst hold path of mode ``func``, at +0.090 ns.

4 Own checks
============

======================================  ==========================================  ======
Check                                   Result                                      Status
======================================  ==========================================  ======
scan flush                              8 of 8 chains, 5,887 flip-flops             pass
four-state, RTL and netlist             0 unknown control outputs                   pass
placed cells                            24,203 against 22,220 (ratio 1.089)         pass
clock-tree slew, every corner and mode  0.413 ns slow (0.6 ns)                      pass
macro address and mask pin slew         0.120 ns slow (0.17 ns)                     pass
scan data exception                     5,886 SCD pins, every SCE held at 0         pass
skew within ``clk_core``                0.683 ns slow (0.7 ns)                      pass
per-layer RC, 1,000 worst paths, slow   worst +4.39%, none beyond 5%                pass
capacitance table against a refit       met4 0.0060 fF/um (0.005)                   fail
route margin on the ECO's route         1 endpoint at +0.618 ns (0.600), 0 escapes  fail
======================================  ==========================================  ======

Every check failed on its bad input. The ECO has no placement or
clock-tree stage of its own, so only the route margin applies to it,
judged from the ECO's global route (``recstall_groute.def``) to routed
extraction. The drift over the margin is on ``bridge_rdata[15]``, whose
new read-mux cone spans the block, and the endpoint keeps +3.597 ns
routed. The capacitance table is an input of the base layout and cannot
be fitted again for an ECO. Both misses stand in ``signoff/pending``,
so release 1.2 is not signed off. IR drop is judged by the sign-off
command's drop check only, since the project has no own drop check.

5 Views
=======

The views of the ECO layout passed every check and failed each on its
bad input. The abstract equals release 1.1's in all 3,629 statements
(``make eco-check-lef``) and failed on the met5-blocked bad abstract.
The timing models' changes are in the integration notes, section 11.
