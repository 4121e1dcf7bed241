.. ====================================================================
.. 048_release_1_9.rst    clean run of release 1.9
.. ====================================================================

==================================
Run 048: clean run of release 1.9
==================================

Run 048 built commit 50a3ed4, which carries run 047's records, from a
clean checkout inside the project's folder with an empty build folder:
``make signoff`` without ``--record``, then ``make check-layout-digest
check-layout-digest-fails`` and ``make views check-views
check-views-fail``. Figures that involve the SRAMs rest on their
typical-only timing view and are estimates.

1 Results
=========

The sign-off command gave SIGNOFF PASS with 31 checks passed, the record
check among them: every figure of ``runs/signoff.csv`` within 2%
(``runs/excerpts/048_signoff.txt``).

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tdec: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  layout digest every item as recorded in /work/rel19clean/runs/layout_digest.txt

The synthesized netlist and the final DEF are run 047's byte for byte,
and the layout digest is reproduced in every class (24,432 cells,
455,189 components). The check fails on the copy with one cell moved.
Every own check passes on the layout and fails on its bad input but the
capacitance table, with run 047's met4 miss (0.0053 fF/um at the max
rules), so ``make signoff`` ends with an error. The floorplan check, in
its form that follows a chain end's data back through buffers, passes.
The hand-off views were built (GDS, LEF, netlists, SPEF by corner,
Liberty by corner and mode, SDC by mode), every view check passed, and
every one failed on its bad input.

2 Status
========

Commit 50a3ed4 is release 1.9. It is not signed off while the
capacitance table stays open on the release layout and at seed 2, and
the per-layer RC at seeds 2 to 4 (``signoff/pending``, runs 046 and
047).
