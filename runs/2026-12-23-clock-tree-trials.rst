Clock tree trials for release 1.1
=================================

The breakdown of release 1.0's clock (``2026-12-23-clock-breakdown.rst``) showed a tree of ``sg13g2_buf_16`` throughout, a binary H-tree above clusters of 6.4 registers, 109 delay buffers and 706 dummy loads. These trials changed the tree step by step and judged each step at the tree stage and at a global route of the same placement. No trial was routed in detail or taken to sign-off, so every figure here is an estimate for comparing trials, not a result.

All trials start from release 1.0's floorplan (``2_floorplan.odb``, MD5 ad7611f0). T1 placed it again with the input cells at the pins (``flow/port_inputs.tcl``), and T2 to T6 rebuilt the tree on T1's placement. T7 placed it again with the flow as committed and ran through global route.

How the figures were taken:

- Clock cells: buffers and delay gates that drive a clock net, counted by clock.
- Clock power: the timer's clock group (``report_power``) at the typical corner with placement parasitics and no activity file, which for the clock network depends only on the clock. It reads 62.3 mW for release 1.0's own tree stage, against sign-off's 50.01 mW for its routed block, so it is a yardstick and not sign-off's figure.
- Arrivals: the rising ``clk`` arrival at every register clock pin at slow with the flow's 5% derates, after a CUGR global route and ``estimate_parasitics -global_routing`` in the flow's wire model. Mean is over each pin's midpoint between early and late, and spread is the most less the least midpoint. Measured this way, release 1.0's tree stage gives a mean of 4.80 ns and a spread of 0.74 ns, which sign-off gave as 4.34 and 0.684 ns once routed.

.. list-table:: Trials at the tree stage and at global route
   :header-rows: 1

   * - Trial
     - Change
     - ``clk`` cells
     - Clock power (mW)
     - Register arrival at slow, mean (early to late) (ns)
     - Spread (ns)
     - Macro pins, mean and late (ns)
   * - Release 1.0
     - Stock tree, ``sg13g2_buf_16`` only
     - 3,118
     - 62.3
     - 4.80 (4.14 to 5.36)
     - 0.74
     - 2.14, 2.74
   * - T1
     - Input cells at the pins, stock tree
     - 3,061
     - 61.3
     - not routed
     - 
     - 
   * - T2
     - T1 with ``sg13g2_buf_4`` leaves in the stock tree
     - 3,068
     - 38.4
     - not routed
     - 
     - 
   * - T3
     - T2 with two levels of sink clustering and balanced levels
     - 3,200
     - 37.5
     - not routed, later than T2 at the tree stage
     - 
     - 
   * - T4
     - Our own tree in clusters of eight, gates driving their upper buffers
     - 2,023
     - 21.8
     - 4.74 at the tree stage (4.12 to 5.52)
     - 
     - 
   * - T5
     - T4 with gates at the centre of their registers driving one buffer, a trunk buffer, the wide rule
     - 2,012
     - 
     - 4.55 (4.14 to 5.38)
     - 0.76
     - 1.65, 2.10
   * - T5b
     - T5 with the offset judged on global-route parasitics and wide clusters one size up
     - 2,031
     - 22.5
     - 3.93 (3.55 to 4.66)
     - 0.70
     - 1.65, 2.18
   * - T6
     - T5b with ``repair_clock_nets`` on the macro branch
     - 
     - 
     - did not run (``EST-0104 inconsistent parasitics state``)
     - 
     - 

What each step showed:

- T2 against T1: the leaf size alone took the clock group from 61.3 to 38.4 mW and left the count and the latency as they were.
- T3: the stock builder's multi-level clustering gave more buffers and later registers, so it was dropped.
- T4: clusters of eight cut the ``clk`` cells to 2,023, 1,837 of 1,939 leaves full, and the clock group to 21.8 mW. The gated branches came 0.4 to 0.6 ns after the ungated ones, because each gate drove up to eight upper buffers across its branch. On T1's stock tree the decoder's data gate had taken 0.72 ns, with 0.87 ns of slew, to drive the wire to its branch's root. Its global route stage ran to the end and left setup at -1.29 ns at slow on 101 endpoints, against -0.31 ns for release 1.0 at the same stage.
- T5: with each gate driving one buffer the gated branches fell in line, but the offset's delay cells drove the wire across the middle rows, 1.3 ns for one cell. A trunk buffer beside the south root now drives both halves, and the delay cells drive only its input.
- T5b: the offset loop had judged the macro branch on placement parasitics, which put its latest pin 0.5 ns later than global route did, and it placed four delay cells. Judged on global route it placed three, and the register mean came down to 3.93 ns.
- The fast corner sets the number of delay cells. At the tree stage of T5b the offsets came out 1.91 ns at slow and 0.60 ns at fast with three cells, and 1.61 and 0.47 ns with the last cell one size smaller. The review of the plan found the same (C1 in the design review).

