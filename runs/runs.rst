.. ====================================================================
.. runs.rst    table of the tdec runs
.. ====================================================================

=============
tdec runs
=============

Each run that reached a stage is listed below, with its commit. Setup is
the worst slack at the slow corner (ss_100C_1v60, 5% derate), hold the
worst at the fast corner (ff_n40C_1v95); "ideal" marks timing before the
clock tree. Area is standard-cell area without taps, fill and decap.

=====  ========  =============  ==============  ======  =========  ========  ===  ======  ========
Run    Commit    Stage          Setup WNS (ns)  TNS     Hold (ns)  Overflow  DRC  Cells   Area um2
=====  ========  =============  ==============  ======  =========  ========  ===  ======  ========
001    945a3c6   synthesis      met (estimate)  --      --         --        --   17,983  207,544
002    28b0715   placement      +0.182 ideal    0       --         --        --   21,981  266,053
003    7d9d737   route (final)  +1.094          0       +0.079     0         0    21,735  275,464
004    efa6bf6   RC fit         +0.587 ideal    0       --         --        --   --      --
005    cb6741f   sign-off       +1.197          0       +0.066     0         0    22,074  275,368
006    6aedc97   sign-off       +1.247          0       +0.062     0         0    22,243  276,538
007    e95e2a1   route (final)  +0.643          0       +0.079     0         0    22,898  283,587
008    dddae81   route (final)  +1.309          0       +0.095     0         0    22,635  283,574
009    7de17c0   sign-off       +1.017          0       +0.086     0         0    23,005  282,543
010    7de17c0   RC check       --              --      --         --        --   --      --
011    7de17c0   stage margins  --              --      --         --        --   --      --
012    1295cd3   sign-off       +1.017          0       +0.086     0         0    23,005  282,543
013    4d0bea3   route (final)  +2.633          0       +0.059     0         0    24,002  290,863
014    2821a4e   sign-off       +2.690          0       +0.083     0         0    24,002  290,863
015    231cdf5   sign-off       +2.690          0       +0.083     0         0    24,002  290,863
016    e585ca8   ECO (trials)   +2.116          0       +0.074     0         0    24,231  292,843
017    e9b48c6   ECO sign-off   +2.497          0       +0.080     0         0    24,203  293,187
018    a2e52af   sign-off, ECO  +2.497          0       +0.080     0         0    24,203  293,187
019    261f231   ECO (trials)   +1.627          0       +0.060     0         0    24,204  292,735
020    ec4e196   ECO sign-off   +2.071          0       +0.083     0         0    24,204  292,735
021    1df28d7   sign-off, ECO  +2.071          0       +0.083     0         0    24,204  292,735
022    9e99000   route (trial)  +2.659          0       +0.093     0         0    24,194  295,923
023    9e99000   sign-off       +2.681          0       +0.082     0         0    24,194  295,923
024    c40d67e   sign-off       +2.681          0       +0.082     0         0    24,194  295,923
025    219adc5   route (trial)  +2.542          0       +0.110     0         0    24,443  295,341
026    219adc5   sign-off       +2.585          0       +0.076     0         0    24,443  295,341
027    3e92fdb   sign-off       +2.585          0       +0.076     0         0    24,443  295,341
028    000b2ec   route (trial)  +2.413          0       +0.090     0         0    24,779  303,749
029    899a655   sign-off       +2.413          0       +0.090     0         0    24,779  303,749
030    ac458f3   sign-off       +2.413          0       +0.090     0         0    24,779  303,749
031    373f8ee   route (trial)  +2.507          0       +0.096     0         0    24,755  309,031
032    88547df   sign-off       +2.507          0       +0.096     0         0    24,755  309,031
033    5993f4b   sign-off       +2.507          0       +0.096     0         0    24,755  309,031
034    ae6c538   ECO (trials)   +2.507          0       +0.096     0         0    24,755  309,031
035    c4179bb   ECO sign-off   +2.507          0       +0.096     0         0    24,755  309,031
036    9ea3f0b   sign-off, ECO  +2.507          0       +0.096     0         0    24,755  309,031
037    f6f5f73   bench          --              --      --         --        --   --      --
038    a880390   tree (trial)   +0.828          0       +0.100     --        --   26,843  --
039    363d835   sign-off, ECO  +2.507          0       +0.096     0         0    24,755  309,031
040    6e4f3db   bench          --              --      --         --        --   --      --
041    484cc61   route (trial)  +2.745          0       +0.090     0         0    24,793  311,261
042    4d9b422   sign-off       +2.745          0       +0.090     0         0    24,793  311,261
043    60a365f   sign-off       +2.745          0       +0.090     0         0    24,793  311,261
044    1ee9b02   route (seeds)  +2.184          0       +0.076     0         0    --      --
045    1ee9b02   sign-off       +2.223          0       +0.086     0         0    24,463  308,774
046    f827168   route (seeds)  +2.181          0       +0.074     0         0    --      --
047    f827168   sign-off       +2.989          0       +0.092     0         0    24,864  312,407
048    50a3ed4   sign-off       +2.989          0       +0.092     0         0    24,864  312,407
=====  ========  =============  ==============  ======  =========  ========  ===  ======  ========

