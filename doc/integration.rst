.. ====================================================================
.. integration.rst    hand-off views and chip integration of tdec
.. ====================================================================

======================
tdec integration notes
======================

1 Design
========

``tdec`` is handed over as one hardened block on the sky130hd cells of
the sky130A PDK. It contains eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros and about 24,000 placed cells, has one supply pair at 1.80 V and
two clocks, ``clk_core`` (75 MHz) and ``hclk`` (50 MHz). Its ports and
their behaviour are defined in the tdec interface description. The chip
sees the block only through the views of section 2.

Each table below names the source of its figures. The figures come from
the release 1.1 layout, the final stage of commit 2821a4e, on which the
sign-off command gave SIGNOFF PASS in run 014. The views were made from
that layout by ``make views``, and their figures by ``make check-views``
and ``make view-figures``. Figures that were not measured again on the
release 1.1 layout are marked as such.

2 Views
=======

2.1 Files
---------

``make views`` writes the views into ``build/views`` from the signed-off
layout. They are listed below with their use at the chip.

==================================  ==============================================  =====================================
File                                Contents                                        Use at the chip
==================================  ==============================================  =====================================
``tdec.gds``                        merged layout, pins on the pin and drawing      GDS merge, DRC and LVS
                                    datatypes
``tdec.lef``                        abstract: outline, pins, obstructions           floorplan, grid and routing
``tdec.v``                          routed netlist without supply pins and          flat timing of the block with the
                                    without tap, fill and decap cells               parasitics and the SDC
``tdec_pwr.v``                      routed netlist of every cell with its supply    LVS of the chip
                                    pins (``VPWR``, ``VGND``, ``VPB``, ``VNB``,
                                    and ``vccd1``, ``vssd1`` on the macros), and
                                    the ports ``VDD`` and ``VSS``
``tdec_min.spef``, ``_nom``,        parasitics of each extraction corner            flat timing of the block
``_max``
``tdec_func_CORNER.lib``            timing model of mode ``func``, one a corner     chip timing with the block as a cell
``tdec_shift_CORNER.lib``           timing model of mode ``shift``, one a corner    chip timing in scan shift
``tdec_func.sdc``,                  the block's constraints of each mode, stand     flat timing of the block
``tdec_shift.sdc``                  alone
==================================  ==============================================  =====================================

The corners pair a cell library with a set of the PDK's extraction
rules, as listed below. The macros have a typical view only, which
serves at every corner (section 9).

=======  ==================  ===========  ===============
Corner   Cell library        Extraction   Parasitics
=======  ==================  ===========  ===============
slow     ``ss_100C_1v60``    max          ``tdec_max``
typical  ``tt_025C_1v80``    nominal      ``tdec_nom``
fast     ``ff_n40C_1v95``    min          ``tdec_min``
=======  ==================  ===========  ===============

2.2 How the views are made
--------------------------

The abstract blocks li1 and met1 to met4 over the whole outline, because
the block's signal wiring and grid fill them. On met5 it holds the
supply straps as the pins ``VDD`` and ``VSS``, and it blocks met5 only
where the block has other metal there, which is nowhere today.

Each timing model is written in a session of its own with one corner's
cell library and parasitics. A session holding several corners would
give every model the slow corner's clock-to-output delays, which hides
hold failures at the chip. The models are written from the hand-off
constraints without ``set_driving_cell``, because the driving cell of a
clock port would otherwise be counted into every arc. Path exceptions
with ``-to`` or ``-through`` are left out of the models, so a model can be
tighter than the block's own timing.

The hand-off SDC copies inline the project's constraints and resolve the
port budgets to plain SDC (section 5.1). They read in a plain OpenSTA
session with ``tdec.v``, the cell and macro Liberty and the parasitics.

2.3 Checks
----------

``make check-views`` runs a short check on each view, and
``make check-views-fail`` runs each on its bad input in
``tests/cases/views``, where it must fail. The checks are listed below.

=========  ==============================================================  ===============================
View       Checked                                                         Bad input
=========  ==============================================================  ===============================
GDS        one top cell ``tdec``, every placed master defined with a       another top cell, an undefined
           layout, a label and a pin shape on every pin of the abstract,   cell, no labels, a short
           extent and outline equal to the die                             outline
netlists   ports equal the abstract's pins, every supply pin of every      one supply pin left open
           instance on its supply, cell counts equal the layout's
SPEF       design name, every connected net annotated, total               another design, one net
           capacitance rising from min to nom to max
LEF        a supply pin over every met5 strap of its net, no met5          met5 blocked over the whole
           obstruction over free met5 or over a pin, signal pins equal     outline
           the ports
Liberty    reads in OpenSTA without a warning, every port present,         a model with four ports
           every arc finite and inside its clock's period,
           clock-to-output falling from the slow corner to the fast
SDC        nothing sourced, no warning in OpenSTA with the netlist,        an SDC that sources the budget
           cell Liberty and parasitics, every clock propagated and on      procedures from a file outside
           every register, every port constrained, at every corner         the hand-off
=========  ==============================================================  ===============================

