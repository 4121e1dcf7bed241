.. ====================================================================
.. 021_release_1_2_1.rst    clean sign-off of release 1.2.1
.. ====================================================================

==========================================
Run 021: release 1.2.1
==========================================

Commit 1df28d7, which carries the records of run 020, was cloned into a
new folder with an empty build folder and built with ``make signoff``
and then ``make eco-signoff``, both without ``--record``, so that the
record checks held release 1.1 to run 014's figures and the ECO level
to run 020's. ``make eco-views eco-check-views eco-check-views-fail``,
``make eco-worst-paths``, ``make eco-picture`` and ``make eco-wires``
followed. Figures that involve the SRAMs rest on their typical-only
view and are estimates.

================================  ==========================================
Figure                            Value
================================  ==========================================
release 1.1 (``make signoff``)    SIGNOFF PASS for ``tdec``, 30 checks
                                  passed, record 16 of 16 within 2%; every
                                  own check passed and failed on its bad
                                  input; 23 minutes from synthesis
release 1.2.1                     SIGNOFF PASS for ``tdec-recstall``, 32
(``make eco-signoff``)            checks passed, record 16 of 16 within 2%,
                                  equivalence, frozen, goals and all seven
                                  faults passed; every own check passed as
                                  in run 020 (skew 0.664 ns, RC worst
                                  +4.45%, capacitance refit within 0.0049
                                  fF/um, route drift +0.513 ns with none
                                  over 0.600 ns and no escape, scan flush 8
                                  of 8) and failed on its bad input; 23
                                  minutes
ECO views                         every view check passed and failed on its
                                  bad input; the abstract equals release
                                  1.1's in all 3,629 statements
ECO layout                        the same DEF as run 020's, and the base
                                  layout the same DEF as run 018's: 204
                                  cells added, 2 removed, none resized or
                                  moved, 722 nets rerouted, setup
                                  +2.071 ns, hold +0.083 ns; 529 base nets
                                  with other wires, of which 18 clock nets
                                  moved and 2 joined
================================  ==========================================

The excerpts ``runs/excerpts/021_signoff.txt`` and
``runs/excerpts/021_recstall_signoff.txt`` hold the sign-off command's
lines of both levels, and ``runs/excerpts/021_recstall_worst_paths.txt``
the worst paths of the ECO layout and of its new logic. The picture
``doc/tdec_recstall_layout.png`` came out equal to the committed one,
and the checkout stayed clean.

Commit 1df28d7 is release 1.2.1 (tdec releases). It is signed off: the
sign-off command gave SIGNOFF PASS at both levels and every own check
passed on both layouts, and ``signoff/pending`` is empty.

In runs 020 and 021 the ECO's route-margin check counted as failing on
its bad input through the stage-margin case, whose route line passes
while placement and clock tree fail; the judge is the same script. After
run 021 the check got a bad input of its own
(``tests/cases/checks/route_margin_bad``), and ``make
eco-own-checks-fail`` saw it fail there (one endpoint 0.750 ns over the
margin, one escape), with every other bad input failing as before. That
changes no layout input.
