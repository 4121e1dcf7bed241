.. ====================================================================
.. 003_first_route.rst    clock trees, routing and GDS, first pass
.. ====================================================================

==================================
Run 003: clock trees and routing
==================================

The placed design was taken through the clock trees, routing, the final
stage, the GDS merge and the ECO stage, at commits 5eb11a8 and 7d9d737.
The netlist is that of the per-layer RC fit (run 004), so the placed count
is 20,820 rather than run 002's 21,981.

Three clock-tree runs decided the tree's settings. They are listed below
with the ``clk_core`` insertion delay at the slow corner.

=========================================  ===================  ======================
Setting                                    Before               After
=========================================  ===================  ======================
Buffer spacing of 150 um on the trunk      9.1 to 9.5 ns,       4.2 to 4.6 ns
                                           44 levels
Clock cells of drive 4 and up only         4.6 to 5.0 ns        3.7 to 3.9 ns, skew
                                                                128 ps (all clock cells)
Sink slew aim 0.30 ns                      150.4 ps typical     130 ps typical
                                           on 7 pins            (aim 0.27 ns)
=========================================  ===================  ======================

The spacing forced about 30 repeaters along the 4.5 mm trunk, and the
restricted cell list made the tree slower, so both were dropped. The
slew aim was lowered after npc padding (below) moved cells.

The first whole timing run of the sign-off command failed in mode shift:

.. code-block:: text

   hold/shift/ff      -1.52 ns   47 endpoints
   removal/shift/ss   -0.43 ns   rst_n

The hclk tree (1.4 ns) was far earlier than the ``clk_core`` tree
(3.4 ns), which matters only in shift mode, where the tester drives both
clocks in phase. The hclk root now gets a delay of clock buffers, and
hold repair covers mode shift. The router had also replaced the
``rst_n`` input buffer by an inverter pair, so port buffers are now kept.
The first DRC run gave two npc.2 markers where ``and2_0`` abutted
``a21boi_0`` and ``o21ai_0``; one site of padding on the 53 cells whose
npc shapes can meet with such a step cleared them.

The figures of each stage are below (slow corner for setup, fast for
hold).

=======  ==========  =====  ========  ===  ======  ========  ===================
Stage    Setup WNS   TNS    Hold      DRC  Cells   Area um2  Skew / clock slew
=======  ==========  =====  ========  ===  ======  ========  ===================
cts      +1.013      0      +0.100    --   21,447  271,331   0.17 / 0.421 ns
route    +0.888      0      +0.102    0    21,735  275,464   --
final    +1.094      0      +0.079    0    21,735  275,464   0.318 / 0.455 ns
eco      +1.094      0      +0.088    0    21,810  275,726   --
=======  ==========  =====  ========  ===  ======  ========  ===================

Global routing ended with no overflow, and detailed routing with no
marker, no antenna violation and every macro pin routed. The sign-off
command's timing checks passed on the final layout:

.. code-block:: text

   PASS  electrical   19 of 19
   PASS  slack        48 of 48
   PASS  clocks       16 of 16
   setup/func/ss  1.2471 ns   scan_in[0] to u_ch0/u_queue/g_entry[9].held[17]/SCD
   hold/func/ff   0.0845 ns
   clock_skew_ns 0.379  port_skew_ns 0.231  clock_slew_ps 130

The worst slew at the macro address and mask pins (review finding R8) is
0.121 ns at the slow corner. The ECO stage found nothing failing; it still
pads hold endpoints that pass narrowly, so the final stage stays the
signed-off one.
