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
