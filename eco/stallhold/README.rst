.. ====================================================================
.. README.rst    stallhold ECO of tdec release 1.7
.. ====================================================================

======================================
tdec ECO stallhold (release 1.7)
======================================

1 Change
========

Release 1.7 adds the stall count hold, bit 2 of ``CTRL`` (tdec interface
description, section 8.2). While it is set, ``RECSTALL`` stands still,
so that firmware can read it with the window counters or drain the
record link on purpose. The change is made in metal alone on the routed
layout of release 1.6, from the spare cells that release 1.3 placed
(tdec specification, section 13). ``rtl/`` and ``tb/`` stay those of
release 1.6, and ``make signoff`` still builds release 1.6. From release
1.8 on, ``rtl/`` and ``tb/`` hold this change, so the ECO builds at commit
58f66e0 and earlier.

The only ``clk_core`` spare flip-flops are ``sdfrtp_2`` and ``sdfstp_2``,
whose reset or set stays on ``rst_sync_n`` when the spare is used. The
hold register ``stall_hold`` therefore takes ``rst_sync_n``
asynchronously, while ``CTRL`` bits [1:0] reset synchronously. The RTL
patch gives the register its own name, so that the interface text can
state the edge at which it clears.

The files of the ECO are listed below.

==================  ===============================================================
File                Contents
==================  ===============================================================
``rtl.patch``       the register bank change against ``rtl/``: the hold register,
                    its read at ``CTRL`` bit 2 and its term in the stall counter's
                    clock-gate enable
``tb.patch``        the testbench change against ``tb/``: the run ``stallhold``
``joins.txt``       the change as joins of spare and base pins on the release 1.6
                    layout, for the metal-only ECO stage
``design.json``     the design of the ECO level: the patched sources and runs
==================  ===============================================================

``make eco-sources ECO=stallhold`` applies both patches to copies under
``build/eco/stallhold``, from which the ECO's synthesis, testbench and
sign-off read. The mutants of the new logic are patches on top of those
copies, in ``tests/cases/stallhold/mutants``.

2 Plan
======

The plan below was written from the release 1.6 layout before the first
trial of the change. The distances are those of the placed cells, the
delays follow the table of specification section 13.5 and the cells'
slow-corner delays at small loads, and the slacks are those of the
release 1.6 layout at the same endpoints (run 032).

2.1 Base nets
-------------

Every join lies inside the register bank, beside group ``spare_bank_1``
at (634 to 646, 688 to 704) um. The base nets that the change joins are
listed below.

======================================  ============================================
Base net                                Signal
======================================  ============================================
``u_reg_bank/_0560_``                   ``CTRL`` write enable, active low: the
                                        strobe that writes ``enable[1:0]``
``u_reg_bank/wdata[2]``                 write data bit 2
``u_reg_bank/_0088_``                   offset bits 3, 1 and 0 low
``u_reg_bank/_0195_``                   ``address[12]`` high with offset bit 3 low
``u_reg_bank/address[2]``               offset bit 2
``u_reg_bank/record_stall``             the registered stall condition, which
                                        leaves pin B of the clock-gate enable's
                                        ``or2`` (``u_stall_gate/_02_``)
``u_reg_bank/_0354_``                   bit 2 of the read mux into the bridge,
                                        which leaves ``bridge_rdata[2]``'s D pin
======================================  ============================================

``record_stall`` stands beside ``u_stall_gate`` in the bank in release
1.6, so the stall term is joined at the gate's enable, and no join
touches the ``rec_ready`` input or any port arc. No base gate is
replaced, so no output is left open.

2.2 Spares
----------

The change takes eight of the sixteen cells of group ``spare_bank_1``,
listed below.

===========================  ===========  ==========================================
Spare                        Cell         Use
===========================  ===========  ==========================================
``spare_bank_1_reset_1``     sdfrtp_2     ``stall_hold``, keeping its clock leaf,
                                          ``rst_sync_n``, scan enable and chain
``spare_bank_1_mux_1``       mux2_2       next state: ``wdata[2]`` while ``CTRL``
                                          is written, else the hold
``spare_bank_1_inverter_1``  inv_2        ``record_stall`` inverted
``spare_bank_1_nor_1``       nor2_2       stall term: ``record_stall`` and not held
``spare_bank_1_nand_1``      nand2_2      read decode, first half
``spare_bank_1_nor_2``       nor2_2       read decode: ``address[12]`` and offset 0
``spare_bank_1_aoi_1``       a21oi_2      read data bit 2 with the hold, inverted
``spare_bank_1_nand_2``      nand2_2      both inputs joined, read data bit 2 into
                                          ``bridge_rdata[2]``
