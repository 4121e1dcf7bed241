.. ====================================================================
.. 035_release_1_7_record.rst    recorded sign-off of release 1.7
.. ====================================================================

=====================================
Run 035: release 1.7, recorded
=====================================

Commit c4179bb was cloned into a new folder inside the project's own
folder with an empty build folder. ``make signoff SIGNOFF_ARGS=--record``
built release 1.6's layout and wrote the block's rows of
``runs/signoff.csv`` again, with the same values as before. ``make
check-layout-digest check-layout-digest-fails check-wire-digest
check-wire-digest-fails`` followed, then ``make eco-signoff ECO=stallhold
SIGNOFF_ARGS=--record``, which wrote the ECO level's rows, ``make
eco-wire-digest-record``, ``make eco-views eco-check-views
eco-check-views-fail eco-model-changes`` and ``make eco-worst-paths
eco-picture``, each with ``ECO=stallhold``. The ECO layout is trial C of
run 034, built again from the same inputs: its wiring and its pictures
are trial C's. Figures that involve the SRAMs rest on their typical-only
timing view and are estimates.

1 Base layout
=============

The sign-off command gave SIGNOFF PASS for ``tdec`` with 30 checks
passed and four not applicable (frozen, rebuilt, levels, and record,
which this run wrote; ``runs/excerpts/035_signoff.txt``). Every own
check passed on the layout and failed on its bad input. The layout
digest held every item as recorded in ``runs/layout_digest.txt``, which
was committed with release 1.6 and not written again, and the wiring
digest every layer as recorded in ``runs/wire_digest.txt``. Both digest
checks failed on their bad inputs.

2 ECO layout
============

The sign-off command gave SIGNOFF PASS for ``tdec-stallhold`` with 31
checks passed and three not applicable (rebuilt, levels, and record,
which this run wrote; ``runs/excerpts/035_eco_signoff.txt``). Its goals
held cells added, removed, resized and moved at 0 and nets rerouted at
16, and its frozen check found no change to the base layers, placement,
clock tree, pins, pin order, outline, met4, via3, met5 or via4 against
the release 1.6 layout. ``equiv`` proved every register's next state,
clock and reset of the ECO layout equal to the patched synthesis (5,888
registers, one more than release 1.6's 5,887), and its list of points
not proved is empty. The hold register is the spare
``spare_bank_1_reset_1`` in the layout and ``stall_hold`` in the
synthesis; no name map was given, and the check matched the two by
their function. ``rtl`` matched the patched RTL, and every one of the 8
mutants of the hold failed the bench.

The table sets the ECO layout against release 1.6 (run 032) and against
the functional ECO of release 1.2.1 (run 020). Timing is the sign-off
command's.

================================  ======================  ======================  ======================
Figure                            Release 1.7 (ECO)       Release 1.6             Release 1.2.1 (ECO)
================================  ======================  ======================  ======================
setup, func, ss / tt / ff         +2.507 / +4.340 /       +2.507 / +4.340 /       +2.071 ns slow, +4.843
                                  +4.951 ns               +4.952 ns               fast
setup, shift, ss / tt / ff        +21.172 / +22.674 /     +21.172 / +22.674 /     in the same figures
                                  +23.285 ns              +23.285 ns
hold, func, ss / tt / ff          +0.424 / +0.191 /       +0.424 / +0.191 /       +0.083 ns fast
                                  +0.101 ns               +0.101 ns
hold, shift, ss / tt / ff         +0.424 / +0.191 /       +0.424 / +0.191 /       in the same figure
                                  +0.096 ns               +0.096 ns
skew within ``clk_core``, own,    0.531 ns, 0.503 ns      0.531 ns, 0.503 ns      0.664 ns (own)
sign-off's
clock slew, slow                  0.498 ns                0.498 ns                0.414 ns
RC worst, slow (1,000 paths)      +5.38%, 2 beyond 5%     +4.92%, 0 beyond        +4.45%
cells added, removed, resized,    0, 0, 0, 0              --                      204, 2, 0, 0
moved
nets rerouted (sign-off's)        16                      --                      722
wire added, met1 / met2 / met3    +95.3 / +411.3 /        --                      every layer
/ met4                            +353.0 / 0 um
vias added (sign-off's count)     144                     --                      --
masks changed                     li1, mcon, met1, via,   --                      every layer, with the
                                  met2, via2, met3                                cells it added
================================  ======================  ======================  ======================

The wire added is the sign-off command's length on each layer against
release 1.6's; the new wiring itself is 910 um (met1 124.9, met2 431.7,
met3 353.0 um), and the trim took 29.6 um of met1 and 20.4 um of met2
off the base nets (``runs/excerpts/035_splice.txt``). The masks come
from comparing the two DEFs net by net
(``runs/excerpts/035_wire_changes.txt``): 16 nets differ, exactly the
changed ones, and the power grid's special wiring is the base's.

3 Own checks on the ECO layout
==============================

``make eco-own-checks eco-own-checks-fail`` ran every own check that
judges a layout on the ECO layout, with the used spares and the base
chains, and each failed on its bad input. All passed but the per-layer
RC, which stays open (``signoff/pending``), as in run 034:

.. code-block:: text

   beyond  +5.38 %  estimated 6.791 ns, extracted 6.444 ns  u_ch1/u_sram1/u_macro/dout0[21] to u_ch1/u_walker/window_data_q[117]$_DFF_P_/D
   beyond  +5.29 %  estimated 6.722 ns, extracted 6.384 ns  u_ch1/u_sram1/u_macro/dout0[21] to u_ch1/u_walker/window_data_q[53]$_DFF_P_/D
   FAIL  1000 paths at slow: worst +5.38 %, 99th percentile 3.31 %, mean +1.49 %, 2 beyond 5.0 %, 0 not found again

The other figures are release 1.6's: skew 0.531 ns, clock slew 0.498
ns, macro pin slew 0.120 ns, the capacitance table within 0.0033 fF/um
of its refit, the scan flush on all eight chains at 746 cells each, 5,967
SCD pins in the scan data exception, no cell on the resets after
placement, every port's interface cells within 100 um and 300 um routed,
264 of 264 pins at the plan, and 24,323 placed logic cells (1.095) with
the 432 spares apart. The stage margins do not apply, since no
placement, clock-tree or global-route stage of the block ran; the used
spares' paths stand in their place (``runs/excerpts/035_spare_paths.txt``):
worst setup +5.393 ns at the slow corner (the mux into the hold
register), worst hold +0.287 ns at the fast corner (into
``bridge_rdata[2]``), and the slowest far-end transition 0.924 ns (the
stall term). The spare check with the used list passed, with the spares
left and their reach from the register bank and the record link as in
run 034 (``runs/excerpts/035_spares.txt``).

4 Views
=======

The ECO's views passed their checks and failed on their bad inputs. The
abstract equals release 1.6's in all 3,626 statements. The timing
models moved no arc by more than 20 ps against release 1.6's figures,
and lost or added none, of 1,584 compared
(``runs/excerpts/035_model_changes.txt``).

5 Not checked
=============

The fast-corner RC figure and the stage drift were not measured on the
ECO layout. The base's views were built only as far as the abstract
that the ECO's is compared with.
