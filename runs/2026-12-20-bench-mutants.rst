Bench, coverage and mutants
===========================

``signoff run signoff/ppmrx.toml --only lock,design,bench,coverage,mutants -j 4`` passed on commit 738f9ac. The first coverage run, before any change, gave 99.09% of lines and 96.28% of branches, and the mutants caught 24 of 30 over all modules (bar 26) and 14 of 20 in control logic (bar 14).

Changes to the bench
--------------------

Each change answers a survivor or an uncovered branch, and each new check was seen to fail on its mutant or on an edited copy of the bench.

.. list-table::
   :header-rows: 1

   * - Survivor or gap
     - Change
   * - Inner decoder's training compare (4) and branch-metric pair maximum (10)
     - ``exact`` runs four iterations at ``CHANNEL_SCALE`` 11 instead of two at 12. At the old setting neither fault moved a decision in a model run of the hardware arithmetic; now they move 186 and 8.
   * - Drain's in-flight term (22)
     - In ``slow`` the sink holds the last word of the codeword, and a BIST request five cycles after the word before it must be refused.
   * - MISS_LIMIT bit 3 in the configuration crossing (29)
     - ``stall`` sets MISS_LIMIT to 8 and lets random symbols after the third codeword act as a missed marker. The frame must hold, so a fourth codeword is framed and dropped.
   * - Acquisition fold (105)
     - ``slow`` uses FOLD_LOG2 6.
   * - Register floors and saturation
     - ``drift`` checks that SLOT_WIDTH 48.0 acts as 64.0 and that ITERATIONS 0 and 12 act as 8. ``registers`` checks that the dropped-tag count saturates at 0xFFFF, and ``tap`` that Capture straight to Exit1 leaves IDCODE loaded.
   * - Slot tracker's queue (108)
     - Mutant 108 is the compare of queue place 12 (``12 < occupancy`` in the Yosys reading), so it only acts with 13 or more slots waiting, and the old runs queued at most 8. ``stall`` now starts with 26,500 cycles of synthetic PPM from the bench, with a slot clock 500 ppm fast, which leaves 14 slots queued. The loop is then reloaded through SLOT_WIDTH and the acquisition restarted. The workload stream is 20 ppm slow, so the queue drains by one slot about every 50,000 cycles and holds 12 to 14 slots while the first codeword arrives. In a copy of the tracker with one place's compare stuck at 0, ``stall`` failed for each place tried up to 13 (0, 3, 6 and 9 to 13) and passed for 14 to 16, and ``drift`` failed only for places 0 to 6.
   * - ``trst_n`` catch (98)
     - ``tap`` pulses ``trst_n`` after its first failing run and again after the requests from both ports. The TAP's copy must then show done 0 and busy 0 with the run's fail flags and first failing address, as the AHB-Lite copy does. With the catch stuck released the core end of the status crossing is not reset, so the copy stays empty whenever the crossing has made an even number of rounds. That holds at the second pulse and not at the first.
   * - Clock gates' test enable (104), withdrawn
     - In scan mode ``tap`` stored the first codeword of the workload case with ``scan_en`` low and decoded it in one iteration with ``scan_en`` high, and required a CRC failure with at least 220 of 236 words wrong (a normal one-iteration decode, which mutant 104 gives, has 128 wrong). It caught 104 at RTL, but on the stitched netlist ``scan_en`` shifts the chains, and ``gatesim`` on the netlist after global route stopped in the SRAM model (``A_BIST_EN changed to 1 without an idle edge``). The check was taken out, and the scan shift simulation is what shows the gates open in shift on the netlist.

``workload`` now stops once codeword 1 is out, and ``slow``, ``outage`` and ``stall`` run 5, 6 and 6 iterations, so the nine runs take 33.5 s together where they took about 41 s. ``workload`` prints ``decode_start_ns`` and ``decode_end_ns``, and ``registers`` prints ``bist_start_ns`` and ``bist_end_ns`` around its all-macro BIST, for the two power windows.

