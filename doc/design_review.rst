.. ====================================================================
.. design_review.rst      review findings of the tdec plan
.. ====================================================================

==================
tdec design review
==================

1 Findings
==========

The architecture plan was reviewed before design work by working
concrete cases through it. Findings R1 to R12 came from the first
review of the plan. Cases C1 to C6 came from a later review of the
revised plan, and their fixes are in the tdec interface description.
Cases E1 and E2 came from the review of the release 1.2 change, the
stall counter ``RECSTALL``, before it was built into the layout. Items
P1 to P5 came from the plan of release 1.4, the designed pins, and
items C1 to C5 and D1 to D5 from the plans of releases 1.5 and 1.6,
items M1 to M5 from the change of release 1.7, and findings G1 to G6
from the request for the 100 MHz grade.
Sections named below without a document are those of the tdec
specification, and runs are those of its section 11.

2 First review
==============

The findings of the first review are listed below.

===  ==============================================  ========  ==============================================  ========================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ========================
R1   Firmware idles in ``wfi`` followed by ``c.j``   high      The walker walks only as far as the queued      review cases and
     back to it. Fetching a window every third                 entries define, and waits where it is with no   workload runs
     cycle regardless, the walker loops, sends a               entry queued (interface description, 5.1 and
     record each time round and never looks at the             5.3).
     queue, and the trap sync that follows fills
     the queue until ``trc0_ready`` falls.
R2   ``longjmp`` returns to the ``setjmp`` site.     high      Formats 1 and 2 carry ``irreport`` and          stack run
     The encoder's stack does not predict it and               ``irdepth``. A return at the reported depth
     reports the address, but the walker's stack               takes the packet address and pops (interface
     is not empty. It pops the call site, walks                description, 5.4).
     the wrong path and applies the queued address
     to a later jump.
R3   ``RAS_DEPTH`` of 24 under a 32-entry encoder    medium    ``RAS_DEPTH`` is the deepest encoder stack      stack run, depth in use
     at call depth 28 loses the four outer                     supported, and ``DEPTHn`` sets the depth in     32 and 16
     returns. A depth of 40 at call depth 35                   use, where the oldest entry is dropped
     predicts a return that the encoder reported.              (section 2.2).
R4   A ``jal`` at offset 0x1F00 with +0x400 lands    medium    Targets and next addresses carry an             errors run
     at 0x0300 in a 13-bit offset, and a window at             out-of-image bit, the row carry out of 511 is
     word 2046 reads row 0 for its last two words.             flagged, and a walk out of the image is a walk
     Wrong code is walked and no error record is               error (section 7.1).
     sent.
R5   With a two-flop synchronizer on ``hresetn``,    high      ``hresetn`` is released by the system on an     AHB reset run
     a write in the first cycle after it rises                 ``hclk`` edge and taken directly, timed as an
     gets OKAY while the slave is still in reset,              AHB input (section 5.5).
     and is lost.
R6   ``rst_n`` clears the core's read data and       high      The payload registers have no reset, and the    core reset, AHB reset
     acknowledge while the slave's synchronizer                core takes the payload once, on the rising      and reset lengths runs
     still shows the acknowledge, so the master                edge of its synchronized request. Only the
     gets zero with OKAY. In the mirror case the               request, the acknowledge and the state
     core samples a payload that ``hresetn`` is                machines are reset (section 6.1).
     clearing.
R7   After an unknown format, or a core reset        high      A format 3 packet starts at bit 0 of a word     errors, core reset and
     while the capture block keeps streaming, the              flagged by ``trcN_sync``. After an error, a     disable runs
     unpacker cannot find the next packet start,               reset or an enable the unpacker discards input
     and each misread header is another error or               up to a flagged word (interface description,
     a false reload.                                           3.4).
R8   The address and mask pins, 13 on each macro,    high      Each such pin has its own driver placed         slew at those pins at the
     carry a 0.04 ns transition limit that no                  against it, the constraints set the             slow corner, first
     sky130hd cell meets at the slow corner.                   transition that the drivers reach, and the      placement and routed
                                                               sign-off configuration lists the pins with      layout
                                                               that reason (section 7.4).
