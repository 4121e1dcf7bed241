.. ====================================================================
.. 036_release_1_7.rst    clean sign-off of release 1.7
.. ====================================================================

==========================
Run 036: release 1.7
==========================

Commit 9ea3f0b, which carries the records of run 035, was cloned into a
new folder with an empty build folder and built with ``make signoff``
and ``make eco-signoff ECO=stallhold`` without ``--record``, so that the
record checks held both levels to run 035's figures. ``make
check-layout-digest check-layout-digest-fails check-wire-digest
check-wire-digest-fails``, ``make eco-check-wire-digest`` and ``make
eco-views eco-check-views eco-check-views-fail eco-model-changes``, each
of the last two with ``ECO=stallhold``, followed. Figures that involve
the SRAMs rest on their typical-only timing view and are estimates.

================================  ==========================================
Figure                            Value
================================  ==========================================
sign-off command, base            SIGNOFF PASS for ``tdec``, 31 checks
                                  passed, record 16 of 16 within 2% of run
                                  035; setup +2.507 ns, hold +0.096 ns
sign-off command, ECO             SIGNOFF PASS for ``tdec-stallhold``, 32
                                  checks passed, record 16 of 16 within 2%
                                  of run 035; cells added, removed, resized
                                  and moved 0, nets rerouted 16, frozen
                                  items unchanged
own checks, base                  every check passes and fails on its bad
                                  input, as in run 035
own checks, ECO                   as in run 035: every check passes but the
                                  per-layer RC (+5.38%, 2 beyond 5%, open),
                                  and every bad input failed as it must
layout digest                     release 1.6's committed digest reproduced
                                  in every item, and failed on the copy
                                  with one cell moved
wiring digests                    the base's (1,330,462 shapes) and the
                                  ECO's (1,331,115 shapes) reproduced on
                                  every layer, and the check failed on each
                                  of its bad inputs
views                             every view check passed and failed on
                                  its bad input; the abstract equals
                                  release 1.6's in all 3,626 statements;
                                  no arc moved by more than 20 ps, none
                                  lost or added
layouts                           the same final DEF and ECO DEF as run
                                  035's, byte for byte
================================  ==========================================

Release 1.7 is commit 9ea3f0b. Its two own-check rows stay in
``signoff/pending``, so it is not signed off.
