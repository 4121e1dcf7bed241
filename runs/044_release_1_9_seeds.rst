.. ====================================================================
.. 044_release_1_9_seeds.rst    placement seeds of release 1.9
.. ====================================================================

========================================
Run 044: placement seeds of release 1.9
========================================

Release 1.9 puts the AHB-Lite slave's two-flop synchronizer of
``rst_n`` behind the synchronizer wrapper (``u_ahb_slave/u_core_reset_sync``,
``tdec_sync`` without a reset, commit 1ee9b02) and lays the block out
anew with flow 3.5 unchanged. Run 044 built the layout of commit
1ee9b02 at placement seeds 2 to 4, each in a checkout and build folder
of its own with only ``place_seed`` of ``flow/settings.tcl`` changed in
the working tree, by ``make layout eco``, and judged each with the
project's own checks ``check-block-size``, ``check-rc-correlation``,
``check-layer-capacitance``, ``check-stage-margins``,
``check-clock-skew`` and ``check-clock-slew``. Seed 1 is the first
layout of release 1.9, whose figures come from the recorded run 045. Figures that
involve the SRAMs rest on their typical-only timing view and are
estimates.

1 Netlist
=========

Synthesis of commit 1ee9b02 gives the same 17,825 cells of the same
kinds as release 1.8's netlist (commit 60a365f, synthesized again on
this machine for the comparison). The two synchronizer flops now sit in
a copy of ``tdec_sync`` of their own, without a reset, in place of the
slave's body. Module by module, with the names that synthesis gives the
copies of ``tdec_sync`` set aside, only the slave differs: it lost the
two flops and its internal nets are numbered one higher (``_002_``
became ``_003_`` and so on). Every seed's layout nevertheless differs
from release 1.8's at the same seed (the figures below against run
041's), so placement depends on the netlist's names and order.

2 Seeds
=======

A cell count is the size check's count of placed logic cells, with the
432 spare cells apart. RC is the RC check on the 1,000 worst
``clk_core`` paths at the slow corner, the table column the largest
difference of the capacitance table from the layout's refit, and the
drift the worst of each stage against routed extraction.

====  ==============  ===============  ==============  =========================
Seed  Cells           Table (fF/um)    RC worst,       Stage drift, place / CTS
                                       beyond 5%       / route
====  ==============  ===============  ==============  =========================
1     24,031          0.0036           +4.98%, 0       1.493 / 1.025 / 0.288 ns
2     23,976          0.0093 (fail)    +5.69%, 2       1.870 / 1.421 / 0.585 ns
3     23,968          0.0042           +6.01%, 1       1.517 / 1.137 / 0.298 ns
4     24,464 (fail)   0.0033           +5.46%, 2       1.611 / 1.159 / 0.436 ns
====  ==============  ===============  ==============  =========================

Every seed meets the stage margins (2.30, 1.70 and 0.60 ns) with no
escape, and its clock skew (0.336 to 0.462 ns at the slow corner) and
clock slew (0.483 to 0.505 ns) are within their limits.

- RC: the paths beyond 5% at seeds 2 to 4 are all channel 1 macro reads
  from ``u_sram1`` into the walker's ``window_data_q`` (seed 2:
  ``dout0[20]``, +5.69% and +5.35%; seed 3: ``dout0[23]``, +6.01%; seed
  4: ``dout0[27]`` and ``dout0[21]``, +5.46% and +5.25%), each estimated
  about 0.35 to 0.40 ns slower than extracted: the family of releases 1.6
  and 1.8, read nets with few neighbours that the estimate's crowding
  weight counts heavy. Seed 1 passes at +4.98%.
- Size: seed 4 holds 24,464 logic cells, 22 over the bound of 24,442;
  the spread between the four seeds is 496 cells, against 866 for
  release 1.8.
- Capacitance table: at seed 2 met4 refits at 0.1439, 0.1601 and 0.1777
  fF/um at the min, nominal and max rules, 0.0075 to 0.0093 above the
  table (0.1364, 0.1519, 0.1684); every other layer lies within 0.0050.
  The table is release 1.8's pooled fit of its own four seeds, and met4
  is the layer that seed 1 of release 1.8's first trials refitted past
  (0.0056). The met4 wiring of seed 2 was not analysed further.

The final-stage timing of the flow's own report was +2.244, +2.184 and
+2.301 ns of setup at the slow corner and +0.112, +0.109 and +0.076 ns
of hold at the fast corner at seeds 2, 3 and 4.

3 Bench and reset race
======================

On the sources of commit 1ee9b02, ``make bench-signoff
grade-bench-signoff`` ran the sign-off command's lock, design, bench,
coverage, mutants and faults checks at both grades: all passed, with
the bench's twelve runs (the record base and reset overlap run among
them), coverage at 100% of lines and branches, mutants 29 of 30 and 20
of 20, and 17 of 17 faults caught at each grade, ``slave_reset_on_hresetn``
in its new form among them. ``make check-reset-race
check-reset-race-fails`` on the synthesized netlist of the same commit
gave the figures of run 040: with the mend, 0 hangs in 144,072 cases
and every first read ERROR; with the fault put back, 126 hangs at the
slow corner with 1.0 ns added, 13 and 664 at the fast corner with 0.3
and 1.0 ns, and none without added delay, so the check fails on its
bad input as it must.

4 Not done
==========

No trial changed the release's seed, the capacitance table or a setting
of the flow, since the change is one of the RTL's structure alone. The
floorplan check was not run on these layouts. Flow 3.6 replaced these
layouts after run 045 (runs 046 and 047).
