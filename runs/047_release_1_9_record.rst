.. ====================================================================
.. 047_release_1_9_record.rst    recorded sign-off of release 1.9
.. ====================================================================

==========================================
Run 047: recorded sign-off of release 1.9
==========================================

Run 047 is ``make signoff SIGNOFF_ARGS=--record`` at commit f827168
(the RTL of commit 1ee9b02, flow 3.6, placement seed 1) in a clean
checkout inside the project's folder with an empty build folder,
followed in the same checkout by ``make layout-digest-record
wire-digest-record``, ``make picture spare-picture``, ``make
cell-kinds`` and ``make views check-views check-views-fail``. It renews
the tdec rows of ``runs/signoff.csv``, both digests and the layout
pictures. From commit f827168 on, ``make signoff`` runs the floorplan
check with the other own checks. Figures that involve the SRAMs rest on
their typical-only timing view and are estimates.

1 Sign-off
==========

The sign-off command gave SIGNOFF PASS with 30 checks passed
(``runs/excerpts/047_signoff.txt``).

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  faults       17 of 17 items passed, 115 s
   SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures against release 1.8 (run 042) and release 1.9's first layout
(run 045) are given below.

=====================================  ======================  ======================  ======================
Figure                                 Release 1.8 (run 042)   First layout (run 045)  Release 1.9 (run 047)
=====================================  ======================  ======================  ======================
setup, slow / fast corner              +2.745 / +4.903 ns      +2.223 / +4.881 ns      +2.989 / +4.924 ns
hold, worst corner and mode            +0.090 ns               +0.086 ns               +0.092 ns (fast, shift)
synthesized cells                      17,825                  17,825                  17,825
placed logic cells, spares             24,361, 432             24,031, 432             24,432, 432
cell area                              311,261 um2             308,774 um2             312,407 um2
``clk_core`` skew, slow                0.433 ns                0.413 ns                0.483 ns
clock-tree slew, slow                  0.450 ns                0.483 ns                0.493 ns
macro address pin slew, slow           0.118 ns                0.132 ns                0.117 ns
mutants, general and control           29 of 30, 20 of 20      29 of 30, 20 of 20      29 of 30, 20 of 20
faults                                 17 of 17                17 of 17                17 of 17
DRC, LVS, antennas                     0, clean, 0             0, clean, 0             0, clean, 0
=====================================  ======================  ======================  ======================

The worst setup path at the slow corner is a macro read,
``u_ch0/u_sram0/u_macro/dout0[27]`` to the walker's
``window_data_q[123]``. The fault ``slave_reset_on_hresetn``, written for
the synchronizer in its wrapper, is caught.

2 Own checks
============

Every own check passed on the layout but the capacitance table, and
every one failed on its bad input (``runs/excerpts/047_own_checks.txt``).

.. code-block:: text

   PASS  chain ends             no chain ends on a synchronizer's first stage
   PASS  placed cells       24432 logic cells against 22220, ratio 1.100 (+/- 10 % allowed), 432 spare cells apart
   PASS  1000 paths at slow: worst +4.47 %, 99th percentile 3.90 %, mean +1.70 %, 0 beyond 5.0 %, 0 not found again
   FAIL  met4 max: table 0.1684, refit 0.1737 fF/um
   FAIL  /work/rec47/tech/layer_capacitance.txt against the refit: 1 of 12 values beyond 0.0050 fF/um, largest difference 0.0053 fF/um

The floorplan check as strengthened in commit 0613050, which follows a
chain end's data back through buffers, passes on the placed layout too:
every chain ends on a counter register of the register bank. The
layout's met4 refits 0.0053 fF/um above the table at the max rules
(0.0050 allowed), and 0.0050 and 0.0048 at the min and nominal rules;
every other layer lies within 0.0020. The RC check, which judges the
estimate that the table feeds, passes at +4.47%. The placed count lies
10 cells under the size check's bound of 24,442. The worst drifts are
1.639, 1.150 and 0.423 ns after placement, the tree and routing, against
margins of 2.30, 1.70 and 0.60 ns, all at channel 1 macro write data.
Skew is 0.483 ns at the slow corner, the clock slew 0.493 ns, the macro
address slew 0.117 ns, the scan chains hold 750 to 751 cells each and
flush clean, and the four-state runs on the RTL and the netlist show no
unknown control output in 4,934 samples each. The placed cells by kind
are in ``runs/excerpts/047_cell_kinds.txt``.

3 Views
=======

The hand-off views were built from the layout (GDS, LEF, netlists, SPEF
by corner, Liberty by corner and mode, SDC by mode). Every view check
passed and every one failed on its bad input. The plain timing run of
the SDC check read +2.937 ns of setup and +0.447 ns of hold at the slow
corner of mode ``func``, +0.112 ns of hold at its fast corner, and
+0.100 ns at the fast corner of mode ``shift``.

4 Records
=========

The tdec rows of ``runs/signoff.csv``, ``runs/layout_digest.txt``
(455,189 components, sha256 e2c739cc) and
``runs/wire_digest.txt`` (1,306,078 shapes on 11 layers, sha256
721ecca6) are those of this run. The layout pictures are rendered from
its final DEF.

5 Not done
==========

The capacitance table misses on the release layout and at seed 2, and
the RC check at seeds 2 to 4 (run 046), so those items stay open
(``signoff/pending``). The table was not fitted again, since the table
is an input of every stage and a new fit is a change of the technology
set-up beyond this release's change. The timing models were not
compared with release 1.8's arc by arc.
