.. ====================================================================
.. 046_release_1_9_seeds_flow_3_6.rst    placement seeds of release 1.9, flow 3.6
.. ====================================================================

==========================================================
Run 046: placement seeds of release 1.9 with flow 3.6
==========================================================

Flow 3.6 (commit 80c2a74) follows each register's data back through
buffers, inverters and delay cells when the scan stitch picks the
registers that must not end a chain (tdec specification, section 8.1),
since release 1.9's first layout ended two chains on the register
bank's bridge payload registers (run 045). Run 046 built the layout of
commit f827168 (the RTL of commit 1ee9b02, flow 3.6) at placement seeds
2 to 4, each in a checkout and build folder of its own with only
``place_seed`` of ``flow/settings.tcl`` changed in the working tree, by
``make layout eco``, and judged each with ``check-floorplan``,
``check-block-size``, ``check-rc-correlation``,
``check-layer-capacitance``, ``check-stage-margins``,
``check-clock-skew`` and ``check-clock-slew``. Seed 1 is the release
layout, whose figures come from the recorded run 047. Figures that
involve the SRAMs rest on their typical-only timing view and are
estimates.

1 Seeds
=======

The stitch finds 83 registers that must not end a chain at each seed,
where flow 3.5 found 39, and no chain ends on one. The columns are those
of run 044.

====  ==============  ===============  ==============  =========================
Seed  Cells           Table (fF/um)    RC worst,       Stage drift, place / CTS
                                       beyond 5%       / route
====  ==============  ===============  ==============  =========================
1     see run 047
2     23,976          0.0093 (fail)    +5.69%, 2       1.870 / 1.421 / 0.585 ns
3     23,968          0.0042           +6.01%, 1       1.517 / 1.137 / 0.298 ns
4     24,328          0.0034           +5.50%, 1       1.541 / 1.190 / 0.359 ns
====  ==============  ===============  ==============  =========================

Seeds 2 and 3 gave every figure of run 044 again, digit for digit,
which points to chain ends that were already clear of the registers
that flow 3.6 adds and to an unchanged chain order; run 044's build
folders were not kept, so their chain files and DEFs were not
compared. Seed 4 changed: its
count falls from 24,464 to 24,328 logic cells, within the size check's
24,442, and one path lies beyond 5% in place of two. Every seed passes
the floorplan check, meets the stage margins with no escape, and keeps
its clock skew (0.310 to 0.380 ns at the slow corner) and clock slew
(0.485 to 0.495 ns) within their limits.

- RC: the paths beyond 5% are channel 1 macro reads from ``u_sram1``
  into the walker's ``window_data_q`` (seed 2: ``dout0[20]``, +5.69% and
  +5.35%; seed 3: ``dout0[23]``, +6.01%; seed 4: ``dout0[24]``,
  +5.50%), each estimated about 0.36 to 0.40 ns slower than extracted,
  the family of releases 1.6 and 1.8.
- Capacitance table: seed 2's met4 refit lies 0.0075 to 0.0093 fF/um
  above the table, as in run 044.

The final-stage timing of the flow's own report was +2.244, +2.184 and
+2.181 ns of setup at the slow corner and +0.112, +0.109 and +0.074 ns
of hold at the fast corner at seeds 2, 3 and 4.

2 Not done
==========

No trial changed the release's seed, the capacitance table or another
setting of the flow. The RC check at seeds 2 to 4 and the capacitance
table at seed 2 stay open (``signoff/pending``).
