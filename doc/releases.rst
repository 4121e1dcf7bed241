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
1.1      2821a4e   2.0    scan data out of timing in mode func, stage drift    014
                          removed at its causes and margins re-derived,
                          RC check on input paths from the port's pin
=======  ========  =====  ===================================================  ========

A repository that is handed over carries branch ``main`` and no tags.
``make tags`` creates the annotated tags ``tdec-RELEASE`` and
``flow-FLOW`` on each listed commit. A tag that already exists is kept
if it names the same commit, and the target fails if it names another.