Run 004 changed only the per-layer RC, so its figure is placement timing
of run 003's netlist with the fitted values. Runs 005 and 006 are whole
sign-off runs; both gave SIGNOFF PASS. Run 007 built the clock trunk and
repaired placement to its margin, and its figures are the final stage's.

Run 008 keeps long nets on met3 and met4, orders the scan chains from
their ports and fits the capacitance table again. Its RC check passes
at the slow corner and leaves 19 short input paths beyond 5% at the fast
corner.

Run 009 is the closing run: a clean ``make signoff`` of commit 7de17c0
with an empty build folder, which gave SIGNOFF PASS and passed every
project check but the per-layer RC and the stage margins. Runs 010 and
011 record those two measured results on its layout.

Run 012 repeated the closing run on the commit of release 1.0, 1295cd3
(tdec releases), from a clean checkout: ``make signoff`` and then
``make views check-views check-views-fail``, 32 minutes in all. The
sign-off command gave SIGNOFF PASS with 30 checks passed, its record
check finding every main figure within 2% of run 009's, and every
project figure came out as in run 009. The per-layer RC and the stage
margins failed as listed, every check failed on its bad input, and
every view check passed and failed on its bad input.

Run 013 took the scan data out of mode func, split the drift of every
endpoint from each stage to routed extraction by its cause, and removed
the causes that the flow can foresee (``runs/013_drift_by_cause.rst``).
Its layouts were built from the working tree, and its figure row is the
final stage's timing of the last of them, whose inputs commit 4d0bea3
holds. Run 014 is the clean ``make signoff`` and ``make views`` of
release 1.1 (``runs/014_release_1_1.rst``): SIGNOFF PASS with 29 checks
passed, and every project check passed and failed on its bad input.

Run 015 is the clean ``make signoff`` of commit 231cdf5 without
``--record`` (``runs/015_release_1_1_clean.rst``). Its record check held
every figure within 2% of run 014's, so 231cdf5 is release 1.1.

Runs 016 and 017 are those of the recstall ECO of release 1.2 on the
release 1.1 layout (tdec ECO recstall). Run 016's row is the first ECO
layout's sign-off, which failed on clock slew, transition, the faults'
build and the missing record (``runs/016_recstall_trials.rst``). Run 017
recorded the ECO level's figures: SIGNOFF PASS with 31 checks passed,
and two own checks missed on the ECO layout
(``runs/017_recstall_record.rst``).
Run 018 is the clean run of release 1.2's commit a2e52af without
``--record`` (``runs/018_release_1_2.rst``): both levels gave SIGNOFF
PASS with their record checks within 2% of runs 014 and 017, and the
ECO layout came out as in run 017, with the same two own checks open.

