.. ====================================================================
.. 038_grade_100_trial.rst    100 MHz grade, placement and tree trial
.. ====================================================================

=================================================
Run 038: 100 MHz grade, placement and tree trial
=================================================

The 100 MHz grade has no layout yet. Before its plans were written
(tdec specification, section 15), commit a880390 was cloned into a new
folder with a build folder of its own and built to the clock-tree stage
with ``make cts GRADE=tdec100
FLOW_NETLIST=<build>/netlist/1_2_yosys.v``. The netlist is release 1.6's
synthesized netlist, synthesized at 13.333 ns and unchanged, so it lacks
release 1.7's stall count hold. The flow's settings are those of the
release, and only the constraints changed, with ``clk_core`` at 10.0 ns
in mode ``func``. The stages from the floorplan to the tree ran in
46 s. Figures that involve the SRAMs rest on their typical-only timing
view and are estimates.

The comparison is release 1.6's layout as built again by run 036 from
the same netlist and flow, whose layout digest equals release 1.6's
record. Its stage drift (1.604, 1.190 and
0.440 ns), skew (0.531 and 0.187 ns) and placed count (24,323) are run
032's, and it is called release 1.6 below.

1 Placement
===========

Placement repaired setup to its margin of 2.30 ns and hold to 0.10 ns,
as at 13.333 ns, against a period 3.333 ns shorter. The stage's figures
are given below from its log and the project's timing scripts
(``runs/excerpts/038_place_report.txt``).

=============================================  ====================  ====================
Figure                                         Release 1.6,          Run 038, 10.0 ns
                                               13.333 ns
=============================================  ====================  ====================
endpoints under 2.30 ns when setup repair      211                   994
began
setup repair: buffers inserted and removed     973 and 1,017         2,991 and 2,122
setup repair: instances resized                7,476                 18,027
setup repair: cones of logic rebuilt           994                   2,563
design repair: buffers in two passes           568 and 450           587 and 514
hold buffers in two passes                     1 and 19              1 and 19
placed cells, spares included                  23,399                25,876
utilization after repair                       45.65%                45.92%
worst setup at its own period                  +3.444 ns             +1.244 ns
worst setup at 10.0 ns                         +0.382 ns             +1.244 ns
endpoints under 2.30 ns at 10.0 ns             1,312                 241
=============================================  ====================  ====================

The repair stopped at +1.244 ns with 241 endpoints under the margin
and reported that further steps gained less than they cost. Its worst
endpoint is the record arbiter's data gate, fed from ``rec_ready``. The
rule of section 12.4 placed ``record_stall`` beside the ``rec_ready``
pin, at (1,953.2, 1,195.9) um, where release 1.6's build placed no
register by that rule. Timed at 13.333 ns, the trial's placement has
+3.797 ns.

2 Clock tree
============

The tree stage built the trunk and taps of section 9.6 unchanged, with
7 taps on 7 segments (``runs/excerpts/038_cts_report.txt``). Its taps
and pads are given below.

=========================  ========  =====  ========  =================  ====
Tap                        x (um)    Sinks  Segment   Tree, padded (ns)  Pads
=========================  ========  =====  ========  =================  ====
channel 0, west part       599.7     47     1         2.484, 4.349       11
channel 0, macros          1,019.1   4      1         1.505, 4.366       17
channel 0, east part       1,464.8   45     2         3.173, 4.354       7
centre, first part         1,877.0   194    3         3.674, 4.333       4
centre, third part         3,201.9   160    5         4.385, 4.332       0
channel 1, west part       3,470.7   44     5         4.290, 4.456       1
channel 1, macros          4,080.4   4      7         3.746, 4.379       4
=========================  ========  =====  ========  =================  ====

``hclk`` was delayed by 17 ``clkbuf_2`` cells at its root, to 4.002 ns
against 4.364 ns of ``clk_core`` while the stage padded it. The stage's
setup repair started with 31 endpoints under 1.70 ns and changed one
pin order. Its hold repair added 124 buffers in three passes and resized
111 instances, against 89 buffers in release 1.6's build. The worst
clock slew is 0.404 ns, and the stage ends at +0.828 ns setup and
+0.100 ns hold.

3 Stage margins
===============

Every endpoint of mode ``func`` was timed with
``scripts/endpoint_slacks.tcl`` at each stage, as the stage margins
check times it (``runs/excerpts/038_stage_endpoints.txt``). None is
negative. The endpoints under each stage's margin are given below by
group.

=====================================  ==========================  ==========================
Group                                  Placement, 2.30 ns          Tree, 1.70 ns
=====================================  ==========================  ==========================
walk loop cycle 1                      16, worst +2.224 ns         0
walk loop cycle 2                      55, worst +1.759 ns         13, worst +1.588 ns
walk loop cycle 3                      12, worst +2.046 ns         0
trace in (unpacker)                    119, worst +1.658 ns        5, worst +1.263 ns
``rec_ready`` in                       14, worst +1.244 ns         14, worst +0.828 ns
image read data                        25, worst +2.131 ns         0
every endpoint of 6,557                241, worst +1.244 ns        32, worst +0.828 ns
=====================================  ==========================  ==========================

The worst path of the layout runs from ``rec_ready`` to
``u_ch1/u_formatter/count[2]`` (``runs/excerpts/038_worst_paths.txt``).
From the input delay to the register it takes 1.80 ns through 12 cells,
and the register's clock arrives 0.527 ns ahead of the mean arrival
that the budget counts from, 0.117 ns of skew and 0.410 ns of derate.
Channel 0's cycle 3 lies at +1.887 ns, with 0.318 ns of clock against
it. At 13.333 ns the tree stage has +3.550 ns.

