.. ====================================================================
.. 041_release_1_8_trials.rst    trial layouts of release 1.8
.. ====================================================================

======================================
Run 041: trial layouts of release 1.8
======================================

Release 1.8 lays the block out anew from RTL that holds release 1.7's
stall count hold and the two mends of run 040. The trials below were
built with ``make layout`` in build folders of their own and judged
with the sign-off command or the project's own checks as named.
Figures that involve the SRAMs rest on their typical-only timing view
and are estimates. A cell count is the size check's count of placed
logic cells, with the 432 spare cells apart.

1 First layout
==============

The first layout (trial A, RTL of commit fa1f450, flow 3.4, seed 1)
gave SIGNOFF FAIL on one electrical item and on the record check, which
compares with release 1.6's figures and is renewed by the recorded run.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 105 s
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ch0/u_sram0/u_macro/dout0[13] 29.13 fF (at most 27.56)
   FAIL  record       14 of 16 items passed, 0 s
   SIGNOFF FAIL tdec (not signed off): 29 passed; failed: electrical, record

The read net ran 106 um on met4 from the pin to its first repeater, which
placement's setup repair had put there. Extraction read 1.50 times the
placement estimate on it (19.4 against 29.1 fF), and five more read nets
of ``u_ch0/u_sram0`` and ``u_sram1`` lay 1.18 to 1.41 times over theirs,
all on met4 beside the grid's straps. Flow 3.5 therefore holds every
macro output net to ``sram_read_cap_limit`` in each stage's repair.
Trial B set it at 16.5 fF and trial C at 18 fF. With C the worst read
net extracted at 17.78 fF, the largest ratio was 1.32, and the
electrical check passed.

The size check failed on trial A with 24,499 logic cells (ratio 1.103
against 24,442 at most). Against release 1.6 rebuilt at commit 58f66e0
on this machine (24,323 cells, its layout reproduced), the changed
modules grew by 45 cells in synthesis, the other modules shrank by 48,
and placement's setup repair added 244 more rebuffered and 108 more
remapped cells, most of them in the walkers (+99, +68) and unpackers
(+42, +45), whose RTL did not change. The read data bound added 66
buffers on top (trial C, 24,565 cells).

2 Seeds and the capacitance table
=================================

Trial C and the same flow at placement seeds 2 to 4 (commit 1d74bd4)
gave the figures below. RC is the RC check on the 1,000 worst
``clk_core`` paths at the slow corner, and the table column the largest
difference of the capacitance table from the layout's refit.

====  ======  ================  ==========================  ==========================
Seed  Cells   Table (fF/um)     RC worst, beyond 5%         Stage drift, place / CTS
====  ======  ================  ==========================  ==========================
1     24,565  0.0066 (fail)     -4.65%, 0                   1.558 / 1.256 ns
2     24,509  0.0032            +6.43%, 4                   1.546 / 1.206 ns
3     24,629  0.0027            +4.65%, 0                   1.551 / 1.328 ns
4     24,526  0.0033            +5.67%, 2                   1.883 / 1.507 ns
====  ======  ================  ==========================  ==========================

Only seed 1 refitted past the table, on met4 (0.1409 against 0.1353
fF/um at the min rules). The table, release 1.5's pooled fit, was made
again as the pooled fit of these four layouts (commit 484cc61), which
lies within 0.0020 fF/um of the old one. The table is an input of
synthesis, so each layout was then built again with it, at release 1.8's
commit.

====  ======  ================  ==========================  ==========================
Seed  Cells   Table (fF/um)     RC worst, beyond 5%         Stage drift, place / CTS
====  ======  ================  ==========================  ==========================
1     24,361  0.0047            +5.29%, 6                   1.658 / 1.061 ns
2     24,160  0.0022            +4.98%, 0                   1.755 / 1.330 ns
3     23,791  0.0022            +4.35%, 0                   1.473 / 1.056 ns
4     24,657  0.0025            +7.03%, 7                   1.674 / 1.317 ns
====  ======  ================  ==========================  ==========================

Every seed meets the stage margins (2.30, 1.70 and 0.60 ns) with no
escape. The size check passes at seeds 1 to 3 and fails at seed 4 by
215 cells. The RC check fails at seeds 1 and 4. At seed 1 the six
paths beyond 5% are channel 1 macro reads from ``u_sram1``'s
``dout0[5]`` and ``dout0[6]`` into ``window_data_q`` (+5.02 to +5.29%,
estimated 6.5 to 6.8 ns), the family that release 1.6 missed at seed 2:
read nets with few neighbours, which the estimate's crowding weight
counts heavy. Seed 1 is the release layout.

3 Not done
==========

The size plan was raised to 22,347 cells for the new registers and the
read data buffers (commit 484cc61) and set back to 22,220 in commit
5895d76, since the release layout lies within the standing range. No
trial changed the release's seed or tried a setting to move the RC
paths. The RC check at seeds 1 and 4 and the size check at seed 4 stay
open (``signoff/pending``).
