.. ====================================================================
.. 022_release_1_3_trials.rst    trial layouts of release 1.3
.. ====================================================================

======================================
Run 022: trial layouts of release 1.3
======================================

Release 1.3 lays the block out anew from the RTL of commit 99fcc62,
which holds ``RECSTALL``, with spare cells placed by the flow. The
trials below were built with ``make layout eco`` and judged with ``make
own-checks`` in one build folder, each from the layout inputs of the
commit named. Two of them also ran the sign-off command. Figures that
involve the SRAMs rest on their typical-only timing view and are
estimates.

1 Trials
========

The trials are listed in the order they were built.

=====  ========  ==================================================  ==============================================
Trial  Commit    Change                                              Result
=====  ========  ==================================================  ==============================================
A      46b37f7   new RTL, ``record_stall`` placed beside the         final stage stopped on a ``clkinvlp_4`` on a
                 record link                                         clock net
B      332dc8b   the trunk bars every clock buffer and inverter      routed; 242 of 266 pins moved against release
                 outside the clock lists                             1.1; RC worst +6.49% (9 paths beyond 5%),
                                                                     capacitance 0.0054 fF/um off its refit, 2
                                                                     endpoints 2.43 ns past the placement margin
C      5f18748   release 1.1's pin shapes held (8f66d57 placed       the pin places of 8f66d57 left 334 off-grid
                 them by centre, off grid)                           router markers on met2; with exact shapes the
                                                                     PINS section equals release 1.1's
D      6c148f7   clocks planned at the trunk's 4.2 and 4.0 ns        every own check passed: skew 0.398 ns, RC
                                                                     +4.15%, capacitance 0.0044 fF/um, drift 1.758
                                                                     / 1.352 / 0.505 ns; sign-off failed only its
                                                                     record (6,068 excepted endpoints against
                                                                     6,035 recorded)
E      7312552   spare cells at placement                            6 endpoints past the clock-tree margin (worst
                                                                     1.98 ns), RC +5.26% on one path, the spare
                                                                     check failed walker1's group count
F      0370d12   clocks planned at 4.3 and 4.2 ns                    2 endpoints 1.81 ns past the clock-tree
                                                                     margin, capacitance 0.0079 fF/um off its
                                                                     refit, the spare check failed the resets
                                                                     of 72 spare flops
G      d2737a3   capacitance table refitted on trial F's layout      capacitance 0.0115 fF/um off its refit, 5
                                                                     endpoints 1.82 ns past the clock-tree margin
H      455676a   capacitance table refitted on trial G's layout      every own check passed, but the outline had
                                                                     grown to 4830.46 by 1207.68 um
I      e1f9d7f   outline held at the freeze's 439 rows               capacitance 0.0056 fF/um off its refit
J      3c967e0   capacitance table refitted on trial I's layout      capacitance 0.0059 fF/um off its refit
K      7c665df   table the mean of trial J's table and its refit     capacitance 0.0031 fF/um; RC -6.99% (3
                                                                     paths), 1 endpoint 1.96 ns past the
                                                                     clock-tree margin
L      9e99000   clocks planned at 4.8 ns                            only the RC check failed, -6.23% on 2 paths;
                                                                     this is the layout of run 023
=====  ========  ==================================================  ==============================================

2 Faults and fixes
==================

In trial A the tree builder put a ``clkinvlp_4`` on a leaf of the
AHB-Lite slave's gated tree. The trunk bars every buffer and inverter
outside the clock lists while the builder runs, but the low-power clock
inverters matched none of its patterns. They do now.

The pin placer orders the pins of an edge by the netlist, so trial B's
abstract differed from release 1.1's in 3,400 of 3,610 statements, most
of them pins moved 20 to 45 um along the west edge. The floorplan now
draws every pin shape where release 1.1 has it (``flow/pin_places.txt``,
written by ``scripts/pin_places.py`` from run 021's rebuild of release
1.1). Placed by centre and size, the north and south met2 pins, whose
shapes reach the die edge half a grid step off centre, came out off
grid, so the file holds each shape's corners.

Trial B's two placement misses were the reset synchronizer's recovery
endpoints, whose drift of 2.43 ns held 0.99 ns of clock and 1.49 ns of
hold cells. The trunk of the new netlist gives its registers a mean
arrival of 4.24 ns (``clk_core``) and 3.96 ns (``hclk``), against the
4.9 and 4.6 ns that placement still planned from release 1.0. Trial D
plans 4.2 and 4.0 ns, and trial F, with the spare flops on the trunk
(4.29 and 4.13 ns measured), 4.3 and 4.2 ns, rounded up so that the hold
repair of port paths at placement errs on the safe side. The commit
message of 0370d12 says every stage margin held; on trial F's layout two
endpoints still drifted past the clock-tree margin.

