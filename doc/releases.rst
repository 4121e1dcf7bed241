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
1.5      ac458f3   3.2    resets held high in the test modes, the route        029, 030
                          stage on the checks' estimate, the capacitance
                          table fitted on four seeds; not signed off, the
                          per-layer RC (at seeds 3 and 4) and the stage
                          margins (channel 1 ``din0``) open
1.6      5993f4b   3.3    long repeater chains built again at placement        032, 033
                          and kept, gated clock trees without 16-strength
                          cells; not signed off, the per-layer RC (at
                          seed 2) open
1.7      9ea3f0b   3.4    stall count hold (``CTRL`` bit 2) made in metal      035, 036
                          from eight spare cells on the routed layout of
                          1.6, metal-only ECO stage; not signed off, the
                          per-layer RC open at seed 2 of the base and on
                          the ECO layout
1.8      60a365f   3.5    layout anew with the hold in the RTL and two         042, 043
                          mends (the slave's view of a core reset that
                          overlaps ``hresetn``, a waiting record's base),
                          read data nets held to 18 fF, capacitance table
                          of four seeds; not signed off, the per-layer RC
                          open at seeds 1 and 4 and the placed count at
                          seed 4
1.9      50a3ed4   3.6    layout anew with the slave's ``rst_n`` synchronizer  047, 048
                          behind ``tdec_sync``; scan chains end clear of
                          registers fed from another clock behind buffers;
                          floorplan check in ``make signoff``; not signed
                          off, the capacitance table open on the release
                          layout and at seed 2, the per-layer RC at seeds
                          2 to 4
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

Run 029 recorded release 1.5's figures on the inputs of commit 899a655:
the block of release 1.4 with both resets held high in the test modes,
the route stage repairing on the estimate that the RC check and the
capacitance fit judge, and the table fitted on four placement seeds,
with flow and technology set-up 3.2. The sign-off command gave SIGNOFF
PASS, but the stage margins fail on the layout (four ``din0`` endpoints
of channel 1 at the route stage), and the per-layer RC, which the
layout passes, misses at placement seeds 3 and 4 (run 028), so release
1.5 is not signed off until those items close (``signoff/pending``).

Run 030 built commit ac458f3, which carries those records, from a
clean checkout without ``--record``: SIGNOFF PASS, the record check
within 2%, the layout digest reproduced exactly, the views and their
checks passing, and the same two items open. Commit ac458f3 is release
1.5. A record run must start from a checkout inside the project's own
folder, where the sign-off command finds the locked limits; from
elsewhere it leaves its lock check out.

Run 032 recorded release 1.6's figures on the inputs of commit 88547df:
SIGNOFF PASS with every own check passing on the layout. Its records
and documents are commit 5993f4b, and run 033 built that commit from a
clean checkout without ``--record``: SIGNOFF PASS, the record check
within 2%, the layout digest reproduced exactly and the views' checks
passing. Commit 5993f4b is release 1.6. The per-layer RC misses at
placement seed 2 of the release flow (run 031), so release 1.6 is not
signed off until that item closes (``signoff/pending``).

Run 035 recorded release 1.7's figures at both levels on the inputs of
commit c4179bb: SIGNOFF PASS for the base, whose rows came out as
before, and for the ECO level, with every own check passing on both
layouts but the per-layer RC on the ECO layout. Its records and
documents are commit 9ea3f0b, and run 036 built that commit from a
clean checkout without ``--record``: SIGNOFF PASS at both levels, the
record checks within 2%, release 1.6's layout digest and both wiring
digests reproduced exactly, and the ECO's views and their checks
passing. Commit 9ea3f0b is release 1.7. It is not signed off while the
per-layer RC stays open at seed 2 of the base and on the ECO layout
(``signoff/pending``).

Run 042 recorded release 1.8's figures at commit 4d9b422, whose layout
inputs are those of commit 484cc61: SIGNOFF PASS with every own check
passing on the layout but the per-layer RC. Its records and documents
are commit 60a365f, and run 043 built that commit from a clean checkout
without ``--record``: SIGNOFF PASS, the record check within 2%, the
layout digest reproduced exactly and the views' checks passing. Commit
60a365f is release 1.8. It is not signed off while the per-layer RC
stays open on the release layout and at seed 4, and the placed count at
seed 4 (``signoff/pending``).

Release 1.9's first layout, with flow 3.5, was recorded in run 045 at
commit 1ee9b02, and the CI run of its records (commit d647e6b) failed
the floorplan check, which ``make signoff`` did not run then: two scan
chains ended on registers that take data from ``hclk``. Flow 3.6 mends
the scan stitch, and ``make signoff`` runs the floorplan check since
commit f827168. Run 047 recorded release 1.9's figures at commit
f827168: SIGNOFF PASS with every own check passing on the layout but the
capacitance table. Its records and documents are commit 50a3ed4, and
run 048 built that commit from a clean checkout without ``--record``:
SIGNOFF PASS, the record check within 2%, the layout digest reproduced
exactly and the views' checks passing. Commit 50a3ed4 is release 1.9. It is not signed off while the
capacitance table stays open on the release layout and at seed 2, and
the per-layer RC at seeds 2 to 4 (``signoff/pending``).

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

A metal-only ECO release records no layout digest again: its base is
the earlier release, whose digest the ECO stage checks before the change
is applied. The wiring digests take its place. ``runs/wire_digest.txt``
holds the base layout's wiring by layer and is committed before the
recorded run, which checks it; step 1 adds ``make eco-wire-digest-record
ECO=NAME`` for the ECO layout's, and step 3 adds ``make
eco-check-wire-digest check-wire-digest-fails ECO=NAME``, ``make
eco-views eco-check-views eco-check-views-fail ECO=NAME`` and ``make
eco-model-changes ECO=NAME``.

A repository that is handed over carries branch ``main`` and no tags.
``make tags`` creates the annotated tags ``tdec-RELEASE`` and
``flow-FLOW`` on each listed commit. A tag that already exists is kept
if it names the same commit, and the target fails if it names another.

Open items and weaknesses of earlier releases
=============================================

The open items and weaknesses below were listed for earlier releases,
each with the run that found it, and moved here when a later release
came. Those that still hold stand in the README with the current
release's.

Release 1.8 (runs 040 to 043)
-----------------------------

Release 1.8 has two open items, with their figures from runs 041 and
042, judged at placement seeds 1 to 4 of the release flow.

- Per-layer RC: on the release layout (seed 1) six of the 1,000 worst
  ``clk_core`` paths lie beyond 5% (worst +5.29%, ``u_ch1/u_sram1``
  ``dout0[5]`` to ``window_data_q[69]``), and seven at seed 4 (+7.03%),
  all of them channel 1 macro reads from ``u_sram1``'s read pins into
  the walker's window register, which the estimate counts heavy. Seeds
  2 and 3 pass (+4.98%, +4.35%). What limits it is the estimate's
  crowding weight, which follows a net's own surroundings only half
  way.
- Placed count at seed 4: 24,657 logic cells, 215 over the size check's
  24,442, while the release layout holds 24,361 and seeds 2 and 3 hold
  24,160 and 23,791. The spread between the seeds, 866 cells, is wider
  than release 1.6's (73).

Every other own check passed on the release layout and failed on its
bad input. The weaknesses of release 1.8's change hold for release 1.9,
which keeps its function, and stand in the README.

Release 1.7 (runs 034 to 036)
-----------------------------

Release 1.7 has two open items, which ``signoff/pending`` lists with
their figures.

- Per-layer RC of the base (release 1.6's row, runs 031 and 032): the
  release layout passes (worst +4.92%) and so do seeds 3 and 4 (+4.88%,
  +4.91%), but at seed 2 two of the 1,000 worst ``clk_core`` paths lie
  beyond 5%: a channel 1 macro read into ``img_rdata[25]`` (+5.77%) and
  ``rec_ready`` to the arbiter's ``rec_valid`` (-5.17%, a 1.3 ns port
  path). What limits it is the estimate's crowding weight, which follows
  a net's own surroundings only half way, so that read nets with few
  neighbours are counted heavy, and on a short port path 66 ps is 5%.
- Per-layer RC of the ECO layout (runs 034 and 035): two of the 1,000
  worst paths lie beyond 5% (+5.38% and +5.29%), the same channel 1
  macro reads from ``u_sram1``'s ``dout0[21]`` that are release 1.6's
  worst (+4.92%, +4.84%). Their wiring and extraction are release
  1.6's to the picosecond; the estimate, which routes the whole layout
  again globally on the ECO's netlist, moved by 30 ps. Trial A of run
  034, whose netlist differs in one spare, gave +4.73%. A metal-only
  change cannot mend the estimate.

Every other own check passed on both layouts and failed on its bad
input. The stage margins do not apply to a metal-only change, which
runs no placement, clock-tree or global-route stage; the paths through
the used spares were timed at every corner and mode instead (worst
setup +5.393 ns, hold +0.287 ns).

The weaknesses of release 1.7's change were the following.

- Half the register bank's cells now have their nearest spare nand,
  nor, a21oi and mux about 600 um away (median 594 to 611 um, against
  about 95 um before), in group ``spare_bank_2``, since the change took
  them from ``spare_bank_1``. A second change of this size in the bank
  would need wires of that length and spare buffers.
- The stall term's new net runs 237 um from a ``nor2_2`` to the clock
  gate's ``or2``, and its far-end transition at the slow corner is
  0.924 ns against the limit of 1.2 ns.
- The scratch session's router markers (28,533 between held wiring and
  the blockages of non-default spacing, 111 on the nets routed there)
  are reported and not judged; the spliced layout's DRC, antenna and
  non-default spacing checks judge it. The non-default spacing figure
  is a summary line of the router's checker, with no report file.
