Rebuild at the frozen RTL and outline
=====================================

``build/flow7`` is the whole flow again from synthesis, at the frozen RTL of commit 5b80f4a and the frozen outline, with the fixes that the first sign-off run asked for (``make grt WORK=build/flow7``, then ``make gds``, 8 threads). Every stage ran with the flow scripts of commit 3bb84e7, which later commits leave unchanged.

What changed against ``build/flow6``
------------------------------------

The core now takes the frozen 683 rows (2,733.6 x 2,581.74 um) instead of a height computed from the synthesized area. The estimate is still printed, and the floorplan stops if it drifts by more than two points::

    Floorplan: cells 1209593 um2, scan 210340 um2, expected once routed 1689720 um2
    Floorplan: frozen core of 683 rows, 55.9% once routed by the estimate
    Floorplan: channel C1 844.4 um, C2 657.7 um

The 62 TopVia1 errors of the first run (TV1.a and TV1.b at the edge buses) were two cut arrays on top of each other, a land of the bus jumpers and a rail stack of the grid a fraction of a cut away. The rail stacks that fall within a cut space of a land now give up their TopVia1 and join the land on Metal5, because some rails under the buses are short pieces that reach TopMetal1 only through that stack. A first version without the Metal5 patch left those pieces unconnected, which the floorplan check caught (``PSM-0069`` on VDD and VSS). A scan of the floorplan's TopVia1 cuts for pairs closer than 0.42 um found 74 in ``build/flow6`` and none here::

    Power buses: 18 rail stacks gave up their TopVia1 within a cut space of a land

Chain 7, the only chain that changes clock, now starts with its ``hclk`` flops, so every chain ends on a ``clk`` flop and ``scan_out`` is launched by the clock its budget is taken from. The lockup latch is now open while ``hclk`` is low::

    Scan chain 7: 1830 flops (572 hclk, 1258 clk)

In ``shift`` the functional D inputs of the crossing registers lose their hold check (``constraints/shift.sdc``), because no scan flop captures D with ``scan_en`` high. Setup stays, as do both checks of the chain's own change of clock.

After the tree, registers left on a trunk net more than 200 um from its driver move to the nearest buffer of the same trunk. In ``build/flow6`` one such register (``u_regs.data_word[6]``, 360 um from its driver) had 281 ps of clock slew at typical::

    Clock: 11 registers moved from trunk nets to a nearby leaf

Buffering aims 20% inside the slew and capacitance limits (``SLEW_MARGIN`` and ``CAP_MARGIN``), because sign-off's slow corner takes the maximum RC, about 11% over the nominal values the flow estimates with. The ECO's slew and capacitance repair now runs on global-route parasitics. In the first ECO the resizer had no estimate of its own for the nets it changed and fell back on wire load models (``EST-0027``), which is why it left 71 slew misses.

DRC now runs the kit's main rules only (``extra_rules = false``), as a release of a block of over 10,000 cells does. In the first run two of the six extra decks, which run flat on one thread, had not ended after two and a half hours. The other four had found nothing.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/flow6``
     - ``build/flow7``
   * - core
     - 2,733.6 x 2,457.0 um
     - 2,733.6 x 2,581.74 um
   * - utilization after placement
     - 56.2%
     - 53.5%
   * - setup and hold after placement, ``func``, slow, ideal clocks
     - 
     - +0.65 ns, +0.23 ns
   * - ``clk`` register spread after the tree, slow / fast
     - 0.55 / 0.39 ns
     - 0.55 / 0.40 ns
   * - macro offset after the tree, slow / fast (goal 1.0 / 0.45)
     - 2.20 / 0.63 ns
     - 2.17 / 0.60 ns
   * - hold buffers after the tree
     - 609
     - 621
   * - global route overflow
     - 0
     - 0
   * - after the global route's repair, slow setup / fast hold
     - +0.076 / -0.003 ns
     - +0.182 / +0.008 ns
   * - detailed route, first pass
     - 0 markers, 52 min
     - 0 markers, about 40 min
   * - antenna rounds
     - 199, 11, 3, 2, then 0
     - 177, 6, 2, then 0
   * - route stage in all
     - 
     - 97 min
   * - utilization, routed (``make final-figures``)
     - 58.8%
     - 55.9%
   * - hold buffers, routed
     - 744 (0.72%)
     - 773 (0.75%)
   * - clock tree buffers
     - 3,035
     - 3,053

The shift simulation passes on the routed netlist of the base variant (``make shift-sim``, 8 chains, 0 bits wrong, chain 7 as 572 ``hclk`` flops, the lockup latch and 1,258 ``clk`` flops).

ECO
---

``make routed-parasitics`` and ``make eco WORK=build/flow7`` followed. The first ECO try ran the slew and capacitance repair on global-route parasitics after timing repair, and stopped on one net whose CUGR route of the routed block reached three of its four pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place24170/X' and net 'net24169' at grid (2235600, 752400): found route to 3 pins, expected 4

