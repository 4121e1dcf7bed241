.. ====================================================================
.. 018_release_1_2.rst    clean sign-off of release 1.2
.. ====================================================================

==========================================
Run 018: release 1.2
==========================================

Commit a2e52af, which carries the records of run 017, was cloned into a
new folder with an empty build folder and built with ``make signoff``
and then ``make eco-signoff``, both without ``--record``, so that the
record checks held release 1.1 to run 014's figures and the ECO level
to run 017's. ``make eco-views eco-check-views eco-check-views-fail``,
``make eco-worst-paths`` and ``make eco-picture`` followed. Figures that
involve the SRAMs rest on their typical-only view and are estimates.

================================  ==========================================
Figure                            Value
================================  ==========================================
release 1.1 (``make signoff``)    SIGNOFF PASS for ``tdec``, 30 checks
                                  passed, record 16 of 16 within 2%; every
                                  own check passed and failed on its bad
                                  input; 27 minutes
release 1.2                       SIGNOFF PASS for ``tdec-recstall``, 32
(``make eco-signoff``)            checks passed, record 16 of 16 within 2%,
                                  frozen, goals and all seven faults
                                  passed; own checks as in run 017: skew
                                  0.683 ns, RC worst +4.39%, scan flush 8
                                  of 8, and the capacitance table (met4
                                  0.0060 fF/um) and route margin (+0.618
                                  ns, 0 escapes) missing; every check
                                  failed on its bad input; 30 minutes
ECO views                         every view check passed and failed on its
                                  bad input; the abstract equals release
                                  1.1's in all 3,629 statements
ECO layout                        the same as run 017's: 702 cells added,
                                  501 removed, none moved, 2,738 nets
                                  rerouted, setup +2.497 ns, hold
                                  +0.080 ns
================================  ==========================================

The excerpts ``runs/excerpts/018_signoff.txt`` and
``runs/excerpts/018_recstall_signoff.txt`` hold the sign-off command's
lines of both levels, and ``runs/excerpts/018_recstall_worst_paths.txt``
the worst paths of the ECO layout and of its new logic. The picture
``doc/tdec_recstall_layout.png`` came out equal to the committed one.

Commit a2e52af is release 1.2 (tdec releases). It is not signed off,
since the two own checks above stay open in ``signoff/pending``.