Runs 019 and 020 are those of the recstall ECO of release 1.2.1, the
same change as the smallest change on the release 1.1 layout. Run 019's
row is its last trial layout, on the ECO stage's own timing
(``runs/019_recstall_smallest_change.rst``). Run 020 recorded the ECO
level's figures: SIGNOFF PASS with 31 checks passed, and every own check
passed on the ECO layout and failed on its bad input
(``runs/020_recstall_smallest_record.rst``).
Run 021 is the clean run of release 1.2.1's commit 1df28d7 without
``--record`` (``runs/021_release_1_2_1.rst``): both levels gave SIGNOFF
PASS with their record checks within 2% of runs 014 and 020, every own
check passed on both layouts, and the ECO layout came out as in run 020.

Runs 022 and 023 are those of release 1.3, the block laid out anew with
``RECSTALL`` in the RTL and spare cells. Run 022's row is its last trial
layout, on the flow's own extraction; its record lists the twelve trial
layouts, their faults and the refits of the capacitance table
(``runs/022_release_1_3_trials.rst``). Run 023 recorded the block's
figures: SIGNOFF PASS with 30 checks passed, and every own check passed
on the layout and failed on its bad input but the per-layer RC check,
which fails on two paths of the record link
(``runs/023_release_1_3_record.rst``).
Run 024 is the clean run of release 1.3's commit c40d67e without
``--record`` (``runs/024_release_1_3.rst``): SIGNOFF PASS with the record
check within 2% of run 023, the layout digest reproduced exactly, and
the same RC item open.

Runs 025 and 026 are those of release 1.4, the designed pins. Run 025's
row is its trial P, whose inputs run 026 recorded; its record lists the
17 trial layouts, the faults found and fixed on the way and the refits
of the capacitance table (``runs/025_release_1_4_trials.rst``). Run 026
recorded the block's figures: SIGNOFF PASS with 30 checks passed, the
pin and port cell checks passing, and three own checks open: the
capacitance table 0.0051 fF/um off its refit, 11 RC paths beyond 5%,
and two ``rst_n`` endpoints past the placement margin
(``runs/026_release_1_4_record.rst``).
Run 027 is the clean run of release 1.4's commit 3e92fdb without
``--record`` (``runs/027_release_1_4.rst``): SIGNOFF PASS with the record
check within 2% of run 026, the layout digest reproduced exactly, and
the same three items open.

Runs 028 and 029 are those of release 1.5, which closes release 1.4's
items at their causes. Run 028's row is its trial G1, the release flow
at placement seed 1, whose inputs run 029 recorded; its record lists the
trials, the reset cells at each stage, the two estimates of a global
route, and the capacitance, RC and drift figures at seeds 1 to 4
(``runs/028_release_1_5_trials.rst``). Run 029 recorded the block's
figures: SIGNOFF PASS with 30 checks passed, the capacitance table and
the RC check passing, no cell on the resets after placement, and one
own check open, four ``din0`` endpoints of channel 1 past the route
margin (``runs/029_release_1_5_record.rst``).
Run 030 is the clean run of release 1.5's commit ac458f3 without
``--record`` (``runs/030_release_1_5.rst``): SIGNOFF PASS with the record
check within 2% of run 029, the layout digest reproduced exactly, and
the same items open.

Runs 031 and 032 are those of release 1.6, which builds the long
repeater chains again at placement. Run 031's row is its trial AA1, the
release flow at placement seed 1, whose inputs run 032 recorded; its
record lists the trials, the estimate against extraction net by net,
the drift of the write bus by part, the figures at seeds 1 to 4 and
what release 1.5 left untraced (``runs/031_release_1_6_trials.rst``).
Run 032 recorded the block's figures: SIGNOFF PASS with 30 checks
passed and every own check passing on the layout, with the per-layer
RC open at seed 2 of run 031 (``runs/032_release_1_6_record.rst``).
Run 033 is the clean run of release 1.6's commit 5993f4b without
``--record`` (``runs/033_release_1_6.rst``): SIGNOFF PASS with the record
check within 2% of run 032, the layout digest reproduced exactly, the
same final DEF byte for byte, and the per-layer RC item still open at
seed 2.

