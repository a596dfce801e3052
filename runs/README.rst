Runs
====

Each row is one run of the flow or of a sign-off group that decided something. WNS and TNS are setup at the slow corner in ``func``, hold is the worst hold slack, area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis, unit by unit
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.17 mm2, 53,279 cells
     - ``2026-12-20-first-synthesis.rst``
   * - First placement
     - detailed placement
     - +0.27 (``clk``), -2.41 (crossing)
     - -4.81
     - +0.23 (ideal clocks)
     - 0 (global route of an earlier placement)
     - not run
     - 1.21 mm2 before scan, 56.2% utilization
     - ``2026-12-20-placement.rst``
   * - Bench under sign-off
     - ``signoff run --only lock,design,bench``
     - 
     - 
     - 
     - 
     - 
     - 
     - all 8 runs pass, 34 s; codeword_cycles 65,909, iterations 8, bist_cycles 10,249 (nine runs with ``exact`` from commit e02097a, 41 s)
   * - Scan chains stitched after global placement (``make flow-ci``)
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 56.2% utilization, 14,643 scan flops in 8 chains
     - ``2026-12-20-scan-chains.rst``
   * - Clock tree with the early macro branch, hold repair only
     - clock tree
     - -5.43 (SCE from ``scan_en``, not repaired)
     - 
     - +0.05 (after 2,106 hold buffers)
     - 
     - 
     - +0.9% for hold buffers
     - ``2026-12-20-clock-tree.rst``
   * - Global route after the tree, no repair
     - global route (stopped on GRT-0116)
     - 
     - 
     - 
     - 1 (Metal3)
     - not run
     - 
     - ``2026-12-20-global-route.rst``
   * - Placement after the counter fix (``make place WORK=build/flow3``)
     - detailed placement
     - +0.48 (``func``, ideal clocks)
     - 0
     - +0.23 (ideal clocks)
     - 
     - 
     - 56.2% utilization
     - ``2026-12-20-placed-timing.rst``
   * - Clock tree with the buffered macro branch (``make cts WORK=build/flow5``)
     - clock tree
     - +0.46
     - 0
     - +0.05 (after 1,484 hold buffers)
     - 
     - 
     - 
     - ``2026-12-20-clock-branch.rst``
   * - Global route, FastRoute, column gaps open (``build/flow``)
     - global route (stopped in round 15)
     - 
     - 
     - 
     - 658 gcells at round 10
     - not run
     - 
     - ``2026-12-20-global-route-wall.rst``
   * - Global route, FastRoute, column gaps blocked (``build/flow5``)
     - global route (stopped in round 11)
     - 
     - 
     - 
     - 1,180 gcells at round 10
     - not run
     - 
     - ``2026-12-20-global-route-wall.rst``
   * - Global route, CUGR, with repair (``build/flow5``), two attempts
     - global route (stopped on GRT-0116, then on GRT-0076, in the repair's incremental routes)
     - +0.01 (after setup repair)
     - 
     - -0.64 on two SCD pins (after hold repair)
     - total wire overflow 7 (CUGR)
     - not run
     - 
     - ``2026-12-20-route-repair.rst``
   * - Global route, CUGR, with repair (``make grt WORK=build/flow5``)
     - global route
     - -0.01
     - 
     - -0.53 (the repair step's view; a report of -0.56 on 1,255 endpoints had placement parasitics)
     - total wire overflow 11 (fresh CUGR route ahead of detailed routing)
     - not run
     - 1.76 mm2, 59.8% utilization, hold buffers 2.66% of cell area
     - ``2026-12-20-route-repair.rst``
   * - Detailed routing (``make route WORK=build/flow5``)
     - detailed routing clean after 53 minutes, then 204 antenna violations and a second pass not finished
     - 
     - 
     - 
     - 11 (CUGR, ahead of the router)
     - 0 router markers
     - 5.37 m of wire, 764,376 vias
     - ``2026-12-20-route-repair.rst``
   * - Bench, coverage and mutants (``signoff run --only lock,design,bench,coverage,mutants``, commit 738f9ac)
     - 
     - 
     - 
     - 
     - 
     - 
     - lines 99.2%, branches 97.9%, mutants 28/30 and 15/20, nine runs in 33.5 s
     - ``2026-12-20-bench-mutants.rst``
   * - Tree trials with routed clock wires: stock, clock on TopMetal1, split, split with gate twins (``scripts/clock_trial.tcl``)
     - clock tree and CUGR
     - 
     - 
     - 
     - 0 to 1
     - 
     - ``clk`` spread 1.61, 1.00, 3.35 and 0.89 ns at slow
     - ``2026-12-20-clock-split.rst``
   * - Split tree through global route (``make grt WORK=build/flow6``, commit d9fae59)
     - global route
     - +0.08
     - 0
     - -0.003 at fast, 1 endpoint
     - 0 (CUGR)
     - not run
     - 1.69 mm2, 58.8% utilization, hold buffers 0.72% of cell area
     - ``2026-12-20-split-tree-flow.rst``
   * - Bench with the queue and ``trst_n`` checks (``signoff run --only lock,design,bench,coverage,mutants -j 3``, in a helper's folder)
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants 28/30 and 18/20 with a scan-mode check that was then withdrawn
     - ``2026-12-20-bench-mutants.rst``
   * - Routing and GDS with the split tree (``make gds WORK=build/flow6``)
     - GDS
     - 
     - 
     - 
     - 0 (CUGR)
     - 0 router markers; antenna 199, 11, 3, 2, then 0
     - 1.69 mm2, 58.8% utilization, hold buffers 0.72%
     - ``2026-12-20-first-signoff.rst``
   * - First complete sign-off run (``signoff run signoff/ppmrx.toml --record``, base variant of ``build/flow6``, commit 93f7982)
     - sign-off (DRC still running at landing)
     - -2.37 (slow)
     - -23.6
     - -0.114 (fast, ``func``); -2.67 (``shift``)
     - 
     - routing, antenna and LVS pass
     - IR 0.84% decoding, 0.77% BIST
     - ``2026-12-20-first-signoff.rst``
   * - Timing ECO on the routed block (``make eco WORK=build/flow6``), then sign-off of layout and timing
     - sign-off, partial
     - -0.098 (slow)
     - -0.098
     - met in ``func``; -2.70 (``shift``)
     - 
     - 0 router markers, antenna 8 then 0
     - 1.70 mm2, 58.9%, hold buffers 0.88%
     - ``2026-12-20-first-signoff.rst``
   * - Slot tracker fix (``signoff run --only design,bench,coverage,mutants``, in a helper's clone)
     - 
     - 
     - 
     - 
     - 
     - 
     - ten bench runs pass; lines 99.35%, branches 98.31%; mutants 28/30 and 18/20
     - ``2026-12-20-tracker-overflow.rst``
   * - Rebuild at the frozen RTL and outline (``make grt`` and ``make gds WORK=build/flow7``, commit 3bb84e7)
     - GDS
     - +0.182 (global route)
     - 0
     - +0.008 (fast, global route)
     - 0
     - 0 router markers; antenna 177, 6, 2, then 0; DRC and LVS pass on the base variant
     - 1.69 mm2, 55.9%, hold buffers 0.75%
     - ``2026-12-21-frozen-rebuild.rst``
   * - Timing ECO and complete sign-off run (``make eco``, then ``signoff run signoff/ppmrx.toml --record``, ``eco`` variant of ``build/flow7``)
     - sign-off, ``SIGNOFF OPEN``
     - -0.309 (slow)
     - -0.309
     - +0.042 (fast), every mode
     - 
     - DRC 0 markers, LVS pass; 36 slew, 40 capacitance and 7 fanout pins over
     - 1.69 mm2, 56.0%, hold buffers 0.87%; IR 0.88% decoding, 0.82% BIST
     - ``2026-12-21-frozen-rebuild.rst``
   * - Rebuild after the front-end change, ECO and complete sign-off run (``make place``, ``make gds``, ``make routed-parasitics``, ``make eco``, then ``signoff run signoff/ppmrx.toml --record``, ``eco`` variant of ``build/flow8``)
     - sign-off, ``SIGNOFF OPEN``
     - +0.393 (slow)
     - 0
     - -0.027 (fast), 5 endpoints in every mode
     - 
     - DRC 0 markers, LVS pass; no slew, capacitance or fanout miss; 8 ``scan_out`` ports without a port buffer
     - 1.74 mm2, 56.6%, hold buffers 0.88%; IR 0.83% decoding, 0.77% BIST
     - ``2026-12-21-pause-fix-rebuild.rst``
   * - Time tag pauses (``make pause-check``)
     - RTL
     - 
     - 
     - 
     - 
     - 
     - control passes; restart inside a pause and a 30,000-cycle pause fail on the RTL of commit 5b80f4a, all three pass from commit 3a75508
     - ``tests/pause/README.rst``
   * - Second ECO round on ``build/flow8`` (``make eco2``, five starts, commits 3ebc3bc to f1b3d46)
     - ECO; the last start cut off in its detailed route by a shutdown of the machine
     - 
     - 
     - ECO's view +0.035 (fast, estimates on changed nets); 2f474df start: -0.021 (fast) in sign-off timing on 3 endpoints it had skipped
     - 
     - 406 router markers after the third pass when cut off
     - 47 delay cells, 8 port buffers
     - ``2026-12-21-eco-second-round.rst``
   * - Release run: clean clone, ``make signoff`` under ``env -i`` (commit f1b3d46, ``eco2`` variant)
     - sign-off, ``SIGNOFF PASS``
     - +0.411 (slow)
     - 0
     - +0.009 (fast), every mode
     - 0
     - 0 router markers; antenna 161, 4, 1, then 0; DRC 0 markers, LVS pass; no slew, capacitance or fanout miss; shift simulation stopped on an unset ``FLOW_HOME``, passes after commit 7e029b1
     - 1.74 mm2, 56.6%, hold buffers 0.91%; IR 0.86% decoding, 0.80% BIST
     - ``2026-12-21-clean-rebuild.rst``
   * - ECO hold estimate: two trial rounds of the changed hold step on the release build (``ecotrial`` variant, from its ``eco`` variant)
     - ECO and sign-off's extraction, no sign-off run
     - +0.4105 (slow, own sessions)
     - 0
     - +0.0345 (fast, own sessions, every mode), +0.0514 from ports; 4 of 64 endpoints 17 to 31 ps below the ECO's expectation
     - 
     - 
     - 52 delay cells
     - ``2026-12-21-eco-hold-estimate.rst``
   * - Rebuild with the TAP link fix, spare cells, the graded offset cell and the new ECO hold estimate (clean clone of 8125c40, ECO of 2754d96)
     - sign-off, ``SIGNOFF FAIL``: rebuilt (views committed after the run read them; passes on its own afterwards), antenna open
     - +0.633 (slow)
     - 0
     - +0.049 (fast), every mode
     - 0
     - 0 router markers; one antenna net over its Metal2 ratio; DRC 0 markers, LVS pass
     - 1.75 mm2, 56.8%, hold buffers 0.87%, spare cells 0.49%; IR 0.95% decoding, 0.88% BIST
     - ``2026-12-21-spare-cells-rebuild.rst``
   * - Release run, third start (clean clone of 64beb0f, ECO antenna buffer step)
     - first ECO round; stopped in the second
     - +0.678 (slow, ECO's own view after repair)
     - 
     - +0.003 (fast, ECO's own view)
     - 0
     - 0 router markers; ``base`` byte for byte the rebuild's; antenna 11, 1, 1, 1, then 0 after one buffer; ``signoff run --only antenna`` on ``eco`` passed
     - 73 delay cells, one antenna buffer
     - ``2026-12-22-release-1.0.rst``
   * - Release run, fourth start (``make signoff`` in a fresh clone of ba3f58b, then ``make handoff``)
     - project checks pass; the sign-off step refused ``--release --record`` (``SIGNOFF ERROR``, exit 2); ``--release`` and ``--record`` runs on the same build at 2ac90b7, side by side, were killed for memory before timing
     - ECO before second round +0.679 (slow)
     - 
     - +0.049 (fast), every mode, in ``make eco2-compare``
     - 
     - antenna 0 in the ECO's own check; shift, STIL, hand-off views, procedures, reset and pause checks pass
     - 1.75 mm2, 56.8%, hold buffers 0.87%, spare cells 0.49%; IR 0.88% BIST
     - ``2026-12-22-release-1.0.rst``
   * - Release 1.0: release run, fifth start (``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of bac0ac1, then ``make handoff``)
     - ``SIGNOFF PASS ppmrx: 31 passed`` under ``--release``; ``make signoff`` and ``make handoff`` exit 0
     - +0.633
     - 0
     - +0.049 (fast), every mode
     - 
     - 0 markers over the main rules, LVS pass, antenna 1 of 1; shift, STIL, hand-off views, procedures, reset and pause checks pass
     - 1.75 mm2, 56.8%, hold buffers 0.87%, spare cells 0.49%; IR 0.95% decoding, 0.88% BIST
     - ``2026-12-22-release-1.0.rst``
   * - ECO hold bound trial (``make NUM_CORES=4 eco-bound-trial`` on the release 1.0 build)
     - first ECO round with the bound, extraction and comparison; no sign-off run
     - 
     - 
     - +0.041 (fast) after the first round, every mode
     - 
     - 
     - 75 delay cells; 5 of 81 endpoints more than 10 ps below their expectation (26 without the bound)
     - ``2026-12-22-eco-hold-bound.rst``
   * - Rebuild difference: the global route stage three times from release 1.0's ``4_cts.odb`` (15, 4 and 3 CPUs visible), once with glibc's AVX and FMA paths off, and detailed routing twice from release 1.0's ``5_1_grt.odb`` (15 and 7 CPUs)
     - global route and detailed routing only
     - 
     - 
     - 
     - 0
     - 
     - global route guides of 1 to 3 nets differ run to run, placement and netlist the same; detailed routing gives release 1.0's ``5_2_route.odb`` exactly
     - ``2026-12-23-release-1.0.1.rst``
   * - Clock breakdown of release 1.0 (``make clock-power``, ``make clock-branches`` on the release build)
     - measurement only
     - 
     - 
     - 
     - 
     - 
     - clock power 50.01 mW by part, leaves 20.3 mW; 3,118 ``clk`` buffers, all ``sg13g2_buf_16``
     - ``2026-12-23-clock-breakdown.rst``
   * - Clock tree trials T1 to T7 on release 1.0's floorplan, T7 through the global route stage
     - global route (T4, T7), the tree stage for the rest
     - -0.404 (T7, global route stage)
     - -8.08 (T7)
     - +0.047 (fast, T7)
     - 0 (T7)
     - 
     - ``clk`` tree 2,030 cells against 3,118; clock power yardstick 22.5 against 62.3 mW; register arrival 3.34 against 4.80 ns at global route
     - ``2026-12-23-clock-tree-trials.rst``
   * - Release 1.0.1: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 91fdc02 under ``env -i`` with the standard PATH and an empty HOME, then ``make handoff``
     - ``SIGNOFF PASS ppmrx: 31 passed`` under ``--release``, ``rebuilt`` 7 of 7; ``make signoff`` and ``make handoff`` exit 0, ``git status`` clean
     - +0.633
     - 0
     - +0.049 (fast), every mode
     - 
     - 0 markers over the main rules, LVS pass, antenna 1 of 1; every netlist and DEF byte for byte release 1.0's; shift, STIL, hand-off views, procedures, reset and pause checks pass
     - 1.75 mm2, 56.8%, hold buffers 0.87%, spare cells 0.49%; IR 0.95% decoding, 0.88% BIST
     - ``2026-12-23-release-1.0.1.rst``
   * - Release 1.1 builds: trial T10 routed (f37c64a), T7 and the main build at 54143c1 through the first ECO round
     - ``eco-parasitics`` failed: 45 of 85,486 nets with no or partial parasitics, the five named all on the wide clock rule; ``make signoff`` exit 2
     - +0.583 (T7 ECO's own figure at slow)
     - 0
     - +0.050 (fast, T7 ECO's own figure)
     - 0
     - not run
     - main build's ``base`` and ``eco`` DEF equal T7's at four threads; T10 routed: registers 2.70 ns, macro offsets 0.53 and 0.02 ns
     - ``2026-12-23-release-1.1-build.rst``
   * - Release 1.1 main build, third start: e741a55 (ECO keeps the wide-rule nets' wires) from the routed ``base`` through both ECO rounds and ``make signoff``
     - ``SIGNOFF FAIL``: routing (196 spacing violations beside wide-rule wires, one short), DRC (225 markers over seven spacing rules), LVS (the same short); 27 passed; ``make signoff`` exit 2
     - +0.768
     - 0
     - +0.051 (fast)
     - 
     - routed ``base`` of the same build: DRC 3 of 3, LVS 11 of 11, routing 6 of 6
     - ``clock_power_mw`` 17.82, ``power_mw`` 121.98, latency 3.152 ns, skew 0.486 ns (figures of a failed run); 55.0%, hold buffers 0.20%, ``clk`` tree 2,030 cells
     - ``2026-12-23-release-1.1-build.rst``
   * - Build of b32b6a3 (crossing fix) from synthesis, first ECO round with 01a471f and 81064b3
     - first ECO round; sign-off's extraction of ``eco`` 3 of 3, routing check 5 of 9 (93 spacing markers on three wide-rule nets routed afresh)
     - +0.346 (ECO's own figure)
     - 0
     - +0.050 (fast, ECO's own figure)
     - 
     - routing check 93 markers; DRC and LVS not finished
     - routed ``base``: crossings 15 of 15, gatesim 20 of 20, macro offsets 1.127 and 0.305 ns
     - ``2026-12-24-release-1.1-crossings-build.rst``
   * - Build of b32b6a3, both ECO rounds with ea9486f, then again with c2f0a15 (hold cells at the pin), and ``signoff run --record``
     - first try: ``SIGNOFF FAIL``, slack and electrical (13 slew misses at macro 3's data inputs, up to 1.815 ns); second try: ``SIGNOFF FAIL ppmrx: 29 passed; failed: slack``
     - +0.483
     - 0
     - -0.221 (fast; 4 endpoints behind ``clock_south_2_42_net``, unrouted by antenna repair and laid round ``u_llr_b3``)
     - 
     - routing 6 of 6, DRC 3 of 3, LVS 11 of 11, electrical 46 of 46 (second try)
     - ``power_mw`` 122.06; macro offsets 1.111 and 0.295 ns; hold buffers 0.25%; ``check-handoff`` failed on 1 and 2 of 670 arcs (``jtag_tdo_en``)
     - ``2026-12-24-release-1.1-crossings-build.rst``
   * - Build of b32b6a3, both ECO rounds again with 334fcb3 (antenna repair gives back the wires that it took off), and ``signoff run --record``
     - ``SIGNOFF PASS ppmrx: 30 passed``
     - +0.483
     - 0
     - +0.038 (fast)
     - 
     - routing 6 of 6, DRC 3 of 3, LVS 11 of 11, electrical 46 of 46
     - ``power_mw`` 122.02, ``clock_power_mw`` 17.87, latency 3.151 ns; macro offsets 1.128 and 0.304 ns; hold buffers 0.25%, clock tree 2,228 cells; ``check-handoff`` failed on 1 and 2 of 670 arcs (``jtag_tdo_en``)
     - ``2026-12-24-release-1.1-crossings-build.rst``
   * - Build with each output's buffer at its pin, from synthesis, both ECO rounds and ``signoff run --record``
     - ``SIGNOFF PASS ppmrx: 30 passed``
     - +0.597
     - 0
     - +0.052 (fast)
     - 
     - routing 6 of 6, DRC 3 of 3, LVS 11 of 11, electrical 46 of 46
     - ``power_mw`` 122.11, ``clock_power_mw`` 17.93, latency 3.757 ns, skew 0.576 ns; macro offsets 1.571 and 0.460 ns; hold buffers 0.24%; ``check-handoff`` passed (0.4, 0.5, 0.4 ps)
     - ``2026-12-24-output-cells-build.rst``
