First complete sign-off run
===========================

The routed block of ``build/flow6`` (the split register tree of ``2026-12-20-split-tree-flow.rst``, routed with ``make gds WORK=build/flow6``) had its first complete run of the sign-off command, every group and all five modes at the slow, fast and typical corners::

    signoff run signoff/ppmrx.toml --record -D work=build/flow6 -D variant=base

It started at commit 93f7982 at 20:08. Every group but DRC had reported by 21:00, and DRC was still running at 22:35, when this record was last written, so the verdict and the row in ``runs/signoff.csv`` that ``--record`` writes at the end were not out yet. Power and IR on the all-macro BIST workload ran beside it (``signoff run signoff/ppmrx_bist.toml --only power,ir``), and so did the project's own scripts.

Routing and GDS
---------------

The detailed router ended its first pass with 0 markers after 52 minutes (8 threads). Antenna repair then took four rounds of about 11 to 20 minutes each (199, 11, 3 and 2 violations) and ended with none. The first GDS merge left both SRAM cells empty (``LEF Cell 'RM_IHPSG13_1P_1024x64_c2_bm_bist' has no matching GDS/OAS cell``), because the flow keeps the platform's extra files out and so also their GDS. The macros' GDS are now named in ``ADDITIONAL_GDS``. Signoff's structure check had earlier stopped on the netlist after global route, since a wire and a cell were both named ``macro_clock_centre``. Those nets of the macro clock branch are renamed before the final database is written (``flow/net_names.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass. Ten bench items, lines and branches as in ``2026-12-20-bench-mutants.rst``, mutants over both bars with survivors 2, 27, 102, 104 and 110
   * - gatesim
     - pass on the synthesized and the final netlist, every run from three random starts and from all ones, MBIST through the TAP included
   * - equiv, rtl, structure, crossings
     - pass. The crossing entries are new (``signoff/ppmrx.common.toml``), three of them schemes taken on their reason
   * - placement, macros, grid, routing, antenna, parasitics, corners, lvs
     - pass
   * - power, ir
     - pass. Decoding workload with 0.84% (10.0 mV) drop, its power in the run's report. All-macro BIST workload 139.7 mW with 0.77% (9.2 mV) drop, so decoding is the heavier IR workload and ``[power]`` stays on it
   * - sdc, constrained, exceptions
     - pass
   * - drc
     - still running at 22:35. The back-end table found 62 TopVia1 errors (TV1.a 12, TV1.b 50), 16 at the north edge (the first at (2676.1, 2415.2) um) and 46 at the south edge, where the TopMetal1 buses run and the vias join them to Metal5. The front-end table, the well tables and four extra decks found none, and two extra decks had not finished
   * - slack
     - misses in every mode, below
   * - electrical
     - slew and capacitance misses, below
   * - clocks
     - one clock pin over the 150 ps slew limit at the typical corner, below