===========================  ===========  ==========================================

The plan first took ``spare_bank_1_inverter_2`` for the last inversion.
Its input lies under the met1 of the group's tie net, which still
serves the unused spares, and the router found no access to it (run
034, trial B), so the second nand with both inputs joined inverts
instead. The group's two buffers, xor, delay cell, second inverter,
second ``sdfrtp_2`` and ``sdfstp_2`` keep their tie.

2.3 Wires and paths
-------------------

The changed nets are the seven new ones, the group's tie net and the
eight base nets above whose pins change, 16 in all. A base net keeps
its wiring but for the pieces that only reached the pins it lost, and
the pins it gained are joined to that wiring by new branches. New nets
and branches are routed on met1 to met3 only, so that met4, met5 and
their vias stay the base masks. The placed span of each new net is its half
perimeter, and no new net reaches 200 um, so none needs a spare buffer
(section 13.5 gives 0.41 ns for 600 um behind a ``buf_4``).

=======================  =========  ==========================================
New net                  Span (um)  From, to
=======================  =========  ==========================================
``stallhold_next``       51         mux to the hold register's D
``stallhold_stall_n``    10         inverter to nor
``stallhold_stall``      170        nor to the ``or2`` at the clock gate
``stallhold_read_n``     12         nand to nor
``stallhold_read``       15         nor to a21oi
``stallhold_rdata_n``    13         a21oi to inverter
``stallhold_rdata``      33         inverter to ``bridge_rdata[2]``
=======================  =========  ==========================================

The new paths and their expected slacks are given below. The new part
is the delay from the first used spare's input to the endpoint.

=============================  =============  ==========  ==========  ==========
Endpoint, corner               Through        New part    Base slack  Expected
                                              (ns)        (ns)        slack (ns)
=============================  =============  ==========  ==========  ==========
hold register D, slow setup    mux            0.4         6.29 [1]_   5.9
``u_stall_gate`` enable,       inverter, nor  0.6         4.98        above 4.9
slow setup
``bridge_rdata[2]`` D, slow    a21oi,         0.4         5.99        5.6
setup                          inverter
``bridge_rdata[2]`` D, fast    a21oi,         0.06        0.23        0.29
hold                           inverter
hold register D, fast hold     mux            0.1         --          0.3
=============================  =============  ==========  ==========  ==========

.. [1] ``enable[0]``'s D pin, which the same write strobe and bridge data
   reach.

Every new path has a whole cycle and keeps several ns at the slow
corner, and the spare delay cell is not needed for hold. The hold
register's ``Q`` drives its next scan input as before, so the scan
chains keep their lengths.

3 Targets
=========

No cell is added, removed, resized or moved. The sign-off
configuration (``signoff/tdec_stallhold.toml``) holds these as goals,
with ``nets_rerouted`` at exactly the 16 changed nets, and its
``[frozen]`` table keeps the base layers, placement, clock tree, pins,
pin order and outline against the release 1.6 final layout, with met4,
via3, met5 and via4 unchanged.

4 Build
=======

The targets are listed below. Each first builds what it needs, and each
takes ``ECO=stallhold``.

==============================  ==========================================================
Target                          Work
==============================  ==========================================================
``eco-sources``                 patched RTL and testbench copies
``eco-sim``                     every testbench run of the ECO level
``eco-synth``                   synthesis of the patched RTL with the base settings, the
                                netlist that ``equiv`` holds the layout to
``eco-layout``                  the metal-only ECO stage on the final layout of ``make
                                signoff``, and its GDS (specification, section 14.2)
``eco-signoff``                 the base layout, the ECO layout, its sign-off
                                (``signoff/tdec_stallhold.toml``) and the own checks on it
``eco-wire-digest-record``      the ECO layout's wiring digest,
                                ``runs/wire_digest_stallhold.txt``
``eco-check-wire-digest``       both wiring digests against their records
``eco-views``                   hand-off views of the ECO layout; ``eco-check-views``,
                                ``eco-check-views-fail`` and ``eco-model-changes`` check
                                them
``eco-picture``                 the pictures ``doc/tdec_stallhold_layout.png`` and
                                ``doc/tdec_stallhold_detail.png``
==============================  ==========================================================

The hold register is the spare ``spare_bank_1_reset_1`` in the layout
and ``stall_hold`` in the RTL. The sign-off command's equivalence check
matches registers of other names by their function, and proved every
register's next state, clock and reset of the ECO layout equal to the
patched synthesis with no point left unproved (run 035).
