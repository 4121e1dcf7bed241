.. ====================================================================
.. 010_rc_correlation.rst    per-layer RC against extraction, release
.. ====================================================================

============================================
Run 010: per-layer RC against extraction
============================================

This is the measured result of the per-layer RC target (tdec
specification, section 10.6) on the release layout, the final stage of
commit 7de17c0 that run 009 signed off. The RC check
(``make check-rc-correlation``, with ``RC_CORNERS="slow fast"`` for the
second figure) times the 1,000 worst ``clk_core`` paths once with the
flow's per-layer values on a new global route and once on the kit's
OpenRCX extraction, and compares the delay of each path. Paths through
the SRAMs rest on their typical-only timing view, so their delays are
estimates, but both sides of each comparison use the same view.

1 Distribution
==============

The distribution of the difference (estimate against extraction) is
given below. The slow corner is the target. The fast corner is the
second figure.

==================  ===========  =========  =========  ======  ============
Corner              Rules        Worst      99th pct   Mean    Beyond 5%
==================  ===========  =========  =========  ======  ============
ss_100C_1v60        max          -5.54%     3.30%      +1.30%  1 of 1,000
ff_n40C_1v95        min          -8.91%     4.95%      +1.09%  9 of 1,000
==================  ===========  =========  =========  ======  ============

The path beyond 5% at the slow corner is below. It is 0.05 ns long in
error on a 0.92 ns path.

.. code-block:: text

   beyond  -5.54 %  estimated 0.866 ns, extracted 0.916 ns  scan_in[1] to u_reg_bank/wdata[2]$_DFF_P_/SCD

At the fast corner all nine lie on the port nets of ``trc0_data[19]``
and its neighbours into the unpacker, paths of 0.36 to 0.47 ns (worst
-8.91%, 0.359 ns estimated against 0.394 ns extracted).

2 Layers
========

The wire of the nets on the 1,000 paths (3,027 nets) lies on the layers
below, in the estimate's global route and as drawn (``make net-layers``).

=========  ========  =====  =====  =====  =====
Source     Length    met1   met2   met3   met4
=========  ========  =====  =====  =====  =====
global     262.8 mm  18.0%  27.1%  38.7%  16.1%
drawn      212.9 mm  15.7%  21.7%  43.1%  19.5%
=========  ========  =====  =====  =====  =====

Of the 1,872 nets longer than 300 um, 21.0 mm of wire moved from
met1/met2 in the global route up to met3/met4 as drawn and 11.5 mm down,
out of 911 mm.

The layer values in use are those of the technology set-up, with the
capacitance of ``tech/layer_capacitance.txt``, fitted on the layout of
commit 6e3cee5 and reproduced on this layout within 0.0025 fF/um. They are
given below (resistance from the kit's extraction rules).

=======  ==================  ==================  ==================
Layer    C min / R min       C nom / R nom       C max / R max
         (fF/um, ohm/um)     (fF/um, ohm/um)     (fF/um, ohm/um)
=======  ==================  ==================  ==================
met1     0.1424 / 0.937      0.1611 / 1.238      0.1695 / 1.665
met2     0.1118 / 0.937      0.1236 / 1.238      0.1441 / 1.665
met3     0.1458 / 0.127      0.1679 / 0.171      0.1754 / 0.232
met4     0.1353 / 0.127      0.1477 / 0.171      0.1645 / 0.232
=======  ==================  ==================  ==================

3 Cause and status
==================

The slow-corner miss is a short port path. Seven of the eight
``scan_in`` pins lie near the south-west corner of the west edge, where
the pin placer puts them before the chains exist, and the nearest
flip-flops are 420 to 560 um away, so a port net makes up most of a
path under 1 ns and an error of 0.05 ns is 5%. The three attempts of
runs 004, 006 and 008 were the capacitance fit, repeaters on nets over
800 um, and long nets kept to met3 and met4 with chains ordered from
their ports. Run 008 reached 0 paths beyond 5% at the slow corner on the
tree builder's own clock tree. With the ``clk_core`` trunk of run 007
the slow corner has one path beyond, and the item stays open in
``signoff/pending`` with this figure. Placing the scan pins after the
chains are ordered, beside the first and last flip-flop of each chain,
would remove the long port nets. That change was not made or measured.