- The trim step reads the wiring as the router writes it, one segment
  or via a statement; other DEF forms stop it with a message. A gained
  pin under a base net's remaining wiring has no router access, which
  took the second inverter out of the plan (run 034, trial B).
- The hold register is the spare ``spare_bank_1_reset_1`` in the layout
  and ``stall_hold`` in the RTL. The sign-off command's equivalence
  matched them by function, with no name map (every register's next
  state proved, no point unproved), and its ``Q`` net keeps the spare's
  scan net name.
- The edge at which a core reset clears the hold is not tested, since
  no port shows it, nor a ``CTRL`` write hit by a reset with the hold
  set. Two faults of the hold that no port can tell apart are left out
  of the mutants: the hold one edge late, and a synchronous reset.

Release 1.6 (runs 031 to 033)
-----------------------------

Release 1.6 has one open item, with its figures from runs 031 and 032,
judged at placement seeds 1 to 4.

- Per-layer RC: the release layout passes (worst +4.92%) and so do
  seeds 3 and 4 (+4.88%, +4.91%), but at seed 2 two of the 1,000 worst
  ``clk_core`` paths lie beyond 5%: a channel 1 macro read into
  ``img_rdata[25]`` (+5.77%) and ``rec_ready`` to the arbiter's
  ``rec_valid`` (-5.17%, a 1.3 ns port path). What limits it is the
  estimate's crowding weight, which follows a net's own surroundings
  only half way.
  Release 1.7 keeps the release 1.6 layout, so the item stays open, and
  the same check misses on the ECO layout by two paths (run 035).

