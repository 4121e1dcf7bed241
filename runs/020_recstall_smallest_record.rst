.. ====================================================================
.. 020_recstall_smallest_record.rst    recorded sign-off of release 1.2.1
.. ====================================================================

===============================================
Run 020: the smallest recstall ECO, recorded
===============================================

The recstall ECO of release 1.2.1 was built on the final layout of
release 1.1 from the inputs of commit ec4e196 and signed off with ``make
eco-signoff SIGNOFF_ARGS=--record``, which wrote the ECO level's rows of
``runs/signoff.csv``. ``make eco-views eco-check-views
eco-check-views-fail``, ``make eco-worst-paths`` and ``make
eco-picture`` followed. The base layout is run 018's, unchanged, and
the ECO layout is the same as run 019's trial D. Paths through the SRAMs
rest on their typical-only timing view, so their figures are estimates.

1 Sign-off command
==================

The sign-off command gave SIGNOFF PASS for ``tdec-recstall`` with 31
checks passed and three not applicable (rebuilt, levels, and record,
which this run wrote; ``runs/excerpts/020_recstall_signoff.txt``).
Equivalence proved the layout's netlist equal to the patched synthesis,
the RTL check matched it to the patched RTL, the frozen comparison with
the base layout passed with 2 placement and 36 clock-tree exceptions
(the two removed cells; the 34 new sinks and 2 clock buffers), every
goal passed, and each of the seven mutants of the new logic failed the
bench.

The table sets the figures against release 1.2 (run 017, which run 018
repeated) and, for timing, release 1.1 (run 015).

