.. ====================================================================
.. spec.rst      tdec design specification
.. ====================================================================

==================
tdec specification
==================

1 Design
========

The trace decoder ``tdec`` rebuilds the instruction flow of two RISC-V
harts from their branch traces. Each of its two channels takes a
bit-packed stream of trace packets, walks its hart's program image in
windows of four words and emits a block record for each run of
instructions that retired one after the other. Both channels share one
80-bit record link. The images, the configuration and the error counters
are reached over a 32-bit AHB-Lite port on ``hclk``. What is seen at the
ports and registers is defined in the tdec interface description, and
this specification does not repeat it.

The block is implemented flat, as one level named ``tdec``, with the
sky130hd cells of the sky130A PDK. The core clock ``clk_core`` runs at
75 MHz. A second grade of the same block runs it at 100 MHz, in the
same outline and slot (section 15). The two channels are instances ``u_ch0`` and ``u_ch1`` of one
module, ``tdec_channel``, and are not hardened on their own. Each channel
holds its 8 KB image in four ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros of 512 words of 32 bits, so the block contains eight macros. The
plan asked for about 36,000 placed cells in a 4:1 outline. The design
comes to about 22,000 placed cells with the deepest return stack allowed,
so the planned size is corrected to the measured one (section 10.1).

Timing figures in this document are for the slow corner ``ss_100C_1v60``
unless another corner is named. Figures marked as estimates are to be
replaced by the runs named in section 11.

2 Units and pipeline
====================

2.1 Units
---------

Each channel contains the units in the table below. The planned cell
counts are logic cells before scan, clock tree and repair.

=================  =====================  ======================================  =======
Unit               Module                 Function                                Cells
=================  =====================  ======================================  =======
unpacker           ``tdec_unpacker``      ingress link, bit buffer and aligner,   2,500
                                          field extraction, image range check,
                                          realignment at a flagged word
packet queue       ``tdec_packet_queue``  16 entries of 60 bits (4.2)             2,000
walker             ``tdec_walker``        walk loop, window decode, map use,      6,000
                                          target select, fetch address, walk
                                          limit
return stack       ``tdec_return_stack``  ``RAS_DEPTH`` entries of 13 bits (4.3)  1,300
formatter          ``tdec_formatter``     block records, four-entry record FIFO   800
image memory       ``tdec_sram`` (4)      one macro each, port 0 only             macro
=================  =====================  ======================================  =======

The units shared by both channels are listed below.

==================  =======================  ====================================  =======
Unit                Module                   Function                              Cells
==================  =======================  ====================================  =======
record arbiter      ``tdec_record_arbiter``  alternates the two record FIFOs onto  300
                                             ``rec_*``
AHB-Lite slave      ``tdec_ahb_slave``       ``hclk`` side of the register         400
                                             bridge, wait states, ERROR response
register bank       ``tdec_reg_bank``        ``clk_core`` side of the bridge,      1,800
                                             registers, counters, image access
                                             stage for each channel
clock gate          ``tdec_clock_gate``      ``sdlclkp`` with test enable          as used
synchronizer        ``tdec_sync``            two-flop synchronizer, with a reset   as used
                                             or, with ``HAS_RESET`` at 0, without
reset synchronizer  ``tdec_reset_sync``      ``rst_async_n`` and ``rst_sync_n``    1
==================  =======================  ====================================  =======

Every synchronizer of the block stands behind one of the two wrappers.
``tdec_sync`` serves the bridge's request in the register bank
(``u_request_sync``) and, in the AHB-Lite slave, the bridge's
acknowledge (``u_acknowledge_sync``) and the slave's view of the core
reset (``u_core_reset_sync``, section 5.6).

The channels come to 12,600 cells each and the shared units to 2,500, so
the planned logic is about 28,000 cells with the wrappers. Section 10.1
derives the placed count from it.

2.2 Return-stack depth
----------------------

``RAS_DEPTH`` is the number of return-stack entries in each channel. It
may be set from 16 to 48, and the block uses 48. It is the deepest
encoder stack that the block supports. The depth in use is set by
``DEPTHn`` to the encoder's own depth, because a stack of any other depth
loses returns that the encoder predicted or predicts returns that it
reported.

Each entry costs about 40 cells in each channel (13 flip-flops, their
select and their share of the read path), so a step of 16 entries moves
the block by about 1,300 cells, or 3.6% of the planned size.
``RAS_DEPTH`` is set once, after the first synthesis and placement. The
value 32 is kept when the placed count is then within 1,300 cells of
36,000. Otherwise the depth from 16 to 48 that comes nearest is taken. If
none comes within reach, the planned size is corrected and reported, and
no logic is added to reach it. A depth below 32 is reported with the
size, since encoders with a deeper stack are then not supported.

The first synthesis gave 17,204 cells at 32 entries, so no depth comes
near 36,000. ``RAS_DEPTH`` is therefore 48, the depth that comes nearest,
which gave 17,983 synthesized cells and about 22,000 placed cells. Every
unit came in below its estimate, chiefly because the stack and queue hold
12-bit offsets and the unpacker takes all fields from one shifted window.

2.3 Pipeline
------------

The unpacker takes one word per cycle. The shortest packet (format 3)
is 35 bits long, so at most one packet is completed per word and the
unpacker writes at most one queue entry per cycle. The queue decouples
the unpacker from the walker, and ``trcN_ready`` falls when it is full.

The walker runs the three-cycle loop of section 3. A window ends at the
first instruction that ends a block, so a channel makes at most one
record per window, and two channels make at most two records every three
cycles. This is within the one record per cycle of the shared link.
Format 3 and error entries are taken without a window and can come
faster for a short time, and the record FIFO and the queue then hold the
walker back.

3 Walk loop
===========

3.1 Cycles
----------

Each channel fetches a window every third ``clk_core`` cycle in a loop
of three cycles. The table below gives the work in each cycle.

=====  ===========================  ===========================  =================================
Cycle  From                         To                           Work
=====  ===========================  ===========================  =================================
1      fetch address, registered    read-data registers          macro read, transport over the
       inside the macro                                          128-bit read bus, pre-decode of
                                                                 each halfword
2      read-data registers          window-end registers         instruction boundaries, classes,
                                                                 prefix count of branches, map bit
                                                                 of each branch, first end of the
                                                                 window, length, targets of every
                                                                 halfword position
3      window-end registers         macro address pins           target select, return-stack push
                                                                 and pop, map shift, row and read
                                                                 select of each macro
=====  ===========================  ===========================  =================================

A window is the four words starting at the word that holds ``pc``. Words
are interleaved over the four macros of a channel by word address bits
[1:0] (section 7.1), so each window reads one word from each macro.

3.2 Usable time
---------------

The period is 13.333 ns. Less the setup uncertainty of 0.4 ns, a path
must arrive by 12.933 ns. Sign-off derates cells and nets by 5% on the
late side, so a path of underated delay ``d`` arrives at ``1.05 d``. A
register-to-register stage therefore has about 12.3 ns of underated
delay, clock-to-output and setup included.

The stage estimates below use these sky130hd figures at
``ss_100C_1v60``, at an input transition of 0.2 to 0.3 ns and a few
gate loads.

===============================================  ===========
Cell or step                                     Delay (ns)
===============================================  ===========
NAND2 or AOI level                               0.15 to 0.3
2:1 mux                                          0.8
full adder, or 4:1 mux                           1.2
scan flip-flop ``sdfxtp_2``, clock to output     0.73
scan flip-flop ``sdfxtp_2``, setup               0.47
macro, clock fall to read data (typical, +10%)   0.58
macro, address setup (typical, +10%)             0.11
===============================================  ===========

The macro figures rest on its typical view and are estimates (section
7.3).

3.3 Cycle 1
-----------

The macro registers the row at the rising edge that starts cycle 1 and
drives read data after the falling edge. The read data must reach the
read-data registers at the channel's cluster centre, up to about 750 um
away (section 9.3). A buffer stands beside each ``dout0`` pin, because
the macro's view allows only 27.6 fF on those pins, which is about
100 um of wire. The steps are given below.

==================================================  ==========
Step                                                Time (ns)
==================================================  ==========
falling edge at the macro clock pin                 6.67
read data valid at the macro pin (estimate)         7.25
buffer at the pin, 750 um with one repeater         0.80
pre-decode of each halfword (four gate levels)      1.00
setup of the read-data register                     0.47
arrival, with 5% derate on the last three rows      9.63
==================================================  ==========

Cycle 1 keeps about 3.3 ns of slack against 12.933 ns. Pre-decode finds
for each halfword its length and its class, read both as a 16-bit
instruction and as the low half of a 32-bit one. Note that a slower
macro read takes directly from this slack.

3.4 Cycle 2
-----------

Cycle 2 decides the window. The branches of the window are counted in
order, each takes its map bit, and the first instruction that ends the
window fixes its length and the number of map bits used. The steps on
the longest path are given below.

==================================================  ==========
Step                                                Delay (ns)
==================================================  ==========
clock to output of the read-data register           0.73
fan-out of the window to the decoders               0.30
instruction boundaries from ``pc``'s halfword       1.40
classes qualified by boundary                       0.20
prefix count of branches (three adder levels)       3.60
map bit of each branch, 8:1 select of bits 7:0      2.00
first end of the window (eight-way priority)        1.20
length, map bits used and end position (8:1)        1.80
setup of the window-end register                    0.47
total, underated                                    11.70
total, with 5% derate                               12.29
==================================================  ==========

Cycle 2 keeps about 0.65 ns against 12.933 ns, which is less than the
setup margin carried after placement (section 10.3). It is therefore the
stage that decides the loop. If the trial netlist confirms the estimate,
the boundary chain moves to cycle 1, computed for both possible start
halfwords, and cycle 2 only selects between the two results with a 2:1
mux. That trades about 0.8 ns of cycle 2 for 1.6 ns of the 3.3 ns slack
of cycle 1.

The targets of every halfword position (``pc`` plus the branch or
``jal`` offset, on 13 bits) are computed beside this path and
registered with the window end. Immediate extraction and a
parallel-prefix adder take about 4 ns, well inside the cycle.

3.5 Cycle 3
-----------

Cycle 3 turns the window end into the next fetch. The steps on the path
to the macro address pins are given below.

==================================================  ==========
Step                                                Delay (ns)
==================================================  ==========
clock to output of the window-end register          0.73
walk decision from the window end, head entry and   1.00
stack state (four gate levels)
next address source, 4:1 select of end target,      1.20
stack top, packet address and next window
row of each macro, increment of word bits [10:2]    1.60
and select by macro index
buffer and wire to the macro, up to 750 um          0.60
driver placed against the pin (section 7.4)         0.30
macro address setup (estimate)                      0.11
total, with 5% derate on the cells and wire         5.81
==================================================  ==========

Cycle 3 keeps about 7.1 ns. The address pins lie within about 400 um of
the cluster centre (section 9.3), so the 750 um taken here is a bound.
The map shift by the bits used (two levels of 4:1 mux, about 2.5 ns),
the return-stack push and pop, and the update of ``count`` end in
registers and run beside this path.

3.6 Map alignment and targets
-----------------------------

The unconsumed map bits are kept right-aligned, so the k-th branch of a
window takes map bit k. If the map were kept in place, cycle 2 would add
the bits used so far to each prefix count (1.2 ns) and select from 31
bits (3.0 ns) instead of 8 (2.0 ns). That adds 2.2 ns and leaves cycle 2
about 1.7 ns short (tdec design review, finding R11). The shift that
realigns the map moves to cycle 3, which has room for it.

The targets are precomputed for every halfword position in cycle 2, so
cycle 3 only selects. A target computed in cycle 3 would put the
immediate select and a 13-bit adder in series before the source select.
That costs about 4 ns with a parallel-prefix adder and about 8 ns with a
ripple adder. The stage would not fit with the ripple adder, and the
fast one would take most of the margin that the wire to four macros
needs until its length is known from placement.

3.7 Windows and throughput
--------------------------

The window rule is given in the tdec interface description, section 5.7.
A window holds eight halfwords, and ``pc`` is in its first or second, so
at least seven halfwords from ``pc`` are read and a whole 32-bit
instruction at ``pc`` is always held. A window whose start row is 511
flags the words beyond the image end, so a walk out of the image is seen
and never wraps.

The walker issues the next fetch address at the end of cycle 3, so
windows follow each other with no gap. With the queue never empty and
records never held back, each channel fetches one window every three
cycles, which is 25 million windows per second at 75 MHz. The walk limit
of 2,048 windows (interface description, section 5.6) is reached after
6,144 cycles, or 82 us.

4 Unit interfaces
=================

4.1 Channel
-----------

Each channel is an instance of ``tdec_channel`` with the parameters
``RAS_DEPTH`` and ``CHANNEL`` (0 or 1). Its ports are listed below.

=================  ===  =====  ===============================================
Port               Dir  Width  Function
=================  ===  =====  ===============================================
``clk``            in   1      ``clk_core``
``rst_sync_n``     in   1      core reset, asserted and released synchronously
``rst_async_n``    in   1      core reset, asserted asynchronously; only for
                               ``trc_ready`` and the record valid
``scan_en``        in   1      test enable of the clock gates
``trc_valid``      in   1      ingress word valid
``trc_ready``      out  1      ingress word accepted
``trc_data``       in   32     ingress word
``trc_sync``       in   1      word starts a format 3 packet
``enable``         in   1      ``CTRL`` bit of the channel
``base``           in   19     image base bits [31:13]
``depth``          in   6      return-stack depth in use
``idle``           out  1      disabled, with no window read in flight
``synced``         out  1      walker not in unsync
``fmt_error``      out  1      one-cycle pulse for each format error
``walk_error``     out  1      one-cycle pulse for each walk error
``window_fetch``   out  1      one-cycle pulse for each window read
``img_req``        in   1      one-cycle image access request, only when idle
``img_write``      in   1      the request is a write
``img_word``       in   11     image word address
``img_wdata``      in   32     write data
``img_done``       out  1      one-cycle pulse: write done or read data valid
``img_rdata``      out  32     read data, held until the next request
``rec_valid``      out  1      record valid
``rec_ready``      in   1      record accepted
``rec_data``       out  80     record, channel bit included
=================  ===  =====  ===============================================

4.2 Packet queue entry
----------------------

The unpacker writes, and the walker reads, entries of 60 bits. The fields
are listed below; the positions are those of ``tdec_pkg``.

==============  =====  ========================================================
Field           Bits   Meaning
==============  =====  ========================================================
kind            1:0    0 format 1 or 2, 1 format 3, 2 error entry
branches        6:2    map bits held, 0 to 31 (31 for a full map, 0 for
                       format 2)
map             37:7   map, first branch in bit 7; 1 not taken
has_addr        38     the entry has an address
offset          50:39  address bits [12:1], the image halfword offset
in_image        51     address bits [31:13] equal the base
discon          52     ``discon``
irreport        53     ``irreport``
irdepth         59:54  ``irdepth``
==============  =====  ========================================================

4.3 Walker, return stack and formatter
--------------------------------------

The walker drives, for each macro ``k`` of its channel, a read select and
a 9-bit row, and takes the macro's raw read data, which it registers at
the rising edge that ends the read cycle. The channel selects between the
walker and the image access path at the macro pins; the two never overlap,
since the image path is served only while the channel is idle.

The return stack holds 13-bit entries (12-bit offset and an out-of-image
flag). It takes ``clear``, ``push`` with its entry, and ``pop``, and gives
the top entry and the number of entries held. A push onto a stack that
holds ``depth`` entries drops the oldest.

The walker hands each record to the formatter as a cause, a count and the
start and end offsets, on a valid and ready pair. The formatter adds the
base and the channel bit and keeps up to four records. It registers the
base at every edge at which no record waits at its input or one moves
in, so each record takes the value that ``BASEn`` held at the edge at
which the walker completed it. The channel is enabled at that edge, and
``BASEn`` cannot change while it is. A record therefore keeps the base
of its walk while it waits, even when ``BASEn`` is written after a
disable, or the channel is enabled again with another base, before the
record moves.

4.4 Resets
----------

