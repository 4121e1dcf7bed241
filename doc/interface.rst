.. ====================================================================
.. interface.rst      ports, packets, records and registers of tdec
.. ====================================================================

==========================
tdec interface description
==========================

1 Design
========

The trace decoder ``tdec`` rebuilds the instruction flow of two RISC-V
harts. Each channel takes a bit-packed stream of branch-trace packets,
walks its hart's program image and emits block records, each naming a run
of instructions that retired one after the other. Both channels share one
record link. The program images and the registers are reached over an
AHB-Lite port on its own clock. This document gives all that can be seen
at the ports and registers, to the depth needed to verify the block.

All numbers are hexadecimal where prefixed with ``0x``. Bit 0 is the least
significant bit. An image offset counts halfwords from the image base.

2 Ports
=======

The ports are listed in the table below. Every input is timed against the
clock in the table, except ``rst_n``, which is asynchronous.

================  ======  =====  ========  ==================================
Port              Dir     Width  Clock     Function
================  ======  =====  ========  ==================================
``clk_core``      in      1      --        core clock, 75 or 100 MHz by grade
``rst_n``         in      1      --        core reset, active low
``hclk``          in      1      --        AHB-Lite clock, 50 MHz
``hresetn``       in      1      hclk      AHB-Lite reset, active low
``trc0_valid``    in      1      clk_core  channel 0 word valid
``trc0_ready``    out     1      clk_core  channel 0 word accepted
``trc0_data``     in      32     clk_core  channel 0 trace word
``trc0_sync``     in      1      clk_core  channel 0 word starts a sync packet
``trc1_*``        --      --     clk_core  channel 1, as channel 0
``rec_valid``     out     1      clk_core  record valid
``rec_ready``     in      1      clk_core  record accepted
``rec_data``      out     80     clk_core  record (section 6)
``hsel``          in      1      hclk      slave select
``haddr``         in      16     hclk      byte address
``htrans``        in      2      hclk      transfer type
``hwrite``        in      1      hclk      write
``hsize``         in      3      hclk      transfer size
``hwdata``        in      32     hclk      write data
``hready``        in      1      hclk      previous transfer done
``hreadyout``     out     1      hclk      this slave ready
``hresp``         out     1      hclk      error response
``hrdata``        out     32     hclk      read data
``scan_en``       in      1      --        scan shift enable
``scan_mode``     in      1      --        scan test mode
``scan_in``       in      8      --        scan chain inputs
``scan_out``      out     8      --        scan chain outputs
================  ======  =====  ========  ==================================

In functional operation ``scan_en`` and ``scan_mode`` are low.

3 Trace ingress
===============

3.1 Link
--------

A word moves on channel N when ``trcN_valid`` and ``trcN_ready`` are both
high at a rising edge of ``clk_core``. ``trcN_sync`` is read with the word
and is high when a sync packet (format 3) starts at bit 0 of that word.
``trcN_ready`` may fall at any cycle, for example when the packet queue is
full. It is low while ``rst_n`` is low. While the channel is disabled,
``trcN_ready`` is high and every word is discarded.

3.2 Packing
-----------

Packets are packed one after the other, least significant bit first, with
no gaps. The first bit of a word follows the last bit of the word before
it. A field's least significant bit is sent first. Every packet starts
with a 2-bit format field. The formats are listed below.

======  ==========  =====================================================
Format  Name        Meaning
======  ==========  =====================================================
0       --          not defined, an error unless it is padding (3.4)
1       branch      branch map, and an address unless the map is full
2       address     an address and no branches
3       sync        synchronization or trap, with a full address
======  ==========  =====================================================

Format 1 carries a 5-bit branch count ``n``. When ``n`` is 0 the map holds
31 branches and the packet has no address. The fields are in the table
below, in the order sent.

==================  =====  =================================================
Field               Bits   Meaning
==================  =====  =================================================
format              2      1
branches            5      ``n``, the number of map bits; 0 means 31
map                 n      bit ``i`` is the outcome of the ``i``-th branch
                           since the last packet, 0 taken, 1 not taken
                           (31 bits when ``n`` is 0)
