.. ====================================================================
.. 009_closing_signoff.rst    clean make signoff of commit 7de17c0
.. ====================================================================

==========================================
Run 009: closing sign-off
==========================================

Commit 7de17c0 was cloned into a new folder with an empty build folder
and built with ``make signoff SIGNOFF_ARGS=--record``: the technology
set-up, synthesis, every layout stage to GDS, the ECO stage, the
sign-off command and the project's own checks, each check also on its
bad input. The target took 22 minutes. It stopped before the checks on
their bad inputs, because a check on the layout had failed, so those ran
afterwards on the same build (``make own-checks-fail``), and the target
now runs them in any case. The layout carries the ``clk_core`` trunk of
run 007, the long-net layers and chain order of run 008, the driver
against each macro address pin and the scan-enable tree repaired for
slew.

1 Sign-off command
==================

The sign-off command gave SIGNOFF PASS with 29 checks passed and four
not applicable (``runs/excerpts/009_signoff.txt``) and recorded its
figures in ``runs/signoff.csv``. The main figures are below. Figures
that involve the SRAMs rest on their typical-only view and are
estimates.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup, func, ss / tt / ff           +1.017 / +1.938 / +2.294 ns
setup, shift, ss                    +20.548 ns
hold, func and shift, ff / tt / ss  +0.086 / +0.154 / +0.328 ns
clock skew, clock latency           0.510 ns, 4.514 ns (slow)
clock slew at the typical corner    122 ps (limit 150 ps)
power (estimate)                    71.2 mW, 64.7 mW of it in the macros
static IR drop                      0.58 mV, 0.03%
DRC, LVS, antennas                  0, clean, 0
placed cells, utilization           23,005, 45.56%
wire                                1,757 mm
==================================  ==========================================

The worst paths of the layout, as the timer prints them on the
project's own extraction, are in ``runs/excerpts/009_worst_paths.txt``
(``make worst-paths``): the five worst setup paths of ``clk_core`` and
of ``hclk`` at the slow corner in mode func, the five worst hold paths
at the fast corner in each mode and the five worst setup paths of mode
shift. The file's header names the commit as dirty, because the
recorded ``runs/signoff.csv`` was the clone's only change. The worst
path of each report is below.

=========================  ============================================  =========
Report                     Worst path                                    Slack
=========================  ============================================  =========
``clk_core`` setup, ss     ``scan_in[1]`` to ``u_reg_bank/wdata[2]``     +1.021 ns
                           (scan input, port budget of mode func)
``hclk`` setup, ss         ``haddr[6]`` to ``u_ahb_slave/hresp``         +5.380 ns
shift setup, ss            ``u_ch0/u_sram1`` read data to                +20.546 ns
                           ``u_ch0/u_walker/window_data_q[29]``
hold, ff, func and shift   ``u_record_arbiter/rec_data[0]`` to port      +0.072 ns
                           ``rec_data[0]``
=========================  ============================================  =========

The sign-off command's own hold figure is +0.086 ns. The two timers
differ in extraction and in how the output budget's reference is
taken.

2 Project checks
================

The project's checks on the same layout gave the results below. Each
also failed on its bad input, as it must.

================================  ===========================================  ======
Check                             Result                                       Status
================================  ===========================================  ======
scan flush                        8 of 8 chains, 731 to 732 cells              pass
four-state run, RTL and netlist   0 unknown of 4,934 samples each              pass
outline and utilization           3.9997:1, 44.88% at floorplan, 45.56% now    pass
placed cells                      23,005 against 22,000 (ratio 1.046)          pass
clock slew, 3 corners, 2 modes    0.431 / 0.275 / 0.203 ns (ss / tt / ff)      pass
macro pin slew, 104 pins          0.120 / 0.074 / 0.055 ns                     pass
clock skew within ``clk_core``    0.539 / 0.238 / 0.133 ns                     pass
capacitance table against refit   0.0025 fF/um (0.005 allowed)                 pass
per-layer RC, 1,000 paths, ss     1 beyond 5%, worst -5.54% (run 010)          fail
stage margins                     2,317 / 1,533 / 66 over margin (run 011)     fail
================================  ===========================================  ======

3 Fixes on the way
==================

Two earlier runs of this series failed, and the fixes are in this
commit. A timing run after the macro pins lost their 0.04 ns limit found
133 pins of the scan-enable tree over the 1.2 ns data limit (2.445 ns
at worst): both modes hold the enable constant, so no repair judged its
tree. Placement now frees the enable for its repair. A clean run at
commit b5feda5 failed DRC on ct.1_b (two markers of one contact,
0.295 um long) in an ``sdfstp_2``. The router had put a via onto the
cell's ``SET_B`` pin beside a contact that the cell's layout holds and
its abstract leaves out. The technology set-up now adds the 41 such
contacts of 24 cells to the obstructions of a run-time cell abstract,
and no merged contact is longer than 0.17 um on this layout.

The floorplan check of CI, which ``make signoff`` does not run, then
failed on this layout. It had not followed chain 5 through a
``bufbuf_8`` that repair put between a queue register and the register
bank's scan input. The check now knows every one-input buffer and delay
cell of the kit and passes on this layout (8 chains of 731 to 732 cells,
one lockup latch), and it still fails on its bad input.

4 Not run or open
=================

The per-layer RC and the stage margins stay open in ``signoff/pending``
with their figures. The hand-off views were built and checked from this
layout afterwards (``make views check-views check-views-fail``, section
2 of the integration notes). Density was not checked by the sign-off
command, and the SRAMs are black boxes in its DRC and LVS.
