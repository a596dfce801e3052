Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and the plan. They worked concrete cases through it and recomputed its budgets, and each finding below comes with the case that fails. The plan was corrected for every finding and no requirement was eased. The column headed Covered by names the bench run, unit testbench or check that covers the finding. Bench runs are named by their plusargs (``test=resets``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 32 7 25 18

   * - 
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Early macro clock too small for the macros' hold
     - A_DIN and A_BM need 1.05 to 1.11 ns of hold at slow and 0.41 to 0.43 ns at fast. With a 0.4 ns offset and 0.38 ns clock-to-Q they miss by about 0.34 ns at slow and 0.13 ns at fast, on about 3,300 inputs. The delay cells would take 54,000 um2, 6% of the cell area, out of the 8% allowed for all hold buffers.
     - serious
     - The macro clock branch is at least 1.0 ns early at slow and 0.45 ns at fast after derates. It is set with ideal latencies from the floorplan and built after the tree. Delay cells that remain count against the 8%.
     - Sign-off hold at the macro inputs in every mode at slow and fast, met in the release run (``runs/2026-12-21-clean-rebuild.rst``, worst hold +0.009 ns at fast over all endpoints). The hold buffer area script on every routed run, 0.91% there. ``make clock-report`` with sign-off's extraction of the routed block: 2.213 and 0.796 ns in the release run, 1.837 and 0.588 ns in the rebuild of ``runs/2026-12-21-spare-cells-rebuild.rst``, where the loop's placement estimate had given 2.348/0.695 and 2.147/0.612 ns.
   * - R2
     - First AHB-Lite transfer after a fabric reset is lost
     - ``ahb_hresetn`` rises after ``hclk`` edge 0 and the master drives NONSEQ. A two-flop release still holds the slave at edge 2 while HREADYOUT is 1, so the write ends OKAY and is dropped.
     - serious
     - ``ahb_hresetn`` is used as AMBA delivers it, released in step with ``hclk``, with an input delay like the other AHB-Lite inputs.
     - ``test=resets``, a write and a read in the first ``hclk`` cycle after ``ahb_hresetn`` rises.
   * - R3
     - A reset of one domain alone makes the handshakes depend on history
     - After an even number of configuration writes, ``rst_n`` alone clears the core's copy and its last toggle to 0, which matches, so the core runs on defaults while AHB-Lite reads back the written values. After an odd number it reloads. A fabric reset with the toggle at 1 makes a false edge, and a TAP reset after one BIST start looks like a new start.
     - serious
     - Both ends of every handshake are held in reset while either domain is. The core takes the whole configuration once after any reset. The core-in-reset flag is set asynchronously in the ``hclk`` domain. The TAP's BIST start is a request with an acknowledge.
     - ``test=resets``, each of ``rst_n``, ``ahb_hresetn`` and ``trst_n`` alone in mid-traffic after odd and even write counts, with configuration and status checked after, and an access in the first cycle after each reset.
   * - R4
     - BIST can take the macros in mid-decode
     - An AHB-Lite start raises A_BIST_EN while the inner pass reads the A banks every cycle, against the datasheet's idle cycle on either side. The March then overwrites both channel buffer halves and decoding resumes on them. A status read right after the start returns the previous run's done.
     - serious
     - A start is accepted only while no run is going and the decoder is idle, and is otherwise refused and flagged. The macros idle for a cycle on either side of each A_BIST_EN change. Done is cleared at the start. Tags are dropped and counted during a run, and the acquisition starts again after it.
     - ``test=slow`` (requests from both ports during decoding are refused), ``test=registers`` and ``test=tap`` (status read right after a start, races between the ports), and the check of the A_BIST_EN idle rule in the bench's SRAM models.
   * - R5
     - A slow output sink overruns the channel buffer
     - A sink that takes one word per 100 cycles needs 23,600 cycles a codeword. The decoder falls further behind with each codeword, and two codewords later the arriving one overwrites the half being decoded.
     - serious
     - The sink contract is stated (236 words within about 10,000 cycles on average). A codeword that finds no free half is dropped and counted, and the half being decoded is left alone.
     - ``test=stall``, with stretches of 40,000 cycles with ``out_ready`` low, checking the drop count and that every delivered codeword is complete and correct.
   * - R6
     - The ``BRANCH_UNITS`` rule could pick a value that misses the goals
     - Any value from 9 to 15 takes two cycles a symbol like 8. An iteration then takes 11,840 cycles, eight take 95,720 against 75,600, and six take 72,040 rather than the 69,840 first stated.
     - serious
     - Only 16 or 8. The value stays at 16 unless 8 comes much nearer the planned size, and at 8 the goal of eight iterations is listed as pending with the requirements' allowance. Figures corrected.
     - The first synthesis cell count in ``runs/``. ``test=workload`` (``codeword_cycles``, ``iterations``).
   * - R7
     - Macro rows R2 and R3 touch back to back
     - The row heights added up to the core with no seam. Both LEFs draw Metal2 within 0.2 um of the back edge, so the two macros' Metal2 would be 0.05 um apart against a 0.21 um minimum spacing, and the 10 um halo is broken.
     - serious
     - A 20 um seam between R2 and R3, which makes the core about 2,733 x 2,066 um (1.32:1).
     - The floorplan check in CI (halos, orientation). Sign-off DRC.
   * - R8
     - Leaving scan mode does not reset the core
     - At Test-Logic-Reset ``test_mode`` falls and the resets come from synchronizers that still hold the last pattern, so ``out_valid`` or A_BIST_EN can be high.
     - minor
     - ``rst_n`` and ``ahb_hresetn`` are held low through the instruction update and three clocks after. The test procedure says so.
     - The scan shift simulation (``make shift-sim``) ends with the exit sequence and checks that no control output is unknown or active. It found ``scan_out`` following SRAM read data after the exit, and the stitching now gates it with ``test_mode``. It passes on the routed netlists of ``build/flow6``, ``build/flow7``, ``build/flow8`` and the release run (``runs/2026-12-21-clean-rebuild.rst``).
   * - R9
     - Read path margin overstated
     - At 0.19 ns clock slew and 10 fF the 1024x64 access is 7.36 ns (7.73 ns derated) and the scan flop's setup about 0.30 ns, so 9.71 - 0.29 - 7.73 - 0.30 = 1.39 ns, not 1.6 ns.
     - minor
     - Figures corrected. The early macro clock adds its offset to this path.
     - Sign-off setup of the worst A_DOUT path at slow on the routed design.
   * - R10
     - The TopMetal1 edge buses of the two rails cut each other's straps
     - With a VDD and a VSS bus on each edge, the inner bus cuts every strap of the outer net. Each rail is then fed from one edge only, which a mesh estimate puts at 11 to 15 mV, still under 19.2 mV.
     - minor
     - VDD is outermost on the north edge and VSS on the south. The outer net's straps cross under the inner bus on short Metal5 jumpers.
     - Sign-off grid and IR drop with the six taps per rail as power sources. Both pass in the first sign-off run (``runs/2026-12-20-first-signoff.rst``): 0.77% drop on the all-macro BIST workload, 0.84% (10.0 mV) on decoding. In the sign-off run of ``build/flow7`` (``runs/2026-12-21-frozen-rebuild.rst``) they give 0.82% on BIST and 0.88% (10.6 mV) on decoding, in that of ``build/flow8`` (``runs/2026-12-21-pause-fix-rebuild.rst``) 0.77% and 0.83% (10.0 mV), and in the release run (``runs/2026-12-21-clean-rebuild.rst``) 0.80% and 0.86% (10.4 mV).

The reviewers also checked the following and found them sound:

* the interleaver is a permutation with pi(j) mod 4 = j mod 4, so the memory map has no bank conflict
* 65,480 cycles per codeword at 16 branch units
* March C- in 10,240 cycles
* the macro sizes, 2.257 mm2 of macros and 0.88 mm2 of cells
* the pin counts against the free edge, and the routing capacity of the strips
* the 19.2 mV drop limit
* the lockup latch cell, and TDO on the falling edge

Second review
-------------

A second review of the design as it now stands found five more cases. The status records whether the covering test has run and passed.

.. list-table::
   :header-rows: 1
   :widths: 4 13 28 7 23 17 8

   * - 
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - A second BIST run reads as done and passed from the first run's results
     - A run ends with pass. Software requests another and reads ``BIST_STATUS`` in the next ``hclk`` cycle. The requester's copy still holds the first run's done and pass, because the request has not reached the core yet, so the second run is taken as passed before it starts.
     - serious
     - The requester clears done and pass in its own copy when it issues a start, and updates the copy only from status that the core sent after accepting or refusing that start.
     - ``test=registers`` (AHB-Lite read straight after the request) and ``test=tap`` (Capture-DR straight after Update-DR). ``tests/unit/ahb_regs_tb.sv``, ``tests/unit/jtag_tap_tb.sv``.
     - fixed, passes
   * - S2
     - The core-in-reset flag upsets AHB-Lite logic that is still running
     - ``rst_n`` falls while an access to a core register waits for the core. The asynchronously set flag reaches some flops of the slave on one ``hclk`` edge and others on the next, so the access ends with a malformed ERROR or HREADYOUT stays low.
     - serious
     - The flag passes two ``hclk`` flops before it steers any AHB-Lite logic. The acknowledge passes one flop more, so the flag wins when both change together.
     - ``test=resets`` (ERROR from the third ``hclk`` edge after ``rst_n`` falls). ``tests/unit/ahb_regs_tb.sv`` (259 reads over 24 ``rst_n`` pulses, each OKAY or a legal ERROR). Sign-off crossings, which pass in the first sign-off run.
     - fixed, passes
   * - S3
     - A synchronized release of ``trst_n`` makes the TAP miss the first two TMS values
     - ``trst_n`` rises and the tester starts its TMS sequence at the next ``tck`` edge. The TAP stays in reset for two more edges, ignores the first two TMS values and ends in the wrong state.
     - serious
     - The TAP's resets come straight from ``trst_n``.
     - ``test=tap``, TMS 0, 1, 0, 0 from the first ``tck`` edge after ``trst_n`` rises, then IDCODE. ``tests/unit/jtag_tap_tb.sv``.
     - fixed, passes
   * - S4
     - Scanned cross-domain reset synchronizers clear other scan flops during shift
     - In shift the derived reset synchronizers are ordinary scan flops. A 0 that passes through the output stage of one asserts the reset of every flop it drives and clears their chain data in the middle of a load.
     - serious
     - Every derived reset synchronizer is bypassed in test mode, so each flop's reset follows a reset pin alone.
     - ``tests/unit/ahb_regs_tb.sv`` and ``tests/unit/jtag_tap_tb.sv``, with the clocks stopped in test mode. The scan shift simulation (``make shift-sim``) shifts all eight chains of the stitched netlist exactly their length.
     - fixed, passes on the routed netlist
   * - S5
     - A slot is lost at the fastest slot rate
     - At one slot per cycle a normal loop correction moves the NCO across two slot boundaries in one cycle. The tracker emits one slot and loses the other, the symbol framing slips by a slot and the rest of the codeword decodes wrongly.
     - serious
     - The NCO step may exceed one slot. Completed slots queue in the tracker and leave one per cycle, and the queue is sized from the peak phase excursion.
     - ``test=drift``, jittered tags at the full slot rate with a step from +100 to -100 ppm. ``tests/unit/slot_tracker_tb.sv``.
     - fixed, passes

Clock tree review
-----------------

The plan's clock tree section was reviewed again once the register tree of ``clk`` was redesigned for power. The reviewer saw only the requirements and the plan, and worked the cases below with the kit's Liberty tables and a simple wire model. Trial figures come from the tree stage and a global route of the same placement (``runs/2026-12-23-clock-tree-trials.rst``), not from a routed block.

.. list-table::
   :header-rows: 1
   :widths: 4 14 32 7 25 18

   * - 
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The fast corner sets the offset, so the delay cells add about twice the slow offset
     - A wire-heavy macro branch scales by 0.63 from slow to fast, the buffers and delay cells of the register tree by 0.42. With two delay cells the slow offset is 1.4 ns and the fast one 0.36 to 0.40 ns, short of 0.45 ns. Three cells give 2.0 and 0.65 ns and put the registers at 3.6 ns at slow.
     - serious
     - The delay cells are counted at both corners together, on global-route parasitics, in steps of one delay gate size. The macro branch runs on the wide rule. Repeaters on the macro branch (trial T8) made both offsets worse and were dropped. Four times the width on its long wires (trial T10) routed round by the core's east edge and failed the offset once routed, and was dropped. A faster macro branch is still open.
     - Tree stage log (``Clock: macro offset``) and the trials' global route: T5b had 3 delay cells and its registers at 3.93 ns mean at slow, T7 2 cells and 3.34 ns. T7 routed: 3.16 ns, offsets 1.56 and 0.57 ns. T10 routed: 2.70 ns, but offsets 0.53 and 0.02 ns. Open against the 3.0 ns target.
   * - C2
     - Hold in shift on functional ``hclk`` to ``clk`` paths
     - In shift both clocks are timed in phase. A configuration flop on ``hclk`` feeding a ``clk`` flop's D pin has -0.35 ns of hold slack at fast with no delay cells and -1.23 ns with three, since the scan flop's hold check on D has no condition on scan enable.
     - moderate
     - None yet. Sign-off's hold in ``shift`` passed in release 1.0, whose ``clk`` tree came out 0.9 ns later than the trial's at global route, and the next full build's sign-off decides.
     - Sign-off hold in ``shift`` at fast on the next full build, and the hold buffer area.
   * - C3
     - A gate left away from its branch drives a long wire
     - A ``sg13g2_slgcp_1`` 450 um from its branch adds 0.62 ns at slow and 0.24 ns at fast, with 0.64 ns of slew, and its registers come out late against an ungated neighbour.
     - moderate
     - Every gate and twin moves to the centre of its registers before its branch is built, and drives one buffer beside it or the leaves of a 24-register branch.
     - Tree stage log (``Clock: 102 clock gates moved``) and the trial's arrivals by gate group.
   * - C4
     - Halving gives 2 to the power of n leaves, not N / 8
     - A half of 9,000 registers cut in equal halves ends with 2,048 leaves of 4.4 registers, and the tree would have more buffers than the stock one.
     - moderate
     - The cuts follow the ratio of the clusters on each side, so N loads make N / 8 clusters rounded up.
     - Trial leaf histogram: 1,837 of 1,939 leaves hold eight registers, and both halves are six levels deep.
   * - C5
     - Clock power margin depends on the cluster count
     - With eight registers to a cluster the reviewer's model gives 26.8 mW, and 36.2 mW with poor clusters, against 37 mW.
     - minor
     - As C4.
     - Clock power of the trial's tree stage (timer's clock group, same method as for the stock tree on the same placement): 22.5 mW against 62.3 mW.
   * - C6
     - The plan's register count disagrees with its scan section
     - The scan section gave about 8,000 flops in chains of about 1,000, and the clock section 14,152 registers of ``clk``.
     - serious
     - The scan section was stale. It now gives about 14,700 flops in chains of 1,840, as built.
     - Floorplan and scan check in CI (chain lengths), and the final figures (utilization 56.8% in release 1.0).
   * - C7
     - No clock slew limit at the macro pins
     - The address hold time grows with the macro clock's slew, from 0.40 ns at 0.1 ns to 0.56 ns at 0.3 ns at fast, so a 0.45 ns offset loses its margin at about 0.3 ns of slew.
     - moderate
     - None beyond sign-off, which checks hold at every macro input with the real slews.
     - Sign-off hold at fast on the next full build.
   * - C8
     - No skew target and no balancing step
     - The west roots reach their near and far upper buffers over 608 and 1,975 um of wire, and a gate that joins a full level could give a fanout of nine.
     - minor
     - The target is sign-off's ``clock_skew_ns`` of at most 0.70 ns at slow. Gates are clustered with the other loads of their level, so no net takes more than eight.
     - Trial arrivals at global route: 0.70 ns between the least and the most midpoint arrival, against 0.74 ns for the stock tree measured the same way, which sign-off later gave as 0.684 ns once routed. Open until a routed build.