The queue, ``trst_n`` and scan-mode checks added 26,700 cycles to ``stall`` and 96,700 to ``tap``, 8.4% of the simulated cycles, most of the ``tap`` share for the scan-mode decode that was later withdrawn. Each was seen to fail on its mutant in the sign-off's own mutant runs (``mutants/runs/98.log``, ``104.log`` and ``108.log``), and before that on a copy of the RTL with the same change. The times in the third column were taken on a loaded machine (load average 8 to 15). The nine runs took 40.4 s there, and 42.3 s in an earlier run of the same bench, where the unchanged bench took 39.9 s (``signoff run signoff/ppmrx.toml --only design,bench`` on a checkout of 073de2d). By simulated cycles they should take about 36 s where they took 33.5 s.

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
     - With the queue, ``trst_n`` and scan-mode checks
   * - Lines
     - 99.09%
     - 99.19% (seven exclusions)
     - 99.19%
   * - Branches
     - 96.28%
     - 97.89% (seven exclusions)
     - 97.89%
   * - Mutants, all modules (bar 26)
     - 24 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants, control logic (bar 14)
     - 14 of 20
     - 15 of 20
     - 18 of 20
   * - Time of the nine runs
     - about 41 s
     - 33.5 s
     - 40.4 s on a loaded machine (see above)

Survivors that stand
--------------------

The third column comes from ``signoff run signoff/ppmrx.toml --only lock,design,bench,coverage,mutants -j 3``, which passed with two survivors in control logic, before the scan-mode decode was withdrawn. The figures of the bench as committed come from the full sign-off run in ``runs/signoff.csv``.

- The clock gates' test enable stuck at 0 (2 for one row gate of the outer decoder's forward store, 104 for every gate). Both show only with ``scan_en`` high, and a bench run with ``scan_en`` high during decoding is meaningful only at RTL, since the stitched netlist then shifts its chains. On the netlist the shift simulation shows every gate open in shift, because a chain through a closed gate would not shift. The set-aside rule for test pins did not finish its analysis of 2.
- The TAP responder's deciding flag never reset (27). The flag differs only when the responder's reset is asserted and released with no ``clk`` edge between, one cycle after a request edge. Outside test mode that cannot happen, because both the core reset and the ``trst_n`` catch release on ``clk`` edges. In test mode a pulse on ``rst_n`` shorter than a ``clk`` period does it, but the same pulse resets the TAP's requester, which only acts on an answer while it waits for one. The pulse must come before the Update-IR that ends test mode, since MBIST and SCAN_MODE are different instructions. The false answer then reaches the requester within four ``tck`` edges of that update. A new request needs Capture-DR and a full 136-bit shift before its Update-DR, because the requester's copy reads all zeros after its reset, so it always comes after the false answer. We traced this by hand and found no output difference, but it was not proved.
- ``u_llr_a2`` read-pending (102). The mutant also loads the read data register after cycles without a read. The only reader of bank A2 is the inner decoder, which issues a read in every step of a pass and samples the data exactly at the read latency, so every sample comes from its own read. Writes to memory A come from outer passes, which never overlap an inner pass that reads A, so a read never meets a write in A2. This is an argument from the RTL, and the prover timed out.
- ``!overdue`` stuck at 1 in the tracker's boundary take (110). It acts only when the queue is full and a boundary is overdue, so a test has to overflow the queue. Doing so showed a fault of the RTL. After an overflow the tracker stays held, with the phase at 0, a boundary overdue in every cycle and the loop's width driven to its floor, and it does not leave that state when the slot clock slows down or the tags pause. ``+test=overflow`` gains slots at 500 ppm until the queue has been full for about 10,000 cycles, waits 10,000 cycles without tags, and then plays the ``drift`` stream, whose slot clock is 100 ppm slow. No codeword is framed, and the watchdog stops the run at 374,327 cycles, where the interface lets slots be lost only until the slot clock slows down or the tags pause. Mutant 110 takes the boundary instead of holding, and on a copy of the RTL with that change the same run delivers both codewords with CRC failures. The run is not among the sign-off runs, because it fails on the RTL, and it stands as a miss until the tracker recovers from an overflow.

