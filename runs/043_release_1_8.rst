.. ====================================================================
.. 043_release_1_8.rst    clean run of release 1.8
.. ====================================================================

==================================
Run 043: clean run of release 1.8
==================================

Run 043 built commit 60a365f, which carries run 042's records, from a
clean checkout inside the project's folder with an empty build folder:
``make signoff`` without ``--record``, then ``make check-layout-digest
check-layout-digest-fails`` and ``make views check-views
check-views-fail``. Figures that involve the SRAMs rest on their
typical-only timing view and are estimates.

1 Results
=========

The sign-off command gave SIGNOFF PASS with 31 checks passed, the record
check among them: every figure of ``runs/signoff.csv`` within 2%
(``runs/excerpts/043_signoff.txt``).

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tdec: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  layout digest every item as recorded in /work/rel18clean/runs/layout_digest.txt

The synthesized netlist and the final DEF are run 042's byte for byte,
and the layout digest is reproduced in every class (24,361 cells,
455,529 components). The check fails on the copy with one cell moved.
Every own check passes on the layout and fails on its bad input but the
per-layer RC check, with run 042's six paths beyond 5% (worst +5.29%),
so ``make signoff`` ends with an error. The hand-off views were built
(GDS, LEF, netlists, SPEF by corner, Liberty by corner and mode, SDC by
mode), every view check passed, and every one failed on its bad input.

2 Status
========

Commit 60a365f is release 1.8. It is not signed off while the per-layer
RC check stays open on the release layout and at seed 4, and the placed
count at seed 4 (``signoff/pending``, run 041).