address             31     byte address bits [31:1]; absent when ``n`` is 0
discon              1      1: the address is the target of an uninferable
                           jump; 0: it is the last instruction retired;
                           absent when ``n`` is 0
irreport            1      1: the address is the target of a return that
                           the encoder's stack did not predict; absent when
                           ``n`` is 0
irdepth             6      return-stack depth at that return; absent when
                           ``n`` is 0
==================  =====  =================================================

A format 1 packet is 38 bits long when ``n`` is 0 and ``46 + n`` bits
otherwise. A format 2 packet is 41 bits long, with the fields below.

==================  =====  =================================================
Field               Bits   Meaning
==================  =====  =================================================
format              2      2
address             31     byte address bits [31:1]
discon              1      as format 1
irreport            1      as format 1
irdepth             6      as format 1
==================  =====  =================================================

A format 3 packet is 35 bits long. It always starts at bit 0 of a word
that is flagged by ``trcN_sync``.

==================  =====  =================================================
Field               Bits   Meaning
==================  =====  =================================================
format              2      3
subformat           2      0 sync, 1 trap; 2 and 3 are errors
address             31     byte address bits [31:1] of the first
                           instruction to be walked
==================  =====  =================================================

3.3 Image range
---------------

Every packet address is compared with the channel's image base. It lies
in the image when its bits [31:13] equal ``BASEn`` bits [31:13]. An
address outside the image is not an error when it is received; it is one
when the walk uses it (5.6).

3.4 Padding and realignment
---------------------------

The bits from the end of the last packet before a flagged word up to that
word are padding, and their value is free. The unpacker decides a packet
only when all of its bits are held, or when a flagged word has been
received. If a flagged word starts before the end of the packet that is
being read, or before the end of its header, the bits up to that word are
discarded with no error and reading starts again at bit 0 of the flagged
word. A format 0 header is padding when the next flagged word starts
fewer than 77 bits after the header's first bit, and a format error
otherwise.

The unpacker discards every word until it receives a flagged word, and
reads from that word on, in each of these cases:

* after ``rst_n`` rises,
* after the channel is enabled,
* after a format error.

A format error is a format 0 header that is not padding, or a format 3
packet with subformat 2 or 3. It increments ``ERRFMTn`` and reaches the
walker as an error entry, in order behind the packets before it.

4 Program image
===============

4.1 Addresses
-------------

Each channel has an 8 KB image, 2,048 words of 32 bits, at byte addresses
``BASEn`` to ``BASEn + 0x1FFF``. Halfword ``k`` of the image is at byte
address ``BASEn + 2k``, and word ``w`` holds halfwords ``2w`` (bits 15:0)
and ``2w + 1`` (bits 31:16). An instruction is at the address of its first
halfword. A 32-bit instruction may start at any halfword and has its low
halfword first. The image is loaded and read back over AHB-Lite (7).

4.2 Instruction classes
-----------------------

The walk sorts each instruction into one of the classes below from its
encoding in RV32IC. A halfword whose bits [1:0] are ``11`` starts a 32-bit
instruction; any other starts a 16-bit one. ``rd`` and ``rs1`` are the
register fields, and a link register is ``x1`` or ``x5``.

=============  ===================================  ===========================
Class          Encodings                            Next address
=============  ===================================  ===========================
branch         BRANCH opcode (``1100011``),         taken: pc + offset;
               ``c.beqz``, ``c.bnez``               not taken: pc + length
jump           ``jal``, ``c.j``, ``c.jal``          pc + offset
return         ``jalr`` with ``rd`` = ``x0`` and    stack top, or the packet
               ``rs1`` a link register; ``c.jr``    address (5.4)
               with ``rs1`` a link register
indirect       every other ``jalr``, ``c.jr``,      the packet address
               ``c.jalr``; ``mret`` and ``sret``
sequential     every other encoding                 pc + length
=============  ===================================  ===========================

