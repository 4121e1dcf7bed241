.. ====================================================================
.. spec.rst      tdec design specification
.. ====================================================================

==================
tdec specification
==================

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
base and the channel bit and keeps up to four records.

4.4 Resets
----------

Every ``clk_core`` register that has a reset takes ``rst_sync_n``
synchronously, so that a core reset never changes a macro input between
clock edges. Only ``trc_ready`` and the record valid at the block's output
take ``rst_async_n``, so that they fall as soon as ``rst_n`` does.
Registers that only hold data have no reset.
