.. ====================================================================
.. 045_release_1_9_record.rst    recorded sign-off of release 1.9's first layout
.. ====================================================================

=========================================================
Run 045: recorded sign-off of release 1.9's first layout
=========================================================

Run 045 is ``make signoff SIGNOFF_ARGS=--record`` at commit 1ee9b02
(flow 3.5 unchanged, placement seed 1) in a clean checkout inside the
project's folder with an empty build folder, followed in the same
checkout by ``make layout-digest-record wire-digest-record``, ``make
picture spare-picture``, ``make views check-views check-views-fail``
and ``make cell-kinds``. It renews the tdec rows of
``runs/signoff.csv``, both digests and the layout pictures. Figures
that involve the SRAMs rest on their typical-only timing view and are
estimates.

Its layout did not become release 1.9. The CI run of commit d647e6b,
which carried these records, failed the floorplan check on the placed
layout, which ``make signoff`` did not run then: scan chains 0 and 3
ended on ``u_reg_bank/address[0]`` and ``u_reg_bank/write``, the register
bank's bridge payload registers, whose data come from ``hclk`` registers
(section 5). Flow 3.6 mends the stitch, ``make signoff`` now runs the
floorplan check with the other own checks, and release 1.9 is laid out
again (runs 046 and 047).

Commit 1ee9b02 puts the AHB-Lite slave's two-flop synchronizer of
``rst_n`` behind the synchronizer wrapper: ``u_ahb_slave/u_core_reset_sync``
is ``tdec_sync`` with ``HAS_RESET`` at 0, so neither reset clears it,
and the two-cycle hold-off after it stays in the slave. The function is
release 1.8's.

1 Sign-off
==========

The sign-off command gave SIGNOFF PASS with 30 checks passed
(``runs/excerpts/045_signoff.txt``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 52 s
   PASS  crossings    6 of 6 items passed, 47 s
   PASS  drc          3 of 3 items passed, 1205 s
   PASS  faults       17 of 17 items passed, 140 s
   SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures against release 1.8 (run 042) are given below.

=====================================  ======================  ======================
Figure                                 Release 1.8 (run 042)   Release 1.9 (run 045)
=====================================  ======================  ======================
setup, slow / fast corner              +2.745 / +4.903 ns      +2.223 / +4.881 ns
hold, worst corner and mode            +0.090 ns               +0.086 ns (fast, shift)
synthesized cells                      17,825                  17,825
placed logic cells, spares             24,361, 432             24,031, 432
cell area                              311,261 um2             308,774 um2
``clk_core`` skew, slow                0.433 ns                0.413 ns
clock-tree slew, slow                  0.450 ns                0.483 ns
macro address pin slew, slow           0.118 ns                0.132 ns
mutants, general and control           29 of 30, 20 of 20      29 of 30, 20 of 20
faults                                 17 of 17                17 of 17
DRC, LVS, antennas                     0, clean, 0             0, clean, 0
=====================================  ======================  ======================

The worst setup path at the slow corner runs from ``u_ch0/u_walker/end_q``
to ``u_ch0/u_sram2/u_macro/addr0[8]``. The fault
``slave_reset_on_hresetn`` is written for the new form (the wrapper
with its reset on ``hresetn`` and reset value 1, the hold-off reset to
``11``) and is caught. The synchronizer's first stage
``u_ahb_slave/u_core_reset_sync/stage`` heads scan chain 0 from
``scan_in[0]``; no chain ends on a first stage, and the crossings check
passes.

2 Own checks
============

Every own check passed on the layout, and every one failed on its bad
input (``runs/excerpts/045_own_checks.txt``).

.. code-block:: text

   PASS  placed cells       24031 logic cells against 22220, ratio 1.082 (+/- 10 % allowed), 432 spare cells apart
   PASS  1000 paths at slow: worst +4.98 %, 99th percentile 3.90 %, mean +1.57 %, 0 beyond 5.0 %, 0 not found again
   PASS  /work/rec44/tech/layer_capacitance.txt against the refit: 0 of 12 values beyond 0.0050 fF/um, largest difference 0.0036 fF/um
   own checks passed

The worst drifts are 1.493, 1.025 and 0.288 ns after placement, the tree
and routing, against margins of 2.30, 1.70 and 0.60 ns. Skew is 0.413
ns at the slow corner, the clock slew 0.483 ns, the macro address slew
0.132 ns, the scan chains hold 750 to 751 cells each, and the four-state
runs on the RTL and the netlist show no unknown control output in 4,934
samples each. The placed cells by kind are in
``runs/excerpts/045_cell_kinds.txt``.

3 Views
=======

The hand-off views were built from the layout (GDS, LEF, netlists, SPEF
by corner, Liberty by corner and mode, SDC by mode). Every view check
passed and every one failed on its bad input. The plain timing run
of the SDC check read +1.993 ns of setup and +0.417 ns of hold at the
slow corner of mode ``func``, and +0.083 ns of hold at the fast corner
of mode ``shift``.

4 Records
=========

The tdec rows of ``runs/signoff.csv``, ``runs/layout_digest.txt``
(455,406 components, sha256 e8dab563) and ``runs/wire_digest.txt``
(1,316,866 shapes on 11 layers, sha256 3617aa85) were those of this
run in commit b4748ef, and the layout pictures were rendered from its
final DEF; run 047 renewed all of them.

5 Chain ends
============

``make signoff`` ran the own checks of its list, which did not hold the
floorplan check; ``make ci`` runs it on the placed layout. It fails on
this layout:

.. code-block:: text

   FAIL  chain ends             u_reg_bank/address\[0\]$_DFF_P_ (data from another clock); u_reg_bank/write$_DFF_P_ (data from another clock)

In the placed layout both registers take their data straight from the
slave's ``bridge_address[0]`` and ``bridge_write``. When the stitch ran,
placement's timing-driven pass had put buffers on those nets, which the
place stage's repair took out again, and the stitch, which read only the
first driver of each register's data, took them for free registers. The
sign-off command's crossings check passed, since it takes the payload
as a qualified crossing. Chains 1, 2, 4, 5 and 6 end on
``address[2]``, ``[1]``, ``[3]``, ``[5]`` and ``[8]`` of the same payload,
whose data pass a repair buffer first in the placed layout, so the check
as it stood passed them; as strengthened in commit 0613050 it names all
seven. Chain 7 ends on a counter register of the bank.

6 Not done
==========

The layout passes every own check of ``make signoff``'s list, but the same flow at
placement seeds 2 to 4 misses the RC check at all three, the size check
at seed 4 and the capacitance table at seed 2 (run 044), so those items
stay open (``signoff/pending``). The timing models were not compared
with release 1.8's arc by arc.
