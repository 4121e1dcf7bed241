.. ====================================================================
.. 040_reset_overlap_tests.rst    tests of the reset overlap and record base
.. ====================================================================

=======================================================
Run 040: tests of the reset overlap and the record base
=======================================================

Two faults of release 1.7's function were mended in the RTL of release
1.8 (commit fa1f450). The AHB-Lite slave reset its view of the core
reset to "core up" under ``hresetn``, so it missed a core reset that
ended before its first sample after the ``hresetn`` release, in either
order of release. The formatter took ``BASEn`` when a record moved into
its FIFO, so a record that waited in the walker across a disable took a
base written after it. This run gives the tests that fail before each
mend and pass after it. The design before the mends is commit cae8c5e,
and each fault is put back by a patch on ``rtl/`` that gives that
commit's file exactly.

1 Testbench runs
================

Two runs were added to the bench of both grades (commits 0a4f546 and
a979506). ``reset_overlap`` takes both resets low together for at least
70 ns and releases them in either order: ``rst_n`` rising 1 to 19 ns
after the ``hresetn`` edge (case A, every whole ns) and ``hresetn``
rising at the first to third ``hclk`` edge after the ``rst_n`` rise
(case B), each with a ``CTRL`` read in the first cycle after the
``hresetn`` release and further reads that start from S to S + 8 of
specification section 5.6, plus six releases of ``hresetn`` alone. It
checks 835 transfers, 659 of them served, with the exact length of each.
``record_base`` holds ``rec_ready`` low so that six records of channel
1 wait (one on the link, four in the FIFO, one in the walker), disables
the channel, writes ``BASE1`` and raises ``rec_ready``, and in a second
part enables the channel again with the new base before the records
move. Its 22 records are compared exactly. The bench's prediction of
transfer lengths was corrected at the same time: a transfer refused in
its address phase raises no request (specification 6.3, step 5), and
the first transfer after ``hresetn`` waits for the slave's acknowledge
synchronizer. With that correction alone, the twelve older runs print
the same logs as before at both periods.

The results in Verilator are given below. The faults are the patches
``slave_reset_on_hresetn`` and ``base_at_push``, which are also faults
of both grades' sign-off configurations.

====================================  ===========  ==================  ==================  ===============
RTL                                   Period       reset_overlap       record_base         other 12 runs
====================================  ===========  ==================  ==================  ===============
mended                                13.333 ns    pass                pass                pass
mended                                10.0 ns      pass                pass                pass
with ``slave_reset_on_hresetn``       both         fail, 133 failures  pass                pass
with ``base_at_push``                 both         pass                fail, 2 failures    pass
====================================  ===========  ==================  ==================  ===============

Every first read of the slave fault fails, for example:

.. code-block:: text

   read CTRL at S+0, rst_n rose 1 ns after hresetn's edge: OKAY response, ERROR expected

The base fault fails on the waiting record of each part:

.. code-block:: text

   record 5 of channel 1 is ... end 3913e03e start 3913e03e, expected ... end 3911e03e start 3911e03e

Every run also passes in the simulator at both periods. No run of the
older bench found either fault. Verilator 5.046 dropped a store to two
flags of the new reset run when a later statement cleared them, so the
run leaves them set to its end; temporary prints showed every served
length checked and the write during ``hresetn`` driven.

2 Hang on the timed netlist
===========================

Zero-delay simulation cannot show the hang of case A, so the
synthesized netlist is simulated with the SDF that the timing tool
writes at each corner, with a delay added on ``rst_n`` into the core's
reset synchronizer alone (``make check-reset-race``, and
``check-reset-race-fails`` on the netlist synthesized with the slave
fault, commits 53b27e6 and 6e9362b). The sweep sets ``rst_n`` 0.05 to
0.9 ns before the first ``hclk`` edge after the ``hresetn`` release in
0.05 ns steps and the ``clk_core`` phase in 0.01 ns steps, 24,012
cases a run, each a ``CTRL`` read in the first cycle and three more.
A hang is ``hreadyout`` low past 50 ``hclk`` cycles. The counts of
hangs on the synthesized netlist of release 1.8 (the build of run 042)
are given below.

==============================  ===============  ============
Corner, added delay             Without mend     With mend
==============================  ===============  ============
slow, 0                         0                0
slow, 0.3 ns                    0                0
slow, 1.0 ns                    126              0
fast, 0                         0                0
fast, 0.3 ns                    13               0
fast, 1.0 ns                    664              0
==============================  ===============  ============

.. code-block:: text

   FIGURE reset_race_hangs 0 (144072 cases in 6 runs, leads 0.050 to 0.900 ns by 0.050, clk_core phases by 0.010 ns, 43 s)
   FAIL  fast skew 0.300 ns: lead 0.050 ns: 9 phases 0.260 to 0.340 ns; lead 0.100 ns: 4 phases 0.310 to 0.340 ns
   FIGURE reset_race_hangs 803 (144072 cases in 6 runs, leads 0.050 to 0.900 ns by 0.050, clk_core phases by 0.010 ns, 54 s)

Without the mend the request rises at the third ``hclk`` edge after the
release, and it reaches the core's request synchronizer after that
flop's clock-to-output (0.674 ns slow, 0.205 ns fast). The core's first
sample comes at most 40 ns after ``rst_n`` reaches its synchronizer, so
a hang needs the added delay to exceed the lead of ``rst_n`` before the
edge by about 0.59 ns at the slow corner, and less at the fast one. The
hangs fall in those windows to within the 0.01 ns phase step. With the
mend every first read gets ERROR and no run hangs. Both targets took 2
minutes together, with the synthesized netlist built, and run in
``make ci``.

3 Not checked
=============

The SDF comes from the synthesized netlist without wires or clock
trees, so the clocks are ideal and the added delay stands for the
routed skew between the two reset paths. Timing checks are off, so a
late resolution of a synchronizer is not modelled, in the bench either:
every ``rst_n`` rise there lies at least 1 ns from an ``hclk`` edge.
Only ``CTRL`` reads are swept, with the trace inputs idle.