The plain OpenSTA session of the SDC check reports the worst slack of
each mode and corner, listed below (views of the release 1.1 layout, run
014). ``make view-figures`` prints the latency, period and arc figures
of sections 4 and 5 from the timing models.

=====  =======  ============  ==========
Mode   Corner   Setup slack   Hold slack
=====  =======  ============  ==========
func   slow     +2.425 ns     +0.338 ns
func   typical  +4.198 ns     +0.182 ns
func   fast     +4.859 ns     +0.095 ns
shift  slow     +21.008 ns    +0.338 ns
shift  typical  +22.532 ns    +0.182 ns
shift  fast     +23.192 ns    +0.093 ns
=====  =======  ============  ==========

3 Outline and pins
==================

The outline is 4,819.42 um by 1,204.96 um with its origin at the lower
left corner. From release 1.4 the pins follow the block's pin plan
(tdec specification, section 9.4), which is the interface that the
capture block, the host buffer block and the chip's AHB-Lite fabric
route to. Each span below lists its pins in order of rising coordinate
along its edge, with the centres of its first and last pins from the
block origin. No pin lies on the east edge. A met3 pin is 0.8 um deep
and 0.3 um wide, and a met2 pin 0.14 um wide and 0.485 um deep. Every
centre lies on a track of its layer: met3 at 0.34 um plus a multiple of
0.68 um, met2 at 0.23 um plus a multiple of 0.46 um.

========  ======  =============================================================  =====  =====================
Span      Edge    Pins, in order                                                 Layer  Centres (um)
========  ======  =============================================================  =====  =====================
scan      west    ``scan_mode``, ``scan_en``, then ``scan_out[i]``,              met3   y 518.50 to 587.86
                  ``scan_in[i]`` for i from 7 down to 0, 4.08 um apart
reset     west    ``rst_n``                                                      met3   y 591.94
core      west    ``clk_core``, 11 free tracks on each side                      met3   y 600.10
host      west    ``hresetn``, ``hsel``, ``htrans[0]``, ``htrans[1]``,           met3   y 608.26 to 649.06
                  ``hwrite``, ``hsize[0]`` to ``[2]``, ``hready``,
                  ``hreadyout``, ``hresp``, 4.08 um apart
address   west    ``haddr[0]`` to ``haddr[15]``, 4.08 um apart                   met3   y 653.14 to 714.34
bus       west    ``hclk``, 11 free tracks on each side                          met3   y 722.50
write     west    ``hwdata[0]`` to ``hwdata[31]``, 4.08 um apart                 met3   y 730.66 to 857.14
read      west    ``hrdata[0]`` to ``hrdata[31]``, 4.08 um apart                 met3   y 861.22 to 987.70
trace0    south   ``trc0_valid``, ``trc0_sync``, ``trc0_ready``,                 met2   x 1,809.41 to 1,950.17
                  ``trc0_data[0]`` to ``[31]``, 4.14 um apart
trace1    south   ``trc1_valid``, ``trc1_sync``, ``trc1_ready``,                 met2   x 3,122.71 to 3,263.47
                  ``trc1_data[0]`` to ``[31]``, 4.14 um apart
record    north   ``rec_data[0]`` to ``[39]``, ``rec_valid``, ``rec_ready``,     met2   x 1,781.81 to 2,117.15
                  ``rec_data[40]`` to ``[79]``, 4.14 um apart
========  ======  =============================================================  =====  =====================

A neighbour that routes a bus to the block keeps its bits in this order,
so that no bus crosses itself at the boundary. No chip signal should run
on the met3 tracks beside ``clk_core`` and ``hclk`` at the west edge,
which the block keeps free over the 8.16 um to its nearest signal pins.
Every signal pin moved against releases 1.1 and 1.3, which had the same
pins (section 13).

The chip must route no signal over the block on met1 to met4. met5
between the supply straps is free, but a chip signal there would couple
into the block's met4 wiring, which the block's timing does not include,
so it is kept for the chip grid.

4 Clocks
========

4.1 Modes
---------

Both clocks enter on the west edge and each drives its own tree. Their
relation in each mode is given below.

=======  ============  ============  ==================================================
Mode     ``clk_core``  ``hclk``      Relation
=======  ============  ============  ==================================================
func     13.333 ns     20 ns         asynchronous, with the register bridge's paths
                                     bounded at one period of the receiving clock
shift    50 ns         50 ns         driven in phase by the tester, timed as
                                     synchronous
=======  ============  ============  ==================================================

The setup uncertainty is 0.4 ns on ``clk_core`` and 0.6 ns on ``hclk``,
and the hold uncertainty 0.05 ns on both. The chip's own skew to the two
ports in mode ``shift`` must stay well inside the 25 ns half period that
the lockup latch gives (section 7).

4.2 Latency and minimum period
------------------------------

The latencies from each clock port to the block's registers are read
from the timing models at zero input transition, for the rising edge.
They are listed below with the models' minimum periods, which are the
same in both modes (views of the release 1.1 layout, run 014).

