.. ====================================================================
.. releases.rst    tdec releases and their commits
.. ====================================================================

===============
tdec releases
===============

Each release of the block is one commit of branch ``main``. The layout
flow and technology set-up of that commit carry a version of their own
(layout flow README). The releases are listed in the table below, with
the sign-off runs that were made on them (runs table).

=======  ========  =====  ===================================================  ========
Release  Commit    Flow   Changes                                              Sign-off
=======  ========  =====  ===================================================  ========
1.0      1295cd3   1.0    first release: full layout with the clk_core trunk,  009, 012
                          hand-off views, integration notes
1.1      231cdf5   2.0    scan data out of timing in mode func, stage drift    014, 015
                          removed at its causes and margins re-derived,
                          RC check on input paths from the port's pin
1.2      a2e52af   2.1    recstall ECO on the release 1.1 layout: RECSTALL     017, 018
                          at 0x403C, functional ECO stage; not signed off,
                          two own checks open on the ECO layout
1.2.1    1df28d7   2.2    the recstall ECO of 1.2 as the smallest change:      020, 021
                          base logic kept, a written netlist change joined
                          where old and new functions part; both open
                          items closed
1.3      c40d67e   3.0    base layout anew with RECSTALL in the RTL and 26     023, 024
                          groups of spare cells; outline, pins, macros and
                          grid of 1.1; not signed off, the per-layer RC
                          check open
1.4      3e92fdb   3.1    designed pins from a pin plan, each port's           026, 027
                          interface cells at its pin, record region; not
                          signed off, the capacitance table, per-layer RC
                          and placement margin open
=======  ========  =====  ===================================================  ========

Release 1.1's layout inputs are those of commit 2821a4e, where run 014
was recorded. Its figures, open items and documents came in the later
commits up to 231cdf5, which is the release: run 015 signed it off from
a clean checkout without renewing the figures.

Release 1.2 is commit a2e52af. Run 017 recorded the ECO level's
figures on the working tree whose layout inputs that commit holds, and
run 018 built both levels from a clean checkout of it without
``--record``. Both gave SIGNOFF PASS. Two of the project's own checks
stay open on the ECO layout, so release 1.2 is not signed off.

Release 1.2.1 is commit 1df28d7. Run 020 recorded the ECO level's
figures on the inputs of commit ec4e196, which 1df28d7 keeps, and run
021 built both levels from a clean checkout of 1df28d7 without
``--record``. Both gave SIGNOFF PASS, and every own check passed on both
layouts, so release 1.2.1 is signed off. It replaces release 1.2.

Run 023 recorded release 1.3's figures on the inputs of commit 9e99000:
the block laid out anew with ``RECSTALL`` in the RTL and spare cells,
with flow and technology set-up 3.0. The sign-off command gave SIGNOFF
PASS, but the project's per-layer RC check fails on two paths of the
record link, so release 1.3 is not signed off until that item closes
(``signoff/pending``). Run 024 built commit c40d67e, which carries
those records, from a clean checkout without ``--record``: SIGNOFF PASS,
the record check within 2%, the layout digest reproduced exactly and the
same item open. Commit c40d67e is release 1.3.

Run 026 recorded release 1.4's figures on the inputs of commit 219adc5:
the block of release 1.3 with designed pins and its interface cells at
the pins, with flow and technology set-up 3.1. The sign-off command
gave SIGNOFF PASS, but three of the project's own checks fail on the
layout (the capacitance table's reproduction, the per-layer RC and the
placement margin), so release 1.4 is not signed off until those items
close (``signoff/pending``). The commit that carries those records is
the release candidate. Run 027 built commit 3e92fdb from a clean
checkout without ``--record``: SIGNOFF PASS, the record check within 2%,
the layout digest reproduced exactly, the views and their checks
passing, and the same three items open. Commit 3e92fdb is release 1.4.

A release is made in three steps.

1. From a clean checkout, build the layout and run the sign-off with
   ``make signoff SIGNOFF_ARGS=--record``, and for an ECO release also
   ``make eco-signoff SIGNOFF_ARGS=--record``. This renews the release's
   rows of ``runs/signoff.csv``. ``make layout-digest-record`` then
   writes the digest of the layout's base layers to
   ``runs/layout_digest.txt``, which is committed with the records.
2. Commit those rows with everything that describes the layout: the run
   record, ``signoff/pending``, the README's figures and status, and the
   excerpts. This commit is the release candidate. Its layout inputs must
   be those of the recorded run.
3. From a clean checkout of that commit, with an empty build folder, run
   the same targets without ``--record``, and the views with their
   checks. The sign-off's record check then holds the new build to the
   committed figures. ``make check-layout-digest
   check-layout-digest-fails`` shows that the build reproduces the
   committed digest exactly, and that the check fails on a copy with one
   cell moved. The commit becomes the release when every target passes,
   and the table above names it in a later commit, with the run.

The digest holds the die area, the rows and every component with its
master, placement status, position and orientation, and leaves out the
wiring. A metal-only change must start from exactly the layout that was
signed off, so its base layers are checked against the digest of the
release.

A repository that is handed over carries branch ``main`` and no tags.
``make tags`` creates the annotated tags ``tdec-RELEASE`` and
``flow-FLOW`` on each listed commit. A tag that already exists is kept
if it names the same commit, and the target fails if it names another.