Every ``clk_core`` register that has a reset takes ``rst_sync_n``
synchronously, so that a core reset never changes a macro input between
clock edges. Only ``trc_ready`` and the record valid at the block's output
take ``rst_async_n``, so that they fall as soon as ``rst_n`` does.
Registers that only hold data have no reset.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has two clocks, each on the port of its name, listed below.
They are asynchronous to each other in mode ``func``. Hold uncertainty
is 0.05 ns for both clocks in every mode. The ``clk_core`` period of mode
``func`` is 13.333 ns in the 75 MHz grade and 10.0 ns in the 100 MHz
grade. Each grade's sign-off configuration gives it as the variable
``CLK_CORE_PERIOD`` of mode ``func``, and the constraints derive every
bound that follows the period from it.

============  ============  ============  =================  ===============================
Clock         Period func   Period shift  Setup uncertainty  Domain
============  ============  ============  =================  ===============================
``clk_core``  13.333 ns,    50 ns         0.4 ns             channels, macros, register
              10.0 ns                                        bank, arbiter
``hclk``      20 ns         50 ns         0.6 ns             AHB-Lite slave
============  ============  ============  =================  ===============================

5.2 Modes
---------

The two timing modes are listed below. Capture runs with ``scan_en`` low
at the shift frequency, so its paths are those of ``func`` at a longer
period, and it is not a mode of its own.

=========  ===========  =============  =============================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  =============================================
func       0            0              ``clk_core`` 75 or 100 MHz by grade,
                                       ``hclk`` 50 MHz, asynchronous
shift      1            1              both ports driven in phase by the tester at
                                       20 MHz, under the same clock names
=========  ===========  =============  =============================================

The tester holds ``rst_n`` and ``hresetn`` high whenever ``scan_mode`` is
high, in capture as well as in shift. With ``scan_mode`` high a low
``rst_n`` passes the synchronizer bypass and clears every register with
a reset in the same cycle, so a pattern that pulsed it would test the
bypass rather than the logic, and its removal would need timing against
both trees at every corner. The core reset and its synchronizers are
left to patterns with ``scan_mode`` low. Mode ``shift`` therefore sets both resets to 1
by case analysis, as it sets ``scan_en`` and ``scan_mode``, and times no
reset edge.

5.3 Port budgets
----------------

The budgets at the ports are given below, as a share of the clock period
that the neighbouring block takes. Every input is driven by a
``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF. The ready
signals take the budget of their link.

=========================================  ========  ========  =============  ============
Ports                                      Clock     Mode      Input delay    Output delay
=========================================  ========  ========  =============  ============
``trc0_*``, ``trc1_*``                     clk_core  func      5.3 ns         5.3 ns
``rec_*``                                  clk_core  func      6.0 ns         6.0 ns
``hresetn``, ``hsel`` to ``hrdata``        hclk      func      10 ns          10 ns
``scan_in[0]``                             hclk      func      10 ns          --
other ``scan_*``                           clk_core  func      10 ns          10 ns
every port                                 both      shift     10 ns          10 ns
``rst_n``                                  none      any       asynchronous   none
=========================================  ========  ========  =============  ============

``scan_in[0]`` feeds the ``hclk`` flip-flops at the head of chain 0
(section 8.1), so its budget counts from ``hclk``. Mode ``func`` times no
path from a scan input (section 8.4).

5.4 Core reset
--------------

``rst_n`` is asynchronous. The reset synchronizer makes two resets from
it, which are given below. Both follow ``rst_n`` directly while
``scan_mode`` is high.

=================  ============================  ==========================  ===========================
Reset              Asserted                      Released                    Taken by
=================  ============================  ==========================  ===========================
``rst_async_n``    as soon as ``rst_n`` falls    at the second ``clk_core``  ``trcN_ready`` and the
                                                 edge after ``rst_n`` rises  record valid at the output
``rst_sync_n``     at the second ``clk_core``    at the second ``clk_core``  every other ``clk_core``
                   edge after ``rst_n`` falls    edge after ``rst_n`` rises  register with a reset
=================  ============================  ==========================  ===========================

Either edge can take one cycle more when the first flip-flop resolves
late. ``rst_async_n`` lets the ready and valid outputs fall at once, as
the tdec interface description, section 10.1, requires.

Every register that feeds a macro pin takes ``rst_sync_n``. An
asynchronous reset would change a macro's select, write enable or
address whenever ``rst_n`` falls. Inside the macro's setup window this
can write a wrong word or corrupt the word being written (tdec design
review, case C6). With ``rst_sync_n`` the macro pins change only after a
clock edge, and an image write in flight is done whole or not at all.

The minimum length of ``rst_n`` (40 ns, interface description, section
10.1) follows from the two synchronizers that must see it.

* The AHB-Lite slave samples ``rst_n`` at every ``hclk`` edge through a
  two-flop synchronizer, which ``hresetn`` does not reset. While it sees
  the core in reset it answers ERROR and drops its request. It must
  never miss a core reset, for the reason given in section 5.6. A low
  level of two ``hclk`` periods contains two ``hclk`` edges, and at least
  one of them lies clear of both transitions of ``rst_n`` and samples it
  cleanly. ``hclk`` must therefore run while ``rst_n`` is low, at
  power-up too, since the slave's view of the core is unknown until
  ``hclk`` has sampled ``rst_n``.
* ``rst_sync_n`` samples ``rst_n`` in the same way at ``clk_core``. Two
  ``clk_core`` periods (26.7 ns, or 20 ns at the 10.0 ns grade) would give
  one clean sample and a reset of at least one whole cycle. The 40 ns set
  by ``hclk`` is three ``clk_core`` periods at 13.333 ns and four at
  10.0 ns, so the core side has at least one period of margin (section
  6.3).

No pipeline of the core needs the reset for more than one edge. The
walk loop, the queue pointers, the record FIFO and the bridge state are
all reset at the same edge, and the macros keep their contents.

5.5 AHB reset
-------------

``hresetn`` resets only the AHB-Lite slave, and the channels keep
running. The system releases it on an ``hclk`` rising edge, as AHB-Lite
requires, so the slave's registers take it without a synchronizer and it
is timed as an AHB input (tdec design review, finding R5). The registers
are reset as soon as it falls, except the synchronizer and hold-off of
``rst_n`` (section 5.6), and a transfer can start in the first cycle
after it rises.

One ``hclk`` period is enough, because no handshake depends on the
length of ``hresetn``. The slave's request falls with the reset and
stays low until the slave has seen the core's acknowledge low. Its
acknowledge synchronizer resets to 1, so after the release the slave
takes the core as busy until the real acknowledge has been sampled. The
core drops its acknowledge only after it has seen the request low.
The core therefore always sees the request fall, however short the
reset, and a transfer that it was performing is finished whole
(interface description, section 9). The one-period minimum keeps the
assertion and the release of ``hresetn`` on separate ``hclk`` edges, so
that the release meets the recovery check as an input.

5.6 Release and the first access
--------------------------------

The core's request synchronizer resets to 1, and the core takes a
request only after it has seen the request low. A request that is high
when the core leaves reset belongs to a transfer that the slave has
answered, or will answer, with ERROR. Taking it would perform a write
that the master was told had failed.

After ``rst_n`` rises the core is ready for a new request within 80 ns,
which is four ``hclk`` periods, or 60 ns at the 10.0 ns grade. This is
derived below.

=============================================================  =========  =========
Step after ``rst_n`` rises                                     13.333 ns  10.0 ns
=============================================================  =========  =========
``rst_sync_n`` released (two edges, one more if late)          40 ns      30 ns
request synchronizer shows the low request (two edges)         66.7 ns    50 ns
capture armed (one edge)                                       80 ns      60 ns
=============================================================  =========  =========

A request that is high before the core has armed is never taken, and
the slave would then wait for ever with ``hreadyout`` low. The slave's
view of the core reset rules this out. It is the synchronizer
``u_core_reset_sync`` (``tdec_sync`` without a reset) on ``rst_n`` and a
two-cycle hold-off after it, clocked at every ``hclk`` edge and reset by
neither reset, so it sees every core reset whether ``hresetn`` is high
or low. Let S be the first ``hclk`` edge at which the
synchronizer's first flip-flop takes ``rst_n`` high: the first edge
after the rise, or the second when that flip-flop resolves late. A
transfer that starts at S to S + 3 gets ERROR, and one that starts at
S + 4 or later is served. Counted from the rise, the first transfer
served starts at the fifth ``hclk`` edge, or the sixth when the
synchronizer resolves late, which is the rule of the interface
description, section 7.3. Its request rises one edge after it starts
at the earliest, more than 100 ns after the rise, when the core is
armed.

When ``rst_n`` falls, the slave sees it two or three ``hclk`` edges
later. A transfer that the core acknowledged before its own reset took
effect can still complete with OKAY within that time. Its access was
then done whole. Every transfer still waiting when the slave sees the
reset gets ERROR.

5.7 Both resets
---------------

When both resets are low, every register of the block is reset, and
the slave's view of the core reset keeps sampling ``rst_n``. Either may
be released first, and each release behaves as if it were alone. If
``hresetn`` rises first, the slave serves no transfer until the core is
ready, by the rule of section 5.6. If ``rst_n`` rises first, the slave
holds its request low, and the core arms its capture as soon as its
synchronizer shows that. A transfer in the first cycle after
``hresetn`` rises then gets ERROR when it starts before S + 4 (section
5.6). Otherwise it is served, and its request rises once the slave's
acknowledge synchronizer, which ``hresetn`` sets to 1, has sampled the
core's acknowledge low.

6 Clock-domain crossing
=======================

6.1 Register bridge
-------------------

The register bridge is the only functional crossing. The slave holds
each transfer in ``hclk`` registers and raises a level request. The
register bank performs the transfer in ``clk_core`` (a register access,
or an image read or write through port 0 of the addressed macro) and
raises a level acknowledge, with the read data and the error flag held
in ``clk_core`` registers. Each side drops its level when it sees the
other's, so the handshake has four phases. The crossing signals are
listed below.

=========================  ========  ========  =====  ========================  =============================
Signal                     From      To        Width  Scheme                    Reset
=========================  ========  ========  =====  ========================  =============================
request                    hclk      clk_core  1      two-flop synchronizer     0 at the slave, 1 in the
                                                                                core's synchronizer
address, write, write      hclk      clk_core  46     qualified by the          none
data                                                  synchronized request
acknowledge                clk_core  hclk      1      two-flop synchronizer     0 in the core, 1 in the
                                                                                slave's synchronizer
read data, error flag      clk_core  hclk      33     qualified by the          none
                                                      synchronized acknowledge
``rst_n``                  pin       hclk      1      two-flop synchronizer     none (section 5.6)
                                                      and two-cycle hold-off
``rst_n``                  pin       clk_core  1      reset synchronizer        none
=========================  ========  ========  =====  ========================  =============================

The slave loads the request payload in the address phase and the first
data-phase cycle, and keeps it until it has seen the acknowledge. The
core loads it once, at the edge after its synchronized request rises.
The core loads the response payload with the acknowledge and keeps it
until it sees the request low. The payload registers have no reset, so a
reset of one side never changes data that the other side is still
reading (tdec design review, finding R6). Each side starts a transfer
only when it sees the other side idle, so a reset of either side alone
leaves no stale request.

``scan_en`` and ``scan_mode`` are static in mode ``func``. The trace,
record and AHB-Lite ports are synchronous to their clocks.

6.2 Transfer latency
--------------------

A served transfer takes six to eleven ``hclk`` cycles, by the ``clk_core``
grade, the access and the transfer before it. The table below follows a
register write through the bridge at both grades. Times are counted from
the ``hclk`` edge that ends the address phase, and the ``clk_core`` edges
run at a phase that the design does not know.

====================================================  =============  =============
Step                                                  13.333 ns      10.0 ns
                                                      (ns)           (ns)
====================================================  =============  =============
address phase taken, ``hreadyout`` falls              0              0
write data held, request raised                       20             20
request through the core's synchronizer (two edges)   33.3 to 46.7   30 to 40
payload taken (one edge)                              46.7 to 60     40 to 50
register written, acknowledge raised (one edge)       60 to 73.3     50 to 60
acknowledge through the slave's synchronizer          100            80, or 100
``hreadyout`` raised (one edge)                       120            100, or 120
transfer ends at the next edge                        140            120, or 140
====================================================  =============  =============

A register transfer thus ends at the seventh ``hclk`` edge at 13.333 ns.
At 10.0 ns it ends at the sixth, or at the seventh when the acknowledge
rises at the same instant as an ``hclk`` edge. An image access passes the
register bank's stage to the channel and the macro cycle, which adds two
``clk_core`` cycles for a write and three for a read. Each synchronizer
that resolves late adds one cycle of its clock. Section 6.3 states the
rule in edges and gives the figures of both grades.

6.3 Clock-dependent figures
---------------------------

Every figure that depends on the clock periods, in the design and in the
testbench, is derived from the edges below. ``H0`` is the ``hclk`` edge
that ends the address phase, and ``Hn`` the *n*-th ``hclk`` edge after
it. An edge of one clock that falls at the same instant as a change in
the other domain counts as missed, and the flip-flop takes the change at
its next edge. This is the late resolution of a synchronizer, which the
testbench meets only at coincident edges, since it runs without delays.

The transfer length follows from the steps below.

1. The slave raises the request at ``HR``, the later of ``H1`` and
   ``HB`` + 2, where ``HB`` is the first ``hclk`` edge after the core has
   dropped the acknowledge of the transfer before (step 5).
2. ``C1`` is the first ``clk_core`` edge after ``HR``. The core's
   synchronizer shows the request at ``C2``, the payload is taken at
   ``C3``, and the acknowledge rises at ``CA`` = ``C4`` + *k*, with *k* = 0
   for a register, 2 for an image write and 3 for an image read.
3. ``HA`` is the first ``hclk`` edge after ``CA``. The slave's
   synchronizer shows the acknowledge at ``HA`` + 1 and ``hreadyout``
   rises at ``HA`` + 2.
4. The transfer ends with OKAY at ``HA`` + 3, which is its length in
   cycles counted from ``H0``.
5. The request falls one ``hclk`` edge before an OKAY ends and two before
   an ERROR ends, and a transfer refused in its address phase raises
   none. The core sees the request low at the second ``clk_core`` edge
   after its fall and drops the acknowledge at the third.

Step 5 makes a transfer whose address phase falls in the completing cycle
of the one before wait two more cycles, at both grades, while the
four-phase handshake returns to idle. An address phase one cycle later
waits one more cycle, and one two or more cycles later waits none. After
an ERROR each wait is one cycle shorter.

The rule gives the figures below. A range is spread over the phase
between the clocks. The testbench does not check a range: it computes
each transfer's length from the run's own clock edges, which it drives,
by the same steps, and checks that value exactly.

===================================================  =================  =================
Figure                                               13.333 ns          10.0 ns
===================================================  =================  =================
register transfer (cycles)                           7                  6, or 7
image write (cycles)                                 8                  7, or 8
image read (cycles)                                  9, or 8            8
extra cycles, address phase in the completing cycle  2                  2
extra cycles, address phase one cycle later          1                  1
===================================================  =================  =================

The second value at 10.0 ns needs a ``clk_core`` edge at the same instant
as ``HR``. At 13.333 ns three ``clk_core`` periods are 39.999 ns, 1 ps short of two
``hclk`` periods, so a ``C1`` less than 1 ps after ``HR`` would end a
register transfer at ``H6``. The testbench counts time in whole
picoseconds and takes an edge at ``HR`` itself as missed, so ``C1`` lies
at least 1 ps after ``HR``, and a register transfer ends at ``H7`` at every
phase: the figure stays exactly 7. Six periods are 79.998 ns, and an image
read whose ``C1`` lies exactly 1 ps after ``HR`` ends at ``H8``. The
periods 13.333 ns and 20 ns are coprime in picoseconds, so a long run
meets every phase. 10.0 ns and 20 ns are commensurate, and a run meets
the one phase that the testbench's ``hclk`` offset (7.071 ns) sets, which
gives the first value of the 10.0 ns column.

The interface description (sections 8.1 and 8.2) lets a register read or
write act at any ``clk_core`` edge inside the transfer. In the design a
read takes the register after ``C3`` (edge *R*) and a write acts at
``C4`` (edge *W*). The testbench admits every ``clk_core`` edge strictly
between the transfer's first and last ``hclk`` edges as *R* or *W*, as
the interface does, and takes those edges from the run itself. Its counts
of ``RECSTALL`` and of the stall hold around a transfer therefore follow
the period with no figure of their own.

