.. ====================================================================
.. 034_release_1_7_trials.rst    trials of release 1.7, ECO stallhold
.. ====================================================================

==============================================
Run 034: trials of release 1.7 (ECO stallhold)
==============================================

This run built the stall count hold (tdec ECO stallhold) in metal on
the routed layout of release 1.6, in three trials of the metal-only ECO
stage, and took the ECO level's bench and mutants through their runs.
The base layout was rebuilt by ``make layout`` from the committed
inputs and held exactly to ``runs/layout_digest.txt`` as committed at
5993f4b (every item as recorded), and its wiring digest was written
once from it (``runs/wire_digest.txt``, 1,330,462 shapes on 11 layers).
The plan (tdec ECO stallhold, section 2) was committed at d25d334. While
the stage was being written, its first form had routed the same joins
once (trial A's stage) before that commit; the plan's spans and delays
come from the placed layout and section 13.5's table, not from that
route. Row 034 of the runs table is trial C, on the layout inputs of
commit ae6c538.

1 Trials
========

The trials are listed below. Each started from the same base database
and the same joins but for the spare noted.

=====  ========================================  ========  =====================  ============================
Trial  Stage                                     New wire  Masks changed          Result
=====  ========================================  ========  =====================  ============================
A      changed nets routed again whole in the    1,911 um  li1, mcon, met1, via,  met4 and via3 changed (the
       scratch session (commit 5213f15)                    met2, via2, met3,      old route of ``wdata[2]``,
                                                           via3, met4             138 um, and 19 um of the tie
                                                                                  net); new wires inside clock
                                                                                  nets' non-default spacing at
                                                                                  84 places until blockages
                                                                                  kept it
B      base wiring kept and trimmed, gained      --        --                     no router access to
       pins joined through a kept pin                                             ``inverter_2/A`` under the
                                                                                  tie net's met1, nor to kept
                                                                                  pins under the held via of
                                                                                  their own net
C      base wiring kept and trimmed, gained      910 um    li1, mcon, met1, via,  0 router markers, 0 antenna
       pins joined to it as a pin of its own,              met2, via2, met3       violations, 0 places in
       ``nand_2`` in place of ``inverter_2``                                      non-default spacing, 16 nets
       (commit ae6c538)                                                           changed
=====  ========================================  ========  =====================  ============================

Trial A held every other net as special wiring and routed the 16
changed nets whole. The sign-off command's ``equiv`` and ``rtl`` passed
on its layout and the changed nets were exactly the 16, but routing a
changed base net again took its met4 wiring off, so two masks changed
that the change does not need. The router's checker also found the new
wires inside the spacing of the clock nets' non-default rule at 84
places, since special wiring carries no rule; blockages around the held
clock wires in the scratch session brought that to 0.

Trial B kept each base net's wiring and took off, leaf by leaf, only
what reached the pins it lost (``scripts/wire_trim.py``). Its first
form joined the gained pins to a kept pin of the net, and the router
found no access to those pins under their own net's held vias. It also
found none to ``spare_bank_1_inverter_2/A``, whose tie via was taken off
but whose tie net's met1 still passes over it to serve the unused
spares. That is a target changed after a trial: the plan's last
inverter of the read data is now ``spare_bank_1_nand_2`` with both
inputs joined (tdec ECO stallhold, section 2.2).

Trial C gives a base net that gained pins its own wiring as the shapes
of a block pin in the scratch session, so that the router joins the
gained pins to the wiring wherever it is nearest, and routes new nets
and nets left with one pin whole. The new wiring is 910 um on 15 nets
(met1 124.9, met2 431.7, met3 353.0 um); the group's tie net only lost
wiring. The trim took off 19 L1M1, 7 M1M2 vias, 22 met1 and 3 met2
segments. Every other net's wiring is the base DEF's, and the wiring
comparison found exactly the 16 listed nets changed. The changed masks
are li1 and mcon (the pads and cuts of the new pin vias), met1, via,
met2, via2 and met3.

2 Checks on trial C
===================

``make eco-signoff ECO=stallhold`` ran on trial C. The sign-off command
passed 30 checks and failed two, as listed below.

* ``faults`` could not copy the project, since the disk was full (a
  build folder of earlier runs). The check alone, run again with room,
  passed 8 of 8: every mutant of the hold failed the bench.
* ``record`` found no row of ``tdec-stallhold`` in ``runs/signoff.csv``,
  which the recorded run writes.

The ECO level's figures against release 1.6 (run 032) are given below.

=================================  ==================  ==================
Figure                             Release 1.6         Trial C
=================================  ==================  ==================
setup, ss / tt / ff, func          +2.507 / +4.340 /   +2.507 / +4.340 /
                                   +4.952 ns           +4.951 ns
hold, worst corner and mode        +0.096 ns           +0.096 ns
skew of ``clk_core`` (sign-off)    0.503 ns            0.503 ns
cells added, removed, resized,     --                  0, 0, 0, 0
moved
nets rerouted                      --                  16
frozen base layers, placement,     --                  0 changes each
clock tree, pins, pin order,
outline, met4, via3, met5, via4
=================================  ==================  ==================

Every own check passed on the ECO layout and failed on its bad input
(``make eco-own-checks eco-own-checks-fail``), but the per-layer RC.
Two of its 1,000 worst paths lie beyond 5%, the same channel 1 macro
reads that are the worst of release 1.6, as the lines below show.

.. code-block:: text

   beyond  +5.38 %  estimated 6.791 ns, extracted 6.444 ns  u_ch1/u_sram1/u_macro/dout0[21] to u_ch1/u_walker/window_data_q[117]$_DFF_P_/D
   beyond  +5.29 %  estimated 6.722 ns, extracted 6.384 ns  u_ch1/u_sram1/u_macro/dout0[21] to u_ch1/u_walker/window_data_q[53]$_DFF_P_/D
   FAIL  1000 paths at slow: worst +5.38 %, 99th percentile 3.31 %, mean +1.49 %, 2 beyond 5.0 %, 0 not found again

Their extraction is release 1.6's to the picosecond (6.4442 and 6.3836
ns), since their wiring did not change. The estimate moved, from 6.7615
to 6.7912 ns: the check routes the whole layout again globally on the
layout's netlist, and the netlist differs in the 16 nets by the bank.
Trial A, whose netlist differs from trial C's in one spare only, gave a
worst of +4.73% on the same check. A metal-only change cannot mend the
estimate, so the item stays open for the ECO level in
``signoff/pending``, beside release 1.6's own row.

