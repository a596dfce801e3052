Release 1.1 build with the crossing fix
=======================================

The RTL changed in the crossings (commits 2811f06 and b32b6a3), so release 1.1 needed a new run from synthesis. The same build takes the ECO that keeps the wide-rule clock nets' wires (commit 01a471f). Work started from an empty ``/var/cache`` on a new machine, so every database here was built in this session.

Crossings
---------

Two crossing faults were reported with their failing cases. A fabric reset that ended before the core end of the crossings had been reset let the configuration sender take the core end's old acknowledge and load the first write as a second round, which the core end never saw. The BIST request rose the same way before the responder had been reset. And the TAP's requester cleared its hidden flag only on a round that showed a run going, which never arrives when ``tck`` stops through the run.

The fix (Control, sections Resets of the two ends and BIST requesters and responder) holds each end's handshake flops after a reset of its own domain until the other end has been seen in reset. The responder's ``ready`` flag lets a request rise only once the core end has sampled it low, and its ``ran`` flag tells the requester that a run has gone since its request or reset. The unit benches got a test for each reported case (commit 73a66cf). Before the fix the TAP bench failed all three new cases (copy 0x0000 against 0x0003, 0x0008 against 0x000B) and the register bench failed the first-cycle write at clk 95 and 25 MHz and the first-cycle start at 25 MHz. After it both benches pass, with the top-level bench (15 of 15), coverage (10 of 10) and mutants (2 of 2) of ``signoff run``.

The first base build of 2811f06 (``/var/cache/ppmrx-m1``, 05:00 to 06:33 UTC) failed sign-off's crossings check on its routed netlist, 11 of 15::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tap.u_core_end_up.q (tck) to u_tap.u_bist_responder.u_request.meta (clk)
    fail reset/rst_n: ahb_hresetn to u_regs.config_dirty: stage 1 of 2 (u_regs.config_dirty) must feed one flip-flop of its own clock and nothing else ...

The second finding came from the fabric end's link reset reaching the core end's catch straight from the ``ahb_hresetn`` pin, which the SDC times on ``hclk`` with a 10 ns input delay against the one-period bound of the crossing. Commit b32b6a3 passes it through an ``hclk`` flop, as ``fabric_up`` already did for the fabric reset, and lists that flop and the TAP's ``ready`` synchronizer. That build was stopped and started again from synthesis.

Wide-rule nets in the ECO
-------------------------

The routed ``base`` of a build of 6e65d44 (``/var/cache/ppmrx-probe``) served for probes. Each probe ran CUGR, cut the wires of about 1,160 signal nets near the wide-rule clock nets (5% of those whose driver lies in a 20 um bin that holds such a wire, seed 7), ran the ECO's detailed routing and compared the vias of the 75 wide-rule nets before and after.

.. list-table::
   :header-rows: 1

   * - Probe
     - Router's violations by iteration
     - Wide-rule nets with vias moved
     - Sign-off's routing check after the source wires were put back
   * - Rule kept, patches at the rule's width
     - 1,776, 885, 869, 1,517, 12, 7, 7, 0
     - 67 of 75 (62 of the 67 on ``clock_trunk`` and 5 of the 8 of ``hclk`` and ``tck`` on the double-spacing rules)
     - stopped after its first tiles, which held spacing markers such as ``macro_clock_leaf_0_net`` to ``net26260`` on Metal3
   * - Rule taken off, patches at the rule's width grown by the rule's extra spacing
     - 1,063, 69, 42, 677, 86, 17, 0
     - 34 of 75
     - not run
   * - Rule taken off, patches at the rule's width
     - 1,149, 53, 23, 0
     - 0 of 75
     - PASS, 6 of 6 (note: "nets with a non-default rule were held to the LEF's spacing, not to that rule's")

So the router leaves a net alone when it has no rule, and the patches make it space the routes that it lays from the wires as drawn. A grown patch meets other nets and pins that the first routing placed closer than the rule's spacing, which is legal, and the router moves the net to clear them. The ECO takes the third form (commit 01a471f). Since the wide-rule nets keep the first routing's wires exactly, their delays are those of the routed ``base``.

Not checked by the probes: DRC and LVS, and the rule's double spacing from new routes, which the router did not see and sign-off's routing check does not hold.

Main build of b32b6a3
---------------------

``make gds`` and ``make routed-parasitics`` in a clone of b32b6a3 from 06:41 UTC, then the ECO rounds and the sign-off steps of ``make signoff`` with the ECO of 01a471f (``/var/cache/ppmrx-m1/run_eco.sh``).