The reset figures below are counted in ``hclk`` periods from the slave's
synchronizer (two edges) and its hold-off (two edges), and are the same
at both grades. They hold while the core is armed before the first
request that the slave serves. The core needs six ``clk_core`` periods
after ``rst_n`` rises (three for the reset synchronizer, one of them
late, two for the request synchronizer and one to arm), which is 80 ns at
13.333 ns and 60 ns at 10.0 ns, against the 100 ns of section 5.6.

=================================================================  ==========
Reset figure                                                       Value
=================================================================  ==========
shortest ``rst_n``: two ``hclk`` periods or three ``clk_core``     40 ns
periods, whichever is longer
transfer that ends within this many ``hclk`` periods of a          3
``rst_n`` fall: OKAY or ERROR
transfer that starts within this many ``hclk`` periods of a        3
``rst_n`` rise: ERROR
transfer that starts within this many: OKAY or ERROR               5
first access of the testbench after a ``rst_n`` rise               6
length check left out within this many of a reset edge             12
=================================================================  ==========

The last window is twice the one before. The handshake is back to idle
after a reset within three ``clk_core`` periods and four ``hclk`` periods
(120 ns at 13.333 ns, 110 ns at 10.0 ns), well inside it. The two reset
synchronizers in ``clk_core`` release at the second edge after ``rst_n``
rises (section 5.4), and every figure that the testbench counts in
``clk_core`` edges (the ready outputs after a reset, ``SPANn``,
``WINDOWSn``, ``RECSTALL`` and the window interval of section 11.2) is
independent of the period.

The windows after a rise are times. They follow from the rule in edges
of section 5.6, since the *n*-th ``hclk`` edge after the rise lies more
than *n* - 1 and at most *n* periods after it. Less than three periods
after the rise lie only the first three edges, which always get ERROR.
Every edge that can get ERROR, up to the fifth when the synchronizer
resolves late, lies less than five periods after the rise. The
testbench therefore accepts either response from three to five
periods, where the fourth edge always gets ERROR and the fifth may, and
expects OKAY from five on.

The testbench prints its derived figures at the start of each run, one
line each, as listed below, and a run record compares them with the
constants of release 1.6.

==================================  =================  =================
Line                                13.333 ns          10.0 ns
==================================  =================  =================
``clock_phases``                    13333              1
``register_transfer_cycles``        7                  6
``image_write_cycles``              8                  7
``image_read_cycles``               8 to 9             8
``back_to_back_extra_cycles``       2                  2
``reset_sweep_steps``               26                 23
``reset_min_ns``                    40.000             40.000
``core_reset_windows_hclk``         3 3 5 6            3 3 5 6
``length_check_settle_hclk``        12                 12
``core_phase_ps``                   13333              10000
==================================  =================  =================

The transfer lines are taken over the phases that the run meets. The
reset sweep of section 11.3 steps the assertion by 7 ns over the longest
transfer, the random phase of a minimum core reset is drawn over one
``clk_core`` period, and the time limit of each run scales with the
``clk_core`` period.

7 Memories
==========

7.1 Organization
----------------

Each channel holds its image in four macros. Word ``w`` of the image
(``w`` from 0 to 2,047, which is ``haddr[12:2]`` for an AHB access) is
held in macro ``w[1:0]`` at row ``w[10:2]``. A window that starts at
word ``w`` reads one word from each macro. Macro ``k`` reads row
``w[10:2]`` when ``k`` is at least ``w[1:0]``, and row ``w[10:2] + 1``
otherwise. The row increment carries out of row 511 into a flag that
marks the word as beyond the image end (tdec design review, finding
R4).

7.2 Ports
---------

Only port 0 (read and write) is used. Its pins lie on one long edge and
at the lower end of one short edge, so all the used pins of a macro
face one corner. The walker reads through it while the channel runs.
The register bank reads and writes through it only while the channel is
idle, and the channel selects between the two at the macro pins (section
4.3). Port 1 is tied off, with ``csb1`` high and ``clk1`` and ``addr1``
low, by tie cells in the rows beside each macro (section 9.2).

7.3 Timing view
---------------

The macros have a typical view only (1.8 V, 25 C). Sign-off derates it
by 10%, and every figure that rests on it is an estimate. These are the
read time of cycle 1, the address setup of cycle 3, the hold at the
macro pins and the 6 mW of each macro in the power grid. The macro
gives read data after the falling edge of its clock, so the read has
half a period. Its minimum period (1.96 ns) and pulse width (0.98 ns)
are far from those of ``clk_core``. Each ``dout0`` pin may drive only
27.6 fF, so a buffer is placed beside it.

7.4 Pin transition limit
------------------------

