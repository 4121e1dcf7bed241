.. ====================================================================
.. 027_release_1_4.rst    clean sign-off of release 1.4
.. ====================================================================

==========================
Run 027: release 1.4
==========================

Commit 3e92fdb, which carries the records of run 026, was cloned into a
new folder with an empty build folder and built with ``make signoff``
without ``--record``, so that the record check held the build to run
026's figures. ``make check-layout-digest check-layout-digest-fails``,
``make views check-views check-views-fail`` and ``make rc-port``
followed. Figures that involve the SRAMs rest on their typical-only
timing view and are estimates.

================================  ==========================================
Figure                            Value
================================  ==========================================
sign-off command                  SIGNOFF PASS for ``tdec``, 31 checks
                                  passed, record 16 of 16 within 2% of run
                                  026; setup +2.585 ns, hold +0.076 ns
own checks                        as in run 026: the capacitance table
                                  (0.0051 fF/um), the per-layer RC (+5.65%,
                                  11 of 1,000 paths beyond 5%) and the
                                  placement margin (2.612 ns, 2 over)
                                  fail, every other check passes; all 19
                                  failed on their bad inputs, the pin
                                  check's moved DRC marker among them; 25
                                  minutes from synthesis
layout digest                     reproduced in every class (24,011 cells,
                                  432 spares, 45,559 taps, 386,705 fill,
                                  8 macros, 1,695 rows), and failed on the
                                  copy with one cell moved by one site
views                             every view check passed and failed on
                                  its bad input; the abstract's 264 signal
                                  pins lie at the pin plan's rectangles
named-port RC set                 the same as run 026: record link +1.87
                                  to +2.91%, four trace inputs beyond 5%
                                  (worst +7.84%)
layout                            the same final DEF as run 026's, byte
                                  for byte
================================  ==========================================

The checkout stayed clean. Commit 3e92fdb is release 1.4 (tdec
releases). It is not signed off: the sign-off command gave SIGNOFF
PASS, but three own checks stay open in ``signoff/pending``.
