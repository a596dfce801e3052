Repair at global route and the clock wires across the macro wall
=================================================================

The global route stage of ``build/flow5`` routes with CUGR and then repairs in ``flow/route_repair.tcl`` (``POST_GLOBAL_ROUTE_TCL``) on global-route parasitics. The first two attempts lost their repair: the stock incremental FastRoute after hold repair stopped on GRT-0116, and a second CUGR route in the same session counted every wire twice (55,110 nets in overflow, then GRT-0076). The third (``make grt WORK=build/flow5``, 8 threads, 28:38) finished::

    Took 1002 seconds: repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -verbose
    [WARNING GRT-0115] Global routing finished with congestion.
    worst slack max -0.01
    worst slack min -0.53

Setup repair found 50 endpoints and ended at +0.010 ns. Hold repair found 1,171 endpoints, worst -0.964 ns and TNS -123 ns, and ended at -0.643 ns on two SCD pins (``RSZ-0064``). The detailed routing stage starts with a fresh CUGR route (total wire overflow 11) and antenna repair (0 violations).

Hold after the repair
---------------------

``make timing-report`` on ``5_1_grt.odb`` with one corner loaded still finds hold misses at the fast corner. Its log starts with ``no global routes in the database, parasitics from placement``: the database keeps no global routes, so this report drew every wire straight, the clock wires included, while the repair had seen their detours. The figures below therefore mix two views and overstate the misses. The repair's own view after the last incremental route was worst hold -0.53 ns, and the later runs report slack per corner at the end of the repair step instead::

    timing at fast
    worst slack min -0.56
    tns min -166.06
    endpoints failing: setup 0, hold 1255

The worst is an ordinary functional path, ``u_inner.u_extrinsic.raw[11]`` to ``extrinsic[23]``, a flop-to-flop hop with no logic. The capture clock arrives 0.9 ns after the launch clock, and 0.695 ns of that is one leaf buffer::

    0.052    2.218 ^ clkbuf_8_167_0_clk_regs/X (sg13g2_buf_16)
    0.695    2.913 ^ clkbuf_leaf_451_clk_regs/X (sg13g2_buf_16)
    0.002    2.914 ^ u_inner.u_extrinsic.extrinsic[23]$_DFF_PN0_/CLK

``clkbuf_8_167_0_clk_regs`` stands at (2094, 1530) um, above the macro wall, and drives the leaf at (2244, 786) um, below it. The tree builder planned a straight 750 um wire through ``A3`` and ``B2``. No vertical layer crosses the macros, so the route detours through a gap or the east strip. The same happens at the top of the tree: ``delaybuf_104_clk`` at (1170, 914) drives ``delaybuf_105_clk`` at (1226, 1515), 0.45 to 0.50 ns a stage. Placement parasitics draw these wires straight, so neither the tree's own balancing nor the hold repair after the tree saw the detours. The repair at global route then faced skews of up to 0.9 ns between neighbouring flops.

Trials
------

Two trials on the placed database (``scripts/clock_trial.tcl`` with ``TRIAL_ROUTE``, which routes the tree with CUGR before reading the arrivals) compared the stock options with ``-obstruction_aware``. Both gave the same tree to the picosecond, so the option changes nothing here. With routed clock wires the register tree spreads much more than the placement estimate showed:

.. list-table:: ``clk`` register arrivals, placement estimate against routed clock wires (ns)
   :header-rows: 1

   * - Parasitics
     - Mean, slow / fast
     - Late, slow / fast
     - Spread, slow / fast
   * - placement (``make clock-report``)
     - 4.83 / 2.59
     - 5.58 / 3.26
     - 0.93 / 0.86
   * - CUGR routes (trial)
     - 4.89 / 2.46
     - 6.38 / 3.61
     - 1.61 / 1.28

A third trial split the register tree at the middle of the wall (``scripts/clock_split.tcl``): one ``sg13g2_buf_16`` root in the west strip below the wall for 5,213 sinks and one above it for 1,733, each with its own tree from ``clock_tree_synthesis -clk_nets`` with every gated branch listed. It was worse in every respect. The ``clk`` registers spread by 3.44 ns at slow, because the tree builder does not balance gated branches against the halves once ``-clk_nets`` is given, and the ``hclk`` and ``tck`` registers, left out of the list, got no tree at all (``hclk`` mean 6.70 ns). The offset loop also needed a delay cell again.

Next
----

The register tree has to be built knowing the wall. The split is still the likely way, but it needs ``hclk`` and ``tck`` in the list, the two halves balanced against each other, and the gated branches balanced by hand (or the clock gates placed as sinks of the half trees with their own leaves). Until then the hold misses at global route stand, and the repair that meets them costs time at every run.

Detailed routing
----------------

``make route WORK=build/flow5`` (8 threads) then ran on this database. The fresh CUGR route left a total wire overflow of 11, and antenna repair after it found no violation. The router took 3,184 s (53 minutes) and ended clean::

    [INFO DRT-0199]   Number of violations = 27163.    (first pass)
    [INFO DRT-0199]   Number of violations = 2302.
    ...
    [INFO DRT-0199]   Number of violations = 0.

It laid 5.37 m of wire (Metal2 0.58 m, Metal3 0.96 m, Metal4 1.55 m, Metal5 2.28 m) and 764,376 vias. The antenna check after routing then found 204 violations. The flow's repair inserted diodes and routed again, about 20 minutes a round, each round ending with 0 router markers. The second round left 8 antenna violations, and the third had not finished when this record was written, so no final database, GDS or sign-off run came out of this run.
