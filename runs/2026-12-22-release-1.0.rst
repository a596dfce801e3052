Release 1.0: starts of the release run
======================================

The release run is one ``make signoff`` in a clean clone, under ``env -i`` with an empty HOME and no standard input, followed by ``make handoff`` in the same clone (a folder under ``/var/cache``, outside the repository). This record covers five starts of that run. The first four did not reach a verdict. The fifth, at commit bac0ac1 with ``SIGNOFF_FLAGS=--release``, gave ``SIGNOFF PASS`` and is release 1.0 (section The fifth start). The first three starts ran at commits 08c8cca, 0814f5c and 64beb0f. The third began at 04:22 UTC and was stopped by hand at 07:17 UTC, about five minutes into its second ECO round, so that the session could land within its time.

Changes since the rebuild
-------------------------

The rebuild of ``2026-12-21-spare-cells-rebuild.rst`` left one antenna violation open. The only changes since then are in the ECO, and they make no change to the RTL, the constraints or any flow script that runs before it.

**Cause.** The ``eco2`` variant's DEF shows how the net ``u_inner.arrival_apriori[14]`` was routed. It runs from its driver at y = 1,573 um to its loads at y = 937 to 977 um in three Metal2 runs on the track x = 953 um: 283 um, 136 um and 170 um long. Short Metal3 jogs join them. The run at the bottom carries 57.9 um2 of Metal2 (ratio 239.37 times the 0.2418 um2 of the ``sg13g2_nor2_1`` input), and it ends at ``_137735_/B``. The kit's rule allows a cumulative ratio of 200 on a piece that reaches no diffusion, and 3,200 or more on one that reaches at least 0.16 um2 of it. ``sg13g2_antennanp`` has 2.0154 um2. The three antenna rounds of each ECO round placed six diodes beside the loads (``ANTENNA_237`` to ``ANTENNA_242``). The router joined each of them to the net through Metal3 or above, for example ``ANTENNA_240`` by a Metal3 wire from x = 945.1 to 953.8 um at y = 971.5 um. The Metal2 piece at the gate therefore reached no diode, and its bound stayed 200 in every round.

**Fix.** ``flow/eco_antenna_buffers.tcl`` runs after the ECO's diode rounds. It reads the pins that ``check_antennas`` still names under a violated ratio, and gives each such pin a ``sg13g2_buf_8`` of its own, placed beside it. That cell's input gate is 0.7254 um2, three times the gate that it relieves. Every other cell is locked while the legaliser places the new buffers. The nets that changed are then routed again, and the step repeats up to three times. The bookkeeping of changed nets moved to ``flow/eco_nets.tcl``, which the ECO's main step uses as well.

Trials and failed starts on the way:

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - Result
   * - Buffer step alone on the rebuild's ``eco2`` database (8 threads, cells not locked)
     - 08c8cca
     - One buffer. The legaliser moved neighbours, so 42 nets were routed again. Then 0 antenna violations and 0 router markers.
   * - First release start
     - 08c8cca
     - Stopped by hand after 31 minutes, in detailed routing of ``base``. A trial ECO round showed that a global named ``before`` in ``flow/eco_hold_cells.tcl`` overwrote the step's snapshot, which then marked 86,985 nets as changed instead of 2,004 (fixed in 0814f5c).
   * - Full ECO round on the rebuild's ``base`` (4 threads), and the second release start (8 threads)
     - 0814f5c
     - Both behaved alike. The first buffer round routed 42 nets again, and one of them, ``net36600``, came out over the Metal4 ratio (242.16 against 200 at ``_186445_/A2`` and ``_193051_/A2``). The second buffer round then stopped on the buffer's name: ``insert_buffer`` appends a number to the name that it is given, so ``eco_antenna_0`` became ``eco_antenna_038087``, and the next round read that as a bad octal number. The second release start ended with exit 2 in the ``eco`` step.
   * - Buffer step alone on the rebuild's ``eco`` database (4 threads, other cells locked)
     - 64beb0f
     - One buffer. Two nets were routed again, then 0 antenna violations.

