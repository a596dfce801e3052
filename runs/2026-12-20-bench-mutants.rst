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

``workload`` now stops once codeword 1 is out, and ``slow``, ``outage`` and ``stall`` run 5, 6 and 6 iterations, so the nine runs take 33.5 s together where they took about 41 s. ``workload`` prints ``decode_start_ns`` and ``decode_end_ns``, and ``registers`` prints ``bist_start_ns`` and ``bist_end_ns`` around its all-macro BIST, for the two power windows.

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines
     - 99.09%
     - 99.19% (seven exclusions)
   * - Branches
     - 96.28%
     - 97.89% (seven exclusions)
   * - Mutants, all modules (bar 26)
     - 24 of 30
     - 28 of 30
   * - Mutants, control logic (bar 14)
     - 14 of 20
     - 15 of 20
   * - Time of the nine runs
     - about 41 s
     - 33.5 s

Survivors that stand
--------------------

- The clock gate's test enable stuck at 0 (2, and 104 for ``test_mode`` in the same gate). It shows only with ``test_mode`` and ``scan_en`` both high, which no functional run reaches. The set-aside rule for test pins did not finish its analysis.
- The TAP responder's deciding flag never reset (27). A link reset lasts at least two ``clk`` edges with the request low, so the first edge clears the flag anyway, and in test mode the pin reset also resets the requester. No output difference was found.
- The ``trst_n`` catch stuck released (98). The only difference found is a TAP request cut by ``trst_n`` within a couple of ``clk`` cycles of reaching the core, whose outcome the interface leaves open.
- ``u_llr_a2`` read-pending (102). Every consumer samples the read data exactly at the read latency, so it is probably equivalent; the proof timed out.
- The slot tracker's queue (108 and 110). Overflowing the 14-slot queue takes about 140,000 cycles at 100 ppm. An ``exact`` case with a slot clock 50 ppm fast did not catch 108, and the reason is not known.

The control bar is met with one mutant to spare, and the late-request check catches mutant 22 only through its fixed timing (it works for request delays of 0 to 10 cycles).