R9   With the macro rows flush with the core         medium    The macros lie 20 um inside the north, south    first full layout pass,
     edges, the port 1 clock, address and select               and east core edges, with rows, taps and the    routing and LVS with no
     pins of all eight macros face the boundary,               tie cells there (section 9.2).                  open on a macro pin
     where no tie cell or track reaches them.
R10  With an 8 KB aligned image, bits 31:13 of       medium    Stack entries and queued addresses hold the     first synthesis, cell
     every return-stack entry equal the base, so               12-bit halfword offset and an out-of-image      count by unit in the
     31-bit entries spend about 1,150 flip-flops               flag (sections 4.2 and 4.3), and the cell       runs table
     on constants.                                             plan was redone.
R11  In cycle 2, a prefix count (3.6 ns), the        medium    The unconsumed map is kept right-aligned, so    placed slow-corner timing
     bits used plus the prefix (1.2 ns), a 31:1                the k-th branch takes bit k, and the shift      of the loop on the trial
     map select (3.0 ns), the first taken branch               moves to cycle 3. Targets are computed for      netlist, each stage with
     (1.2 ns) and an 8:1 length select (1.8 ns),               every halfword in cycle 2 (sections 3.4 to      the placement margin
     with clock-to-output and setup, come to about             3.6).
     12.5 ns against about 12.3 ns usable.
R12  About 3.7 mm2 of rows need about 45,000 tap     low       The placed count leaves out taps, fill and      first full layout pass,
     cells, which would more than double a count               decap. Utilization still counts taps (section   placed-cell count by the
     of all placed instances.                                  10.1).                                          project's own script
===  ==============================================  ========  ==============================================  ========================

3 Second review
===============

The cases of the second review are listed below.

===  ==============================================  ========  ==============================================  ========================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ========================
C1   With nothing queued the walker walks ahead.     high      The walker never walks without an entry that    review cases run
     The hart is interrupted after 0x110, but the              defines the walk (interface description, 5.1
     walker goes on to a forward ``jal`` at 0x120              and 5.3).
     and reports instructions that never retired.
