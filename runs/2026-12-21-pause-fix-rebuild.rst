Rebuild after the front-end change
==================================

``build/flow8`` is the whole flow again from synthesis at the RTL of commit 3a75508, whose front-end change answers the two failing cases of ``make pause-check``, at the frozen outline (``make place``, then ``make gds``, 8 threads). The flow scripts are those of commit babe38d.

Front end
---------

The acquisition used to fold every slot once the tracker was locked, and the tracker stays locked through a pause in the tags, so a restart written in a pause folded dark slots. The NCO added the integrator's width floored to 1/256 unit, so in a pause it ran 20 ppm fast against the ``long-pause`` case's slot clock and lost the frame. The fold now starts at the first slot with a photon, the NCO carries the bits below 1/256 unit in a residue, and after 256 slots without a tag the integrator holds its running average over 2^14 slots (Front end, sections NCO, Pauses in the tags and Guard gap)::

    PAUSE control: PASS restart 108000, gap 113197 after 1705 tags, framed 172204, codeword 2 good at 313680, delivered 0 2 1
    PAUSE restart-in-pause: PASS restart 101000, gap 113170 after 1699 tags, framed 172179, codeword 2 good at 313680, delivered 0 2 1
    PAUSE long-pause: PASS pause 30000 cycles, frame lost never, codeword 2 good at 313680, delivered 0 crc 2 1

The ``exact`` case's expected words come from the front-end model, so it was generated again. With the old 800-symbol preamble the new tracker locked one lock window later and the fold ended after the marker, so the preamble is now 1,200 symbols. The mutant run on the new RTL left one new survivor, the dark count's adder (mutant 106), which only a pause of between 128 and 256 slots shows. The ``exact`` case now cuts its tags for 200 cycles inside the codeword, and 226 of its 236 words change under that mutant. The unit benches gained ``track_pause`` and ``acq_dark``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``sh tests/unit/frontend.sh``
     - ``FRONT END PASS``, 18 tracker and acquisition cases equal to the model, ``track_pause`` with no slip
   * - ``signoff run --only lock,design,bench``
     - 15 of 15 bench items, 43 s of runs, 65,909 cycles per codeword
   * - ``signoff run --only coverage,mutants``
     - coverage passes; mutants 28 of 30 and 18 of 20 once the ``exact`` case has its pause (survivors 2, 27, 102, 104)
   * - ``make pause-check``
     - ``PAUSE PASS``, 3 of 3 cases

Synthesis gives 2,492 um2 more cell area than at commit 5b80f4a (4,054,850 against 4,052,357 um2 with macros), and 81 more flops (14,724 scanned).

Wire estimates
--------------

On ``build/flow7`` we compared each net's wire capacitance from a fresh CUGR route of the routed block, as the flow estimates it, with the sign-off extraction at typical. Short nets come out below the estimate, but long ones above it::

    global route 50-100 fF:   778 nets, extracted / estimated 1.23 (sum), 1.17 (median), 1.86 (90th percentile)
    global route 100-200 fF:  481 nets, 1.11, 1.04, 1.61
    global route 200-400 fF:  138 nets, 1.10, 1.12, 1.53
    all nets over 50 fF:     1,413 nets, 1.15 (sum)

Sign-off's slow corner scales the extracted capacitance by another 1.12, and its cut resistances (20 ohm for Via1 to Via4) are ten times the platform's. ``flow/wire_rc.tcl`` now gives repair the sign-off cut resistances and raises the slow corner's wire capacitance by 1.12 x 1.15 = 1.29. After the tree, repair also keeps every slew within 1 ns (``constraints/flow_tree.sdc``), because the one setup miss of ``build/flow7`` went through a nor2_2 with 2.1 ns of slew.

The ECO had judged that miss met because the resizer gives a net that it changes no parasitics at all once sign-off's are read. It now takes placement as the source for those nets (``est::set_parasitics_src placement``), so they get a Steiner estimate on the raised wire values. Repair buffers along the Steiner tree, which cannot see a detour round the macro rows, so two steps follow it (``flow/eco_long_wires.tcl``). An SRAM input still over 80% of its 0.595 ns limit gets a buffer at the pin, and a driver still over its slew or capacitance limit on the sign-off parasitics gets a buf_8 that takes over its net. A trial of the repair part on ``build/flow7`` left 0 slew and 0 capacitance misses in the ECO's own report, against 18 and 21 with repair alone.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/flow7``
     - ``build/flow8``
   * - routed utilization estimate at the floorplan
     - 55.9%
     - 56.2%
   * - utilization after placement
     - 53.5%
     - 53.7%
   * - scan chains
     - 1,830 and 1,831 flops
     - 1,840 and 1,841 flops
   * - macro offset after the tree, slow / fast (goal 1.0 / 0.45)
     - 2.17 / 0.60 ns
     - 2.35 / 0.70 ns
   * - registers moved off trunk nets
     - 11, to leaves regardless of their fanout
     - 5, to a leaf with room or a buffer of their own
   * - global route's repair
     - 92 buffers, setup +0.182 ns at slow
     - 881 buffers in 616 nets (773 slew misses at 1 ns and the raised capacitance), setup -0.129 ns at slow on 40 endpoints
   * - detailed route, first pass
     - 0 markers, about 40 min
     - 0 markers, 55 min
   * - antenna rounds
     - 177, 6, 2, then 0
     - 151, 2, then 0
   * - route stage in all
     - 97 min
     - 98 min

