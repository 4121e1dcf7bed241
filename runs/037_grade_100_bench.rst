.. ====================================================================
.. 037_grade_100_bench.rst    100 MHz grade, constraints and bench
.. ====================================================================

==============================================
Run 037: 100 MHz grade, constraints and bench
==============================================

The 100 MHz grade runs ``clk_core`` at 10.0 ns. Before any layout of it,
its configuration, the constraints and the testbench were made to hold
at both periods, and the bench is locked from here on. Figures that
involve the SRAMs rest on their typical-only timing view.

1 Bench at 10 ns before the change
==================================

With the configuration of commit 22e8be6 (``signoff/tdec100.toml``,
design file at 10.0 ns) and release 1.6's RTL and bench, ``signoff run
signoff/tdec100.toml --only lock,design,bench`` failed every one of the
11 runs, each on the register transfer check at its first register
access.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   FAIL  bench        0 of 11 items passed, 16 s
           fail run/test=ahb,case=format3_subformat2,seed=2: BENCH FAIL 182 failures,
             after: FAIL 508.071 ns   read CTRL: OKAY after 6 cycles, 7 expected

The bench took seven ``hclk`` cycles as a constant. At 10 ns the
acknowledge rises between 50 and 60 ns after the address phase, so the
slave's synchronizer takes it at the third edge and the transfer ends at
the sixth.

2 The rule and the bench
========================

Specification section 6.3 now states in edges of both clocks how long a
transfer takes, how long the bridge's handshake needs to return to idle,
and which reset windows and lengths follow from the synchronizers. The
bench computes each transfer's expected length from the run's own clock
edges by those steps and checks it exactly, and takes the reset
windows, the minimum reset, the random reset phases, the reset sweep and
the time limits from the periods. It prints its derived figures at the
start of each run. Those of run ``ahb`` at both periods are given below
against the constants of release 1.6's bench
(``runs/excerpts/037_derived.txt``).

==============================  ===================  ==================  ==============
Figure                          Release 1.6 bench    13.333 ns           10.0 ns
==============================  ===================  ==================  ==============
register transfer (cycles)      7                    7                   6
extra cycles, address phase in  2                    2                   2
the completing cycle
address phase one cycle later   7 to 9 accepted      exact, +1           exact, +1
image write (cycles)            7 to 10 accepted     8                   7
image read (cycles)             7 to 10 accepted     8 to 9, by phase    8
reset windows (``hclk``)        3, 3, 5, 6           3, 3, 5, 6          3, 3, 5, 6
length check left out near a    12                   12                  12
reset (``hclk``)
shortest ``rst_n`` (ns)         40                   40                  40
random phase of a core reset    0 to 13,333          0 to 13,333         0 to 10,000
(ps)
reset sweep steps               26                   26                  23
time limits (us)                3,000, 8,000, 5,000  the same            2,250, 6,000,
                                                                         3,750
==============================  ===================  ==================  ==============

Every figure at 13.333 ns equals release 1.6's constant, with one kind of
exception. Release 1.6's bench accepted a range for an image transfer
and for a transfer whose address phase comes one cycle after the one
before, a range that no rule of the specification gave. The rule gives
one value for each transfer, inside that range, and the bench now checks
that value. Every transfer of every run at 13.333 ns already ended where
the rule puts it, so no result of the bench changed (section 3), but
these two checks are narrower than release 1.6's.

3 Runs at both periods
======================

At 13.333 ns the logs of all 11 runs of the base and all 12 of the ECO
level are the same as those of release 1.6's bench, line for line, but
for the new lines of derived figures: the same records, transfers,
checks and words, the same ``FIGURE window_cycles 3.000`` and the same
end times. A build of the old and the new bench that summed every input
of the design at every edge of both clocks gave equal sums in all 23
runs, so the stimulus at 13.333 ns is unchanged.

Every run of both levels passes at both periods. ``signoff run --only
lock,design,bench`` passed for ``tdec``, ``tdec100``, ``tdec-stallhold``
and ``tdec100-stallhold``, each with ``bench_window_cycles`` 3. The
runs simulate the times below.

=======================  =============  ===========
Runs                     Simulated      Wall time
=======================  =============  ===========
base, 13.333 ns          14,364 us      15.6 s
base, 10.0 ns            11,718 us      14.1 s
ECO level, 13.333 ns     14,740 us      19.4 s
ECO level, 10.0 ns       12,018 us      12.6 s
=======================  =============  ===========

