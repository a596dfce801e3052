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

Not done in this session: a first ECO round with ea9486f, the second round, the sign-off run and the hand-off views of this build. The routed base of b32b6a3 and its sign-off extraction are in ``/var/cache/ppmrx-m1`` and can seed the next start (``run_eco.sh`` there runs the rest of ``make signoff``).

No layout picture of this build is committed: its ECO variants were cleared for the restarts, and its routed base was not drawn. The last committed candidate picture is still the third start's (``ppmrx_layout_1.1_candidate.png``, 2026-12-23).