The ``base`` variant of the second release start was byte for byte that of the rebuild (``6_final.def``, MD5 daeba841). Both ran the same flow scripts at eight threads.

The third start
---------------

Commit 64beb0f, eight threads, as ``make signoff`` runs it. Times are wall-clock on a machine shared with other runs until 04:40.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make gds`` (``base``)
     - 0 router markers. ``6_final.def`` byte for byte the rebuild's (MD5 daeba841), as in the second start. 74 minutes in the second start, about 85 here.
   * - ``make routed-parasitics``
     - ``PASS parasitics 3 of 3``
   * - ``make eco`` (first round)
     - Before: setup +0.299 ns at slow, hold -0.091 ns at fast, 15 hold endpoints failing, 387 slew and 1 capacitance misses. After repair: setup +0.678 ns, hold +0.003 ns in the ECO's own view, 11 slew misses, as in the rebuild. 73 delay cells for the 73 endpoints under the 0.05 ns margin, as in the rebuild. 2,004 nets routed again. Antenna nets after the route and after each diode round: 11, 1, 1, 1, on ``u_inner.arrival_apriori[14]`` as in the rebuild. Then one buffer round: ``eco_antenna_38064`` (``sg13g2_buf_8``) drives ``_137735_/B``, two nets routed again, 0 router markers and 0 antenna nets. Fill and the ``eco`` variant's GDS followed.
   * - ``signoff run signoff/ppmrx.toml --only antenna --out build/signoff/antenna-eco -D work=build/flow -D variant=eco``, by hand beside the run
     - ``PASS antenna 1 of 1 items passed, 80 s`` on the ``eco`` variant's ``6_final.odb``. The same check on the rebuild's ``eco2`` variant had found the one net.
   * - ``make eco-parasitics`` and ``make eco2``
     - ``PASS parasitics 3 of 3`` on ``eco``. The second round's timing before repair read setup +0.679 ns at slow, hold +0.035 ns at fast, no failing endpoint and 17 slew misses, the same four lines as the rebuild's second round. Stopped at 07:17 UTC, before any repair.

Not done in this session: the second ECO round, the final extraction, the hand-off views, the sign-off run with ``--release --record``, the BIST power and IR run, the project checks and ``make handoff``. The committed views in ``handoff/`` are still those of the rebuild, and the step's effect on them is unknown until the release run builds its own. The layout picture is still that of the rebuild.

The fourth start: the release run
---------------------------------

