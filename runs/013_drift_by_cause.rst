.. ====================================================================
.. 013_drift_by_cause.rst    functional scan timing and stage drift
.. ====================================================================

===============================================
Run 013: functional scan timing, drift by cause
===============================================

This run took the scan data out of mode ``func``, measured the drift of
every endpoint from each stage to routed extraction by its cause, and
removed at their cause the parts that the flow can foresee. It started
on the release 1.0 layout (final stage of commit 7de17c0, which the
release carries unchanged) and went on through six layouts built from
the working tree between commits 9b10db8 and 4d0bea3. Those builds were
not made from a clean checkout, and their figures are the development
record. The layout of the last one is that of commit 4d0bea3, whose
clean run is run 014. Paths through the SRAMs rest on their typical-only
timing view, so their figures are estimates.

1 Scan data in mode func
========================

On the release layout, the five worst ``clk_core`` setup paths of mode
``func`` ran from ``scan_in[n]`` into SCD pins of the register bank, on
the 10 ns scan budget (run 009). ``scan_en`` is held low in that mode,
so no scan flip-flop captures SCD, but the kit's scan flip-flops check
SCD without a condition on SCE. The constraints of mode ``func`` now
take every path into SCD out of timing (tdec specification, section
8.4). The sign-off command's timing group was run on the release
layout with each form of the exception tried.

=============================================  ==============================================
Form                                           Sign-off command
=============================================  ==============================================
``set_false_path -to`` every SCD pin           FAIL constrained: the two scan hops between
                                               the clocks lose their crossing bound
``-from`` each clock ``-to`` its own SCD pins  timing ran 8 minutes and more on one corner
                                               before it was stopped (a ``-from`` clock
                                               exception tags every path of the clock)
``-to`` the SCD pins that only sources of      PASS, setup +1.593 ns against +1.017 ns, 10
their own clock feed                           exceptions, 6,036 endpoints excepted
=============================================  ==============================================

The committed form names the same pins by the other clock's sources,
since an SCD input that is not yet stitched is its own startpoint and
the first wording named nothing at placement. The hop from ``scan_in[0]`` into
the ``hclk`` head of chain 0 was then a port crossing whose budget
counts from the mean ``clk_core`` arrival while its bound ignores clock
latency, so it drifted by 6.1 ns from placement. ``scan_in[0]`` now
counts its budget from ``hclk``, and only the lockup latch's hop into
``clk_core`` stays timed. The scan exception check
(``scripts/scan_exception.tcl``) passes on the placed and final layouts
of both modes and fails on each of its three bad inputs.

2 Drift by cause on the release layout
======================================

``make stage-drift`` (``scripts/stage_paths.tcl`` and
``scripts/stage_drift.py``) writes the worst path of every endpoint at
each stage and splits its drift into the clock (change of capture less
launch arrival, CRPR included), cells inserted or resized after the
stage (hold cells apart), and the same cells and nets with the check
time. The three parts add up to the drift within 1 ps. On the 12,295
endpoints of the release layout (0.70, 0.40 and 0.25 ns margins) the
split was as below, as worst / 99.9th percentile / count over the
margin, in ns.

=======================  ======================  ======================  ======================
Part                     Placement               Clock tree              Route
=======================  ======================  ======================  ======================
clock                    4.711 / 1.443 / 79      0.536 / 0.342 / 6       0.285 / 0.260 / 14
hold cells               2.507 / 2.227 / 99      2.507 / 0.530 / 48      0 / 0 / 0
other inserted cells     2.157 / 1.288 / 133     0.411 / 0.282 / 4       0 / 0 / 0
resized cells            2.404 / 1.247 / 713     2.472 / 0.663 / 63      0 / 0 / 0
same cells and check     1.526 / 1.089 / 332     1.083 / 1.044 / 859     0.509 / 0.392 / 38
total                    6.674 / 2.504 / 2,317   2.205 / 1.138 / 1,534   0.513 / 0.397 / 66
=======================  ======================  ======================  ======================

The classes behind these figures are listed below.

- Scan SCD inputs: the clock part, because the input budget counts from
  the mean clock arrival, which is zero before the tree (section 1).
- Clock-gate enables: the tree clocks each gate 0.7 to 1.8 ns ahead of
  its registers at the slow corner, more the more registers it drives.
- AHB reset pins (recovery) and the reset synchronizers: hold cells,
  which the tree stage added for ``hresetn`` and for ``rst_n`` through
  the scan bypass of mode ``shift``.
- Most D pins: resizing. Before detailed routing, the router's setup
  repair sized every cell for slack and area (3,230 resized, 1,081 of
  them down), on paths that met as well.
- Macro data pins and the walker's registers: the estimate, placement
  estimate against routed extraction.