The weaknesses of release 1.6 were these. Release 1.7 keeps its layout,
so they still hold there.

- The estimate's crowding weight follows a net's own surroundings only
  about half way (a slope of 0.56 in logarithms), and drawn met4 jogs
  add to the light side, so single nets spread 15 to 30% around
  extraction. No setting of the router tells it a net's neighbours, so
  the long chains are built to depend on it less, and the RC item above
  remains (tdec specification, sections 10.6 and 10.7).
- The router's global-route estimate depends on the wire values of the
  corners, and uses gcell-centre wires with a met1 wire from every pin
  where they differ (tools notes, section 6). The route stage repairs
  setup on the max rules at every corner and hold on each corner's own.
- The kept chains' repeaters cannot be resized or removed by any later
  stage, so a setup miss on a chain after the clock tree would need a
  change by hand; none appeared at seeds 1 to 4. Antenna repair still
  reaches them, and put one ``antbuf`` on a kept chain's branch to a scan
  data input at each of seeds 1 to 4, on no path to a macro pin or a
  stage register.
- The long-chain rule's lengths (300 um into a macro, 2,000 um
  elsewhere, repeaters at 600 um) were chosen over trials at four seeds
  (run 031). Trials W to Y of the same rule crossed the 10% bound of the
  placed count at one seed each, by up to 114 cells, so the count has
  about 120 cells in hand.
- The worst drift of the block now lies on the image read data into the
  register bridge at the clock-tree stage (up to 1.435 ns at seed 2),
  all of it the same cells and nets.
- The spare plan counts each unit's cells after the timing-driven
  placement pass, whose own buffers and sizes added 538 and 1,052
  placed cells at seeds 4 and 1. Without them the plan gave 24 groups
  against 27 (run 031, trials F and H).
- The timing models' ``clk_core`` minimum period rests on the views'
  extraction, which timed the path that sets it 0.2 to 0.3 ns slower
  than the project's own extraction in releases 1.4 and 1.5.
