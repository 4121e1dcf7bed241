.. ====================================================================
.. 001_first_synthesis.rst    first synthesis and the stack depth
.. ====================================================================

=====================================
Run 001: first synthesis, stack depth
=====================================

The full RTL was synthesized at the slow corner (ss_100C_1v60) with the
return stack at 32 entries, at commit 8c3f33d. The cell count by unit
came out far below the plan, so ``RAS_DEPTH`` was set to 48, the deepest
stack the specification allows, and synthesis was run again at commit
945a3c6.

The count by unit at 48 entries is given below (``build/synth/reports/
cell_counts.txt``, one channel shown, the other within 1%).

================================  ======  =========  ========
Unit                              Cells   Registers  Planned
================================  ======  =========  ========
``u_ch0.u_unpacker``                 948        193     2,500
``u_ch0.u_queue``                  1,199        973     2,000
``u_ch0.u_walker``                 3,575        526     6,000
``u_ch0.u_walker.u_stack``         1,333        630     1,300
``u_ch0.u_formatter``                271        239       800
``u_ch0`` (own logic)                625         36        --
``u_reg_bank``                     1,536        485     1,800
``u_record_arbiter``                 393         82       300
``u_ahb_slave``                      129         89       400
whole block                       17,983      5,854    28,000
================================  ======  =========  ========

With 32 entries the block had 17,204 cells. Each step of 16 entries adds
about 420 cells a channel, so no depth from 16 to 48 comes near the
planned 36,000 placed cells. The units are smaller than planned because
the stack and queue entries hold 12-bit offsets (review finding R10), the
unpacker takes every field from one fixed window after a single shifter,
and the walker precomputes targets per halfword with 13-bit adders. The
planned size is therefore corrected to the measured one, and nothing was
added to reach it (runs 002 and later give the placed count).

The synthesis tool's own layout estimate met ``clk_core`` with 0.06 ns to
spare. A plain timing report of the mapped netlist with fan-out wires and
no repair read -3.36 ns, on a 32-bit counter of the register bank and on
the unpacker's pointer to its word-select registers. Placement (run 002)
is the stage at which these were judged.