3 Fixes and iterations
======================

The flow now foresees each cause it can (tdec specification, section
10.3): the planned clock at placement, hold repair at placement in both
modes, setup repair after placement on failing paths only, and hold
padding with buffers at the route stage. The layouts on the way are
given below, with the check's worst drift and count over the margin.
Skew is the skew check's figure at the slow corner, and cells the
placed count.

===  ===============================================  =============  =============  =============  =====  ======
No.  Change                                           Placement      Clock tree     Route          Skew   Cells
===  ===============================================  =============  =============  =============  =====  ======
R    release 1.0, margins 0.70, 0.40, 0.25            6.674 / 2,317  2.205 / 1,534  0.513 / 66     0.539  23,005
A    scan exception, planned gate lead                6.435 / 1,126  1.843 / 1,016  0.412 / 30     --     22,726
B    gated clock pins on time, gated trees within     6.130 / 1,369  1.738 / 2,030  0.514 / 149    --     23,272
     300 um, planned mean arrival, hold repair at
     placement, setup repair on failing paths
C    shift mode in the placement hold repair,         2.467 / 1,439  1.874 / 2,014  0.443 / 150    0.693  22,969
     ``scan_in[0]`` on ``hclk``
D    margins 2.60, 2.00, 0.50, tap skew 0.20          2.858 / 1      2.306 / 1      0.504 / 1      0.699  24,271
E    route hold with buffers, margins 2.30, 1.70,     1.981 / 0      1.373 / 0      0.543 / 4      0.735  23,944
     0.50, tap skew 0.30
F    tap pads legalized before timing, route 0.60     1.955 / 0      1.472 / 0      0.493 / 0      0.665  24,002
===  ===============================================  =============  =============  =============  =====  ======

In A, each gate's planned lead also reached the registers behind it,
which placement then timed 0.8 to 1.7 ns early. B set the gate's output
back to the planned mean. The one endpoint over in D was the ``hclk``
side of the core reset synchronizer, whose D took two ``dlygate4sd3``
cells (2.46 ns at the slow corner) in the route stage's hold repair. In
layout C the same repair had found that pin 0.049 ns short of hold at
the fast corner. From E the route stage pads hold with
buffers alone. D's placed cells lay above the range of the corrected
plan (24,200), so E took the placement margin back to 2.30 ns.

E's skew of 0.735 ns was over the limit. The tap means, timed on the
placement estimate after padding and on routed wires, differed by an
amount that followed the number of pads: taps with 8 to 19 pads came out
0.15 to 0.24 ns late, taps with 0 to 5 pads 0.04 to 0.06 ns early. The
pads of a round were timed while they still stood on one spot. F
legalizes them before they are timed, which brought the skew to
0.665 ns.

In C to E, the clock-gate lead fitted on the new trunk was
-0.02 + 0.20 x log2(registers) ns (rms 0.29 ns), and on F 0.15 + 0.17 x
log2(registers) ns (rms 0.27 ns), against the planned 0.11 + 0.17. The
mean register arrivals were 4.4 to 4.8 ns for ``clk_core`` and 4.4 ns
for ``hclk`` against the planned 4.9 and 4.6 ns. The planned values
were left as fitted on the release trunk, and the margins take in their
error.

4 Per-layer RC
==============

With the scan data out of mode ``func``, the one path of the 1,000
worst ``clk_core`` paths beyond 5% at the slow corner on layout F was
``rec_ready`` into the record arbiter (-6.59%, 0.978 ns estimated
against 1.047 ns extracted). In the drift tables of layout F, the route
stage on its global routes and the routed layout agreed on every arc of
that path within 16 ps but the first: 0.4 ps against 78 ps from the
port to its ``buf_12``. The estimate's timer books the port's driving
cell (``buf_2`` against the buffer's input) ahead of the port, and the
extracted timer after it. The cell is no part of the layout, so both
steps of the check now count an input path from the pin that its port
drives. The net of ``rec_ready`` is 17 um of met1 and met2 to the buffer
against the pin, then 610 um of met3 and met4.

With that measure, layout F has no path beyond 5% at the slow corner
(worst +4.85%, 99th percentile 3.95%, mean +1.56%), and ``scan_in[1]``
into the head of chain 1, timed in mode ``shift``, lies at -0.25%
(slow) and -1.05% (fast). At the fast corner 37 short trace input paths
lie beyond 5% (worst +10.41%). Run 014 gives the figures of the clean
run.

5 What was not done
===================

The planned clock uses one value for every corner, so hold repair at
placement cannot see a relation between the trees that only the fast
corner has. The tap balance still runs on the placement estimate, and
the skew (0.665 ns) keeps 35 ps to its limit. The margins were derived
from layout F alone.