The global route's setup figure is on the raised capacitance, so it is pessimistic. The sign-off parasitics of the routed base variant (``make routed-parasitics``, 24 minutes) gave a much better start to the ECO than in ``build/flow7``::

    ECO before slow: setup 0.491 ns, hold 0.041 ns
    ECO before fast: setup 3.219 ns, hold -0.078 ns
    ECO before: endpoints failing setup 0, hold 31
    ECO before: 323 slew and 3 capacitance misses

The 323 slew misses are against the 1 ns of the flow's constraints, not sign-off's limits. Sign-off's DRC (main rules) passed on the base variant (``signoff run --only drc -D variant=base``).

ECO
---

``make eco WORK=build/flow8``::

    [INFO RSZ-0039] Resized 223 instances.
    [INFO RSZ-0038] Inserted 186 buffers in 221 nets.
    ECO: 8 macro inputs above 0.476 ns get a buffer of their own
    ECO: 6 drivers over their capacitance or slew limit get a buf_8
    [INFO RSZ-0032] Inserted 9 hold buffers.
    ECO after: 1 slew and 0 capacitance misses
    ECO repaired slow: setup 0.491 ns, hold 0.153 ns
    ECO repaired fast: setup 3.219 ns, hold 0.050 ns
    ECO: 1711 nets to route again

The detailed route of the changed nets ended with 0 markers, and one antenna round took 9 violations to none.

Sign-off
--------

``signoff run signoff/ppmrx.toml --record -j 12 -D work=build/flow8`` ran every group on the ``eco`` variant from commit fd438d9 in 42 minutes, with ``signoff run signoff/ppmrx_bist.toml --only power,ir`` beside it. A first start a minute earlier stopped on ``rebuilt`` because the chain order of the ``eco`` variant had not been written yet (``make handoff`` does it), and was stopped and started again::

    SIGNOFF OPEN ppmrx (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, levels, faults, record

.. list-table:: Sign-off of ``build/flow7`` against ``build/flow8``, both ``eco`` variants
   :header-rows: 1

   * - Figure
     - ``build/flow7``
     - ``build/flow8``
   * - setup at slow
     - -0.309 ns, 1 endpoint in four modes
     - met, +0.393 ns
   * - hold at fast
     - met, +0.042 ns
     - -0.027 ns, 5 endpoints in every mode (0.074 ns in all)
   * - slew / capacitance / fanout pins over at slow
     - 36 / 40 / 7
     - 0 / 0 / 0
   * - ports without a port buffer
     - not in the run's report; the netlist has the same ``scan_out`` gates at the ports
     - 8 (``scan_out``)
   * - worst clock pin slew at typical
     - 65.0 ps
     - 62.9 ps
   * - DRC (main rules) / LVS
     - 0 markers / pass
     - 0 markers / pass
   * - coverage, lines / branches
     - 99.35% / 98.31%
     - 99.47% / 98.47%
   * - utilization, hold buffers, clock tree buffers
     - 56.0%, 0.87%, 3,053
     - 56.6%, 0.88% (942), 3,134
   * - IR drop and power, decoding
     - 0.88% (10.6 mV), 152.0 mW
     - 0.83% (10.0 mV), 154.2 mW
   * - IR drop and power, BIST
     - 0.82% (9.8 mV), 139.5 mW
     - 0.77% (9.3 mV), 140.6 mW

The hold misses are flop-to-flop paths into the outer decoder's window buffer, whose capture clock comes through a chain of delay buffers::

    Startpoint: u_outer.arriving[19]$_DFF_PN0_
    Endpoint: u_outer.g_buffer[0].u_window.g_row[1].contents[1]$_DFF_PN0_
      u_outer.arriving[19]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   1.8968
      .../contents[1]$_DFF_PN0_/D                           1.9114
                                        -0.0266   slack (VIOLATED)

The ECO had repaired hold to +0.050 ns at fast in its own view. Its estimates for the nets it changes come from Steiner trees on the platform's fast wire values, while sign-off's fast corner takes 0.88 of the extracted capacitance, so short changed nets come out faster in sign-off than the ECO expected. (Correction: that explanation is wrong, as the worst path had not changed; the resizer re-estimates the nets it tries a move on, see ``2026-12-21-eco-second-round.rst``.) A second ECO round on the ECO result's own sign-off parasitics is the fix, and did not fit in this session.

The electrical group's one failing item is ``port_buffers``: the eight ``scan_out`` ports are driven straight by their ``test_mode`` gates. The netlist of ``build/flow7`` has the same gates at those ports, and its pending row named only the slew, capacitance and fanout misses. ``flow/scan_chains.tcl`` now puts a ``sg13g2_buf_1`` between each gate and its port. A placement with it (``build/flow9``, from the synthesis and floorplan of ``build/flow8``) gave the same chains, and the floorplan and constraint checks pass on it, but it has not been routed.

The shift simulation passes on the routed netlist of the ``eco`` variant (``make shift-sim WORK=build/flow8``, 8 chains), and the chain order from it is the committed hand-off view.

Not checked here: the kit's extra DRC rules and its density rules (see the README), the second ECO round, and the routed layout with the port buffers.
