.. ====================================================================
.. 042_release_1_8_record.rst    recorded sign-off of release 1.8
.. ====================================================================

==========================================
Run 042: recorded sign-off of release 1.8
==========================================

Run 042 is ``make signoff SIGNOFF_ARGS=--record`` at commit 4d9b422,
whose layout inputs are those of commit 484cc61 (flow 3.5, the pooled
capacitance table, placement seed 1), followed by ``make
layout-digest-record wire-digest-record``. It renews the tdec rows of
``runs/signoff.csv`` and both digests. Figures that involve the SRAMs
rest on their typical-only timing view and are estimates. The bench has
twelve runs, two of which run two tests each (``recstall,stallhold`` and
``record_base,reset_overlap``), since the sign-off allows twelve.

1 Sign-off
==========

The sign-off command gave SIGNOFF PASS with 30 checks passed
(``runs/excerpts/042_signoff.txt``).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 403 s
           note: survivor 14 (all): rtl/tdec_walker.sv:635: u_ch0.u_walker.u_stack.rst_sync_n stuck at 1 in 'if (!rst_sync_n) begin', in the logic of u_ch0.u_walker.walk_error_q
   PASS  drc          3 of 3 items passed, 1395 s
   PASS  faults       17 of 17 items passed, 138 s
   SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures against release 1.6 (run 032) are given below.

=====================================  ======================  ======================
Figure                                 Release 1.6 (run 032)   Release 1.8 (run 042)
=====================================  ======================  ======================
setup, slow / fast corner              +2.507 / +4.952 ns      +2.745 / +4.903 ns
hold, fast corner                      +0.096 ns               +0.090 ns
synthesized cells                      17,892                  17,825
placed logic cells, spares             24,323, 432             24,361, 432
cell area                              309,031 um2             311,261 um2
``clk_core`` skew, slow                0.531 ns                0.433 ns
clock-tree slew, slow                  0.498 ns                0.450 ns
mutants, general and control           29 of 30, 20 of 20      29 of 30, 20 of 20
faults                                 7 of 7                  17 of 17
DRC, LVS, antennas                     0, clean, 0             0, clean, 0
=====================================  ======================  ======================

The faults are the seven of the stall counter, the eight of the stall
count hold and the two mended faults of run 040. The surviving mutant is
the one of every release since 1.1.

2 Own checks
============

Every own check passed on the layout but the RC check, and every one
failed on its bad input (``runs/excerpts/042_own_checks.txt``).

.. code-block:: text

   PASS  placed cells       24361 logic cells against 22220, ratio 1.096 (+/- 10 % allowed), 432 spare cells apart
   FAIL  1000 paths at slow: worst +5.29 %, 99th percentile 3.31 %, mean +1.46 %, 6 beyond 5.0 %, 0 not found again
   PASS  /work/main/tech/layer_capacitance.txt against the refit: 0 of 12 values beyond 0.0050 fF/um, largest difference 0.0047 fF/um
   PASS  place  margin 2.300 ns: 0 endpoints drift by more, 0 met it and fail after routed extraction

The six paths beyond 5% are channel 1 macro reads from ``u_sram1``'s
``dout0[5]`` and ``dout0[6]`` into the walker's ``window_data_q``, each
estimated 0.32 to 0.34 ns slower than extracted, as in run 041. The
worst drifts are 1.658, 1.061 and 0.343 ns after placement, the tree
and routing, against margins of 2.30, 1.70 and 0.60 ns. Skew is 0.433
ns at the slow corner, the clock slew 0.450 ns, the macro address slew
0.118 ns, the scan chains hold 750 to 751 cells each, and the four-state
runs on the RTL and the netlist show no unknown control output in 4,934
samples each. The placed cells by kind are in
``runs/excerpts/042_cell_kinds.txt``.

3 Records
=========

The tdec rows of ``runs/signoff.csv``, ``runs/layout_digest.txt``
(455,529 components, sha256 27a280f1) and ``runs/wire_digest.txt``
(1,337,214 shapes on 11 layers, sha256 f8731c8a) are those of this run.
The layout picture is rendered from its final DEF. The rows of
``tdec-stallhold`` stay release 1.7's.

4 Not done
==========

The run was made in the working checkout whose build folder held the
trial layout of run 041 at seed 1, built from the same layout inputs;
the clean run of the release commit repeats it from an empty build
folder. The RC check fails on the release layout and stays open with the
size check at seed 4 (``signoff/pending``).