The macro's view sets a 0.04 ns transition limit on ``addr0[8:0]`` and
``wmask0[3:0]``, 13 pins on each macro and 104 in all, which no
sky130hd cell meets at the slow corner (tdec design review, finding R8).
Each address pin gets its own driver placed against it and fixed there
after placement, and the mask pins are tied high, since every write
takes a whole word. A ``buf_2``
with 25 um of wire to the pin reaches about 0.11 ns at ``ss_100C_1v60``
(estimate from the kit's tables), and the pins are held to 0.17 ns, that
figure with a margin of 1.5. The technology set-up may only tighten or
remove a kit limit, so the run-time macro view drops the 0.04 ns limit
and does not replace it. The project's macro-pin slew check holds every
such pin to 0.17 ns on the routed layout at every corner and mode, and
fails the sign-off where one is over. The sign-off configuration lists
the pins with this reason.

8 Scan and clock gating
=======================

8.1 Chains
----------

Every flip-flop is a scan flip-flop in one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``. With about 5,000 flip-flops (section
10.1) a chain holds about 625, and the chains are balanced to within 1%,
so they differ by at most six flip-flops. The chains are ordered by
location after the first global placement, which keeps scan wiring
short.

Each chain starts at the flip-flop nearest its ``scan_in`` pin and ends
at the one nearest its ``scan_out`` pin, which keeps the port nets of
mode shift short (run 008). No chain ends on a synchronizer's first
stage: a register that takes its data from another clock or from an
asynchronous port, or that the synchronizer names call a first stage.
The stitch follows each register's data back through buffers, inverters
and delay cells to find its source, since placement's timing-driven pass
puts buffers between registers that later stages take out again (runs
045 and 046). The other flip-flops are cut into bands of
equal count from south to north, one for each chain. A band is walked
east and west in an even count of strips, each no taller than 40 um, so
that it begins and ends at its western end. With two strips a band, as
before release 1.4, the top band alternated between the record
registers at the north edge and the formatters 300 um below them, and
30 record outputs carried 300 to 400 um of scan wire on their port
nets. A register that drives an output port never ends a band or the
``hclk`` head, since the hop from there to the chain's tail or to the
lockup latch can be a millimetre long. The ``hclk`` flip-flops (about
100, all in the west column) form the head of chain 0, whose
``scan_in`` pin lies nearest them (section 9.4). They are walked in
strips as a band is, since a walk from each flop to the nearest one left
ended its run up the read-data registers at ``hrdata[31]`` and jumped
318 um back. Chain 0 passes once from the
``hclk`` tree to the ``clk_core`` tree, through a lockup latch. The
latch is transparent while ``hclk`` is low, so it holds the last
``hclk`` bit for half a period, and a ``clk_core`` flip-flop whose clock
arrives late still takes the right bit. At 20 MHz that half period is
25 ns, far more than any skew between the two trees.

8.2 Shift
---------

In mode ``shift`` both clock ports are driven in phase at 20 MHz.
``scan_mode`` bypasses the core reset synchronizer, and ``rst_n`` and
``hresetn`` are held high whenever ``scan_mode`` is high, capture included
(section 5.2). The scan flush check drives both resets and stops with an
error if either is low while ``scan_mode`` is high, and it fails on a
``rst_n`` pulse of one cycle in the middle of a shift. A chain load takes
about 625 cycles, or 31 us. ``scan_en`` reaches every scan flip-flop and
clock gate through a buffer tree, and its 10 ns budget is loose at a
50 ns period.

8.3 Clock gating
----------------

Every register group with an enable is clocked through
``tdec_clock_gate``, a latch-based ``sdlclkp`` gate. Examples are the
queue entries, the return-stack entries, the record FIFO entries, the
bridge payloads and the counters. The gate's test enable is
``scan_en``, so every gate is open while the chains shift, and the
functional enables act in capture. Each gate is placed near its
registers, and its enable is timed to the rising edge like a register
input.

8.4 Scan data in mode func
--------------------------

Mode ``func`` holds ``scan_en`` low by case analysis, so the SCE pin of
every scan flip-flop is constant 0 and no SCD input is ever captured in
that mode. The kit's scan flip-flops still carry setup and hold checks
on SCD without a condition on SCE, so the constraints of mode ``func``
take every path into an SCD input out of timing, and with them the scan
inputs' paths. The one hop where chain 0 passes from the ``hclk`` tree to
the ``clk_core`` tree through its lockup latch stays timed, under the
bound of the crossings between the two clocks (section 6.1), which
sign-off requires of every crossing. Mode ``shift`` times every SCD
input and scan port.

The exception holds only while ``scan_en`` is low whenever the block
runs at its functional clocks. The project's scan exception check
proves on the layout that every pin the exception names is the SCD input
of a scan flip-flop whose SCE is held at 0 by the case analysis of mode
``func``, that it names no D pin, macro pin or functional port, and that
mode ``shift`` has no such exception. It runs in CI on the placed
layout and in every sign-off run on the final one.

9 Floorplan and clocking
========================

9.1 Outline
-----------

The outline is a 4:1 rectangle, fixed at RTL freeze from 45%
utilization. Utilization counts standard cells, taps and macros over the
core area, on the synthesized netlist with scan. The trial floorplan
uses the estimate below, and the final outline is set at RTL freeze from
that netlist.

==========================================================  ============
Quantity                                                    Value
==========================================================  ============
standard cells and taps (section 10.2, estimate)            0.42 mm2
eight macros of 683.1 um by 416.54 um                       2.28 mm2
core area at 45% utilization                                6.0 mm2
core outline at 4:1                                         4.90 mm by
                                                            1.225 mm
==========================================================  ============

9.2 Macros
----------

The eight macros form two clusters, one for each channel, of two columns
by two rows. The rows lie 20 um inside the north and south core edges,
and the east column of channel 1 lies 20 um inside the east edge. The
20 um hold seven rows of cells, with taps and the port 1 tie cells,
beside every outer macro edge (tdec design review, finding R9). Rows
narrower than 14 um beside a macro would get no taps. The two columns of
a cluster are 60 um apart.

Each macro is turned so that its port 0 long edge faces the horizontal
spine between the rows and its short-edge pins face the gap between the
columns. The trial positions (lower left corner) are given below. Which
macro of a channel takes which position is free, because every window
reads all four.

=======  ==========  ===========  ===========  ===========
Channel  Position    x (um)       y (um)       Orientation
=======  ==========  ===========  ===========  ===========
0        north-west  300.0        788.5        FN
0        north-east  1,043.1      788.5        N
0        south-west  300.0        20.0         S
0        south-east  1,043.1      20.0         FS
1        north-west  3,453.8      788.5        FN
1        north-east  4,196.9      788.5        N
1        south-west  3,453.8      20.0         S
1        south-east  4,196.9      20.0         FS
=======  ==========  ===========  ===========  ===========

The spine between the rows is about 352 um high. Positions snap to the
placement grid in the floorplan script.

9.3 Regions
-----------

The regions of the trial floorplan are given below from west to east.

==============  ===============  ==========================================================
x (um)          Region           Contents
==============  ===============  ==========================================================
0 to 300        west column      AHB-Lite slave, synchronizers, register bank, AHB, clock,
                                 reset and scan pins
300 to 1,726    channel 0        four macros, with the walker, read-data registers and
                                 return stack at the centre of the spine
1,726 to 3,454  centre           unpacker, packet queue and formatter of each channel,
                                 record arbiter
3,454 to 4,880  channel 1        as channel 0
==============  ===============  ==========================================================

From release 1.4 the record arbiter and both formatters form a region
of their own under the record span (section 9.4), 200 um deep and
reaching 40 um past each end of the span (1,766 to 2,157 um), in place
of the formatters' places in the centre regions. With the formatters at
the spine, the net from the ``rec_ready`` gate at the pin to the
arbiter's control logic beside them ran 629 um on a trial layout.

The cluster centre lies in the gap between the columns, on the middle of
the spine. From there the farthest ``dout0`` pin is about 740 um of
Manhattan distance away, the ``din0`` pins about 500 um and the address
pins about 390 um. The walk loop's estimates take 750 um for all of
them.

9.4 Pins
--------

The pins are the block's interface, and the capture block, the host
buffer block and the chip's AHB-Lite fabric are routed to them. They
are placed from the data flow: each span lies over the logic that it
serves, the bits of a bus lie in order, and no signal pin stands beside
a clock pin. The edges follow the requirements: trace ingress south,
records north, AHB-Lite and the clocks west, nothing east. The table
below gives every span in order of rising coordinate along its edge (y
on the west edge, x on the south and north edges), with the centres of
its first and last pins. Every pin centre lies on a track of its layer.

========  ======  =============================================================  =====  =====================  =========
Span      Edge    Pins, in order                                                 Dir    Centres (um)           Pitch
========  ======  =============================================================  =====  =====================  =========
scan      west    ``scan_mode``, ``scan_en``, then ``scan_out[i]``,              mixed  518.50 to 587.86       4.08 um
                  ``scan_in[i]`` for i from 7 down to 0
reset     west    ``rst_n``                                                      in     591.94                 --
core      west    ``clk_core``                                                   in     600.10                 11 free
host      west    ``hresetn``, ``hsel``, ``htrans[0]``, ``htrans[1]``,           mixed  608.26 to 649.06       4.08 um
                  ``hwrite``, ``hsize[0]`` to ``[2]``, ``hready``,
                  ``hreadyout``, ``hresp``
address   west    ``haddr[0]`` to ``haddr[15]``                                  in     653.14 to 714.34       4.08 um
bus       west    ``hclk``                                                       in     722.50                 11 free
write     west    ``hwdata[0]`` to ``hwdata[31]``                                in     730.66 to 857.14       4.08 um
read      west    ``hrdata[0]`` to ``hrdata[31]``                                out    861.22 to 987.70       4.08 um
trace0    south   ``trc0_valid``, ``trc0_sync``, ``trc0_ready``,                 mixed  1,809.41 to 1,950.17   4.14 um
                  ``trc0_data[0]`` to ``[31]``
trace1    south   ``trc1_valid``, ``trc1_sync``, ``trc1_ready``,                 mixed  3,122.71 to 3,263.47   4.14 um
                  ``trc1_data[0]`` to ``[31]``
record    north   ``rec_data[0]`` to ``[39]``, ``rec_valid``, ``rec_ready``,     mixed  1,781.81 to 2,117.15   4.14 um
                  ``rec_data[40]`` to ``[79]``
========  ======  =============================================================  =====  =====================  =========

The west pins are met3 shapes of 0.30 by 0.80 um on the horizontal met3
tracks (0.34 um plus a multiple of 0.68 um), and the south and north
pins met2 shapes of 0.14 by 0.485 um on the vertical met2 tracks (0.23
um plus a multiple of 0.46 um). Each shape has the layer's minimum
width and the depth that gives its minimum area. The signal pitch is
six met3 tracks (4.08 um) or nine met2 tracks (4.14 um). That is the
4 um spacing of the earlier releases' pins, which routed clean, on the
track grid, and it leaves five met3 or eight met2 tracks free between
two pins for the wires that turn into the block and for the
neighbour's wiring at the boundary. A 35-pin trace span is then 141 um
wide and the 82-pin record span 335 um.

Each span is placed from the regions of section 9.3 and the clock parts
of section 9.6, so that the interface cells that it pulls to the edge
(section 9.7) lie inside a part that holds sinks already and no clock
tap is added:

- ``trace0`` is centred over channel 0's unpacker in the centre's first
  clock part (1,732 to 2,277 um), and ``trace1`` over channel 1's
  unpacker in its third part (2,822 to 3,367 um).
- ``record`` lies in the centre's first part, over the record region of
  section 9.3. On a first trial layout the span ran from 1,832 to
  2,168 um, and the second formatter then reached past 2,277 um and put
  a register into the centre's second part. The span therefore starts
  50 um further west. ``rec_valid`` and ``rec_ready`` stand in the
  middle of the data, where the arbiter's control logic lies between
  the formatters and the data registers. At the west end of the span
  the net from the ``rec_ready`` gate to that logic ran 328 um.
- The AHB-Lite spans lie in the west column beside the slave, in signal
  groups (control, ``haddr``, ``hwdata``, ``hrdata``), and the reset
  and scan spans below them, where the core reset synchronizer stands
  on the spine. The west column holds no ``clk_core`` part (section
  9.6).

Each clock pin stands where its tree starts and keeps 11 free met3
tracks on both sides, so that its nearest signal pin lies 12 tracks
(8.16 um) away, twice the signal pitch. No signal wire can then run on
the tracks beside the clock's entry wire. ``clk_core`` stands 0.08 um
below the spine line (600.18 um), so that its trunk runs straight east
from the entry buffer. ``hclk`` stands 122.3 um above the spine line,
between the address and write-data spans, beside the slave's registers
that its tree serves. No supply shield is
added, and the supply pins and grid are those of section 9.5.

``scan_in[0]`` is the scan input nearest the slave. The ``hclk``
registers head chain 0 (section 8.1), and the scan stitch stops with an
error if another chain's input would lie nearer them.

The floorplan draws every pin from the pin plan (``flow/pin_plan.txt``,
expanded by ``scripts/pin_plan.py``), and no pin placer chooses a place.
``make check-pins`` finds every pin at its planned shape, every span in
order at its pitch, every pin centre on its layer's tracks as the
layout gives them, the free tracks beside each clock pin, and no router
marker within 1 um of a pin. It was seen failing on two bad inputs: two
bits of ``rec_data`` swapped, and ``rst_n`` moved to two tracks from
``clk_core``.

9.5 Layers and power grid
-------------------------

Signals route on met1 to met4. The power grid has met4 straps
(vertical) and met5 straps (horizontal) over met1 rails. The met5 straps
cross the macros and connect through via4 to each macro's met4 supply
ring. The block's supply pins are its met5 straps, where the chip grid
joins it.

The static IR drop is held to 3% of the supply on each rail (54 mV at
1.80 V), counting 6 mW for each macro. The macros take 48 mW and the
logic about 20 mW at 75 MHz (estimate), about 38 mA on each rail at
1.80 V. The drop is measured from the met5 pins, and the chip grid's own
drop to those pins is outside this figure.

9.6 Clocks
----------

``clk_core`` enters on the west edge and runs as a trunk of clock
buffers along the middle line of the spine, from an entry buffer beside
the pin to the last tap in channel 1. The trunk is cut into equal
segments of at most 600 um, each ending in a ``clkbuf_16``. Such a
stage takes about 0.39 ns at the slow corner on the placement estimate,
with a slew of 0.17 ns, while a stage of 1,200 um took 1.18 ns, so
longer segments save no time (run 007). The trunk of the current layout
is given below.

================================  ==========================================
Quantity                          Value
================================  ==========================================
entry buffer                      x 11 um, y 476 um, beside the pin
spine line                        y 600.2 um, midway between the macro rows
segments                          7 of 599 um
trunk cells                       8 ``clkbuf_16``, the entry buffer included
last tap                          x 4,080 um
================================  ==========================================

The regions of section 9.3 are found from the macro boxes, and each is
cut into parts no wider than 800 um. The registers and clock gates of a
part hang on one tap, a ``clkbuf_16`` on the spine at the mean x of
those sinks, which takes its input from the trunk segment that passes
it, so a tap adds no stage to the trunk. With one tap for each region
the centre's tree spanned both channels' queues and arrived last, at
4.9 ns, against 4.4 ns with parts of 800 um (run 007). The four macro
clock pins of each cluster have a tap of their own at the cluster
centre, and each pin has a ``clkbuf_4`` against it, which keeps the
wire into the macro short. The west column holds no ``clk_core`` sink
of its own, because its 31 ``clk_core`` registers lie behind a clock
gate of the register bank in channel 0, so it has no tap. A part that
holds fewer than 8 sinks hangs them on the tap nearest them, because a
lone register that placement pulls across a part's edge would
otherwise get a tap and a padded tree of its own (a formatter register
at 2,278 um and an unpacker register at 2,645 um did so on two trial
layouts of release 1.4). The taps of run 007 are listed below.

=======================  ============  ======  ===============  ===========
Tap                      x (um)        Sinks   Trunk segment    Pad cells
=======================  ============  ======  ===============  ===========
channel 0, west part     745           44      1                14
channel 0, macros        1,019         4       1                20
channel 0, east part     1,422         26      2                11
centre, first part       1,872         144     3                9
centre, second part      2,754         11      4                5
centre, third part       3,167         158     5                0
channel 1, west part     3,438         27      5                1
channel 1, macros        4,080         4       7                6
=======================  ============  ======  ===============  ===========

The tree builder grows the leaf trees in two passes. The first builds a
tree on every net behind a clock gate or macro driver, with its cells at
most 300 um apart, because a gate can stand at one end of registers
spread over 1 mm (one such tree gave 0.67 ns of clock slew, run 013).
The second builds one tree under each tap, which balances the gates and
macro drivers against the trees that already stand below them. Both
passes have a skew limit of 0.30 ns of their own, so that no skew is
spent on purpose inside a tap, and build to a sink slew of 0.22 ns at
the slow corner, since routing slows the leaves (with 0.27 ns behind the
gates, one gated tree reached 0.62 ns at the tree stage, run 009). The
cells of both passes are clock buffers and inverters only, and the
first pass takes none of strength 16. The builder bounds slew at the
registers alone, and behind a walker's read gate it once had one
``clkinv_16`` drive sixteen others (0.61 pF, 0.68 ns of slew at the slow
corner). A ``clkinv_16`` input loads its driver with 38 fF against
20 fF for a ``clkinv_8``. Release 1.5 held every tree cell to 12 loads
instead, which cost 316 cells (run 031). A tap whose
sinks arrive early is then padded with ``clkbuf_2`` cells ahead of its
tap buffer, until its mean arrival at the slow corner on the placement
estimate lies within 0.1 ns of the latest tap's. The pads of each round
are legalized before they are timed, because with pads timed while
they stood on one spot, their tap arrived 13 to 22 ps a pad later on
routed wires than timed (run 013). The macro
clocks are thus balanced with the registers that read and address
them.

``hclk`` serves only the west column. Its tree is delayed at its root by
``clkbuf_2`` cells until its mean arrival lies no more than 0.5 ns before
that of ``clk_core``, so that the bridge paths between the two trees
meet hold in mode ``shift``. The skew within ``clk_core`` is held to
0.7 ns, and the transition at every pin of either tree to 0.6 ns at
every corner and mode. The routed layout of run 007 gives the figures
below, on extracted parasitics, with the macro clock pins counted among
the sinks.

==========================================  ========  ========  ========
Figure                                      Slow      Typical   Fast
==========================================  ========  ========  ========
insertion delay, earliest sink (ns)         4.689     2.626     1.738
insertion delay, latest sink (ns)           5.262     2.900     1.918
skew within ``clk_core`` (ns)               0.574     0.274     0.180
skew in the west column (ns)                0.031     0.018     0.015
skew in channel 0 (ns)                      0.254     0.159     0.114
skew in the centre (ns)                     0.574     0.274     0.180
skew in channel 1 (ns)                      0.161     0.079     0.052
worst clock slew at any pin (ns)            0.498     0.301     0.221
==========================================  ========  ========  ========

The clock network takes 3.25 mW of the block's 33.3 mW at the typical
corner, with the data inputs at an activity of 0.2 (run 007).

9.7 Interface cells
-------------------

Every data port has an interface cell, its first logic inside the
block, and that cell stands at the port's pin. For an input these are
the first cells that the port reaches through its port buffer,
repeaters (buffers and inverter pairs) and hold cells. For an output it
is the cell that drives the port through them, which is a register for
every output of the block. The cells of each interface are given below.

============================================  ===========================================================
Ports                                         Interface cells
============================================  ===========================================================
``trc0_data``, ``trc0_sync`` (and channel 1)  the unpacker's input muxes ahead of its three word registers
``trc0_valid`` (and channel 1)                the unpacker's accept gate
``trc0_ready`` (and channel 1)                the unpacker's ``trc_ready`` register
``rec_data``, ``rec_valid``                   the record arbiter's ``rec_data`` and ``rec_valid`` registers
``rec_ready``                                 the first gate of ``rec_ready`` towards the arbiter and
                                              ``record_stall`` (the arbiter's room term)
``hsel``, ``htrans[1]``, ``hready``,          the slave's start and reject gates and its address-phase
``hsize``, ``haddr``, ``hwrite``              registers (``bridge_address``, ``bridge_write``)
``hwdata``                                    the slave's write-data registers (``bridge_wdata``)
``hrdata``, ``hreadyout``, ``hresp``          the slave's read-data and response registers
============================================  ===========================================================

The ports below have no interface cell, for the reason given.

==============================  ===================================================================
Ports                           Reason
==============================  ===================================================================
``clk_core``, ``hclk``          clock roots: the trunk's entry buffer and the ``hclk`` root buffer
                                stand at the pin (section 9.6)
``rst_n``                       asynchronous reset into the core reset synchronizer, which stands on
                                the spine with the reset tree that it drives (section 5.4)
``hresetn``                     asynchronous reset of every ``hclk`` register that has a reset, the
                                acknowledge synchronizer included (section 5.5)
``scan_en``, ``scan_mode``      held constant in every mode; ``scan_en`` drives a buffer tree to
                                every scan flip-flop
``scan_in``, ``scan_out``       the chain's first and last flip-flops, chosen nearest the pins by the
                                scan stitch (section 8.1)
``htrans[0]``                   not read by the slave, which tells transfers by ``htrans[1]`` alone
==============================  ===================================================================

Placement finds these cells by that rule, without a list of names. After
the first global placement each interface cell is placed 5 um inside
the core at its pin (at the mean of its pins, where it serves several),
further cells at the same pin a row further in, and the cells are held
there while the timing-driven pass places the rest of the logic. The
record arbiter and both formatters form a region under the record span
(section 9.3), so that the logic behind ``rec_ready`` and ``rec_valid``
lies at their pins as well. Release 1.3's placement rule for
``record_stall``, which puts a register of the west units that captures
a port of another edge beside that port's other loads, is kept, and it
now places ``record_stall`` at the ``rec_ready`` pin.

Each interface cell must stand within 100 um of its pin centre
(Manhattan distance between the pin's centre and the cell's centre), and
the routed length of the nets between a pin and its interface cells may
total 300 um. For an input whose interface cell is a gate, the gate's
output net counts as well, because the port's budget runs on to the
register behind it. The 100 um leave room for a span's registers in
several rows and for their spread along the edge: the 81 record
registers (``sdfxtp_2`` and one ``sdfrtp_4``, 10.12 and 12.88 um wide)
need about 820 um of row under a span of 335 um, about three rows. The
300 um lie
below half the 619 um net that carried release 1.3's worst RC error,
and below the width of the record region, the widest unit that a span
serves. ``make check-port-cells`` measures both on the routed layout,
with the port buffers, repeaters and hold cells on the way. On release
1.3's layout it fails at 190 of 241 ports for the distance and 155 for
the length, among them ``rec_ready`` (the nand2b at the pin drives a
619.3 um net to the arbiter, 634.8 um in total) and ``rec_data[79]``
(its register 1,397.8 um from the pin). It was also seen failing on two
bad inputs: the register of ``rec_data[15]`` moved 600 um, and a 400 um
wire added to the ``rec_ready`` port net.

10 Sizes and margins
====================

The figures in this section are the plan, derived from the units and
the cell library. Each is an estimate until the run named with it
confirms it.

10.1 Cells
----------

The flip-flops follow from the widths of the units, as given below.

=========================  ==============  ==================================================
Unit                       Flip-flops      Derivation
=========================  ==============  ==================================================
unpacker                   140             128-bit bit buffer, fill level and state
packet queue               970             16 entries of 60 bits, two pointers
walker                     490             128 read data, 64 pre-decode, 104 targets, 40
                                           window end, 60 head entry, ``pc``, ``start``,
                                           ``count``, map, limit counter, state
return stack               422             32 entries of 13 bits, count
formatter                  167             four records of 41 bits, pointers
one channel                2,189
two channels               4,378
register bank              490             registers, counters, span counters, bridge
                                           payload and response, image stages
AHB-Lite slave and others  110             transfer state, payload, read data, synchronizers
block                      about 5,000
=========================  ==============  ==================================================

The placed count builds up from the planned logic as shown below.

=================================================================  ==========
Part                                                               Cells
=================================================================  ==========
planned logic (section 2.1)                                        28,000
registers that synthesis keeps instead of merging (about 5%)       1,400
clock tree buffers and clock gates                                 450
drivers at the macro address and mask pins                         104
buffers beside the ``dout0`` pins                                  256
port 1 tie cells and lockup latches                                40
repair for transition, capacitance, fan-out and hold (estimate)    5,800
placed cells                                                       36,000
=================================================================  ==========

The placed count leaves out taps, fill and decap, which would otherwise
more than double it (tdec design review, finding R12).

The figures above are the plan. The first synthesis gave 17,983 cells
and the first placement 21,981, with 5,854 flip-flops (runs 001 and 002,
which give the count by unit). Every unit came in below its estimate
with ``RAS_DEPTH`` at its maximum of 48. The stack and queue entries
hold 12-bit offsets (finding R10), the unpacker takes every field from
one fixed window after a single shifter, and the walker precomputes
targets per halfword with 13-bit adders. The planned size is therefore
corrected to 22,000 placed cells, and the placed count must lie within
10% of it (19,800 to 24,200). The project's size check judges the routed
layout against this corrected plan. The outline, which the macros
dominate, is not affected. It is 4819.42 by 1204.96 um at 44.9%
utilization on the synthesized netlist with scan. Placement repaired to
the margin of section 10.3 (2.30 ns) takes about 1,000 more cells than
at 0.70 ns, which brings the routed layout to about 24,000 cells, near
the top of that range (run 013).

Release 1.2 adds the stall counter of section 12 by an ECO on the
routed layout of release 1.1. In the patch's synthesis the register
bank, the AHB-Lite slave and the top level together grow by 162 cells.
At release 1.1's ratio of placed to synthesized cells (24,002 to 17,734,
1.35) that is about 220 placed cells, so release 1.2 is planned at
22,220 placed cells, and its size check allows 19,998 to 24,442.
Release 1.2.1 makes the same change as a smaller ECO and keeps that
plan.

Release 1.3 takes the change into the RTL and lays the block out anew,
so its logic is planned at the same 22,220 placed cells, and the size
check allows 19,998 to 24,442 logic cells as before. The spare cells of
section 13 and their tie cells are planned and counted apart from the
logic, by their name.

Release 1.8 takes the stall count hold of release 1.7 into the RTL and
registers the base at each formatter (section 4.3). In its synthesis the
formatters, the register bank and the AHB-Lite slave grow by 45 cells,
and the flow's bound on the read data nets (section 10.5) adds buffers
at the macros' read pins. Release 1.8 keeps the plan of 22,220 placed
logic cells and the size check's range of 19,998 to 24,442. Its release
layout holds 24,361 logic cells, and placement seeds 2 and 3 lie within
the range, while seed 4 lies 215 cells over it (run 041).

Release 1.9 changes only the RTL's structure (section 2.1), with the
same synthesized cells, and keeps the plan and range. Its release
layout holds 24,432 logic cells, 10 under the bound, and seeds 2 to 4
hold 23,968 to 24,328 (runs 046 and 047).

10.2 Area and utilization
-------------------------

A scan flip-flop ``sdfxtp_2`` takes 27.5 um2. The other 31,000 cells are
taken at 7.2 um2 on average, a mix of gates, muxes and buffers. About
45,000 tap cells of 1.25 um2 serve 3.7 mm2 of rows. The area comes to
the figures below.

============================  ============
Part                          Area (mm2)
============================  ============
5,000 flip-flops              0.14
31,000 other cells            0.22
45,000 taps                   0.06
standard cells and taps       0.42
eight macros                  2.28
total at 45% utilization      6.0
============================  ============

The standard cells fill only about 11% of the rows. Congestion is set by
the read buses and the address fan-back in each cluster and by the
unpacker's aligner, not by density.

10.3 Setup margins
------------------

Each stage of the flow carries a setup margin that covers its drift to
routed extraction, and is repaired to it. The drift of an endpoint is
its setup slack at the stage less its slack on the routed layout, at the
slow corner in mode ``func``. The check judges every endpoint of that
mode, and no endpoint may drift past its stage's margin. Endpoints that
meet a margin and fail after routing (escapes) are the second figure.

The drift of each endpoint is split into three parts on its worst path.
The clock part is the change of capture less launch arrival, CRPR
included. The cell part is the delay of cells inserted or resized on the
path after the stage, with hold cells counted apart. The rest is the
change in delay of the same cells and nets, and of the check time. The
release 1.0 layout gave the split below (run 013), in ns.

==================================  ===============  ===============  ===============
Part, worst and 99.9th percentile   After placement  After CTS        After route
==================================  ===============  ===============  ===============
clock                               4.71 / 1.44      0.54 / 0.34      0.29 / 0.26
hold cells                          2.51 / 2.23      2.51 / 0.53      0 / 0
other inserted cells                2.16 / 1.29      0.41 / 0.28      0 / 0
resized cells                       2.40 / 1.25      2.47 / 0.66      0 / 0
same cells, nets and check time     1.53 / 1.09      1.08 / 1.04      0.51 / 0.39
total                               6.67 / 2.50      2.21 / 1.14      0.51 / 0.40
==================================  ===============  ===============  ===============

The scan data inputs of mode ``func`` were the largest drift, because
their input budget counts from the mean clock arrival, which is zero
before the tree. They are out of timing in that mode now (section 8.4).
The flow removes the other parts it can foresee at their cause, as
listed below.

==============================================  ================================================
Cause                                           What the flow does
==============================================  ================================================
port budgets count from the mean clock          placement times each clock at a planned mean
arrival after the tree                          arrival (``clk_core`` 4.40 and ``hclk`` 4.39 ns,
                                                as a release 1.5 trial measured)
the tree clocks a gate ahead of its registers   placement times each gate's clock pin early by
                                                0.31 + 0.15 x log2(registers) ns, measured on
                                                that trial (rms error 0.15 ns)
hold cells on port paths (``hresetn``)          placement repairs hold against that planned
                                                clock, and starts the checks of ``hresetn``
                                                0.25 ns early for the fast-corner skew of the
                                                registers it reaches; mode ``shift`` holds
                                                both resets high (section 5.2)
setup repair resized cells on paths that met    after placement, setup repair changes only the
                                                cells of paths under the stage's margin
a delay cell added 2.5 ns of setup delay to     the route stage pads hold with buffers only
mend 0.05 ns of hold
weak repeaters on the 3 mm chains between the   placement builds the long chains again from
register bank and the macros, whose delay       strong repeaters, keeps them, and later design
follows the estimates' error, and buffers       repair leaves their nets alone (section 10.7)
that later stages added to them
==============================================  ================================================

Until release 1.4 the constraints of mode ``shift`` timed ``rst_n`` as
a switching input, so the removal check of the scan bypass at the fast
corner left the clock-tree and route stages to pad ``rst_n`` with up to
2 ns of hold buffers, and the plan stood at 4.8 ns to make placement pad
it instead. With both resets held high in that mode, the plan is the
measured arrival. The one hold need the plan still hides is the skew of
the registers behind ``hresetn`` at the fast corner, up to 0.16 ns after
the mean on the release 1.5 trials (the AHB spare flops). The route
stage pads every endpoint within about 0.03 ns of its 0.05 ns hold
margin, so the lead of 0.25 ns covers both. The project's reset cells check fails if any stage
after placement adds a cell on ``rst_n`` or ``hresetn``.

The clock tree still adds its skew and the planned lead's error, the
clock tree stage and the route stage add the hold cells that skew
needs, and the placement and global-route estimates differ from
extraction. The margins are derived from these remaining parts on the
built trunk (run 013), each with about 0.1 to 0.3 ns in hand.

==================================  ===============  ===============  ===============
Part, worst and 99.9th percentile   After placement  After CTS        After route
==================================  ===============  ===============  ===============
clock                               0.85 (99.9th)    0.44 / 0.33      0.17 (99.9th)
hold cells                          0.92 / 0.57      0.92 / 0.53      0 / 0
other inserted cells                0.51 / 0.33      0.51 / 0.33      0 / 0
resized cells                       0.56 / 0.35      0.21 / 0.04      0 / 0
same cells, nets and check time     1.41 / 1.36      1.33 (99.9th)    0.43 / 0.35
total                               1.96 / 1.91      1.47 / 1.42      0.49 / 0.41
margin                              2.30             1.70             0.60
==================================  ===============  ===============  ===============

A clock part given as a 99.9th percentile alone has a larger worst value
on a few endpoints whose worst path starts elsewhere after routing, and
which the same-cells part offsets. Each stage is repaired to its margin,
so a larger margin is a tighter stage. Placement repaired to 2.30 ns
costs about 1,000 cells against a margin of 0.70 ns (section 10.1).

10.4 Hold margin
----------------

Hold is checked at the fast corner ``ff_n40C_1v95`` as well as at the
slow one, with 0.05 ns of uncertainty. Placement repairs hold in both
modes to 0.1 ns against the planned clock of section 10.3, which takes
in the port paths whose budgets hold against the mean clock arrival.
Hold repair after clock tree synthesis aims at 0.1 ns of slack, which
covers the change of local skew when the clock nets are routed, and the
route stage aims at 0.05 ns with buffers alone. The macro hold figures
rest on the typical view (section 7.3).

10.5 Electrical limits
----------------------

The electrical limits are given below.

==========================================  ============
Limit                                       Value
==========================================  ============
transition, data nets                       1.2 ns
transition, every pin of a clock tree       0.6 ns
transition, macro address and mask pins     section 7.4
skew within ``clk_core``                    0.7 ns
static IR drop on each rail                 3%
==========================================  ============

The macros' read data pins drive at most 27.56 fF at the slow corner.
Their nets run on met4 beside the grid's straps, where extraction read up
to 1.50 times the placement estimate on the first release 1.8 layout
(``u_ch0/u_sram0``, ``dout0[13]``, 19.4 against 29.1 fF). The flow
therefore holds every macro output net to 18 fF in each stage's repair,
which at that ratio stays under the pin's limit.

10.6 Parasitic correlation
--------------------------

The technology set-up writes a resistance and a capacitance for each
routing layer. On the routed layout, the delay of each of the 1,000
worst ``clk_core`` paths is computed twice, once from those per-layer
values on a new global route of the layout and once from the extracted
parasitics. The two must agree within 5% on every path at the slow
corner (max rules). The fast corner (min rules) is reported as a second
figure. The paths are those of mode ``func``, which times no scan data
(section 8.4). A path from an input counts from the pin that the port
drives, because the port's driving cell is no part of the layout, and
the estimate's timer books its delay ahead of the port while the
extracted timer books it after (78 ps at the slow corner into the
``buf_12`` of ``rec_ready``, which made the one path beyond 5% in run
013). The ``scan_in[1]`` path, which lay beyond 5% in release 1.0, is
measured in mode ``shift`` as a third figure.

Every net whose pins span more than 300 um (half the perimeter of their
bounding box), clock nets included, is kept to met3 and met4, both in
the route stage and in the global route of the estimate. Left free, the
global route and the detailed router chose between met1/met2 and
met3/met4 for such a net each in its own way, and the two pairs differ
about seven times in resistance per um.

The resistance of each layer comes from the kit's extraction rules. The
capacitance per um of met1 to met4 is fitted to extraction, once for
each rules set (min, nom and max). A least-squares fit without an
offset sets each net's extracted capacitance equal to the sum, over the
four layers, of the capacitance per um times the net's length on that
layer. The length is the one that the estimate counts on its global
route, which is shorter than the router's reported global-route length
by about a gcell a wire. Clock nets are left out, and li1 and met5 keep
the set-up's own model. The inputs of the fit are listed below.

======================  ================================================
Input                   Source
======================  ================================================
routed layout           final stage of the flow, at one placement seed
                        or several pooled
extracted capacitance   the kit's OpenRCX rules, min, nom and max
length per layer        the estimate's global route at the slow corner,
                        weighted by crowding, with 1 fF/um on one layer
                        at a time
clock nets              nets that carry a clock in mode func
======================  ================================================

``make layer-capacitance`` fits the layout in the build and writes the
table ``tech/layer_capacitance.txt``, which the technology set-up reads.
``make check-layer-capacitance`` fits it again and passes when every
value of the table lies within 0.005 fF/um of the refit. That is the
largest change between refits of successive layouts, each built with
the table of the one before (run 008). The table must be fitted again
when the floorplan, the routing layers, the long-net rule above or the
extraction rules change, and whenever the reproduction check fails.
Because the table is an input of synthesis and of every layout stage, a
new table is followed by a rebuild and a second check.

Release 1.3 missed the table of release 1.1 by 0.0079 fF/um on met2. The
long runs on met2, 120 um and more, move that value most, since their
capacitance per um rises with their neighbours and the fit weights them
by their length. Fitted on the release 1.3 layout and again on each
rebuilt layout, the table never reproduced itself: successive refits
swung about the table that their layout was built with by 0.0056 to
0.0115 fF/um. The table is therefore the mean of the table in force and
the refit of the layout built with it (``make layer-capacitance
FIT_DAMPED=1``), and the layout built with that table reproduces it
within 0.0031 fF/um (runs 022 and 023).

Release 1.4 moved every port net and put the unpackers' input stages at
the south pins, and over the 13 trial layouts of run 025 the refit lay
0.0029 to 0.0124 fF/um from the table that each was built with, so
whether a layout passed turned on the layout (0.0051 fF/um on release
1.4's, run 026).

The router has two estimates of a global route (run 028). With one set
of wire values for every corner it takes taut routes from pin to pin
and weights each wire's capacitance by how full the global route leaves
its gcells, from 0.68 for a lone wire to 1.64 in a full channel. With
values that differ between corners it uses wires between gcell centres
and a met1 wire from every pin to the centre of its gcell, whatever is
asked. Until release 1.5 the route stage, which reads both corners,
repaired on the second, while the RC check and the fit, which read one,
measured the first. What run 025 took for counted length (887.9 um of
met3 for a net of about 620 um) was the weight: the same net routed
alone counts 484 um, and with the weight at 1, 656 um. The weight is a
real effect, since straight met3 nets extract at 0.113 fF/um alone and
0.217 fF/um in a full channel, and length alone fits extraction worse.
The route stage now repairs setup on the max rules at every corner, so
that route repair, the RC check and the fit share the weighted
estimate, and hold at the fast corner on each corner's own values. The
length in the fit is the weighted one, as the estimate uses it.

Refitted on one layout, the table sat at that layout's end of the
spread between layouts: met1 at the max rules refitted from 0.1643 to
0.1694 fF/um over four seeds, against a standard error of 0.0009 within
one fit. The table of release 1.5 is therefore the fit of the pooled
nets of the four seed layouts of run 028 (``make layer-capacitance
FIT_POOL=...``), and the layouts built with it lay 0.0025 to 0.0043
fF/um from their refits. The header of the table gives what its source
layouts measured, and the run records give the reproduction. Release
1.8's table is the pooled fit of its own four trial seeds in the same
way (run 041), within 0.0020 fF/um of release 1.5's, since seed 1 of
those trials refitted met4 0.0066 fF/um above that table and seeds 2
to 4 within 0.0033.

The estimate's weight follows extraction on average, within about 0.01
fF/um on long met3 nets, but single nets spread 15 to 20% around it,
both ways. The RC check's remaining misses are nets estimated heavier
than they extract, on the channel 1 macro reads of release 1.4 (one
path at seeds 3 and 4, worst +5.99%), and the clock is estimated late
at channel 1 because the trunk extracts at 0.157 fF/um against the
table's 0.178 fF/um for met3, which is fitted on signal nets.

The spread was traced net by net on the write data of channel 1 and on
the read nets of ``u_ch1/u_sram1`` (run 031, ``make net-caps``). The
weight rises with a net's extracted capacitance per um, but only about
half as fast (a slope of 0.56 in logarithms over the 1,036 long met3
nets of release 1.5), so a net among more neighbours than its gcells
show is counted light, and one with fewer is counted heavy. The light
nets of the write data also draw 18 to 21% of their wire as met4 jogs,
against 4 to 7% that the global route counts. The bus's coupling to its
own bits, the layer prices, the macro edge and gcells that a macro
covers in part lie within a few percent of the population and explain
none of it. The weight is the router's, and no setting tells it a net's
own neighbours, so the long chains are built so that their delay
follows it less (section 10.7).

10.7 Long repeater chains
-------------------------

Each channel's image request stage drives the ``din0``, address and
write enable pins of its four macros from the register bank at x 1,025
um, 3 mm from channel 1's macros, and the image read data come back the
same way to the register bridge. The timing-driven placement pass
buffers such nets with the weakest cells that meet the transition
limit. A weak repeater's delay follows its wire's capacitance, which
the estimates miss by 15 to 30% on single nets (section 10.6). On
release 1.5 the five repeaters on channel 1's ``din0[17]`` (a
``buf_4`` and ``inv_2`` to ``inv_8``, each on 300 to 950 um of wire)
took 3.9 ns routed against 2.8 ns at placement. The route stage's
design repair also buffers nets that meet their limits narrowly on its
heavier estimate, and at seed 4 it put a ``buf_2`` into such a chain
after the clock tree (0.92 ns of drift).

Placement therefore builds these chains again before the rest of its
repair, by the rule below, and keeps them.

=============  ================================================================
Step           Rule
=============  ================================================================
chain          the nets and repeaters from a cell input back to the first cell
               that is no buffer or inverter
chosen         a chain into a macro that spans more than 300 um (half perimeter
               of its pins), and any other over 2,000 um
built again    buffers removed, inverters kept for polarity and made
               ``inv_8``, repeaters of strength 8 and up at most 600 um apart,
               at the transition limit
kept           repeaters kept from resizing and removal to the end; the
               clock-tree and route stages' design repair leaves the chains'
               nets alone, while hold and antenna repair still reach them
=============  ================================================================

No endpoint leaves the stage margins' population and none gains a
timing exception. The worst drift of the image path's endpoints
(``din0``, address, enables and the stage registers) at placement seeds
1 to 4 is given below (runs 028 and 031), in ns.

=============  =====================  =====================
Stage          Release 1.5            Release 1.6
=============  =====================  =====================
placement      1.93 to 2.23           1.53 to 1.60
clock tree     1.54 to 1.91           1.06 to 1.21
route          0.33 to 0.67           0.29 to 0.37
=============  =====================  =====================

After the clock tree, only hold cells are added on the image path, on
channel 0's write data beside its macros (up to 0.36 ns). The worst
drift of the block now lies on the image read data into the register
bridge at the clock-tree stage (up to 1.44 ns).

11 Verification plan
====================

11.1 Reference model
--------------------

The reference model in ``model/`` contains an RV32IC program builder and
executor, a trace encoder with implicit return, and a decoder that
follows the tdec interface description. Each case runs a program,
encodes the retired path into packets and decodes them. The decoded
records must match the blocks of the executed path, so the model checks
the encoder and the decoder against each other. The case files in
``tests/cases/`` hold the image, the trace words and the expected
records, and name the model script that generated them.

11.2 Testbench runs
-------------------

The self-checking testbench drives both trace links, the record link
and the AHB-Lite port, and compares the records of each channel, in
order, with the model's. The order between channels is free (interface
description, section 6.1) and is not checked beyond the alternation
rule. The runs are listed below with the review items that each covers
(tdec design review).

