First placement on the planned floorplan
========================================

The first full run of the flow on the real RTL went from synthesis through detailed placement (``make place``, 8 threads) on the floorplan of the plan: four macro rows, the decoder channel C1 between the A and B rows, the front-end channel C2 between the channel buffer rows, 150 um strips on the west and east, and 10 um halos. The core was sized from the measured cell area at 56% utilization.

.. list-table:: Floorplan and size
   :header-rows: 1

   * - Figure
     - Value
   * - Flat synthesis
     - 138,344 cells, of which 71,356 are buffers that the floorplan step removes, so about 67,000 logic cells and 14,955 flip-flops
   * - Logic area before scan
     - 1.21 mm2 (the plan estimated 0.88 mm2 after scan, tree and repair)
   * - Core
     - 2,733.6 x 2,457.0 um (6.72 mm2), aspect 1.11
   * - Die
     - 2,747.0 x 2,472.1 um
   * - Utilization after placement
     - 56.2%
   * - Channels C1 and C2
     - 776 um and 601 um

The core came out taller than the plan's 2,066 um because the cells take 1.4 times the planned area (see the first synthesis record). The channels took the extra height, and the macro rows and strips kept their plan positions.

Timing was read after placement at the slow corner with ideal clocks, placement parasitics, scan flops, clock gates, 5% derates, 3% setup uncertainty and the macro clocks set 1.0 ns early.

.. list-table:: Placed timing at the slow corner
   :header-rows: 1

   * - Mode and group
     - WNS (ns)
     - TNS (ns)
   * - ``func``, ``clk``
     - +0.27
     - 0
   * - ``func``, bounded crossings
     - -2.41
     - -4.81 (two endpoints)
   * - ``shift`` and ``capture``
     - 0
     - 0

The worst ``clk`` path ran from ``u_llr_a0.u_sram.u_slice.expect_data`` to ``u_llr_b3.u_sram.u_slice.result[6]``. Flat synthesis had merged the twelve BIST slices' equal registers into one, which then drives compare logic across the whole die. It meets here, but it is the first place to look if the tree costs margin.

The crossing failure was ``ahb_hresetn`` to ``u_regs.u_core_reset.u_catch`` RESET_B. The pin's input budget of 10 ns of ``hclk`` alone is over the 9.71 ns bound on the crossing, so no constraint could meet it. The RTL was changed so that the core end catches a copy of the fabric reset registered on ``hclk`` (it still asserts at once, and in test mode the pin acts directly). That moved the release of the core end by one ``hclk`` cycle, and the unit bench of the registers then hung on a BIST start issued in the first cycle after ``ahb_hresetn``: the request rose before the core end had left reset, and that end only takes a rising request. The AHB-Lite requester now holds its request until it sees the core end out of reset. The unit benches and every run of the top-level bench pass after both changes. The placed timing of the crossing after the change has not been re-read in this record.

A global route of an earlier placement (core 2,419 um tall) had no overflow, with 36% of Metal2, 37% of Metal3, 7.7% of Metal4 and 9.9% of Metal5 used and 5.83 m of wire.

Not done in this run: the clock tree and its early macro branch, scan stitching, routing, hold at the fast corner after the tree, and IR drop. The Metal5 straps of the grid run over the macros only, because straps in the channels would lie along the Metal1 rails and pdngen could not repair the channels with them in place; both supply nets pass ``check_power_grid``.