A call is a ``jal`` or ``jalr`` whose ``rd`` is a link register, a
``c.jal`` or a ``c.jalr``. A call pushes pc + length onto the return
stack before its target is taken. Offsets are sign-extended as the ISA
defines them, and every address is computed on the full 32 bits. An
address that lies outside the image is flagged, never wrapped.

5 Walk
======

5.1 States
----------

Each channel's walker takes the packets in order and rebuilds the path of
the hart. It walks only as far as the packets define and never runs ahead
of them. It is in one of the three states below.

============  ================================================================
State         Meaning
============  ================================================================
unsync        no start address; every entry but a format 3 is dropped
walk          at address ``pc`` with a block open from ``start``, holding
              ``count`` instructions (``count`` may be 0)
stop          the walk ended at a reported address; waits for a format 3
============  ================================================================

The walker is in unsync after ``rst_n``, while the channel is disabled,
and after every error. With no entry queued it waits where it is.

5.2 Format 3
------------

A format 3 entry whose address is in the image ends the open block, if it
holds one or more instructions, with cause sync and the last instruction
walked as its end. It then clears the return stack, sets ``pc`` and
``start`` to its address and ``count`` to 0, and enters walk. A format 3
entry whose address is outside the image is a walk error (5.6); in unsync
it is counted and dropped.

5.3 Formats 1 and 2
-------------------

In walk, the head entry is applied instruction by instruction from ``pc``.
Each instruction that is walked joins the open block and adds 1 to
``count``. The head entry has map bits left until as many branches have
been walked as its map holds.

* A branch takes the next map bit of the head entry. If the branch is
  taken, it ends the block with cause branch, and the walk goes on at its
  target in a new block. A branch met when the head entry has no map bit
  left is a walk error.
* When an entry without address (format 1 with ``n`` = 0) has no map bit
  left, it is retired, and the walk waits at the next instruction for the
  next entry.
* A jump ends the block with cause jump and the walk goes on at its
  target.
* A return is predicted when the stack is not empty and the head entry
  does not report it (5.4). It pops the stack, ends the block with cause
  return, and the walk goes on at the popped address.
* An indirect instruction, or a return that is not predicted, is an
  uninferable jump. It is a walk error unless the head entry has an
  address, no map bit left, and ``discon`` = 1. It then ends the block
  with cause indirect (cause return for a return), the walk goes on at the
  packet address, and the entry is retired.
* An entry with ``discon`` = 0 ends the walk at its address. When the entry
  has no map bit left and ``pc`` equals its address, the instruction at
  ``pc`` is walked without being decoded, the block ends there with cause
  sync, the entry is retired and the walker enters stop. This test is made
  before the instruction at ``pc`` is sorted.
* Any other instruction is walked and the walk goes on at pc + length.

In stop, a format 1 or 2 entry, or an error entry, is a walk error.

5.4 Return stack
----------------

The return stack holds up to ``DEPTHn`` return addresses, where ``DEPTHn``
is a register (1 to ``RAS_DEPTH``). A push onto a full stack drops the
oldest entry. A return is reported when the head entry has ``irreport`` =
1, an address, no map bit left and ``discon`` = 1, and the stack holds
exactly ``irdepth`` entries when the return is met. A reported return
pops the stack, if it is not empty, and takes the packet address. A return
met with an empty stack is never predicted. A format 3 entry empties the
stack.

5.5 Block length
----------------

A block that reaches 4,095 instructions without ending for another reason
ends with cause count, and the next block starts at the next instruction.

5.6 Walk errors
---------------

Each case below is a walk error.

* The next address after an instruction lies outside the image. This
  covers a sequential run past the end, a target outside the image, a
  predicted return to an address that was outside the image when pushed,
  and a 32-bit instruction at the last halfword.
* A packet address that the walk takes lies outside the image.
* A branch with no map bit left, an uninferable jump that the head entry
  does not allow (5.3), a format 1 or 2 entry in stop, or an error entry
  from the unpacker in walk or stop.
* 2,048 windows in a row walked without taking a map bit or retiring an
  entry (5.7). The error is found at the first instruction of the next
  window, which is not fetched.