=======  ============  =============  ============  ==============
Corner   Clock         Early latency  Late latency  Minimum period
=======  ============  =============  ============  ==============
slow     ``clk_core``  4.045 ns       4.634 ns      10.909 ns
slow     ``hclk``      4.152 ns       4.271 ns      4.462 ns
typical  ``clk_core``  2.243 ns       2.542 ns      5.814 ns
typical  ``hclk``      2.221 ns       2.301 ns      2.493 ns
fast     ``clk_core``  1.499 ns       1.668 ns      4.227 ns
fast     ``hclk``      1.462 ns       1.519 ns      1.714 ns
=======  ============  =============  ============  ==============

The chip's tree must deliver each clock to the block's port earlier, by
the block's latency at that corner, than to the chip registers that
exchange data with the block. The port budgets of section 5 assume this
balance.

5 Port timing
=============

5.1 Budgets
-----------

Each budget is the time that the chip spends outside the block, counted
from the mean clock arrival at the block's registers. The block spends
the rest of the period, less the setup uncertainty. Every input is
driven by a ``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF. The
budgets of each mode are given below. Every ``-min`` delay is 0.

======================================  =====  ==========  ======  ============
Ports                                   Mode   Clock       Period  Chip's share
======================================  =====  ==========  ======  ============
``trc0_*``, ``trc1_*``                  func   clk_core    13.333  5.3 ns
``rec_*``                               func   clk_core    13.333  6.0 ns
``hresetn``, ``hsel`` to ``hrdata``     func   hclk        20.0    10.0 ns
``scan_in[0]``                          func   hclk        20.0    10.0 ns
other ``scan_*``                        func   clk_core    13.333  10.0 ns
``rst_n``                               func   none        --      none
``hresetn``, ``hsel`` to ``hrdata``     shift  hclk        50.0    10.0 ns
every other port                        shift  clk_core    50.0    10.0 ns
======================================  =====  ==========  ======  ============

``rst_n`` is asynchronous in mode ``func``. It has no budget and is
bounded inside the block at one ``clk_core`` period.

The project's own constraints find the mean arrival while they are read.
The hand-off SDC resolves it. Each budget there is set with
``-reference_pin`` on the clock pin of the register whose arrival is
nearest the mean of its clock at every corner, and a comment in the file
gives the mean arrivals below and names that pin (views of the release 1.1
layout, run 014). They count from the clock edge at the source, through
the ``buf_2`` that drives the port and with the on-chip-variation
derates, which the models' latencies of section 4.2 leave out. The
reference pins are found again whenever the views are made.

=======  ============  ============  ============
Corner   Extraction    ``clk_core``  ``hclk``
=======  ============  ============  ============
slow     max           4.484 ns      4.299 ns
typical  nominal       2.476 ns      2.311 ns
fast     min           1.648 ns      1.527 ns
=======  ============  ============  ============

5.2 Arcs of the timing models
-----------------------------

The arcs below are read from the models of mode ``func`` at zero clock
transition and a 20 fF load, and are referred to the clock edge at the
block's port, so they contain the latency of section 4.2. A setup or
hold value is the worst over the group and both data edges, and a
clock-to-output value is the range over the group and both edges
(views of the release 1.1 layout, run 014).

=============================  ================  ==================  ==================  ==================
Ports                          Arc               Slow                Typical             Fast
=============================  ================  ==================  ==================  ==================
``trcN_data``, ``_valid``,     setup             -0.671 ns           -0.628 ns           -0.508 ns
``_sync``
``trcN_data``, ``_valid``,     hold              3.478 ns            1.977 ns            1.328 ns
``_sync``
``trcN_ready``                 clock-to-output   5.670 to 5.825 ns   3.067 to 3.159 ns   2.025 to 2.077 ns
``rec_ready``                  setup             -0.741 ns           -0.474 ns           -0.367 ns
``rec_ready``                  hold              3.479 ns            1.961 ns            1.317 ns
``rec_valid``, ``rec_data``    clock-to-output   5.287 to 6.421 ns   2.904 to 3.490 ns   1.927 to 2.300 ns
AHB-Lite inputs                setup             -1.098 ns           -0.683 ns           -0.426 ns
AHB-Lite inputs                hold              3.698 ns            1.954 ns            1.302 ns
AHB-Lite outputs               clock-to-output   5.416 to 5.686 ns   2.872 to 3.010 ns   1.887 to 1.980 ns
=============================  ================  ==================  ==================  ==================

The hold values are large because the data reach the registers well
before the clock does. With the chip's tree balanced as in section 4.2,
they are met by the chip's own clock-to-output delay.

In mode ``shift`` the same arcs hold, and the scan ports add those below
(views of the release 1.1 layout, run 014). A ``scan_in`` value is the worst
over both clocks. ``scan_out`` is held low in mode ``func`` and has no
arc there. The models of mode ``func`` carry the same ``scan_in`` arcs as
those of mode ``shift``, because the model writer leaves out the
exception that takes the scan data out of timing (section 7), and a
chip that times mode ``func`` from the models must set them aside.

=============================  ================  ==================  ==================  ==================
Ports                          Arc               Slow                Typical             Fast
=============================  ================  ==================  ==================  ==================
``scan_in``                    setup             -2.042 ns           -1.125 ns           -0.769 ns
``scan_in``                    hold              3.269 ns            1.823 ns            1.215 ns
``scan_out``                   clock-to-output   5.605 to 5.882 ns   2.983 to 3.136 ns   1.948 to 2.047 ns
``rst_n``                      setup             6.763 ns            3.428 ns            2.021 ns
``rst_n``                      hold              3.213 ns            1.700 ns            1.126 ns
=============================  ================  ==================  ==================  ==================