The base came out at 07:55 UTC. On it, sign-off's crossings check passed 15 of 15 (after the list change of 17432d1), structure 7 of 7, size 2 of 2, equiv 6 of 6, rtl 6 of 6 and gatesim 20 of 20 (``signoff run --only ... -D variant=base``). ``make clock-report`` with sign-off's extraction of the routed base gave::

    slow corner:
    clk registers     14170    2.830    3.155    3.826    0.665    0.996
    clk macros           24    1.285    1.515    2.028    0.579    0.744
    macro offset at slow: 1.127 ns
    fast corner:
    clk registers     14170    1.231    1.377    1.612    0.240    0.381
    clk macros           24    0.612    0.749    1.072    0.377    0.460
    macro offset at fast: 0.305 ns

The fast offset misses R1's 0.45 ns already on the base. The tree stage had judged it at 0.599 ns on global-route parasitics with two delay cells (``4_1_cts.log``), so the routed clock is about 0.3 ns less early at fast than that estimate. The ECO found 12 hold endpoints failing before repair, the worst -0.161 ns at fast, all in the fabric registers rather than at the macros.

First ECO round with 01a471f (08:02 to 08:35 UTC): setup +0.346 ns at slow and hold +0.050 ns at fast after repair, 1,525 nets routed again, and the three detailed routing steps (the first and two antenna rounds, which inserted 30 and 2 diodes) kept 74, 72 and 75 of the wide-rule nets. In the third step the router moved vias of ``macro_clock_leaf_1_net``. Sign-off's extraction of the ``eco`` variant then failed::

    fail slow_1p08V_125C: 1 of 85527 loaded nets have no or partial parasitics (unrouted or open?): macro_clock_leaf_1_net

Detailed placement had moved two of that net's antenna diodes (``ANTENNA_150`` by 0.48 um, ``ANTENNA_151`` by 4.32 um), so the ECO had taken off its wires and routed it afresh in the first step. The third step then put back the wires of the source database, which still ran to the diodes' old places. Since commit 81064b3 each step keeps the wires that a net has at its own start, on a copy of the block, and a net whose vias the router moved keeps the router's wires. The round was started again at 08:51 UTC.

The restarted round (08:51 to 09:27 UTC) kept all wide-rule nets in each step (74, 72 and 75, none with vias moved), and sign-off's extraction of the ``eco`` variant passed 3 of 3. But sign-off's routing check of that variant (``signoff run --only routing,drc,lvs -D variant=eco``) failed on 93 spacing markers::

    fail rules/Metal_Spacing/Metal3: 8 in .../routing/violations.txt: VSS and macro_clock at 1226.720 1678.160 um, VSS and macro_clock at 426.720 1678.160 um, ...
    fail rules/Metal_Spacing/Metal5: 58 in .../routing/violations.txt: VSS and macro_clock at 927.545 1678.055 um, clock_gate_19_1_0_net and clock_north_4_0_net ...

70 of them name ``macro_clock``, 17 ``clock_north_4_0_net`` and 6 ``macro_clock_centre_net``. These are the three nets that the second step did not keep: antenna repair between the steps (30 diodes) had taken their wires off without changing their pins, and the router routed them afresh with their rule. ``macro_clock`` came out along y = 1,678 um with a jog round every VSS stripe, where the first routing had run it along y = 1,563 um. Its DRC and LVS were stopped unfinished, as was the second ECO round.

Commit ea9486f gives such a net back the wires that it kept in the previous step, when its pins and their cells are where they were. That round was started at 10:21 UTC and stopped a minute later for the landing, so the fix has not run.

Sign-off run with ea9486f
-------------------------

