Clock gate copies of 16 flops
=============================

The third pass signed off with +2.1 ps of setup at SS on u_pass1.well[0] to
u_pass1.operand_low[73], and that path lost 41.9 ps to the clock: launch at 295.0 ps, capture at
253.1 ps. This record follows the launch and capture branches through the routed layout, finds
where the difference comes from, and gives the change that followed.

The branches
------------

Both branches leave the upper tree at the first node (core_clk_tree_t) and end at a clock gate
copy of u_pass1's stage gate. A probe read each clock net's routed length by layer from the
third pass's final DEF.

.. list-table::
   :header-rows: 1

   * - net (driver)
     - branch
     - length (um)
     - M6 and M7 (um)
     - M2 to M4 (um)
     - stage delay at SS (ps)
   * - core_clk_tree_net_t_1_0 (core_clk_tree_t_1_0)
     - launch
     - 186.5
     - 181.5
     - 1.7
     - 44.8
   * - core_clk_tree_net_t_1_0_0_1 (core_clk_tree_t_1_0_0_1)
     - launch
     - 50.5
     - 48.3
     - 1.3
     - 42.7
   * - clknet_2_3__leaf_core_clk_tree_net_t_1_0_0_1 (cluster buffer)
     - launch
     - 52.1
     - 40.9
     - 8.3
     - 30.4
   * - u_pass1.stage_clk_27 (gate copy, 24 flops, 18.4 fF)
     - launch
     - 41.9
     - 19.0
     - 18.9
     - 45.1
   * - core_clk_tree_net_t_0_0 (core_clk_tree_t_0_0)
     - capture
     - 138.3
     - 132.1
     - 4.8
     - 53.7
   * - core_clk_tree_net_t_0_0_1_1 (core_clk_tree_t_0_0_1_1)
     - capture
     - 43.3
     - 38.5
     - 3.7
     - 31.4
   * - clknet_2_2__leaf_core_clk_tree_net_t_0_0_1_1 (cluster buffer)
     - capture
     - 23.2
     - 20.1
     - 1.4
     - 20.9
   * - u_pass1.stage_clk_18 (gate copy, 24 flops, 14.4 fF)
     - capture
     - 40.6
     - 17.4
     - 22.6
     - 32.0

The upper tree of both branches runs on M6 and M7, and the release run's layout, before the M7
straps over the macros, had the same lengths on each layer within a few micrometres. Neither
gate copy lies in the macro band (the launch gate is at (172.7, 58.3) um), so the straps did not
push this branch onto the lower layers. The difference lies in the last two stages: the
launch's cluster buffer drives a longer net, and its gate copy drives 18.4 fF against 14.4 fF.

A second probe read the clock-to-output delay of all 470 gate copies at SS on the same layout.

.. list-table::
   :header-rows: 1

   * - flops on the copy
     - copies
     - delay min / mean / max (ps)
   * - 1 to 11
     - 74
     - 18.3 / 25.4 / 34.9
   * - 12 to 15
     - 208
     - 27.3 / 31.4 / 37.1
   * - 16 to 19
     - 30
     - 30.8 / 33.6 / 35.0
   * - 20 to 23
     - 89
     - 32.7 / 38.0 / 42.2
   * - 24
     - 69
     - 33.2 / 39.6 / 45.2

The gates' clock inputs arrive within 248 to 282 ps, and their outputs up to 324.1 ps. The eight
latest gate outputs all belong to copies of 23 or 24 flops, and the worst launch sits behind a
copy of 24. The tree builder balances the
gates' clock inputs, not what lies below them, so the slow heavy copies add directly to the
insertion delay and to the skew.

Change
------

``flow/cts.tcl`` splits each clock gate into copies of at most 16 flops within 30 um, in place of
24. The split halves a group until it holds at most 16 flops within 30 um. Keeping M7
tracks free over the macro channels and guiding the channel branches were not pursued, since
neither branch of the worst path runs there.

Results
-------

The clock-tree repair and global route were rerun on the third pass's scan-stitched placement
(clock-tree, repair and global-route scripts of commit 834c8a3, four threads).

.. list-table::
   :header-rows: 1

   * - figure
     - copies of 24 (third pass)
     - copies of 16
   * - gate copies
     - 470
     - 628
   * - after clock-tree repair and legalization, setup WNS / TNS (ps)
     - -25.6 / -2,049.6
     - -10.7 / -209.9
   * - after clock-tree repair, hold WNS at FF (ps)
     - +6.1
     - +3.4
   * - after global route, before its repair, setup WNS / TNS (ps)
     - -35.8 / -5,497.1
     - -42.2 / -4,540.3
   * - global route usage, overflow
     - 19.93%, none
     - 20.38%, none
   * - after repair on the global route, setup WNS, hold WNS at FF (ps)
     - +4.7, +0.6
     - +3.8, +1.7

At global route the change was not yet a clear gain in setup. It was taken on the clock-tree
figures and carried into the closure run, which judged it on the routed layout.

Those probes ran on the third pass's placement. The closure run rebuilt every stage with the
change (`closure run <closure_run.rst>`_), and its extracted layout compares with the third pass
as follows.

.. list-table::
   :header-rows: 1

   * - figure (SS, extracted)
     - third pass (0e2811b)
     - closure run (834c8a3)
   * - worst setup path
     - +2.1 ps, u_pass1.well[0] to u_pass1.operand_low[73]
     - +7.4 ps, u_pass2.well[0] to u_pass2.stream[352]
   * - u_pass1.well[0] to u_pass1.operand_low[73]
     - +2.1 ps, launch 295.0 ps, capture 253.1 ps
     - +24.1 ps, launch 295.7 ps, capture 259.4 ps
   * - core_clk insertion, skew (clock check)
     - 330.1 ps, 60.8 ps
     - 321.8 ps, 43.2 ps
   * - core_clk insertion, skew at FF (clock check)
     - 231.7 ps, 47.7 ps
     - 229.3 ps, 36.7 ps
   * - worst hold at FF
     - +8.0 ps
     - +6.0 ps, u_pass1.pair_sum[55] to u_pass1.stream[617]

The copies' clock-to-output delay on the two sides of the old worst path fell to 33.3 and
23.9 ps. The new worst path launches from a 37.1 ps copy in u_pass2. The latest clock pin is
now the east estimate macro's (u_estimate_buffer.u_bank2.u_ram), no longer a gated flop, and
the clock check counted 8,197 pins in both modes as before.