A walk error emits an error record, increments ``ERRWALKn`` (an error
entry from the unpacker emits the record but is counted only in
``ERRFMTn``), and puts the walker in unsync. The error record has the open
block's ``start``, the address of the instruction at which the error was
found as its end, and ``count`` without that instruction. An error entry
from the unpacker and a format 3 entry outside the image are caused by
no instruction. Such an error is found at ``pc``. In stop, both
addresses are the stop address and the count is 0. An error found in
unsync emits no record.

5.7 Windows
-----------

The walker reads the image in windows of four words, starting at the word
that holds ``pc``. An instruction lies in the window when all of its
halfwords, judged from its first halfword, are among the window's eight;
this test is made before the stop test of 5.3 and before any walk error.
The walker walks the instructions that lie in the window, one after the
other, and the window ends after the first of them
that ends a block, takes the head entry's last map bit, or retires the
head entry, or after the last one that lies wholly in the window. The
next window starts at the next ``pc``. A format 3 entry, an error entry,
and a format 1 or 2 entry in stop are taken without a window. A window
is fetched at most every third ``clk_core`` cycle;
with the queue never empty and records never held back the walker fetches
a window every third cycle. The counters ``WINDOWSn`` and ``SPANn`` count
the fetches.

5.8 Disable
-----------

When ``CTRL`` disables a channel, the unpacker empties its buffer, the
packet queue is emptied and the walker enters unsync. The open block is
dropped without a record. Every record that the walker completed before
the disable is still sent, with the base of its walk, even when
``BASEn`` is written or the channel enabled again before the record
moves. Words accepted before the write reached the core may or
may not yield records, and any records that they yield are the first
records of the full decode of the stream.

6 Records
=========

6.1 Link
--------

A record moves when ``rec_valid`` and ``rec_ready`` are both high at a
rising edge of ``clk_core``. Once ``rec_valid`` is high it stays high, and
``rec_data`` stays unchanged, until the record moves or ``rst_n`` falls.
``rec_valid`` is low while ``rst_n`` is low.

Each channel emits its records in walk order. When both channels have a
record waiting, they take turns: the channel that did not send the last
record goes first. The order between the two channels' records is
otherwise free.

6.2 Format
----------

The fields of ``rec_data`` are listed below.

========  ======================================================================
Bits      Field
========  ======================================================================
79        channel
78:76     cause
75:64     instruction count of the block
63:32     end address: the last instruction of the block
31:0      start address: the first instruction of the block
========  ======================================================================

The causes are listed below.

=====  ==========  ============================================================
Code   Cause       Block ended by
=====  ==========  ============================================================
0      branch      a taken branch
1      jump        a jump (``jal``, ``c.j``, ``c.jal``)
2      indirect    an uninferable jump that took a packet address
3      return      a return, predicted or reported
4      sync        a reported address (``discon`` = 0) or a format 3 packet
5      count       4,095 instructions
6      error       a walk error, or an error entry from the unpacker
7      --          never sent
=====  ==========  ============================================================

7 AHB-Lite port
===============

7.1 Transfers
-------------

The slave follows AHB-Lite. A transfer starts when ``hsel``, ``hready``
and ``htrans[1]`` are high at a rising edge of ``hclk``. Only word
transfers (``hsize`` = 2, ``haddr[1:0]`` = 0) are served. Every served
transfer crosses to ``clk_core``, and ``hreadyout`` is low until its last
cycle. Idle and busy transfers get an OKAY response with no wait state.

The length of a served transfer at each grade of the block is given
below, in ``hclk`` cycles from the address phase to the cycle in which
``hreadyout`` is high. ``hclk`` runs at 50 MHz in both grades.

=================================  ==============  ==============
Transfer                           75 MHz grade    100 MHz grade
=================================  ==============  ==============
register                           7               6 or 7
image write                        8               7 or 8
image read                         8 or 9          8
=================================  ==============  ==============

