.. ====================================================================
.. 016_recstall_trials.rst    trial layouts of the recstall ECO
.. ====================================================================

==========================================
Run 016: trial layouts of the recstall ECO
==========================================

This run built the functional ECO of release 1.2 (tdec ECO recstall) on
the final layout of release 1.1 and took it to sign-off twice. The base
layout was rebuilt from commit 231cdf5's inputs and came out identical
to run 015's (same netlist and DEF). The ECO layouts were built from the
working tree between commits e585ca8 and e9b48c6, so their figures are
the development record. The layout that the release keeps is run 017's.
Paths through the SRAMs rest on their typical-only timing view, so
their figures are estimates.

1 First layout
==============

The first ECO layout (commit e585ca8) added 729 cells, removed 501 and
moved none, kept every scene met (setup +1.993 ns at the slow corner in
the flow's own timing) and passed DRC, LVS, equivalence with the patched
synthesis and the frozen comparison with the base layout. The sign-off
command failed it on four checks, and two own checks failed.

==================  ==================================================  =========================================
Check               Seen                                                Cause
==================  ==================================================  =========================================
goals               729 cells added (600 allowed), 501 removed (400)    targets from synthesis alone
clocks              326 ps typical slew at the 32 counter flip-flops    the new gate drove them with no tree
electrical          34 pins over 1.2 ns, worst 1.72 ns on a 380 um      the placement estimate did nothing:
                    net driven by an ``or2b_1``                         shift corners had no wire values
faults              every fault's build failed or changed nothing       the faults' make took this run's
                                                                        build folder from the environment
RC check (own)      1 of 1,000 beyond 5%: ``rec_ready`` to              2.1 mm of port path behind weak
                    ``record_stall``, -5.87%                            drivers
four-state (own)    the RTL run could not start                         the ECO's design file names its files
                                                                        from the project root
==================  ==================================================  =========================================

The fixes followed the causes. The targets were derived again with the
growth of the cones in the base layout (tdec ECO recstall, section 3).
The stage builds the tree behind a new gate as the clock-tree stage
does, gives the shift corners the slow and fast wire values, and repairs
on the placement estimate. The sign-off target runs the command without
the make variables that name this run's root and build folder, and the
four-state check reads design files from the project root.

2 Second layout
===============

The second layout (commit ae16070) passed the clock slew at the counter
and the RC check of the first, but failed the transition limit on 12
pins by up to 0.05 ns (a base register's output net to which the new
cones had added loads, and an SRAM data input) and the typical clock
slew at ``record_stall`` (200 ps on a leaf far from its driver).

The stage now repairs with a 20% transition and capacitance margin,
joins no copy of a signal that feeds a macro pin, runs one repair round
on the router's extraction after routing, and tries tree nets as well as
leaves for a new sink, preferring those within the tree builder's sink
slew.

3 Place of the stall register
=============================

Placed by its connections, ``record_stall`` stood beside the register
bank, and the 2.1 mm from the ``rec_ready`` pin lay on the port path,
which the RC check missed (first layout). Standing at the port's own
buffer, it had no free-running clock leaf nearer than 300 um (typical
clock slew over its limit). The stage now puts a new register whose
data cone reads an input port beside the free-running flip-flop nearest
that port, here ``u_record_arbiter/rec_valid``, and the long wire to the
counter's gate starts at the register with a whole cycle.

The development layouts in between showed how close two own checks run
on an ECO layout. Each is judged on a fresh global route of the whole
layout, and the new cells make the register bank's channel denser.

=======================================  ================  ===========================
Layout                                   RC check, worst   Capacitance table, met4
=======================================  ================  ===========================
first (record_stall by connections)      -5.87%, 1 beyond  0.0061 fF/um from the refit
at the port's buffer, 10% hold margin    +5.17%, 2 beyond  0.0043 fF/um
with the repair margin                   +4.58%, none      0.0068 fF/um
beside ``rec_valid`` (kept)              +4.39%, none      0.0060 fF/um
=======================================  ================  ===========================

The two paths beyond 5% on the third layout are base paths
(``u_reg_bank/img_req[1]`` to channel 1's address pins). Their nets are
routed no longer than before, but the fresh global route of the check
detoured one of them from 531 to 807 um. The capacitance table's met4
value sits 0.006 fF/um above a refit on the ECO's paths in three of the
four layouts. The table is an input of the base layout and cannot be
fitted again for an ECO, so that miss stays open (signoff/pending).
