.. ====================================================================
.. 005_signoff.rst    whole sign-off run of the final layout
.. ====================================================================

================================
Run 005: whole sign-off, PASS
================================

The whole sign-off command ran on the final layout of commit cb6741f,
both modes and all three corners, with ``--record``. Its verdict was
SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels, faults
and record not applicable. The run took 26 minutes. The check lines are
kept in ``runs/excerpts/005_signoff.txt``, and ``runs/signoff.csv`` holds
the recorded figures. Some lines of the report are below.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      20 of 20 items passed
   figures: setup_slack_ns=1.197 hold_slack_ns=0.06635 power_mw=70.72
   SIGNOFF PASS tdec: 29 passed

Two earlier whole runs failed and decided the fixes before this one. The
first, on the layout of run 003, failed three checks:

================  ==========================================  ==================================
Check             Failure                                     Fix
================  ==========================================  ==================================
rtl               ``hresetn`` declared synchronous in the     declared asynchronous, as the
                  design description, used asynchronously     slave uses it
gatesim           ``reset_min`` on both netlists: both ready  the bench drove ``scan_mode`` on
                  outputs low after a reset in scan mode      a clock edge from a class task,
                                                              which Verilator's netlist model
                                                              followed only in part; it now
                                                              goes through a port copy
record            no ``runs/signoff.csv`` yet                 recorded by this run
================  ==========================================  ==================================

The second, after the scan outputs were gated, failed ``electrical``:
309 pins over the 1.2 ns slew limit on the register bank's gated read
data clock, which repair to the placement margin had buffered as data,
and five scan outputs with no port buffer. Repair at placement was
dropped, since the margin there is only judged, and each scan output got
its own buffer. The figures before and after are below.

=====================================  =========  ==========
Figure                                 Run 003    Run 005
=====================================  =========  ==========
Setup slack, slow (ns)                 +1.245     +1.197
Hold slack, fast (ns)                  +0.084     +0.066
Clock skew, sign-off's figure (ns)     0.379      0.433
Placed cells                           20,820     22,074
Power on the workload (mW)             --         70.7
=====================================  =========  ==========

The power figure is at the typical corner on the bench's workload, with
64.7 mW of it in the eight macros at the 6 mW each that the
specification counts, so it is an estimate. The static drop that the
sign-off command reports, 0.58 mV (0.03%), feeds every met5 strap of the
block; the flow's own check, which feeds the straps only at the west and
east edges, reads 0.45% on VDD. Both are within the 3% target.