Mutant 108 was the compare of place 12 of the queue. Places 14 and 15 act only with 15 or 16 slots waiting, beyond the 14 that the interface promises, and place 16 never acts, because the occupancy cannot pass 16. The ``exact`` case with a slot clock 50 ppm fast did not catch 108 because it gains only about four slots over its stream, and place 12 needs 13.

The control bar is met with four mutants to spare. The check of ``trst_n`` relies on the parity of the status rounds at the second pulse, and the late-request check catches mutant 22 only through its fixed timing (it works for request delays of 0 to 10 cycles).

Survivors 2, 27, 102 and 104 (2026-12-21)
------------------------------------------

We went back to the four survivors of the release run. None of them can be caught by the top-level bench from what the specification lets it see, so the bench is unchanged and its ten runs take what they took before. The mutants check runs the top-level bench alone (the configuration has no ``[[extra_bench]]``), so a check in a unit bench would not count either. Each mutant stays listed as a survivor with its argument below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line, as the mutants check reads it
     - Change
     - Why it stands
   * - 2
     - ``rtl/clock_gate.sv:9``, ``sg13g2_slgcp_1 u_cell (``, pin SCE
     - The test enable of ``u_outer.u_forward_store.g_row[31].u_gate.u_cell`` alone is stuck at 0, so that row's 24 flops stay gated in shift.
     - Acts only in scan shift, which the RTL does not have. The shift simulation catches it on the netlist.
   * - 104
     - ``rtl/test_control.sv:19``, ``assign cg_test_en = test_mode && scan_en;``
     - ``test_mode`` stuck at 0, so ``cg_test_en`` is always 0 and every clock gate stays closed in shift.
     - As for 2
   * - 27
     - ``rtl/bist_responder.sv:26``, the process whose reset clears ``deciding``
     - ``u_tap.u_bist_responder.deciding`` loses its reset and keeps its value until the next ``clk`` edge.
     - Differs only after a reset pulse with no ``clk`` edge, which needs test mode, and every way out of test mode that the Interface allows resets both ends
   * - 102
     - ``rtl/llr_bank.sv:74``, ``read_pending[0] <= read_request && !write_request;``
     - In ``u_llr_a2``, ``read_request`` stuck at 1, so ``rdata`` is also loaded two cycles after every cycle with no access.
     - The only reader samples A2 exactly at the read latency of its own reads, so the extra loads are never used

Clock gates' test enable (2 and 104)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both act only with ``test_mode`` and ``scan_en`` high, where the Interface (section Scan) specifies a shift of the chains. The RTL has no chains (``scan_out`` is tied low in ``rtl/ppmrx.sv``), so an RTL run with ``scan_en`` high has no specified outcome to check. A check there would rest on what the unstitched flops do (they load in every cycle), and in gate-level simulation of the stitched netlist the same run shifts the chains, which is why the scan-mode decode of 2026-12-20 was withdrawn.

What the specification does give is that every chain shifts exactly its length, and the shift simulation checks that on the netlist. We ran ``tests/shift/run.sh NETLIST build/flow/results/ihp-sg13g2/ppmrx/eco2/chains.tsv`` on the release run's netlist (``build/flow/results/ihp-sg13g2/ppmrx/eco2/6_final.v``) and on two copies of it with the change of each mutant. The script and the SRAM models were copied to a scratch folder under ``build/``, so that ``build/shift`` stayed untouched, and the folder was removed afterwards.

.. list-table::
   :header-rows: 1

   * - Netlist copy
     - Shift simulation
   * - Unchanged
     - ``SHIFT PASS``, every chain with its marker after its length and no bit wrong
   * - SCE of row 31's gate in the outer forward store tied low (2)
     - ``SHIFT FAIL``. Row 31's 24 flops sit 13 on chain 5 and 11 on chain 6. Chain 5 gave its marker after 3,595 shifts for 1,840 flops, with 896 of 3,780 bits wrong, and chain 6 gave none, with 911 wrong. The other six chains shifted clean.
   * - SCE of all 102 clock gates tied low (104)
     - ``SHIFT FAIL`` on all eight chains, none giving its marker, with 853 to 952 bits wrong each

So both mutants are caught by the shift simulation on the netlist, which the mutants check does not run.

TAP responder's deciding flag (27)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``deciding`` is loaded from ``bist_req`` in every ``clk`` cycle, and ``bist_req`` is held at 0 in reset. The mutant therefore differs only when the responder's reset is asserted and released with no ``clk`` edge between, in the cycle after a request edge. The mutant then answers that request and the RTL does not.

Outside test mode the responder's reset is released by flops on ``clk`` (the core reset synchronizer and the link's settle flops), so there is always an edge. A release between edges needs test mode, where the resets follow the pins (Interface, section Scan), and comes about in three ways:

- a pulse on ``rst_n`` in test mode, which resets the TAP's requester at the same time,
- before commit bcda8ad, a fall of ``trst_n`` in test mode, which resets the requester too (since that commit ``trst_n`` no longer reaches the core end in test mode),
- a pulse on ``rst_n`` shorter than a ``clk`` period just before the Update-IR that loads ``SCAN_MODE``, which switches the core reset to the pin before the next ``clk`` edge. The requester is not reset here, because the TAP side catches the core reset through two ``tck`` flops and test mode starts at the first ``tck`` edge.

The requester only acts on an answer while it waits for one, so in the first two cases the false answer changes nothing. In the third the false answer ends a wait that the RTL keeps up. That difference sits in the requester and the status crossing, which the ports show only through the MBIST data register. Reading it needs another instruction, which ends test mode, and the Interface allows that only with ``rst_n`` low across the update (section Scan) or through ``trst_n`` (section Resets of one domain). Either resets the requester and the responder alike. So no sequence that keeps to the Interface shows the mutant at a port. The record of 2026-12-20 did not consider the third case. We did not simulate it, and there is no proof.

``u_llr_a2`` read-pending (102)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interleaver's port register gives bank A2 either an inner read or an outer write in a cycle, never both, because the inner request overrides the outer one (``rtl/interleaver.sv:113-115``) and the outer side never reads memory A (``rtl/outer_decoder.sv:432``). ``read_request && !write_request`` is therefore ``read_request`` in the RTL, and the mutant adds only the loads after idle cycles. After a read both load the same word and lane.

Only the inner decoder uses A2's data. It takes the a priori LLRs into its arrival register exactly ``LLR_RD_LATENCY`` (8) cycles after each request, under the condition that issued it (``rtl/inner_decoder.sv:168`` and ``200``), and ``first_pass`` is held for the whole pass. Each sample is thus the load of its own read, and the extra loads are never sampled. The drain reads A0 only, and the outer decoder reads memory B (``llr_rdata[4 + k]``). The original and mutated ``llr_bank`` are not equivalent as modules (``rdata`` differs after an idle cycle), so a module-level equivalence check cannot show this, and the prover of the mutants check timed out on the whole block. It stands as an argument from the RTL.

Figures
~~~~~~~

``signoff run signoff/ppmrx.toml --only design,bench,coverage,mutants -j 2``, with an ``--out`` folder of its own under ``build/``, ran on commit 8125c40, whose RTL is that of bcda8ad (the TAP link's core end leaves ``trst_n`` out in test mode) and whose bench is unchanged since the release run. It ended ``SIGNOFF PARTIAL`` with its four checks passed, and the draw and every verdict came out as in the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - This run
   * - Mutants, all modules
     - 28 of 30
     - 28 of 30 (2 proved equivalent, 2 set aside, survivors 2 and 27)
   * - Mutants, control logic
     - 18 of 20
     - 18 of 20 (1 proved equivalent, survivors 102 and 104)
   * - Ten bench runs, summed wall time from their logs
     - 28.5 s
     - 17.9 s (bench unchanged)

The 46 s given for the ten runs elsewhere was not measured here. The mutants check took 1,305 s with ``-j 2``. Nothing in this section was run at gate level apart from the three shift simulations.
