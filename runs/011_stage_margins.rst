.. ====================================================================
.. 011_stage_margins.rst    stage setup margins against routed slack
.. ====================================================================

============================================
Run 011: stage setup margins
============================================

This is the measured result of the stage setup margins (tdec
specification, section 10.3) on the release layout, the final stage of
commit 7de17c0 that run 009 signed off. ``make check-stage-margins``
times every endpoint at the slow corner in mode func after placement
(ideal clocks, placement estimate), after the clock tree (propagated
clocks, placement estimate), after repair on the global route, and on
the routed layout with extracted parasitics. The drift of an endpoint is
its slack at a stage minus its routed slack. The check lists every
endpoint whose drift exceeds the stage's margin and fails if there is
one. Paths through the SRAMs rest on their typical-only timing view, so
their figures are estimates.

1 Figures
=========

The figures of the 12,295 endpoints are given below. The routed worst
slack is +1.021 ns.

======  =======  ===========  ==============  ============  ========
Stage   Margin   Worst drift  99.9th pct      Over margin   Escapes
======  =======  ===========  ==============  ============  ========
place   0.70 ns  +6.674 ns    +2.504 ns       2,317         0
cts     0.40 ns  +2.205 ns    +1.138 ns       1,533         0
route   0.25 ns  +0.513 ns    +0.397 ns       66            0
======  =======  ===========  ==============  ============  ========

No endpoint that met a margin fails after routing (escapes). Placement
is repaired to its margin with the clock nets kept out (run 007), so
every endpoint has at least +1.90 ns after placement.

2 Where the drift lies
======================

Every endpoint over its margin had at least +1.90 ns of slack after
placement, +2.35 ns after the clock tree and +3.13 ns after global
routing, and at least +1.02 ns after routing. The drift grows with the
slack, as the table below shows for the endpoints within a band above
each margin.

======  =======================  =========  ===========  ============
Stage   Stage slack              Endpoints  Worst drift  Over margin
======  =======================  =========  ===========  ============
place   under 2.70 ns            68         +0.893 ns    9
cts     under 1.40 ns            7          +0.000 ns    0
cts     under 2.40 ns            65         +0.633 ns    1
route   under 2.25 ns            163        +0.067 ns    0
======  =======================  =========  ===========  ============

The largest drifts lie on paths that no stage had reason to repair:
scan data inputs and the ``clk_core`` side of the bridge, clock-gate
enables, macro data inputs and reset pins. Hold repair after the clock
tree may add delay there, and the skew of the clock trunk (0.539 ns at
the slow corner) shifts their launch and capture. Neither cause was
measured endpoint by endpoint. Near the margin, the worst drift from
placement is the ``scan_in`` port path into the register bank
(``u_reg_bank/wdata[2]$_DFF_P_/SCD``, +0.893 ns), and from the clock
tree a walker register (``u_ch0/u_walker/context_stop_q[3]$_DFF_P_/D``,
+0.633 ns).

3 Status
========

The margins of section 10.3 do not cover the drift of every endpoint,
so the check fails and the item stays open in ``signoff/pending``. A
margin that covered the worst drift from placement would be half the
period. The margins were not raised, and the specification records the
figures.
