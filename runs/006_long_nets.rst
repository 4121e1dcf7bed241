.. ====================================================================
.. 006_long_nets.rst    repeaters on long nets, RC check and sign-off
.. ====================================================================

======================================
Run 006: repeaters on long nets
======================================

After the RC fit (run 004), three of the 1,000 worst ``clk_core`` paths
still missed the 5% target on the layout of run 005:

.. code-block:: text

   beyond  +24.66 %  estimated 0.773 ns, extracted 0.620 ns  scan_in[1] to u_ch0/u_walker/u_stack/entry_q[477]/SCD
   beyond  +6.90 %   estimated 3.013 ns, extracted 2.818 ns  rec_ready to u_ch1/u_formatter/read_index[1]/D
   beyond  +6.38 %   estimated 2.895 ns, extracted 2.722 ns  rec_ready to u_ch1/u_formatter/read_index[0]/D

On the ``scan_in[1]`` path, a 1.6 mm net after the port buffer lies on
met1 and met2 in the flow's global route and in its guides, and the
detailed router drew it on met3 and met4; its estimated wire delay was
0.281 ns against 0.039 ns extracted. The ``rec_ready`` paths were set by
two weak cells at 0.6 to 0.7 ns of slew whose output nets were longer in
the global route than as drawn. The per-layer values were right, so the
fix went into placement: repair now puts repeaters on nets longer than a
maximum wire length. The tries are below, each a full rebuild judged by
the RC check and the final stage's report.

==========  ========  =========  =======  =========  ==============  ===========  ===========
Limit       Worst     99th pct   Mean     Beyond 5%  Setup slow      Hold fast    Clock slew
==========  ========  =========  =======  =========  ==============  ===========  ===========
none        +24.66%   3.65%      +0.55%   3          +1.092 ns       +0.057 ns    0.365 ns
500 um      +13.19%   5.13%      +1.24%   13         +1.254 ns       +0.089 ns    0.370 ns
1,000 um    +7.44%    2.91%      +0.61%   1          +1.088 ns       +0.068 ns    0.435 ns
800 um      +5.16%    3.03%      +0.25%   1          +1.341 ns       +0.052 ns    0.397 ns
==========  ========  =========  =======  =========  ==============  ===========  ===========

At 500 um, later timing repair rebuilt a 1.2 mm net on the ``scan_in[1]``
path and many more stages disagreed on layers. 800 um was kept (commit
20124b9): it added 748 repeaters on 632 nets and left DRC and antenna
counts at zero. One path stays 0.035 ns beyond the 5% line, where a 717
um net is met1 in the global route and met3 as drawn; it stands in
``signoff/pending``.

The rebuild also fixed the layout stamps, which had skipped the settings
after a comment line in a section. The whole sign-off command then ran on
this layout (commit 6aedc97) with ``--record`` and gave SIGNOFF PASS,
with 29 checks passed, setup +1.247 ns at the slow corner and hold
+0.062 ns at the fast one (``runs/excerpts/006_signoff.txt``).