- The capacitance table is an input of synthesis, so a refit of the
  table alone yields a new netlist (release 1.5 against 1.4).
- Placement plans one clock for every corner at 4.40 and 4.39 ns. The
  release layout measures 4.447 and 4.202 ns and a gate lead of 0.361 +
  0.132 x log2 (run 032), and ``hclk`` measured 3.95 to 4.25
  ns at seeds 2 to 4. Only ``hresetn``'s hold checks start early for
  the fast corner, and its lead of 0.25 ns rests on the skew measured
  at two seeds of release 1.5 and on the route stage's narrow-hold band,
  seen at 0.069 ns against its 0.05 ns margin but not documented by the
  router.
- One port path of the named RC set lies beyond 5%, ``trc1_sync`` to
  its word synchronizer at +6.92% (+5.76% at the fast corner), a 2.0 ns
  path whose 89.7 um net in the unpacker's input stage the estimate
  gives 12.19 fF against 8.80 fF extracted (run 032; release 1.5's
  ``trc1_data[14]`` now lies at +0.48%).
- On trial F2 of release 1.5 (seed 2) the extracted load of one SRAM
  read-data pin came to 28.47 fF against its 27.56 fF limit, which the
  route stage's estimate had kept under. The macros' read-data pins have
  no driver of their own, and release 1.6 was not measured for it.
- Repair can still lengthen a port path. On trial Q of run 025 it hung
  an inverter pair 470 um south of the pins on the net of the
  ``rec_ready`` gate; the port cell check failed there (595.3 um) and the
  RC of ``rec_ready`` to ``rec_valid`` lay at +8.06%. Nothing in the
  flow stops it, and the check is what catches it.
- ``rec_valid`` and ``rec_ready`` stand in the middle of the record bus,
  between ``rec_data[39]`` and ``rec_data[40]``, so the host buffer
  block's bus is split by them at the boundary.
- A clock part with fewer than 8 sinks hangs them on the nearest tap,
  which can be several hundred um away. The rule did not act on the
  release layout.
- The pin check's bad inputs name pins at their planned places and are
  written again whenever the plan moves those pins.
- The centre's second clock part holds no sink since release 1.3, so its
  trunk has seven taps, and the spare flip-flops of the formatters' and
  the record link's groups stand beside the first centre part's sinks,
  several hundred um from their gates. Repair may size a spare
  flip-flop, since the tree builder refuses a sink marked against it.
- The testbench leaves one mutant alive: the lost reset of a walker
  error flag, which only a core reset shorter than the specified 40 ns
  could show. A ``RECSTALL`` without its stall register only moves a
  count by one edge inside the window that the interface allows, so no
  test at the ports can catch it, and the wrap of ``RECSTALL`` at 2^32 is
  not tested.
- The ECO plan checks the written change by simulation, which misses a
  difference that only rare inputs reach: a change without the slave's
  decode term passed it, and the sign-off command's equivalence failed
  its layout (run 019). The equivalence is the proof.
- The hand-off timing models leave out path exceptions with ``-to`` or
  ``-through``, and the chip-level join of the block's met5 supply pins
  has not been tried.
- The clock trunk assumes two macro clusters and a centre between them
  (``flow/README.rst``).

Release 1.5 (runs 028 to 030)
-----------------------------

Release 1.5 has two open items, with their figures from runs 028 and
029, judged at placement seeds 1 to 4.

- Per-layer RC: the release layout passes (worst +4.82%) and so does
  seed 2, but one of the 1,000 worst ``clk_core`` paths lies beyond 5%
  at seeds 3 and 4 (worst +5.99%, a channel 1 macro read). What limits
  the figure is the estimate's crowding weight on single nets, and the
  trunk's clock at channel 1.
  Release 1.6 traced the weight net by net and builds the long chains
  to depend on it less; it passes at seeds 1, 3 and 4 and misses at
  seed 2 (run 031).
- Stage margins: the write data ``din0`` of channel 1's four macros
  drifts past a margin at seeds 1, 2 and 4: 0.671 ns from the route
  stage against 0.60 ns on the release layout, and 1.907 ns from the
  clock-tree stage against 1.70 ns at seed 4, all with about 6.5 ns of
  routed slack.
  Release 1.6 builds these chains again at placement and keeps them,
  and passes at seeds 1 to 4 (run 031).

Its weaknesses were the following.