The worst endpoint of each group at the tree stage is given below
against release 1.6's tree stage timed at 10.0 ns, and against an
estimate of the routed figure, which takes from each endpoint of the
trial the drift that the same endpoint had from the tree to routed
extraction on release 1.6.

=========================================  ==============  ==============  ==============
Group                                      Release 1.6     Run 038         Run 038 less
                                           at 10.0 ns                      release 1.6's
                                                                           drift
=========================================  ==============  ==============  ==============
cycle 1, channel 0                         +1.601          +1.940          +1.669
cycle 2, channel 0                         +0.238          +1.588          +0.921
cycle 3, channel 0                         +0.071          +1.887          +0.977
trace in, ``count``                        +0.558          +1.263          +0.980
``rec_ready`` in, formatters               +0.112          +0.828          +0.813
``rec_ready`` in, ``record_stall``         +0.366          +1.632          +1.161
=========================================  ==============  ==============  ==============

4 Clock arrivals
================

The mean late arrival at the register clock pins behind each tap was
measured with a timing script outside the make targets, at both corners
on the tree stage's estimate, and on release 1.6's routed layout with
its own extraction. The figures are given below in ns.

=========================  ==================  ===================  ===================
Tap                        Run 038, slow /     Release 1.6 tree     Release 1.6 routed,
                           fast                stage, slow          slow / fast
=========================  ==================  ===================  ===================
channel 0, west part       4.349 / 1.574       4.315                4.327 / 1.566
channel 0, macros          4.366 / 1.573       4.332                4.295 / 1.554
channel 0, east part       4.354 / 1.588       4.380                4.595 / 1.671
centre, first part         4.334 / 1.592       4.393                4.525 / 1.666
centre, third part         4.332 / 1.600       4.333                4.300 / 1.615
channel 1, west part       4.456 / 1.650       4.414                4.385 / 1.638
channel 1, macros          4.379 / 1.620       4.378                4.286 / 1.599
=========================  ==================  ===================  ===================

The trunk's last buffer gives its output at 3.085 ns slow and 1.151 ns
fast, each full stage taking 0.38 to 0.40 ns at the slow corner. The
skew check gives 0.257 ns at the slow corner and 0.118 ns at the fast
one (``runs/excerpts/038_clock.txt``). On release 1.6, channel 0's east
part came out 0.215 ns later routed than at its tree stage and its macro
tap 0.037 ns earlier, which is how cycle 3's launch registers arrive
0.384 ns after their macros routed, against 0.080 ns at the tree stage.

The measured mean arrivals and gate lead are given below against the
plan of placement, at the slow corner.

=============================  ====================  ====================  ====================
Figure                         Planned               Run 038, tree stage   Release 1.6, routed
=============================  ====================  ====================  ====================
``clk_core`` mean arrival      4.40 ns               4.364 ns              4.448 ns
``hclk`` mean arrival          4.39 ns               4.163 ns              4.202 ns
gate lead, ns                  0.31 + 0.15 x log2    0.239 + 0.142 x       0.360 + 0.132 x
                                                     log2                  log2
rms error of the planned lead  --                    0.167 ns              0.162 ns
=============================  ====================  ====================  ====================

5 Cells
=======

After the tree the trial holds 26,411 placed logic cells, 2,532 more
than release 1.6's build at the same stage, and 1,969 over the size
check's upper bound of 24,442 before any route-stage cell
(``runs/excerpts/038_cell_kinds.txt``). The difference comes from
placement's setup repair: 1,291 more buffers and 2,221 more cells of
rebuilt cones, which replace 1,021 synthesized cells, and 81 more
long-wire repeaters. Design repair of slew, load and fan-out takes 96
fewer, hold repair 42 more and the trees 14 more. With release 1.6's 444
route-stage cells the routed count would be about 26,855 (estimate).

6 Measurements
==============

Every timing figure of sections 3 and 4 was taken with the project's
scripts run directly by the router, not through make, with the
variables that ``tools/checks.mk`` sets for the timing checks and
``CLK_CORE_PERIOD`` at 10.0 (or 13.333) ns. They are listed below.

========================================  ==========================================================
Figure                                    Script and inputs
========================================  ==========================================================
endpoint slacks, placement                ``scripts/endpoint_slacks.tcl``, ``place.def``, clocks
                                          ideal at the planned arrival, placement estimate
endpoint slacks, tree                     ``scripts/endpoint_slacks.tcl``, ``cts.def``, propagated
worst paths, setup and hold               ``scripts/worst_paths.tcl`` with the groups of ``make
                                          worst-paths``, the bridge and ``rst_n``
skew                                      ``scripts/clock_skew.tcl``, slow and fast
mean arrivals and gate lead               ``scripts/clock_gate_lead.tcl``, slow and fast
release 1.6 routed                        the same scripts on its final netlist and the slow and
                                          fast extraction of its own checks
cells by kind                             ``scripts/cell_kinds.py`` on the stage DEFs
========================================  ==========================================================

7 Not run
=========

The trial stopped at the tree stage. No route, final stage, own check
of a routed layout or sign-off ran, so no routed figure of the grade
exists, and the routed column of section 3 is an estimate. The netlist
was not synthesized at 10.0 ns, and it lacks release 1.7's change. The
tap arrivals come from a script outside the make targets. The reason
why the rule of section 12.4 placed ``record_stall`` in the trial and
not in release 1.6's build was not traced.
