.. ====================================================================
.. 019_recstall_smallest_change.rst    trial layouts of release 1.2.1
.. ====================================================================

===================================================
Run 019: trial layouts of the smallest recstall ECO
===================================================

This run built the recstall ECO again on the final layout of release
1.1, as the smallest change of release 1.2.1 (tdec ECO recstall,
section 1). The base layout is run 018's, unchanged. The ECO layouts
were built from the working tree between commits 93da811 and 261f231,
so their figures are the development record; the layout that the
release keeps is run 020's. Timing here is the ECO stage's own at the
slow corner unless it says otherwise, and paths through the SRAMs rest
on their typical-only timing view.

1 The plan
==========

The plan (``flow/eco_plan.py``) applied the written change
(``eco/recstall/change.txt``) to the base layout's netlist and simulated
both netlists on 10,240 sets of random register, macro and port values.
Every register, macro and output port of the changed base saw the same
inputs as in the patched synthesis, except the eight ``scan_out`` ports,
which the layout drives by assigns and which the plan now leaves out.
The new registers' fan-in needs 108 cells of the patched
synthesis; the rest of it joins 12 base signals (the synchronized reset,
``scan_en``, two partial address decodes of the register bank, two
address bits and the record link's handshake).

The plan's check was run on two bad changes. One that joins
``stall_count[0]`` into every read-data bit failed it on 31 data pins.
One without the slave's lines (``unmapped`` still rejecting 0x403C)
passed it, since only one address in 2^16 reaches the difference. The
ECO layout built with that bad change failed the sign-off command's
equivalence (``signoff run --only equiv``, in a scratch folder): the
next states of ``u_ahb_slave.hresp`` and ``u_ahb_slave.state[1]``
differ from the patched synthesis. The equivalence is the proof of the
change.

2 Layouts
=========

=====  ================================================  =====  =======  ========  ======  =====  ==========
Trial  Stage as built                                    Added  Removed  Rerouted  Setup   Skew   Own checks
=====  ================================================  =====  =======  ========  ======  =====  ==========
A      the written change, new registers by              197    2        267       +0.983  0.681  not run
       connections
B      A, no new sink on a macro's clock net; the stage  197    2        267       +0.986  0.663  all pass
       split into six steps (same DEF as before the
       split)
C      B, ``record_stall`` by the port it reads through  195    2        266       +0.287  --     not run
       base logic
D      C, new logic repaired to the placement margin     204    2        275       +1.627  0.664  all pass
=====  ================================================  =====  =======  ========  ======  =====  ==========

Skew is the own check's at the slow corner where it ran, and the
stage's own figure otherwise. Release 1.2 (run 017) added 702 cells,
removed 501 and rerouted 2,738 nets.

Trial A joined ``record_stall``'s clock to ``u_ch0/u_sram0``'s macro
clock net, which its trial scored best (no base register shifted). A
macro's clock net is now left to its macro, and the register joins a
leaf of its tap's tree (trial B).

On trial B's views the ``rec_ready`` setup arc moved from -0.741 ns
(release 1.1) to -0.019 ns: ``record_stall`` reads ``rec_ready``
through a base net, the stage's rule that puts a port-capturing register
beside the port looked only for port leaves, and by its connections the
register stood in the register bank, 1.5 mm from the arbiter. A record
run started on commit 7c7fadb was stopped there, before it recorded
anything. The plan now lists the ports that each new register reads,
and the register stands beside ``u_record_arbiter/rec_valid`` again
(trial C: ``rec_ready`` setup arc -0.716 ns).

In trial C the counter's ripple increment (``stall_count[1]`` to
``stall_count[31]``, 34 gates) was the worst path of the layout at
+0.733 ns on the project's extraction, since setup repair of the new
cells used the timing ECO's 0.05 ns margin. New logic is repaired on the
placement estimate, as the base is at placement, so it now keeps the
placement stage's margin of 2.30 ns (tdec specification, section 10.3):
trial D sized 19 new cells and added 32 cells of repair, and setup came to
+1.627 ns. The first target of 210 cells added had been set from the 20
repair buffers of trials A and B. It was raised to 230 before the
recorded run (tdec ECO recstall, section 3), from the 179 planned cells
and the 32 buffers of trial D with half as many again.

3 Own checks on trial D
=======================

======================================  ==========================================  =======
Check                                   Trial D (trial B)                            Status
======================================  ==========================================  =======
placed cells                            24,204 against 22,220 (24,197)               pass
skew within ``clk_core``, slow          0.664 ns (0.663 ns)                          pass
per-layer RC, 1,000 worst paths, slow   worst +4.45% (+4.61%), none beyond 5%        pass
capacitance table against a refit       met4 0.0049 fF/um (0.0024), 0.005 allowed    pass
route margin on the ECO's route         worst drift +0.513 ns (+0.504), 0 over       pass
                                        0.600 ns, 0 escapes
======================================  ==========================================  =======

Both items that release 1.2 left open pass on both layouts. Release
1.2's drift past the route margin was on ``bridge_rdata[15]``, whose
copied read mux spanned the block; the read data now keep their base
mux, and the worst drift is on a base SRAM data pin
(``u_ch1/u_sram0/u_macro/din0[18]``). Release 1.2's capacitance refit
missed by 0.0010 fF/um with 2,738 nets rerouted. The refit follows a
fresh global route of the whole layout, so it moved by 0.0025 fF/um
between trials B and D, which differ by nine cells: trial D passes with
0.0001 fF/um to spare.

4 Timing models of trial B
==========================

The views of trial B were checked against release 1.1's (run 014). The
arc sets of every mode and corner are equal (393 arcs in mode ``func``,
403 in mode ``shift``). Release 1.1's models of mode ``func`` already
hold a ``rst_n`` setup arc (-1.608 ns slow), into the slave's core-reset
synchronizer; release 1.2's integration notes listed it as missing in
release 1.1 and new in release 1.2, which was wrong. The shifts of
trial D's models are in the integration notes, section 11.