The next session started ``run_eco.sh`` again at 11:47 UTC with commit ea9486f, on the same routed base and its extraction. Both ECO rounds ran to the end:

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (slow setup, fast hold)
     - After repair (ECO's own figures)
     - Hold cells
     - Nets routed again
     - Wide-rule nets put back, then kept in each routing step
   * - First (11:47 to 12:24 UTC)
     - +0.049 ns, -0.161 ns, 12 hold endpoints failing
     - +0.346 ns, +0.050 ns
     - 38
     - 1,525
     - 0 then 74; 3 then 75; 0 then 75
   * - Second (12:33 to 12:58 UTC)
     - +0.433 ns, +0.009 ns
     - +0.433 ns, +0.051 ns
     - 15
     - 182
     - 0 then 74; 1 then 75

``signoff run signoff/ppmrx.toml --record -D work=build/flow`` on the ``eco2`` variant (13:09 to 13:39 UTC) then passed routing (6 of 6), DRC (3 of 3) and LVS (11 of 11) for the first time on a build with the wide-rule clock nets, and 28 checks in all. It failed on two::

    FAIL  electrical   31 of 46 items passed
        fail slew/func/slow_1p08V_125C: 13 pins over; worst u_chbuf.g_macro[3].u_sram.u_macro/A_DIN[40] 1.815 ns (at most 0.5952), u_chbuf.g_macro[3].u_sram.u_macro/A_DIN[37] 1.788 ns (at most 0.5952)
    FAIL  slack        83 of 93 items passed
        fail hold/func/fast_1p32V_m40C: -0.19392 ns (at least 0), u_regs.u_config_receive.data_out[52]$_DFFE_PN0P_/Q to u_regs.u_config_receive.data_out[48]$_DFFE_PN1P_/SCD; 4 of 31984 endpoints miss, by 0.6959 ns in all

The same pins and endpoints fail in every mode, and at typ too. Setup was +0.426 ns and ``power_mw`` 122.07 on the decoding workload. The BIST workload's power and IR passed (116.59 mW), and so did the project's checks run beside it: final figures (259 hold buffers, 0.24% of cell area; 2,228 clock tree buffers, 2,035 on ``clk``), the shift simulation and its cut chain, the STIL, hand-off, test procedure, reset and pause checks with their broken inputs.

Both failures come from the second round, which the database shows:

- The slew misses are the pins that the second round gave a hold cell. The cell was placed at the corner of the load's outline (``getBBox`` of the instance), which for a macro is its lower left, while macro 3's pins lie on its top edge (it is mirrored, MX). The buffers in front of ``A_DIN[40]``, ``[37]``, ``[41]``, ``[26]``, ``[5]`` and ``[0]`` stood at x = 955 to 968 um, y = 7.6 to 26.5 um, in the channel left of macro 3, and each ``sg13g2_buf_1`` drove 840 to 920 um of wire back up to its pin (``eco_hold_net_37077``, 916 um). The hold step's own estimate had shown it (stages of 0.23 to 0.71 ns), and the first round had done the same at other A_DIN pins of macro 3. Commit c2f0a15 places the cell at the pin.
- The hold misses are on the capture clock. ``clock_south_2_42_net``, which has no wide rule and whose pins and cells did not change, grew from 761 um after the first round to 2,275 um after the second: it now runs east along Metal5 at y = 590 um to x = 2,678 um, round macro ``u_llr_b3``, where it had crossed the 40 um channel west of that macro on Metal4. Its leaf ``clock_south_1_335`` then clocks ``data_out[48]`` about 0.3 ns late at fast. A probe run of the second round up to its detailed routing (``FLOW_VARIANT=probe2``) showed that the net still had its wires when detailed routing began; 40 other nets with unchanged pins had lost theirs to repair. So the detailed router or antenna repair rerouted it. Among the nets that the round did cut and route again, the write-data nets in front of the misplaced hold cells grew as those cells explain (``u_chbuf.g_macro[0].u_sram.din[40]`` from 188 to 929 um), and two others, ``net36979`` (951 to 3,064 um) and ``net36301`` (1,201 to 2,717 um), were not looked into. Why the router took the clock net round the macro was not found in this session.

Not done in this session: a first ECO round with ea9486f, the second round, the sign-off run and the hand-off views of this build. The routed base of b32b6a3 and its sign-off extraction are in ``/var/cache/ppmrx-m1`` and can seed the next start (``run_eco.sh`` there runs the rest of ``make signoff``).

No layout picture of the first try is committed: its ECO variants were cleared for the restarts, and its routed base was not drawn.

Second try with c2f0a15
-----------------------

The ECO variants and their extractions were cleared, and ``run_eco.sh`` ran again from 14:31 UTC on the same routed base with c2f0a15. With the cells at the pins, the hold step's stages at macro 3's A_DIN pins came out at 0.03 to 0.10 ns, where the first try had 0.23 to 0.80 ns.

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (slow setup, fast hold)
     - Slew misses after repair (ECO's estimate)
     - Hold cells
     - Nets routed again
     - Diodes by antenna round
   * - First (14:31 to 15:15 UTC)
     - +0.049 ns, -0.161 ns
     - 11 (first try: 58)
     - 38
     - 1,531
     - 21, 1
   * - Second (15:29 to 16:09 UTC)
     - +0.482 ns, +0.005 ns
     - 8 (first try: 44)
     - 36
     - 137
     - 8, 18

Every detailed routing step kept all 75 wide-rule nets (74 in the first step of the first round, whose 75th was routed afresh with new pins). Sign-off's extraction of the ``eco`` variant passed 3 of 3.

``clock_south_2_42_net`` came out round ``u_llr_b3`` again, 2,288 um after the second round. A traced copy of the second round (``eco_hold.tcl`` with each routing, placement and antenna command wrapped to print the net's wire, ``FLOW_VARIANT=probe3``) showed the net with its 761 um of wire through global routing, detailed placement and the first detailed routing, and without wires straight after ``repair_antennas``, which inserted 8 diodes on two other nets. The next detailed routing then laid it along its guides. Those guides come from the ECO's own global route: in the routed base the net's guides spanned x = 1,793 to 2,074 um (through the channel west of ``u_llr_b3``), and after the ECO's global route they spanned x = 1,922 to 2,700 um (round its east side). Commit 334fcb3 keeps the block in a file across each antenna repair and gives each net that lost its wires with its pins and cells unchanged those wires back. It was tried on a stub that took one net's wires off, and has not run in an ECO round.

``signoff run signoff/ppmrx.toml --record -D work=build/flow`` on the ``eco2`` variant (16:27 to 17:05 UTC) ended ``SIGNOFF FAIL ppmrx (not signed off): 29 passed; failed: slack``. Electrical passed (46 of 46) this time, with routing (6 of 6), DRC (3 of 3), LVS (11 of 11), crossings (15 of 15) and gatesim (20 of 20). Setup was +0.483 ns and ``power_mw`` 122.06 on the decoding workload. Slack failed on hold::

    fail hold/func/fast_1p32V_m40C: -0.22062 ns (at least 0), u_regs.u_config_receive.data_out[33]$_DFFE_PN0P_/Q to u_regs.u_config_receive.data_out[32]$_DFFE_PN1P_/SCD; 4 of 31984 endpoints miss, by 0.8268 ns in all

The four endpoints are in every mode, at typ (-0.151 ns) too, and lie behind the leaves of ``clock_south_2_42_net``. ``make eco2-compare`` found 15 endpoints more than 10 ps below the second round's expectation: ``data_out[20]`` and ``data_out[25]`` by 277 and 275 ps (the same leaf clock), 12 data inputs of macro 3 by 11 to 48 ps, and ``u_acq.held[1]`` by 13 ps. ``make eco-compare`` had found 26 in the first round, 22 of them at macro 3's data inputs (25 to 68 ps). The BIST workload's power and IR passed (116.58 mW). The final figures, shift simulation, STIL, test procedure, reset and pause checks passed, each with its broken input. ``make check-handoff`` failed: the input check passed (at most 19.8, 20.5 and 21.4 fF, at ``clk``), but the liberty check found the ``tck`` falling-edge arcs of ``jtag_tdo_en`` 10.4 to 11.4 ps off flat timing at typ and fast, against its 10 ps tolerance (1 and 2 of 670 arcs). That was not looked into further.

``make clock-report`` on the ``eco2`` variant with sign-off's extraction of it gave macro offsets of 1.111 ns at slow and 0.295 ns at fast, and a latest ``clk`` register arrival of 3.906 ns at slow, where the base had 3.826 ns.

``runs/ppmrx_layout_1.1_candidate.png`` now shows the ``eco2`` variant of this second try (``make layout-image IMAGE_DB=.../eco2/6_final.odb``, fill cells left out), in place of the third start's picture of 2026-12-23. It is a candidate's picture from a build that has not passed sign-off.

The pending row ``eco_wide_rule_nets`` was dropped after the second try, since its routing, DRC and LVS checks passed. The rule's double spacing from the ECO's new routes, which neither the router nor sign-off's routing check holds, stays listed in the README.

Third try with 334fcb3: signed off
----------------------------------

The next session cleared the ECO variants and their extractions again and ran ``run_eco.sh`` from 19:30 UTC on the same routed base, with main at 1881cbd (flow as at 334fcb3). The first round's antenna step gave 44 nets back the wires that ``repair_antennas`` had taken off with their pins unchanged ("ECO: 44 nets get back the wires that antenna repair took off with their pins unchanged"), and ``clock_south_2_42_net`` kept its 761.16 um of wire in the ``base``, ``eco`` and ``eco2`` variants (summed from the database's wire shapes).

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (slow setup, fast hold)
     - Slew misses after repair (ECO's estimate)
     - Hold cells
     - Nets routed again
     - Diodes
   * - First (19:30 to 20:04 UTC)
     - +0.049 ns, -0.161 ns
     - 11
     - 38
     - 1,531
     - 21 in the first antenna round, none needed after it
   * - Second (20:17 to 20:40 UTC)
     - +0.482 ns, +0.015 ns
     - 8
     - 28
     - 120
     - none needed

Every detailed routing step kept the 75 wide-rule nets' wires (74 in the first step of the first round, as in the second try). ``signoff run signoff/ppmrx.toml --record -D work=build/flow`` on the ``eco2`` variant (20:56 to 21:29 UTC) ended::

    SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, levels, faults, record

The record line reads "20 figures were written to runs/signoff.csv, not compared". Routing passed 6 of 6, DRC 3 of 3, LVS 11 of 11, electrical 46 of 46, slack 93 of 93, crossings 15 of 15, gatesim 20 of 20 and goals 4 of 4. Sign-off's figures: setup +0.483 ns at slow, hold +0.038 ns at fast, ``power_mw`` 122.02, ``clock_power_mw`` 17.87, ``clock_latency_ns`` 3.151, ``clock_skew_ns`` 0.660, ``ir_drop_pct`` 0.57, ``cell_area_um2`` 1,627,210. The BIST workload's power and IR passed (``--only power,ir``, 116.55 mW). ``make handoff`` wrote the views that are committed with this record.

Project checks run beside it (``run_eco.sh``):

- Final figures passed: 272 hold buffers, 0.25% of cell area; 2,228 clock tree buffers (2,035 on ``clk``, 125 on ``hclk``, 68 on ``tck``); 780 spare cells, 0.54%; utilization 55.0%; 137 inputs on their own cells.
- Shift simulation passed and failed its cut chain; STIL, test procedures (with the planted fault named), reset check (8 of 8) and pause check (3 of 3) passed, each with its broken input where it has one.
- ``make eco-compare`` found 26 endpoints more than 10 ps below the first round's expectation, the worst 57.9 ps at ``u_chbuf.g_macro[3].u_sram.u_macro/A_DIN[8]``; ``make eco2-compare`` found 9, the worst 48.0 ps at ``A_DIN[22]`` of the same macro. Both are the listed miss ``eco_hold_estimate``.
- ``make check-handoff`` failed as in the second try: the ``tck`` falling-edge arcs of ``jtag_tdo_en`` are 11.4 ps off flat timing at typ and 10.4 and 10.6 ps at fast, against the 10 ps tolerance. The inputs passed (at most 19.8, 20.5 and 21.4 fF, at ``clk``).

``make clock-report`` on the ``eco2`` variant with sign-off's extraction gave::

    slow corner:
    branch             pins    early     mean     late   spread     skew
    clk registers     14170    2.829    3.151    3.820    0.660    0.991
    clk macros           24    1.254    1.491    2.023    0.606    0.769
    macro offset at slow: 1.128 ns
    fast corner:
    clk registers     14170    1.231    1.375    1.609    0.237    0.379
    clk macros           24    0.595    0.737    1.071    0.393    0.475
    macro offset at fast: 0.304 ns

So R1's early macro clock holds at slow (1.128 against 1.0 ns) and misses at fast (0.304 against 0.45 ns), and the insertion delay target misses (3.151 against 3.0 ns). Both are pending rows.

The cause of the ``jtag_tdo_en`` arcs was found in a probe on the routed base (``/var/cache/ppmrx-probe/tdo``). Port buffering gave each output a buffer before global placement, and the placer pulled the buffers of ``jtag_tdo`` and ``jtag_tdo_en`` to their registers above ``u_llr_b3``, 440 and 448 um from their pins on the south edge. The model writer takes an output's wire as a lumped load on its driver (the set_load that ``scripts/handoff_model.tcl`` gives it), while flat timing sees the wire's resistance: with the writer run at fast on the base, the ``jtag_tdo_en`` rise arc came out 12 ps above flat timing. Without that set_load the writer dropped the wire and came out 0.12 ns short. The other outputs' buffers stood within 235 um of their pins, and their arcs agree within 1.5 ps. A first form of the floorplan check extended to outputs, run on this build's placement, found 17 outputs whose buffer stands over 50 um from the pin (up to 448 um) and, since that form also asked for fixed buffers, 80 unfixed ones.

``runs/ppmrx_layout_1.1_candidate.png`` showed the ``eco2`` variant of this third try (``make layout-image IMAGE_DB=.../eco2/6_final.odb``, fill cells left out), the signed-off layout, until the build with each output's buffer at its pin replaced it (``2026-12-24-output-cells-build.rst``).