6 Resets
========

Both resets are active low. Their behaviour and minimum lengths, from
the tdec interface description, section 10, are given below.

===========  ======================  ===========================  ==================
Reset        Asserted                Released                     Minimum length
===========  ======================  ===========================  ==================
``rst_n``    asynchronously          through a two-flop           40 ns
                                     synchronizer into
                                     ``clk_core``
``hresetn``  asynchronously          on an ``hclk`` rising edge   one ``hclk`` period
===========  ======================  ===========================  ==================

``rst_n`` must be held for two ``hclk`` periods, which is also three
``clk_core`` periods, with both clocks running, so that the synchronizers
of both clocks see it. While it is low, ``trc0_ready``, ``trc1_ready``
and ``rec_valid`` are low and every AHB-Lite transfer gets an ERROR
response. It resets every register, and the image contents are kept.
After it rises, the first transfers get ERROR by the rule of the
interface description, section 7.3, and later ones are served.

``hresetn`` resets only the AHB-Lite slave, and the channels keep
running. The system must release it on an ``hclk`` rising edge, because
it is timed as an AHB-Lite input with the budget of section 5.1. Both
resets may be low together, and each is then released as if alone, in
either order. The slave keeps sampling ``rst_n`` while ``hresetn`` is
low, so the rule above counts from the ``rst_n`` rise whichever reset
rises first.
Whenever ``scan_mode`` is high, in shift and in capture, both must be
held high (section 7).

7 Scan
======

Every flip-flop is in one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``. The chains and the shift are given below (views of the
release 1.1 layout, run 014).

==============================  ===================================================
Item                            Value
==============================  ===================================================
chains                          8, 5,854 flip-flops, 731 to 732 in each, from the
                                flip-flop nearest ``scan_in[i]`` to the one nearest
                                ``scan_out[i]``
lockup latches                  1, ``sky130_fd_sc_hd__dlxtn_2``, in the one chain
                                that starts with the ``hclk`` flip-flops and passes
                                to the ``clk_core`` tree
shift enable                    ``scan_en`` high, through a buffer tree to every
                                scan flip-flop and clock gate
test mode                       ``scan_mode`` high, bypasses the core reset
                                synchronizer so that ``rst_n`` reaches the registers
shift rate                      20 MHz on both clock ports, in phase
chain load                      732 cycles, 36.6 us
==============================  ===================================================

The latch is transparent while ``hclk`` is low, so it holds the last
``hclk`` bit for half a period (25 ns at 20 MHz).

The test protocol holds ``rst_n`` and ``hresetn`` high for as long as
``scan_mode`` is high, through every shift and every capture. With
``scan_mode`` high a low ``rst_n`` bypasses the synchronizer and clears
the chains at once, and the block's constraints of mode ``shift`` set
both resets to 1, so no reset edge is timed in that mode. The core
reset is left to patterns with ``scan_mode`` low.

In functional
operation the chip must hold ``scan_en`` and ``scan_mode`` low, and
``scan_out`` is then low.

The constraints of mode ``func`` take the scan data out of timing. No path into the SCD input of a scan flip-flop is timed
from its own clock, and no path from a ``scan_in`` port is timed, so a
chip that times the block in mode ``func`` sees no scan shift path. Only
the hop from the ``hclk`` flip-flops to the ``clk_core`` flip-flops of
chain 0, through the lockup latch, stays under the crossing bound. This
holds only if the chip keeps ``scan_en`` low whenever the block runs at
its functional clocks, and changes it only with both clocks at the
shift rate. A chip that drives ``scan_en`` from its own logic must hold
that logic to this, and its own constraints of mode ``func`` must set
``scan_en`` to 0 by case analysis, as the block's do. Scan shift is
timed in mode ``shift`` alone, at 20 MHz. The ``scan_in`` ports keep a
10 ns budget in mode ``func`` (``scan_in[0]`` counts from ``hclk``, the
others from ``clk_core``), although nothing inside the block is timed
from them.

8 Power grid
============

8.1 Straps
----------

The block's grid has met1 rails under the cell rows, vertical met4
straps and horizontal met5 straps. The supply pins ``VDD`` and ``VSS``
are the met5 straps, listed below with their lower edges from the block
origin (views of the release 1.1 layout, run 014). The straps of the two
nets alternate every 13.6 um, so each net has a pitch of 27.2 um.

=======  ==========  ======  ======  ===================================  ==================
Net      Straps      Width   Pitch   Lower edges, y (um)                  Extent, x (um)
=======  ==========  ======  ======  ===================================  ==================
``VDD``  44          3.2 um  27.2    17.44 + 27.2 k, k = 0 to 43          5.52 to 4,813.90
``VSS``  43          3.2 um  27.2    31.04 + 27.2 k, k = 0 to 42          5.52 to 4,813.90
``VSS``  4           3.2 um  --      6.90 and 1,179.90, over each macro   276.72 to 1,747.12
                                     cluster                              and 3,323.12 to
                                                                          4,813.90