C2   In 0x100, 0x104 and a ``jr`` at 0x108 back to   high      Formats 1 and 2 and the queue entry carry       review cases run
     0x104, a packet address of 0x104 may be the               ``discon`` (interface description, 3.2 and
     jump's target or the last instruction                     5.3, and section 4.2).
     retired, and the walker cannot tell which.
C3   A ``jal`` at 0x100 with +0x4100 leaves the      medium    Addresses are judged on the full 32 bits, and   errors and review cases
     image, but its offset wraps into the image                the walker flags a ``jal`` whose immediate      runs
     and the walk goes on there.                               reaches 8 KB or more (interface description,
                                                               4.2 and 5.6).
C4   Error recovery ignores the syncs already        medium    In unsync the walker drops entries up to the    errors run
     queued, so decoding restarts later than the               next format 3 while the unpacker keeps
     stream allows, and an unpacker error is not               running. An unpacker error reaches the walker
     kept in order with the packets before it.                 as an error entry, in order (interface
                                                               description, 3.4 and 5.6).
C5   A packet that does not fit the walk, in a       high      A walk error after 2,048 windows in a row       errors and review cases
     loop without branches, keeps the walker going             without taking a map bit or retiring an entry   runs
     round with no map bit taken and no entry                  (interface description, 5.6).
     retired, and the channel hangs.
C6   A core reset changes the macro address and      medium    Every register that feeds a macro takes         core reset and reset
     control pins between clock edges, and inside              ``rst_sync_n``, asserted and released on        lengths runs
     the setup window it can corrupt an image                  clock edges (sections 4.4 and 5.4).
     write.
===  ==============================================  ========  ==============================================  ========================

4 Release 1.2 review
====================

The change was worked through against the interface text and its RTL
patch, in a simulation of the register bank, the AHB-Lite slave and the
reset synchronizer with a random record link at four ``hclk`` phases.
No fault was found in the RTL. The cases below concern the interface
text.

===  ==============================================  ========  ==============================================  ========================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ========================
E1   A stall closes at a ``clk_core`` edge and       low       The interface description (8.1) gives the       recstall run (reset
     ``rst_n`` falls 3 ns later. The count still               edges at which a core reset clears              during a stall)
     rises at the next edge and clears one or two              ``RECSTALL`` and allows the one late count.
     edges after, while the text said that no
     stall is counted while ``rst_n`` is low.
E2   ``WINDOWSn`` and ``SPANn`` are read in two      low       The interface description (8) says that the     not tested
     transfers. On a running channel a fetch can               two form a pair only while the channel
     fall between them, so their ratio is not the              fetches no window.
     mean interval the text promises.
===  ==============================================  ========  ==============================================  ========================

The review also named the new wires from ``rec_valid`` and ``rec_ready``
on the north edge to ``record_stall`` in the register bank as a timing
risk. The ECO's sign-off times them (tdec ECO recstall).

5 Release 1.4 review
====================

The plan of release 1.4 was worked through against release 1.3's
layout and records before the trials. The items below name what each
check or run answers.

===  ==============================================  ========  ==============================================  ========================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ========================
P1   A port whose pin is beside its first gate       high      ``make check-port-cells`` measures every data   check-port-cells, runs
     passes a distance check, while the gate's                 port through its port buffer, repeaters and     025 to 027; release
     output runs 600 um to the logic behind it                 hold cells, and for a gate counts its output    1.3 fails at
     (release 1.3's ``rec_ready``).                            net (section 9.7).                              ``rec_ready``
P2   With the port logic at the pins, the port       medium    ``make rc-port`` measures every data port's     rc-port, runs 024 and
     paths leave the 1,000 worst paths, and their              worst path on the release layout and a second   026
     RC error is no longer measured.                           trial, against release 1.3 (section 10.6).
P3   The new pins move every port net on met2, and   medium    The capacitance check runs first on the first   check-layer-capacitance,
     RC figures on a table that no longer fits the             layout with the new pins; the table is          run 025 trial A
     layout would count.                                       refitted by the damped rule before RC counts.
P4   The planned clock arrival of release 1.3 no     medium    ``make clock-gate-lead`` measures the arrival   clock-gate-lead, run 025
     longer matches the trunk with the new pins,               and gate lead on a trial with the new pins,     trial E
     and hold repair of port paths at placement                and the plan is set from it (section 10.3).
     misjudges them.
P5   Release 1.3's per-port model figures were       low       Run 024's figures are on record, and ``make     model-changes, run 024
     never recorded, so the models' changes in                 model-changes`` compares against them.
     release 1.4 have no base.
===  ==============================================  ========  ==============================================  ========================

6 Release 1.5 review
====================

The plan of release 1.5 was worked through against release 1.4's layout
and records before the trials. The items below name what each check or
run answers.

===  ==============================================  ========  ==============================================  ========================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ========================
C1   The resets are held high while the chains       high      The test protocol holds ``rst_n`` and           check-scan-flush,
     shift, but capture runs with ``scan_mode``                ``hresetn`` high whenever ``scan_mode`` is      check-scan-flush-reset-
     high too, and a reset pulsed there would                  high, capture included (sections 5.2 and        fails (in CI), run 028
     clear the chains through the bypass while                 8.2). The shift constraints hold both at 1,
     the constraints time it in shift alone.                   and the flush bench stops on a reset pulse.
C2   If the sign-off command refused the held        medium    ``hresetn`` stays timed in mode ``func``, and   check-reset-cells, runs
     values, or for a reset that stays timed,                  placement starts its hold checks 0.25 ns        028 to 030 at seeds
     placement, with one planned clock for every               early for the fast-corner skew of its           1 to 4
     corner, cannot see the fast-corner hold need.             registers (section 10.3). The reset cells
                                                               check fails if a later stage adds a cell.
C3   The estimate's length is judged against the     high      ``make net-layers`` sets the counted length     net-layers, run 028
     global route's report, which adds about a                 against the drawn wire per layer. The cause     sections 2 and 3
     gcell a wire, so an error in the report                   found was two estimates, not a length error
     would pass as a cause.                                    (section 10.6).
C4   A looser bound would let a refit table pass     medium    The bound stays 0.005 fF/um, and the check      check-layer-capacitance-
     where the layout moves it.                                still fails on the refit table with met3 at     fails, runs 028 to 030
                                                               the max rules raised by 0.010 fF/um.
C5   An item closed on the one layout of the         medium    Each item is judged at placement seeds 1 to     run 028 section 4,
     release passes or fails with the seed, as                 3 (and 4), and stays open with its worst        ``signoff/pending``
     run 025's trials showed.                                  seed's figure where any seed misses.
===  ==============================================  ========  ==============================================  ========================

7 Release 1.6 review
====================

The plan of release 1.6 was worked through against release 1.5's
layouts at four seeds and its records before the trials. The items
below name what each check or run answers.

===  ==============================================  ========  ==============================================  ========================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ========================
D1   A weight or override that names the ``din0``    high      No rule names a net. The estimate's error was   net-caps, net-caps-
     nets would pass the margins and hide the                  traced on sets chosen by rule (the worst paths  fails, run 031 section
     estimate's error on every other net.                      to a pin pattern, a macro's reads) against the  2 at seeds 1 to 4
                                                               long met3 population: the weight follows a
                                                               net's own surroundings half way (section
                                                               10.6).
D2   Repeaters kept from every later repair could    high      The chains are built at the transition limit    sign-off runs 032 and
     leave a transition or hold miss that no stage             from strong cells, design repair alone is       033, slack, clocks and
     mends after the clock tree.                               held off their nets, and hold and antenna       electrical groups at
                                                               repair still reach them (section 10.7).         seeds 2 to 4 (run 031)
D3   Moving the image path's stage or giving its     medium    No endpoint left the margins' population and    check-stage-margins
     endpoints an exception would pass the margins             none gained an exception; the check prints      (its "only" lines),
     without a mend.                                           the endpoints that one side alone times at      run 031 section 3
                                                               each stage (0 in releases 1.5 and 1.6).
D4   The placed count stood at 1.096 of its plan,    medium    Cells are counted by kind and stage; the        check-block-size at
     so a mend that adds repeaters could cross the             gated trees' twelve loads a cell (316 cells)    seeds 1 to 4, cell-
     10% bound at some seed.                                   gave way to barring 16-strength cells there.    kinds, cell-kinds-fails
D5   A hold or antenna cell on the write bus after   medium    The drift table splits hold cells from other    stage-drift, run 031
     the clock tree would bring the drift back                 inserted cells; hold cells stay allowed, and    sections 3 and 4
     unseen.                                                   antenna repeaters on kept chains are counted.
===  ==============================================  ========  ==============================================  ========================

8 Release 1.7 review
====================

The plan of release 1.7, a change in metal from release 1.6's spare
cells, was worked through against release 1.6's routed layout before and
during the trials of run 034. The items below name what each check or
run answers.

===  ==============================================  ========  ==============================================  ========================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ========================
M1   An incremental route of the changed nets        high      Every other net is held as special wiring in a  wire compare of the ECO
     moves neighbours and clock trunks, whatever               scratch session from the DEF, and only the new  stage (changed nets
     their wire type or marks, so the layout                   wiring leaves it (specification, section        exactly the list),
     would no longer be the base's in metal.                   14.2).                                          nets_rerouted goal,
                                                                                                               frozen clock_tree
M2   A changed base net routed again whole takes     high      A base net keeps its wiring but for what only   frozen layers met4,
     its met4 wiring off, so masks change that the             reached its lost pins, and its gained pins are  via3, met5 and via4;
     change does not need (trial A: met4 and via3).            joined by branches on met1 to met3.             wire compare's masks
M3   Special wiring has no non-default rule, so new  medium    Blockages around the held clock wires keep      the write step's non-
     wires crept inside the clock nets' spacing                the rule's spacing in the scratch session.      default spacing summary
     (trial A: 84 places).                                                                                     (0 places)
M4   A gained pin under a base net's remaining       medium    The route stops on a pin without access; the    route step (no access
     wiring has no router access (trial B: the                 second nand with both inputs joined inverts in  is an error), check-
     second inverter under the tie net's met1).                place of the second inverter.                   spares with the used list
M5   The spare flip-flop resets asynchronously on    medium    The RTL names ``stall_hold`` with an            equiv on the ECO netlist,
     ``rst_sync_n`` while ``CTRL`` bits [1:0] reset            asynchronous reset, the interface text gives    mutants no_reset and
     synchronously, so an RTL that kept the                    its clearing edge, and the bench checks the     ahb_reset_net; the
     synchronous reset could not be proved equal               value after each reset; the edge itself is      clearing edge is not
     to the layout.                                            not visible at the ports.                       tested (README, section
                                                                                                               3)
===  ==============================================  ========  ==============================================  ========================

9 100 MHz grade review
======================

The request for the 100 MHz grade was read against the constraints, the
sign-off configurations, the bench, the flow settings and the records of
releases 1.6 and 1.7, and the bench of release 1.7 was run at 10 ns. The
configuration, constraints, bench and plans come first, and the bench is
locked before the grade's layout work starts. G3 and G6 are answered by
that first step (runs 037 to 039), and G1 by release 1.8, which folds
the stall count hold into ``rtl/`` and ``tb/``. G2, G4 and G5 are
answered by the grade's layout work, and the column below names the
check or run that will answer each.

===  ==============================================  ========  ==============================================  ========================
ID   Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ========================
G1   Once ``rtl/`` and ``tb/`` hold the stall count  high      The commit that folds the change rebases the    CI of release 1.8 on
     hold, the ECO level's patches no longer apply             recstall mutants on the folded line, makes the  both grades: lock,
     to the folded files, the recstall mutants miss            hold mutants faults of both levels, and takes   design, bench,
     the rewritten ``stall_enable`` line, and the              the stallhold level out of CI, which then runs  coverage, mutants,
     hold mutants are still built from the ECO's               lock, design, bench, coverage, mutants, faults  faults and ``--early``
     sources.                                                  and ``--early`` of both grades.                 (runs 040 to 042)
G2   Port budgets set against the models' clock to   high      The budget takes the sign-off figures, which    open: the grade's
     output count the 3.9 to 4.4 ns of insertion               count from the mean clock arrival, adds         budget against its
     delay twice, and ``rec_ready`` in (-0.106 ns              ``rec_ready`` in and trace in, and the clock    first placement and
     at 10 ns) was left out.                                   plan aims at cycle 3's skew, the derate on the  clock-tree trial
                                                               insertion delay and the port registers' place
                                                               against the mean arrival (specification,
                                                               section 15).
G3   One SDC fixes ``clk_core`` at 13.333 ns and     high      The constraints take the period and its bounds  ``signoff run`` of
     bounds the bridge and ``rst_n`` at that                   from ``CLK_CORE_PERIOD``, a variable of each    ``tdec100`` (lock,
     period, so either grade is timed at the                   configuration's mode ``func``, which the build  design, bench) in CI;
     other's period, and one design file keeps                 reads too; ``tdec100`` has its own design file  release 1.6's layout
     the bench and the power run at 13.333 ns.                 at 10.0 ns, and a check holds the two grades'   digest reproduced (run
                                                               files alike but for the period.                 039); check-grades and
                                                                                                               its bad inputs
G4   Routing a layout that only nearly meets its     high      The flow routes only a layout whose every       open: each trial's
     stage margins ends about 1.6 ns short once                ``func`` endpoint meets its stage's margin,     endpoints against the
     routed (release 1.6 drifted 1.604 and                     and the cell plan stands with the budget        margins at placement
     1.190 ns), and repair to 2.30 ns at 10 ns is              before the first trial (specification,          and after the tree, and
     where the cells go, with about 120 in hand.               section 15).                                    the placed count
                                                                                                               against the plan
G5   A new trunk moves the ``hclk`` hold margin of   medium    The clock plan gives ``hclk``'s root delay      open: mode ``shift``
     the bridge in mode ``shift`` and placement's              against the new ``clk_core`` arrival, and the   hold on the bridge
     planned arrivals (4.40 and 4.39 ns) and gate              planned arrivals and gate leads are measured    paths, planned against
     leads, which rest on the present trunk.                   again on the new trunk before the margins are   measured arrivals of
                                                               judged (specification, section 15).             the first trial
G6   At 10 ns every run of release 1.7's bench       high      Every clock-dependent expectation is derived    the bench of both levels
     fails on the register transfer check (6 edges             from both periods by one rule of the            at both periods, the
     where it expects exactly 7), while a 10 ns                specification, and stays as it was at           derived figures against
     core ends the transfer at the sixth or                    13.333 ns; the bench is locked after that.      release 1.6's
     seventh edge by the specification's own                                                                   constants, the mutants
     table.                                                                                                    at both periods (run
                                                                                                               037)
===  ==============================================  ========  ==============================================  ========================