==========================  =========================================================  ==================
Run                         Contents                                                   Review items
==========================  =========================================================  ==================
workload                    both channels, ingress never empty, ``rec_ready`` high,    R1
                            periodic syncs, window interval printed
back-pressure               random ``trcN_valid`` gaps and ``rec_ready`` low spells,   none
                            full queue and full record FIFO
AHB                         every register, image load and read-back, every ERROR      none
                            case and meeting request of interface sections 7.3
                            and 9
core reset                  ``rst_n`` in mid-traffic and during image writes, an       R6, R7, C6
                            access in the first cycle after it ends, image read back
AHB reset                   ``hresetn`` in mid-transfer, a write and a read in the     R5, R6
                            first cycle after it rises
reset lengths               both resets at their minimum length, alone and together,   R6, C6
                            from a random start state, in each cycle of a bridge
                            transfer
errors                      format errors, subformats 2 and 3, walk errors of          R4, R7, C3, C4, C5
                            interface section 5.6, the walk limit, counter saturation
stack                       calls and returns past the depth in use at 32 and 16,      R2, R3
                            reported returns (longjmp, context switch, unwind)
disable                     disable and enable in mid-stream, image access while the   R7
                            channel is not idle
review cases                idle loop then trap sync, sync after branches, and the     R1, C1, C2, C3, C5
                            cases of review items C1 to C5 with their addresses