=======  ==========  ======  ======  ===================================  ==================

The macro supplies ``vccd1`` and ``vssd1`` are joined to ``VDD`` and
``VSS`` inside the block through each macro's met4 ring. The met4
straps (1.6 um wide, 54.4 um pitch) are internal and blocked.

8.2 Tie to the chip grid
------------------------

met5 is the top metal, so the chip grid joins the block on met5 itself.
The chip's met5 straps are given the same width, pitch and phase, and
the block is placed so that its straps continue chip straps of the same
net. The abstract leaves met5 open over the whole outline apart from the
pins, so each chip strap can run on across the block or end on the
block's strap at the west or east edge.

The static drop inside the block is held to 3% of the supply on each
rail (54 mV at 1.80 V), counting 6 mW for each macro. The block draws
about 40 mA on each rail at 75 MHz (71.2 mW in run 014, estimate). The
drop is measured from the met5 pins with every strap fed, and the chip
grid's own drop to the pins is outside this budget, so the chip grid
must reach every strap.

The figures are below and rest on the typical-only macro view. The drop
with every strap fed is the sign-off command's figure in run 014 on the
release 1.1 layout. The drop with each strap fed only at its two ends was
taken at placement in the same build of commit 2821a4e.

==========================================  ======  ======
Case                                        VDD     VSS
==========================================  ======  ======
every met5 strap fed                        0.03%   0.03%
each strap fed only at its two ends         0.45%   0.36%
==========================================  ======  ======

9 Estimates
===========

The macros have a typical view only (1.80 V, 25 C), which is used at
every corner with a derate of 0.90 on early and 1.10 on late delays.
The figures below rest on it and are estimates. The slack figures come
from a plain OpenSTA session in mode ``func`` on the views of the
release 1.0 layout (run 009), with the hand-off SDC and the parasitics of
each corner, and were not measured again on the release 1.1 layout,
whose setup slack is 1.7 ns larger at the slow corner (run 014). The macro power is the value that the flow and the sign-off
configuration set for the static drop.

=============================================  ======================
Figure                                         Value
=============================================  ======================
setup slack through the macro read data        +2.20 ns, slow corner
setup slack at the macro address pins          +1.64 ns, slow corner
hold slack at the macro input pins             +0.20 ns, fast corner
power of each macro in the static drop         6 mW
=============================================  ======================

The minimum periods of section 4.2 are set by paths without a macro, and
the port arcs of section 5.2 pass through no macro. The latencies count
the macro clock pins only as loads of the tree.

10 Open items
=============

No check of release 1.1 or of release 1.2.1 is open (runs 014 and 020).
Release 1.2 had two open items of the project's own checks on its ECO
layout, the capacitance table's met4 value against a refit (0.0060
fF/um, 0.005 allowed) and one endpoint's drift past the route margin
(+0.618 ns against 0.600 ns, no escape, run 017); release 1.2.1 makes the
same change and passes both. The weaknesses below are known
(release 1.1 layout, run 014).

==================================  ======================================================  ============
Item                                Figure                                                  Source
==================================  ======================================================  ============
per-layer RC, fast corner           37 of the 1,000 worst ``clk_core`` paths beyond 5%      run 014
                                    (worst +10.41%, short trace input paths); the slow
                                    corner, which has the target, has none
skew within ``clk_core``            0.665 ns against 0.7 ns at the slow corner              run 014
short core reset                    one mutant alive, the lost reset of a walker error      block
                                    flag, which only a ``rst_n`` shorter than 40 ns shows   README,
                                                                                            section 3
macro timing view                   typical only, every figure of section 9 an estimate     section 9
timing models                       exceptions with ``-to`` or ``-through`` left out, so    section 2.2
                                    the models may be tighter than the block, and the
                                    models of mode ``func`` keep the ``scan_in`` arcs
met5 supply join                    the chip-level join of the block's met5 supply pins     block
                                    has not been tried                                      README,
                                                                                            section 3
==================================  ======================================================  ============

The surviving mutant makes a difference only with a shorter core reset,
so the chip must hold ``rst_n`` low for at least 40 ns.

11 Releases 1.2 and 1.2.1
=========================

Releases 1.2 and 1.2.1 are the recstall ECO on the release 1.1 layout
(tdec ECO recstall), and have the same function. Release 1.2.1 makes the
change as the smallest change and replaces release 1.2 for integration.
``make eco-signoff`` builds it and ``make eco-views`` writes its views
into ``build/eco/recstall/views``, under the same names as those of
section 2. What changes for the chip is given below (run 020).

* Register map: 0x403C names ``RECSTALL``, the record link stall
  counter, and gets an OKAY response (tdec interface description,
  sections 7.3, 8 and 8.1). 0x4040 and above are still not mapped.
* Outline, pins and abstract are unchanged. The release 1.2.1 LEF equals
  release 1.1's statement by statement, as ``make eco-check-views``
  checks, and the GDS keeps every pin shape.
* Scan chains grow to 731 to 738 flip-flops (731 to 732 before) and
  keep their ports.
