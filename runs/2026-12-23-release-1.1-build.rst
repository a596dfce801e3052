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

The main build was restarted from its routed ``base`` with e741a55 at 14:10 UTC (``make signoff`` in ``/var/cache/ppmrx-m1``, third start). The next section gives what it found: this fix was not enough.

The third start: sign-off of e741a55's build
--------------------------------------------

``make signoff`` of the third start ran from 14:10 to about 16:55 UTC at eight threads and ended with exit 2. Both ECO rounds ran, and every one of their detailed routing steps kept the 75 wide-rule nets (``ECO: 75 wide-rule nets keep the source database's wires``; three antenna rounds in between kept 71, 73 and 75, because the antenna repair had taken the wires off a few of them and the router had routed those afresh). From the ECO logs::

    first round   ECO repaired slow: setup 0.583 ns, hold 0.136 ns
                  ECO repaired fast: setup 3.131 ns, hold 0.050 ns
    second round  ECO before fast: setup 3.132 ns, hold 0.023 ns
                  ECO before: 51 slew and 0 capacitance misses
                  ECO hold: 1 delay cells, 0 endpoints still under the margin
                  ECO repaired fast: setup 3.132 ns, hold 0.051 ns

Sign-off's extraction passed 3 of 3 on both ECO variants, and ``spefconn.py`` found no split net in the final variant's slow SPEF (85,499 nets). The sign-off run itself (``signoff run signoff/ppmrx.toml --record -D work=build/flow``) then ended::

    FAIL  lvs          10 of 11 items passed, 1346 s
          fail shorts: 1 shorts: macro_clock_centre_net [macro_clock_column_2/A (2197.68, 1566.81)] with net1171
          [u_llr_b1.u_sram.u_macro/A_DLY (1373.84, 1456.47)]
    FAIL  drc          3 of 10 items passed, 1467 s
          fail rule/M3.b: 37 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' ... and 34 more
          (also M2.b 2, M3.e 21, M4.b 58, M4.e 30, M5.b 40, M5.e 37)
    FAIL  routing      4 of 10 items passed, 1765 s
          fail rules/Metal_Spacing/Metal3: 48 ... _028523_ and clock_north_4_0_net at 1348.588 1835.140 um ...
          fail shorts: 1 shorts: macro_clock_centre_net to net1171 on Metal2 at 1388.640 1566.600 um
    SIGNOFF FAIL ppmrx (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: frozen, levels, faults, record

The routed ``base`` of the same build passed sign-off's DRC 3 of 3, LVS 11 of 11 and routing 6 of 6 (``--only drc,lvs`` and ``--only routing`` with ``-D variant=base``, run beside it), so the ECO made every one of these. No wide-rule net's DEF differed between ``base`` and ``eco2``. Of the 196 routing violations, 176 name a net that the ECO routed again, always beside a wide-rule net. In the first one the ECO put a via stack of ``_028523_`` 0.12 um below the 0.4 um Metal3 wire of ``clock_north_4_0_net``: 0.22 um from where that wire's centre line would put a wire of default width. The short is where the router had routed part of ``macro_clock_centre_net`` again for its own spacing finding and then used the space; putting the source wires back undid the first and not the second.

Three more probes on the routed ``base``, each with the wires of the 51 non-clock nets of those violations taken off as an ECO would, and each followed by ``signoff run --only routing`` on its database:

- each wide-rule net on a twin rule of the same widths and the layers' own spacing, its wires put back afterwards: the router still placed the neighbours as before (``_028523_`` at the same point), and the routing check failed (103 spacing violations and a short with ``macro_clock_centre_net``). So the router reads a wire back at the layer's default width whatever the net's rule says, which also explains its 1,097 findings with the rule kept;
- the wide-rule nets made special, with their shapes given as routing obstructions: the router crashed in its writer (``odb::dbITerm::setAccessPoint`` from ``updateDbAccessPoints``), and before that the nets' guides had to be cleared (DRT-0218);
- the wide-rule nets' wires taken off, so that the router routes them afresh with their rule as in the first routing: 0 violations after the last iteration, sign-off's routing check passed 6 of 6, and OpenRCX with sign-off's rules gave every loaded net one connected network (``spefconn.py``). 71 of the 75 nets came out with routes other than the first routing's.

The third start's figures, from a sign-off run that failed as above and therefore not a release's figures, were: ``power_mw`` 121.98 and ``clock_power_mw`` 17.82 on the decoding workload, ``clock_latency_ns`` 3.152, ``clock_skew_ns`` 0.486 and ``port_skew_ns`` 0.258 at slow, setup +0.768 ns and hold +0.051 ns, static IR 0.57% (6.8 mV) decoding and 0.54% (6.5 mV) on BIST at 116.41 mW. ``make clock-report`` on the ``eco2`` variant with sign-off's extraction gave registers of ``clk`` at 2.853 to 3.663 ns (mean 3.152) at slow and macro offsets of 1.480 ns at slow and 0.534 ns at fast. ``make final-figures``: utilization 55.0%, hold buffers 209 (0.20% of cell area), 2,030 ``clk`` tree cells (2,223 on all clocks), every input on one fixed cell within 50 um. The new Liberty models (``make handoff-views``) pass the input check with at most 20.5, 21.1 and 22.0 fF (``clk``) at slow, typical and fast, and give ``clk`` an insertion delay of 1.206 to 3.316 ns at slow. The shift simulation, the STIL, hand-off, procedure, reset and pause checks passed and failed their broken inputs. ``make eco-compare`` listed 7 endpoints more than 10 ps below their expected hold (worst 33.8 ps), and ``make eco2-compare`` none. The picture ``runs/ppmrx_layout_1.1_candidate.png`` was ``make layout-image`` of this ``eco2`` variant (on 2026-12-24 the file was replaced by the picture of a later build, ``runs/2026-12-24-release-1.1-crossings-build.rst``).

The flow was changed to route the wide-rule nets afresh in every detailed routing step of the ECO (commit 2069f78, ``eco_detailed_route`` in ``flow/eco_nets.tcl``). Its cost: the clock routes change in each step, so their delays move by an amount that only the next extraction shows, and the second ECO round's own change to them is seen only by sign-off.

The fourth start
----------------

The first ECO round with 2069f78 was started on the same routed ``base`` at 17:36 UTC, to be followed by sign-off's extraction of the ``eco`` variant and its routing, DRC and LVS checks (``/var/cache/ppmrx-m1/run_eco.sh``). The ECO's own figures were the same as in the earlier starts (setup +0.583 ns at slow, hold +0.050 ns at fast, 16 delay cells, 1,501 nets routed again), and five of its detailed routing steps routed the wide-rule nets afresh (75, 70, 75, 75 and 75 of them). Sign-off's extraction of the ``eco`` variant passed 3 of 3 (882 s), and ``spefconn.py`` found no split net among 85,486.

But ``make clock-report`` on that variant with sign-off's extraction gave::

    slow corner:
    clk registers     14152    2.840    3.146    3.657    0.493    0.817
    clk macros           24    1.236    1.552    2.334    0.922    1.099
    macro offset at slow: 0.812 ns
    fast corner:
    clk registers     14152    1.233    1.372    1.563    0.190    0.330
    clk macros           24    0.574    0.778    1.289    0.623    0.715
    macro offset at fast: 0.083 ns

against 1.0 and 0.45 ns (R1), where the third start's ``eco`` variant, with the first routing's clock wires, had 1.478 and 0.534 ns. Routed afresh among the block's other wires, at least one wire of the macro branch now reaches its macros up to 0.66 ns later at slow. So this fix fails R1, and the flow cannot take it to sign-off as it is. The session ended before the routing, DRC and LVS checks of this variant had finished, and before the route of the late macro branch net was read. The way left open is to give the router the wide wires' true shapes while it reads them back, for example as patches on the net, so that their routes stay as the first routing made them.
