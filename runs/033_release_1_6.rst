.. ====================================================================
.. 033_release_1_6.rst    clean sign-off of release 1.6
.. ====================================================================

==========================
Run 033: release 1.6
==========================

Commit 5993f4b, which carries the records of run 032, was cloned into a
new folder with an empty build folder and built with ``make signoff``
without ``--record``, so that the record check held the build to run
032's figures. ``make check-layout-digest check-layout-digest-fails``,
``make views check-views check-views-fail`` and ``make rc-port``
followed. Figures that involve the SRAMs rest on their typical-only
timing view and are estimates.

================================  ==========================================
Figure                            Value
================================  ==========================================
sign-off command                  SIGNOFF PASS for ``tdec``, 31 checks
                                  passed, record 16 of 16 within 2% of run
                                  032; setup +2.507 ns, hold +0.096 ns
own checks                        as in run 032: every check passes, the
                                  stage margins (1.604 / 1.190 / 0.440 ns),
                                  the capacitance table (0.0028 fF/um), the
                                  per-layer RC (+4.92%) and the reset cells
                                  among them; all bad inputs failed as they
                                  must; 29 minutes from synthesis
layout digest                     reproduced in every class (24,323 cells,
                                  432 spares, 45,559 taps, 385,489 fill,
                                  8 macros, 1,695 rows), and failed on the
                                  copy with one cell moved by one site
views                             every view check passed and failed on
                                  its bad input; the abstract's 264 signal
                                  pins lie at the pin plan's rectangles
named-port RC set                 the same table as run 032: record link
                                  +1.46 to +3.20%, one trace input beyond
                                  5% (``trc1_sync``, +6.92%)
layout                            the same final DEF as run 032's, byte
                                  for byte
================================  ==========================================

The checkout stayed clean. Commit 5993f4b is release 1.6 (tdec
releases). It is not signed off: the sign-off command gave SIGNOFF PASS
and every own check passes on the layout, but the per-layer RC misses
at placement seed 2 (run 031), and its row stays open in
``signoff/pending``.
