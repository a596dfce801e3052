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