``make signoff SIGNOFF_FLAGS="--release --record"`` in a fresh clone of commit ba3f58b under ``env -i`` with an empty HOME, started at 07:40 UTC on 2026-12-22 with eight threads, then ``make handoff``. Its log is ``signoff.log`` of the run folder, which is a build folder and not committed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make gds``, ``routed-parasitics``, ``eco``
     - As in the third start: ``base`` routed with 0 router markers; the first ECO round's antenna rounds 11, 1, 1, 1, then ``eco_antenna_38064`` on ``_137735_/B``, two nets routed again.
   * - ``eco-parasitics``, ``eco2``, ``final-parasitics``
     - The second round's timing before repair read setup +0.679 ns at slow, hold +0.035 ns at fast, 17 slew misses, the rebuild's four lines again. Both extractions ``PASS parasitics 3 of 3``. The whole build through the final extraction and the hand-off views ended at about 09:55 UTC.
   * - ``signoff run signoff/ppmrx.toml --release --record -D work=build/flow``
     - ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own`` (exit 2). signoff 1.6d refuses the two flags together, so the release's own sign-off step did not run. ``make signoff`` went on with the other checks and ended with exit 2.
   * - ``signoff run signoff/ppmrx_bist.toml --only power,ir``
     - ``PASS power 5 of 5``, ``PASS ir 2 of 2``: 140.15 mW, 0.88% (10.6 mV)
   * - ``make eco-compare``, ``make eco2-compare``
     - Listed misses, as in the rebuild. First round: 81 endpoints, largest disagreement +57.5 ps at ``u_chbuf.g_macro[1].u_sram.dout[1]``, 26 endpoints more than 10 ps below their expectation (the worst 29.7 ps, ``u_llr_b0.u_sram.dout[47]``); worst hold at fast +0.041 ns in every mode, from ports +0.057 ns. Second round: 13 endpoints, largest disagreement -14.3 ps at ``u_intlv.outer_addr_delay[142]``; worst hold at fast +0.049 ns in every mode, from ports +0.056 ns.
   * - ``make final-figures``
     - pass: 1,749,185 um2 of cells without fill, utilization 56.8%, 968 hold buffers (0.87%), 3,173 clock tree buffers, 765 spare cells (0.49%; 435 north and 330 south of the middle)
   * - ``make shift-sim``, ``make shift-sim-bad``
     - ``SHIFT PASS`` through 8 chains of 1,841 and 1,840 flops; the cut of chain 5 fails
   * - ``make check-stil``, ``make check-stil-bad``
     - ``STIL CHECK PASS``; both broken copies fail
   * - ``make check-handoff``, ``make check-handoff-bad``
     - LEF check pass (218 ports, 6 VDD and 6 VSS pins at the taps); Liberty models against flat timing: 670 arcs each, largest differences 2.2, 1.9 and 1.0 ps at slow, typical and fast; both broken views fail
   * - ``make test-procedures``, ``make test-procedures-bad``
     - ``PROCEDURES PASS`` (SVF 3,081 TCK cycles with 177 TDO bits compared, AHB-Lite file 22 accesses); ``FAULT CHECK PASS``: with bit 5 of address 901 stuck in macro CB1 both replays fail and name the macro and address 901
   * - ``make reset-check``, ``make pause-check``
     - 8 passed, 0 failed; ``PAUSE PASS``, 3 of 3 cases
   * - ``make handoff``
     - exit 0, manifest of 28 files. Of the committed views only the three Liberty models changed: the largest change of a table value is 0.7 ps at slow, 6.7 ps at typical and 0.3 ps at fast (the message of commit 2ac90b7 gave 0.7 ps for all three, which holds for slow only). LEF, chain order, STIL and spare cell list are byte for byte the rebuild's. Commit 2ac90b7 takes the release build's models.

The release's sign-off step then ran on its own in the same clone, moved to commit 2ac90b7 (the release build's Liberty models and the Makefile note that a release gives ``--release`` alone), and on the same build: ``signoff run signoff/ppmrx.toml --release -D work=build/flow`` under ``env -i``, started at 14:17 UTC. Beside it, in a second clone of 2ac90b7 whose ``build`` is the same folder, ``signoff run signoff/ppmrx.toml --record --out build/signoff/record -D work=build/flow`` renews the record. The start of both runs came late because this session lost several hours to interruptions between its steps.

Both runs were killed by the kernel's out-of-memory killer, the ``--release`` run at 14:30 UTC and the ``--record`` run at 14:36 UTC (exit 137; the kernel log names a python3 process of 11.5 GB resident beside an openroad process of about 3 GB). Two whole sign-off runs on this block do not fit in the machine's 47 GB side by side. Before they stopped, the ``--release`` run had passed lock, rebuilt (7 of 7, with the views of commit 2ac90b7), design, size, bench, coverage, structure, equiv, antenna (1 of 1 on the final ``eco2`` variant, 449 s), gatesim and placement; the ``--record`` run had passed the same and grid, mutants, rtl, crossings and macros. Neither reached timing, power, IR, DRC or LVS, so neither gave a verdict. The session ended before a single run could be started again: the release's sign-off step is still to run, alone, as ``signoff run signoff/ppmrx.toml --release -D work=build/flow`` on this build or in a new release run, followed by the ``--record`` run after it.

The fifth start: release 1.0
----------------------------