* The timing models hold the same arcs as release 1.1's in every mode
  and corner (393 in mode ``func``, 403 in mode ``shift``). Every arc
  was compared with release 1.1's (section 5.2 and 4.2), port by port,
  at every corner of both modes: the arcs below moved by more than
  21 ps, the ``scan_out[4]`` clock-to-output of mode ``shift`` at the
  slow corner by 21 ps, and every other arc by 20 ps or less.

=============================  ================  ===================  ===================
Ports                          Arc, slow corner  Release 1.1          Release 1.2.1
=============================  ================  ===================  ===================
``haddr[5:2]``                 setup             -1.716 to -1.768 ns  -2.541 to -2.743 ns
``haddr[5:2]``                 hold              3.520 to 3.609 ns    3.418 to 3.493 ns
``haddr[13:6]``                setup             up to -1.098 ns      up to -1.232 ns
``rec_ready``                  hold              3.479 ns             3.626 ns
``rst_n``, mode ``shift``      setup             6.763 ns             6.798 ns
``clk_core``                   minimum period    10.909 ns            11.980 ns
=============================  ================  ===================  ===================

The same ports move at the typical and fast corners in the same
direction and by less: ``haddr[5:2]`` setup by up to 0.441 and 0.227 ns,
``rec_ready`` hold by 0.074 and 0.038 ns, and the ``clk_core`` minimum
period by 24 and 22 ps. The slave's decode lost its offset-0xF term, so
``haddr[5:2]`` now reach only the address registers, and the other
address bits pass one gate of two inputs where there were three: the
AHB-Lite inputs keep their release 1.1 budgets with more room. Their
worst setup arc over the group is -1.232 ns (-1.098 ns in release 1.1,
-0.161 ns in release 1.2), and the AHB-Lite outputs moved by 3 ps or
less. ``rec_ready`` reaches ``record_stall`` beside the record arbiter,
so its hold arc grows by 0.147 ns, and its setup arc moves by 25 ps
(-0.741 to -0.716 ns). The counter's 32-bit increment is the block's
slowest register-to-register path at the slow corner, which sets the
``clk_core`` minimum period at 11.980 ns against the 13.333 ns clock.
``hclk``'s minimum period stays at 4.463 ns (6.109 ns in release 1.2).

