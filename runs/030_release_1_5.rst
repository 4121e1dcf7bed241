.. ====================================================================
.. 030_release_1_5.rst    clean sign-off of release 1.5
.. ====================================================================

==========================
Run 030: release 1.5
==========================

Commit ac458f3, which carries the records of run 029, was cloned into a
new folder with an empty build folder and built with ``make signoff``
without ``--record``, so that the record check held the build to run
029's figures. ``make check-layout-digest check-layout-digest-fails``,
``make views check-views check-views-fail`` and ``make rc-port``
followed. Figures that involve the SRAMs rest on their typical-only
timing view and are estimates.

================================  ==========================================
Figure                            Value
================================  ==========================================
sign-off command                  SIGNOFF PASS for ``tdec``, 31 checks
                                  passed, record 16 of 16 within 2% of run
                                  029; setup +2.413 ns, hold +0.090 ns
own checks                        as in run 029: the stage margins fail
                                  (four ``din0`` endpoints 0.671 ns past
                                  the route stage, against 0.60 ns), every
                                  other check passes, the capacitance
                                  table (0.0043 fF/um), the per-layer RC
                                  (+4.82%) and the reset cells among them;
                                  all 21 bad inputs failed as they must,
                                  the scan flush's reset pulse among them;
                                  26 minutes from synthesis
layout digest                     reproduced in every class (24,347 cells,
                                  432 spares, 45,559 taps, 386,168 fill,
                                  8 macros, 1,695 rows), and failed on the
                                  copy with one cell moved by one site
views                             every view check passed and failed on
                                  its bad input; the abstract's 264 signal
                                  pins lie at the pin plan's rectangles
named-port RC set                 the same as run 029: record link +0.95
                                  to +3.51%, one trace input beyond 5%
                                  (+7.55%)
layout                            the same final DEF as run 029's, byte
                                  for byte
================================  ==========================================

The checkout stayed clean. Commit ac458f3 is release 1.5 (tdec
releases). It is not signed off: the sign-off command gave SIGNOFF
PASS, but the stage margins fail on the layout and the per-layer RC
misses at two other placement seeds (run 028), and both stay open in
``signoff/pending``.
