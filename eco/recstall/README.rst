.. ====================================================================
.. README.rst    recstall ECO of tdec releases 1.2 and 1.2.1
.. ====================================================================

==========================================
tdec ECO recstall (release 1.2.1)
==========================================

1 Change
========

Release 1.2 adds the register ``RECSTALL`` at 0x403C, which counts the
``clk_core`` cycles in which ``rec_valid`` is high and ``rec_ready`` low
(tdec interface description, sections 7.3, 8 and 8.1). The probe's
firmware reads it to size the drain of the host buffer block. The change
is made on the routed layout of release 1.1 as a functional ECO, and
``rtl/`` stays the frozen RTL of release 1.1. From release 1.3 the
change is part of ``rtl/`` and ``tb/``, so this folder is the record of
releases 1.2 and 1.2.1 and builds only from their commits.

The register bank registers the stall condition in ``record_stall`` and
counts it in ``stall_count``, a 32-bit counter behind its own clock gate
``u_stall_gate`` like the other counters. Its read mux takes the count at
offset 0xF. The AHB-Lite slave no longer rejects 0x403C as unmapped.

Release 1.2 (commit a2e52af) made this change by copying the patched
synthesis' whole fan-in of every changed register into the layout.
Release 1.2.1 makes the same functional change as the smallest change
on the same release 1.1 layout: the changed registers keep their base
logic, and the change joins it where the old and new functions part.

The change as a netlist change
------------------------------

``change.txt`` holds the part of the change that is special to this ECO,
written against the release 1.1 layout's netlist. The ECO stage
(``flow/eco_patch.tcl`` and ``flow/eco_plan.py``) applies it, and takes
the rest from the patched synthesis.

* AHB-Lite slave. In the base layout ``u_ahb_slave/_066_`` (a nand4 of
  ``haddr[5:2]``) is the offset-0xF term of ``unmapped``, and
  ``u_ahb_slave/_067_`` (a nand3) joins it with the two halves of the
  test ``haddr[13:6] != 0``. Both are removed, and one nand2 of the same
  two halves drives the nand3's output net. Every other cell of the next
  state of ``state[1:0]`` and ``hresp`` stays.
* Register bank. The base read mux gives 0 at offset 0xF
  (``read_value``'s default), and ``bridge_rdata`` takes the read mux
  where ``address[12]`` is set. Each bit's new next state is therefore
  the base one, or the count bit where ``address[12]`` is set and the
  offset is 0xF: an and4 decodes the offset from the base address
  register, an and2 adds ``address[12]``, and one a21o a bit joins the
  count bit to the base net on the register's data pin.
* New registers. ``record_stall``, ``stall_count[31:0]``, the gate
  ``u_stall_gate`` and the cells of their fan-in come from the patched
  synthesis, except where a base net already computes the same signal:
  the synchronized reset, ``scan_en``, the partial address decodes and
  write strobes of the register bank and the record link's handshake
  are taken from the base nets that carry them. ``record_stall`` reads
  the port ``rec_ready`` through base logic, so it stands beside the
  record arbiter's ``rec_valid`` flip-flop, and the long wire to the
  counter's gate in the register bank is a register-to-gate path with a
  whole cycle (tdec specification, section 12.1).

Before the stage joins anything, the plan checks by simulation that
every register, macro and output port of the changed base sees the same
inputs as in the patched synthesis. That check failed on a change that
joined the same count bit into every read-data bit (31 data pins). It
does not see a difference that only rare inputs reach: a change without
the slave's decode term passed it, since 0x403C is one address in 2^16.
The proof is the sign-off command's ``equiv``, which holds the ECO
layout's netlist equal to the patched synthesis (``files.synth``).

The files of the ECO are listed below.

==================  ===============================================================
File                Contents
==================  ===============================================================
``rtl.patch``       the RTL change against ``rtl/`` (register bank, AHB-Lite slave
                    decode, top-level connection)
``tb.patch``        the testbench change against ``tb/``: the run ``recstall`` and
                    the unmapped-address check without 0x403C
``change.txt``      the change as a netlist change on the release 1.1 layout:
                    the base cells it removes and the cells that join the
                    changed registers, for the ECO stage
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

The targets below were set from the plan of the change's own cells
before the recorded run (run 020). Run 019 built the trial layouts of
this change. Its repair count set the repair estimate: a first target
of 210 cells added, from the 20 repair buffers of its first layouts, was
raised to 230 once setup repair of the new logic kept the placement
stage's margin and needed 32 (run 019, section 3).

==================  ==========  ==================================================
Figure              Target      Derivation
==================  ==========  ==================================================
registers added     33          ``record_stall`` and ``stall_count[31:0]``
clock gates added   1           ``u_stall_gate``
registers rejoined  32          ``bridge_rdata[31:0]``; ``state[1:0]`` and
                                ``hresp`` keep their cells and change through
                                the slave's decode
cells added         230 at      34 registers and gate, 108 cells of the new
                    most        registers' fan-in that no base net computes
                                (the counter's increment and clear, the stall
                                condition, the gate's enable), 35 cells of the
                                written change, 2 clock buffers for the tree
                                behind the new gate (as the base flow builds
                                those): 179; and 48 for repair, the 32
                                buffers of the last trial layout (run 019)
                                and half as many again
cells removed       2 at most   ``u_ahb_slave/_066_`` and ``u_ahb_slave/_067_``
cells resized       0           every base cell is kept out of repair
cells moved         0           every base cell is locked
nets rerouted       recorded    the router also rewires neighbours of new wires
placed cells        22,220      the base plan of 22,000 and about 220 for the
                    planned     change (tdec specification, section 10.1)
==================  ==========  ==================================================

The sign-off configuration of the ECO level sets these as goals:
``cells_added`` at most 230, ``cells_removed`` at most 2,
``cells_resized`` and ``cells_moved`` 0, and ``nets_rerouted`` without a
bound. Its ``[frozen]`` table lists the two removed cells, the 34 new
clock sinks and the 2 clock buffers, and nothing else. Its size check
judges the placed cells against 22,220 within 10%.

Release 1.2's targets were 780 cells added and 501 removed (run 017: 702
and 501), since it copied the changed registers' whole fan-in.

4 Results
=========

The recorded run (run 020) gave the figures below against the targets.

==================  ==========  ==============================================
Figure              Target      Run 020 (release 1.2, run 017)
==================  ==========  ==============================================
registers added     33          33, and the gate
registers rejoined  32          32 (35 changed)
cells added         230 at      204: 34 registers and gate, 101 fan-in cells,
                    most        35 change cells, 32 cells of repair (12
                                buffers, 4 hold buffers, 16 gates that
                                remapped 7 of the 108 planned fan-in cells),
                                2 clock buffers (702)
cells removed       2 at most   2 (501)
cells resized       0           0 (0)
cells moved         0           0 (0)
nets rerouted       recorded    722 (2,738)
placed cells        22,220      24,204, ratio 1.089 (24,203)
                    planned
==================  ==========  ==============================================

The sign-off command gave SIGNOFF PASS (setup +2.071 ns and hold
+0.083 ns at the worst corners), and every own check passed on the ECO
layout and failed on its bad input, the two that release 1.2 missed
included: the worst drift from the ECO's global route to routed
extraction is +0.513 ns (0.600 ns allowed; release 1.2: +0.618 ns), and
the capacitance table lies within 0.0049 fF/um of a refit (0.005;
release 1.2: 0.0060).

Run 021, a clean checkout of the release commit 1df28d7 without
``--record``, built the same ECO layout and repeated every figure.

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
