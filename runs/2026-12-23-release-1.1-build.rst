Release 1.1: first full builds of the new clock tree
====================================================

This record follows ``2026-12-23-clock-tree-trials.rst``. It gives the full builds of main that were started for release 1.1 on 2026-12-23 (second session), and the fault that stopped them. No build of the new tree has reached sign-off yet, so no figure here is a sign-off figure of a finished block.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - Threads
     - How far
   * - T10 build (``/var/cache/ppmrx-m1``, first start)
     - f37c64a: four times the width on the macro branch's long wires, default rule on the register tree
     - 8
     - Routed ``base``, extracted by sign-off, stopped in the first ECO round: the macro offset failed (trial record, T10 routed)
   * - T7 trial (``/var/cache/ppmrx-t7``)
     - c67146c's flow, the same as main's from 54143c1 on
     - 4
     - Routed ``base``, first ECO round; sign-off's extraction of the ``eco`` variant failed (below)
   * - Main build (``/var/cache/ppmrx-m1``, second start)
     - 54143c1 (``make signoff`` in a clone, ``env -i`` with the standard PATH)
     - 8
     - Tree stage restarted at 09:17 UTC, routed ``base`` at 10:29 UTC, first ECO round, then sign-off's extraction of the ``eco`` variant failed as in T7, and ``make signoff`` stopped with exit 2 at 11:28 UTC

The main build's routed ``base`` layout is the T7 trial's byte for byte (``6_final.def`` MD5 db89dcb5 in both), though one ran with eight threads and the other with four. Their ``5_2_route.odb`` files differ (54d84342 and 53e7a60a), as global-route guides stored in a database do from run to run (``2026-12-23-release-1.0.1.rst``).

The first ECO round on T7
-------------------------

From the ECO's log (``build/flow/logs/ihp-sg13g2/ppmrx/eco/5_4_eco.log`` of T7)::

    ECO before slow: setup 0.074 ns, hold 0.108 ns
    ECO before fast: setup 3.131 ns, hold -0.051 ns
    ECO before: endpoints failing setup 0, hold 9
    ECO before: 396 slew and 4 capacitance misses
    ECO: 13 macro inputs above 0.476 ns get a buffer of their own
    ECO: 18 drivers over their capacitance or slew limit get a buf_8
    ECO hold: 16 delay cells, 0 endpoints still under the margin
    ECO after: 14 slew and 0 capacitance misses
    ECO repaired slow: setup 0.583 ns, hold 0.136 ns
    ECO repaired fast: setup 3.131 ns, hold 0.050 ns
    ECO repaired: endpoints failing setup 0, hold 0
    ECO: 1501 nets to route again

Detailed routing of the changed nets ended with 0 violations. Sign-off's extraction of the result (``signoff run signoff/ppmrx.toml --only parasitics --out build/signoff/eco-routed -D variant=eco``) then failed at every corner::

    FAIL  parasitics   0 of 3 items passed, 629 s
    45 of 85486 loaded nets have no or partial parasitics (unrouted or open?): clock_gate_1_3_2_net,
    clock_gate_1_3_1_net, clock_gate_3_3_1_net, clock_gate_4_3_1_net, clock_south_3_2_net and 40 more

The same check had passed 3 of 3 on T7's routed ``base``. Every net that the report names is a clock net on the wide rule (``clock_trunk``, twice the width and spacing). Comparing the ``base`` and ``eco`` DEF net by net, all 75 nets on a non-default rule (the 67 of ``clk`` and the 8 that the stock builder gave ``hclk`` and ``tck``) were routed again in the ECO, although none of their pins or cells changed or moved, so ``eco_unroute_changed`` (``flow/eco_nets.tcl``) did not take their wires off. In ``clock_south_3_2_net`` the new route reaches the pins with full-width ``Via1`` cuts where the first route used ``TAPER`` pin access, and the extracted resistor network of that net falls into separate parts: the driver reaches only one of its seven loads. Release 1.0 had no non-default rule, so its ECO never met this.