Twelve of these checks (rebuilt, antenna, gatesim, placement, grid, macros, power, parasitics, corners, IR, LVS and routing) printed FAIL in this run only for the item ``pending/*``: their rows in ``signoff/pending`` had been written before any routed result, and ``nothing fails under the pending row``. Every other item of each passed, and the rows were then removed.

Timing misses
-------------

Setup misses only at slow, by -2.37 ns on 44 endpoints in ``func``, ``capture``, ``bist`` and ``jtag``. Every one is a path between the two logic regions, and its wire crosses the macro wall through a column gap. Placement sized the drivers for a straight wire, and the routed wire is several times longer::

    0.6206    4.9880 ^ u_inner.fetch[18]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    1.2273    6.2153 ^ place33496/X (sg13g2_buf_2)          551 fF
    ...
    2.2957   14.8958 ^ place25195/X (sg13g2_buf_1)          521 fF, slew 3.28 ns
   -2.3661   slack (VIOLATED)

The same wires give the slew and capacitance misses: 209 pins over their slew limit and 89 over their capacitance limit at slow (worst 4.86 ns against 2.51 ns, and 729 fF against 300 fF).

Hold misses at fast in the functional modes by -0.114 ns on 119 endpoints, mostly scan data pins (``u_outer.u_llr.out_step[3]`` to ``u_intlv.outer_addr_delay[126]/SCD``), and at typical by -0.036 ns on 9.

In ``shift`` mode 135 to 254 endpoints miss hold by up to -2.67 ns. They are the functional D inputs of the crossing registers between ``clk`` and ``hclk`` (``u_regs.u_status_receive.ack`` to ``u_regs.u_status_send.u_ack.meta/D``), which shift mode times as one clock because the lockup latches need it. The ``clk`` registers see the clock 4.6 ns after the pin and the ``hclk`` registers 1.4 ns after it. The D inputs are not captured while ``scan_en`` is high, but the scan flop's Liberty keeps their hold check, so shift mode needs a written exception for them. ``scan_out[7]`` misses its output hold in ``shift`` by -1.58 ns, because chain 7 ends on an ``hclk`` flop (``u_regs.config_word[29]``) while the port is timed from the ``clk`` registers' mean arrival.

The clock pin of ``u_regs.data_word[6]`` has a 281 ps slew at typical against 150 ps.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make final-figures`` on the routed database
     - utilization 58.8% against 56% +-2 (fails), hold buffers 744 with 0.72% of cell area against 8% (passes), 3,035 clock tree buffers, cell area 1.694 mm2 without fill
   * - ``make shift-sim`` on the routed netlist
     - SHIFT PASS, 8 chains of 1,830 and 1,831 flops, test mode left cleanly. ``make shift-sim-bad`` fails on the cut chain 5 as required
   * - ``make reset-check``
     - 8 passed, 0 failed, and 3 outputs unknown with the core reset undriven, as required
   * - chain balance
     - 8 chains of 1,830 and 1,831 flops (``handoff/ppmrx_scan_chains.tsv``)

Timing ECO
----------

``make eco WORK=build/flow6 ROUTED=build/signoff/ppmrx`` ran ``flow/eco_hold.tcl`` on the routed block with the parasitics of this run (``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``). With them loaded its timer agreed with sign-off's ``func`` figures exactly::

    ECO before slow: setup -2.366 ns, hold 0.034 ns
    ECO before fast: setup 3.008 ns, hold -0.114 ns
    ECO before: endpoints failing setup 44, hold 120
    ECO before: 209 slew and 89 capacitance misses

``repair_design`` resized 54 cells and inserted 18 buffers on 143 nets, setup repair resized 13 more, and hold repair inserted 172 buffers::

    ECO repaired slow: setup 0.045 ns, hold 0.137 ns
    ECO repaired fast: setup 3.008 ns, hold 0.050 ns
    ECO repaired: endpoints failing setup 0, hold 0
    ECO: 962 nets to route again

Those figures use the sign-off parasitics for the nets that kept their wires and global-route estimates for the rest. The first attempt skipped the detailed route, because repair had already cut the wires of the nets it changed and the script counted only nets with wires left to destroy, and its fill then overlapped 23 cells that legalization with every old cell locked had pushed up to 285 um away. The script now routes every net whose pins changed or moved and legalizes without locking. The detailed route of the 962 nets ended with 0 markers, one antenna round found 8 violations and the second none. The ``eco`` variant has 916 hold buffers (0.88% of cell area) and 58.9% utilization (``make final-figures``).

A sign-off run of the layout and timing groups on the ``eco`` variant followed (``signoff run signoff/ppmrx.toml --only placement,routing,antenna,grid,macros,equiv,structure,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -D variant=eco``, from a worktree of commit eca5837):

.. list-table:: Before and after the ECO, sign-off figures
   :header-rows: 1

   * - Figure
     - base
     - eco
   * - setup at slow, ``func``
     - -2.366 ns, 44 endpoints
     - -0.098 ns, 1 endpoint (``u_llr_b2.write_request`` to ``u_llr_b0`` ``A_MEN``)
   * - hold at fast, ``func``
     - -0.114 ns, 119 endpoints
     - met
   * - hold in ``shift``, slow
     - -2.67 ns, 135 endpoints
     - -2.70 ns, 135 endpoints
   * - ``scan_out[7]`` output hold in ``shift``, slow
     - -1.58 ns
     - -1.60 ns
   * - slew / capacitance misses at slow
     - 209 / 89 pins
     - 71 / 46 pins
   * - structure, equiv, antenna, placement, grid, parasitics, corners, macros, routing, LVS
     - pass
     - pass

Routing, LVS, sdc, constrained and exceptions pass as well (13 checks pass, ``SIGNOFF PARTIAL``). Clocks keeps the one clock pin's slew at typical (281.7 ps at ``u_regs.data_word[6]``). The shift-mode misses are not the layout's to mend (see above), and the remaining slew misses are long wires that ``repair_design`` did not take in one round.
