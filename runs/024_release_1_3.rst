.. ====================================================================
.. 024_release_1_3.rst    clean sign-off of release 1.3
.. ====================================================================

==========================
Run 024: release 1.3
==========================

Commit c40d67e, which carries the records of run 023, was cloned into a
new folder with an empty build folder and built with ``make signoff``
without ``--record``, so that the record check held the build to run
023's figures. ``make check-layout-digest check-layout-digest-fails``,
``make views check-views check-views-fail model-changes`` and ``make
spare-picture`` followed. Figures that involve the SRAMs rest on their
typical-only timing view and are estimates.

================================  ==========================================
Figure                            Value
================================  ==========================================
sign-off command                  SIGNOFF PASS for ``tdec``, 31 checks
                                  passed, record 16 of 16 within 2% of run
                                  023; setup +2.681 ns, hold +0.082 ns
own checks                        every one passed but the per-layer RC
                                  check (-6.23%, 2 of 1,000 paths beyond
                                  5%), as in run 023; every one failed on
                                  its bad input, the rewritten capacitance
                                  table among them; 27 minutes from
                                  synthesis
layout digest                     reproduced in every class (23,778 cells,
                                  416 spares, 45,559 taps, 386,621 fill,
                                  8 macros, 1,695 rows), and failed on the
                                  copy with one cell moved by one site
views                             every view check passed and failed on
                                  its bad input; 1,361 model arcs moved
                                  against release 1.2.1, the same as run
                                  023's list; the abstract equals release
                                  1.1's but for the antenna figures of the
                                  same 230 pins
layout and picture                the same DEF as run 023's, and the same
                                  picture
================================  ==========================================

The checkout stayed clean. Commit c40d67e is release 1.3 (tdec
releases). It is not signed off: the sign-off command gave SIGNOFF PASS,
but the per-layer RC check stays open in ``signoff/pending``.

After run 024, CI on a clean clone failed in its floorplan check, whose
chain trace stopped at the lockup latch that placement repair had sized
from ``dlxtn_2`` to ``dlxtn_4``. The trace now takes any drive of the
lockup cell, which changes no layout input, and CI passed.
