.. ====================================================================
.. 008_layer_assignment.rst    long nets on met3-met4, scan order, RC fit
.. ====================================================================

=========================================
Run 008: layer assignment of long nets
=========================================

On the layout of commit 0a9220c, the RC check (tdec specification,
section 10.6) found one of the 1,000 worst ``clk_core`` paths beyond 5%
at the slow corner and 78 at the fast corner. Run 006 had traced the
misses to long nets that the global route and the detailed router put
on different layers. The capacitance fit of run 004 and the repeaters of
run 006 had not removed that class.

1 Measurement
=============

``make net-layers`` compares, net by net, the layers of the RC check's
own global route with the drawn layers. On the layout of commit 0a9220c
the 1,778 nets longer than 300 um, clock nets apart, carry the wire
below.

=========================  ========  ======  ======  ======  ======
Wire of the long nets      Length    met1    met2    met3    met4
=========================  ========  ======  ======  ======  ======
global route               979 mm    32.3%   20.6%   41.6%   5.5%
drawn                      898 mm    44.6%   13.9%   31.2%   10.3%
=========================  ========  ======  ======  ======  ======

The class runs both ways. 127 mm of wire moved from met1/met2 up to
met3/met4 and 183 mm moved down. Horizontal runs went from met3 in the
global route to met1 as drawn on 376 nets (121 mm) and the other way on
147 nets (47 mm). Vertical runs went from met2 up to met4 on 237 nets
(55 mm) and down on 55 nets (10 mm). The nets whose met1/met2 share
changed by more than half are counted by kind below.

==================  ======  ==========  ========  ===========
Kind                Nets    Nets moved  Drawn     Wire moved
==================  ======  ==========  ========  ===========
logic               1,075   110         453 mm    36.5 mm
timing buffers      373     33          268 mm    15.1 mm
port buffers        74      35          29 mm     11.4 mm
repeater chains     229     20          133 mm    9.4 mm
scan data only      19      9           11 mm     5.5 mm
scan ports          8       1           4 mm      0.3 mm
==================  ======  ==========  ========  ===========

The 113 long clock nets moved the same way, from 40.5 mm of met1/met2 in
the global route to 16.5 mm as drawn. The 717 um scan net on the
``scan_in[1]`` path was met1 in the global route and met3 as drawn.

2 Cause
=======

Probes on the same placement compared the route stage's own global
route with the wires that the router then drew, or, where marked, a new
global route with the drawn wires of 0a9220c. They show that the
detailed router does not keep to the layers of its guides, and that no
layer adjustment of the global route aligns the two net by net.

=========================================  ===========================
Probe                                      Moved up, moved down
=========================================  ===========================
route stage as it stood                    150 mm, 180 mm
detailed routing without timing            152 mm, 181 mm
met1 adjustment 0.90 (pin access only)     93 mm, 298 mm
met2 adjustment 0.80, global route only    163 nets, 165 nets (vertical)
layer range met3-met4 on nets over 300 um  45 mm, 14 mm
=========================================  ===========================

With met1 nearly closed to the global route, the router still drew 38%
of the long-net wire on met1. A met1 adjustment of 0.10 left the global
route's met1 share at 31.7%, so capacity does not bind its choice.

3 Fix
=====

Three changes went into the run.

* Every net whose pins span more than 300 um, clock nets included, keeps
  to met3-met4 in the route stage and in the RC check's global route
  (``flow/long_nets.tcl``, settings ``long_net_length`` and
  ``long_net_layers``). With signal nets alone, the clock tree's long
  nets stayed on met1/met2 in the estimate, which put the clock arrival
  at the channel 1 macros 0.24 ns above extraction, and 28 paths lay
  beyond 5% at the slow corner.
* Each scan chain starts at the flop nearest its ``scan_in`` port and
  ends at the flop nearest its ``scan_out`` port. The ``hclk`` flops
  form the head of one chain, so the chains need one lockup latch
  instead of six. The
  longest span from a scan port to its chain end fell from 2.5 mm to
  0.72 mm, and the chains stay at 731 to 732 flops.
* The capacitance table was fitted again with ``make layer-capacitance``
  (method in tdec specification, section 10.6), on the layout of this run
  before the merge of main. The router's wire length report adds a gcell
  to every global-route wire and overstates met2 by a third. A fit
  on those lengths gave met2 0.097 fF/um at the max rules and 50 paths
  beyond, so the fit takes the lengths that the estimate itself counts.

Clock nets now keep to the upper layers, where the antenna repair before
detailed routing put a load gate on a macro clock net. Clock nets
therefore take diodes only (36 diodes in this run). The table that the
run used is below, in fF/um, with the values typed in before.

