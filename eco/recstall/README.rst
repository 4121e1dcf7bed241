.. ====================================================================
.. README.rst    recstall ECO of tdec release 1.2
.. ====================================================================

==========================================
tdec ECO recstall (release 1.2)
==========================================

1 Change
========

Release 1.2 adds the register ``RECSTALL`` at 0x403C, which counts the
``clk_core`` cycles in which ``rec_valid`` is high and ``rec_ready`` low
(tdec interface description, sections 7.3, 8 and 8.1). The probe's
firmware reads it to size the drain of the host buffer block. The change
is made on the routed layout of release 1.1 as a functional ECO, and
``rtl/`` stays the frozen RTL of release 1.1.

The register bank registers the stall condition in ``record_stall`` and
counts it in ``stall_count``, a 32-bit counter behind its own clock gate
``u_stall_gate`` like the other counters. Its read mux takes the count at
offset 0xF. The AHB-Lite slave no longer rejects 0x403C as unmapped.

The files of the ECO are listed below.

==================  ===============================================================
File                Contents
==================  ===============================================================
``rtl.patch``       the RTL change against ``rtl/`` (register bank, AHB-Lite slave
                    decode, top-level connection)
``tb.patch``        the testbench change against ``tb/``: the run ``recstall`` and
                    the unmapped-address check without 0x403C
``registers.txt``   the registers whose next state the change alters, for the ECO
                    stage
``design.json``     the design of the ECO level: the patched sources and runs
==================  ===============================================================

``make eco-sources`` applies both patches to copies under
``build/eco/recstall``, from which the ECO's synthesis, bench and sign-off
read. The mutants of the new logic are patches on top of those copies,
in ``tests/cases/recstall/mutants``. ``ECO_MUTANT=NAME`` applies one of
them, and must be given to every target of that run, since a target
without it patches the copies again without the mutant.

2 Build
=======

The targets are listed below. Each first builds what it needs.

========================  ============================================================
Target                    Work
========================  ============================================================
``eco-sources``           patched RTL and bench copies
``eco-sim``               every bench run of the ECO level in Verilator
``eco-synth``             synthesis of the patched RTL with the base settings
``eco-layout``            the ECO stage on the final layout of ``make signoff``, and
                          its GDS
``eco-signoff``           the base layout, the ECO layout, its sign-off
                          (``signoff/tdec_recstall.toml``) and the own checks on it
``eco-views``             hand-off views of the ECO layout; ``eco-check-views`` and
                          ``eco-check-views-fail`` check them
========================  ============================================================

3 Targets
=========

The targets below follow from the patch's synthesis, set against the
release 1.1 synthesis and layout, before the ECO layout that is signed
off was built. A cone holds every cell in the fan-in of a register's
data, enable and reset pins, back to registers and ports.

==================  ==========  ==================================================
Figure              Target      Derivation
==================  ==========  ==================================================
registers added     33          ``record_stall`` and ``stall_count[31:0]``
clock gates added   1           ``u_stall_gate``
registers changed   35          ``bridge_rdata[31:0]`` in the register bank,
                                ``state[1:0]`` and ``hresp`` in the AHB-Lite slave
cells added         780 at      the 451 cells of the new and changed registers'
                    most        cones in the patch's synthesis, grown by 1.65 as
                                repair grew the base cones, with the 34 registers
                                and gate
cells removed       501 at      the release 1.1 layout's cells in the changed
                    most        registers' cones that feed no other register:
                                304 cells of synthesis and the buffers that
                                repair and antenna repair added to them
cells moved         0           every base cell is locked; no repair that moves a
                                base cell is planned
nets rerouted       recorded    the router also rewires neighbours of new wires,
                                and antenna rounds reroute long nets
placed cells        22,220      the base plan of 22,000 and about 220 for the
                    planned     change (tdec specification, section 10.1)
==================  ==========  ==================================================

The first targets were 600 cells added and 400 removed, from the
synthesis alone. The trial ECO layout (run 016) added 729 and removed
501, since in the release 1.1 layout the changed registers' cones hold
1.65 times their synthesized cells, mostly buffers of transition and
length repair on the read data mux, whose inputs span the block. The
targets above count that growth on both sides.

The sign-off configuration of the ECO level sets the first figures of
the layout as goals: ``cells_added`` at most 780, ``cells_removed`` at
most 501, ``cells_moved`` 0 and ``nets_rerouted`` without a bound. Its
size check judges the placed cells against 22,220 within 10%.

4 Results
=========

The recorded run (run 017) gave the figures below against the targets.

==================  ==========  ==============================================
Figure              Target      Run 017
==================  ==========  ==============================================
registers added     33          33, and the gate
registers changed   35          35
cells added         780 at      702: 451 cone cells, 34 registers and gate,
                    most        215 repair buffers, 2 clock buffers
cells removed       501 at      501
                    most
cells moved         0           0, and no base cell resized
nets rerouted       recorded    2,738
placed cells        22,220      24,203 (ratio 1.089)
                    planned
==================  ==========  ==============================================

The sign-off command gave SIGNOFF PASS (setup +2.497 ns and hold
+0.080 ns at the worst corners, skew 0.648 ns). Two own checks miss on
the ECO layout, the capacitance table against a refit on its paths and
one endpoint's drift past the route margin (run 017), so release 1.2 is
not signed off.

5 Tests
=======

The bench gains the run ``recstall``, written from the interface text.
It checks the count under single-cycle and long holds of ``rec_ready``
with both channels sending, an idle link, a read and a clear inside a
stall against the window of ``clk_core`` edges of the interface
description (section 8.1), counting with both channels disabled and a
record waiting, core resets during a stall, and the OKAY response at
0x403C with 0x4040 still ERROR. Every other run of the base bench passes
on the patched design. The one change is the unmapped-address check of
the run ``ahb``, where 0x40FC replaces 0x403C, because 0x403C names a
register from release 1.2.

The mutants of the new logic below are the faults of the ECO's sign-off
configuration, and each fails the bench.

==================  ==================================================  ============================
Mutant              Change                                              Caught by
==================  ==================================================  ============================
stall_on_ready      the stall taken with ``rec_ready`` high             recstall
write_no_clear      a write leaves the count                            recstall
increment_lost      the last cycle of each stall is not counted         recstall
wrong_offset        the counter decoded at offset 0xE                   recstall
count_in_reset      the counter's reset term lost                       ahb, core_reset, reset_min,
                                                                        recstall
write_loses         the increment wins over the write                   recstall
enabled_only        counting only while a channel is enabled            recstall
==================  ==================================================  ============================

A mutant that counts the stall without registering it first changes
only the edge at which a count lands, which lies inside the window of
edges that the interface allows a read, so no test at the ports can
tell it from the design. It is not a fault of the configuration. The
wrap from 0xFFFFFFFF to 0 is not tested, since no bench run reaches
2^32 stall cycles, and the exact edge at which a core reset clears the
count is not observed.
