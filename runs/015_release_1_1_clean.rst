.. ====================================================================
.. 015_release_1_1_clean.rst    clean sign-off of release commit 1.1
.. ====================================================================

==========================================
Run 015: release 1.1 from its own records
==========================================

Run 014 signed off the layout of commit 2821a4e, but with ``--record``,
which renews ``runs/signoff.csv`` before the record check compares with
it. At 2821a4e itself the file still held release 1.0's figures, so a
clean ``make signoff`` of that commit fails the record check on six
figures, and its pending list and README were release 1.0's. Commit
231cdf5 carries the same layout inputs together with run 014's figures,
the empty pending list, the README and run record of release 1.1.

Commit 231cdf5 was cloned into a new folder with an empty build folder
and built with ``make signoff``, without ``--record``. The run took 25
minutes.

================================  ==========================================
Figure                            Value
================================  ==========================================
verdict                           SIGNOFF PASS, 30 checks passed, four not
                                  applicable (frozen, rebuilt, levels, faults)
record                            16 of 16 figures within 2% of run 014's
setup, func, ss / tt / ff         +2.690 / +4.188 / +4.856 ns
hold, func ff, shift ff           +0.091, +0.083 ns
clock skew (sign-off), latency    0.630 ns, 4.444 ns (slow)
power (estimate), IR drop         71.2 mW, 0.03%
placed cells                      24,002
own checks                        every one passed, and each failed on its
                                  bad input
skew (own check, slow)            0.665 ns (limit 0.7)
RC check, slow                    worst +4.85%, 0 of 1,000 beyond 5%
stage margins                     0 over at place, CTS and route, 0 escapes
================================  ==========================================

Every figure equals run 014's. Release 1.1 is therefore commit 231cdf5,
and the release table names it with runs 014 and 015 (tdec releases).
The release steps written there since make a release the commit that
holds its own records.