The second value arises only at particular phases between the clocks
(tdec specification, section 6.3). A transfer whose address phase falls
in the cycle in which the transfer before it completes takes two cycles
more, and one whose address phase comes one cycle later takes one more,
while the bridge's handshake returns to idle. A synchronizer that
resolves late adds one cycle of its clock, which can lengthen a transfer
by one ``hclk`` cycle.

An ERROR response is two cycles long: ``hresp`` high with ``hreadyout``
low, then ``hresp`` high with ``hreadyout`` high. A transfer that gets an
ERROR response has no effect. The slave refuses a transfer of the wrong
size or alignment, to an unmapped address, or that starts while it sees
the core in reset, with the two-cycle response alone, and the core
refuses the register writes and image transfers of section 7.3 with an
ERROR that ends one ``hclk`` cycle later than a register transfer's OKAY
would.

7.2 Address map
---------------

The address map of ``haddr`` is given below.

==================  ===================================================
Address             Contents
==================  ===================================================
0x0000 to 0x1FFF    channel 0 image, word ``haddr[12:2]``
0x2000 to 0x3FFF    channel 1 image, word ``haddr[12:2]``
0x4000 to 0x403F    registers (section 8)
0x4040 to 0xFFFF    not mapped
==================  ===================================================

7.3 Responses
-------------

A transfer gets an ERROR response in each case below, and an OKAY response
otherwise.

* ``hsize`` is not 2, or ``haddr[1:0]`` is not 0.
* The address is not mapped, or names no register. In release 1.1,
  offset 0x403C names no register. From release 1.2 it names ``RECSTALL``
  and gets an OKAY response like any other register.
* A write to a read-only register, a write to ``DEPTHn`` whose bits [5:0]
  are 0 or more than ``RAS_DEPTH``, or a write to ``BASEn`` or ``DEPTHn``
  while channel N is enabled.
* An image transfer to a channel that is not idle (``STATUS``).
* ``rst_n`` is low, or the transfer starts at one of the first four
  ``hclk`` edges after ``rst_n`` rises, or at the fifth when the first
  flip-flop of the slave's synchronizer resolves late (tdec
  specification, section 5.6). This holds whether ``hresetn`` was high or
  low at the rise. A transfer that starts within three ``hclk`` cycles
  after ``rst_n`` falls may instead complete normally if the core
  answered it first (section 9). These windows are counted in ``hclk``
  and are the same at both grades.

8 Registers
===========

The registers are listed in the table below. Register writes take effect
in the ``clk_core`` domain before ``hreadyout`` rises. Bits not listed read
as 0 and ignore writes.

=======  ===========  ====  ================  =================================
Offset   Name         Type  Reset             Fields
=======  ===========  ====  ================  =================================
0x4000   CTRL         RW    0                 [0] channel 0 enable, [1] channel
                                              1 enable, [2] stall count hold
                                              (release 1.7, section 8.2)
0x4004   STATUS       RO    0x3               [0] channel 0 idle, [1] channel 1
                                              idle, [2] channel 0 not in
                                              unsync, [3] channel 1 not in
                                              unsync
0x4008   BASE0        RW    0                 [31:13] channel 0 image base
0x400C   BASE1        RW    0                 [31:13] channel 1 image base
0x4010   DEPTH0       RW    ``RAS_DEPTH``     [5:0] channel 0 stack depth in
                                              use
0x4014   DEPTH1       RW    ``RAS_DEPTH``     [5:0] channel 1 stack depth in
                                              use
0x4018   ERRFMT0      RC    0                 [15:0] channel 0 format errors
0x401C   ERRWALK0     RC    0                 [15:0] channel 0 walk errors
0x4020   ERRFMT1      RC    0                 [15:0] channel 1 format errors
0x4024   ERRWALK1     RC    0                 [15:0] channel 1 walk errors
0x4028   PARAM        RO    ``RAS_DEPTH``     [5:0] ``RAS_DEPTH``
0x402C   WINDOWS0     RC    0                 [31:0] channel 0 windows fetched
0x4030   SPAN0        RC    0                 [31:0] channel 0 cycles from the
                                              first to the last window fetch
