.. ====================================================================
.. 034_stallhold_bench.rst    bench runs and mutants of the stallhold ECO
.. ====================================================================

===============================================
Run 034: bench and mutants of the stallhold ECO
===============================================

This run took the bench of release 1.7 (ECO stallhold, the stall count
hold in ``CTRL`` bit 2) through every run of its design file on the
patched RTL, and through each mutant of the hold's logic. The sources
were those of commit ef2333f, patched by ``make eco-sources
ECO=stallhold``. No layout was built.

1 Runs on the patched design
============================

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

2 Mutants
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

3 Mutants left out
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

4 Not checked
=============

The edge at which a core reset clears the hold is not observed, for the
reason above. A ``CTRL`` write hit by ``hresetn`` or ``rst_n`` is not
tested with the hold set, since section 9 lets it be done or not.