Release 1.1's models of mode ``func`` already hold a ``rst_n`` setup arc
(-1.608 ns slow, into the slave's core-reset synchronizer), which
release 1.2.1 keeps at -1.619 ns. Release 1.2's notes listed it as new
in release 1.2, which was wrong: release 1.2 had the same arcs as
release 1.1, with that one at -1.646 ns. No release adds a ``rst_n``
arc to mode ``func``.

12 Release 1.3
==============

Release 1.3 is the block laid out anew with ``RECSTALL`` in the RTL and
spare cells placed by the flow (tdec specification, sections 12.4 and
13). It has the function and register map of release 1.2.1. ``make
signoff`` builds it and ``make views`` writes its views into
``build/views``, under the names of section 2. What changes for the chip
against releases 1.1 and 1.2.1 is given below (run 023).

* Outline, pins, macro places and power grid are those of release 1.1.
  The floorplan draws every pin shape where the release 1.1 layout has
  it. The release 1.3 LEF equals release 1.1's in every statement but
  the antenna figures (2,245 statements): the pins, layers, obstructions
  and macro size are the same. The antenna figures of 230 of the 263
  pins differ, since they follow the wires that reach each pin on the
  new routing; ``runs/excerpts/023_lef_antenna_changes.txt`` lists them
  pin by pin.
* Scan chains hold 745 to 746 flip-flops (731 to 738 before), the 78
  spare flip-flops included, and keep their ports. The ``hclk`` spare
  flip-flops stand at the head of chain 0, before its lockup latch.
* The timing models hold the same arcs as release 1.2.1's at every
  corner of both modes, and 1,361 of the 1,584 port figures moved by
  more than 20 ps, since every stage of the layout was run again.
  ``runs/excerpts/023_model_changes.txt`` lists each of them, largest
  first, as ``make model-changes`` wrote it from the built views against
  release 1.2.1's figures. The target now sets a layout against release
  1.3's figures (``runs/excerpts/024_port_figures.txt``). The groups are
  summarized below at the slow corner of mode ``func``, as the worst
  figure of the group in each release.

================================  ===============  ===================  ===================
Ports                             Arc              Release 1.2.1        Release 1.3
================================  ===============  ===================  ===================
``trc0_data``, valid, sync        setup, hold      -0.878, 3.481 ns     -1.256, 3.667 ns
``trc1_data``, valid, sync        setup, hold      -0.673, 3.448 ns     -0.784, 3.288 ns
``trc0_ready``, ``trc1_ready``    clock-to-output  5.828 ns             5.932 ns
``rec_ready``                     setup, hold      -0.716, 3.626 ns     -0.643, 3.332 ns
``rec_valid``, ``rec_data``       clock-to-output  6.423 ns             6.999 ns
AHB-Lite inputs                   setup, hold      -1.232, 3.700 ns     -0.473, 3.666 ns
AHB-Lite outputs                  clock-to-output  5.686 ns             5.621 ns
scan inputs                       setup, hold      -2.043, 3.288 ns     -1.977, 3.266 ns
``rst_n``                         setup            -1.619 ns            -1.856 ns
``clk_core``                      minimum period   11.980 ns            10.823 ns
``hclk``                          minimum period   4.463 ns             5.616 ns
================================  ===============  ===================  ===================

Single ports moved further inside their groups: ``haddr[15]`` setup by
1.311 ns (-1.849 to -0.538 ns), ``trc1_sync`` by 1.152 ns and
``rec_data[79]`` clock-to-output by 0.837 ns at the slow corner. Every
arc still meets its port budget, as the sign-off command's slack check
shows at every corner and mode (run 023).
The typical and fast corners move the same ways and by about half and a
third as much. The counter's increment has +3.581 ns of slack in release 1.3, so it no
longer sets the ``clk_core`` minimum period, which falls to 10.823 ns at
the slow corner (5.688 ns typical, 4.137 ns fast). The
``clk_core`` latency of the models is 4.175 to 4.622 ns at the slow
corner (4.047 to 4.636 ns in release 1.2.1), and a top that balances to
it takes the new figures.

13 Release 1.4
==============

Release 1.4 is the block of release 1.3 with designed pins (tdec
specification, sections 9.4 and 9.7): the pin plan of section 3, and
each data port's first logic at its pin. It has the function, register
map, spare cells and scan chains of release 1.3. What changes for the
chip is given below (run 026).

* Every signal pin moved, none changed edge or layer, and the outline,
  supply pins and obstructions are those of release 1.3. The table
  below counts the moves by span along the edge;
  ``runs/excerpts/025_pin_changes.txt`` lists each pin with its old and
  new centre. The neighbours' routes to the block follow section 3.

========  =====  ============================================
Span      Pins   Largest move along the edge (um)
========  =====  ============================================
scan      18     -581.40 (``scan_in[0]``)
reset     1      +59.16 (``rst_n``)
core      1      +116.28 (``clk_core``)
host      11     -556.92 (``htrans[0]``)
address   16     -67.32 (``haddr[5]``)
bus       1      +46.92 (``hclk``)
write     32     +340.68 (``hwdata[29]``)
read      32     +291.72 (``hrdata[9]``)
trace0    35     -125.58 (``trc0_data[6]``)
trace1    35     +132.02 (``trc1_data[28]``)
record    82     -1,577.34 (``rec_data[0]``)
========  =====  ============================================

* The reason is the data flow: each span now lies over the logic that
  it serves, in bit order, and no signal pin stands within 8.16 um of a
  clock pin. The interface cells stand within 49.3 um of their pins
  with at most 173.0 um of routed net between them, where release 1.3
  had up to 1,397.8 um and 1,403.6 um.
* The timing models hold the same arcs as release 1.3's at every corner
  of both modes, and 1,538 of the 1,584 port figures moved by more than
  20 ps. ``runs/excerpts/026_model_changes.txt`` lists each of them,
  largest first, as ``make model-changes`` wrote it from the built views
  against release 1.3's figures (``runs/excerpts/024_port_figures.txt``).
  The output figures fell most: ``rec_data[79]``'s clock-to-output from
  6.694 to 6.999 ns to 4.932 to 5.073 ns at the slow corner of mode
  ``func``, since its register now drives the pin over 20.7 um.
* The ``clk_core`` minimum period of the models is 10.615 ns at the slow
  corner (5.690 ns typical, 4.268 ns fast; release 1.3: 10.823 ns). The
  ``clk_core`` latency of the models is 3.816 to 4.222 ns at the slow
  corner, and a top that balances to it takes the new figures.
* The abstract's pins are checked against the pin plan by the view
  check (``check-view-lef``), which passes on the release 1.4 LEF.

14 Release 1.5
==============

Release 1.5 is the block of release 1.4 laid out again with flow 3.2
(tdec specification, sections 5.2, 8.2, 10.3 and 10.6). It has the
function, register map, pins, spare cells and scan chains of release
1.4. What changes for the chip is given below (run 029).

* The test protocol holds ``rst_n`` and ``hresetn`` high whenever
  ``scan_mode`` is high, capture included (sections 6 and 7). The
  block's constraints of mode ``shift`` set both to 1, so the shift
  models have no arc on either port.
* The timing models lost six arcs against release 1.4, the setup and
  hold of ``rst_n`` and ``hresetn`` in mode ``shift`` at each corner,
  and gained none. 1,488 of the 1,584 port figures moved by more than
  20 ps. ``runs/excerpts/029_model_changes.txt`` lists each of them,
  largest first, as ``make model-changes`` wrote it from the built views
  against release 1.4's figures (``runs/excerpts/027_port_figures.txt``,
  from the clean build of commit 3e92fdb). The largest move is
  ``scan_in[0]``'s setup and hold at the slow corner, from -0.740 and
  1.678 ns to -2.827 and 3.622 ns, and ``rst_n``'s setup in mode
  ``func`` from -0.953 to -2.640 ns.