0x4034   WINDOWS1     RC    0                 [31:0] channel 1 windows fetched
0x4038   SPAN1        RC    0                 [31:0] channel 1 cycles from the
                                              first to the last window fetch
0x403C   RECSTALL     RC    0                 [31:0] record link stall cycles
                                              (release 1.2, section 8.1)
=======  ===========  ====  ================  =================================

A register of type RC is read normally, and any write sets it to 0. The
error counters stop at 0xFFFF. ``SPANn`` counts the ``clk_core`` cycles
from the first window fetch after ``SPANn`` was cleared to the latest
one, so the mean fetch interval is ``SPANn / (WINDOWSn - 1)``. ``WINDOWSn``
and ``SPANn`` are cleared together by a write to either. ``WINDOWSn``
wraps from 0xFFFFFFFF to 0, and ``SPANn`` holds the cycle count modulo
2^32, so the mean interval is only valid while fewer than 2^32 cycles
have passed since the first fetch. The two are read in separate
transfers, so they form a pair only while the channel fetches no window,
for example once it is disabled. A channel is
idle when it is disabled and its walker has no window read in flight; it
becomes idle within four ``clk_core`` cycles of being disabled.

8.1 Record link stall counter
-----------------------------

``RECSTALL`` is added in release 1.2. Release 1.1 has no register at
0x403C (section 7.3).

A stall cycle is a ``clk_core`` cycle at whose closing rising edge
``rec_valid`` is high and ``rec_ready`` is low. ``RECSTALL`` counts the
stall cycles in every channel state, with the channels enabled or not,
and wraps from 0xFFFFFFFF to 0. The stall condition is registered before
it reaches the counter, so the count lags the link by one cycle. A stall
cycle that closes at edge *k* is counted in the value that ``RECSTALL``
holds after edge *k* + 1. A core reset sets it to 0 at the third
``clk_core`` edge after ``rst_n`` falls, or at the fourth when the reset
synchronizer's first flip-flop resolves late (tdec specification,
section 5.4). A stall cycle that closed before ``rst_n`` fell may still
be counted at the first edge after the fall. No stall cycle closes while
``rst_n`` is low, since ``rec_valid`` is low then.

A register transfer crosses to ``clk_core`` at an unknown phase
(section 7.1), so a read or a write acts at one ``clk_core`` rising edge
that lies after the ``hclk`` edge that starts the transfer and before the
``hclk`` edge at which ``hreadyout`` returns high.

* A read returns the value that ``RECSTALL`` holds after one such edge
  *R*. It counts the stall cycles that close at edges up to *R* - 1.
* A write sets ``RECSTALL`` to 0 at one such edge *W*. Afterwards it
  counts the stall cycles that close at edge *W* and later. A stall cycle
  that closes at edge *W* - 1 is not counted, since its increment falls
  on edge *W* and the write wins (section 9).

A read takes the same number of ``hclk`` cycles as any other register
read.

8.2 Stall count hold
--------------------

``CTRL`` bit 2 is added in release 1.7. In release 1.6 and earlier it
reads as 0 and ignores writes. Firmware sets it to keep ``RECSTALL``
still while it reads the counters of a window, or while it drains the
record link on purpose. Every write to ``CTRL`` writes bits [2:0]
together, and a read returns all three. A write of 0 to bit 2 leaves
the block exactly as in release 1.6.

While the hold is set, no stall cycle is counted and ``RECSTALL`` keeps
its value. A write to ``RECSTALL`` still sets it to 0, held or not.

A write to ``CTRL`` acts at one ``clk_core`` rising edge *W* (section
8.1), and bit 2 takes the written value at that edge. A stall cycle that
closes at edge *k* is counted at edge *k* + 1 (section 8.1), and only if
bit 2 is 0 after edge *k*. Hence:

* A write that sets the hold at edge *W*: stall cycles that close at
  edge *W* - 1 and earlier are counted, those that close at edge *W* and
  later are not.