Cause: not found yet. One probe narrowed it: the ECO's first step alone, ``remove_fillers`` and a CUGR global route (``global_route -use_cugr`` with ``flow/fastroute.tcl``) on the main build's routed ``base``, left all 75 wide-rule nets as they were in the DEF written after it. So the incremental global route or the detailed router's repair reroutes them. Which of the two, and why their new routes are open to the extractor, have not been traced. The fault stops the second ECO round and sign-off for the new tree, because ``make signoff`` stops when ``eco-parasitics`` fails. It is listed in ``signoff/pending`` as ``eco_wide_rule_nets``.

The main build at eight threads gave the same ECO log figures, the same ``eco`` layout as T7 (``6_final.def`` MD5 0c1e13f3 in both) and the same failure of the extraction, with the same 45 nets.

Not done in the second session: the cause and fix of this fault, the second ECO round, sign-off, the hand-off views of the new tree, the record, and the release run.

Cause and fix (third session)
-----------------------------

Five probes ran OpenROAD on a copy of the main build's routed ``base`` (``6_final.odb`` of the second start), each with ``remove_fillers``, the CUGR global route of ``flow/fastroute.tcl`` and then ``detailed_route -droute_end_iter 64`` with no other change, and compared the DEF written before and after detailed routing net by net (7 to 8 threads each, 2026-12-23, 13:09 to 14:10 UTC):

.. list-table::
   :header-rows: 1

   * - Probe
     - Violations the router found before any change
     - Nets whose DEF changed
   * - Detailed routing alone
     - 1,097
     - 124: all 75 on a non-default rule and 49 of their neighbours
   * - ``global_route -start_incremental`` and ``-end_incremental`` with no edit between, then detailed routing
     - 1,097
     - the same 124
   * - the rule's nets marked ``FIXED``, or do-not-touch
     - 1,097
     - not compared: both were stopped by hand during the following iterations, having found the same 1,097
   * - the rule taken off the 75 nets during routing and put back after
     - 5 (spacing within ``macro_clock_centre_net`` and ``clock_north_4_10_net``)
     - 75: the router wrote every one without the rule's width (``TAPER`` on every path), and routed parts of those two again
   * - as before, and then each net's wires put back from a second copy of the source database
     - 5
     - none

So the detailed router alone reroutes the wide-rule nets: reading them back from the database it finds about 1,100 violations on them before anything has changed, and the neighbours that it moves are the nets beside them. In the rerouted nets the pin vias lose their ``TAPER`` mark, as in ``clock_south_3_2_net`` of the ECO above. The likeliest reading, not traced in the router's source (which this machine does not have), is that it takes the tapered pin vias for vias at the rule's spacing. A probe that kept the rerouted wires on special twin nets in the same database crashed in ``dbWire::append`` once the router had run, so the wires are kept in a second copy of the database read from the file.

The fix is ``eco_detailed_route`` in ``flow/eco_nets.tcl`` (commit e741a55), which every detailed routing step of the ECO now calls: each net that has a rule and still has its wires is routed without its rule, and afterwards gets its rule and the wires of the source database back. A net with a rule whose pins changed has lost its wires and is routed with its rule, and a kept net that the source lacks or whose pins differ there stops the step. What this gives up: while the ECO routes, other nets are spaced from the clock wires by the default rules, not by the rule's double spacing; sign-off's extraction counts their coupling and its DRC judges the spacing.

OpenRCX with sign-off's rules and cut resistances on the last probe's database gave every one of its 85,208 loaded nets one connected resistor network (``spefconn.py``, a probe script that the same run showed finding exactly the 45 split nets in the failed ``eco`` extraction above, and none in sign-off's extraction of the routed ``base``).

The main build was restarted from its routed ``base`` with e741a55 at 14:10 UTC (``make signoff`` in ``/var/cache/ppmrx-m1``).