recstall, stallhold         from release 1.2: ``RECSTALL`` under back-pressure, a      E1
                            read and a clear inside a stall, channels disabled, core
                            resets, the OKAY response at 0x403C, then from release
                            1.7 ``CTRL`` bit 2 holding ``RECSTALL`` under
                            back-pressure, its clear, read-back and resets
record base, reset overlap  records waiting in the walker and the record FIFO across   none
                            a disable, a ``BASE1`` write and a new enable, then both
                            resets low together and released in either order,
                            ``rst_n`` rising 1 to 19 ns after ``hresetn`` and
                            ``hresetn`` rising at the first to third edge after
                            ``rst_n``, a read in the first cycle after ``hresetn``,
                            each start from S to S + 8 of section 5.6
==========================  =========================================================  ==================

The workload run prints ``FIGURE window_cycles N``, the cycles from the
first to the last window fetch divided by the windows fetched less one,
for the slower channel. Its limit is 3.0. All runs together stay within
the time that sign-off allows, since the same runs are repeated on the
netlists. Every run passes at both ``clk_core`` grades, and each
expectation that depends on the clocks is derived by the rule of section
6.3.

A run may name several tests, which it runs in turn
(``+test=recstall,stallhold``). Before each test after the first, both
resets are held low as at the start of a run, ``clk_core`` is stretched
once so that it meets ``hclk`` with the phase it has at time 0, and the
random numbers restart from the test's own seed in the list of
``+seed``. Each test therefore draws the same stimulus and meets the
same clock edges as in a run of its own. The sign-off allows twelve runs
at most.

11.3 Resets
-----------

The reset runs check the rules of section 5 against the tdec interface
description, section 10. Each reset is applied alone in mid-traffic, and
an access is made in the first cycle after each reset ends. Both resets
are applied at their minimum lengths (40 ns and one ``hclk`` period),
alone and together, from a random start state of the registers, and
with the assertion swept over every cycle of a transfer between the
clocks. After each reset the image is read back and the next transfer is
checked for the response that section 5.6 gives.

11.4 Scan flush
---------------

A script of the project simulates the netlist with scan in mode
``shift``. It shifts a pattern through each of the eight chains and
checks it at ``scan_out`` after as many cycles as the chain is long,
which also confirms the chain lengths and the lockup latches.

11.5 Four-state simulation
--------------------------

A short four-state simulation starts every register at X, applies both
resets and checks that no control output (``trc0_ready``,
``trc1_ready``, ``rec_valid``, ``hreadyout`` and ``hresp``) is unknown
from the first edge of each clock after its reset is released.

11.6 Layout and synthesis runs
------------------------------

The review items that the testbench cannot cover are checked by the
runs below.

==========================================================================  ============
Run                                                                         Review items
==========================================================================  ============
slew at the macro address and mask pins, slow corner, first placement and   R8
routed layout
first full layout pass, routing and LVS with no open on a macro pin         R9
first synthesis, cell count by unit in the runs table                       R10
placed slow-corner timing of the walk loop on the trial netlist, each       R11
stage with at least the placement margin of section 10.3
first full layout pass, placed-cell count by the project's own script       R12
==========================================================================  ============

12 Record link stall counter
============================

12.1 Function
-------------

Release 1.2 adds ``RECSTALL`` (tdec interface description, sections 8
and 8.1), which counts the cycles in which the record link is held back.
The register bank registers ``rec_valid`` and not ``rec_ready`` in
``record_stall``, one flip-flop on the ungated ``clk_core`` tree, and
counts it in ``stall_count``, 32 flip-flops behind their own clock gate
``u_stall_gate``. Registering the stall first gives the long wires from
the record pins on the north edge to the register bank in the west
column a whole cycle. The read mux takes the count at offset 0xF, and the
AHB-Lite slave no longer rejects 0x403C.

In releases 1.2 and 1.2.1 the RTL of release 1.1 stayed frozen in
``rtl/``, and the change was a patch in the ECO's folder (tdec ECO
recstall), which make applied to copies of the sources, with the bench
change as a second patch there. From release 1.3 both patches are part
of ``rtl/`` and ``tb/`` (section 12.4).

12.2 ECO on the layout
----------------------

The change is built into the final routed layout of release 1.1 by the
flow's functional ECO stage, not by a new layout. The patched RTL is
synthesized with the base settings. Synthesis is timing-driven over the
whole block, so even unchanged modules come out with other gates and gate
names, and only registers, macros and ports are matched by name.