* A write that clears the hold at edge *W*: stall cycles that close at
  edge *W* and later are counted again.
* A write that leaves bit 2 as it was changes nothing in the count.

A read of ``RECSTALL`` while the hold has been set since an earlier
transfer returns the same value every time, until the hold is cleared
or ``RECSTALL`` is written.

The hold clears on a core reset only, and an AHB reset leaves it as it
was, like bits [1:0]. Its register takes ``rst_sync_n`` asynchronously,
so bit 2 clears just after the second ``clk_core`` edge after ``rst_n``
falls, one edge before bits [1:0] and ``RECSTALL``, or after the third
when the reset synchronizer's first flip-flop resolves late (tdec
specification, section 5.4). The hold does not act on the channels. Disabling a
channel with the hold set keeps the hold, provided the write sets bit 2
again.

9 Requests that meet
====================

The outcome of requests that meet on one resource is given below.

* An image transfer while the channel is enabled, or not yet idle, gets an
  ERROR response, so it never meets a walker read.
* Both channels with a record in one cycle: the channel that did not send
  the last record goes first (6.1).
* A write to a counter in the same cycle as an increment: the write wins
  and the increment is lost. This holds for ``RECSTALL`` too (section
  8.1).
* A write to ``CTRL`` that disables a channel in the cycle of a word
  transfer on its ingress: the word is discarded.
* A write to ``BASEn`` while records of channel N completed before its
  disable still wait: the records keep the base of their walk (5.8).
* A transfer hit by ``hresetn``: the transfer does not complete. A write
  whose request reached the core is done whole, one that did not is not
  done; the master cannot tell which. The next transfer after
  ``hresetn`` rises is served normally, unless section 7.3 gives ERROR
  for a core reset.
* A transfer hit by ``rst_n``: it gets an ERROR response, unless the core
  answered it before its reset took effect. The slave sees ``rst_n``
  through a two-flop synchronizer, so such a transfer completes normally
  at most three ``hclk`` cycles after ``rst_n`` falls; any transfer still
  open after that gets an ERROR response. A write that reached the core before ``rst_n`` fell may have
  been done. Register writes are lost anyway, since every register
  resets.

10 Resets
=========

10.1 Core reset
---------------

``rst_n`` asserts asynchronously and is released into ``clk_core``
through a two-flop synchronizer. It must be held low for at least 40 ns
at both grades, which is two ``hclk`` periods and at least three
``clk_core`` periods, with both clocks running. While it is low,
``trc0_ready``, ``trc1_ready`` and ``rec_valid`` are low, and AHB
transfers get an ERROR response (section 7.3). It resets every register,
so both channels are disabled afterwards; the image contents are kept.
``trcN_ready`` rises at the third ``clk_core`` edge after ``rst_n`` rises,
or the fourth when the synchronizer's first flip-flop resolves late, and
words are discarded until the channel is enabled. An image write that
reached the core before ``rst_n`` fell is done whole or not at all; no
other write reaches an image memory during a core reset.

10.2 AHB reset
--------------

``hresetn`` is released on an ``hclk`` rising edge and must be held low
for at least one ``hclk`` period. While it is low, ``hreadyout`` is high,
``hresp`` is low and no transfer starts. It resets only the AHB-Lite
slave. The channels keep running. A transfer that starts in the first
cycle after ``hresetn`` rises is served, unless section 7.3 gives ERROR
for a core reset.

10.3 Both resets
----------------

When both resets are low together, every register of the block is reset.
Each is released as if alone, in either order. The slave sees ``rst_n``
while ``hresetn`` is low, so a transfer that starts after ``hresetn``
rises gets the response of section 7.3, counted from the ``rst_n`` rise.

11 Scan
=======

``scan_mode`` high bypasses the core reset synchronizer, so that
``rst_n`` reaches the registers directly. ``scan_en`` high shifts the
eight chains from ``scan_in[i]`` to ``scan_out[i]`` on the rising edges of
both clocks, which the tester drives in phase at 20 MHz. Until the chains
are stitched, ``scan_out`` is low. In functional operation both are low.