=====  ==================================  ==================================
Rules  Fitted (met1, met2, met3, met4)     Before (met1, met2, met3, met4)
=====  ==================================  ==================================
min    0.1424, 0.1154, 0.1458, 0.1353      0.1403, 0.1243, 0.1411, 0.1445
nom    0.1607, 0.1279, 0.1673, 0.1467      0.1562, 0.1362, 0.1569, 0.1585
max    0.1694, 0.1494, 0.1743, 0.1653      0.1626, 0.1541, 0.1632, 0.1770
=====  ==================================  ==================================

4 Results
=========

The final layout of commit dddae81, after the merge of main, is set
against the layout of commit 0a9220c below. The later commits of this
run move the router's own commands into a tools file and change
comments, and give the same routed database. The RC figures are those of
``make check-rc-correlation RC_CORNERS="slow fast"``.

======================================  ======================  ======================
Figure                                  0a9220c                 dddae81
======================================  ======================  ======================
RC slow, worst, 99th pct, mean          -5.05%, 3.45%, -0.27%   +4.93%, 4.34%, +1.26%
RC slow, paths beyond 5%                1                       0
RC fast, worst, 99th pct, mean          -11.04%, 9.02%, -0.12%  -16.64%, 5.57%, +0.83%
RC fast, paths beyond 5%                78                      19
long nets, moved up and down            127 mm, 183 mm          19 mm, 8 mm
setup slow, hold fast (final stage)     +1.308 ns, +0.069 ns    +1.309 ns, +0.095 ns
DRC markers, antenna violations         0, 0                    0, 0
gcell edges over adjusted capacity      10                      121, none over tracks
placed cells                            21,913                  22,635
======================================  ======================  ======================

The wire of the 1,000 worst paths of each corner is split by layer below
(met1, met2, met3, met4).

================  ============================  ============================
Corner and view   0a9220c                       dddae81
================  ============================  ============================
slow, global      24.2%, 32.3%, 35.5%, 8.0%     20.4%, 26.9%, 36.7%, 15.9%
slow, drawn       34.5%, 26.8%, 28.5%, 10.2%    16.2%, 20.2%, 43.4%, 20.1%
fast, global      19.6%, 39.8%, 31.6%, 9.0%     15.7%, 21.5%, 34.3%, 28.6%
fast, drawn       28.3%, 28.0%, 24.0%, 19.7%    11.6%, 15.9%, 38.6%, 34.0%
================  ============================  ============================

The refit of the final layout reproduces the table within 0.0038 fF/um,
against the stated 0.005 fF/um, and the bad table of
``tests/cases/checks`` fails on its met3 value. The scan flush passed on
all 8 chains, and the floorplan check passed, with no chain ending on a
synchronizer's first stage. The clock skew, clock slew and stage margin
checks passed. Sign-off's slack, electrical and clocks checks passed
(setup +1.243 ns, hold +0.090 ns) on this layout. The placed count
includes the macro pin drivers merged from main.

5 Open items
============

The slow corner passes in this run, but not with much room. Three
rebuilds before the merge, with the fitted table, gave 1, 81 and 61
paths beyond 5%. In those runs the estimate put the clock arrival up to
0.28 ns above extraction, against 0.04 to 0.14 ns in this run and 0.10
to 0.17 ns on 0a9220c. The clock nets are left out of the fit, and the
global route of a net with many sinks runs longer than the tree that the
router draws. In this run the clock nets are 139.5 mm long in the
estimate and 118.6 mm as drawn, and their capacitance is 22.9 pF
estimated against 20.9 pF extracted. The table times the drawn length
gives 19.6 pF, so the per-um values are not at fault. On
``clknet_0_u_ch0_u_formatter__004_`` the estimate counts 1,789 um where
1,350 um are drawn. A probe with the clock tree's non-default rule
turned off left the clock arrival 0.09 to 0.17 ns above extraction, with
1 path beyond 5% at the slow corner and 14 at the fast one, so the wider
spacing of that rule is not the cause.

At the fast corner, 19 short input paths from ``trc0_data`` and
``trc1_data`` stay beyond 5%, worst -16.64% (``trc0_data[26]`` to
``u_ch0/u_unpacker/joined[90]``, 0.330 ns estimated against 0.396 ns
extracted). Their port nets run about 280 um on met2 from the south edge,
below the 300 um span, behind a ``buf_1`` port buffer. On that path the
estimate counts 209 um of the 277 um run, so the buffer drives 31 fF
where extraction finds 40 fF, and its delay is 0.220 ns against
0.276 ns. The layers agree, so the miss lies in the length that the
estimate counts on such a net.

The ECO stage was not run, and its antenna repair is not held to diodes
on clock nets. The whole sign-off and ``make views`` were not run. The
equivalence of the placed netlist, sign-off's early run on the placed
layout and the four-state run of the final netlist passed. The
placed-cell check still judges the planned 36,000 and fails (22,635,
ratio 0.629).