A second try with the incremental route closed between the two repairs stopped on the same net, so that net's route is CUGR's and not the repair's. The ECO now runs both repairs on the sign-off parasitics again, with the slew and capacitance repair first and 20% inside the limits (commit 01c9b46)::

    ECO before slow: setup -0.813 ns, hold 0.094 ns
    ECO before fast: setup 3.246 ns, hold -0.034 ns
    ECO before: endpoints failing setup 21, hold 24
    ECO before: 145 slew and 89 capacitance misses
    [INFO RSZ-0039] Resized 73 instances.
    [INFO RSZ-0038] Inserted 28 buffers in 197 nets.
    [INFO RSZ-0032] Inserted 134 hold buffers.
    ECO after: 27 slew and 39 capacitance misses
    ECO repaired slow: setup 0.055 ns, hold 0.142 ns
    ECO repaired fast: setup 3.246 ns, hold 0.050 ns
    ECO: 859 nets to route again

The "after" figures take wire load models for the nets that repair changed, so they are the ECO's own view and not sign-off's. The detailed route of the 859 nets ended with 0 markers, and one antenna round took 8 violations to none. ``make final-figures`` on the ``eco`` variant gives 56.0% utilization, 907 hold buffers (0.87% of cell area) and 3,053 clock tree buffers. The shift simulation passes on its netlist, and the chain order from it is the committed hand-off view.

Before the ECO, sign-off's DRC (main rules) and LVS passed on the base variant (``signoff run signoff/ppmrx.toml --only drc,lvs -D work=build/flow7 -D variant=base``). The only failing item was the stale pending row of DRC, since removed.

Sign-off
--------

``signoff run signoff/ppmrx.toml --record -j 12 -D work=build/flow7`` ran every group on the ``eco`` variant from commit 4f3ae35 in 60 minutes, with ``signoff run signoff/ppmrx_bist.toml --only power,ir`` beside it::

    SIGNOFF OPEN ppmrx (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, levels, faults, record

.. list-table:: First sign-off run (``build/flow6``) against this one
   :header-rows: 1

   * - Figure
     - ``build/flow6``, base
     - ``build/flow6``, eco
     - ``build/flow7``, eco
   * - setup at slow, ``func``
     - -2.366 ns, 44 endpoints
     - -0.098 ns, 1 endpoint
     - -0.309 ns, 1 endpoint
   * - hold at fast, ``func``
     - -0.114 ns, 119 endpoints
     - met
     - met (+0.042 ns)
   * - hold in ``shift``
     - -2.67 ns, 135 endpoints
     - -2.70 ns, 135 endpoints
     - met (+0.042 ns at fast)
   * - ``scan_out[7]`` output hold in ``shift``
     - -1.58 ns
     - -1.60 ns
     - met
   * - slew / capacitance / fanout pins over at slow
     - 209 / 89 / 0
     - 71 / 46 / 0
     - 36 / 40 / 7
   * - worst clock pin slew at typical (``clock_slew_ps``)
     - 281.7 ps
     - 281.7 ps
     - 65.0 ps
   * - DRC
     - 62 TopVia1 errors, two extra decks unfinished
     - not run
     - 0 markers, main rules
   * - LVS
     - pass
     - pass
     - pass
   * - utilization, hold buffers
     - 58.8%, 0.72%
     - 58.9%, 0.88%
     - 56.0%, 0.87%
   * - IR drop, decoding / BIST
     - 0.84% / 0.77%
     - 
     - 0.88% (10.6 mV, 152.0 mW) / 0.82% (9.8 mV, 139.5 mW)

The setup miss is the same path as in the ``build/flow6`` ECO, ``u_llr_b2.write_request`` to the read enable of ``u_llr_b0``'s SRAM::

    u_llr_b2.write_request$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   352.1 fF  0.922 ns   5.6222
    place32480/X (sg13g2_buf_8)                             348.7 fF  0.229 ns   7.4284
    _218254_/Y (sg13g2_nor2_2)                              326.7 fF  2.101 ns   9.2890
    u_llr_b0.u_sram.u_macro/A_REN                                               11.1918
    slack (VIOLATED)                                                            -0.3090

The NOR gate drives 327 fF round the middle macro rows with 2.1 ns of slew, which is inside the cell's own limit of 2.51 ns, so slew repair leaves it to timing repair. The ECO judged this path met, since it times the nets that it changes without their wires. The slew misses are mostly SRAM inputs, whose Liberty allows only 0.595 ns at slow::

    u_llr_b1.u_sram.u_macro/A_BIST_ADDR[2]    0.595200    1.462693   -0.867493 (VIOLATED)
    u_chbuf.g_macro[1].u_sram.u_macro/A_BIST_REN    0.595200    1.148846   -0.553646 (VIOLATED)
    u_llr_a3.u_sram.u_macro/A_DIN[2]        0.595200    1.137567   -0.542367 (VIOLATED)

The seven fanout misses are clock leaf buffers with 9 or 10 registers (``clkbuf_leaf_41_clock_south_regs`` has 10). They come from this build's move of stray registers onto leaves, which did not look at the fanout. The register with the long stub is gone (65 ps is the worst clock pin slew at typical now), and the step now moves a register only to a leaf with room under 8, else gives it a buffer of its own (commit after this run, so ``build/flow7`` does not have it). On the tree of ``build/flow6`` the new step leaves no clock net over 8 loads.

The run's own folder (``build/signoff/ppmrx``) was emptied half an hour later by a mistaken second start of the same command, stopped within a minute and before it wrote anything to ``runs/signoff.csv``. The figures above were taken from the run's ``report.json`` and timing reports before that, and its recorded figures are in ``runs/signoff.csv``.

Not checked here: the kit's extra DRC rules and its density rules (see the README), and a second ECO round on the result.