Release 1.2.1 makes the change as the smallest change. The changed
registers keep their base logic, and a written netlist change joins it
where the old and new functions part (tdec ECO recstall, section 1): the
slave's offset-0xF term of ``unmapped`` (two base cells) gives way to
one nand2, and each bit of ``bridge_rdata`` takes the count through one
a21o behind an offset decode of the base address register, since the
base read mux gives 0 at offset 0xF. The new registers, the gate and the
counter's own logic come from the patched synthesis, except where a base
net already computes a signal they read (the synchronized reset,
``scan_en``, partial decodes, the record link's handshake): the stage
pairs nets by their simulated function and joins the nearest base copy.
Release 1.2 instead copied the changed registers' whole fan-in from the
new netlist and removed the base cells that then drove nothing.

The new cells are placed by their connections with every base cell
locked. The new flip-flops become scan flip-flops and join the chains
between two flip-flops of their clock, so that the eight chains stay
within 1% of each other (section 8.1). The new clock gate takes its
clock from the ``clk_core`` tree of its tap and gets a tree of its own,
built as the clock-tree stage builds them. ``record_stall`` joins a
register leaf net of its tap's tree, never a macro's clock net. Each join
is chosen so that the new registers arrive within the base registers'
arrival range at the slow corner and within the tree builder's sink
slew. No base clock-tree cell moves. An incremental global route, setup
and hold repair on the new and touched cells with margins for what
routing adds, detailed routing, antenna repair, one repair round on the
routed wires, fill and the final checks follow, as in the base flow's
last stages.

12.3 Targets
------------

The targets of the ECO follow from the plan of the change's own cells.
The ECO's document (tdec ECO recstall, section 3) derives them, and the
ECO's sign-off configuration sets them as goals on the figures that
compare the ECO layout with its start: at most 230 cells added, at most
2 removed, none resized and none moved (release 1.2: 780 and 501).
Release 1.2.1, like release 1.2, is planned at 22,220 placed cells
(section 10.1).

The stage margin of the route stage (section 10.3) holds for the ECO's
global route, and the skew limit of ``clk_core`` (0.7 ns) for the whole
layout.

12.4 Release 1.3
----------------

The RTL is frozen again at commit 99fcc62 for release 1.3. Its only
change from the freeze of release 1.1 (commit 25b3c58) is the change
request of release 1.2: the ECO's RTL patch, applied to ``rtl/``
unchanged, and its bench change with the bench run ``recstall``. The
sign-off command's equivalence check proved the release 1.2.1 layout's
netlist equal to the synthesis of that patched RTL (runs 020 and 021),
so release 1.3 has the function and interface of release 1.2.1.

The block is laid out anew from this RTL. ``record_stall`` captures
``rec_valid`` and ``rec_ready``, which meet at the record link on the
north edge of the centre, while the register bank is held in the west
column by the first placement pass and ends near the west end of
channel 0's spine. After the second global placement, a register of
the units that the first pass holds in the west column, whose data cone
captures a port of another edge, is therefore placed with the cone
cells that only it uses at the centre of that port's other loads. The
rule finds ``record_stall`` by its cone. The port path then stays short,
and the wire from ``record_stall`` to the counter's clock gate in the
register bank, about 1.9 mm, is a register-to-gate path with a whole
``clk_core`` cycle.
Without the rule, the ECO of release 1.2 moved the ``rec_ready`` setup
arc from -0.741 to -0.019 ns (run 019).

The seven mutants of the counter's logic are faults of the block's
sign-off configuration, each a patch on the sign-off's copy of
``rtl/``, and each must fail the bench.

13 Spare cells
==============

The base layout carries spare cells, so that a later change of a few
gates and one or two registers can be made in metal alone. The spares
stand in groups beside the logic they serve. Their inputs are tied off,
and their flip-flops are clocked, reset and scanned like the block's own
registers. The figures of this section come from the release 1.3 layout
of run 023.

13.1 Mix
--------

Each group holds the cells below, 16 in all and 198 um2.

=========  ===================================  ======  ==========================================
Kind       Cell                                 Count   Use in a change
=========  ===================================  ======  ==========================================
inverter   ``sky130_fd_sc_hd__inv_2``           2       polarity, and with nand or nor any small
                                                        function
buffer     ``sky130_fd_sc_hd__buf_4``           2       slew and long wires
nand       ``sky130_fd_sc_hd__nand2_2``         2       gating and decode terms
nor        ``sky130_fd_sc_hd__nor2_2``          2       gating and decode terms
aoi        ``sky130_fd_sc_hd__a21oi_2``         1       an AND-OR term in one stage
mux        ``sky130_fd_sc_hd__mux2_2``          1       a choice between an old and a new value
xor        ``sky130_fd_sc_hd__xor2_2``          1       compare, parity and toggle
delay      ``sky130_fd_sc_hd__dlygate4sd3_1``   1       hold
reset      ``sky130_fd_sc_hd__sdfrtp_2``        2       register with an asynchronous reset
set        ``sky130_fd_sc_hd__sdfstp_2``        1       register with an asynchronous set
tie        ``sky130_fd_sc_hd__conb_1``          1       the group's inputs
=========  ===================================  ======  ==========================================

The gates have drive 2, so that a spare can drive a few loads across a
unit. The flip-flops are the scan cells that the block's own reset and
set registers become, and the drive-1 flip-flops are barred by the
technology set-up. A change cannot add a cell, so the buffers and the
delay cell are there for the slew and hold that its new wires need
(section 13.6).

13.2 Groups
-----------

Each unit gets one group for each 800 of its placed cells, and at least
one. Its cells are counted by name after global placement, and a cell
belongs to the first unit whose names match it, so that each return
stack is counted apart from its walker. The units and their groups in
run 023 are given below.

========  ================================================  ========  =====  ======
Unit      Names                                             Clock     Cells  Groups
========  ================================================  ========  =====  ======
ahb       ``u_ahb_slave``                                   hclk      127    1
bank      ``u_reg_bank``, ``u_reset_sync``                  clk_core  2,191  3
stream0   ``u_ch0/u_unpacker``, ``u_ch0/u_queue``           clk_core  2,222  3
stack0    ``u_ch0/u_walker/u_stack``                        clk_core  1,366  2
walker0   ``u_ch0/u_walker`` without its stack              clk_core  3,682  5
format0   ``u_ch0/u_formatter``                             clk_core  268    1
stream1   ``u_ch1/u_unpacker``, ``u_ch1/u_queue``           clk_core  2,250  3
stack1    ``u_ch1/u_walker/u_stack``                        clk_core  1,357  2
walker1   ``u_ch1/u_walker`` without its stack              clk_core  3,598  4
format1   ``u_ch1/u_formatter``                             clk_core  270    1
record    ``u_record_arbiter``                              clk_core  535    1
========  ================================================  ========  =====  ======

The AHB-Lite slave is a unit of its own on ``hclk``. The register bank
is a ``clk_core`` unit, because its clock gates and most of its cells
stand in the spine of channel 0 and not in the west column (section
9.6). One group is planned for each 800 cells, rounded to the nearest
whole number, so walker1's 3,598 cells get 4. The 26 groups hold 416
cells, 26 of them tie cells, in 5,140 um2. That is 1.7% of the 23,778
placed logic cells, and it raises the utilization at placement from
45.36% to 45.45%.

On the release 1.4 netlist and layout, walker1 counts 3,645 cells and
gets a fifth group, so the 27 groups hold 432 cells, 27 of them tie
cells, in 5,338 um2, 1.8% of the 24,011 placed logic cells (run 026).
The reach, measured again on that layout, is 1,026 um for the gate kinds
(the delay cell's is the longest), 1,136 um for the ``clk_core`` flip-flops
and 266 um for the ``hclk`` flip-flops, within the bounds of section
13.5.

The count follows from the reach. At one group for each 800 cells every
placed cell but the ties has a spare of each gate kind within 1.1 mm
(section 13.5), which a spare buffer drives on met3 within the
transition limit. Twice the groups would shorten the reach by only
about a factor of 1.4, since it falls with the square root of the
count, and would take twice the area.

13.3 Places
-----------

The groups follow the data flow. A unit's cells are cut by x into shares
of equal count, the shares are refined as clusters, and each group
stands at the unit cell nearest the centre of its share. Its gates and
tie take the nearest free sites within 40 um as global placement left
them, with every blockage counted as taken, and detailed placement
legalizes them with the rest.

A flip-flop stands beside the nearest cell that already hangs on the
port net of its clock, a register or a clock gate. The clock trunk
gives a tap to each part of the block that holds such sinks (section
9.6), and a part without sinks gets no tap. So a ``clk_core`` spare
flip-flop stands inside the box of its part's other sinks, kept 10 um
in, where it neither adds a tap nor widens a tap's tree. Where that box
has no free site, it stands beside the next nearest sink. The west
column holds no ``clk_core`` sink, so a ``clk_core`` spare there would
add a ninth tap with its own tree and pads. The west column's group
therefore holds ``hclk`` flip-flops only, and ``hclk`` flip-flops stand
nowhere else, since the AHB-Lite slave is the only ``hclk`` logic.

The centre's middle part holds no sink in release 1.3, with or without
spares, so it has no tap, and the formatters' and the record link's
groups take their flip-flops beside the record arbiter's clock gate in
the first part of the centre. Those flip-flops can stand several
hundred um from their group's gates.

13.4 Wiring
-----------

A spare is wired so that using it changes only metal. Every spare
instance, its tie and their nets carry the prefix ``spare_``, and the
placed count can leave them apart by that name. The connections are
given below.

=============================  ==========================================================
Pin                            Net
=============================  ==========================================================
gate inputs                    the group's tie, output ``LO``
gate outputs                   none
flip-flop ``D``                the group's tie, output ``LO``
flip-flop ``CLK``              the port net of the unit's clock before the tree is built,
                               ``clk_core`` or ``hclk``, so that the tree builder gives it
                               a leaf of the ungated tree
flip-flop reset or set         ``rst_sync_n`` for ``clk_core`` (section 5.4), the port
                               ``hresetn`` for ``hclk`` (section 5.5)
flip-flop ``SCE``              ``scan_en``
flip-flop ``SCD``, ``Q``       the scan chains, stitched by location like every other
                               flip-flop, the ``hclk`` spares at the head of chain 0
                               before the lockup latch
=============================  ==========================================================

The resets are those of the registers each clock already serves, so no
spare adds a clock-domain or reset crossing. ``rst_sync_n`` is found
from the synchronizer's last register, as the net that its output
drives past the scan bypass mux. The gates, the ties and the tie nets
are kept from repair, so that no stage removes, sizes or buffers them,
and the route stage keeps that mark to the final layout. The
flip-flops stay free, because the tree builder refuses a sink that it
may not touch. Repair may then size a spare flip-flop, which keeps its
function, and the check accepts another drive of the same cell.

13.5 Reach
----------

The reach is the Manhattan distance from a placed cell to the nearest
spare of a kind. Every placed cell but the ties must lie within the
reach of a spare of each gate kind and of a ``clk_core`` spare
flip-flop, and every ``hclk`` register within that of an ``hclk`` spare
flip-flop. The ties hold constants and no change alters them, and the
macros' port 1 ties stand at the far corners of the macro columns,
about 1.7 mm from the nearest group. The reach and the worst distances
of run 023 are given below.

========================  ==========  ===========  ==============================
Spare                     Reach (um)  Worst (um)   Farthest cell
========================  ==========  ===========  ==============================
each gate kind            1,200       1,087 to     a repeater of the read data at
                                      1,103        the east end of channel 1's
                                                   spine
``clk_core`` flip-flop    1,350       1,172        another, south of the spine
``hclk`` flip-flop        450         267          ``u_ahb_slave/hrdata[29]``
========================  ==========  ===========  ==============================

Each reach is the worst distance of the first trial layout with spares
(trial E of run 022, 1,094 and 1,216 um) with about a tenth added for
the drift between layouts. The cost of a new wire is set by the spare
buffer that drives it. The delay that a wire on met3 behind a ``buf_4``
adds at the slow corner, and the slew at its far end, are given below,
with the resistance and capacitance of the technology set-up's max rules
before the refit of release 1.3 and a ``buf_4`` load at the far end. They
were computed once by a timing run outside the make targets, and are
estimates.

============  ==========  ==========
Wire (um)     Delay (ns)  Slew (ns)
============  ==========  ==========
600           0.41        0.47
900           0.65        0.69
1,200         0.87        0.91
1,500         1.09        1.14
1,800         1.31        1.37
============  ==========  ==========

Up to 1,350 um a spare buffer keeps the far end within the data
transition limit of 1.2 ns (section 10.5). A path with a setup slack of
1 ns or more at the slow corner can take that wire at once.

13.6 Changes in metal
---------------------

A change disconnects a spare's inputs from its tie and joins them, its
output and the loads by new wires, and the replaced gate keeps its
place with its output left open. A spare flip-flop keeps its clock,
reset, scan enable and chain, and its ``Q`` may drive new loads beside
its next scan input. The unused spares keep their ties. A new wire is
repaired with the cells below, since no cell can be added.

==================  ============================================================
Need                Repair
==================  ============================================================
slew                a spare ``buf_4`` at the far end of a long wire, or at its
                    middle, taken from a group on the way
long wire           upper layers, met3 and met4, as the flow keeps nets over
                    300 um (section 10.6)
hold                the group's delay cell, 0.42 ns at the fast corner and
                    1.23 ns at the slow one, or spare buffers in series, each
                    0.09 ns at the fast corner
antenna             a jumper to the layer above next to the gate, so that the
                    wire on the lower layers that charges the gate stays short,
                    or a spare buffer next to the gate that splits the wire
==================  ============================================================

The delay cell mends hold only where the setup slack at the slow corner
allows its 1.23 ns. The route stage bars it for the same reason (section
10.4).

13.7 Effect of the spares
-------------------------

Run 023 built the release 1.3 layout and a layout of the same inputs
without the spare stage. The figures below are the flow's own and the
project's checks.

=============================================  ===============  ===============
Figure                                         Without spares   With spares
=============================================  ===============  ===============
placed logic cells, routed                     23,827           23,778
spare cells and their ties                     --               416, 5,140 um2
leakage of the spares, tt 25 C and ss 100 C    --               2.3 nW, 3.3 uW
utilization at placement                       45.36%           45.45%
scan chains                                    8 of 735 to 736  8 of 745 to 746
``clk_core`` taps                              7                7
parts without a tap                            west_1,          west_1,
                                               centre_2,        centre_2,
                                               channel1_2       channel1_2
tap sinks, channel 0 west, macros, east        45, 4, 27        48, 4, 51
tap sinks, centre first and third              163, 151         181, 163
tap sinks, channel 1 west, macros              26, 4            44, 4
``clk_core`` latency spread at the tree stage  0.268 ns         0.325 ns
skew within ``clk_core``, slow corner          0.510 ns         0.483 ns
worst clock slew, slow corner                  0.496 ns         0.522 ns
setup at the slow corner, final stage          +2.510 ns        +2.659 ns
hold at the fast corner, final stage           +0.088 ns        +0.093 ns
=============================================  ===============  ===============

The 75 ``clk_core`` spare flip-flops joined five taps that already had
sinks, and each stood inside the box of its part's other sinks. The
centre's second part holds no sink in either layout, unlike release
1.1's, so both trunks have seven taps. Each layout builds and pads its
trees afresh, so the skew of the two layouts differs by the noise of the
tree as much as by the spares (release 1.1: 0.665 ns). The leakage is
the kit's cell leakage of the spare cells at the typical and slow
corners.

14 Stall count hold
===================

14.1 Function
-------------

Release 1.7 adds the stall count hold, ``CTRL`` bit 2 (tdec interface
description, section 8.2). The register bank holds it in ``stall_hold``,
written with ``enable[1:0]`` by the same strobe, read back at bit 2 of
``CTRL``, and joined to the stall term of the counter's clock-gate
enable, so that a held counter takes no stall cycle while a write to
``RECSTALL`` still clears it. ``stall_hold`` takes ``rst_sync_n`` as an
asynchronous reset, because the spare flip-flop that carries it resets
that way (section 13.4).

As in release 1.2, ``rtl/`` and ``tb/`` stay those of the base release,
1.6, and the change is a patch in the ECO's folder (tdec ECO stallhold),
applied by make to copies of the sources.

14.2 Change in metal
--------------------

The change is built into the final routed layout of release 1.6 from
spare cells alone (sections 13.4 and 13.6). It takes eight cells of
group ``spare_bank_1`` in the register bank, and every join lies within
the bank, beside that group. No cell is added, removed, resized or
moved. The stage runs in the steps below, each a script of the flow
that a next block can run with its own file of joins.

===========  ====================================================================
Step         Work
===========  ====================================================================
read         the base layout is checked against its committed layout and wiring
             digests
join         each listed pin is put on its net, new nets are made, and each
             changed net's pins are written as kept, lost or gained
trim         a base net's wiring that only reached the pins it lost is taken
             off, leaf by leaf; a net left with one pin keeps none
hold         in a scratch session from the trimmed DEF, every other net becomes
             special wiring shape by shape, with blockages that keep the clock
             nets' non-default spacing; a base net that gained pins keeps its
             wiring, held, and as the shapes of a pin of its own
route        the new nets and the branches from gained pins to a base net's
             wiring are routed on met1 to met3
splice       the routed wiring is put into the trimmed DEF, after a base net's
             own wiring
write        the changed nets' wiring is written again into the joined base
             database, which keeps the base's order of pins and cells, and
             the ECO layout is checked whole: router DRC, antennas,
             non-default spacing and the nets whose wiring changed
===========  ====================================================================

The router moves neighbours and clock trunks on an incremental route,
whatever their wire type or marks, which is why every other net is
held as special wiring in a session of its own. Only routing leaves that
session, and every other net's wiring in the ECO layout is the base's,
shape for shape. Routing the changed base nets whole would have
taken their met4 wiring off, so the change keeps their wiring and adds
branches, and met4, met5 and their vias stay the base masks.

14.3 Targets
------------

The ECO's sign-off configuration holds cells added, removed, resized and
moved at 0 and nets rerouted at the 16 changed nets, and its frozen
table keeps the base layers, placement, clock tree, pins, pin order and
outline against the release 1.6 final layout, with met4, via3, met5 and
via4 unchanged. The new paths are timed by the project's own check on
the used spares at every corner and mode, in place of the stage margins,
since a metal-only change runs no placement, clock-tree or global-route
stage of the block.

14.4 Release 1.8
----------------

Release 1.8 takes both patches into ``rtl/`` and ``tb/`` and lays the
block out anew. ``stall_hold`` keeps its asynchronous reset on
``rst_sync_n``, so the hold clears at the same edge as in release 1.7,
and the eight faults of the hold are faults of the block's sign-off
configurations, as patches on ``rtl/``. The ECO's folder and its
configurations build at commit 58f66e0 and earlier.

15 100 MHz grade
================

The 100 MHz grade runs ``clk_core`` at 10.0 ns in mode ``func``, in the
slot of the 75 MHz grade. This section plans its layout before the first
layout of the grade is built. It rests on the routed layout of release
1.6 (run 032, slow corner unless named) and on one placement and
clock-tree trial of release 1.6's netlist with the constraints at
10.0 ns (run 038). A figure "at 10 ns, same delays" is release 1.6's
layout timed at the new period. It shows what the grade must gain, not
what a layout of the grade will reach.

15.1 The grade
--------------

The grade keeps everything of the 75 MHz grade but the period of
``clk_core`` in mode ``func``, as listed below.

==============================================  ============================================
Item                                            100 MHz grade
==============================================  ============================================
function                                        release 1.9 (sections 4.3, 5.6 and 14)
outline, macro places, power grid, pin plan     release 1.9 (sections 9.1 to 9.5)
interface cells, spare cells, reset protocol    release 1.9 (sections 9.7, 13 and 5.4 to
                                                5.7)
``clk_core`` in mode ``func``                   10.0 ns (100 MHz)
``hclk``, mode ``shift``                        20 ns and 50 ns, unchanged
uncertainty, derates, corners, electrical       unchanged (sections 5.1, 10.4 and 10.5)
limits, layers
port budgets                                    unchanged (section 5.3)
bounds from ``hclk`` to ``clk_core`` and on     one ``clk_core`` period, 10.0 ns
``rst_n``
bound from ``clk_core`` to ``hclk``             20 ns, unchanged
==============================================  ============================================

The sign-off configurations ``signoff/tdec.toml`` and
``signoff/tdec100.toml`` differ only in the period, which each hands to
the constraints as ``CLK_CORE_PERIOD``. One layout serves both grades.
It is synthesized, placed and repaired at 10.0 ns and signed off by both
configurations. At 13.333 ns every register path and port path of that
layout gains 3.333 ns, and the macro read, which has half a period
(section 7.3), gains 1.667 ns.

15.2 Budgets
------------

Setup is budgeted at the slow corner and hold at the fast corner, where
each binds. Release 1.6's setup is least at ``ss_100C_1v60`` (+2.507 ns
against +4.340 and +4.952 ns at the typical and fast corners, run 032),
and every port hold figure at ``ff_n40C_1v95``, 0.32 to 0.78 ns below
the slow corner's. A port budget counts from the mean clock arrival at
the registers, as the constraints set it (4.448 ns at the slow corner on
release 1.6). The timing models' clock-to-output figures count from the
clock port and carry 3.9 to 4.4 ns of latency (run 032), so the budgets
are judged on the sign-off figures and never on the models.

The setup budgets are given below. The figures at 10 ns are those of run
032's layout timed again (run 038), and they equal run 032's sign-off
figures less 3.333 ns (1.667 ns for the macro read). The gain is what
the grade must add to reach 0 ns routed, and its parts are those of
section 15.3 (clock skew, derate) and of repair at 10 ns (logic and
placement, port register placement). The parts are estimates until the
grade's first trial layout measures them.

========================================  =========  ===========  =======  ===============================================
Path (channel 0 unless named)             13.333 ns  10 ns, same  Gain     Planned source of the gain (ns)
                                                     delays
========================================  =========  ===========  =======  ===============================================
walk loop cycle 1, macro read to          +2.982     +1.316       none     gives 0.27 to cycle 3 through the macro clock
``window_data_q``                                                          and takes 0.18 of derate back
cycle 1, channel 1                        +3.357     +1.691       none     as channel 0, 0.07 and 0.05
cycle 2, ``window_data_q`` to ``end_*``   +2.963     -0.370       0.370    logic and placement 0.37
cycle 2, channel 1                        +3.182     -0.151       0.151    logic and placement 0.15
cycle 3, ``end_stop_q`` to ``addr0``      +2.508     -0.825       0.825    clock skew 0.27, derate 0.18, logic and
                                                                           placement 0.38
cycle 3, channel 1                        +2.889     -0.444       0.444    clock skew 0.07, derate 0.05, logic and
                                                                           placement 0.33
trace in, ``trc1_valid`` to ``count[1]``  +3.994     +0.661       none     none, but the tree-stage margin asks 0.44 more
                                                                           (section 15.5)
trace ready out                           +6.022     +2.689       none     none
``rec_ready`` in, to ``record_stall``     +3.227     -0.106       0.106    port register placement 0.11
record out                                +5.480     +2.147       none     none
AHB-Lite in (``hclk``)                    +5.333     +5.333       none     none
AHB-Lite out (``hclk``)                   +8.064     +8.064       none     none
bridge, ``hclk`` to ``clk_core``,         +10.888    +7.555       none     none
one ``clk_core`` period
bridge, ``clk_core`` to ``hclk``, 20 ns   +16.198    +16.198      none     none
``rst_n``, one ``clk_core`` period        +12.256    +8.923       none     none
========================================  =========  ===========  =======  ===============================================

The three figures of the bridge and ``rst_n`` come from run 038's
timing of run 032's layout, and the rest from run 032's sign-off. The
bridge bounds ignore clock latency, so they lose exactly the change of
period.

The three cycles of a channel form a loop, so a clock moved at one
register group gives one cycle what it takes from the next. At 10 ns
channel 0's cycles have +1.316, -0.370 and -0.825 ns, +0.121 ns
together, and channel 1's +1.096 ns together. The skew around each loop
adds to about 0, while the derate takes 0.875 ns around channel 0's loop
and 0.537 ns around channel 1's (section 15.3). The loop therefore gains
only in its data paths and in the derate's share. Skew alone could close
channel 0's loop only with at least 1.2 ns between the macro clocks and
the read-data registers, which the skew limit of 0.7 ns does not allow.
After the planned parts, channel 0's cycles stand at about +1.23, 0 and
0 ns (estimate).

The logic and placement share is what repair at 10 ns must deliver. The
trial measured what it delivers at the tree stage, against release 1.6's
tree stage timed at 10 ns, as given below (run 038, worst endpoint of
each group, placement estimate).

=========================================  ==================  ==============  ==========
Endpoint group                             Release 1.6 tree    Run 038 tree    Gained
                                           stage at 10 ns      stage
=========================================  ==================  ==============  ==========
cycle 1, ``window_data_q``                 +1.601              +1.940          +0.34
cycle 2, ``end_*``                         +0.238              +1.588          +1.35
cycle 3, ``addr0`` of channel 0            +0.071              +1.887          +1.82
trace in, ``count``                        +0.558              +1.263          +0.71
``rec_ready`` in, formatter ``count``      +0.112              +0.828          +0.72
``rec_ready`` in, ``record_stall``         +0.366              +1.632          +1.27
=========================================  ==================  ==============  ==========

Repair at 10 ns thus gives each failing row more than its planned share,
at the cost in cells of section 15.4. The port register placement of
the ``rec_ready`` row keeps the path from the pin to ``record_stall``
at the pin, where setup repair's cell moves stretched one of its nets
to 1,628 um of global route on release 1.6 (run 032). The
``rec_ready`` paths that bind at 10 ns on the trial are those into the
formatters' ``count`` and ``read_index`` registers in the record region,
at +0.828 ns.

The hold budgets are given below. A hold check does not depend on the
period, so the figures at 13.333 ns and at 10 ns are equal. The input
figures count from the mean arrival with the minimum budget of 0 ns.
The slow corner's figures and those of the bridge on release 1.6 come
from run 038's timing of run 032's layout.

==========================================  ===============  ===============  ==============
Path                                        Fast, run 032    Slow, run 032's  Fast, run 038
                                                             layout           tree stage
==========================================  ===============  ===============  ==============
trace in                                    +0.100           +0.486           +0.100
trace ready out                             +0.149           +0.658           +0.176
``rec_ready`` in                            +0.267           +1.045           +0.181
record out                                  +0.192           +0.546           +0.148
AHB-Lite in                                 +0.102           +0.424           +0.106
AHB-Lite out                                +0.208           +0.796           +0.203
bridge in mode ``shift``, ``hclk`` to       +0.261           --               +0.125
``clk_core``
bridge in mode ``shift``, ``clk_core`` to   +0.292           --               +0.256
``hclk``
==========================================  ===============  ===============  ==============

No hold row needs a gain. Every port hold row moves with its register's
clock against the mean arrival, so the clock changes of section 15.3
are judged on hold at the fast corner as well, and placement repairs
port hold against the planned clock as before (section 10.4). The
bridge keeps its hold in mode ``shift`` through ``hclk``'s root delay
(section 15.3).

15.3 Clock plan
---------------

The trunk of section 9.6 is kept, as given below with its figures on
the trial's tree stage and on release 1.6's routed layout.

==================================  ==============================================================
Quantity                            Value
==================================  ==============================================================
entry buffer                        beside the ``clk_core`` pin, on the spine line (y 600.2 um)
segments                            7 of about 599 um, from x 11 um to the last tap at 4,080 um
cells                               8 ``clkbuf_16``, the entry buffer included
layers                              met3 along the spine and met4 for the jogs, by the long-net
                                    rule (section 10.6)
width and spacing                   met3's own, 0.30 um, with no non-default rule on the
                                    segments (the tap nets carry the tree builder's rule,
                                    0.30 um wide and 0.705 um apart on met3)
delay of a stage                    0.38 to 0.40 ns slow and 0.14 ns fast (run 038, tree
                                    stage), 0.35 to 0.44 ns slow (run 032, routed)
last segment's output               3.085 ns slow and 1.151 ns fast (run 038), 3.002 and
                                    1.132 ns (run 032)
==================================  ==============================================================

A 600 um segment of met3 has 139 ohm and 105 fF on the technology
set-up's max rules, which is about 0.01 ns of delay in the wire itself
(estimate). A stage's delay is thus the ``clkbuf_16`` driving that
capacitance. A wider trunk adds capacitance and saves no time, and
longer segments were slower (run 007), so the trunk stays, and with it
an insertion delay of 4.2 to 4.7 ns at the slow corner (late arrivals,
run 032). The record registers hang on the centre's first tap, whose
input arrives at 2.35 ns, so a target of 2.5 ns at those registers is
out of reach. The grade's clock plan acts on the skew between the groups
that share a loop path and on the common part of their clock paths.

The taps arrive as given below. An arrival is the mean late arrival
(5% derate included, as the skew check counts it) at the register clock
pins behind a tap, or at the macro clock pins for a macro tap, measured
with the timer on the tree stage's placement estimate and on run 032's
extraction (run 038). The x of each tap is the trial's.

=================================  ========  =========  ===============  ==============  ===============
Tap                                x (um)    Registers  Run 038 tree     Release 1.6     Release 1.6
                                                        stage, slow /    tree stage,     routed, slow /
                                                        fast (ns)        slow (ns)       fast (ns)
=================================  ========  =========  ===============  ==============  ===============
channel 0, west part               600       524        4.349 / 1.574    4.315           4.327 / 1.566
channel 0, macros                  1,019     4 macros   4.366 / 1.573    4.332           4.295 / 1.554
channel 0, east part               1,465     1,210      4.354 / 1.588    4.380           4.595 / 1.671
centre, first part                 1,877     1,751      4.334 / 1.592    4.393           4.525 / 1.666
centre, third part                 3,202     1,182      4.332 / 1.600    4.333           4.300 / 1.615
channel 1, west part               3,471     1,209      4.456 / 1.650    4.414           4.385 / 1.638
channel 1, macros                  4,080     4 macros   4.379 / 1.620    4.378           4.286 / 1.599
every ``clk_core`` register                  5,876      4.364 / 1.603    4.376           4.448 / 1.642
skew within ``clk_core``                                0.257 / 0.118    --              0.531 / 0.187
=================================  ========  =========  ===============  ==============  ===============

The pads balance the taps on the tree stage's estimate. On release 1.6
the two taps with the most registers then came out later after routing
(channel 0's east part by 0.215 ns and the centre's first part by
0.132 ns) and both macro taps earlier (by 0.037 and 0.092 ns). Channel
0's cycle 3 launch registers, which hang on its east part, thus arrived
0.384 ns after their macros routed, against 0.080 ns at the tree stage.

The clock's part in each loop path and port path is given below, at the
slow corner at 10 ns. Launch is the late arrival at the launching clock
pin and capture the early arrival at the capturing one, and for a port
the mean arrival stands in for the port's side. The skew is the
underated launch arrival less the underated capture arrival. The
derate's share is 5% of each side's delay less the pessimism that the
timer removes on their common part (CRPR). The clock's cost is their
sum.

=======================================  ======  =======  =====  ======  ======  ======  ==========
Path                                     Launch  Capture  CRPR   Skew    Derate  Cost    Cost, run
                                                                                         038 tree
                                                                                         stage
=======================================  ======  =======  =====  ======  ======  ======  ==========
cycle 1, channel 0                       4.302   4.242    0.071  -0.368  0.357   -0.011  0.368
cycle 2, channel 0                       4.706   4.235    0.284  +0.024  0.163   0.187   0.200
cycle 3, channel 0                       4.679   3.886    0.072  +0.366  0.355   0.721   0.318
cycle 1, channel 1                       4.267   4.026    0.219  -0.174  0.196   0.022   0.084
cycle 2, channel 1                       4.458   3.995    0.276  +0.040  0.147   0.187   0.163
cycle 3, channel 1                       4.465   3.878    0.223  +0.170  0.194   0.364   0.271
trace in                                 4.448   3.863    --     +0.170  0.415   0.585   0.443
``rec_ready`` in                         4.448   4.004    --     +0.021  0.423   0.444   0.527
trace ready out                          4.570   4.024    0.154  +0.117  0.275   0.392   0.211
record out                               4.441   4.024    0.154  -0.006  0.269   0.263   0.279
=======================================  ======  =======  =====  ======  ======  ======  ==========

The figures of release 1.6 are run 038's timing of run 032's routed
layout (ns). Cycle 3 of channel 0 pays 0.721 ns, 0.366 ns of skew and
0.355 ns of derate. Its launch registers and their macros share only the
entry buffer and the first trunk buffer, so the timer gives back just
0.072 ns, where channel 1's, which share the trunk up to its fifth
buffer, get 0.223 ns. The trial's column is the worst path of each row,
which for ``rec_ready`` ends at a formatter's ``count``. A port path
shares nothing with the mean arrival and pays about 10% of the insertion
delay, 0.42 ns for an input.

The plan is given below. The targets are routed figures at the slow
corner, and the gains are estimates until the first trial of the grade
measures them.

==============================  ==========================  =============================================
Item                            Release 1.6 (run 032)       Plan
==============================  ==========================  =============================================
macro clocks                    a tap for each cluster's    the macro drivers hang on the tree of their
                                macros, on trunk segment 1  walker's tap (channel 0 east part, channel 1
                                (channel 0) and 7           west part), so that cycles 1 and 3 share the
                                (channel 1)                 trunk and tap buffer, for a CRPR of about
                                                            0.25 ns on cycles 1 and 3 of channel 0 and
                                                            0.27 ns in channel 1 (10% of the common delay)