The stage margins do not apply: a metal-only change runs no placement,
clock-tree or global-route stage of the block, and the base's figures
stand. In their place ``make spare-paths`` timed every output of the
used spares, with the results below (slow corner setup and fast corner
hold, mode func; mode shift gives the same hold and more setup). The
new part is the delay from the first used spare's input to the
endpoint.

=============================  =========  ==========  ===========  =========  ==========
Output                         Setup      New part    Plan slack   Hold (ns)  Far-end
                               (ns)       (ns)        (ns)                    slew (ns)
=============================  =========  ==========  ===========  =========  ==========
mux, to the hold register      +5.393     0.835       5.9          +0.368     0.153
inverter, nor, to the clock    +9.342     1.385       above 4.9    +0.788     0.924
gate's enable
nand, nor (read decode)        +8.436     1.103       --           +0.340     0.260
a21oi, nand, to                +5.620     0.574       5.6          +0.287     0.103
``bridge_rdata[2]``
hold register's Q              +9.448     1.292       --           +0.293     0.228
=============================  =========  ==========  ===========  =========  ==========

The mux path came 0.5 ns under its plan, because the branches of
``_0560_`` and ``wdata[2]`` to the mux (79 and 81 um) were not in the
estimate. The stall term's net runs 237 um from the nor to the ``or2``
beside the clock gate, against a span of 170 um in the plan, and its
far-end transition is 0.924 ns at the slow corner, against the limit of
1.2 ns. No path needed a spare buffer or the delay cell.

The spare check on the ECO layout with the used list passes: every used
gate has its inputs off the ties and a load, the hold register keeps its
clock, reset, scan enable and its place in chain 5, every unused spare
keeps its tie, and the reach of the spares left is within section 13.5's
bounds. The spares left are given below (all groups, and
``spare_bank_1``).

==============  ========  ======  ====  ===  ===  ===  ===  =====  =====  ===
Group           inverter  buffer  nand  nor  aoi  mux  xor  delay  reset  set
==============  ========  ======  ====  ===  ===  ===  ===  =====  =====  ===
all 27 groups   53        54      52    52   26   26   27   27     53     27
spare_bank_1    1         2       0     0    0    0    1    1      1      1
==============  ========  ======  ====  ===  ===  ===  ===  =====  =====  ===

The reach of the spares left from the register bank's 2,294 cells and
the record link's 472 is given below (worst and median, um).

=========  ===============  ===============
Kind       Register bank    Record link
=========  ===============  ===============
inverter   728, 95          263, 85
buffer     733, 93          255, 82
nand       746, 594         248, 83
nor        753, 600         265, 84
aoi        747, 599         250, 84
mux        758, 611         246, 82
xor        731, 98          260, 83
delay      743, 97          258, 86
reset      857, 112         300, 108
set        873, 120         326, 117
=========  ===============  ===============

Half the bank's cells now have their nearest nand, nor, a21oi and mux
about 600 um away, in group ``spare_bank_2``, against about 95 um before
the change. A second change in the bank of this size would need wires
of that length, within one spare buffer's reach (1,350 um).

3 Views
=======

``make eco-views eco-check-views eco-check-views-fail eco-model-changes
ECO=stallhold`` ran on trial C. Every view check passed and failed on its
bad input but the abstract against release 1.6's, which differed in 2,859
of 3,626 statements, first at the eleventh, as shown below.

.. code-block:: text

   FAIL  abstract differs from the base: 2859 of 3626 statements, 3626 against 3626 in all; first at statement 11: 'PIN clk_core' against 'PIN VDD'

