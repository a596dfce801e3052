Clock tree with a buffered macro branch
=======================================

The first tree (``2026-12-20-clock-tree.rst``) reached the register sinks 6.2 ns after the ``clk`` pin at the slow corner. Most of that was not the tree itself. The macro branch was a ``sg13g2_buf_16`` root beside the middle of the core with six ``sg13g2_buf_4`` leaves on wires of about a millimetre each, so it arrived late at the fast corner, and the offset loop of ``flow/clock_finish.tcl`` then put delay cells (0.77 ns each at slow) between the pin and the whole register tree.

We ran the tree steps alone on the placed database (``scripts/clock_trial.tcl``: the flow's ``clock_prepare.tcl``, ``clock_tree_synthesis`` with the given options, and ``clock_finish.tcl`` without its repair), two threads each, and read the arrivals by branch and the deepest ``clk`` path.

The deepest path with the old branch and ``-distance_between_buffers 400`` was::

    sg13g2_dlygate4sd3_1:clock_delay_0
    sg13g2_dlygate4sd3_1:clock_delay_1
    sg13g2_dlygate4sd3_1:clock_delay_2
    sg13g2_buf_16:wire34529
    sg13g2_buf_16:clkbuf_0_clk
    sg13g2_buf_16:delaybuf_32_clk ... delaybuf_43_clk      (12 cells)
    ...
    sg13g2_slgcp_1:u_outer.u_forward_store.g_row[18].u_gate.u_cell

Three delay cells went in because the old branch's latest macro was only 0.19 ns ahead of the register mean at the fast corner without them. The ``delaybuf`` cells are the tree builder's own, which balance the 100 clock gates (a tree of their own in ``clock_tree_synthesis``) against the 7,497 ungated registers. ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed nothing, and a buffer distance of 250 or 400 um instead of 100 took 0.15 ns off the insertion at most, while the ``hclk`` spread at slow grew from 0.19 to 0.32 ns. ``CTS_BUF_DISTANCE`` stays at 100.

The macro branch now has four levels: a root at the ``clk`` pin, a centre buffer, one ``sg13g2_buf_16`` per macro column and one ``sg13g2_buf_8`` leaf for the two macros of each column and half of the core. It reaches the macros early enough without any delay cell.

.. list-table:: Tree trials on the placed database, ``clk`` arrivals (ns)
   :header-rows: 1

   * - Trial
     - Delay cells
     - Registers mean, slow / fast
     - Registers spread, slow / fast
     - Latest macro, slow / fast
     - Offset, slow / fast
   * - old branch, distance 250
     - 3
     - 6.54 / 3.49
     - 0.86 / 0.71
     - 4.11 / 2.90
     - 2.43 / 0.59
   * - old branch, distance 400
     - 3
     - 6.38 / 3.46
     - 0.86 / 0.71
     - 4.11 / 2.90
     - 2.27 / 0.56
   * - new branch, distance 100
     - 0
     - 4.62 / 2.43
     - 0.90 / 0.68
     - 2.68 / 1.62
     - 1.95 / 0.81

The offset is the registers' mean less the latest macro arrival. It must be at least 1.0 ns at slow and 0.45 ns at fast.

The flow then built the tree with the new branch on the placement with free column gaps (``make cts WORK=build/flow5``). The offset loop added no delay cell (``Clock: macro offset with 0 delay cells: slow 1.961 fast 0.781``). With ``scan_en`` false in the flow SDC after the tree, setup repair found 10 failing endpoints where the first tree had 1,319, and hold repair inserted 1,484 buffers (2,106 before). ``make clock-report`` and ``make timing-report`` read the tree's database one corner a session, with placement parasitics.

.. list-table:: Clock arrivals after the tree, ``build/flow5`` (ns)
   :header-rows: 1

   * - Corner
     - Branch
     - Pins
     - Early
     - Mean
     - Late
     - Spread
   * - slow
     - ``clk`` registers
     - 14,073
     - 4.16
     - 4.83
     - 5.58
     - 0.93
   * - slow
     - ``clk`` macros
     - 24
     - 2.30
     - 2.60
     - 2.86
     - 0.31
   * - slow
     - ``hclk``
     - 572
     - 1.15
     - 1.35
     - 1.48
     - 0.19
   * - slow
     - ``tck``
     - 314
     - 0.91
     - 1.08
     - 1.15
     - 0.14
   * - fast
     - ``clk`` registers
     - 14,073
     - 2.13
     - 2.59
     - 3.26
     - 0.86
   * - fast
     - ``clk`` macros
     - 24
     - 1.37
     - 1.61
     - 1.81
     - 0.28

.. list-table:: Slack after the tree and its repair (ns)
   :header-rows: 1

   * - Tree
     - Setup WNS, slow
     - Failing endpoints, slow
     - Hold WNS
   * - first tree (``2026-12-20-clock-tree.rst``)
     - -5.37
     - 1,319
     - +0.05
   * - buffered branch, ``build/flow5``
     - +0.46
     - 0
     - +0.05

Open
----

- The register tree still spreads by 0.9 ns at the slow corner. Its H-tree runs eight levels with two to four repeaters each, and the gated branches sit behind up to 20 of the tree builder's delay buffers.
- The ``clk`` pin drives about 950 um of wire to the first repeater that ``-repair_clock_nets`` placed, against the ``sg13g2_buf_2`` that the SDC assumes at every input.
