.. ====================================================================
.. 039_grade_100_clean.rst    clean run with the grade's configuration
.. ====================================================================

===================================================
Run 039: clean run with the grade's configuration
===================================================

Commit 363d835, which carries the 100 MHz grade's configuration,
constraints and bench, was cloned into a new folder with an empty build
folder and built with ``make signoff`` and ``make eco-signoff
ECO=stallhold`` without ``--record``, so that the record checks held
both levels to run 035's figures. ``make check-layout-digest
check-layout-digest-fails check-wire-digest check-wire-digest-fails``,
``make eco-check-wire-digest``, ``make eco-views eco-check-views
eco-check-views-fail eco-model-changes`` and ``make views check-views
check-views-fail`` followed, each ECO target with ``ECO=stallhold``,
and then ``signoff run --only lock,design,bench`` of ``tdec100`` and
``--only lock,design,bench,faults`` of ``tdec100-stallhold``. Figures
that involve the SRAMs rest on their typical-only timing view and are
estimates.

================================  ==========================================
Figure                            Value
================================  ==========================================
sign-off command, base            SIGNOFF PASS for ``tdec``, 31 checks
                                  passed, record 16 of 16 within 2% of run
                                  035
sign-off command, ECO             SIGNOFF PASS for ``tdec-stallhold``, 32
                                  checks passed, record 16 of 16 within 2%
                                  of run 035
own checks, base                  every check passes, and each of the 22
                                  bad inputs failed as it must
own checks, ECO                   as in run 036: every check passes but the
                                  per-layer RC (+5.38%, 2 beyond 5%, open),
                                  and each of the 22 bad inputs failed as
                                  it must
layout digest                     release 1.6's committed digest reproduced
                                  in every item, and failed on the copy
                                  with one cell moved
wiring digests                    the base's and the ECO's reproduced on
                                  every layer, and the check failed on each
                                  of its bad inputs
views                             every view check of both levels passed
                                  and failed on its bad input; the ECO's
                                  abstract equals release 1.6's in all
                                  3,626 statements, and of 1,584 arcs none
                                  moved by more than 20 ps, none lost or
                                  added
layouts                           the same final DEF and ECO DEF as run
                                  036's, byte for byte
``tdec100``                       lock, design and bench passed (11 runs at
                                  10.0 ns)
``tdec100-stallhold``             lock, design, bench and faults passed (12
                                  runs at 10.0 ns, 8 of 8 faults caught)
================================  ==========================================

Two earlier clean runs of this step stopped in the views. On commit
00e5b26 the Liberty check of the ECO's views, which reads each clock's
period from the hand-off SDC, found the constraints' variable there in
place of its value and failed, as a check that cannot read its input
must. Commit 76d7ee6 wrote the value wherever the constraints use it,
but its loop over the values reused the name of the command being read,
so the timing model's SDC dropped no ``set_driving_cell`` and its step
stopped on that. Commit 363d835 mends the loop, and both hand-off SDCs
of each mode now equal release 1.6's but for the line that sets the
period. Up to the views, both earlier runs gave the figures above, and
this run repeated every step.

Short excerpts of the logs are in ``runs/excerpts/039_signoff.txt``.
The status of releases 1.6 and 1.7 is unchanged: their two own-check
rows stay in ``signoff/pending``.
