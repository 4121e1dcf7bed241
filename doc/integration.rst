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
macros and about 22,000 placed cells, has one supply pair at 1.80 V and
two clocks, ``clk_core`` (75 MHz) and ``hclk`` (50 MHz). Its ports and
their behaviour are defined in the tdec interface description. The chip
sees the block only through the views below.

2 Views
=======

The views are made from the routed layout by ``make views`` and are
written to ``build/views``. They are listed below.

=========================  ==============================================
File                       Contents
=========================  ==============================================
``tdec.gds``               signed-off layout
``tdec.lef``               abstract: outline, pins, obstructions
``tdec.v``                 routed netlist, without supply pins and
                           without tap, fill and decap cells
``tdec_max.spef``          parasitics, max extraction rules
``tdec_nom.spef``          parasitics, nominal extraction rules
``tdec_min.spef``          parasitics, min extraction rules
``tdec_ss_100C_1v60.lib``  timing model, slow corner
``tdec_tt_025C_1v80.lib``  timing model, typical corner
``tdec_ff_n40C_1v95.lib``  timing model, fast corner
``tdec_func.sdc``          functional constraints
``tdec_shift.sdc``         scan shift constraints
=========================  ==============================================

The parasitics are extracted with the PDK's rules of each corner. Each
timing model is written in a session of its own with that corner's cell
library and parasitics, as paired below. A session holding several
corners would give every model the slow corner's clock-to-output delays,
which hides hold failures at the chip. The models are written from the
functional constraints without ``set_driving_cell``, because the driving
cell of a clock port would otherwise be counted into every arc.

============  ==================  ==============
Corner        Cell library        Parasitics
============  ==================  ==============
slow          ``ss_100C_1v60``    ``tdec_max``
typical       ``tt_025C_1v80``    ``tdec_nom``
fast          ``ff_n40C_1v95``    ``tdec_min``
============  ==================  ==============

The timing models cover mode ``func`` only. Scan shift is timed on the
netlist and parasitics with ``tdec_shift.sdc``. Both SDC files are
stand-alone copies of the block's constraints. Their port delays are
referred to the mean clock arrival at the block's registers.

``make views`` stops if the abstract's pins differ from the ports or lie
on other edges than the floorplan's, if a timing model lacks a port or
gives an implausible setup, hold or clock-to-output arc, or if a net
with a load has no parasitics.

3 Outline and pins
==================

The outline is 4,819.42 um by 1,204.96 um with its origin at the lower
left corner. The pins are placed as given below. Positions are pin
centres from the block origin. No pin lies on the east edge.

======  =======================================  ====  =====  ==================
Edge    Ports                                    Pins  Layer  Position (um)
======  =======================================  ====  =====  ==================
west    ``scan_*``                               18    met3   y 30.9 to 1,169.3
west    ``clk_core``                             1     met3   y 467.5
west    ``hclk``                                 1     met3   y 785.7
west    ``rst_n``                                1     met3   y 871.4
west    ``hresetn``, ``hsel`` to ``hrdata``      91    met3   y 475.7 to 1,173.3
south   ``trc0_*``                               35    met2   x 1,839.8 to 1,980.5
south   ``trc1_*``                               35    met2   x 3,114.9 to 3,255.6
north   ``rec_*``                                82    met2   x 1,740.4 to 3,359.1
======  =======================================  ====  =====  ==================

The block routes signals on met1 to met4 and carries its grid on met4 and
met5. The abstract obstructs met1 to met5 over the whole outline, so the
chip must route no signal over the block.

4 Supply
========

The supply pins ``VDD`` and ``VSS`` are the block's horizontal met5
straps, 3.2 um wide. The straps of the two nets alternate every 13.6 um,
so each net has a pitch of 27.2 um. The ``VDD`` straps lie at
y = 17.44 + 27.2 k um and the ``VSS`` straps at y = 31.04 + 27.2 k um
from the block origin, and they run from x = 5.52 um to 4,813.90 um.
Short ``VSS`` straps at y = 6.90 um and 1,179.90 um cross the macro
clusters. The macro supplies ``vccd1`` and ``vssd1`` are joined to
``VDD`` and ``VSS`` inside the block.

met5 is the top metal, so the chip grid joins the block on met5 itself.
The chip's met5 straps are given the same width, pitch and phase, and
the block is placed so that its straps coincide with chip straps of the
same net. Each chip strap then overlaps only pins of its own net as it
crosses the block.

5 Clocks
========

Both clocks enter on the west edge and each drives its own tree. They
are asynchronous to each other in mode ``func``. The latencies from each
clock port to the block's registers, read from the timing models at
zero input transition, are listed below together with the models'
minimum periods. The early latency is the model's minimum clock tree
path and the late latency its maximum, both for the rising edge.