Runs 034 to 036 are those of release 1.7, the stall count hold made in
metal on release 1.6's routed layout from its spare cells. Run 034's row
is trial C of the metal-only ECO stage; its record lists the three
trials, the checks and views on trial C, the new paths against the plan,
the spares left and their reach, and the ECO level's bench and mutants
(``runs/034_release_1_7_trials.rst``). Run 035 recorded both levels'
figures (``runs/035_release_1_7_record.rst``), and run 036 is the clean run of
release 1.7's commit 9ea3f0b without ``--record``
(``runs/036_release_1_7.rst``): SIGNOFF PASS at both levels with the
record checks within 2% of run 035, release 1.6's layout digest and
both wiring digests reproduced exactly, and the same DEFs byte for
byte. Their rows give the ECO level's figures, which are the base's at
every figure of the table.

Runs 037 and 038 are the first step of the 100 MHz grade, which has no
layout yet. Run 037 made the constraints read the ``clk_core`` period
from each grade's configuration, with release 1.6's layout reproduced,
and the bench hold at both periods: every run of both levels passes at
13.333 and 10.0 ns, the mutants give 29 of 30 and 20 of 20 at both, and
the faults fail at both (``runs/037_grade_100_bench.rst``). Run 038 is a
placement and clock-tree trial of release 1.6's netlist and flow with
``clk_core`` at 10.0 ns, whose row gives figures at that period on the
tree stage's estimate (``runs/038_grade_100_trial.rst``). Run 039 is the
clean run of commit 363d835, which carries the grade's configuration,
without ``--record`` (``runs/039_grade_100_clean.rst``): SIGNOFF PASS at
both levels with the record checks within 2% of run 035, release 1.6's
layout digest and both wiring digests reproduced, the same DEFs as run
036 byte for byte, the views of both levels passing their checks, and
the grade's lock, design, bench and faults checks passing at 10.0 ns.

Runs 040 to 042 are those of release 1.8, laid out anew from RTL that
takes in release 1.7's stall count hold and mends two faults: the
AHB-Lite slave's view of a core reset that overlaps an AHB reset, and
the base of a record that waits across a disable. Run 040 gives the
tests that fail before each mend and pass after it, in the bench at
both periods and in a timed simulation of the synthesized netlist that
shows the hang of the unmended slave (``runs/040_reset_overlap_tests.rst``).
Run 041 gives the trial layouts: the read data bound of flow 3.5, the
capacitance table fitted again on four seeds, and the four seeds
against the size, RC, table and margin checks
(``runs/041_release_1_8_trials.rst``); its row gives the release seed's
figures. Run 042 recorded release 1.8's figures: SIGNOFF PASS with 30
checks, and every own check passing but the RC check
(``runs/042_release_1_8_record.rst``). Run 043 is the clean run of
release 1.8's commit 60a365f without ``--record``
(``runs/043_release_1_8.rst``): SIGNOFF PASS with the record check
within 2%, the same netlist and final DEF as run 042, the layout digest
reproduced exactly and the views passing their checks.

Runs 044 to 047 are those of release 1.9, whose RTL puts the AHB-Lite
slave's synchronizer of ``rst_n`` behind the synchronizer wrapper. Run
044 gives the first layouts, with flow 3.5, at placement seeds 2 to 4
against the size, RC, table and margin checks, and the bench, mutant,
fault and reset race checks on the new sources
(``runs/044_release_1_9_seeds.rst``); its row gives the worst setup and
hold of the flow's own final report over the three seeds. Run 045
recorded the first layout from a clean checkout of commit 1ee9b02:
SIGNOFF PASS with 30 checks and every own check of ``make signoff``
passing, but the CI run of its records failed the floorplan check, since
two scan chains ended on registers that take data from ``hclk``
(``runs/045_release_1_9_record.rst``). Flow 3.6 mends the scan stitch.
Run 046 gives seeds 2 to 4 with flow 3.6
(``runs/046_release_1_9_seeds_flow_3_6.rst``), and run 047 recorded
release 1.9's figures from a clean checkout of commit f827168: SIGNOFF
PASS with 30 checks, and every own check passing on the layout but the
capacitance table (``runs/047_release_1_9_record.rst``).
Run 048 is the clean run of release 1.9's commit 50a3ed4 without
``--record`` (``runs/048_release_1_9.rst``): SIGNOFF PASS with the
record check within 2%, the same netlist and final DEF as run 047, the
layout digest reproduced exactly and the views passing their checks.