================================  ====================  ====================  ====================
Figure                            Release 1.2.1         Release 1.2           Release 1.1
================================  ====================  ====================  ====================
cells added                       204 (goal: 230)       702 (goal: 780)       --
cells removed                     2 (goal: 2)           501 (goal: 501)       --
cells resized, moved              0, 0                  0, 0                  --
nets rerouted (sign-off's count)  722                   2,738                 --
setup, func, ss / tt / ff         +2.071 / +4.165 /     +2.497 / +4.085 /     +2.690 / +4.188 /
                                  +4.843 ns             +4.799 ns             +4.856 ns
setup, shift, ss / tt / ff        +20.992 / +22.498 /   +20.831 / +22.418 /   +21.031 / +22.521 /
                                  +23.177 ns            +23.132 ns            +23.189 ns
hold, func, ss / tt / ff          +0.335 / +0.180 /     +0.323 / +0.153 /     +0.335 / +0.177 /
                                  +0.092 ns             +0.091 ns             +0.091 ns
hold, shift, ss / tt / ff         +0.335 / +0.167 /     +0.323 / +0.153 /     +0.335 / +0.166 /
                                  +0.083 ns             +0.080 ns             +0.083 ns
clock skew (sign-off's)           0.629 ns              0.648 ns              0.630 ns
skew within ``clk_core`` (own)    0.664 ns              0.683 ns              0.665 ns
worst drift, ECO route to routed  +0.513 ns, 0 over     +0.618 ns, 1 over     --
met4 refit, largest difference    0.0049 fF/um          0.0060 fF/um          0.0034 fF/um
AHB-Lite input setup arc, slow    -1.232 ns             -0.161 ns             -1.098 ns
placed cells, wire                24,204, 1,808 mm      24,203, 1,867 mm      24,002, 1,793 mm
power (estimate), IR drop         71.2 mW, 0.03%        71.3 mW, 0.03%        71.2 mW, 0.03%
DRC, LVS, antennas                0, clean, 0           0, clean, 0           0, clean, 0
================================  ====================  ====================  ====================

The worst setup path of the layout is now the counter's increment
(section 3), which is why setup at the slow corner of mode ``func``
lies below release 1.2's.

2 What the ECO stage did
========================

The plan found 34 new registers and gates (``record_stall``,
``stall_count[31:0]``, ``u_stall_gate``), took 108 cells of their
fan-in from the patched synthesis and joined the rest to 12 base
signals. The written change removed ``u_ahb_slave/_066_`` and
``_067_``, added their nand2, and rejoined the 32 ``bridge_rdata``
data pins through 32 a21o behind an and4 and an and2. Repair sized 19
new cells and added 32: 12 buffers, 4 hold buffers and 16 gates that
took the place of 7 of the 108 fan-in cells. The counter's gate got its
tree of 2 clock buffers. No base cell was resized or moved.

The new cells stand where their data flow runs. Nine tenths lie within
(541, 654) to (645, 714) um, beside the register bank, whose base
cells' median lies 41 um from theirs: the counter, its gate and the
read-data joins beside the ``bridge_rdata`` flip-flops. The slave's
nand2 stands beside the slave at the west edge (20, 724 um).
``record_stall`` and its one gate stand beside the record arbiter's
``rec_valid`` flip-flop (2,275, 838 um), 688 um from the ``rec_ready``
port's buffer, so the 1.5 mm to the counter's gate is a
register-to-gate path (+8.107 ns). The three red cells along the spine
in ``doc/tdec_recstall_layout.png`` are two inverters of repair on that
wire (at 1,348 and 1,972 um) and a buffer on the scan wire from a new
counter flip-flop to its chain neighbour (at 1,161 um).

The counter's gate joins ``clknet_leaf_1_clock_tap_channel0_1_net`` and
``record_stall`` joins ``clknet_leaf_0_clock_tap_centre_1_net``, as in
release 1.2. The new registers arrive at 4.487 to 4.567 ns at the slow
corner on the stage's extraction, inside the base registers' 4.217 to
4.899 ns, and the joins moved base registers by at most 0.084 ns.

Against the base layout's DEF (``scripts/eco_wires.py``), 529 base
nets have other wires (release 1.2: 1,550), of which 2 clock nets
gained a pin (the joins) and 18 clock nets kept their pins but were
moved by the router beside new wires (release 1.2: 71). The own skew
check reads 0.664 ns, against 0.665 ns on the base layout and 0.683 ns
on release 1.2's.

The new flip-flops went into the chains between neighbours of their
clock. The chains hold 738, 732, 738, 738, 734, 738, 731 and 738
flip-flops (732 or 731 before), within 0.95% of each other, and the
scan flush passes all eight.

3 Worst paths
=============

The worst path of each part of the new logic, setup at the slow corner
of mode ``func`` on the project's own extraction (``make
eco-worst-paths``), is given below against release 1.2 (run 017).

==============================================  ============================================  ==========  ===========
Part                                            Worst path                                    Slack       Release 1.2
==============================================  ============================================  ==========  ===========
counter increment                               ``stall_count[2]`` to ``stall_count[31]``     +2.068 ns   +2.788 ns
stall register to the counter's gate            ``record_stall`` to ``u_stall_gate``          +8.107 ns   +7.853 ns
count into the read data                        ``stall_count[3]`` to ``bridge_rdata[3]``     +11.108 ns  +8.127 ns
into the stall register                         ``u_reset_sync`` to ``record_stall``          +7.147 ns   +6.982 ns
``hclk`` decode                                 ``haddr[7]`` to ``hresp``                     +6.168 ns   +5.116 ns
==============================================  ============================================  ==========  ===========

The counter's 32-bit increment is a ripple of 34 gates in the patched
synthesis and the block's worst setup path (+2.068 ns), ahead of the
walk loop's read data (+2.659 ns). The ``hclk`` decode is back above
release 1.1's +6.035 ns. At the fast corner the worst hold paths of
mode ``func`` are base port paths into the slave's address registers
(+0.092 ns); the new logic's hold paths all lie above them.

4 Own checks
============

======================================  ==========================================  ======
Check                                   Result                                      Status
======================================  ==========================================  ======
scan flush                              8 of 8 chains, 5,887 flip-flops             pass
four-state, RTL and netlist             0 unknown control outputs                   pass
placed cells                            24,204 against 22,220 (ratio 1.089)         pass
clock-tree slew, every corner and mode  0.414 ns slow (0.6 ns)                      pass
macro address and mask pin slew         0.120 ns slow (0.17 ns)                     pass
scan data exception                     5,886 SCD pins, every SCE held at 0         pass
skew within ``clk_core``                0.664 ns slow (0.7 ns)                      pass
per-layer RC, 1,000 worst paths, slow   worst +4.45%, none beyond 5%                pass
capacitance table against a refit       met4 0.0049 fF/um (0.005)                   pass
route margin on the ECO's route         worst +0.513 ns (0.600), 0 over, 0 escapes  pass
======================================  ==========================================  ======

Every check failed on its bad input. The route margin is judged from
the ECO's global route (``recstall_groute.def``) to routed extraction;
the worst drift is on a base SRAM data pin, and the read data, whose
copied mux drifted past the margin in release 1.2, keep their base
wires. The capacitance refit passes with 0.0001 fF/um to spare, and
moved by 0.0025 fF/um between two trial layouts (run 019), since it
follows a fresh global route of the whole layout. IR drop is judged by
the sign-off command's drop check only.

5 Views
=======

The views of the ECO layout passed every check and failed each on its
bad input. The abstract equals release 1.1's in all 3,629 statements
(``make eco-check-lef``) and failed on the met5-blocked bad abstract.
The timing models hold release 1.1's arcs; their shifts are in the
integration notes, section 11.