=========  ============  =============  ============  ==============
Corner     Clock         Early latency  Late latency  Minimum period
=========  ============  =============  ============  ==============
slow       ``clk_core``  3.361 ns       3.738 ns      12.120 ns
slow       ``hclk``      3.571 ns       3.638 ns      4.739 ns
typical    ``clk_core``  1.852 ns       2.035 ns      6.153 ns
typical    ``hclk``      1.927 ns       1.976 ns      2.565 ns
fast       ``clk_core``  1.226 ns       1.344 ns      4.037 ns
fast       ``hclk``      1.278 ns       1.315 ns      1.758 ns
=========  ============  =============  ============  ==============

The chip's tree must deliver each clock to the block's port earlier, by
the block's latency at that corner, than to the chip registers that
exchange data with the block. The port budgets of section 6 assume this
balance.

6 Port budgets
==============

Each budget below is the time that the chip spends outside the block,
measured from the mean clock arrival at the block's registers. The
block spends the rest of the period. Every input is driven by a
``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF.

======================================  ==========  ======  ============  ===========
Ports                                   Clock       Period  Chip's share  Block's share
======================================  ==========  ======  ============  ===========
``trc0_*``, ``trc1_*``                  clk_core    13.333  5.3 ns        8.033 ns
``rec_*``                               clk_core    13.333  6.0 ns        7.333 ns
``hresetn``, ``hsel`` to ``hrdata``     hclk        20.0    10.0 ns       10.0 ns
``scan_*`` (mode ``func``)              clk_core    13.333  10.0 ns       3.333 ns
every port (mode ``shift``)             both        50.0    10.0 ns       40.0 ns
======================================  ==========  ======  ============  ===========

The clock setup uncertainty (0.4 ns on ``clk_core``, 0.6 ns on
``hclk``) is taken from the block's share. ``rst_n`` has no budget and is
bounded inside the block at one ``clk_core`` period.

The arcs of a few ports, read from the timing models at zero input
transition and the smallest table load, are given below. They are
referred to the clock edge at the block's port, so they contain the
latency of section 5. A setup or hold value is the worst over the bus
and both data edges, and a clock-to-output value is the range over the
bus and both edges.

=======  ===================  ==================  ============================  ==========================
Corner   ``trc0_data`` setup  ``trc0_data`` hold  ``rec_data`` clock-to-output  ``hrdata`` clock-to-output
=======  ===================  ==================  ============================  ==========================
slow     -1.302 ns            2.841 ns            4.213 to 5.254 ns             4.779 to 5.066 ns
typical  -0.828 ns            1.613 ns            2.297 to 2.812 ns             2.542 to 2.690 ns
fast     -0.643 ns            1.084 ns            1.513 to 1.835 ns             1.665 to 1.770 ns
=======  ===================  ==================  ============================  ==========================

The hold values are large because the data reach the registers well
before the clock does. With the chip's tree balanced as in section 5,
they are met by the chip's own clock-to-output delay.

7 Resets
========

Both resets are active low. Their minimum lengths, from the tdec
interface description, section 10, are given below.

===========  ====================  ===========================  ==================
Reset        Asserted              Released                     Minimum length
===========  ====================  ===========================  ==================
``rst_n``    asynchronously        through a two-flop           40 ns
                                   synchronizer into
                                   ``clk_core``
``hresetn``  asynchronously        on an ``hclk`` rising edge   one ``hclk`` period
===========  ====================  ===========================  ==================

``rst_n`` must be held for two ``hclk`` periods, which is also three
``clk_core`` periods, so both synchronizers see it. ``hresetn`` is timed
as an AHB-Lite input. Both resets may be low together, and each is then
released as if alone.

8 Scan
======

Every flip-flop is in one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` high shifts the chains, and ``scan_mode``
high bypasses the core reset synchronizer so that ``rst_n`` reaches the
registers directly. The tester drives ``clk_core`` and ``hclk`` in phase
at 20 MHz, and ``rst_n`` and ``hresetn`` are held high while the chains
shift. A chain passes from the ``hclk`` tree to the ``clk_core`` tree
through a lockup latch. In functional operation the chip must hold
``scan_en`` and ``scan_mode`` low, and ``scan_out`` is then low.

9 Static IR drop
================

The static drop inside the block is held to 3% of the supply on each
rail (54 mV at 1.80 V), counting 6 mW for each macro. The block draws
about 38 mA on each rail at 75 MHz (estimate). The drop is measured from
the met5 pins with every strap fed, so the chip grid must reach every
strap, and its own drop to the pins comes on top of this budget.

10 Estimates
============

The macros have a typical view only (1.80 V, 25 C), which is used at
every corner with a derate of 0.90 on early and 1.10 on late delays. The
figures below rest on it and are estimates:

- the read, address setup and hold paths at the macro pins inside the
  block (2.98 ns of setup slack through the macro outputs at the slow
  corner),
- the 6 mW of each macro in the static drop of section 9.

The minimum periods of section 5 are set by paths without a macro, and
the port arcs of section 6 pass through no macro. The latencies of
section 5 count the macro clock pins only as loads of the tree.