The ECO database had been read from the spliced DEF, and the DEF reader
orders the block's pins otherwise than the base database, so the
abstract listed the same pins in another order. The write step now keeps
the joined base database and writes each changed net's paths again from
the splice (commit b880b9e). Its DEF has the spliced DEF's wiring exactly
(0 nets differ), and the abstract then equals release 1.6's in all 3,626
statements. The timing models of trial C against release 1.6's figures
(``runs/excerpts/033_port_figures.txt``) moved no arc by more than 20 ps,
and lost or added none, of 1,584 figures compared.

4 Not checked in the trials
===========================

``make signoff`` was not run on the base in this run, since its layout
inputs are release 1.6's and its figures are run 033's; the recorded run
035 runs it. The faults of the ECO level ran alone after the disk was
cleared, not inside ``make eco-signoff``.

5 Bench runs on the patched design
==================================

The runs were started by the commands below, in Verilator with
``clk_core`` at 13.333 ns.

.. code-block:: sh

   make eco-sources ECO=stallhold
   make eco-sim ECO=stallhold

Every run ended with ``BENCH PASS``, in 16 s of wall time for all of
them. The closing lines of each log are given in the table below.

============  =======  =========  =====  ==========  ======================================
Run           Records  Transfers  Cases  Time (us)   Result
============  =======  =========  =====  ==========  ======================================
workload      13,119   2,959      2      1,036.2     passed
backpressure  5,028    1,665      2      640.4       passed
ahb           6        668        2      5,398.6     passed
core_reset    5,472    1,554      1      554.3       passed
ahb_reset     2,640    1,335      1      372.8       passed
reset_min     1,284    1,669      2      462.3       passed
errors        119      8,833      10     2,095.1     passed
stack         5,382    3,459      4      972.2       passed
disable       494      213        1      86.1        passed
review        3,998    9,674      11     2,391.6     passed
recstall      1,611    362        1      354.2       passed, 110 RECSTALL reads
stallhold     2,967    653        1      376.6       passed, 166 RECSTALL reads, 112
                                                     CTRL writes, 5,420 stall cycles
============  =======  =========  =====  ==========  ======================================

The run ``stallhold`` also passed with seeds 1 to 8 (109 to 115 CTRL
writes each) and in the four-state simulator with seed 11, with the
same counts as in Verilator.

Of the release 1.6 runs only ``ahb`` changed. It wrote 0xFFFFFFFC to
``CTRL`` and expected 0, and now writes 0xFFFFFFF8, since bit 2 takes
writes from release 1.7.

6 Mutants
=========

Each mutant is a patch of ``tests/cases/stallhold/mutants`` on top of
the ECO's patches, run with the commands below.

.. code-block:: sh

   make eco-sources ECO=stallhold ECO_MUTANT=NAME
   make -k eco-sim ECO=stallhold ECO_MUTANT=NAME

Every mutant failed the bench. The table below gives the runs that
failed and the first failing line of ``stallhold``.

==================  ================  ====================================================
Mutant              Runs failed       First failing line of stallhold
==================  ================  ====================================================
hold_ignored        stallhold         ``held in stalls: RECSTALL reads 106, expected 63``
hold_blocks_clear   stallhold         ``held after a clear: RECSTALL reads 1098,
                                      expected 0``
wrong_data_bit      stallhold, ahb    ``CTRL written 00000004: CTRL reads 00000000,
                                      expected 00000004``
any_register_write  stallhold, ahb,   ``after writes elsewhere: CTRL reads 00000004,
                    recstall          expected 00000000``
read_wrong_bit      stallhold         ``CTRL written 00000004: CTRL reads 00000008,
                                      expected 00000004``
hold_inverted       stallhold,        ``counting: RECSTALL reads 0, expected 59 to 63``
                    recstall
no_reset            stallhold         ``after a core reset with the hold set: CTRL reads
                                      00000004, expected 00000000``
ahb_reset_net       stallhold         ``after an AHB reset: CTRL reads 00000003, expected
                                      00000007``
==================  ================  ====================================================

The mutant ``no_reset`` fails on the read of ``CTRL`` alone. No stall
can close between a core reset and the next ``CTRL`` write, since the
channels are disabled, and that write sets bit 2 anew.

7 Mutants left out
==================

Two faults of the hold cannot be told from the design at the ports, so
they are not among the mutants.

* The hold reaching the stall term through a register, one edge late.
  The design writes bit 2 four or five ``clk_core`` edges after the
  first edge inside the ``CTRL`` write and five before the last (the 91
  writes that changed bit 2 in the run ``stallhold``, seen on the hold
  register). A hold
  one edge late therefore acts at an edge that still lies inside the
  write, which is the count of a design whose write acts one edge
  later, and the interface description (section 8.1) allows that. It
  passed every run.
* A synchronous reset of the hold instead of an asynchronous one. The
  hold then clears one edge later, while ``rst_n`` is still low, and no
  stall cycle closes then.

8 Bench items not checked
=========================

The edge at which a core reset clears the hold is not observed, for the
reason above. A ``CTRL`` write hit by ``hresetn`` or ``rst_n`` is not
tested with the hold set, since section 9 lets it be done or not.