``make signoff SIGNOFF_FLAGS="--release"`` in a fresh clone of commit bac0ac1 under ``env -i`` with an empty HOME and no standard input, started at 16:01 UTC on 2026-12-22 with eight threads, then ``make handoff`` in the same clone (``/var/cache/ppmrx-rel4``, outside the repository). Commit bac0ac1 differs from ba3f58b of the fourth start only in docs, a Makefile comment and the three Liberty models of commit 2ac90b7. Its log is ``signoff.log`` of the run folder, which is a build folder and is not committed. A second clone on the same build ran a trial of the ECO's hold bound beside the build (``2026-12-22-eco-hold-bound.rst``). Its detailed routing and the release's sign-off step overlapped. The machine's free memory fell to 6.1 GB at 19:34 UTC, and nothing was killed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make gds`` (``base``)
     - Finished at about 17:13 UTC with 0 router markers. ``6_final.def`` is byte for byte that of the rebuild and of the second start (MD5 daeba841).
   * - ``routed-parasitics``, ``eco``, ``eco-parasitics``, ``eco2``, ``final-parasitics``
     - As in the fourth start. The first round started at setup +0.299 ns at slow and hold -0.091 ns at fast, with 15 hold endpoints failing. It placed 73 delay cells and routed 2,004 nets again. Its antenna rounds found 11, then 1 and 1, and ``eco_antenna_38064`` was placed on ``_137735_/B``. The second round started at setup +0.679 ns and hold +0.035 ns and placed 13 delay cells. All three extractions gave ``PASS parasitics 3 of 3``.
   * - ``signoff run signoff/ppmrx.toml --release -D work=build/flow``
     - ``SIGNOFF PASS ppmrx: 31 passed; not applicable: frozen, levels, faults``, 1,794 s. The three N/A reasons, as the command gives them: "the configuration freezes nothing", "no macro is a hardened block with a gds and no netlist", "no [[fault]] is listed for this run". Setup +0.633 ns at slow in ``func``, ``capture``, ``bist`` and ``jtag``, and +2.800 ns in ``shift``. Hold +0.0489 ns at fast in every mode. Power 154.67 mW on the decoding workload, IR 0.95% (11.3 mV). DRC 0 over the main rules, LVS 11 of 11, antenna 1 of 1 on ``eco2``. Record 22 of 22: every recorded figure came out as in ``runs/signoff.csv`` of the rebuild.
   * - ``signoff run signoff/ppmrx_bist.toml --only power,ir``
     - ``PASS power 5 of 5``, ``PASS ir 2 of 2``: 140.15 mW, 0.88% (10.6 mV)
   * - ``make eco-compare``, ``make eco2-compare``
     - Listed misses, the same figures as in the fourth start. First round: 81 endpoints, largest disagreement +57.5 ps, 26 endpoints more than 10 ps below their expectation (the worst 29.7 ps, ``u_llr_b0.u_sram.dout[47]``). Worst hold at fast +0.041 ns in every mode, and +0.057 ns from ports. Second round: 13 endpoints, largest disagreement -14.3 ps, one finding. Worst hold at fast +0.049 ns, and +0.056 ns from ports.
   * - ``make final-figures``
     - pass: utilization 56.8%, 968 hold buffers (0.87%), 765 spare cells (0.49%; 435 north and 330 south of the middle)
   * - ``make shift-sim``, ``make shift-sim-bad``
     - ``SHIFT PASS`` through 8 chains of 1,841 and 1,840 flops. ``BREAK CHECK PASS``: the cut of chain 5 fails.
   * - ``make check-stil``, ``make check-stil-bad``
     - ``STIL CHECK PASS``; both broken copies fail
   * - ``make check-handoff``, ``make check-handoff-bad``
     - LEF check pass (218 ports, 6 VDD and 6 VSS pins at the taps). The Liberty models against flat timing: 670 arcs each, largest differences 2.2, 1.9 and 1.0 ps at slow, typical and fast. Both broken views fail.
   * - ``make test-procedures``, ``make test-procedures-bad``
     - ``PROCEDURES PASS`` (SVF 3,081 TCK cycles with 177 TDO bits compared). ``FAULT CHECK PASS``: both replays fail on the planted fault and name its macro and first failing address.
   * - ``make reset-check``, ``make pause-check``
     - 8 passed, 0 failed; ``PAUSE PASS``, 3 of 3 cases
   * - ``make signoff``
     - exit 0, at 20:05 UTC
   * - ``make handoff``
     - exit 0, manifest of 28 files for commit bac0ac1, ended 20:09 UTC. The committed views in ``handoff/`` came out byte for byte as committed (``git status`` clean afterwards).