* The ``clk_core`` minimum period of the models is 11.218 ns at the slow
  corner (5.934 ns typical, 4.173 ns fast; release 1.4: 10.615 ns), and
  its latency 4.032 to 4.516 ns at the slow corner, which a top that
  balances to it takes up.
* The pins are those of the pin plan, and the view check
  (``check-view-lef``) passes on the release 1.5 LEF.
* Two of the project's own checks stay open on release 1.5 (block
  README, section 3): the stage margins, on which four ``din0``
  endpoints of channel 1 drift 0.671 ns from the route stage against
  0.60 ns with 6.9 ns of routed slack, and the per-layer RC, which the
  release layout passes but two other placement seeds miss by one path.
  Neither moves a figure of the views, which come from extraction.

The figures of release 1.5 that moved by more than 0.5 ns against
release 1.4 were traced to the paths inside the block (run 031, section
5). They ask the following of the chip.

===============================  ================================================================
Figures                          What the chip must allow
===============================  ================================================================
``scan_in[0]``, setup and hold   hold ``scan_in[0]`` stable 3.62 ns after the clock edge at the
in both modes                    slow corner (1.98 typical, 1.32 fast), about 2 ns longer than in
                                 release 1.4, whose route stage had padded the port with ten hold
                                 buffers; a scan source launched on the same edge with little
                                 delay needs delay of its own or the other edge
``rst_n`` setup in ``func``      nothing new: the deassertion may come up to 1.69 ns later at the
                                 slow corner, since nine hold buffers of release 1.4 are gone
``haddr[6]``, ``haddr[8]`` to    present these address bits 0.55 to 0.72 ns earlier, within the
``haddr[11]``, ``haddr[13]``     slave's input budget, since the address decode was mapped anew
``trc0_data[14]``, ``[16]``,     hold the data 0.5 ns longer after the clock edge (3.46 ns at the
``[28]``                         slow corner), with 0.24 to 0.56 ns more setup room
``scan_out[7]`` in ``shift``     capture ``scan_out[7]`` 0.7 ns later, which the 50 ns shift
                                 period takes
``clk_core`` minimum period      no shorter ``clk_core`` than 11.218 ns at the slow corner
===============================  ================================================================

15 Release 1.6
==============

Release 1.6 is the block of release 1.5 laid out again with flow 3.3
(tdec specification, sections 9.6, 10.6 and 10.7). It has the function,
register map, pins, spare plan, scan chains and reset protocol of
release 1.5. What changes for the chip is given below (run 032).

* The timing models lost and gained no arc against release 1.5. 1,323
  of the 1,584 port figures moved by more than 20 ps, none by more than
  0.62 ns. ``runs/excerpts/032_model_changes.txt`` lists each of them,
  largest first, as ``make model-changes`` wrote it from the built views
  against release 1.5's figures (``runs/excerpts/030_port_figures.txt``,
  from the clean build of commit ac458f3). The largest moves are
  ``trc0_data[29]`` at the slow corner, from setup -2.347 and hold 3.347
  ns to -1.727 and 3.193 ns (its farthest interface cell now stands 19.5
  um from its pin, against 96.0 um), and ``trc1_sync``, from -0.871 and
  3.226 ns to -1.346 and 3.121 ns. The trace source gives 0.62 ns less
  setup room on ``trc0_data[29]`` and 0.48 ns more on ``trc1_sync``, and
  every other figure moved by at most 0.33 ns. Only ``trc0_data[29]``
  moved by more than 0.5 ns.
* The ``clk_core`` minimum period of the models is 11.004 ns at the slow
  corner (5.832 ns typical, 4.067 ns fast; release 1.5: 11.218 ns), and
  its latency 3.938 to 4.422 ns at the slow corner (release 1.5: 4.032
  to 4.516 ns), which a top that balances to it takes up.
* The pins are those of the pin plan, and the view check
  (``check-view-lef``) passes on the release 1.6 LEF.
* One of the project's own checks stays open on release 1.6 (block
  README, section 3): the per-layer RC, which the release layout and
  seeds 3 and 4 pass and seed 2 misses by two paths. It moves no figure
  of the views, which come from extraction.

16 Release 1.7
==============

Release 1.7 is release 1.6's routed layout with the stall count hold,
``CTRL`` bit 2 (interface description, section 8.2), made in metal from
eight spare cells of the register bank (tdec ECO stallhold). Every
cell, place, pin and clock-tree wire is release 1.6's, and so are the
base layers. What changes for the chip is given below (run 035).

* The masks li1, mcon, met1, via, met2, via2 and met3 change; via3,
  met4, via4 and met5 do not, nor any layer below li1. The chip takes
  the new GDS and runs its DRC and LVS again on the changed layers.
  The block's wiring changed on 16 nets, all inside the register bank,
  and every other net's wiring is release 1.6's.
* The abstract equals release 1.6's in every statement, so the chip's
  floorplan, pin access and routing over the block stand.
* The timing models moved no arc by more than 20 ps against release
  1.6, and lost or added none, so the chip's timing stands; its
  sign-off runs again on the new models.
* Firmware that writes 1 to ``CTRL`` bit 2 now holds ``RECSTALL``. A
  write of all ones to ``CTRL``, which release 1.6 took as both channels
  enabled, now sets the hold too.