- The router's global-route estimate depends on the wire values of the
  corners, so the route stage repairs setup on the max rules at every
  corner, and hold on the gcell-centre estimate with each corner's
  values (tools notes, section 6).
- The estimate's crowding weight spreads 15 to 20% around extraction
  net by net, and a fit of the weights per layer with the capacitance
  did not narrow it (run 028).
- At seed 2, setup repair at placement left the slave's core reset
  synchronizer on the ``rst_n`` port beside a new buffer, which the
  sign-off command's electrical group fails (run 028, trial G2). The
  flow gives such a port a buffer at its pin after repair, a mend after
  the fact.
- ``hresetn``'s lead of 0.25 ns rests on the skew measured at seeds 1
  and 2 (up to 0.16 ns) and on the route stage's narrow-hold band.
- The plan is trial B's measurement (4.40 and 4.39 ns, lead 0.31 + 0.15
  x log2); the release layout measured 4.466 and 4.282 ns and a lead of
  0.185 + 0.167 x log2 (run 029).
- The placed count lay at 1.096 of its plan, and the worst interface
  cell at 96.0 um from its pin (``trc0_data[29]``), near the 100 um
  bound (run 029). Release 1.6 traced both: the tree builder's twelve
  loads a cell took 316 cells, and the far cell is one that placement's
  repair made after the interface cells were held (run 031).
- The setup slack fell from +2.585 to +2.413 ns and the models'
  ``clk_core`` minimum period rose from 10.615 to 11.218 ns against
  release 1.4; release 1.6 traced both to the netlist that the refitted
  table drew and to the deeper clock trees (run 031, section 5).
- One trace input path of the named RC set lay beyond 5%,
  ``trc1_data[14]`` at +7.55% (run 029).
- On trial F2 (seed 2) the extracted load of one SRAM read-data pin
  came to 28.47 fF against its 27.56 fF limit.

Release 1.4 (runs 025 to 027)
-----------------------------

Release 1.4 has three open items, with their figures from run 026. Each
came and went over the trial layouts of run 025, which were built from
one flow with small changes, so none is closed by choosing a layout.

- Capacitance table: the table lies 0.0051 fF/um from its refit on the
  release layout (met1, max rules), against 0.005 allowed. Over the 13
  trial layouts of run 025 whose fit was measured, the refit lay 0.0029
  to 0.0124 fF/um from the table that each was built with, after four
  damped refits by release 1.3's rule.
- Per-layer RC: 11 of the 1,000 worst ``clk_core`` paths lie beyond 5%
  (worst +5.65%), and the figure does not count while the table misses.
  They are channel 1 macro reads, estimated late by the clock through
  the trunk (about 0.16 ns at channel 1) and by repeater nets along the
  lower edge of the north macro row, whose length the estimate counts
  up to 1.5 times their own global route's. The record link's port
  paths, release 1.3's item, lie within 3% (``make rc-port``).
- Stage margins: the two ``async_stage`` endpoints of the core reset
  synchronizer drift 2.61 ns from placement, against 2.30 ns, with 13.9
  ns of routed slack. The clock-tree and route stages pad ``rst_n`` with
  hold buffers for the removal check of mode ``shift`` at the fast
  corner, which placement, with one planned clock for every corner,
  cannot see.

Its weaknesses were the following.

- The release 1.4 flow is not robust to its placement seed: with seed 2
  the clock-tree stage stopped on 0.676 ns of clock slew at a channel 1
  walker leaf (run 025, trial M), and with seed 3 the RC check had 10
  paths beyond 5% and the table missed its refit by 0.0072 fF/um (trial
  N).
  Release 1.5 bounds the fanout of the tree's cells while the builder
  runs, and seeds 1 to 4 pass the stage (run 028).
- Placement plans both clocks at 4.8 ns, 0.5 ns above the 4.32 ns that
  a trial measured, because planned at the measured arrivals the route
  stage padded ``rst_n`` with about 2 ns of hold buffers (tdec
  specification, section 10.3). The same padding still appears on some
  layouts, as on the release's (section 3 above).
  Release 1.5 holds both resets high in mode ``shift`` and plans the
  measured arrival (run 028).
- Four trace input paths of the named RC set lie beyond 5% (worst
  ``trc0_sync`` at +7.84%, run 026). They are 1.47 to 1.65 ns long, and
  the estimate overstates the capacitance of the short nets in the
  unpackers' dense input stage by up to a third.
- The unpackers' input stages stand at the south pins, so their word
  registers' outputs run about 300 um to the aligner in met2 bundles,
  which moved the capacitance fit (run 025).