pad target of each tap          the latest tap on the       the latest tap less each tap's routed offset,
                                tree stage's estimate,      taken from the last routed layout of the same
                                within 0.10 ns              trunk (release 1.6's to start with)
skew, cycle 3 launch to its     0.366 ns (channel 0),       0.10 ns at most, both channels
macros                          0.170 ns (channel 1)
port registers against the      up to 0.170 ns early        0.10 ns at most, measured for each port group
mean arrival                    (trace in) and 0.117 ns
                                late (trace ready out)
skew spent on purpose           none                        none, since the loop gives it back
skew within ``clk_core``        0.531 ns                    0.7 ns limit (section 10.5)
trunk                           as above                    unchanged
==============================  ==========================  =============================================

With the macro drivers on the walker's tap, cycle 3 of channel 0 gains
0.27 ns of skew and 0.18 ns of derate, and cycle 1 gives the 0.27 ns and
takes the 0.18 ns, as the budget table of section 15.2 books them. Run
007 once hung the macros on the register taps, and they came out 0.13 ns
after the latest register (0.735 ns of skew with the macros). That
build had no skew limit of its own inside a tap and no tighter sink slew
(section 9.6), and the grade's first trial shows whether the tap trees
now hold the macros within them.

``hclk`` keeps its rule. Its root is delayed by ``clkbuf_2`` cells until
its mean arrival lies less than 0.50 ns before ``clk_core``'s on the
placement estimate, which holds the bridge's hold in mode ``shift``.
The figures below are at the slow corner unless named.

======================================  ====================  ====================
Figure                                  Run 038, tree stage   Release 1.6, routed
======================================  ====================  ====================
root delay                              17 cells, 3.02 ns     17 cells
``hclk`` tree below the root            1.11 ns               --
``hclk`` mean arrival, slow / fast      4.163 / 1.485 ns      4.202 / 1.503 ns
``clk_core`` mean arrival, slow / fast  4.364 / 1.603 ns      4.448 / 1.642 ns
``hclk`` ahead of ``clk_core``          0.201 / 0.118 ns      0.246 / 0.139 ns
======================================  ====================  ====================

Each ``clkbuf_2`` of the root delay adds 0.178 ns at the slow corner,
and while the stage pads the root, the ``hclk`` tree below it takes 0.98
ns (the stage's 4.002 ns against 4.364 ns of ``clk_core``). For a
``clk_core`` mean arrival of A ns the root thus takes about (A - 1.48) /
0.178 cells, rounded up (estimate from run 038). The plan keeps A near
4.4 ns and the 17 cells. A trunk that moved A would move the bridge's
hold in mode ``shift`` and placement's timing of the ports and gates by
the same amount, so the root delay is stated against the new A before
such a trunk is built.

Placement times each clock at a planned mean arrival and each clock
gate early by a planned lead (section 10.3). The plan and the measured
figures are given below, at the slow corner.

===========================  ====================  ===========================  ===========================
Figure                       Placement plans       Run 038, tree stage          Release 1.6, routed (run
                                                                                032)
===========================  ====================  ===========================  ===========================
``clk_core`` mean arrival    4.40 ns               4.364 ns                     4.447 ns
``hclk`` mean arrival        4.39 ns               4.163 ns                     4.202 ns
gate lead (log2 of the       0.31 + 0.15 x log2    0.239 + 0.142 x log2, rms    0.361 + 0.132 x log2, rms
registers behind the gate)                         of the plan 0.167 ns         of the plan 0.162 ns
===========================  ====================  ===========================  ===========================

The planned ``hclk`` arrival lies 0.19 to 0.23 ns late on both layouts.
With the macro drivers on the walker taps, the arrivals and leads are
measured again on the grade's first layout, at the tree stage and
routed, and the settings take the routed figures before the stage
margins of that layout are judged.

15.4 Cell plan
--------------

The placed logic cells are held to the corrected plan of 22,220 cells
within 10%, which is 19,998 to 24,442 cells, with the spares counted
apart (section 10.1). Release 1.6 has 24,323, so 119 cells are in hand
(run 032). At 13.333 ns, placement repaired to 2.30 ns took about 1,000
more cells than at 0.70 ns (run 013).

The trial repaired placement to the same margin of 2.30 ns at 10 ns. The
placed logic cells after its tree are given below by kind, against
release 1.6's build at the same stage (run 038,
``scripts/cell_kinds.py``).

===============================================  =============  =============  ========
Kind                                             Release 1.6,   Run 038,       Added
                                                 13.333 ns      10.0 ns
===============================================  =============  =============  ========
synthesized logic                                11,074         10,053         -1,021
flip-flops                                       5,887          5,887          0
ties, clock gates, scan cells, macro drivers,    541            541            0
port buffers
setup repair, buffers (``rebuffer``)             2,934          4,225          +1,291
setup repair, rebuilt cones (``remap``)          1,685          3,906          +2,221
design repair, long wires (``max_length``)       272            353            +81
design repair, slew, load and fan-out            555            459            -96
hold cells                                       102            144            +42
clock tree builder and trunk                     829            843            +14
placed logic cells after the tree                23,879         26,411         +2,532
===============================================  =============  =============  ========

The cause of each added group is given below.

* Setup repair at 10 ns found 994 endpoints under the placement margin
  against 211 at 13.333 ns. It rebuilt 2,563 cones of logic against
  994, and the new cones replace 1,021 synthesized cells, so rebuilt
  logic adds 1,200 cells net. Its buffers add 1,291.
* Design repair of long wires adds 81 repeaters, and the other design
  repair takes 96 fewer cells.
* The tree stage's hold repair adds 124 cells against 82, 42 more.

Release 1.6's route stage added 444 cells (212 hold cells and 229
antenna cells, run 032). With as many, the trial's layout would route to
about 26,855 cells, 2,413 over the range and a ratio of 1.209
(estimate). That count is for a layout that still misses the stage
margins (section 15.5), and the cells that closing them takes were not
measured. The clock plan moves 0.45 ns of channel 0's cycle 3 from
repair to the clock, and the grade's synthesis at 10 ns may take some of
the repair into the netlist, but neither has a measured cost in cells.

The grade therefore needs more cells than the range allows, about 2,400
more by the trial, all of them setup repair to the stage margins at
10 ns. The plan changes neither the range nor the margins, and adds or
removes no logic to meet them. A layout of the grade fails the size
check in both configurations until a planned size of its own is set
under the rule of section 10.1, from the count of its first layout that
passes the routing gate and with the causes above. The requirements'
36,000 placed cells bound it.

15.5 Routing gate
-----------------

The flow routes only a layout whose every endpoint of mode ``func``
meets its stage's margin: 2.30 ns after placement and 1.70 ns after the
tree (section 10.3). Release 1.6 drifted by up to 1.604 ns from
placement and 1.190 ns from the tree to routed extraction (run 032), so
an endpoint that nearly meets a margin can end more than a nanosecond
short once routed. Repair to 2.30 ns at 10 ns is also where the cells
go (section 15.4), and a layout that passes the gate shows that they
bought the margin.

The gate reads the files that the project's stage margins check writes
at each stage (``scripts/endpoint_slacks.tcl`` as ``make
check-stage-margins`` runs it): the setup slack of every endpoint at the
slow corner in mode ``func``, on the placement estimate, with the clocks
at their planned arrival after placement and propagated after the tree.
It takes the margins from ``flow/settings.tcl`` as
``scripts/stage_margins.py`` does, and counts the endpoints under each.
Both counts must be 0. It judges the grade's period, which binds both
configurations, and it fails on a file or margin that it cannot read.
The route stage's own start rule (-0.20 ns on the global route) stays
behind it, and the stage margins check judges the routed layout's drift
as before. The gate must be seen failing on the trial's files.

The trial's endpoints against the gate are given below (run 038). It
would not be routed.

=====================================  ==========================  ==========================
Endpoints under the margin             Placement, 2.30 ns          Tree, 1.70 ns
=====================================  ==========================  ==========================
walk loop cycle 1                      16, worst +2.224 ns         0
walk loop cycle 2                      55, worst +1.759 ns         13, worst +1.588 ns
walk loop cycle 3                      12, worst +2.046 ns         0
trace in (unpacker)                    119, worst +1.658 ns        5, worst +1.263 ns
``rec_ready`` in (formatters,          14, worst +1.244 ns         14, worst +0.828 ns
arbiter, ``record_stall``)
image read data (``img_rdata``)        25, worst +2.131 ns         0
every endpoint of 6,557                241, worst +1.244 ns        32, worst +0.828 ns
=====================================  ==========================  ==========================

No endpoint of the trial is negative at either stage. If each endpoint
drifted as the same endpoint did on release 1.6, the trial's worst
routed slack would be about +0.81 ns, on the formatters' ``count``
(estimate). The gate judges the margin rather than that estimate,
because single endpoints drift by up to the worst figures above.

The ``rec_ready`` paths into the formatters have 4.0 ns by their budget
at 10 ns. Less the uncertainty (0.40 ns), the register's setup
(0.45 ns) and the clock's 0.53 ns, 2.63 ns remain, and the tree-stage
margin leaves 0.93 ns of them to the path, which takes 1.80 ns through
12 cells on the trial. These endpoints drifted by 0.03 ns from the tree
to routed extraction on release 1.6 (run 038's measure of run 032's
layout), so the margin, not their drift, holds them back.

15.6 Open items
---------------

The items below are open until the grade's first trial layout.

* The trial used release 1.6's netlist, synthesized at 13.333 ns and
  without release 1.7's stall count hold. The grade's synthesis at
  10 ns is not yet measured.
* The macro drivers on the walker taps, the routed pad offsets and the
  CRPR they give are planned, not measured.
* The routing gate is a rule of this plan and is not yet a check of the
  flow.
* The grade's placed count is over the size check's range (section
  15.4).
* The ``rec_ready`` paths into the formatters must find 0.87 ns at the
  tree stage for the gate (section 15.5), and no planned part gives it
  yet.
