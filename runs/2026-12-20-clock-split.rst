Register tree split at the macro wall
=====================================

The global-route record (``2026-12-20-route-repair.rst``) traced the hold misses to ``clk`` tree wires that the tree builder drew straight through the middle macro rows. Those rows span y 945 to 1495 um and all but the column gaps and the west strip of the core's width. Every macro blocks Metal1 to Metal4, so no upright layer allowed for signals crosses them, and each such wire detours once routed.

We ran three trials of the tree steps on the placed database of ``build/flow5`` (``scripts/clock_trial.tcl`` with ``TRIAL_ROUTE``, which routes every net with CUGR before reading the arrivals). Each took about eight minutes on three or four threads.

1. Clock nets allowed up to TopMetal1 (``TRIAL_CLOCK_LAYERS=Metal2-TopMetal1``), the stock tree otherwise. The clock wires then cross the wall on TopMetal1 straight, and the spread fell from 1.61 to 1.00 ns at slow. This confirms the cause, but the requirements keep signals on Metal1 to Metal5, so it was not pursued.
2. The register sinks split by side onto two root buffers in the west strip, the stock tree builder below them. The spread rose to 3.35 ns. Every clock gate sat north of the wall, and the two gates of the inner decoder's window banks clocked 1,139 and 1,184 registers south of it, so their branches still crossed.
3. As 2, with a twin of each clock gate whose registers lie on both sides, placed among its far registers and wired to the same enable and test enable. No clock net then crosses the wall except the trunk up the west strip.

.. list-table:: ``clk`` register arrivals with routed clock wires (ns)
   :header-rows: 1

   * - Tree
     - Mean, slow / fast
     - Spread, slow / fast
     - Latest macro, slow / fast
     - Overflow
   * - stock
     - 4.89 / 2.46
     - 1.61 / 1.28
     - 2.47 / 1.44
     - 1
   * - stock, clock on TopMetal1 (not allowed)
     - 4.25 / 2.02
     - 1.00 / 0.73
     - 2.05 / 1.11
     - 1
   * - split at the wall
     - 5.75 / 2.70
     - 3.35 / 2.22
     - 2.25 / 1.37
     - 1
   * - split, with clock gate twins
     - 3.73 / 1.70
     - 0.89 / 0.35
     - 1.74 / 0.93
     - 0

The last tree reaches the registers 1.2 ns sooner at slow, and the fast spread is a quarter of the stock tree's. The macro offsets stay inside R1 (1.99 ns at slow and 0.77 ns at fast against 1.0 and 0.45). The ``hclk`` spread grew from 0.37 to 0.53 ns at slow and ``tck`` did not change.

The split and the twins are now part of the flow (``flow/clock_split.tcl``, sourced by ``flow/clock_prepare.tcl`` ahead of the tree). The twins are ``sg13g2_slgcp_1`` cells named after their original with ``_twin`` appended, and their enables are the original's nets, so the gated clock of every register is unchanged.