T7 ran the flow as committed, from release 1.0's floorplan through placement, the tree and the global route stage, with four threads in a fresh copy of the working tree. The committed `flow/clock_tree.tcl` differs from the copy that T7 ran only in comments and in one expression that gives the same cell sizes. It differs from T5b in one setting. A gate that drives the leaves of a 24-register branch now counts as two levels, since in T5b those registers came out 0.43 ns after the ungated ones. The offset loop then stopped at two delay cells, with offsets of 1.49 ns at slow and 0.49 ns at fast.

.. list-table:: T7 against release 1.0, measured the same way
   :header-rows: 1

   * - Figure
     - Release 1.0
     - T7
   * - ``clk`` cells (buffers and delay cells driving clock nets), tree stage
     - 3,118
     - 2,030
   * - ``hclk`` and ``tck`` cells
     - 185
     - 193
   * - Clock power, timer's clock group at the tree stage (mW)
     - 62.3
     - 22.5
   * - Register arrival at slow, mean (early to late), global route (ns)
     - 4.80 (4.14 to 5.36)
     - 3.34 (3.00 to 3.98)
   * - Spread of the midpoints at slow, global route (ns)
     - 0.74
     - 0.64
   * - Macro pins at slow, mean and late, global route (ns)
     - 2.14, 2.74
     - 1.65, 2.17
   * - Global route stage's own report after repair: setup at slow, hold at fast (ns)
     - -0.307 (TNS -2.59), -0.034
     - -0.404 (TNS -8.08, 68 endpoints), +0.047, no hold endpoint failing
   * - Floorplan and scan check on the placed block
     - pass
     - pass, with every data input's cell fixed within 50 um of its pin

From the global route stage's log of T7::

    Repaired at slow: setup -0.404 ns (TNS -8.08), hold 0.149 ns (TNS 0.00)
    Repaired at fast: setup 3.009 ns (TNS 0.00), hold 0.047 ns (TNS 0.00)
    Repaired: endpoints failing setup 68, hold 0

The worst setup endpoints at that stage are the slot tracker's integrator (``u_tracker.int_step[30]``), as in release 1.0, where the ECO's setup repair and sign-off's extraction later closed them.

If the ratio of sign-off's routed figures to these estimates holds as it did for release 1.0 (4.34 against 4.80 ns, 0.684 against 0.74 ns), T7 would give about 3.0 ns of latency and 0.6 ns of skew. That is a projection and not a measurement.

T7 was then routed in detail (0 violations after the last iteration) and finished, and its ``base`` variant was extracted by sign-off (``signoff run signoff/ppmrx.toml --only parasitics``, ``PASS parasitics 3 of 3``). ``make clock-report`` with that extraction, before any ECO::

    slow corner:
    clk registers     14152    2.856    3.157    3.673    0.491    0.816
    clk macros           24    1.252    1.427    1.594    0.200    0.342
    macro offset at slow: 1.564 ns
    fast corner:
    clk registers     14152    1.238    1.376    1.571    0.193    0.333
    clk macros           24    0.591    0.693    0.803    0.143    0.212
    macro offset at fast: 0.573 ns

The register mean at slow is 3.16 ns against sign-off's 4.34 ns for release 1.0, and the spread of the midpoints 0.49 ns. Both offsets hold (1.56 ns at slow, 0.57 ns at fast). The mean is still 0.16 ns over the 3.0 ns target, and the ECO and sign-off's own figure are still to come.

T8 tried to make the macro branch faster at the fast corner, where the offset binds. At global route the latest macro pins (``u_chbuf.g_macro[1]`` and ``[3]``) were reached through a 0.72 ns stage at slow and 0.49 ns at fast, the wire from a column buffer to the leaf of the far macro rows. T8 put a ``sg13g2_buf_16`` halfway along every wire of the branch's upper three levels longer than 500 um, six in all, on T7's placement. At the tree stage the offsets with no delay cell went from 0.186 ns at slow and -0.079 ns at fast (T7) to 0.034 and -0.132 ns, worse at both corners, since the root's long wire to the centre gained a stage for every macro. The loop then needed three delay cells, and the change was dropped. A first version of T8 measured the distances from the macros' origins instead of their clock pins and placed 30 buffers. Its figures are not used.