The ECO's bench patch was rebased on the new bench. Its reset fall is
drawn within the ``clk_core`` period and its reset length derived as in
the base.

At 10.0 ns the two clocks are commensurate, so a run meets one phase
between them, the one that the bench's ``hclk`` offset (7.071 ns) sets.
The cases reached are given below by count of transfers in all runs.

==================================  ======================  ======================
Case                                13.333 ns               10.0 ns
==================================  ======================  ======================
register, alone / back to back      1,663 at 7 / 2 at 9     1,627 at 6 / 2 at 8
image write, alone / back to back   586 at 8 / 25,099 at    533 at 7 / 25,099 at 9
                                    10
image read, alone / back to back    150 at 9 / 4,460 at 11  135 at 8 / 4,425 at 10
second value of the rule            image read at 8: not    register at 7, image
                                    reached                 write at 8: not reached
address phase one cycle later,      not reached             not reached
shorter waits after an ERROR
==================================  ======================  ======================

With ``+hclk_phase=5.0`` at 10.0 ns (a trial, not in the design file)
the edges coincide, and the rule and the design agreed on 7 and 8
cycles, but the runs ``core_reset`` and ``reset_min`` then failed on the
monitor of the ready outputs, since a zero-delay simulation orders
coincident edges arbitrarily. That phase is not used.

A copy of the RTL with one more acknowledge register failed the new
length check at both periods (``OKAY after 8 cycles, 6 expected`` at
10.0 ns), and a bench started at 25 ns failed its own check that the
reset windows still hold at the period.

4 Mutants and faults
====================

The sign-off command's mutants, drawn from the RTL as before, gave the
same figures at both periods (``runs/excerpts/037_mutants.txt``): 29 of
30 caught and 20 of 20 in control logic, with the same survivor,
``rst_sync_n`` stuck at 1 in the walker's error flag, which shows only
under a core reset shorter than the specified 40 ns and stays listed.
No mutant survives at 10.0 ns alone.

The faults were each run through the bench at both periods, the base's
seven recstall faults on patched copies of ``rtl/`` and the ECO's eight
hold faults on the ECO's sources. Every one fails at both periods, in
the same runs.

========================================  ================================
Fault                                     Runs that fail (both periods)
========================================  ================================
count_in_reset                            ahb, core_reset, reset_min,
                                          recstall
enabled_only, increment_lost,             recstall
stall_on_ready, write_loses,
write_no_clear, wrong_offset
ahb_reset_net, hold_blocks_clear,         stallhold
hold_ignored, no_reset, read_wrong_bit
any_register_write                        ahb, recstall, stallhold
hold_inverted                             recstall, stallhold
wrong_data_bit                            ahb, stallhold
========================================  ================================

The sign-off command's coverage and faults checks of ``tdec100`` passed
(3 of 3 and 7 of 7, ``runs/excerpts/037_mutants.txt``), and CI runs the
faults of ``tdec``, ``tdec-stallhold`` and ``tdec100-stallhold``.

5 Constraints at 13.333 ns
==========================

The constraints now read the period from ``CLK_CORE_PERIOD``. Commit
a880390 was cloned into a new folder with an empty build folder and
built with ``make layout``. The synthesized netlist and the final DEF
are those of run 036 byte for byte, and ``make check-layout-digest
check-wire-digest`` passed, so release 1.6's layout is reproduced with
the new constraints.

6 Not run or open
=================

* At 10.0 ns the second values of the rule are not reached, nor at
  either period the transfer one cycle after another's completion or the
  shorter waits after an ERROR.
* The bench admits every ``clk_core`` edge inside a transfer as the edge
  at which a register is read or written, as the interface description
  allows, so a fault that moved that edge within the transfer would not
  be seen.
* The window of 12 ``hclk`` periods in which the length check is left
  out near a reset is a margin, twice the reset wait, checked at the
  start of each run to cover the 120 ns (110 ns at 10.0 ns) that the
  handshake needs.
* The reference model has no figure that depends on the periods: it
  works per ``clk_core`` edge and per record, with no ``hclk`` or
  transfer time, and ``make check-cases`` passes unchanged.