No separate ``--record`` run was made. The release's record check passed 22 of 22, and every figure that it printed is the one in ``runs/signoff.csv`` of the rebuild, so the record stays as it is. The layout picture of the README comes from ``make layout-image`` on this build's ``eco2`` variant.

Excerpt of ``signoff.log`` of the fifth start, the sign-off step (each group's line and the verdict)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 41 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  coverage     10 of 10 items passed, 275 s
    PASS  placement    3 of 3 items passed, 775 s
    PASS  gatesim      20 of 20 items passed, 968 s
    PASS  antenna      1 of 1 items passed, 978 s
    PASS  mutants      2 of 2 items passed, 1060 s
    PASS  crossings    14 of 14 items passed, 1177 s
    PASS  parasitics   3 of 3 items passed, 1184 s
    PASS  electrical   46 of 46 items passed, 1185 s
    PASS  grid         7 of 7 items passed, 1192 s
    PASS  slack        93 of 93 items passed, 1196 s
    PASS  corners      21 of 21 items passed, 1203 s
    PASS  rtl          6 of 6 items passed, 1207 s
    PASS  power        5 of 5 items passed, 1226 s
    PASS  macros       11 of 11 items passed, 1392 s
    PASS  lvs          11 of 11 items passed, 1437 s
    PASS  clocks       55 of 55 items passed, 1490 s
    PASS  exceptions   3 of 3 items passed, 1490 s
    PASS  constrained  40 of 40 items passed, 1491 s
    PASS  sdc          54 of 54 items passed, 1492 s
    PASS  drc          3 of 3 items passed, 1526 s
    PASS  ir           2 of 2 items passed, 1565 s
    PASS  routing      6 of 6 items passed, 1794 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ppmrx: 31 passed; not applicable: frozen, levels, faults

Environment and stage hashes of the fifth start
-----------------------------------------------

The record above says "under ``env -i`` with an empty HOME", which is not the whole environment. The run script gave ``make`` three variables and no others: ``HOME`` (an empty folder), ``PYTHON_EXE=/opt/eda/bin/python3``, and a ``PATH`` of ``/root/.cargo/bin`` (twice), the three pyenv folders under ``/root/.pyenv``, then ``/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin``. The Makefile of commit bac0ac1 gives ``PYTHON_EXE`` no default, so in a plain environment ``make signoff`` stops at ``handoff-views``. Release 1.0.1 (``2026-12-23-release-1.0.1.rst``) fixes that.

MD5 of the release build's stage outputs, the first eight hex digits, measured after the run with ``make stage-hashes`` on its build folder:

.. list-table::
   :header-rows: 1

   * - Variant
     - File
     - MD5
   * - ``base``
     - ``1_2_yosys.v``, ``1_synth.odb``
     - b52a3cbc, 6b67d570
   * - ``base``
     - ``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``
     - ad7611f0, 480d356f, efa55a99, 5803132d
   * - ``base``
     - ``5_1_grt.odb``, ``5_2_route.odb``, ``5_route.odb``
     - 5e080b34, b561b882, fe8c5571
   * - ``base``
     - ``6_final.odb``, ``6_final.v``, ``6_final.def``
     - ab711ecf, 0b45124e, daeba841
   * - ``eco``
     - ``5_route.odb``, ``6_final.def``
     - 06a3869c, 86d1205c
   * - ``eco2``
     - ``5_route.odb``, ``6_final.odb``, ``6_final.v``, ``6_final.def``
     - 450500ac, a539e34b, ec67ee87, 69307a07