The clock-tree misses of trials E to G and K are all on ``rst_n``: the
reset synchronizer's ``async_stage`` recovery endpoints, its
``sync_stage[0]`` and the two scan-bypass muxes, each with 10 to 14 ns of
routed slack. The route stage padded ``rst_n`` towards ``async_stage``
with 11 buffers for the removal check in mode shift, 1.8 to 2.1 ns at the
slow corner, after the clock-tree stage had met it. Whether the pad is
needed turns on a few tens of ps of hold slack between the clock-tree
estimate and the global route, so it came and went with the layout. It
comes with a plan behind the trunk: the refitted table raised the
trunk's mean arrival to 4.75 ns (``clk_core``) and 4.72 ns (``hclk``)
in trial K, against the 4.3 and 4.2 ns then planned, so placement
under-padded the port paths for hold. Trial L plans 4.8 ns for both,
and no endpoint passes a margin there.

Trial H's netlist, synthesized with the second table, came to 245,986
um2, and the floorplan, which sized the outline from the netlist at 45%
utilization, grew it by one row and 24 sites. No own check compares the
outline with the locked one, so trial H passed them all; the sign-off
goal on the die area would have failed it. The floorplan now holds the
freeze's 439 rows (commit e1f9d7f), and trials I to L have release
1.1's outline.

The spare check of trial E judged each unit's groups from its routed
count, which the repairs raise by up to 13% after the stage has counted
it at global placement; it now takes the routed count back by up to a
fifth. In trial F, repair had put a ``bufbuf_8`` on ``rst_sync_n``, which
the check's trace did not take for a buffer. Both are faults of the
check, and neither changed a layout.

3 Capacitance table
===================

The table of release 1.1 missed the refit of trial F's layout by 0.0079
fF/um on met2 (max rules 0.1441 against 0.1520). The wires that move the
fit were found before the table was touched. The 174 nets that run 120
um or more mostly on met2 carry 0.171 to 0.179 fF/um on that layout,
against 0.156 to 0.163 on release 1.1's, and 17 of them run over 250 um
against 4. Without them the refit's met2 is 0.1443. Taking out the nets
of any one unit moves it by 0.0007 at most, and no single net by more
than 0.0003. On release 1.1's layout the repair buffers' nets pulled
met2 down by 0.0044; on trial F's they move it by 0.0002.

The table was fitted on trial F's layout (trial G). The layout built with
it had 106 such nets against 174 and other long met3 and met4 nets, and
its refit moved the other way, to 0.0115 fF/um off on met4. Successive
refits then swung about the table they were built with: met4 at the max
rules came out 0.1670, 0.1555, 0.1611 and 0.1552 fF/um for tables of
0.1645, 0.1670, 0.1555 and 0.1611 (trials F, G, I and J; trial H's
reproduction within 0.0047 fF/um was on the grown outline and does not
count). A plain refit never reproduced itself within 0.005 fF/um, so the
table of trial K is the mean of trial J's table and trial J's refit
(``make layer-capacitance FIT_DAMPED=1``), a damped step towards the
table that its own layout reproduces. Trials K and L reproduce it within
0.0031 fF/um. On release 1.1's layout (run 021) it lies 0.0056 fF/um
from the refit, on met4 at the max rules (0.1581 against 0.1611).

4 Spare cells
=============

The spare stage of trials E to L places 26 or 27 groups of 16 cells over
11 units, 416 to 432 cells with their ties, about 5,200 um2 and 1.7% to
1.8% of the other placed cells. The ``clk_core`` spare flip-flops joined
taps that already had sinks, every tap stayed on its trunk segment,
and the parts ``west_1`` and ``channel1_2`` stayed without a tap; from
trial H on, ``centre_2`` has no sink either, with or without spares. The
skew within ``clk_core`` was measured on every trial before the
recorded run: 0.556 ns (E), 0.510 ns (F), 0.507 ns (H), 0.488 ns (K) and
0.483 ns (L) at the slow corner, against 0.398 ns for trial D without
spares and 0.665 ns on release 1.1. Each layout builds and pads its
trees afresh, so the skew moves with the layout as much as with the
spares. Run 023 sets the release layout against the same inputs without
the spare stage.

5 Not run
=========

The sign-off command was run on trial D (everything but the record
passed) and on trial F for its slack, clocks, parasitics and electrical
checks, which passed with +0.121 ns of hold at the fast corner where
the router's extraction gave -0.002 ns. A record run started on trial
H's inputs was stopped when the grown outline was found. The hand-off
views were built only for trial B before run 023.