T9 and T10 (2026-12-23, second session) started from T7's placement (``3_place.odb``, MD5 208cb77f, which the 8-thread main build then placed byte for byte) and ran the tree stage with four threads. They came from the routed T7, where the clock path to the latest macro pin at fast (``u_llr_b3``) ran 3,900 um from the ``clk`` pin on the west edge: 0.29 ns of its 0.80 ns was in the three long wires (root to centre, centre to column, column to leaf), with the slew rising from 0.02 to 0.24 ns along the first. A wire keeps most of its delay from slow to fast, while a delay cell loses about 57% of it (2.3 to 1), so the register tree's latency at slow is about its own latency plus 2.3 times what the fast offset lacks. A faster macro wire then takes 2.3 times its fast gain off the register latency, while a faster register tree wire gives back more at fast than it saves at slow. The measurement script is the T7 one: CUGR and ``estimate_parasitics -global_routing`` on the tree stage's database, with ``flow/wire_rc.tcl`` and both corners loaded (the tree stage's own offset loop does not load ``flow/wire_rc.tcl`` and reads larger offsets, for example 0.489 ns at fast for T7).

- T9: the three long macro wires on four times the width and twice the spacing, everything else as T7. The loop stopped at two delay cells with the second at its smallest size.
- T10: as T9, and the register tree on the default rule, the wide rule kept only on the macro branch's six leaves (11 nets on either rule instead of 67; the clock input cells come after this step, so the pattern for the clock input's net in T7's rule matched nothing). The loop stopped at one delay cell.

.. list-table:: T7, T9 and T10 at global route, same placement
   :header-rows: 1

   * - Figure
     - T7
     - T9
     - T10
   * - Tree stage loop: offsets with no delay cell, slow and fast (ns)
     - 0.186, -0.079
     - 0.373, 0.104
     - 0.429, 0.170
   * - Tree stage loop: delay cells, final offsets slow and fast (ns)
     - 2 (``dlygate4sd3``, ``dlygate4sd3``), 1.489, 0.489
     - 2 (``dlygate4sd3``, ``dlygate4sd1``), 1.292, 0.501
     - 1 (``dlygate4sd3``), 1.157, 0.490
   * - Register arrival at slow, mean (early to late) (ns)
     - 3.339 (3.000 to 3.984)
     - 2.951 (2.632 to 3.577)
     - 2.815 (2.497 to 3.419)
   * - Spread of the midpoints at slow (ns)
     - 0.636
     - 0.636
     - 0.627
   * - Macro pins at slow, early and late (ns)
     - 1.393, 2.169
     - 1.323, 1.866
     - 1.297, 1.903
   * - Offset at fast, this script (ns)
     - 0.316
     - 0.366
     - 0.322
   * - ``clk`` cells; clock power yardstick (mW)
     - 2,030; 22.5
     - not measured
     - 2,029; 22.5

The yardstick uses placement parasitics, which see no routing rule, so it cannot tell T7 from T10. T10 went into the flow (commit f37c64a) and into a full build of main at eight threads, whose tree stage gave T10's database byte for byte (MD5 71f3414b). That build was stopped in its first ECO round, and T10's rule was taken out again (commit 54143c1), for the reason below.

The routed ``base`` variant of that build, with sign-off's extraction (``signoff run signoff/ppmrx.toml --only parasitics``), gave in ``scripts/clock_report.tcl``::

    slow corner:
    clk registers     14152    2.429    2.703    3.108    0.403    0.679
    clk macros           24    1.221    1.512    2.170    0.781    0.949
    macro offset at slow: 0.533 ns
    fast corner:
    clk registers     14152    1.060    1.191    1.382    0.200    0.322
    clk macros           24    0.570    0.750    1.174    0.518    0.604
    macro offset at fast: 0.016 ns

The registers came out at 2.70 ns at slow, but the latest macro pin, ``u_chbuf.g_macro[1]``, came out 0.4 ns later than in T7 and left the offsets at 0.53 and 0.02 ns, far short of 1.0 and 0.45 ns. On its path at fast the wire from ``macro_clock_column_1`` to ``macro_clock_leaf_1`` took 0.463 ns, with 442 fF and a slew of 0.877 ns at the leaf's input. In the routed DEF that net, on the rule of four times the width, runs from the column buffer at (1,379, 1,568) um east along Metal5 to the core's east edge at x = 2,722 um, south on Metal4, and back west along y = 709 um to the leaf at (1,368, 674) um: the wider wire did not find a way south across the macro rows beside its column, where the T7 wire of twice the width went straight. The global route of the tree stage had routed it with congestion allowed (``-allow_congestion``), so the offset loop did not see the detour. The first ECO round then found 108 hold misses at fast, the worst -0.221 ns at the ``A_DIN`` pins of ``u_chbuf.g_macro[3]``, against 9 in T7.

So the macro branch keeps twice the width, and the register tree keeps its wide rule as in T7: T10's gain came with the wider macro wires, and with them out, the register tree's default rule alone is worth about 0.06 ns of fast offset at global route (T9 against T10), less than one step of the delay cells.

Not done: only T7 and T10 were routed and extracted among the trials, and no trial went through the ECO or a sign-off run. Its power was not measured with the workload's activity, and its input pin loads were not measured in Liberty models.