- The pin check's DRC marker file was rewritten after the record run of
  release 1.4 (run 026).

Release 1.3 (runs 022 to 024)
-----------------------------

Release 1.3 has one open item, with its figures from run 023.

- Per-layer RC: 2 of the 1,000 worst ``clk_core`` paths lie beyond 5%
  between the estimate and extraction at the slow corner. Both are port
  paths of the record link on the north edge: ``rec_ready`` to the
  arbiter's ``rec_valid`` register at -6.23% (1.239 ns estimated, 1.321
  ns extracted, 0.074 ns of it on the ``nand2_1`` behind a 619 um net on
  met3 and met4) and ``rec_data[79]`` at +5.15%. The 99th percentile is
  3.92%. The per-layer values fit the block's nets on average, and a
  short path that one long net dominates carries that net's own
  deviation. Across the trial layouts of run 022 the record link's port
  paths lay between +4.15% and -6.99%.

Its weaknesses were the following.

- The capacitance table of release 1.3 is the mean of the table in
  force and the refit of the layout built with it, because four
  successive refits swung about their tables by 0.005 to 0.012 fF/um
  (run 022). It reproduces within 0.0031 fF/um on the release 1.3
  layout and lies 0.0056 fF/um from a refit of release 1.1's.
- Placement plans each clock at the trunk's mean arrival, which moved
  from 4.2 to 4.75 ns as the netlist, the spares and the capacitance
  table changed. With the plan behind it, the route stage padded
  ``rst_n`` towards the reset synchronizers with up to 2.1 ns of buffers
  at the slow corner, and those endpoints drifted past the clock-tree
  margin in four trials of run 022. The plan is rounded up to 4.8 ns.

Releases 1.2 and 1.2.1 (runs 016 to 021)
----------------------------------------

Releases 1.1 and 1.2.1 had no open item. Release 1.2 (commit a2e52af)
had the two below, which release 1.2.1 closes at their cause: release 1.2 copied the changed registers'
whole fan-in, whose read mux spanned 2 mm of the block and rerouted
2,738 nets, where release 1.2.1 keeps the base read mux and joins the
count to it.

- The capacitance table's met4 values lay 0.0060 fF/um from a refit on
  the ECO layout, against 0.005 allowed (release 1.2.1: 0.0049).
- ``u_reg_bank/bridge_rdata[15]``, on the copied read mux, drifted
  0.618 ns from the ECO's global route to routed extraction, past the
  0.600 ns route margin (release 1.2.1: worst +0.513 ns, on a base SRAM
  data pin).

Their weaknesses were the following.

- The ECO's own checks that judge a fresh global route of the whole
  layout (the RC check, the capacitance fit and the route margin) lie
  close to their bounds on an ECO layout: on release 1.2.1 the met4
  refit passes with 0.0001 fF/um to spare, and it moved by 0.0025 fF/um
  between two trial layouts that differ by nine cells (run 019).
- The counter's 32-bit increment is a ripple of 34 gates in the patched
  synthesis and the worst setup path of release 1.2.1 (+2.068 ns on the
  project's extraction, +2.071 ns in sign-off), which set the
  ``clk_core`` minimum period of that release's timing models at 11.980
  ns.
- Release 1.2's integration notes listed a ``rst_n`` arc of mode
  ``func`` as new in release 1.2; release 1.1's models already had it.
  The notes now say so (section 11).

Releases 1.0 and 1.1 (runs 009 to 015)
--------------------------------------

- The skew within ``clk_core`` is 0.665 ns against 0.7 ns at the slow
  corner on release 1.1, 0.683 ns on release 1.2, 0.664 ns on release
  1.2.1 and 0.483 ns on release 1.3; it moved between 0.40 and 0.56 ns
  over the trial layouts of release 1.3. The router still moved 18 clock
  nets beside the new wires of release 1.2.1 (71 in release 1.2). The taps are balanced on the
  placement estimate, routed wires move their means by up to 0.1 ns,
  and the centre's second tap spreads 0.42 ns within itself.
- Placement plans one clock for every corner, so the hold repair there
  cannot see a relation between the trees that only the fast corner
  has. The planned clock-gate lead misses the release 1.1 trunk by
  0.27 ns rms, and the margins take in that error.
- The placed count lay near the 10% bound of its plan on releases 1.1
  to 1.2.1 (ratio 1.089 to 1.091); release 1.3 has 1.070, with its spare
  cells apart.
